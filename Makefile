FLOW_HOME ?= /opt/orfs/flow
include $(sort $(wildcard tools/*.mk))
include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
export RESULTS_DIR := build/flow
export REPORTS_DIR := build/flow/reports
export LOG_DIR := build/flow/logs
FLOW_LOGS := $(LOG_DIR)

.PHONY: all synth floorplan place flow image clean-flow tcl FORCE
all: flow

# STAGES
synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_4_pdn.odb
place: $(RESULTS_DIR)/3_2_place.odb
flow: place image

# A stage runs again when the digest of its inputs changes: the files it
# reads and its settings. The digest file is rewritten only when its content
# changes, so a stage whose output comes out the same stops the rebuild there.
define digest
$(RESULTS_DIR)/$(1).digest: $(4) FORCE
	@mkdir -p $$(@D) $(LOG_DIR) $(REPORTS_DIR)
	@{ sha256sum $(2); $$(foreach name,$(3),echo '$$(name)=$$($$(name))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

flow_common := flow/common.tcl $(SET_RC_TCL) $(SDC_FILES)

$(eval $(call digest,1_synth,$(VERILOG_FILES) $(SDC_FILES) $(SYNTH_SCRIPT),$(synth_settings)))
$(eval $(call digest,2_1_floorplan,$(RESULTS_DIR)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(flow_common),$(floorplan_settings),$(RESULTS_DIR)/1_synth.v))
$(eval $(call digest,2_2_macros,$(RESULTS_DIR)/2_1_floorplan.odb flow/macros.tcl $(flow_common),$(macros_settings),$(RESULTS_DIR)/2_1_floorplan.odb))
$(eval $(call digest,2_3_pins,$(RESULTS_DIR)/2_2_macros.odb flow/pins.tcl $(flow_common),$(pins_settings),$(RESULTS_DIR)/2_2_macros.odb))
$(eval $(call digest,2_4_pdn,$(RESULTS_DIR)/2_3_pins.odb flow/pdn.tcl $(flow_common),$(pdn_settings),$(RESULTS_DIR)/2_3_pins.odb))
$(eval $(call digest,3_1_global_place,$(RESULTS_DIR)/2_4_pdn.odb flow/global_place.tcl $(flow_common),$(global_place_settings),$(RESULTS_DIR)/2_4_pdn.odb))
$(eval $(call digest,3_2_place,$(RESULTS_DIR)/3_1_global_place.odb flow/place.tcl flow/report.tcl $(flow_common),$(place_settings),$(RESULTS_DIR)/3_1_global_place.odb))

$(RESULTS_DIR)/1_synth.v: $(RESULTS_DIR)/1_synth.digest
	$(SYNTH_RUN) 2>&1 | tee $(LOG_DIR)/1_synth.log

# Each layout stage reads the checkpoint before it and writes its own.
$(RESULTS_DIR)/2_1_floorplan.odb: $(RESULTS_DIR)/2_1_floorplan.digest
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_1_floorplan.log
$(RESULTS_DIR)/2_2_macros.odb: $(RESULTS_DIR)/2_2_macros.digest
	$(PNR_RUN) flow/macros.tcl 2>&1 | tee $(LOG_DIR)/2_2_macros.log
$(RESULTS_DIR)/2_3_pins.odb: $(RESULTS_DIR)/2_3_pins.digest
	$(PNR_RUN) flow/pins.tcl 2>&1 | tee $(LOG_DIR)/2_3_pins.log
$(RESULTS_DIR)/2_4_pdn.odb: $(RESULTS_DIR)/2_4_pdn.digest
	$(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/2_4_pdn.log
$(RESULTS_DIR)/3_1_global_place.odb: $(RESULTS_DIR)/3_1_global_place.digest
	$(PNR_RUN) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/3_1_global_place.log
$(RESULTS_DIR)/3_2_place.odb: $(RESULTS_DIR)/3_2_place.digest
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(LOG_DIR)/3_2_place.log

# PICTURES
image: doc/images/mlb_placed.png
doc/images/mlb_placed.png: $(RESULTS_DIR)/3_2_place.odb flow/image.tcl
	@mkdir -p $(@D)
	$(VIEWER_RUN) flow/image.tcl 2>&1 | tee $(LOG_DIR)/image.log
	convert $(RESULTS_DIR)/mlb_placed_full.png -resize 50% -colors 64 PNG8:$@

clean-flow:
	rm -rf $(RESULTS_DIR)

# A script of one's own in the flow's environment, such as a report on a checkpoint.
tcl:
	$(PNR_RUN) $(SCRIPT)

# CHECKS
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/mlb.toml
PLACED_DEF := $(RESULTS_DIR)/3_2_place.def
TARGET_LEFS := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: signoff-quick signoff-early targets check-selftest ci
signoff-quick:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

targets: place
	python3 checks/targets.py --def $(PLACED_DEF) --floorplan-def $(RESULTS_DIR)/2_1_floorplan.def \
	  --lef $(TARGET_LEFS) --before-stitch
	python3 checks/flow_slack.py $(REPORTS_DIR)/3_2_place.txt

check-selftest:
	bash tests/check_targets_selftest.sh
	bash tests/check_flow_slack_selftest.sh
