# RESET BYPASS PROOF
# The mutant of the reset synchronizer (tests/proofs/mutants.toml, entry reset_bypass) is elaborated
# to Yosys gate cells and proved equal to the reference of the original module. The checker refuses
# an RTL candidate, and a job on all of pimb ended without an answer (logs/mutant_proofs.txt), so
# the module is compared alone. The bad run ties the inverter input to 1 and must be refused.
RESET_BYPASS_DIR = $(PROOFS_DIR)/reset_bypass
RESET_BYPASS_MODELS := tb/models/INVx1_ASAP7_75t_L.sv tb/models/AO22x1_ASAP7_75t_L.sv
PROOF_THREADS ?= 4

# $(call reset_bypass_job,VARIANT)
define reset_bypass_job
	rm -rf $(RESET_BYPASS_DIR)/$(1)
	mkdir -p $(RESET_BYPASS_DIR)/$(1)/in
	python3 tests/proofs/mutate.py --entry reset_bypass --variant $(1) --output $(RESET_BYPASS_DIR)/$(1)/rtl
	gatesyn ref --top pimb_reset_sync $(addprefix --lib ,$(LIBERTY_FILES)) -o $(RESET_BYPASS_DIR)/$(1)/in/original.v \
		rtl/pimb_reset_sync.sv > $(RESET_BYPASS_DIR)/$(1)/reference.log 2>&1 \
		|| { cat $(RESET_BYPASS_DIR)/$(1)/reference.log; exit 1; }
	yosys -q -l $(RESET_BYPASS_DIR)/$(1)/candidate.log -p "read_slang -j 1 --top pimb_reset_sync_mutant \
		$(RESET_BYPASS_DIR)/$(1)/rtl/pimb_reset_sync.sv $(RESET_BYPASS_MODELS); \
		proc; flatten; opt_dff -nodffe -nosdff; techmap; opt_clean; \
		write_verilog -noexpr -noattr $(RESET_BYPASS_DIR)/$(1)/in/mutant.v"
	{ echo "input_paths:"; \
	  echo "  - ['in/original.v', 'in/original.v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/original.v.boxes']"; \
	  echo "verilog_design1_top: pimb_reset_sync"; \
	  echo "verilog_design2_top: pimb_reset_sync_mutant"; \
	  echo "liberty_files: [$$(echo $(LIBERTY_FILES) | sed 's/ /, /g')]"; \
	  echo "mode: settled"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "clock: [clk]"; \
	  echo "threads: $(PROOF_THREADS)"; \
	  echo "budget_wall_s: 300"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	} > $(RESET_BYPASS_DIR)/$(1)/job.yaml
endef

.PHONY: reset-bypass-proof reset-bypass-proof-test

# The pass must not lean on the ticks that mode settled lets go unseen after power-up.
reset-bypass-proof: $(RESET_BYPASS_MODELS)
	$(call reset_bypass_job,mutant)
	(cd "$$(realpath $(RESET_BYPASS_DIR)/mutant)" && eqcheck --config job.yaml > run.log 2>&1); \
	status=$$?; grep 'Verdict' $(RESET_BYPASS_DIR)/mutant/run.log; \
	if [ $$status -ne 0 ] || ! grep -q 'proof used 0 for the candidate and 0 for the golden' $(RESET_BYPASS_DIR)/mutant/run.log; then \
		echo 'reset bypass: the mutant was not proved equal from the first cycle'; exit 1; fi

reset-bypass-proof-test: $(RESET_BYPASS_MODELS)
	$(call reset_bypass_job,bad)
	(cd "$$(realpath $(RESET_BYPASS_DIR)/bad)" && eqcheck --config job.yaml > run.log 2>&1); \
	status=$$?; grep 'Verdict' $(RESET_BYPASS_DIR)/bad/run.log; \
	if [ $$status -eq 1 ] && grep -q 'NOT-EQUIVALENT' $(RESET_BYPASS_DIR)/bad/run.log; then \
		echo 'reset bypass: the inverter tied to 1 was refused'; \
	else \
		echo 'reset bypass: the inverter tied to 1 was not refused'; exit 1; fi
