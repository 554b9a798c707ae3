# SPEED GRADE BENCH
# Each run of the sign-off's bench gets a design description of its own, with its core_clk
# period and only the tests that it needs, because the bench runs at the first clock's period.
FAST_BENCH := build/fast-bench
FAST_BENCH_SRC := $(FAST_BENCH)/src
FAST_BENCH_RUN = $(FAST_BENCH)/$(patsubst fast-bench-%,%,$@)
FAST_BENCH_PERIOD_LINE := core_period = real'(scaled_round(core_period * 500.0)) / 500.0;

.PHONY: fast-bench-sources fast-bench-faults fast-bench-periods fast-bench-mutants

# COPIES
# The corrected copy is also kept with either correction taken out again.
fast-bench-sources: eco-sources fast/bench.patch
	rm -rf $(FAST_BENCH_SRC)
	mkdir -p $(FAST_BENCH_SRC)/released $(FAST_BENCH_SRC)/corrected
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(FAST_BENCH_SRC)/released/
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(FAST_BENCH_SRC)/corrected/
	patch -s -p1 -d $(FAST_BENCH_SRC)/corrected < fast/bench.patch
	cp -r $(FAST_BENCH_SRC)/corrected $(FAST_BENCH_SRC)/period-only
	cp -r $(FAST_BENCH_SRC)/corrected $(FAST_BENCH_SRC)/e0-only
	grep -vF "$(FAST_BENCH_PERIOD_LINE)" $(FAST_BENCH_SRC)/corrected/tb/pimb_tb_pkg.sv > $(FAST_BENCH_SRC)/e0-only/tb/pimb_tb_pkg.sv
	sed 's/apb_edge_after(core_e0_time, FLAG_EDGE)/apb_edge_after(core_reset_assert_time, FLAG_EDGE)/' \
		$(FAST_BENCH_SRC)/corrected/tb/pimb_tb_pkg.sv > $(FAST_BENCH_SRC)/period-only/tb/pimb_tb_pkg.sv
	test $$(diff $(FAST_BENCH_SRC)/corrected/tb $(FAST_BENCH_SRC)/e0-only/tb | grep -c '^<') = 1
	test $$(diff $(FAST_BENCH_SRC)/corrected/tb $(FAST_BENCH_SRC)/period-only/tb | grep -c '^<') = 2
	for copy in released corrected period-only e0-only; do \
		sed 's|$(ECO_SRC)/|$(FAST_BENCH_SRC)/'$$copy'/|' $(ECO_SRC)/design.json > $(FAST_BENCH_SRC)/$$copy/design.json || exit 1; \
	done

# RUNS
# A test is named as its run in the sign-off, without "test=" (recipes,seed=1).
FAST_BENCH_TESTS = $(shell python3 -c 'import json; \
	print(" ".join(run[len("+test="):].replace(" +", ",") for run in json.load(open("$(ECO_SRC)/design.json"))["bench"]["plusargs"]))')

FAST_BENCH_DESIGN := python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); \
	clock = next(clock for clock in design["clocks"] if clock["port"] == "core_clk"); \
	clock["period_ns"] = clock["target_ns"] = float(sys.argv[2]); \
	design["bench"]["plusargs"] = [" ".join("+" + word for word in ("test=" + name).split(",")) for name in sys.argv[3:]]; \
	print(json.dumps(design, indent=2))'

FAST_BENCH_STATUS := python3 -c 'import json, sys; \
	items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
	print(next((item["status"] for item in items if item["name"] == sys.argv[2]), "missing"))'

# $(call fast_bench_config,FOLDER), for the design description in FOLDER
define fast_bench_config
	sed -e 's|^design = .*|design = "$(1)/design.json"|' -e 's|^name = "pimb-eco"|name = "pimb-fast-bench"|' \
		signoff/pimb_eco.toml > $(1)/config.toml
	grep -qx 'design = "$(1)/design.json"' $(1)/config.toml
