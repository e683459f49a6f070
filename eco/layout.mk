# STEPPING B LAYOUT
# The ECO runs on the routed base in B_START and writes its database, DEF,
# netlist, SPEF and GDS to B_RESULTS. A copy of the base can stand in for
# build/flow (make b-eco B_START=...).
B_START ?= $(RESULTS_DIR)

# The folders of eco/rtl.mk, which make reads after this file.
B_DIR ?= build/b
B_RESULTS ?= $(B_DIR)/flow
B_PATCH_DIR = $(B_DIR)/patch
B_LOGS = $(B_RESULTS)/logs
B_REPORTS = $(B_RESULTS)/reports

# Each patch module and the scope of its registers in the patched RTL.
B_PATCH_MODULES := mlb_threshold:regs.core mlb_skip_rule:crossbar mlb_spill_row:queue
B_PATCH_NETLISTS = $(foreach item,$(B_PATCH_MODULES),$(B_PATCH_DIR)/$(firstword $(subst :, ,$(item))).v)

# A new flop joins a chain within this distance of it (um), on the chain
# that has taken the fewest so far.
B_SCAN_RADIUS := 12

B_LAYOUT = RESULTS_DIR=$(B_RESULTS) REPORTS_DIR=$(B_REPORTS) LOG_DIR=$(B_LOGS)

.PHONY: b-patch b-eco b-final b-gds b-image b-scan-shift b-equiv

# PATCH LOGIC
b-patch: $(B_PATCH_NETLISTS)

$(B_PATCH_DIR)/%.v: eco/%.sv eco/patch.sdc $(PATCH_SYNTH_SCRIPT)
	@mkdir -p $(@D)
	PATCH_TOP=$* PATCH_SOURCE=$< PATCH_SDC=eco/patch.sdc PATCH_NETLIST=$@ \
	  $(PATCH_SYNTH_RUN) > $(B_PATCH_DIR)/$*.log 2>&1 || { tail -n 5 $(B_PATCH_DIR)/$*.log; exit 1; }

# ECO ON THE ROUTED BASE
b-eco: $(B_RESULTS)/5_5_mesh.odb

# The base's final stage writes its database beside the DEF.
$(B_START)/6_final.odb: $(B_START)/6_final.def ;

$(B_RESULTS)/5_5_mesh.odb: $(B_START)/6_final.odb $(B_RESULTS)/1_synth.v $(B_PATCH_NETLISTS) \
                           flow/eco_b.tcl flow/eco_netlist.tcl flow/loops.tcl $(flow_common)
	@mkdir -p $(B_LOGS) $(B_REPORTS)
	$(B_LAYOUT) ECO_START=$(B_START) ECO_MODULES='$(B_PATCH_MODULES)' ECO_NETLIST_DIR=$(B_PATCH_DIR) \
	  ECO_SYNTH_NETLIST=$(B_RESULTS)/1_synth.v ECO_SCAN_RADIUS=$(B_SCAN_RADIUS) \
	  $(PNR_RUN) flow/eco_b.tcl 2>&1 | tee $(B_LOGS)/5_5_eco.log

# FINAL VIEWS
b-final: $(B_RESULTS)/6_final.def

$(B_RESULTS)/6_final.def: $(B_RESULTS)/5_5_mesh.odb flow/final.tcl flow/report.tcl
	$(B_LAYOUT) $(PNR_RUN) flow/final.tcl 2>&1 | tee $(B_LOGS)/6_final.log

b-gds: $(B_RESULTS)/6_final.gds

$(B_RESULTS)/6_final.gds: $(B_RESULTS)/6_final.def flow/gds.py
	$(GDS_RUN) -rd def_file=$< -rd out=$@ -rd tech=$(KLAYOUT_TECH_FILE) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd gds="$(GDS_FILES)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/gds.py 2>&1 | tee $(B_LOGS)/6_gds.log

# PICTURE
# The routed stepping B layout with the ECO's cells highlighted.
b-image: doc/images/mlb_b_eco.png

doc/images/mlb_b_eco.png: $(B_RESULTS)/6_final.def flow/eco_image.tcl flow/picture.tcl
	ECO_START=$(B_START) RESULTS_DIR=$(B_RESULTS) IMAGE_NAME=mlb_b_eco $(VIEWER_RUN) -gui flow/eco_image.tcl 2>&1 \
	  | tee $(B_LOGS)/image_eco.log
	convert $(B_RESULTS)/mlb_b_eco_full.png -resize 50% -colors 64 PNG8:$@

# CHECKS ON STEPPING B
# The same target, slack and gate-level checks as the base, on the ECO's
# layout. Its floorplan is the base's.
.PHONY: b-routed-checks b-xprop b-signoff-quick b-signoff-slack
b-routed-checks: $(B_RESULTS)/6_final.def
	python3 checks/targets.py --def $(B_RESULTS)/6_final.def --floorplan-def $(B_START)/2_1_floorplan.def \
	  --lef $(TARGET_LEFS) --only macros,pins,layers,cells,vt,scan,chains
	python3 checks/flow_slack.py $(B_REPORTS)/6_final.txt --hold --wiring --drc $(B_REPORTS)/6_final.drc.rpt

b-xprop: $(CELL_MODELS) $(B_RESULTS)/6_final.def
	$(XPROP_ENV) bash checks/xprop.sh $(B_RESULTS)/1_synth.v $(B_DIR)/checks/xprop_synth
	$(XPROP_ENV) bash checks/xprop.sh $(B_RESULTS)/6_final.v $(B_DIR)/checks/xprop_final

B_SIGNOFF_CONFIG := signoff/mlb_b.toml

b-signoff-quick: b-src
	$(SIGNOFF) run $(B_SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mlb_b_quick

# Between layouts. The goals need the bench's figures, so only the whole
# run judges them.
b-signoff-slack: $(B_RESULTS)/6_final.gds
	$(SIGNOFF) run $(B_SIGNOFF_CONFIG) --only frozen,slack,electrical --out build/signoff/mlb_b_slack

# Drop with each rail fed at points, as make ir-points does for the base.
.PHONY: b-ir-points
b-ir-points: $(B_RESULTS)/6_final.def
	$(call point_feed_run,mlb_b,$(B_SIGNOFF_CONFIG),$(B_RESULTS))

b-scan-shift: $(CELL_MODELS) $(B_RESULTS)/6_final.def
	$(SCAN_SHIFT_ENV) bash checks/scan_shift.sh $(B_RESULTS)/6_final.v $(B_RESULTS)/scan_chains.txt $(B_DIR)/checks/scan_shift

# In two steps, as the sign-off proves it: the stepping B synthesis against
# the patched RTL (make b-equiv-synth), then the ECO's netlist against that
# synthesis with the registers paired by name.
b-equiv: RESULTS_DIR = $(B_RESULTS)
b-equiv: CHECK_DIR = $(B_DIR)/checks
b-equiv: VERILOG_FILES = $(B_VERILOG_FILES)
b-equiv: b-equiv-synth $(B_RESULTS)/6_final.def
	$(EQUIV_ECO_RUN)
