# The ASAP7 platform is read where the flow scripts are installed.
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include scripts/checks.mk
include scripts/leakage.mk
include scripts/proofs.mk

BUILD   := $(PIMB_BUILD)
REPORTS := $(BUILD)/reports
export BUILD_DIR := $(BUILD)
export NETLIST   := $(SYNTH_NETLIST)
export SDC_FILE  := constraints/func.sdc
export CAPTURE_SDC_FILE := constraints/capture.sdc
export THREADS

# A layout other than release 1.0 reads its own settings over flow/settings.tcl.
LAYOUT_SETTINGS ?=
export LAYOUT_SETTINGS
COMMON := flow/settings.tcl $(LAYOUT_SETTINGS) flow/setup.tcl

# Each stage reads the database of the one before, writes its own with a DEF beside it,
# and keeps its log and reports under $(REPORTS)/STAGE.
define run_stage
	mkdir -p $(REPORTS)/$(1)
	/usr/bin/time -f '$(1): %e s, %M kB' -o $(REPORTS)/$(1)/time.txt \
		$(PNR) flow/$(1).tcl > $(REPORTS)/$(1)/$(1).log 2>&1 \
		|| { tail -n 30 $(REPORTS)/$(1)/$(1).log; exit 1; }
	cat $(REPORTS)/$(1)/time.txt
endef

# A constraint that names nothing is only a warning to the timer, so its log is searched.
define no_unmatched_constraints
	if grep -E 'WARNING STA-[0-9]+\] .* not found' $(REPORTS)/$(1)/$(1).log; then \
		echo 'a constraint matches nothing'; rm -f $(BUILD)/$(1).odb; exit 1; fi
endef

.DELETE_ON_ERROR:

.PHONY: synth floorplan pdn scan_swap place cts global_route route final gds views check-floorplan check-floorplan-test picture picture-routed

synth: $(SYNTH_NETLIST)

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: flow/2_floorplan.tcl $(COMMON) $(SYNTH_NETLIST) $(SDC_FILE)
	$(call run_stage,2_floorplan)

pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: flow/3_pdn.tcl $(COMMON) $(BUILD)/2_floorplan.odb
	$(call run_stage,3_pdn)

scan_swap: $(BUILD)/4_scan_swap.odb
$(BUILD)/4_scan_swap.odb: flow/4_scan_swap.tcl $(COMMON) $(BUILD)/3_pdn.odb
	$(call run_stage,4_scan_swap)

place: $(BUILD)/7_detail_place.odb
$(BUILD)/5_global_place.odb: flow/5_global_place.tcl $(COMMON) $(BUILD)/4_scan_swap.odb
	$(call run_stage,5_global_place)
	$(call no_unmatched_constraints,5_global_place)
$(BUILD)/6_scan_stitch.odb: flow/6_scan_stitch.tcl $(COMMON) $(BUILD)/5_global_place.odb
	$(call run_stage,6_scan_stitch)
$(BUILD)/7_detail_place.odb: flow/7_detail_place.tcl flow/spare_cells.tcl $(COMMON) $(BUILD)/6_scan_stitch.odb
	$(call run_stage,7_detail_place)

# The stages after placement time both corners, SS and FF.
CORNER_COMMON := flow/settings.tcl $(LAYOUT_SETTINGS) flow/corners.tcl flow/reports.tcl $(CAPTURE_SDC_FILE)
FINAL := $(BUILD)/final

cts: $(BUILD)/8_cts.odb
$(BUILD)/8_cts.odb: flow/8_cts.tcl $(CORNER_COMMON) $(BUILD)/7_detail_place.odb
	$(call run_stage,8_cts)

global_route: $(BUILD)/9_global_route.odb
route: $(BUILD)/12_route_repair.odb
$(BUILD)/9_global_route.odb: flow/9_global_route.tcl $(CORNER_COMMON) $(BUILD)/8_cts.odb
	$(call run_stage,9_global_route)
$(BUILD)/10_fill.odb: flow/10_fill.tcl $(CORNER_COMMON) $(BUILD)/9_global_route.odb
	$(call run_stage,10_fill)
