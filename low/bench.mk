# LOW-POWER RESPIN BENCH
# The respin's bench runs as the speed grade's (fast/bench.mk): each run gets a design
# description of its own, with its core_clk period and only the tests that it needs, and a
# configuration made from the respin's own.
LOW_BENCH := build/low-bench
LOW_BENCH_SRC := $(LOW_BENCH)/src
LOW_BENCH_RUN = $(LOW_BENCH)/$(patsubst low-bench-%,%,$@)
LOW_BENCH_REFRESH_LINE := assign lookup_request = in_valid | reset | refresh;
LOW_BENCH_NO_REFRESH_LINE := assign lookup_request = in_valid | reset;

.PHONY: low-bench-sources low-bench-faults low-bench-mutants

# COPIES
# The respin as built, and a copy with the refresh taken out of the NCO's lookup request, so
# that a table written while the carriers are idle is read only on the next strobe (design
# review finding L1). The two differ in that one line.
low-bench-sources: low-sources
	rm -rf $(LOW_BENCH_SRC)
	mkdir -p $(LOW_BENCH_SRC)/respin
	cp -r $(LOW_SRC)/rtl $(LOW_SRC)/model $(LOW_SRC)/tb $(LOW_BENCH_SRC)/respin/
	cp -r $(LOW_BENCH_SRC)/respin $(LOW_BENCH_SRC)/no-refresh
	sed 's/$(LOW_BENCH_REFRESH_LINE)/$(LOW_BENCH_NO_REFRESH_LINE)/' $(LOW_BENCH_SRC)/respin/rtl/pimb_nco.sv \
		> $(LOW_BENCH_SRC)/no-refresh/rtl/pimb_nco.sv
	diff -r $(LOW_BENCH_SRC)/respin $(LOW_BENCH_SRC)/no-refresh > $(LOW_BENCH_SRC)/no-refresh.diff; test $$? = 1
	test $$(grep -c '^<' $(LOW_BENCH_SRC)/no-refresh.diff) = 1
	test $$(grep -c '^>' $(LOW_BENCH_SRC)/no-refresh.diff) = 1
	grep -qxF '<   $(LOW_BENCH_REFRESH_LINE)' $(LOW_BENCH_SRC)/no-refresh.diff
	grep -qxF '>   $(LOW_BENCH_NO_REFRESH_LINE)' $(LOW_BENCH_SRC)/no-refresh.diff
	for copy in respin no-refresh; do \
		sed 's|$(LOW_SRC)/|$(LOW_BENCH_SRC)/'$$copy'/|' $(LOW_SRC)/design.json > $(LOW_BENCH_SRC)/$$copy/design.json || exit 1; \
		! grep -qF '$(LOW_SRC)/' $(LOW_BENCH_SRC)/$$copy/design.json || exit 1; \
	done

# RUNS
# The macros of fast/bench.mk write each run's design description and read its outcome and
# mutant draw; the runs here use the respin's configuration.
LOW_BENCH_TESTS = $(shell python3 -c 'import json; \
	print(" ".join(run[len("+test="):].replace(" +", ",") for run in json.load(open("$(LOW_SRC)/design.json"))["bench"]["plusargs"]))')

# $(call low_bench_config,FOLDER), for the design description in FOLDER
define low_bench_config
	sed -e 's|^design = .*|design = "$(1)/design.json"|' -e 's|^name = "pimb-low"|name = "pimb-low-bench"|' \
		signoff/pimb_low.toml > $(1)/config.toml
	grep -qx 'design = "$(1)/design.json"' $(1)/config.toml
	grep -qx 'name = "pimb-low-bench"' $(1)/config.toml
endef

# $(call low_bench_run,COPY,PERIOD,TEST:RESULT ...), where RESULT is pass or the number of
# errors with which the test must fail. The sign-off's exit code is not used, because a run
# that must fail ends in SIGNOFF FAIL.
define low_bench_run
	rm -rf $(LOW_BENCH_RUN)/$(1)-$(2)
	mkdir -p $(LOW_BENCH_RUN)/$(1)-$(2)
	$(FAST_BENCH_DESIGN) $(LOW_BENCH_SRC)/$(1)/design.json $(2) $(foreach test,$(3),$(firstword $(subst :, ,$(test)))) \
		> $(LOW_BENCH_RUN)/$(1)-$(2)/design.json
	$(call low_bench_config,$(LOW_BENCH_RUN)/$(1)-$(2))
	-signoff run $(LOW_BENCH_RUN)/$(1)-$(2)/config.toml --only bench -j 4 --out $(LOW_BENCH_RUN)/$(1)-$(2)/signoff \
		> $(LOW_BENCH_RUN)/$(1)-$(2)/signoff.log 2>&1
	tail -n 1 $(LOW_BENCH_RUN)/$(1)-$(2)/signoff.log
	@folder=$(LOW_BENCH_RUN)/$(1)-$(2); \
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
			$$([ "$$ok" = yes ] && echo expected || echo "UNEXPECTED:$$result") | tee -a $(LOW_BENCH_RUN)/table.txt; \
		[ "$$ok" = yes ] || echo "$(1) at $(2) ns, test=$$test: expected $$result" >> $(LOW_BENCH_RUN)/missed.txt; \
	done
