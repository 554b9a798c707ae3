# SWAP CONTROL BENCH
# The bench of the swap-control repair runs as the speed grade's (fast/bench.mk): each run gets a
# design description of its own, with only the tests that it needs, and a configuration made
# from the revision 1.1 copy's.
SWAP_BENCH := build/swap-bench
SWAP_BENCH_SRC := $(SWAP_BENCH)/src
SWAP_BENCH_RUN = $(SWAP_BENCH)/$(patsubst swap-bench-%,%,$@)
SWAP_BENCH_REPAIR := eco/swap_rtl.patch

.PHONY: swap-bench-sources swap-bench-faults

# COPIES
# The revision 1.1 copy as built, and the same sources with every patch but the repair. The two
# must differ in exactly the files that the repair patches, and the repair must turn the second
# into the first.
swap-bench-sources: eco-sources
	rm -rf $(SWAP_BENCH_SRC)
	mkdir -p $(SWAP_BENCH_SRC)/repaired $(SWAP_BENCH_SRC)/unrepaired
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(SWAP_BENCH_SRC)/repaired/
	cp -r rtl model tb design.json $(SWAP_BENCH_SRC)/unrepaired/
	for patch in $(filter-out $(SWAP_BENCH_REPAIR),$(ECO_PATCHES)); do \
		patch -s -p1 -d $(SWAP_BENCH_SRC)/unrepaired < $$patch || exit 1; done
	rm $(SWAP_BENCH_SRC)/unrepaired/design.json
	diff -rq $(SWAP_BENCH_SRC)/repaired $(SWAP_BENCH_SRC)/unrepaired > $(SWAP_BENCH_SRC)/differ.txt; test $$? = 1
	! grep -v '^Files .* differ$$' $(SWAP_BENCH_SRC)/differ.txt
	sed 's|^Files $(SWAP_BENCH_SRC)/repaired/\([^ ]*\) and .*|\1|' $(SWAP_BENCH_SRC)/differ.txt | sort \
		> $(SWAP_BENCH_SRC)/differ_files.txt
	sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(SWAP_BENCH_REPAIR) | sort | cmp - $(SWAP_BENCH_SRC)/differ_files.txt
	rm -rf $(SWAP_BENCH_SRC)/check
	cp -r $(SWAP_BENCH_SRC)/unrepaired $(SWAP_BENCH_SRC)/check
	patch -s -p1 -d $(SWAP_BENCH_SRC)/check < $(SWAP_BENCH_REPAIR)
	diff -r $(SWAP_BENCH_SRC)/repaired $(SWAP_BENCH_SRC)/check
	rm -rf $(SWAP_BENCH_SRC)/check
	for copy in repaired unrepaired; do \
		sed 's|$(ECO_SRC)/|$(SWAP_BENCH_SRC)/'$$copy'/|' $(ECO_SRC)/design.json > $(SWAP_BENCH_SRC)/$$copy/design.json || exit 1; \
		! grep -qF '$(ECO_SRC)/' $(SWAP_BENCH_SRC)/$$copy/design.json || exit 1; \
	done

# RUNS
# The macros of fast/bench.mk write each run's design description and read its outcome.

# $(call swap_bench_config,FOLDER), for the design description in FOLDER
define swap_bench_config
	sed -e 's|^design = .*|design = "$(1)/design.json"|' -e 's|^name = "pimb-eco"|name = "pimb-swap-bench"|' \
		signoff/pimb_eco.toml > $(1)/config.toml
	grep -qx 'design = "$(1)/design.json"' $(1)/config.toml
	grep -qx 'name = "pimb-swap-bench"' $(1)/config.toml
endef

