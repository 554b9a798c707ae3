# OWN CHECKS
# The simulations run from the tools' make include, and these rules prepare their inputs.
CHECKS_BUILD := build/checks
FINAL_NETLIST := $(PIMB_BUILD)/final/pimb.v
PLACED_DEF := $(PIMB_BUILD)/7_detail_place.def
PLACED_NETLIST := $(CHECKS_BUILD)/netlist/pimb_placed.v
CHECK_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
VT_SHARE_INPUT ?= $(or $(wildcard $(PIMB_BUILD)/final/pimb.def),$(PLACED_DEF))

CELL_MODELS := $(CHECKS_BUILD)/cells/cells.v
CELL_PINS := $(CHECKS_BUILD)/cells/pins.json
MEMORY_MODELS := tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv
SCAN_DIR := $(CHECKS_BUILD)/scan
XCHECK_DIR := $(CHECKS_BUILD)/xcheck
VT_DIR := $(CHECKS_BUILD)/vt

.PHONY: scan-shift-inputs scan-shift-test-inputs xcheck-inputs xcheck-test-inputs vt-share vt-share-test

# CELL MODELS
# The kit's own Verilog models cover only the RVT cells, so zero-delay models of the LVT and
# SLVT cells are written from the Liberty functions at run time.
$(CELL_MODELS) $(CELL_PINS) &: scripts/liberty_models.py $(SS_LIBERTY)
	mkdir -p $(dir $(CELL_MODELS))
	python3 scripts/liberty_models.py --output $(CELL_MODELS) --pins $(CELL_PINS) $(SS_LIBERTY) > $(CHECKS_BUILD)/cells/models.log \
		|| { cat $(CHECKS_BUILD)/cells/models.log; exit 1; }
	head -n 1 $(CHECKS_BUILD)/cells/models.log

# PLACED NETLIST
# Stands in for the final netlist until the layout has one.
$(PLACED_NETLIST): $(PLACED_DEF)
	mkdir -p $(dir $@)
	{ $(foreach lef,$(LEF_FILES),echo 'read_lef $(lef)';) \
	  echo 'read_def $(PLACED_DEF)'; \
	  echo 'write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@'; \
	} > $(CHECKS_BUILD)/netlist/write_netlist.tcl
	$(STA) $(CHECKS_BUILD)/netlist/write_netlist.tcl > $(CHECKS_BUILD)/netlist/write_netlist.log 2>&1 \
		|| { tail -n 20 $(CHECKS_BUILD)/netlist/write_netlist.log; exit 1; }

