FLOW_HOME ?= /opt/orfs/flow
include $(sort $(wildcard tools/*.mk))
include flow/config.mk
ifeq ($(GRADE),fast)
include fast/config.mk
endif

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
export RESULTS_DIR := build/flow
export REPORTS_DIR := build/flow/reports
export LOG_DIR := build/flow/logs
FLOW_LOGS := $(LOG_DIR)

.PHONY: all synth floorplan place cts global-route route final gds flow image clean-flow tcl FORCE
all: flow

# STAGES
synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_4_pdn.odb
place: $(RESULTS_DIR)/3_2_place.odb
cts: $(RESULTS_DIR)/4_2_cts_repair.odb
global-route: $(RESULTS_DIR)/5_1_global_route.odb
route: $(RESULTS_DIR)/5_4_fill.odb
final: $(RESULTS_DIR)/6_final.def
gds: $(RESULTS_DIR)/6_final.gds
flow: gds image

# A stage runs again when the digest of its inputs changes: the files it
# reads and its settings. The digest file is rewritten only when its content
# changes, so a stage whose output comes out the same stops the rebuild there.
define digest
$(RESULTS_DIR)/$(1).digest: $(4) FORCE
	@mkdir -p $$(@D) $(LOG_DIR) $(REPORTS_DIR)
	@{ sha256sum $(2); $$(foreach name,$(3),echo '$$(name)=$$($$(name))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

flow_common := flow/common.tcl flow/scan.tcl $(SET_RC_TCL) $(SDC_FILES)

$(eval $(call digest,1_synth,$(VERILOG_FILES) $(SDC_FILES) $(SYNTH_SCRIPT),$(synth_settings)))
$(eval $(call digest,2_1_floorplan,$(RESULTS_DIR)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(flow_common),$(grade_settings) $(floorplan_settings),$(RESULTS_DIR)/1_synth.v))
$(eval $(call digest,2_2_macros,$(RESULTS_DIR)/2_1_floorplan.odb flow/macros.tcl $(flow_common),$(grade_settings) $(macros_settings),$(RESULTS_DIR)/2_1_floorplan.odb))
$(eval $(call digest,2_3_pins,$(RESULTS_DIR)/2_2_macros.odb flow/pins.tcl $(PIN_SOURCE_DEF) $(flow_common),$(grade_settings) $(pins_settings),$(RESULTS_DIR)/2_2_macros.odb))
$(eval $(call digest,2_4_pdn,$(RESULTS_DIR)/2_3_pins.odb flow/pdn.tcl $(flow_common),$(grade_settings) $(pdn_settings),$(RESULTS_DIR)/2_3_pins.odb))
$(eval $(call digest,3_1_global_place,$(RESULTS_DIR)/2_4_pdn.odb flow/global_place.tcl flow/loop_fences.tcl flow/loops.tcl flow/scan_stitch.tcl $(SPARE_SCRIPT) $(flow_common),$(grade_settings) $(global_place_settings),$(RESULTS_DIR)/2_4_pdn.odb))
$(eval $(call digest,3_2_place,$(RESULTS_DIR)/3_1_global_place.odb flow/place.tcl flow/report.tcl $(flow_common),$(grade_settings) $(place_settings),$(RESULTS_DIR)/3_1_global_place.odb))
$(eval $(call digest,4_1_cts,$(RESULTS_DIR)/3_2_place.odb flow/cts.tcl flow/report.tcl $(flow_common),$(grade_settings) $(cts_settings),$(RESULTS_DIR)/3_2_place.odb))
$(eval $(call digest,4_2_cts_repair,$(RESULTS_DIR)/4_1_cts.odb flow/cts_repair.tcl flow/scan_reorder.tcl flow/report.tcl $(flow_common),$(grade_settings) $(cts_repair_settings),$(RESULTS_DIR)/4_1_cts.odb))
$(eval $(call digest,5_1_global_route,$(RESULTS_DIR)/4_2_cts_repair.odb flow/global_route.tcl flow/report.tcl $(flow_common),$(grade_settings) $(global_route_settings),$(RESULTS_DIR)/4_2_cts_repair.odb))
$(eval $(call digest,5_2_route,$(RESULTS_DIR)/5_1_global_route.odb flow/detail_route.tcl $(flow_common),$(grade_settings) $(route_settings),$(RESULTS_DIR)/5_1_global_route.odb))
$(eval $(call digest,5_3_eco,$(RESULTS_DIR)/5_2_route.odb flow/hold_eco.tcl $(flow_common),$(grade_settings) $(eco_settings),$(RESULTS_DIR)/5_2_route.odb))
$(eval $(call digest,5_4_fill,$(RESULTS_DIR)/5_3_eco.odb flow/fill.tcl $(flow_common),$(grade_settings) $(fill_settings),$(RESULTS_DIR)/5_3_eco.odb))
$(eval $(call digest,5_5_mesh,$(RESULTS_DIR)/5_4_fill.odb flow/supply_mesh.tcl $(flow_common),$(grade_settings) $(mesh_settings),$(RESULTS_DIR)/5_4_fill.odb))
$(eval $(call digest,6_final,$(RESULTS_DIR)/5_5_mesh.odb flow/final.tcl flow/report.tcl $(flow_common),$(grade_settings) $(final_settings),$(RESULTS_DIR)/5_5_mesh.odb))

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
$(RESULTS_DIR)/4_1_cts.odb: $(RESULTS_DIR)/4_1_cts.digest
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/4_1_cts.log
$(RESULTS_DIR)/4_2_cts_repair.odb: $(RESULTS_DIR)/4_2_cts_repair.digest
	$(PNR_RUN) flow/cts_repair.tcl 2>&1 | tee $(LOG_DIR)/4_2_cts_repair.log
$(RESULTS_DIR)/5_1_global_route.odb: $(RESULTS_DIR)/5_1_global_route.digest
	$(PNR_RUN) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/5_1_global_route.log
$(RESULTS_DIR)/5_2_route.odb: $(RESULTS_DIR)/5_2_route.digest
	$(PNR_RUN) flow/detail_route.tcl 2>&1 | tee $(LOG_DIR)/5_2_route.log
$(RESULTS_DIR)/5_3_eco.odb: $(RESULTS_DIR)/5_3_eco.digest
	$(PNR_RUN) flow/hold_eco.tcl 2>&1 | tee $(LOG_DIR)/5_3_eco.log
$(RESULTS_DIR)/5_4_fill.odb: $(RESULTS_DIR)/5_4_fill.digest
	$(PNR_RUN) flow/fill.tcl 2>&1 | tee $(LOG_DIR)/5_4_fill.log
$(RESULTS_DIR)/5_5_mesh.odb: $(RESULTS_DIR)/5_5_mesh.digest
	$(PNR_RUN) flow/supply_mesh.tcl 2>&1 | tee $(LOG_DIR)/5_5_mesh.log
$(RESULTS_DIR)/6_final.def: $(RESULTS_DIR)/6_final.digest
	$(PNR_RUN) flow/final.tcl 2>&1 | tee $(LOG_DIR)/6_final.log

# The merge reads the final DEF with the platform's layer map and takes the
# cells' layouts from their GDS files.
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def flow/gds.py
	$(GDS_RUN) -rd def_file=$< -rd out=$@ -rd tech=$(KLAYOUT_TECH_FILE) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd gds="$(GDS_FILES)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/gds.py 2>&1 | tee $(LOG_DIR)/6_gds.log

# PICTURES
image: doc/images/mlb_placed.png doc/images/mlb_routed.png
doc/images/mlb_placed.png: $(RESULTS_DIR)/3_2_place.odb flow/image.tcl flow/picture.tcl
	@mkdir -p $(@D)
	IMAGE_STAGE=3_2_place IMAGE_NAME=mlb_placed $(VIEWER_RUN) flow/image.tcl 2>&1 | tee $(LOG_DIR)/image.log
	convert $(RESULTS_DIR)/mlb_placed_full.png -resize 50% -colors 64 PNG8:$@
doc/images/mlb_routed.png: $(RESULTS_DIR)/6_final.def flow/image.tcl flow/picture.tcl
	@mkdir -p $(@D)
	IMAGE_STAGE=6_final IMAGE_NAME=mlb_routed $(VIEWER_RUN) flow/image.tcl 2>&1 | tee $(LOG_DIR)/image_routed.log
	convert $(RESULTS_DIR)/mlb_routed_full.png -resize 50% -colors 64 PNG8:$@

clean-flow:
	rm -rf $(RESULTS_DIR)

# A script of one's own in the flow's environment, such as a report on a checkpoint.
tcl:
	$(PNR_RUN) $(SCRIPT)

# Every setup endpoint on the global routes, classed by interface and loop.
.PHONY: endpoint-classes
endpoint-classes: $(RESULTS_DIR)/5_1_global_route.odb flow/endpoint_classes.tcl flow/loops.tcl
	$(PNR_RUN) flow/endpoint_classes.tcl 2>&1 | tee $(LOG_DIR)/endpoint_classes.log

# CHECKS
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/mlb.toml
PLACED_DEF := $(RESULTS_DIR)/3_2_place.def
TARGET_LEFS := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: signoff-quick signoff-early signoff-slack targets routed-checks check-selftest
signoff-quick:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

# Sign-off slack and electrical checks on the routed DEF, between layouts.
signoff-slack: final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/quick

signoff-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

targets: place
	python3 checks/targets.py --def $(PLACED_DEF) --floorplan-def $(RESULTS_DIR)/2_1_floorplan.def \
	  --lef $(TARGET_LEFS)

# The routed block: macros, pins, layers, cell count, Vt mix and the 16 chains,
# then slack at both corners, router markers and wiring faults.
routed-checks: final
	python3 checks/targets.py --def $(RESULTS_DIR)/6_final.def --floorplan-def $(RESULTS_DIR)/2_1_floorplan.def \
	  --lef $(TARGET_LEFS) --only macros,pins,layers,cells,vt,scan,chains
	python3 checks/flow_slack.py $(REPORTS_DIR)/6_final.txt --hold --wiring --drc $(REPORTS_DIR)/6_final.drc.rpt

# Static drop with each rail fed only at points of a 21.6 um grid on its M9
# straps, as a chip grid with one contact a rail and pitch would feed it.
POINT_FEED_PITCH := 21.6
POINT_FEED_FIRST_Y := 10.8
define point_feed_run
	python3 signoff/point_feeds.py --config $(2) --def $(3)/6_final.def --pitch $(POINT_FEED_PITCH) \
	  --first-y $(POINT_FEED_FIRST_Y) --out build/point_feeds/$(1)/$(notdir $(2))
	$(SIGNOFF) run build/point_feeds/$(1)/$(notdir $(2)) --only power,ir --out build/signoff/$(1)_points
endef

.PHONY: ir-points
ir-points: final
	$(call point_feed_run,$(basename $(notdir $(SIGNOFF_CONFIG))),$(SIGNOFF_CONFIG),$(RESULTS_DIR))

check-selftest: scan-shift-selftest xprop-selftest
	bash tests/check_targets_selftest.sh
	bash tests/check_flow_slack_selftest.sh
	bash tests/check_spares_selftest.sh
	PYTHON_EXE=$(KLAYOUT_PYTHON) bash tests/check_drc_windows_selftest.sh
	PYTHON_EXE=$(KLAYOUT_PYTHON) bash tests/check_gds_digest_selftest.sh
	PYTHON_EXE=$(KLAYOUT_PYTHON) bash tests/check_mask_diff_selftest.sh
	bash tests/check_peak_memory_selftest.sh
	bash tests/check_rerouted_nets_selftest.sh
	bash tests/check_throughput_selftest.sh

# DRC COVERAGE
# The sign-off's deck sees a share of the die's windows in each run, and
# --seed draws others. drc-seed-NAME-SEED runs drc alone on revision NAME
# with one seed, in a folder of its own. A seed of 0 stands for the default
# draw. The run folders do not outlive the build, so drc-record-NAME adds a
# row for each draw of NAME and its last whole sign-off to runs/drc/NAME.csv,
# keyed by the SHA-256 of the layout's DEF and a digest of its GDS that leaves
# out the write dates, and drc-windows-NAME counts the windows of the rows
# that match the layout as built, with the share of routed wiring that lies
# in them. drc-windows-runs-NAME counts the run folders themselves. The
# layout is not rebuilt here.
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),/opt/eda/bin/python3)
DRC_CONFIG_mlb := $(SIGNOFF_CONFIG)
DRC_CONFIG_mlb_b := signoff/mlb_b.toml
DRC_CONFIG_mlb_fast := signoff/mlb_fast.toml
DRC_CONFIG_mlb_fast_m1 := signoff/mlb_fast_m1.toml

# Recursive, because the revisions' folders are set in files included below.
DRC_LAYOUT_mlb = $(RESULTS_DIR)
DRC_LAYOUT_mlb_b = $(B_RESULTS)
DRC_LAYOUT_mlb_fast = $(FAST_RESULTS)
DRC_LAYOUT_mlb_fast_m1 = $(M1_RESULTS)
DRC_RUNS = $(patsubst %/drc,%,$(wildcard build/signoff/$(1)/drc)) $(sort $(wildcard build/signoff/drc_$(1)_seed*))

drc-seed-%:
	$(SIGNOFF) run $(DRC_CONFIG_$(word 1,$(subst -, ,$*))) --only drc \
	  $(if $(filter-out 0,$(word 2,$(subst -, ,$*))),--seed $(word 2,$(subst -, ,$*))) \
	  --out build/signoff/drc_$(word 1,$(subst -, ,$*))_seed$(word 2,$(subst -, ,$*))

# drc-seeds-NAME runs the seeds of DRC_SEEDS one after the other, at low
# priority beside other runs.
DRC_SEEDS ?= 1 2 3 4
drc-seeds-%:
	for seed in $(DRC_SEEDS); do nice -n 19 $(MAKE) --no-print-directory drc-seed-$*-$$seed || exit 1; done

drc-record-%:
	$(KLAYOUT_PYTHON) checks/drc_windows.py $(call DRC_RUNS,$*) --record runs/drc/$*.csv \
	  --gds $(DRC_LAYOUT_$*)/6_final.gds --def $(DRC_LAYOUT_$*)/6_final.def

drc-windows-%:
	$(KLAYOUT_PYTHON) checks/drc_windows.py --from-record runs/drc/$*.csv --gds $(DRC_LAYOUT_$*)/6_final.gds \
	  --def $(DRC_LAYOUT_$*)/6_final.def $(if $(DRC_FOCUS_$*),--focus $(DRC_FOCUS_$*))

drc-windows-runs-%:
	$(KLAYOUT_PYTHON) checks/drc_windows.py $(call DRC_RUNS,$*) $(if $(DRC_FOCUS_$*),--focus $(DRC_FOCUS_$*))

# OWN GATE-LEVEL CHECKS
.PHONY: scan-shift xprop equiv equiv-synth scan-shift-selftest xprop-selftest
scan-shift: $(CELL_MODELS) final
	$(SCAN_SHIFT_ENV) bash checks/scan_shift.sh $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/scan_chains.txt

xprop: $(CELL_MODELS) final
	$(XPROP_ENV) bash checks/xprop.sh $(RESULTS_DIR)/1_synth.v $(CHECK_DIR)/xprop_synth
	$(XPROP_ENV) bash checks/xprop.sh $(RESULTS_DIR)/6_final.v $(CHECK_DIR)/xprop_final

scan-shift-selftest: $(CELL_MODELS)
	$(SCAN_SHIFT_ENV) bash tests/scan_shift_selftest.sh

xprop-selftest: $(CELL_MODELS)
	$(XPROP_ENV) bash tests/xprop_selftest.sh

equiv: equiv-synth final
	$(EQUIV_FINAL_RUN)

equiv-synth: $(RESULTS_DIR)/1_synth.v
	$(EQUIV_SYNTH_RUN)

# WHOLE SIGN-OFF
# Rebuilds all four configurations to GDS (the base, stepping B's ECO on
# the routed base, the 1.25 GHz grade, its metal revision), runs the
# project's own checks on each, then the sign-off command on every check of
# each. SIGNOFF_FLAGS, B_SIGNOFF_FLAGS, FAST_SIGNOFF_FLAGS and
# M1_SIGNOFF_FLAGS pass --release or --record to each run.
SIGNOFF_FLAGS :=
B_SIGNOFF_FLAGS :=
FAST_SIGNOFF_FLAGS :=
M1_SIGNOFF_FLAGS :=
.PHONY: signoff signoff-memory model
# The layouts and own checks come first, one after the other. The whole
# sign-offs then run in the groups of SIGNOFF_GROUPS, one group after the
# other and the sign-offs of a group side by side, on SIGNOFF_CORES cores
# each. checks/peak_memory.py measures each sign-off's peak memory (summed
# over its processes) and the machine's lowest free memory, and the run
# fails when the machine's free memory fell below MEMORY_FLOOR_GB. At 3
# cores the grade and the metal revision peaked at 21.3 and 19.0 GB and the
# base and stepping B at 17.5 and 18.2 GB (release 1.3's run), so only the
# base and stepping B fit together under the floor of the machine's 47 GB.
# -k lets every configuration reach its verdict when another fails.
SIGNOFF_GROUPS := mlb_fast mlb_fast_m1 mlb+mlb_b
SIGNOFF_ORDER := mlb_fast mlb_fast_m1 mlb mlb_b
SIGNOFF_CORES := 3
MEMORY_FLOOR_GB := 8
MEMORY_DIR := build/signoff/memory
SIGNOFF_MEASURED = python3 checks/peak_memory.py --out $(MEMORY_DIR)/$(1).json --

signoff: gds routed-checks targets scan-shift xprop equiv \
         b-gds b-routed-checks b-scan-shift b-xprop b-equiv \
         fast-gds fast-routed-checks fast-spares-check fast-scan-shift fast-xprop fast-equiv fast-lockstep \
         m1-gds m1-routed-checks m1-spares-check m1-scan-shift m1-xprop m1-equiv m1-lockstep
	$(MAKE) --no-print-directory signoff-runs

.PHONY: signoff-runs
signoff-runs:
	rm -f $(foreach c,$(SIGNOFF_ORDER),$(MEMORY_DIR)/$(c).json)
	status=0; \
	for group in $(SIGNOFF_GROUPS); do \
	  $(MAKE) --no-print-directory -k -j 2 $$(printf 'signoff-run-%s ' $${group//+/ }) || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-memory || status=1; exit $$status

# The memory figures of the last whole sign-offs, against the floor.
signoff-memory:
	python3 checks/peak_memory.py --summary $(foreach c,$(SIGNOFF_ORDER),$(MEMORY_DIR)/$(c).json) \
	  --floor-gb $(MEMORY_FLOOR_GB)

.PHONY: $(addprefix signoff-run-,$(SIGNOFF_ORDER))
signoff-run-mlb:
	$(call SIGNOFF_MEASURED,mlb) $(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
signoff-run-mlb_b:
	$(call SIGNOFF_MEASURED,mlb_b) $(SIGNOFF) run $(B_SIGNOFF_CONFIG) $(B_SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
signoff-run-mlb_fast:
	$(call SIGNOFF_MEASURED,mlb_fast) $(SIGNOFF) run $(FAST_CONFIG) $(FAST_SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
signoff-run-mlb_fast_m1:
	$(call SIGNOFF_MEASURED,mlb_fast_m1) $(SIGNOFF) run $(M1_CONFIG) $(M1_SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)

# PROTOCOL MODELS
# Outside CI: both Murphi models and their broken variants, about four minutes.
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	bash model/protocol/run.sh

# STEPPING B, HAND-OFF VIEWS AND THE 1.25 GHZ GRADE
include $(sort $(wildcard eco/*.mk)) $(wildcard flow/views.mk) fast/grade.mk fast/lockstep.mk \
  $(sort $(wildcard m1/*.mk))

# THROUGHPUT OUTSIDE ONE DELTA
# The bench's queued_stream run in every configuration: words queued before
# their grant and a stream of deltas. It is not one of the sign-off's twelve
# runs. throughput-runs needs each run to pass and print its figures, and
# throughput compares them with the requirement.
THROUGHPUT_LOGS := base=build/tb/queued_stream.log b=build/b/tb/queued_stream.log \
  fast=build/fast/tb/queued_stream.log m1=build/m1/tb/queued_stream.log

.PHONY: throughput throughput-runs
throughput-runs:
	$(MAKE) --no-print-directory sim SIM_RUNS=queued_stream
	$(MAKE) --no-print-directory b-sim B_SIM_RUNS=queued_stream
	$(MAKE) --no-print-directory fast-sim B_SIM_RUNS=queued_stream
	$(MAKE) --no-print-directory m1-sim M1_SIM_RUNS=queued_stream
	python3 checks/throughput.py --figures-only $(THROUGHPUT_LOGS)

throughput:
	python3 checks/throughput.py $(THROUGHPUT_LOGS)
