# MUTANT PROOFS
# Survivors of the mutant check that no legal stimulus shows, proved on copies of the RTL that
# tests/proofs/mutate.py writes from the committed files. Each proof has a bad run, with a mutation
# that does change the outputs or without the environment it needs, which must end in a
# counterexample. A time-out or an error fails both targets.
PROOFS_DIR ?= build/proofs
PROOF_MODELS := $(wildcard tb/models/*.sv)
SBY_PROOFS := idle_carrier level_load error_hold

include tools/proofs.mk

# $(call prepare_proof,NAME,TASK)
define prepare_proof
	rm -rf $(PROOFS_DIR)/$(2)/$(1)
	mkdir -p $(PROOFS_DIR)/$(2)/$(1)/models
	for variant in original mutant bad; do \
		python3 tests/proofs/mutate.py --entry $(1) --variant $$variant --output $(PROOFS_DIR)/$(2)/$(1)/$$variant || exit 1; \
	done
	cp $(PROOF_MODELS) $(PROOFS_DIR)/$(2)/$(1)/models/
	cd $(PROOFS_DIR)/$(2)/$(1)/models && ls *.sv > files.f
	cp tests/proofs/$(1).sv tests/proofs/$(1).sby $(PROOFS_DIR)/$(2)/$(1)/
endef

# Yosys's ABC can hang with a long TMPDIR, so the runs get /tmp.
SBY := env TMPDIR=/tmp sby -j 1 -f

.PHONY: mutant-proofs mutant-proofs-test proof-reach-error_hold $(addprefix proof-,$(SBY_PROOFS)) $(addprefix proof-test-,$(SBY_PROOFS))

mutant-proofs: reset-bypass-proof $(addprefix proof-,$(SBY_PROOFS)) proof-reach-error_hold

mutant-proofs-test: reset-bypass-proof-test $(addprefix proof-test-,$(SBY_PROOFS))

$(addprefix proof-,$(SBY_PROOFS)): proof-%: tests/proofs/%.sv tests/proofs/%.sby tests/proofs/mutants.toml
	$(call prepare_proof,$*,proof)
	(cd $(PROOFS_DIR)/proof/$* && /usr/bin/time -f '$*: %e s' -o time.txt $(SBY) $*.sby proof > proof.log 2>&1); \
	status=$$?; grep -E 'DONE|failed assertion|summary: engine' $(PROOFS_DIR)/proof/$*/proof.log; cat $(PROOFS_DIR)/proof/$*/time.txt; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(PROOFS_DIR)/proof/$*/proof.log; then \
		echo "$*: not proved"; exit 1; fi

$(addprefix proof-test-,$(SBY_PROOFS)): proof-test-%: tests/proofs/%.sv tests/proofs/%.sby tests/proofs/mutants.toml
	$(call prepare_proof,$*,bad)
	(cd $(PROOFS_DIR)/bad/$* && $(SBY) $*.sby bad > bad.log 2>&1); \
	status=$$?; grep -E 'DONE|failed assertion' $(PROOFS_DIR)/bad/$*/bad.log; \
	if [ $$status -ne 0 ] && grep -q 'DONE (FAIL, rc=2)' $(PROOFS_DIR)/bad/$*/bad.log \
		&& grep -q 'failed assertion' $(PROOFS_DIR)/bad/$*/bad.log; then \
		echo "$*: the bad run ended in a counterexample"; \
	else \
		echo "$*: the bad run did not end in a counterexample"; exit 1; fi

# The master rules of error_hold must still let transfers end normally, with PSLVERR and after
# wait states, or its proof would say nothing.
proof-reach-error_hold: tests/proofs/error_hold.sv tests/proofs/error_hold.sby tests/proofs/mutants.toml
	$(call prepare_proof,error_hold,reach)
	(cd $(PROOFS_DIR)/reach/error_hold && $(SBY) error_hold.sby reach > reach.log 2>&1); \
	status=$$?; grep -E 'DONE|reached cover|unreached' $(PROOFS_DIR)/reach/error_hold/reach.log; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(PROOFS_DIR)/reach/error_hold/reach.log; then \
		echo "error_hold: a transfer that the master rules allow was not reached"; exit 1; fi
