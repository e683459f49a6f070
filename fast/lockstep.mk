# LOCKSTEP BENCH
# Stepping B and the grade run side by side from one random stimulus, and every output is
# compared at every edge of both clocks. The grade's copy has its module names prefixed.
LOCKSTEP_REF_RTL ?= build/b/src/rtl
LOCKSTEP_DUT_RTL ?= build/fast/src/rtl
LOCKSTEP_DIR ?= build/fast/lockstep
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP_CYCLES ?= 100000
# +protocol_breaks=N adds, at N per mille, the cases that the interface resolves but the protocol
# forbids: words stamped at or before the granted delta after seq_sent, gate_in events and
# gate_out credits while the bridge is not active, and credits beyond those outstanding.
LOCKSTEP_PLUSARGS ?=
# make fast-lockstep-selftest LOCKSTEP_SELFTEST_OUTPUTS=gate_out5_valid:2 delays bit 2 alone
LOCKSTEP_SELFTEST_OUTPUTS ?= word_in0_ready gate_out3_valid:0
LOCKSTEP_SELFTEST_SEED ?= 1

LOCKSTEP_TOP := mlb_lockstep_tb
LOCKSTEP_PREFIX := grade_
LOCKSTEP_BENCH := fast/lockstep_tb.sv
LOCKSTEP_SCRIPTS := fast/prefix.py fast/delay_output.py
LOCKSTEP_VERILATOR = $(or $(SIM_VERILATOR),verilator)
LOCKSTEP_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(LOCKSTEP_TOP)