endef

# A target's table of runs fails when any run did not end as expected.
define low_bench_start
	rm -rf $(LOW_BENCH_RUN)
	mkdir -p $(LOW_BENCH_RUN)
	@printf '%-12s %-6s %-16s %-8s %-7s %s\n' copy ns test status errors outcome | tee $(LOW_BENCH_RUN)/table.txt
endef

define low_bench_end
	@if [ -e $(LOW_BENCH_RUN)/missed.txt ]; then cat $(LOW_BENCH_RUN)/missed.txt; exit 1; fi
endef

# FAULTS
# Without the refresh, workload fails on its first sample (8 terms) and tables on its first
# sample in "tables loaded while idle" (8 terms) and in "tables after core reset" (5 terms);
# with it, both pass. Every test of the bench loads its tables while the carriers are idle, so
# none shows the copy without the refresh passing where the tables play no part.
LOW_BENCH_NO_REFRESH := workload:8 tables:13
LOW_BENCH_RESPIN := workload:pass tables:pass

low-bench-faults: low-bench-sources
	$(low_bench_start)
	$(call low_bench_run,no-refresh,1.0,$(LOW_BENCH_NO_REFRESH))
	$(call low_bench_run,respin,1.0,$(LOW_BENCH_RESPIN))
	$(low_bench_end)

# MUTANTS
# The same draw on the revision 1.1 copy at 1.0 ns and on the respin at 1.0 ns, which must
# catch at least as many of it in both groups. LOW_BENCH_SEED=N gives another draw. The patch
# adds cells that the draw ranks, so the draws can differ (the default one does, in 3 of the 30
# mutants counted and 1 of the 20). The scores are then compared as they stand, and every
# mutant that both draws hold must keep its verdict.
LOW_BENCH_SEED ?=

# A draw with each mutant's verdict, without its number: DRAW VERDICT rtl/FILE:LINE: CHANGE.
LOW_BENCH_VERDICTS := python3 -c 'import csv, re, sys; \
	print("\n".join(row["draw"] + " " + row["verdict"].replace(" ", "-") + " " + re.sub(r"^.*?/rtl/", "rtl/", row["change"]) \
		for row in csv.DictReader(open(sys.argv[1]))))'

# $(call low_bench_mutants,NAME,DESIGN,PERIOD), for the copy of the design description DESIGN
define low_bench_mutants
	mkdir -p $(LOW_BENCH_RUN)/$(1)-$(3)
	$(FAST_BENCH_DESIGN) $(2) $(3) $(LOW_BENCH_TESTS) > $(LOW_BENCH_RUN)/$(1)-$(3)/design.json
	$(call low_bench_config,$(LOW_BENCH_RUN)/$(1)-$(3))
	-signoff run $(LOW_BENCH_RUN)/$(1)-$(3)/config.toml --only mutants -j 4 $(if $(LOW_BENCH_SEED),--seed $(LOW_BENCH_SEED)) \
		--out $(LOW_BENCH_RUN)/$(1)-$(3)/signoff > $(LOW_BENCH_RUN)/$(1)-$(3)/signoff.log 2>&1
	grep -A3 '^[A-Z]* *mutants' $(LOW_BENCH_RUN)/$(1)-$(3)/signoff.log
	$(FAST_BENCH_SCORE) $(LOW_BENCH_RUN)/$(1)-$(3)/signoff/report.json > $(LOW_BENCH_RUN)/$(1)-$(3)/score.txt
	$(FAST_BENCH_DRAW) $(LOW_BENCH_RUN)/$(1)-$(3)/signoff/mutants/mutants.csv > $(LOW_BENCH_RUN)/$(1)-$(3)/draw.txt
	$(LOW_BENCH_VERDICTS) $(LOW_BENCH_RUN)/$(1)-$(3)/signoff/mutants/mutants.csv > $(LOW_BENCH_RUN)/$(1)-$(3)/verdicts.txt
endef

# The patch moves the lines below its changes, and each mutant names its line. This gives a
# draw's places (rtl/FILE:LINE) in the lines of another copy, and marks "(patched)" those that
# are not in the other copy, as the patch changed them: $(LOW_BENCH_MOVED) FROM TO DRAW.
LOW_BENCH_MOVED := python3 -c 'import difflib, re, sys; \
	lines = lambda folder, file: open(folder + "/" + file).read().split("\n"); \
	blocks = lambda file: difflib.SequenceMatcher(None, lines(sys.argv[1], file), lines(sys.argv[2], file), autojunk=False).get_matching_blocks(); \
	moved = lambda file, line: next((str(j + line - i) for i, j, size in blocks(file) if i < line <= i + size), str(line) + "(patched)"); \
	print(re.sub(r"(rtl/\w+\.sv):(\d+)", lambda place: place[1] + ":" + moved(place[1], int(place[2])), open(sys.argv[3]).read()), end="")'

