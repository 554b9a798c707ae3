# REVISION 1.1 OWN CHECKS
# The revision 1.1 layout is checked by the rules of release 1.0, with the floorplan check on its
# final DEF as well. The rules below that read only a final layout serve the other layouts too:
# ECO_LAYOUT can name any folder laid out like build/pimb.
ECO_LAYOUT ?= build/eco
ECO_CHECKS_BUILD ?= $(ECO_LAYOUT)/checks
ECO_FINAL_DEF := $(ECO_LAYOUT)/final/pimb.def

# The mutant proofs hold for the 1.0 RTL and are left out.
ECO_OWN_CHECKS := check-floorplan check-floorplan-test check-floorplan-eco check-floorplan-eco-test \
	scan-shift scan-shift-test scan-clocks-test xcheck xcheck-test vt-share vt-share-test \
	reset-stages reset-stages-test views-check views-check-test route-guard-test

.PHONY: own-checks-eco check-floorplan-eco check-floorplan-eco-test scan-clocks-test
own-checks-eco: eco-sources
	$(MAKE) -k $(eco_settings) $(ECO_OWN_CHECKS)

# FLOORPLAN AND PINS ON THE FINAL LAYOUT
# The check reads the final DEF: outline, memories and keep-outs, pins, routing layers and wires,
# supplies and chains. Its cells are placed, so the utilization is reported and not held to its
# target, which applies at the floorplan only.
check-floorplan-eco: $(ECO_FINAL_DEF)
	CHECK_DEF=$(ECO_FINAL_DEF) $(STA) scripts/check_floorplan.tcl

# The check must fail on the final layout with two south pins swapped, and with a signal wire
# above the top routing layer.
ECO_FLOORPLAN_DIR := $(ECO_CHECKS_BUILD)/floorplan

# $(call floorplan_refuses,CASE,SETTINGS,FAILURE LINE)
define floorplan_refuses
	mkdir -p $(ECO_FLOORPLAN_DIR)
	CHECK_DEF=$(ECO_FINAL_DEF) $(2) CHECK_WRITE_DEF=$(ECO_FLOORPLAN_DIR)/$(1).def \
		$(STA) scripts/check_floorplan.tcl > $(ECO_FLOORPLAN_DIR)/$(1).log 2>&1; \
	status=$$?; grep FAIL $(ECO_FLOORPLAN_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(ECO_FLOORPLAN_DIR)/$(1).log; then \
		echo 'the check refused the layout ($(1))'; \
	else \
		echo 'the check passed a bad layout ($(1))'; exit 1; \
	fi
endef

check-floorplan-eco-test: $(ECO_FINAL_DEF)
	$(call floorplan_refuses,swapped_pins,CHECK_SWAP_PINS='car0_i[3] car0_i[4]',south edge order)
	$(call floorplan_refuses,raised_wire,CHECK_RAISE_WIRE='scan_in[3]',FAIL  no signal wire above)

# SCAN CLOCKS
# A chain that mixes the clocks has a hop between them that shift timing never checks, so the
# trace must refuse a netlist in which the first flop of the apb_clk chain shifts in the middle
# of a core chain.
scan-clocks-test: $(CELL_PINS) $(CHECK_NETLIST)
	mkdir -p $(SCAN_DIR)
	python3 tests/scan/move_flop.py --netlist $(CHECK_NETLIST) --pins $(CELL_PINS) --source 15 --target 5 \
		--output $(SCAN_DIR)/mixed_clocks.v
	python3 tests/scan/scan_chains.py --netlist $(SCAN_DIR)/mixed_clocks.v --pins $(CELL_PINS) \
		> $(SCAN_DIR)/mixed_clocks.log 2>&1; \
	status=$$?; grep FAIL $(SCAN_DIR)/mixed_clocks.log; \
	if [ $$status -ne 0 ] && grep -q 'chain 5 is clocked by apb_clk+core_clk' $(SCAN_DIR)/mixed_clocks.log; then \
		echo 'the trace refused the chain on both clocks'; \
	else \
		echo 'the trace passed a chain on both clocks'; exit 1; \
	fi