# The memory models and the clock gate cell come from stepping B's sources and serve both copies.
LOCKSTEP_REF_SRC = $(dir $(patsubst %/,%,$(LOCKSTEP_REF_RTL)))
LOCKSTEP_MODELS = $(sort $(wildcard $(LOCKSTEP_REF_SRC)macros/*.sv)) $(sort $(wildcard $(LOCKSTEP_REF_SRC)tb/cells/*.sv))

# Packages first. Expanded in the recipes, once the folders exist.
lockstep_rtl = $(sort $(wildcard $(1)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))

LOCKSTEP_BIN := $(LOCKSTEP_DIR)/verilator/$(LOCKSTEP_TOP)
LOCKSTEP_LOGS = $(foreach seed,$(LOCKSTEP_SEEDS),$(LOCKSTEP_DIR)/seed$(seed).log)

# $(1) build folder, $(2) prefixed grade copy
define lockstep_build
	@mkdir -p $(1)/verilator
	$(LOCKSTEP_VERILATOR) $(LOCKSTEP_FLAGS) -Mdir $(1)/verilator -o $(LOCKSTEP_TOP) \
	  $(call lockstep_rtl,$(LOCKSTEP_REF_RTL)) $(call lockstep_rtl,$(2)) $(LOCKSTEP_MODELS) $(LOCKSTEP_BENCH) \
	  > $(1)/verilator.log 2>&1 || { grep -A3 Error $(1)/verilator.log; exit 1; }
endef

# The last line of a run, leaving out the simulator's own report.
lockstep_last = grep -v '^- ' $(1) | tail -n 1

.PHONY: fast-lockstep fast-lockstep-selftest lockstep-force
lockstep-force:

# Both folders are made by other targets, perhaps in the same make run, so they are read when
# this runs and the digest changes only with their content.
$(LOCKSTEP_DIR)/inputs.digest: lockstep-force
	@for folder in $(LOCKSTEP_REF_RTL) $(LOCKSTEP_DUT_RTL); do \
	  ls $$folder/*.sv > /dev/null 2>&1 || { echo "$$folder holds no RTL; make its sources first"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(LOCKSTEP_REF_RTL)/*.sv $(LOCKSTEP_DUT_RTL)/*.sv $(LOCKSTEP_MODELS) $(LOCKSTEP_BENCH) $(LOCKSTEP_SCRIPTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LOCKSTEP_DIR)/grade_rtl.done: $(LOCKSTEP_DIR)/inputs.digest
	rm -rf $(LOCKSTEP_DIR)/grade_rtl
	python3 fast/prefix.py $(LOCKSTEP_DUT_RTL) $(LOCKSTEP_DIR)/grade_rtl $(LOCKSTEP_PREFIX)
	touch $@

$(LOCKSTEP_BIN): $(LOCKSTEP_DIR)/grade_rtl.done
	$(call lockstep_build,$(LOCKSTEP_DIR),$(LOCKSTEP_DIR)/grade_rtl)

# A seed's run never stops make, so that every seed runs and the summary counts the failures.
$(LOCKSTEP_LOGS): $(LOCKSTEP_DIR)/seed%.log: $(LOCKSTEP_BIN) lockstep-force
	@begin=$$(date +%s%N); \
	$(LOCKSTEP_BIN) +seed=$* +cycles=$(LOCKSTEP_CYCLES) $(LOCKSTEP_PLUSARGS) > $@ 2>&1; \
	printf 'seed %-3s %6.1f s  %s\n' $* $$(awk "BEGIN { print ($$(date +%s%N) - $$begin) / 1e9 }") \
	  "$$($(call lockstep_last,$@))"

fast-lockstep: $(LOCKSTEP_LOGS)
	@failures=0; \
	for log in $(LOCKSTEP_LOGS); do \
	  grep -h '^counts:' $$log | sed "s|^|$$(basename $$log .log) |"; \
	  [ "$$($(call lockstep_last,$$log))" = "LOCKSTEP PASS" ] || failures=$$((failures + 1)); \
	done; \
	echo "$(words $(LOCKSTEP_SEEDS)) seeds of $(LOCKSTEP_CYCLES) core cycles, $$failures failed"; \
	[ $$failures -eq 0 ]

# SELF-TEST
# Each output in the list is delayed by one flop in a copy of the grade. The self-test passes only
# when every such run ends in a lockstep failure that names that output.
LOCKSTEP_SELFTEST_DIR := $(LOCKSTEP_DIR)/selftest

fast-lockstep-selftest: $(LOCKSTEP_DIR)/inputs.digest
	@failures=0; \
	for output in $(LOCKSTEP_SELFTEST_OUTPUTS); do \
	  port=$${output%%:*}; \
	  folder=$(LOCKSTEP_SELFTEST_DIR)/$$(echo $$output | tr ':' '_'); \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  python3 fast/prefix.py $(LOCKSTEP_DUT_RTL) $$folder/grade_rtl $(LOCKSTEP_PREFIX) > /dev/null || exit 1; \
	  python3 fast/delay_output.py $$folder/grade_rtl $(LOCKSTEP_PREFIX)mlb $$output || exit 1; \
	  $(MAKE) --no-print-directory $$folder/verilator/$(LOCKSTEP_TOP) || exit 1; \
	  $$folder/verilator/$(LOCKSTEP_TOP) +seed=$(LOCKSTEP_SELFTEST_SEED) +cycles=$(LOCKSTEP_CYCLES) $(LOCKSTEP_PLUSARGS) > $$folder/run.log 2>&1; \
	  last="$$($(call lockstep_last,$$folder/run.log))"; \
	  case "$$last" in \
	    "LOCKSTEP FAIL $$port "*) echo "$$output delayed: caught, $$last";; \
	    *) echo "$$output delayed: NOT CAUGHT, $$last"; failures=$$((failures + 1));; \
	  esac; \
	done; \
	[ $$failures -eq 0 ]

$(LOCKSTEP_SELFTEST_DIR)/%/verilator/$(LOCKSTEP_TOP): lockstep-force
	$(call lockstep_build,$(LOCKSTEP_SELFTEST_DIR)/$*,$(LOCKSTEP_SELFTEST_DIR)/$*/grade_rtl)
