# SIMULATION
SIM_DIR := build/tb
SIM_TOP := mlb_tb
# make sim SIM_RUNS=latency runs one run, SIM_SEED changes the stimulus
SIM_RUNS ?= workload latency starvation same_net window overflow registers one_port returns core_reset reg_reset sequencer
SIM_SEED ?= 1
SIM_PERIOD_NS := 0.9
SIM_FILES = rtl/mlb_pkg.sv $(filter-out rtl/mlb_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
            $(sort $(wildcard macros/*.sv)) $(sort $(wildcard model/*.sv)) \
            $(sort $(wildcard tb/cells/*.sv)) $(sort $(wildcard tb/*.sv))

# Poppy's Verilator front end where it is installed, else Verilator itself.
SIM_VERILATOR ?= $(if $(shell command -v poppy),poppy verilate,verilator)
SIM_VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_TOP)
POPPY := poppy
POPPY_FLAGS := --top $(SIM_TOP) --threads 4

.PHONY: sim sim-four-state sim-build

sim-build: $(SIM_DIR)/verilator/$(SIM_TOP)

$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_FILES)
	@mkdir -p $(@D)
	$(SIM_VERILATOR) $(SIM_VERILATOR_FLAGS) -Mdir $(@D) -o $(SIM_TOP) $(SIM_FILES) > $(SIM_DIR)/verilator.log 2>&1 \
	  || { grep -A3 Error $(SIM_DIR)/verilator.log; exit 1; }

# A run passes when its last line, leaving out the simulator's own report, is BENCH PASS.
sim: $(SIM_DIR)/verilator/$(SIM_TOP)
	@failures=0; start=$$(date +%s%N); \
	for run in $(SIM_RUNS); do \
	  begin=$$(date +%s%N); \
	  $< +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$run.log | tail -n 1); \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$begin) / 1e9 }"); \
	  if [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failures=$$((failures + 1)); fi; \
	  printf '%-12s %-5s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep -h '^FIGURE' $(SIM_DIR)/$$run.log | grep -v 'FIGURE cycles' | tr '\n' ' ')"; \
	  [ $$verdict = pass ] || grep -v '^- ' $(SIM_DIR)/$$run.log | tail -n 3 | sed 's/^/    /'; \
	done; \
	printf 'total %.1f s, %d failed\n' $$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }") $$failures; \
	[ $$failures -eq 0 ]

$(SIM_DIR)/files.f: $(SIM_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_FILES) > $@

# four-state runs
sim-four-state: $(SIM_DIR)/files.f
	@failures=0; \
	for run in $(SIM_RUNS); do \
	  $(POPPY) sim -f $< $(POPPY_FLAGS) --cache $(SIM_DIR)/poppy-cache +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_DIR)/$$run.poppy.log 2>&1; \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$run.poppy.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "$$run pass"; else echo "$$run FAIL"; failures=$$((failures + 1)); \
	    grep -v '^- ' $(SIM_DIR)/$$run.poppy.log | tail -n 3 | sed 's/^/    /'; fi; \
	done; \
	echo "$$failures failed"; \
	[ $$failures -eq 0 ]

# CLOCK GATE BENCH
# This bench reads each lane's gated clock inside the design, so it runs on the RTL only.
GATE_DIR := $(SIM_DIR)/clock_gates
GATE_TOP := mlb_clock_gate_tb
GATE_FILES = $(filter-out tb/mlb_tb.sv,$(SIM_FILES))

.PHONY: sim-clock-gates

$(GATE_DIR)/verilator/$(GATE_TOP): $(GATE_FILES)
	@mkdir -p $(@D)
	$(SIM_VERILATOR) $(filter-out --top-module $(SIM_TOP),$(SIM_VERILATOR_FLAGS)) --top-module $(GATE_TOP) -Mdir $(@D) -o $(GATE_TOP) \
	  $(GATE_FILES) > $(GATE_DIR)/verilator.log 2>&1 || { grep -A3 Error $(GATE_DIR)/verilator.log; exit 1; }

sim-clock-gates: $(GATE_DIR)/verilator/$(GATE_TOP)
	@$< +test=clock_gates +period_ns=$(SIM_PERIOD_NS) > $(GATE_DIR)/clock_gates.log 2>&1; \
	grep -v '^- ' $(GATE_DIR)/clock_gates.log | tail -n 6; \
	[ "$$(grep -v '^- ' $(GATE_DIR)/clock_gates.log | tail -n 1)" = "BENCH PASS" ]