# $(call swap_bench_run,COPY,PERIOD,TEST:RESULT ...), where RESULT is pass or the number of
# errors with which the test must fail. The sign-off's exit code is not used, because a run
# that must fail ends in SIGNOFF FAIL.
define swap_bench_run
	rm -rf $(SWAP_BENCH_RUN)/$(1)-$(2)
	mkdir -p $(SWAP_BENCH_RUN)/$(1)-$(2)
	$(FAST_BENCH_DESIGN) $(SWAP_BENCH_SRC)/$(1)/design.json $(2) $(foreach test,$(3),$(firstword $(subst :, ,$(test)))) \
		> $(SWAP_BENCH_RUN)/$(1)-$(2)/design.json
	$(call swap_bench_config,$(SWAP_BENCH_RUN)/$(1)-$(2))
	-signoff run $(SWAP_BENCH_RUN)/$(1)-$(2)/config.toml --only bench -j 4 --out $(SWAP_BENCH_RUN)/$(1)-$(2)/signoff \
		> $(SWAP_BENCH_RUN)/$(1)-$(2)/signoff.log 2>&1
	tail -n 1 $(SWAP_BENCH_RUN)/$(1)-$(2)/signoff.log
	@folder=$(SWAP_BENCH_RUN)/$(1)-$(2); \
	for expected in $(3); do \
		test=$${expected%:*}; result=$${expected##*:}; log=$$folder/signoff/bench/run.test=$$test.log; \
		status=$$($(FAST_BENCH_STATUS) $$folder/signoff/report.json run/test=$$test); \
		errors=$$(sed -n 's/^\([0-9]*\) errors in test .*/\1/p' $$log); errors=$${errors:-0}; \
		if [ "$$result" = pass ]; then \
			ok=$$([ "$$status" = pass ] && [ "$$errors" = 0 ] && grep -qx 'BENCH PASS' $$log && echo yes); \
		else \
			ok=$$([ "$$status" = fail ] && [ "$$errors" = "$$result" ] && grep -qx 'BENCH FAIL' $$log && echo yes); \
		fi; \
		printf '%-12s %-6s %-26s %-8s %-7s %s\n' $(1) $(2) $$test $${status:-none} $$errors \
			$$([ "$$ok" = yes ] && echo expected || echo "UNEXPECTED:$$result") | tee -a $(SWAP_BENCH_RUN)/table.txt; \
		[ "$$ok" = yes ] || echo "$(1) at $(2) ns, test=$$test: expected $$result" >> $(SWAP_BENCH_RUN)/missed.txt; \
	done
endef

# A target's table of runs fails when any run did not end as expected.
define swap_bench_start
	rm -rf $(SWAP_BENCH_RUN)
	mkdir -p $(SWAP_BENCH_RUN)
	@printf '%-12s %-6s %-26s %-8s %-7s %s\n' copy ns test status errors outcome | tee $(SWAP_BENCH_RUN)/table.txt
endef

define swap_bench_end
	@if [ -e $(SWAP_BENCH_RUN)/missed.txt ]; then cat $(SWAP_BENCH_RUN)/missed.txt; exit 1; fi
endef

# FAULTS
# Without the repair, ARMED reads 0 after an APB reset while the core still holds a swap, so the
# writes that must be refused are performed (armed_across_apb_reset and
# armed_with_idle_carriers), and each of the 48 shadow writes at A3 ends with PSLVERR
# (armed_at_core_flag). armed_state runs the three in one run, as the sign-off does. apb_reset
# fails at its arm completing at F0, which the core performs although ARMED read 0 at F1 + 4, and
# its sample checks lose step from there, hence the large count. With the repair, all pass.
SWAP_BENCH_UNREPAIRED := armed_across_apb_reset:147 armed_with_idle_carriers:123 armed_at_core_flag:48 \
	armed_state:364 apb_reset:32588
SWAP_BENCH_REPAIRED := armed_across_apb_reset:pass armed_with_idle_carriers:pass armed_at_core_flag:pass \
	armed_state:pass apb_reset:pass

swap-bench-faults: swap-bench-sources
	$(swap_bench_start)
	$(call swap_bench_run,unrepaired,1.0,$(SWAP_BENCH_UNREPAIRED))
	$(call swap_bench_run,repaired,1.0,$(SWAP_BENCH_REPAIRED))
	$(swap_bench_end)