endef

# $(call fast_bench_run,COPY,PERIOD,TEST:RESULT ...), where RESULT is pass or the number of
# errors with which the test must fail. The sign-off's exit code is not used, because a run
# that must fail ends in SIGNOFF FAIL.
define fast_bench_run
	rm -rf $(FAST_BENCH_RUN)/$(1)-$(2)
	mkdir -p $(FAST_BENCH_RUN)/$(1)-$(2)
	$(FAST_BENCH_DESIGN) $(FAST_BENCH_SRC)/$(1)/design.json $(2) $(foreach test,$(3),$(firstword $(subst :, ,$(test)))) \
		> $(FAST_BENCH_RUN)/$(1)-$(2)/design.json
	$(call fast_bench_config,$(FAST_BENCH_RUN)/$(1)-$(2))
	-signoff run $(FAST_BENCH_RUN)/$(1)-$(2)/config.toml --only bench -j 4 --out $(FAST_BENCH_RUN)/$(1)-$(2)/signoff \
		> $(FAST_BENCH_RUN)/$(1)-$(2)/signoff.log 2>&1
	tail -n 1 $(FAST_BENCH_RUN)/$(1)-$(2)/signoff.log
	@folder=$(FAST_BENCH_RUN)/$(1)-$(2); \
	for expected in $(3); do \
		test=$${expected%:*}; result=$${expected##*:}; log=$$folder/signoff/bench/run.test=$$test.log; \
		status=$$($(FAST_BENCH_STATUS) $$folder/signoff/report.json run/test=$$test); \
		errors=$$(sed -n 's/^\([0-9]*\) errors in test .*/\1/p' $$log); errors=$${errors:-0}; \
		if [ "$$result" = pass ]; then \
			ok=$$([ "$$status" = pass ] && [ "$$errors" = 0 ] && grep -qx 'BENCH PASS' $$log && echo yes); \
		else \
			ok=$$([ "$$status" = fail ] && [ "$$errors" = "$$result" ] && grep -qx 'BENCH FAIL' $$log && echo yes); \
		fi; \
		printf '%-12s %-6s %-16s %-8s %-7s %s\n' $(1) $(2) $$test $${status:-none} $$errors \
			$$([ "$$ok" = yes ] && echo expected || echo "UNEXPECTED:$$result") | tee -a $(FAST_BENCH_RUN)/table.txt; \
		[ "$$ok" = yes ] || echo "$(1) at $(2) ns, test=$$test: expected $$result" >> $(FAST_BENCH_RUN)/missed.txt; \
	done
endef

# A target's table of runs fails when any run did not end as expected.
define fast_bench_start
	rm -rf $(FAST_BENCH_RUN)
	mkdir -p $(FAST_BENCH_RUN)
	@printf '%-12s %-6s %-16s %-8s %-7s %s\n' copy ns test status errors outcome | tee $(FAST_BENCH_RUN)/table.txt
endef

define fast_bench_end
	@if [ -e $(FAST_BENCH_RUN)/missed.txt ]; then cat $(FAST_BENCH_RUN)/missed.txt; exit 1; fi
endef

# FAULTS
# apb_reset shows the period's correction and core_reset that of E0. With the period corrected,
# a run at 0.909 ns is a run at 0.910 ns, so period-only at 0.909 ns repeats released at 0.910 ns.
fast-bench-faults: fast-bench-sources
	$(fast_bench_start)
	$(call fast_bench_run,released,0.909,apb_reset:11 core_reset:3)
	$(call fast_bench_run,released,0.910,apb_reset:pass core_reset:1)
	$(call fast_bench_run,e0-only,0.909,apb_reset:11 core_reset:2)
	$(call fast_bench_run,period-only,0.909,apb_reset:pass core_reset:1)
	$(call fast_bench_run,corrected,0.909,apb_reset:pass core_reset:pass)
	$(call fast_bench_run,corrected,0.910,apb_reset:pass core_reset:pass)
	$(fast_bench_end)

# PERIODS
fast-bench-periods: fast-bench-sources
	$(fast_bench_start)
	$(call fast_bench_run,corrected,0.909,$(addsuffix :pass,$(FAST_BENCH_TESTS)))
	$(call fast_bench_run,corrected,0.910,$(addsuffix :pass,$(FAST_BENCH_TESTS)))
	$(call fast_bench_run,corrected,1.0,$(addsuffix :pass,$(FAST_BENCH_TESTS)))
	$(fast_bench_end)

# MUTANTS
# The same draw on the revision 1.1 copy at 1.0 ns and on the corrected copy at 0.909 ns, which
# must catch at least as many of it in both groups. FAST_BENCH_SEED=N gives another draw.
FAST_BENCH_SEED ?=
FAST_BENCH_SCORE := python3 -c 'import json, re, sys; \
	check = json.load(open(sys.argv[1]))["checks"]["mutants"]; \
	print(check["status"], *(number for item in check["items"] for number in re.search(r"(\d+) of (\d+) caught", item["text"]).groups()))'

FAST_BENCH_DRAW := python3 -c 'import csv, re, sys; \
	print("\n".join(row["number"] + " " + row["draw"] + " " + re.sub(r"^.*?/rtl/", "rtl/", row["change"]) for row in csv.DictReader(open(sys.argv[1]))))'

# $(call fast_bench_mutants,COPY,PERIOD)
define fast_bench_mutants
	mkdir -p $(FAST_BENCH_RUN)/$(1)-$(2)
	$(FAST_BENCH_DESIGN) $(FAST_BENCH_SRC)/$(1)/design.json $(2) $(FAST_BENCH_TESTS) > $(FAST_BENCH_RUN)/$(1)-$(2)/design.json
	$(call fast_bench_config,$(FAST_BENCH_RUN)/$(1)-$(2))
	-signoff run $(FAST_BENCH_RUN)/$(1)-$(2)/config.toml --only mutants -j 4 $(if $(FAST_BENCH_SEED),--seed $(FAST_BENCH_SEED)) \
		--out $(FAST_BENCH_RUN)/$(1)-$(2)/signoff > $(FAST_BENCH_RUN)/$(1)-$(2)/signoff.log 2>&1
	grep -A3 '^[A-Z]* *mutants' $(FAST_BENCH_RUN)/$(1)-$(2)/signoff.log
	$(FAST_BENCH_SCORE) $(FAST_BENCH_RUN)/$(1)-$(2)/signoff/report.json > $(FAST_BENCH_RUN)/$(1)-$(2)/score.txt
	$(FAST_BENCH_DRAW) $(FAST_BENCH_RUN)/$(1)-$(2)/signoff/mutants/mutants.csv > $(FAST_BENCH_RUN)/$(1)-$(2)/draw.txt
endef

fast-bench-mutants: fast-bench-sources
	rm -rf $(FAST_BENCH_RUN)
	$(call fast_bench_mutants,released,1.0)
	$(call fast_bench_mutants,corrected,0.909)
	cmp $(FAST_BENCH_RUN)/released-1.0/draw.txt $(FAST_BENCH_RUN)/corrected-0.909/draw.txt
	@set -- $$(cat $(FAST_BENCH_RUN)/released-1.0/score.txt) $$(cat $(FAST_BENCH_RUN)/corrected-0.909/score.txt); \
	echo "released at 1.0 ns:    $$1, $$2 of $$3 caught, control $$4 of $$5"; \
	echo "corrected at 0.909 ns: $$6, $$7 of $$8 caught, control $$9 of $${10}"; \
	[ $$# = 10 ] && [ $$1 = pass ] && [ $$6 = pass ] && [ $$3 = $$8 ] && [ $$5 = $${10} ] && [ $$7 -ge $$2 ] && [ $$9 -ge $$4 ]