# The mutants of two draws with verdicts (revision 1.1's with its lines moved as the patch moved
# them, then the respin's), matched by group and change: those in both, with any verdict that
# differs, and those in one draw only. It fails when a mutant of both that revision 1.1 catches
# survives on the respin.
LOW_BENCH_COMMON := python3 -c 'import sys; \
	read = lambda path: {(draw, change): verdict for draw, verdict, change in (line.split(" ", 2) for line in open(path).read().splitlines() if line)}; \
	old, new = read(sys.argv[1]), read(sys.argv[2]); \
	both = [key for key in old if key in new]; \
	print(f"{len(both)} mutants in both draws, {sum(old[key] == new[key] for key in both)} of them with the same verdict"); \
	[print(f"  {key[0]} {key[1]}: {old[key]} on revision 1.1, {new[key]} on the respin") for key in both if old[key] != new[key]]; \
	[print(f"only in revision 1.1: {key[0]} {old[key]} {key[1]}") for key in old if key not in new]; \
	[print(f"only in the respin:   {key[0]} {new[key]} {key[1]}") for key in new if key not in old]; \
	sys.exit(any(old[key] in ("caught", "hung") and new[key] not in ("caught", "hung") for key in both))'

# $(call low_bench_compare,FOLDER,FOLDER), for the runs on revision 1.1 and on the respin. The
# draws count as equal when they are, or when they are once revision 1.1's lines are moved as
# the patch moved them; the scores are compared only then.
define low_bench_compare
	@echo 'mutants on lines that the patch changed, in revision 1.1 and in the respin:'
	@$(LOW_BENCH_MOVED) $(ECO_SRC) $(LOW_BENCH_SRC)/respin $(1)/draw.txt | grep -F '(patched)' || echo '  none in revision 1.1'
	@$(LOW_BENCH_MOVED) $(LOW_BENCH_SRC)/respin $(ECO_SRC) $(2)/draw.txt | grep -F '(patched)' || echo '  none in the respin'
	$(LOW_BENCH_MOVED) $(ECO_SRC) $(LOW_BENCH_SRC)/respin $(1)/draw.txt > $(1)/draw_moved.txt
	$(LOW_BENCH_MOVED) $(ECO_SRC) $(LOW_BENCH_SRC)/respin $(1)/verdicts.txt > $(1)/verdicts_moved.txt
	@rm -f $(1)/../differ.txt $(1)/../lost.txt; \
	if cmp $(1)/draw.txt $(2)/draw.txt; then \
		echo 'the draws are equal'; \
	elif cmp -s $(1)/draw_moved.txt $(2)/draw.txt; then \
		echo 'the draws differ only in the lines that the patch moved'; \
	else \
		echo 'the draws differ, also with the lines of revision 1.1 moved as the patch moved them'; \
		touch $(1)/../differ.txt; \
	fi; \
	$(LOW_BENCH_COMMON) $(1)/verdicts_moved.txt $(2)/verdicts.txt || touch $(1)/../lost.txt
	@set -- $$(cat $(1)/score.txt) $$(cat $(2)/score.txt); \
	echo "revision 1.1 at 1.0 ns: $$1, $$2 of $$3 caught, control $$4 of $$5"; \
	echo "respin at 1.0 ns:       $$6, $$7 of $$8 caught, control $$9 of $${10}"; \
	[ $$# = 10 ] && [ $$1 = pass ] && [ $$6 = pass ] && [ $$3 = $$8 ] && [ $$5 = $${10} ] && [ $$7 -ge $$2 ] && [ $$9 -ge $$4 ] \
		|| { echo 'the respin catches fewer in a group, or a run did not pass'; exit 1; }; \
	[ ! -e $(1)/../lost.txt ] || { echo 'a mutant of both draws that revision 1.1 catches survives on the respin'; exit 1; }; \
	[ ! -e $(1)/../differ.txt ] || echo 'the scores are over draws that differ in the mutants listed above'
endef

low-bench-mutants: low-bench-sources eco-sources
	rm -rf $(LOW_BENCH_RUN)
	$(call low_bench_mutants,revision-1.1,$(ECO_SRC)/design.json,1.0)
	$(call low_bench_mutants,respin,$(LOW_BENCH_SRC)/respin/design.json,1.0)
	$(call low_bench_compare,$(LOW_BENCH_RUN)/revision-1.1-1.0,$(LOW_BENCH_RUN)/respin-1.0)