$(BUILD)/11_detail_route.odb: flow/11_detail_route.tcl $(CORNER_COMMON) $(BUILD)/10_fill.odb
	$(call run_stage,11_detail_route)
$(BUILD)/12_route_repair.odb: flow/12_route_repair.tcl $(CORNER_COMMON) $(BUILD)/11_detail_route.odb
	$(call run_stage,12_route_repair)

final: $(BUILD)/13_final.odb
$(BUILD)/13_final.odb: flow/13_final.tcl flow/shift_report.tcl $(CORNER_COMMON) $(BUILD)/12_route_repair.odb
	$(call run_stage,13_final)
	SDC_FILE=constraints/shift.sdc CAPTURE_SDC_FILE= $(PNR) flow/shift_report.tcl > $(REPORTS)/13_final/shift.log 2>&1 \
		|| { tail -n 30 $(REPORTS)/13_final/shift.log; exit 1; }
	grep '^13_final_shift' $(REPORTS)/13_final/shift.log

# The LEF paths of the KLayout technology count from the DEF's folder.
gds: $(FINAL)/pimb.gds
$(FINAL)/pimb.gds: $(BUILD)/13_final.odb
	mkdir -p $(REPORTS)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
		--output $(FINAL)/pimb.lyt --reference-dir $(FINAL) --lef-files $(LEF_FILES)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pimb -rd in_def=$(FINAL)/pimb.def \
		-rd in_files="$(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(FINAL)/pimb.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(REPORTS)/gds/gds.log 2>&1 \
		|| { tail -n 30 $(REPORTS)/gds/gds.log; exit 1; }
	grep -E 'ERROR|WARNING' $(REPORTS)/gds/gds.log || true

# Each corner's timing model and parasitics are written in a session of their own, from
# the constraints without the driving cells. Each mode's constraints are written as the timer
# resolves them on the final database, in a session of their own with both corners.
MODES := func shift capture
MODE_SDCS := $(foreach mode,$(MODES),$(FINAL)/pimb_$(mode).sdc)
views: $(FINAL)/pimb_slow.lib $(FINAL)/pimb_fast.lib $(MODE_SDCS)
$(FINAL)/views.sdc: $(SDC_FILE)
	mkdir -p $(FINAL)
	grep -v '^set_driving_cell' $(SDC_FILE) > $@
$(FINAL)/pimb_%.lib: flow/views.tcl $(CORNER_COMMON) $(BUILD)/13_final.odb $(FINAL)/views.sdc
	mkdir -p $(REPORTS)/views_$*
	CORNERS=$* SDC_FILE=$(FINAL)/views.sdc CAPTURE_SDC_FILE= VIEWS_MODE= \
		$(PNR) flow/views.tcl > $(REPORTS)/views_$*/views_$*.log 2>&1 \
		|| { tail -n 30 $(REPORTS)/views_$*/views_$*.log; exit 1; }
MODE_SDC_func    = $(SDC_FILE)
MODE_SDC_shift   = constraints/shift.sdc
MODE_SDC_capture = $(CAPTURE_SDC_FILE)

# $(call mode_views,MODE)
define mode_views
$(FINAL)/pimb_$(1).sdc: $(MODE_SDC_$(1)) flow/views.tcl $(CORNER_COMMON) $(BUILD)/13_final.odb
	mkdir -p $(REPORTS)/views_$(1)
	VIEWS_MODE=$(1) SDC_FILE=$(MODE_SDC_$(1)) CAPTURE_SDC_FILE= CORNERS= \
		$(PNR) flow/views.tcl > $(REPORTS)/views_$(1)/views_$(1).log 2>&1 \
		|| { tail -n 30 $(REPORTS)/views_$(1)/views_$(1).log; exit 1; }
endef
$(foreach mode,$(MODES),$(eval $(call mode_views,$(mode))))

