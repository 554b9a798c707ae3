# LOW-POWER RESPIN
# The revision 1.1 function at 1.0 GHz with gated memory clocks and spare cells, built in the
# outline of release 1.1 by the same stages, from a copy of its own: the revision 1.1 patches,
# the speed grade's bench patch, then the patches of low/. make low-TARGET runs TARGET for the
# layout of flow/low.tcl.
LOW_SRC := build/low/src
LOW_PATCHES := $(wildcard low/*.patch)

.PHONY: low-sources
low-sources: $(LOW_SRC)/sources.stamp
$(LOW_SRC)/sources.stamp: $(ECO_PATCHES) $(FAST_PATCHES) $(LOW_PATCHES) $(ECO_ORIGINALS) scripts/eco_design.py scripts/update_folder.py
	rm -rf $(LOW_SRC).new
	mkdir -p $(LOW_SRC).new
	cp -r rtl model tb design.json $(LOW_SRC).new/
	for patch in $(ECO_PATCHES) $(FAST_PATCHES) $(LOW_PATCHES); do patch -s -p1 -d $(LOW_SRC).new < $$patch || exit 1; done
	python3 scripts/eco_design.py $(LOW_SRC).new/design.json $(LOW_SRC) --sdc constraints/low/func.sdc
	python3 scripts/update_folder.py $(LOW_SRC).new $(LOW_SRC)
	touch $@

# SPARE CELLS
# The spare cell list for hand-off, with their count, area, reach and clock load, and their
# power once the sign-off has measured it. The script runs at every call, so that the report
# takes the sign-off's latest power; the list itself depends only on the final DEF.
SPARE_LIST := $(PIMB_BUILD)/final/pimb_spare_cells.txt
SPARE_POWER = $(wildcard $(SIGNOFF_DIR)/power/instances.tsv)

.PHONY: spare-cells
spare-cells: $(PIMB_BUILD)/13_final.odb scripts/spare_cells.py
	mkdir -p $(REPORTS)/spare_cells
	python3 scripts/spare_cells.py --def $(PIMB_BUILD)/final/pimb.def --lef $(filter-out %tech_1x_201209.lef,$(LEF_FILES)) \
		--liberty $(filter %SEQ_LVT_SS_nldm_220123.lib,$(SS_LIBERTY)) $(if $(SPARE_POWER),--power $(SPARE_POWER)) \
		--list $(SPARE_LIST) --report $(REPORTS)/spare_cells/spare_cells.rpt

# SPARE FLOPS OFF THE CHAINS
# The trace must refuse the final netlist with one spare flop renamed out of the spare prefix.
.PHONY: scan-spares-test
scan-spares-test: $(CELL_PINS)
	mkdir -p $(SCAN_DIR)
	sed 's/ spare_00_dffhqn_0 (/ unlisted_dffhqn_0 (/' $(FINAL_NETLIST) > $(SCAN_DIR)/renamed_spare.v
	python3 tests/scan/scan_chains.py --netlist $(SCAN_DIR)/renamed_spare.v --pins $(CELL_PINS) \
		> $(SCAN_DIR)/renamed_spare.log 2>&1; \
	status=$$?; tail -n 2 $(SCAN_DIR)/renamed_spare.log; \
	if [ $$status -ne 0 ] && grep -q 'other flops without scan: unlisted_dffhqn_0' $(SCAN_DIR)/renamed_spare.log; then \
		echo 'the trace refused the flop without scan outside the spares'; \
	else \
		echo 'the trace passed a flop without scan outside the spares'; exit 1; \
	fi

# SLVT RECOVERY
# The leakage of the final layout's SLVT cells at SS, TT and FF against that of their LVT twins.
.PHONY: slvt-recovery
slvt-recovery:
	mkdir -p $(REPORTS)
	python3 scripts/slvt_recovery.py $(PIMB_BUILD)/final/pimb.def --liberty $(ASAP7_LIBS) > $(REPORTS)/slvt_recovery.rpt
	cat $(REPORTS)/slvt_recovery.rpt

# MEMORY SLACK
# Setup and hold at the memories' pins by class, and at the memory clock gates' enables, as the
# sign-off timed them.
.PHONY: memory-slack
memory-slack:
	mkdir -p $(REPORTS)
	python3 scripts/memory_slack.py $(SIGNOFF_DIR)/timing --run $(notdir $(SIGNOFF_DIR)) > $(REPORTS)/memory_slack.rpt
	cat $(REPORTS)/memory_slack.rpt

ifeq ($(PIMB_BUILD),build/pimb)

LOW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LOW_SRC)/design.json"))["files"]))')

# $(call low_settings,NAME)
low_settings = PIMB_BUILD=$(call layout_folder,$(1)) LAYOUT_SETTINGS=flow/$(1).tcl RTL_FILES="$(LOW_RTL)" \
	SYNTH_SDC=constraints/low/func.sdc SDC_FILE=constraints/low/func.sdc \
	SIGNOFF_CONFIG=signoff/pimb_low.toml CHECKS_BUILD=$(call layout_folder,$(1))/checks \
	SIGNOFF_DIR=build/signoff/pimb-low ECO_LAYOUT=$(call layout_folder,$(1))

low-%: low-sources
	$(MAKE) $* $(call low_settings,low)

# The trial with the memory clock gates joined at height 3.
low_join3-%: low-sources
	$(MAKE) $* $(call low_settings,low_join3)

# OWN CHECKS
# Those of the speed grade, on the respin's layout. The measures follow: utilization, skew and
# insertion delay beside releases 1.1 and 3.0, hold cells by class, the crossbar transfers as the
# sign-off timed them, leakage at SS, TT and FF, the spare cells, the memories' slack and the
# SLVT cells' leakage against LVT.
LOW_OWN_CHECKS := $(FAST_OWN_CHECKS) scan-spares-test

.PHONY: own-checks-low layout-measures-low
own-checks-low: low-sources
	status=0; \
	$(MAKE) -k $(call low_settings,low) ABSTRACT_LEF=build/low/final/pimb.lef $(LOW_OWN_CHECKS) || status=1; \
	$(if $(SKIP_MEASURES),,$(MAKE) layout-measures-low || status=1;) \
	$(MAKE) $(call low_settings,low) hold-cells crossbar-paths leakage spare-cells memory-slack slvt-recovery || status=1; \
	exit $$status

layout-measures-low:
	python3 scripts/layout_measures.py eco=build/eco fast=build/fast low=build/low \
		--lef $(filter-out %tech_1x_201209.lef,$(LEF_FILES))

# HAND-OFF VIEWS
# The release 4.0 views, with the scan chain table and the spare cell list, are copied to
# views/4.0 with a README that names the layout run (make low-views-commit VIEWS_RUN=NAME).
.PHONY: low-views-commit
low-views-commit: low-sources
	$(MAKE) $(call low_settings,low) views scan-chain-table spare-cells
	python3 scripts/hand_off.py commit --final build/low/final --views views/4.0 --run "$(VIEWS_RUN)" \
		--make "make low-views-commit VIEWS_RUN={run}" $(HAND_OFF_VIEWS) pimb_scan_chains.txt pimb_spare_cells.txt

# TESTS AND SIGN-OFF
# The copy's design, bench, mutants and coverage, as the README's test command runs them for
# release 1.0.
.PHONY: test-low signoff-low
test-low: low-sources
	signoff run signoff/pimb_low.toml --only $(SIGNOFF_ONLY)

signoff-low: low-sources
	$(MAKE) $(call low_settings,low) final gds views scan-chain-table spare-cells
	signoff run signoff/pimb_low.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks-low

endif
