# REVISION 1.1 SOURCES
# The 1.0 sources stay as released. The revision 1.1 design is a copy of them in the build
# folder with the patches of eco/ applied, and its own design description points into it.
ECO_BUILD := build/eco
ECO_SRC   := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_ORIGINALS := design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(ECO_PATCHES) $(ECO_ORIGINALS) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC)

# The rules below drive sub-makes that point PIMB_BUILD at the ECO's folder, where they must
# not be defined again.
ifeq ($(PIMB_BUILD),build/pimb)

# SYNTHESIS OF THE COPY
# The copy is synthesized alone, by the same script and settings as release 1.0.
ECO_SYNTH := $(ECO_BUILD)/synth/pimb.v
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

.PHONY: eco-synth eco-compare eco-patch eco-repair eco-final
eco-synth: $(ECO_SYNTH)
$(ECO_SYNTH): $(ECO_SRC)/design.json tools/synth.tcl constraints/func.sdc
	$(MAKE) synth PIMB_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)"

# REGISTER COMPARISON
# Every register, clock gate enable and memory input of the two synthesized netlists, and
# the cells of the copy's netlist that drive what differs.
ECO_COMPARE := $(ECO_BUILD)/compare
eco-compare: $(ECO_COMPARE)/patch.tcl
$(ECO_COMPARE)/patch.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH) $(PIMB_BUILD)/final/pimb.v eco/compare_registers.py scripts/flat_netlist.py $(CELL_PINS)
	mkdir -p $(ECO_COMPARE)
	python3 eco/compare_registers.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) --layout $(PIMB_BUILD)/final/pimb.v --pins $(CELL_PINS) \
		--liberty $(SS_LIBERTY) --out $(ECO_COMPARE) --threads $(THREADS) > $(ECO_COMPARE)/compare.log 2>&1 \
		|| { tail -n 20 $(ECO_COMPARE)/compare.log; exit 1; }
	cat $(ECO_COMPARE)/compare.log

# LAYOUT ECO
# The patch goes into the 1.0 final database; the repair stage's database takes the place of
# the routed stage, so that the 1.0 final stage, GDS and views run on it unchanged.
ECO_RUN = mkdir -p $(ECO_BUILD)/reports/$(1); \
	BUILD_DIR=$(ECO_BUILD) ECO_START=$(PIMB_BUILD)/13_final.odb ECO_PATCH=$(ECO_COMPARE)/patch.tcl \
	/usr/bin/time -f '$(1): %e s, %M kB' -o $(ECO_BUILD)/reports/$(1)/time.txt \
		$(PNR) eco/$(1).tcl > $(ECO_BUILD)/reports/$(1)/$(1).log 2>&1 \
		|| { tail -n 30 $(ECO_BUILD)/reports/$(1)/$(1).log; exit 1; }; \
	cat $(ECO_BUILD)/reports/$(1)/time.txt

eco-patch: $(ECO_BUILD)/1_patch.odb
$(ECO_BUILD)/1_patch.odb: eco/1_patch.tcl $(CORNER_COMMON) $(PIMB_BUILD)/13_final.odb $(ECO_COMPARE)/patch.tcl
	$(call ECO_RUN,1_patch)

eco-repair: $(ECO_BUILD)/12_route_repair.odb
$(ECO_BUILD)/12_route_repair.odb: eco/2_repair.tcl $(CORNER_COMMON) $(ECO_BUILD)/1_patch.odb $(ECO_HOLD_REPAIR_TCL)
	$(call ECO_RUN,2_repair)

eco-final: $(ECO_BUILD)/12_route_repair.odb
	$(MAKE) final gds views PIMB_BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/11_detail_route.odb

# The 1.1 hand-off views, with the scan chain table, are copied to views/1.1 with a README
# that names the layout run (make eco-views-commit VIEWS_RUN=NAME).
.PHONY: eco-views-commit
eco-views-commit:
	$(MAKE) scan-chain-table-eco
	python3 scripts/hand_off.py commit --final $(ECO_BUILD)/final --views views/1.1 --run "$(VIEWS_RUN)" \
		--make "make eco-views-commit VIEWS_RUN={run}" $(HAND_OFF_VIEWS) pimb_scan_chains.txt

# The frozen table of the ECO's sign-off names what the patch removed and the new sinks.
.PHONY: eco-frozen
eco-frozen: $(ECO_BUILD)/1_patch.odb
	python3 eco/frozen_except.py $(ECO_BUILD)/reports/1_patch/patch.rpt $(ECO_BUILD)/pimb_eco_frozen.toml
	cmp $(ECO_BUILD)/pimb_eco_frozen.toml signoff/pimb_eco_frozen.toml

# The layout picture of the record, with the cells that the 1.0 layout does not have in red.
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final/pimb.def eco/picture.py
	$(or $(PYTHON_EXE),python3) eco/picture.py $(PIMB_BUILD)/final/pimb.def $(ECO_BUILD)/final/pimb.def \
		doc/pimb_eco_cells.png $(filter-out %tech_1x_201209.lef,$(LEF_FILES))

# TESTS AND SIGN-OFF
# The copy's design, bench, mutants and coverage, as the README's test command runs them
# for release 1.0.
.PHONY: test-eco signoff-eco
test-eco: eco-sources
	signoff run signoff/pimb_eco.toml --only $(SIGNOFF_ONLY)

signoff-eco: eco-final eco-frozen
	$(MAKE) scan-chain-table-eco
	signoff run signoff/pimb_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks-eco

endif