# HAND-OFF
# The committed views in views/ are copies of the built ones, with a README that names the
# run (make views-commit VIEWS_RUN=NAME). The GDS, netlist and parasitics stay built.
SIGNOFF_DIR ?= build/signoff/pimb
VIEWS_RUN ?=
HAND_OFF_VIEWS := pimb.lef pimb_slow.lib pimb_fast.lib $(notdir $(MODE_SDCS))
FAST_LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA SEQ,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*)))
VIEWS_CHECK := $(BUILD)/check/views
VIEWS_CHECK_ARGS := --final $(FINAL) --timed $(FINAL)/pimb.def --signoff $(SIGNOFF_DIR) --out $(VIEWS_CHECK) --threads $(THREADS) \
	--liberty "slow=$(SS_LIBERTY) $(MACRO_LIBERTY)" --liberty "fast=$(FAST_LIBERTY) $(MACRO_LIBERTY)"

.PHONY: views-commit views-checksums views-check views-check-test
views-commit: views
	python3 scripts/hand_off.py commit --final $(FINAL) --views views --run "$(VIEWS_RUN)" $(HAND_OFF_VIEWS)

views-checksums: gds views
	python3 scripts/hand_off.py checksums $(FINAL)/pimb.gds $(FINAL)/pimb.v $(FINAL)/pimb.def \
		$(FINAL)/pimb_slow.spef $(FINAL)/pimb_fast.spef

# The models and constraints against the sign-off's timing of the same paths, and the same
# check on bad inputs, which it must refuse.
views-check: views
	python3 scripts/check_views.py $(VIEWS_CHECK_ARGS)

views-check-test: views
	python3 scripts/check_views_test.py $(VIEWS_CHECK_ARGS)

# CHECKS
check-floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/7_detail_place.odb
	CHECK_DEF=$(BUILD)/2_floorplan.def $(STA) scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD)/7_detail_place.def $(STA) scripts/check_floorplan.tcl

# The check must fail on a floorplan whose south pins are out of order, and on one with a
# carrier pin off its place.
check-floorplan-test: $(BUILD)/2_floorplan.odb
	mkdir -p $(BUILD)/check
	CHECK_DEF=$(BUILD)/2_floorplan.def CHECK_SWAP_PINS='car0_i[3] car0_i[4]' \
	CHECK_WRITE_DEF=$(BUILD)/check/swapped_pins.def \
		$(STA) scripts/check_floorplan.tcl > $(BUILD)/check/swapped_pins.log 2>&1; \
	status=$$?; grep FAIL $(BUILD)/check/swapped_pins.log; \
	if [ $$status -ne 0 ] && grep -q 'south edge order' $(BUILD)/check/swapped_pins.log; then \
		echo 'the check refused the swapped pins'; \
	else \
		echo 'the check passed a floorplan with swapped pins'; exit 1; \
	fi
	CHECK_DEF=$(BUILD)/2_floorplan.def CHECK_MOVE_PIN='car2_q[5]' \
	CHECK_WRITE_DEF=$(BUILD)/check/moved_pin.def \
		$(STA) scripts/check_floorplan.tcl > $(BUILD)/check/moved_pin.log 2>&1; \
	status=$$?; grep FAIL $(BUILD)/check/moved_pin.log; \
	if [ $$status -ne 0 ] && grep -q 'FAIL  132 carrier pins at release' $(BUILD)/check/moved_pin.log; then \
		echo 'the check refused the moved carrier pin'; \
	else \
		echo 'the check passed a floorplan with a moved carrier pin'; exit 1; \
	fi

# PICTURE
picture: $(REPORTS)/7_detail_place/pimb_placed.png
PICTURE_WIDTH ?= 2000
$(REPORTS)/7_detail_place/pimb_placed.png: $(BUILD)/7_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/7_detail_place.def PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_PNG=$@ \
		$(STA) flow/picture.tcl > $(REPORTS)/7_detail_place/picture.log 2>&1 \
		|| { tail -n 20 $(REPORTS)/7_detail_place/picture.log; exit 1; }
	@echo $@