# SCAN SHIFT
# The trace gives each chain's length, polarity and clock; a copy of the netlist with one
# flop's scan enable tied low must fail the shift.
scan-shift-inputs: $(CELL_MODELS) $(CHECK_NETLIST)
	mkdir -p $(SCAN_DIR)
	@echo "scan chains of $(CHECK_NETLIST)"
	python3 tests/scan/scan_chains.py --netlist $(CHECK_NETLIST) --pins $(CELL_PINS) --plusargs $(SCAN_DIR)/chains.f
	printf '%s\n' $(CELL_MODELS) $(MEMORY_MODELS) $(CHECK_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f

scan-shift-test-inputs: scan-shift-inputs
	python3 tests/scan/break_chain.py --netlist $(CHECK_NETLIST) --pins $(CELL_PINS) --chain 5 --output $(SCAN_DIR)/broken.v
	printf '%s\n' $(CELL_MODELS) $(MEMORY_MODELS) $(SCAN_DIR)/broken.v tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/broken_files.f

# SCAN CHAIN TABLE
# The chains of the final netlist for hand-off, written only from a trace that passes.
SCAN_TABLE := $(PIMB_BUILD)/final/pimb_scan_chains.txt

.PHONY: scan-chain-table
scan-chain-table: $(SCAN_TABLE)
$(SCAN_TABLE): $(FINAL_NETLIST) $(CELL_PINS) tests/scan/scan_chains.py scripts/flat_netlist.py
	python3 tests/scan/scan_chains.py --netlist $(FINAL_NETLIST) --pins $(CELL_PINS) --table $@
	cat $@

# X CHECK
# The synthesized netlist has no chains yet, so its run shifts without a trace.
xcheck-inputs: $(CELL_MODELS) $(SYNTH_NETLIST) $(CHECK_NETLIST)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(CELL_MODELS) $(MEMORY_MODELS) $(SYNTH_NETLIST) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/synth_files.f
	printf '%s\n' $(CELL_MODELS) $(MEMORY_MODELS) $(CHECK_NETLIST) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/netlist_files.f
	python3 tests/scan/scan_chains.py --netlist $(CHECK_NETLIST) --pins $(CELL_PINS) --plusargs $(XCHECK_DIR)/chains.f \
		> $(XCHECK_DIR)/chains.log || { cat $(XCHECK_DIR)/chains.log; exit 1; }

xcheck-test-inputs: $(CELL_MODELS) $(SYNTH_NETLIST)
	mkdir -p $(XCHECK_DIR)
	python3 tests/xcheck/inject_x.py --netlist $(SYNTH_NETLIST) --pins $(CELL_PINS) --port bas_valid --output $(XCHECK_DIR)/unknown_valid.v
	printf '%s\n' $(CELL_MODELS) $(MEMORY_MODELS) $(XCHECK_DIR)/unknown_valid.v tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/unknown_valid_files.f

# VT SHARE
vt-share:
	python3 scripts/check_vt_share.py $(VT_SHARE_INPUT)

# The check must fail on a copy of the layout with 40% SLVT cells.
vt-share-test:
	mkdir -p $(VT_DIR)
	python3 scripts/check_vt_share.py --raise-slvt 40 --write $(VT_DIR)/too_many_slvt.def $(VT_SHARE_INPUT) \
		> $(VT_DIR)/too_many_slvt.log 2>&1; \
	status=$$?; cat $(VT_DIR)/too_many_slvt.log; \
	if [ $$status -ne 0 ] && grep -q 'VT SHARE FAIL: SLVT is' $(VT_DIR)/too_many_slvt.log; then \
		echo 'the check refused the layout with too many SLVT cells'; \
	else \
		echo 'the check passed a layout with too many SLVT cells'; exit 1; \
	fi

# RESET STAGES
RESET_DIR := $(CHECKS_BUILD)/reset

.PHONY: reset-stages reset-stages-test
reset-stages: $(CELL_PINS) $(CHECK_NETLIST)
	python3 scripts/check_reset_stages.py --netlist $(CHECK_NETLIST) --pins $(CELL_PINS)

# The check must fail on a copy whose APB reset skips its first register.
reset-stages-test: $(CELL_PINS) $(CHECK_NETLIST)
	mkdir -p $(RESET_DIR)
	python3 scripts/check_reset_stages.py --netlist $(CHECK_NETLIST) --pins $(CELL_PINS) \
		--skip-stage $(RESET_DIR)/skipped_stage.v > $(RESET_DIR)/skipped_stage.log 2>&1; \
	status=$$?; cat $(RESET_DIR)/skipped_stage.log; \
	if [ $$status -ne 0 ] && grep -q 'FAIL  APB synchronizer reaches' $(RESET_DIR)/skipped_stage.log; then \
		echo 'the check refused the netlist with one reset register'; \
	else \
		echo 'the check passed a netlist with one reset register'; exit 1; \
	fi

# GLOBAL ROUTE GUARD
# The global-route stage's overflow check must refuse a route of the routed placement with
# nine tenths of every layer held back.
.PHONY: route-guard-test
route-guard-test: $(PIMB_BUILD)/9_global_route.odb
	mkdir -p $(CHECKS_BUILD)/route
	BUILD_DIR=$(PIMB_BUILD) SDC_FILE=constraints/func.sdc CAPTURE_SDC_FILE= \
	GUARD_REPORT=$(CHECKS_BUILD)/route/congestion.rpt \
		$(PNR) scripts/route_guard_test.tcl > $(CHECKS_BUILD)/route/guard.log 2>&1 \
		|| { tail -n 20 $(CHECKS_BUILD)/route/guard.log; exit 1; }
	grep '^refused' $(CHECKS_BUILD)/route/guard.log
