# STEPPING B SOURCES
# The frozen rtl/, model/, tb/ and macros/ are copied and patched in build/b,
# so the base revision still builds from the checkout as it stands.
B_DIR := build/b
B_SRC := $(B_DIR)/src
B_RESULTS := $(B_DIR)/flow
B_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)
B_INPUTS = $(sort $(shell find rtl model tb macros -type f)) $(B_PATCHES)

.PHONY: b-src b-sim b-synth b-equiv-synth
b-src: $(B_DIR)/src.applied

# The digest also changes when the bench patch comes or goes.
$(B_DIR)/src.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $(B_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A hunk that needs fuzz fails, so that a patch never lands on moved lines.
$(B_DIR)/src.applied: $(B_DIR)/src.digest
	rm -rf $(B_SRC)
	mkdir -p $(B_SRC)
	cp -R rtl model tb macros $(B_SRC)/
	patch -d $(B_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < eco/rtl.patch
	$(if $(wildcard eco/bench.patch),patch -d $(B_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < eco/bench.patch)
	cp $< $@

# FILE LISTS
# Expanded in the recipes, once the copy exists, in the base lists' order.
B_VERILOG_FILES = $(B_SRC)/rtl/mlb_pkg.sv $(filter-out $(B_SRC)/rtl/mlb_pkg.sv,$(sort $(wildcard $(B_SRC)/rtl/*.sv)))
B_SIM_FILES = $(B_VERILOG_FILES) $(sort $(wildcard $(B_SRC)/macros/*.sv)) $(sort $(wildcard $(B_SRC)/model/*.sv)) \
              $(sort $(wildcard $(B_SRC)/tb/cells/*.sv)) $(sort $(wildcard $(B_SRC)/tb/*.sv))

# SIMULATION
# The base cases keep the threshold at zero, apart from the workload at 8. A run may carry
# several cases, separated by commas, each from its own reset, to stay within twelve runs.
B_SIM_RUNS ?= workload latency,sequencer starvation same_net,returns window overflow registers,skip_write \
              one_port core_reset,reg_reset skip_starved skip_threshold skip_resets

b-sim: b-src
	$(MAKE) --no-print-directory sim SIM_DIR=$(B_DIR)/tb SIM_FILES='$(B_SIM_FILES)' SIM_RUNS='$(B_SIM_RUNS)'

# SYNTHESIS
# The base script and settings on the patched copy, with every result in
# build/b. The stages folder stays beside the netlist for the equivalence.
$(B_RESULTS)/1_synth.v b-equiv-synth: RESULTS_DIR = $(B_RESULTS)
$(B_RESULTS)/1_synth.v b-equiv-synth: VERILOG_FILES = $(B_VERILOG_FILES)
$(B_RESULTS)/1_synth.v: REPORTS_DIR = $(B_RESULTS)/reports
$(B_RESULTS)/1_synth.v: LOG_DIR = $(B_RESULTS)/logs
$(B_RESULTS)/1_synth.v: FLOW_LOGS = $(B_RESULTS)/logs

b-synth: $(B_RESULTS)/1_synth.v

$(B_RESULTS)/1_synth.digest: $(B_DIR)/src.applied FORCE
	@mkdir -p $(@D) $(B_RESULTS)/logs $(B_RESULTS)/reports
	@{ sha256sum $(B_VERILOG_FILES) $(SDC_FILES) $(SYNTH_SCRIPT); $(foreach name,$(synth_settings),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B_RESULTS)/1_synth.v: $(B_RESULTS)/1_synth.digest
	$(SYNTH_RUN) 2>&1 | tee $(B_RESULTS)/logs/1_synth.log

# EQUIVALENCE
b-equiv-synth: CHECK_DIR = $(B_DIR)/checks
b-equiv-synth: $(B_RESULTS)/1_synth.v
	$(EQUIV_SYNTH_RUN)