picture-routed: $(REPORTS)/13_final/pimb_routed.png
$(REPORTS)/13_final/pimb_routed.png: $(BUILD)/13_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=13_final PICTURE_PNG=$@ \
		$(STA) flow/picture.tcl > $(REPORTS)/13_final/picture.log 2>&1 \
		|| { tail -n 20 $(REPORTS)/13_final/picture.log; exit 1; }
	@echo $@

# CONGESTION MAP
# The global route's usage of each gcell, drawn from the global-route stage's placement.
.PHONY: congestion-map
CONGESTION_WIDTH ?= 900
congestion-map: $(BUILD)/9_global_route.odb scripts/congestion_map.tcl
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(BUILD)/9_global_route.def CONGESTION_WIDTH=$(CONGESTION_WIDTH) \
	CONGESTION_PNG=$(REPORTS)/9_global_route/congestion.png \
		$(STA) scripts/congestion_map.tcl > $(REPORTS)/9_global_route/congestion_map.log 2>&1 \
		|| { tail -n 20 $(REPORTS)/9_global_route/congestion_map.log; exit 1; }
	@echo $(REPORTS)/9_global_route/congestion.png

# README PICTURE
# The small routed picture in doc/ is made from the final DEF by this target.
.PHONY: picture-doc
PICTURE_DOC ?= doc/pimb_routed.png
picture-doc: $(BUILD)/13_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=13_final PICTURE_WIDTH=800 PICTURE_PNG=$(PICTURE_DOC) \
		$(STA) flow/picture.tcl > $(REPORTS)/13_final/picture_doc.log 2>&1 \
		|| { tail -n 20 $(REPORTS)/13_final/picture_doc.log; exit 1; }

# MEASURES
# Setup slack and length of the crossbar transfers at placement and global route, to compare
# floorplans; hold buffers by class on the final layout; and utilization, skew and insertion
# delay of the compact layout beside release 1.0's.
.PHONY: crossbar-length hold-cells layout-measures
crossbar-length: $(BUILD)/7_detail_place.odb $(BUILD)/9_global_route.odb
	for stage in 7_detail_place 9_global_route; do \
		STAGE=$$stage CROSSBAR_OUT=$(REPORTS)/$$stage/crossbar.rpt $(PNR) scripts/crossbar_length.tcl \
			> $(REPORTS)/$$stage/crossbar.log 2>&1 || { tail -n 20 $(REPORTS)/$$stage/crossbar.log; exit 1; }; \
		cat $(REPORTS)/$$stage/crossbar.rpt; \
	done

HOLD_CELLS_STAGE ?= final/pimb
hold-cells: $(BUILD)/$(HOLD_CELLS_STAGE).def
	mkdir -p $(REPORTS)/hold_cells
	CHECK_DEF=$< HOLD_CELLS_OUT=$(REPORTS)/hold_cells/$(subst /,_,$(HOLD_CELLS_STAGE)).rpt \
		$(STA) scripts/hold_cells.tcl > $(REPORTS)/hold_cells/hold_cells.log 2>&1 \
		|| { tail -n 20 $(REPORTS)/hold_cells/hold_cells.log; exit 1; }
	cat $(REPORTS)/hold_cells/$(subst /,_,$(HOLD_CELLS_STAGE)).rpt

layout-measures:
	python3 scripts/layout_measures.py route-5=build/pimb compact=build/compact \
		--lef $(filter-out %tech_1x_201209.lef,$(LEF_FILES))

# PATH CLASSES
# The setup endpoints of a stage's report under 10 ps at SS, grouped by unit and path class
# (8_cts/tree holds the tree before its repair).
.PHONY: path-classes
PATHS_STAGE ?= 7_detail_place
path-classes: scripts/path_classes.py
	python3 scripts/path_classes.py $(REPORTS)/$(PATHS_STAGE)/endpoints.tsv | tee $(REPORTS)/$(PATHS_STAGE)/path_classes.rpt

