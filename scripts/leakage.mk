# LEAKAGE
# Each corner is read in a session of its own, from the final layout, without activity.
LEAKAGE_CORNERS := SS TT FF
LEAKAGE_DEF ?= $(PIMB_BUILD)/final/pimb.def
LEAKAGE_DIR ?= $(PIMB_BUILD)/reports/leakage

.PHONY: leakage
leakage: $(PIMB_BUILD)/13_final.odb scripts/leakage.tcl
	mkdir -p $(LEAKAGE_DIR)
	for corner in $(LEAKAGE_CORNERS); do \
		LEAKAGE_CORNER=$$corner LEAKAGE_DEF=$(LEAKAGE_DEF) LEAKAGE_REPORT=$(LEAKAGE_DIR)/leakage_$$corner.rpt \
			$(STA) scripts/leakage.tcl > $(LEAKAGE_DIR)/leakage_$$corner.log 2>&1 \
			|| { tail -n 20 $(LEAKAGE_DIR)/leakage_$$corner.log; exit 1; }; \
	done
	grep -h '^leakage' $(addprefix $(LEAKAGE_DIR)/leakage_,$(addsuffix .rpt,$(LEAKAGE_CORNERS)))
