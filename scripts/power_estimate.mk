# POWER ESTIMATE
# An early figure at TT on a placed or tree stage, before the sign-off's on the routed layout.
# Each memory behind a clock gate is clocked in the share of the workload's traffic cycles in
# which its enable is high, as the simulator counts them on the layout's own RTL copy.
POWER_DIR = $(PIMB_BUILD)/reports/power_estimate
POWER_STAGE ?= 8_cts
DUTY_DESIGN ?= $(dir $(patsubst %/,%,$(dir $(firstword $(RTL_FILES)))))design.json
DUTY_SOURCES = $(if $(wildcard $(DUTY_DESIGN)),$(shell python3 scripts/memory_duty.py files $(DUTY_DESIGN)))

# Four tables and six delay-line memories
DUTY_MEMORIES ?= 10

# An empty share takes each gated memory's share from the duty file, and MEMORY_CLOCKED_SHARE=1.0
# clocks every memory in every cycle.
MEMORY_CLOCKED_SHARE ?=
POWER_REPORT = $(POWER_DIR)/$(POWER_STAGE)$(if $(MEMORY_CLOCKED_SHARE),_clocked_$(MEMORY_CLOCKED_SHARE)).rpt

# The simulator starts a thread on every processor that it may use, so it is held to THREADS.
DUTY_CPUS = 0-$(shell expr $(THREADS) - 1)

.PHONY: memory-duty memory-duty-test power-estimate

# MEMORY DUTY
# The bench alone gives the traffic window, and a second run with the probe counts the cycles
# in it. Both runs must report the same window.
memory-duty: $(POWER_DIR)/duty.txt
$(POWER_DIR)/duty.txt: tests/power/memory_duty.sv scripts/memory_duty.py $(DUTY_DESIGN) $(DUTY_SOURCES)
	mkdir -p $(POWER_DIR)
	python3 scripts/memory_duty.py files $(DUTY_DESIGN) +test=workload > $(POWER_DIR)/bench.f
	taskset -c $(DUTY_CPUS) $(call simulate,$(POWER_DIR)/bench.f,pimb_tb,$(POWER_DIR)/bench.log,BENCH PASS)
	python3 scripts/memory_duty.py window $(POWER_DIR)/bench.log > $(POWER_DIR)/window.f
	echo tests/power/memory_duty.sv > $(POWER_DIR)/probe.f
	taskset -c $(DUTY_CPUS) $(call simulate,$(POWER_DIR)/bench.f $(POWER_DIR)/probe.f $(POWER_DIR)/window.f,pimb_tb,$(POWER_DIR)/duty.log,BENCH PASS)
	python3 scripts/memory_duty.py lines $(POWER_DIR)/duty.log --bench $(POWER_DIR)/bench.log \
		--memories $(DUTY_MEMORIES) --output $@

# The check must fail on a run whose probe printed no line for one memory, and on a bench
# log whose traffic ends where it starts.
memory-duty-test: $(POWER_DIR)/duty.txt
	mkdir -p $(POWER_DIR)/test
	sed '0,/^duty /{/^duty /d}' $(POWER_DIR)/duty.log > $(POWER_DIR)/test/missing_line.log
	python3 scripts/memory_duty.py lines $(POWER_DIR)/test/missing_line.log --bench $(POWER_DIR)/bench.log \
		--memories $(DUTY_MEMORIES) --output $(POWER_DIR)/test/missing_line.txt > $(POWER_DIR)/test/missing_line.out; \
	status=$$?; cat $(POWER_DIR)/test/missing_line.out; \
	if [ $$status -ne 0 ] && grep -q 'MEMORY DUTY FAIL: 9 duty lines' $(POWER_DIR)/test/missing_line.out; then \
		echo 'the check refused the run without one memory'; \
	else \
		echo 'the check passed a run without one memory'; exit 1; \
	fi
	start=$$(sed -n 's/^FIGURE traffic_start_ns //p' $(POWER_DIR)/bench.log); \
	sed "s/^FIGURE traffic_end_ns .*/FIGURE traffic_end_ns $$start/" $(POWER_DIR)/bench.log > $(POWER_DIR)/test/empty_window.log
	python3 scripts/memory_duty.py window $(POWER_DIR)/test/empty_window.log > $(POWER_DIR)/test/empty_window.out; \
	status=$$?; cat $(POWER_DIR)/test/empty_window.out; \
	if [ $$status -ne 0 ] && grep -q 'MEMORY DUTY FAIL: empty window' $(POWER_DIR)/test/empty_window.out; then \
		echo 'the check refused the empty window'; \
	else \
		echo 'the check passed an empty window'; exit 1; \
	fi

# ESTIMATE
# Reads the stage's DEF and leaves its database alone, so that no stage is rebuilt.
power-estimate: $(POWER_DIR)/duty.txt scripts/power_estimate.tcl
	test -s $(PIMB_BUILD)/$(POWER_STAGE).def || { echo "no $(PIMB_BUILD)/$(POWER_STAGE).def"; exit 1; }
	POWER_DEF=$(PIMB_BUILD)/$(POWER_STAGE).def DUTY_FILE=$(POWER_DIR)/duty.txt POWER_REPORT=$(POWER_REPORT) \
	MEMORY_CLOCKED_SHARE=$(MEMORY_CLOCKED_SHARE) \
		$(PNR) scripts/power_estimate.tcl > $(POWER_REPORT:.rpt=.log) 2>&1 \
		|| { tail -n 20 $(POWER_REPORT:.rpt=.log); exit 1; }
	cat $(POWER_REPORT)