# CROSSBAR TRANSFERS
# The crossbar transfers as the sign-off timed them: worst slack, capture edge and exceptions.
.PHONY: crossbar-paths
crossbar-paths:
	mkdir -p $(CHECKS_BUILD)/crossbar
	CROSSBAR_SIGNOFF=$(SIGNOFF_DIR) CROSSBAR_OUT=$(CHECKS_BUILD)/crossbar \
		$(STA) scripts/crossbar_paths.tcl > $(CHECKS_BUILD)/crossbar/crossbar.log 2>&1 \
		|| { tail -n 20 $(CHECKS_BUILD)/crossbar/crossbar.log; exit 1; }
	cat $(CHECKS_BUILD)/crossbar/summary.txt

# SIGNOFF
# The whole sign-off on the final layout, then the project's own checks, each with its
# bad-input test. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan check-floorplan-test scan-shift scan-shift-test xcheck xcheck-test vt-share vt-share-test \
	reset-stages reset-stages-test views-check views-check-test route-guard-test mutant-proofs mutant-proofs-test

.PHONY: signoff own-checks
# Release 1.0 and revision 1.1 run beside the compact derivative, the speed grade and the
# low-power respin, so that two whole sign-offs share the machine (about 16 GB each). The layout
# measures read layouts of both lanes and follow them.
signoff: eco-sources fast-sources low-sources
	mkdir -p $(REPORTS)
	$(MAKE) signoff-derivatives SKIP_MEASURES=1 > $(REPORTS)/signoff_derivatives.log 2>&1 & derivatives=$$!; \
	status=0; \
	$(MAKE) signoff-releases SKIP_MEASURES=1 || status=1; \
	wait $$derivatives || status=1; \
	echo 'compact derivative, speed grade and low-power respin:'; \
	grep -E '^SIGNOFF (PASS|FAIL)|^run |failed|refused|passed a bad' $(REPORTS)/signoff_derivatives.log; \
	$(MAKE) layout-measures layout-measures-fast layout-measures-low || status=1; \
	exit $$status

.PHONY: signoff-releases signoff-derivatives
signoff-releases: final gds views
	signoff run signoff/pimb.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks
	$(MAKE) signoff-eco

signoff-derivatives:
	$(MAKE) signoff-compact
	$(MAKE) signoff-fast
	$(MAKE) signoff-low

own-checks:
	$(MAKE) $(OWN_CHECKS)

# CI
# The test command of the README: lock, design, the testbench runs against the model, mutants
# and coverage.
SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage

.PHONY: tools-check test early
tools-check:
	@for tool in $(TOOL_COMMANDS) signoff verilator openroad klayout; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

test:
	signoff run signoff/pimb.toml --only $(SIGNOFF_ONLY)

# The manifest of the files that the configurations beside the respin read, written once make
# signoff has built and signed them off and CI's steps for them have passed. CI leaves those
# steps out while the checkout equals it.
.PHONY: released-inputs
released-inputs:
	python3 scripts/released_inputs.py write

# The comparison must report a manifest in which one file's checksum differs.
.PHONY: released-inputs-test
released-inputs-test:
	mkdir -p $(BUILD)/check
	python3 scripts/released_inputs.py write --manifest $(BUILD)/check/released_inputs.txt > /dev/null
	sed -i '2s/^./x/' $(BUILD)/check/released_inputs.txt
	python3 scripts/released_inputs.py check --manifest $(BUILD)/check/released_inputs.txt > $(BUILD)/check/released_inputs.log; \
	status=$$?; cat $(BUILD)/check/released_inputs.log; \
	if [ $$status -ne 0 ] && grep -q '^changed: ' $(BUILD)/check/released_inputs.log; then \
		echo 'the comparison found the changed file'; \
	else \
		echo 'the comparison missed the changed file'; exit 1; \
	fi

SIGNOFF_CONFIG ?= signoff/pimb.toml
early: $(BUILD)/7_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/7_detail_place.def

# REVISION 1.1
include eco/eco.mk
include eco/swap_bench.mk
include scripts/eco_checks.mk

# COMPACT DERIVATIVE
include scripts/compact.mk

# SPEED GRADE
include scripts/fast.mk
include scripts/abstract_checks.mk
include fast/bench.mk

# LOW-POWER RESPIN
include scripts/low.mk
include low/bench.mk
include scripts/power_estimate.mk
