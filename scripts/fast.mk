# SPEED GRADE
# The revision 1.1 copy at 1.1 GHz is built in the outline of release 1.1 by the same stages,
# from a copy of its own: the revision 1.1 patches, then those of fast/, with core_clk at
# 0.909 ns in its design description. make fast-TARGET runs TARGET for the layout of
# flow/fast.tcl, make fast_trial-TARGET for the first trial in release 1.0's settings, and
# make fast_1ghz-TARGET for the trial with the netlist synthesized for 1.0 GHz.
FAST_SRC := build/fast/src
FAST_PATCHES := $(wildcard fast/*.patch)
FAST_PERIOD_NS := 0.909

.PHONY: fast-sources
fast-sources: $(FAST_SRC)/sources.stamp
$(FAST_SRC)/sources.stamp: $(ECO_PATCHES) $(FAST_PATCHES) $(ECO_ORIGINALS) scripts/eco_design.py scripts/update_folder.py
	rm -rf $(FAST_SRC).new
	mkdir -p $(FAST_SRC).new
	cp -r rtl model tb design.json $(FAST_SRC).new/
	for patch in $(ECO_PATCHES) $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SRC).new < $$patch || exit 1; done
	python3 scripts/eco_design.py $(FAST_SRC).new/design.json $(FAST_SRC) core_clk=$(FAST_PERIOD_NS) \
		--sdc constraints/fast/func.sdc
	python3 scripts/update_folder.py $(FAST_SRC).new $(FAST_SRC)
	touch $@

ifeq ($(PIMB_BUILD),build/pimb)

FAST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_SRC)/design.json"))["files"]))')

# $(call fast_settings,NAME)
fast_settings = PIMB_BUILD=$(call layout_folder,$(1)) LAYOUT_SETTINGS=flow/$(1).tcl RTL_FILES="$(FAST_RTL)" \
	SYNTH_SDC=constraints/fast/func.sdc SDC_FILE=constraints/fast/func.sdc \
	SIGNOFF_CONFIG=signoff/pimb_fast.toml CHECKS_BUILD=$(call layout_folder,$(1))/checks \
	SIGNOFF_DIR=build/signoff/pimb-fast ECO_LAYOUT=$(call layout_folder,$(1))

fast-%: fast-sources
	$(MAKE) $* $(call fast_settings,fast)

fast_trial-%: fast-sources
	$(MAKE) $* $(call fast_settings,fast_trial)

# The trial's layout of the netlist synthesized for 1.0 GHz.
fast_1ghz-%: fast-sources
	$(MAKE) $* $(call fast_settings,fast_1ghz) SYNTH_SDC=constraints/func.sdc

# OWN CHECKS
# The rules of release 1.0 on the speed grade's layout, the floorplan check on its final DEF as
# for the ECO, and its outline and pins against release 1.1's abstract. The mutant proofs hold
# for the 1.0 RTL and are left out. The measures follow: utilization, skew and insertion delay
# beside releases 1.1 and 2.0, hold cells by class and the crossbar transfers as the sign-off
# timed them.
FAST_OWN_CHECKS := check-floorplan check-floorplan-test check-floorplan-eco check-floorplan-eco-test \
	check-abstract check-abstract-test scan-shift scan-shift-test scan-clocks-test xcheck xcheck-test \
	vt-share vt-share-test reset-stages reset-stages-test views-check views-check-test route-guard-test

.PHONY: own-checks-fast signoff-fast fast-views-commit layout-measures-fast test-fast
own-checks-fast: fast-sources
	status=0; \
	$(MAKE) -k $(call fast_settings,fast) ABSTRACT_LEF=build/fast/final/pimb.lef $(FAST_OWN_CHECKS) || status=1; \
	$(if $(SKIP_MEASURES),,$(MAKE) layout-measures-fast || status=1;) \
	$(MAKE) $(call fast_settings,fast) hold-cells crossbar-paths || status=1; \
	exit $$status

layout-measures-fast:
	python3 scripts/layout_measures.py eco=build/eco compact=build/compact fast=build/fast \
		--lef $(filter-out %tech_1x_201209.lef,$(LEF_FILES))

# TESTS AND SIGN-OFF
# The copy's design, bench, mutants and coverage, as the README's test command runs them for
# release 1.0.
test-fast: fast-sources
	signoff run signoff/pimb_fast.toml --only $(SIGNOFF_ONLY)

signoff-fast: fast-sources
	$(MAKE) $(call fast_settings,fast) final gds views scan-chain-table
	signoff run signoff/pimb_fast.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks-fast

# HAND-OFF VIEWS
# The release 3.0 views, with the scan chain table, are copied to views/3.0 with a README that
# names the layout run (make fast-views-commit VIEWS_RUN=NAME).
fast-views-commit: fast-sources
	$(MAKE) $(call fast_settings,fast) views scan-chain-table
	python3 scripts/hand_off.py commit --final build/fast/final --views views/3.0 --run "$(VIEWS_RUN)" \
		--make "make fast-views-commit VIEWS_RUN={run}" $(HAND_OFF_VIEWS) pimb_scan_chains.txt

endif
