# REVISION 1.1 SOURCES
# The 1.0 sources stay as released. The revision 1.1 design is a copy of them in the build
# folder with the patches of eco/ applied, and its own design description points into it.
ECO_BUILD := build/eco
ECO_SRC   := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_ORIGINALS := design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/sources.stamp
$(ECO_SRC)/sources.stamp: $(ECO_PATCHES) $(ECO_ORIGINALS) scripts/eco_design.py scripts/update_folder.py
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl model tb design.json $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC).new/design.json $(ECO_SRC)
	python3 scripts/update_folder.py $(ECO_SRC).new $(ECO_SRC)
	touch $@

# The rules below drive sub-makes that point PIMB_BUILD at the copy's folder, where they must
# not be defined again.
ifeq ($(PIMB_BUILD),build/pimb)

# LAYOUT
# The copy is laid out by the release 1.0 stages in build/eco, with flow/eco.tcl read over the
# release 1.0 settings: make eco-TARGET runs TARGET there.
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

eco_settings = PIMB_BUILD=$(ECO_BUILD) LAYOUT_SETTINGS=flow/eco.tcl RTL_FILES="$(ECO_RTL)" \
	SIGNOFF_CONFIG=signoff/pimb_eco.toml CHECKS_BUILD=$(ECO_BUILD)/checks \
	SIGNOFF_DIR=build/signoff/pimb-eco ECO_LAYOUT=$(ECO_BUILD)

eco-%: eco-sources
	$(MAKE) $* $(eco_settings)

# The revision 1.1 views, with the scan chain table, are copied to views/1.1 with a README that
# names the layout run (make eco-views-commit VIEWS_RUN=NAME).
.PHONY: eco-views-commit
eco-views-commit: eco-sources
	$(MAKE) $(eco_settings) views scan-chain-table
	python3 scripts/hand_off.py commit --final $(ECO_BUILD)/final --views views/1.1 --run "$(VIEWS_RUN)" \
		--make "make eco-views-commit VIEWS_RUN={run}" $(HAND_OFF_VIEWS) pimb_scan_chains.txt

# TESTS AND SIGN-OFF
# The copy's design, bench, mutants and coverage, as the README's test command runs them
# for release 1.0.
.PHONY: test-eco signoff-eco
test-eco: eco-sources
	signoff run signoff/pimb_eco.toml --only $(SIGNOFF_ONLY)

signoff-eco: eco-sources
	$(MAKE) $(eco_settings) final gds views scan-chain-table
	signoff run signoff/pimb_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks-eco

endif
