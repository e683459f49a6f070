# METAL REVISION OF THE 1.25 GHZ GRADE
# The grade's sources with this revision's RTL and bench patches on top, in a
# copy under build/m1. The layout is an ECO on the grade's routed database.
M1_DIR ?= build/m1
M1_SRC = $(M1_DIR)/src
M1_RESULTS = $(M1_DIR)/flow
M1_CONFIG := signoff/mlb_fast_m1.toml
M1_PATCHES = m1/rtl.patch $(wildcard m1/bench.patch)
M1_INPUTS = $(B_INPUTS) fast/rtl.patch $(M1_PATCHES)

.PHONY: m1-src m1-sim m1-synth m1-equiv-synth

# SOURCES
m1-src: $(M1_DIR)/src.applied

$(M1_DIR)/src.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $(M1_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(M1_DIR)/src.applied: $(M1_DIR)/src.digest
	rm -rf $(M1_SRC)
	mkdir -p $(M1_SRC)
	cp -R rtl model tb macros $(M1_SRC)/
	for file in eco/rtl.patch eco/bench.patch fast/rtl.patch $(M1_PATCHES); do \
	  patch -d $(M1_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	cp $< $@

# SIMULATION
# Stepping B's cases and this revision's own, on the revision's copy at 800 ps,
# grouped into twelve runs as the sign-off's bench takes them.
M1_SIM_FILES = $(subst $(B_SRC)/,$(M1_SRC)/,$(B_SIM_FILES))
M1_SIM_RUNS ?= workload latency,sequencer starvation same_net,returns window overflow,empty_workload \
               registers,skip_write one_port core_reset,reg_reset skip_starved skip_threshold,skip_resets \
               empty_ports,empty_clear,empty_resets

m1-sim: m1-src
	$(MAKE) --no-print-directory sim SIM_DIR=$(M1_DIR)/tb SIM_FILES='$(M1_SIM_FILES)' SIM_RUNS='$(M1_SIM_RUNS)' \
	  SIM_PERIOD_NS=0.8

# SYNTHESIS
# The grade's script and settings on this revision's copy. The netlist is the
# equivalence reference of the ECO and names its new registers.
M1_SETTINGS = GRADE=fast FAST_DIR=$(M1_DIR) M1_NESTED=1 \
  RESULTS_DIR=$(M1_RESULTS) REPORTS_DIR=$(M1_RESULTS)/reports LOG_DIR=$(M1_RESULTS)/logs \
  CHECK_DIR=$(M1_DIR)/checks CELL_MODELS=$(CELL_MODELS) SIGNOFF_CONFIG=$(M1_CONFIG) PNR_CPUS=7-14
M1_MAKE = $(MAKE) --no-print-directory $(M1_SETTINGS)

m1-synth m1-equiv-synth: m1-%: m1-src
	$(M1_MAKE) $*

# ECO ON THE ROUTED GRADE
# The terms that the ECO taps are found in the grade's final netlist, and the
# ECO reconnects spare cells on the grade's routed database. Nested runs have
# the grade's settings and this revision's folders, so the file rules below
# are read only at the top, where they do not meet the stage rules.
M1_START ?= $(FAST_RESULTS)

# No stretch of a new wire is longer than this (um) without a spare buffer.
M1_REPEAT_SPAN := 100

# A new flop joins a chain after a crossbar flop within this distance (um)
# with at least this setup slack (ps) at its output, estimated on placement.
M1_SCAN_RADIUS := 40
M1_SPLICE_SLACK := 50

.PHONY: m1-terms m1-eco m1-final m1-gds m1-eco-run m1-final-run
m1-terms: $(M1_RESULTS)/eco_terms.tcl
m1-eco: $(M1_RESULTS)/5_5_mesh.odb
m1-final: $(M1_RESULTS)/6_final.def
m1-gds: $(M1_RESULTS)/6_final.gds

ifneq ($(M1_NESTED),1)
$(M1_RESULTS)/1_synth.v: m1-src FORCE
	$(M1_MAKE) synth

$(M1_RESULTS)/eco_terms.tcl: $(M1_START)/6_final.def flow/eco_m1_nets.py
	@mkdir -p $(@D)
	python3 flow/eco_m1_nets.py --netlist $(M1_START)/6_final.v --lib $(SLOW_LIB_FILES) --out $@

$(M1_RESULTS)/5_5_mesh.odb: $(M1_START)/6_final.def $(M1_RESULTS)/eco_terms.tcl $(M1_RESULTS)/1_synth.v \
                            flow/eco_m1.tcl flow/loops.tcl $(flow_common)
	@mkdir -p $(M1_RESULTS)/logs $(M1_RESULTS)/reports
	$(M1_MAKE) M1_START_DIR=$(M1_START) m1-eco-run

$(M1_RESULTS)/6_final.def: $(M1_RESULTS)/5_5_mesh.odb flow/final.tcl flow/report.tcl
	$(M1_MAKE) m1-final-run

$(M1_RESULTS)/6_final.gds: $(M1_RESULTS)/6_final.def flow/gds.py
	$(GDS_RUN) -rd def_file=$< -rd out=$@ -rd tech=$(KLAYOUT_TECH_FILE) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd gds="$(GDS_FILES)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/gds.py 2>&1 | tee $(M1_RESULTS)/logs/6_gds.log
endif

m1-eco-run:
	ECO_START=$(M1_START_DIR) ECO_TERMS=$(M1_RESULTS)/eco_terms.tcl ECO_SYNTH_NETLIST=$(M1_RESULTS)/1_synth.v \
	  ECO_REPEAT_SPAN=$(M1_REPEAT_SPAN) ECO_SCAN_RADIUS=$(M1_SCAN_RADIUS) ECO_SPLICE_SLACK=$(M1_SPLICE_SLACK) \
	  $(PNR_RUN) flow/eco_m1.tcl 2>&1 | tee $(LOG_DIR)/5_5_eco.log

m1-final-run:
	$(PNR_RUN) flow/final.tcl 2>&1 | tee $(LOG_DIR)/6_final.log

# SPARE CELLS
# The grade's clusters with the cells this revision took marked by their new
# names. Every unused cell is still held to its tie and an open output.
M1_SPARES_LIST := doc/mlb_fast_m1_spares.csv

.PHONY: m1-spares-check
m1-spares-check: $(M1_RESULTS)/6_final.def
	python3 checks/spares.py --def $< --lef $(TARGET_LEFS) --used $(M1_RESULTS)/spares_used.txt --list $(M1_SPARES_LIST)

# EQUIVALENCE
# In two steps, as make b-equiv proves stepping B: this revision's synthesis
# against its RTL, then the ECO's netlist against that synthesis with the
# registers paired by name. The unused spare flops have no partner, so they
# are left out of a copy of the ECO's netlist.
.PHONY: m1-equiv
m1-equiv: RESULTS_DIR = $(M1_RESULTS)
m1-equiv: CHECK_DIR = $(M1_DIR)/checks
m1-equiv: m1-equiv-synth $(M1_RESULTS)/6_final.def m1/drop_spare_flops.py
	python3 m1/drop_spare_flops.py $(M1_RESULTS)/6_final.v $(M1_RESULTS)/6_final_paired.v
	$(call equiv_paired_run,eco,$(M1_RESULTS)/1_synth.v,$(M1_RESULTS)/6_final_paired.v,$(EQUIV_ROOT)/equiv_synth/in/ref.v.boxes)

# PICTURES
# The grade's placement with every spare cell highlighted, and this revision
# with the cells it took and the nets it routed again.
.PHONY: m1-image fast-spares-image
fast-spares-image: doc/images/mlb_fast_spares.png
m1-image: doc/images/mlb_fast_m1_eco.png

doc/images/mlb_fast_spares.png: $(FAST_RESULTS)/6_final.def $(FAST_SPARES_LIST) flow/highlight_image.tcl flow/picture.tcl
	grep '^spare_' $(FAST_SPARES_LIST) | cut -d, -f2 > $(FAST_RESULTS)/spare_cells.txt
	RESULTS_DIR=$(FAST_RESULTS) HIGHLIGHT_CELLS=$(FAST_RESULTS)/spare_cells.txt IMAGE_NAME=mlb_fast_spares \
	  $(VIEWER_RUN) -gui flow/highlight_image.tcl 2>&1 | tee $(FAST_RESULTS)/logs/image_spares.log
	convert $(FAST_RESULTS)/mlb_fast_spares_full.png -resize 50% -colors 64 PNG8:$@

doc/images/mlb_fast_m1_eco.png: $(M1_RESULTS)/6_final.def flow/highlight_image.tcl flow/picture.tcl
	RESULTS_DIR=$(M1_RESULTS) HIGHLIGHT_CELLS=$(M1_RESULTS)/spares_used.txt HIGHLIGHT_NETS=$(M1_RESULTS)/eco_nets.txt \
	  IMAGE_NAME=mlb_fast_m1_eco $(VIEWER_RUN) -gui flow/highlight_image.tcl 2>&1 | tee $(M1_RESULTS)/logs/image_eco.log
	convert $(M1_RESULTS)/mlb_fast_m1_eco_full.png -resize 50% -colors 64 PNG8:$@

# OWN CHECKS
# The grade's checks on this revision's layout. The floorplan is the grade's.
.PHONY: m1-routed-checks m1-scan-shift m1-xprop m1-ir-points m1-tcl
m1-routed-checks: $(M1_RESULTS)/6_final.def
	python3 checks/targets.py --def $(M1_RESULTS)/6_final.def --floorplan-def $(M1_START)/2_1_floorplan.def \
	  --lef $(TARGET_LEFS) --only macros,pins,layers,cells,vt,scan,chains
	python3 checks/flow_slack.py $(M1_RESULTS)/reports/6_final.txt --hold --wiring --drc $(M1_RESULTS)/reports/6_final.drc.rpt

m1-scan-shift: $(CELL_MODELS) $(M1_RESULTS)/6_final.def
	$(SCAN_SHIFT_ENV) bash checks/scan_shift.sh $(M1_RESULTS)/6_final.v $(M1_RESULTS)/scan_chains.txt $(M1_DIR)/checks/scan_shift

m1-xprop: $(CELL_MODELS) $(M1_RESULTS)/6_final.def
	$(XPROP_ENV) bash checks/xprop.sh $(M1_RESULTS)/1_synth.v $(M1_DIR)/checks/xprop_synth
	$(XPROP_ENV) bash checks/xprop.sh $(M1_RESULTS)/6_final.v $(M1_DIR)/checks/xprop_final

m1-ir-points: $(M1_RESULTS)/6_final.def
	$(call point_feed_run,mlb_fast_m1,$(M1_CONFIG),$(M1_RESULTS))

# make m1-tcl SCRIPT=flow/loop_report.tcl LOOP_STAGE=6_final
m1-tcl:
	$(M1_MAKE) tcl

# SIGN-OFF
.PHONY: m1-signoff-quick m1-signoff-slack
m1-signoff-quick: m1-src
	$(SIGNOFF) run $(M1_CONFIG) --only lock,design,bench,mutants --out build/signoff/mlb_fast_m1_quick

m1-signoff-slack: $(M1_RESULTS)/6_final.gds
	$(SIGNOFF) run $(M1_CONFIG) --only frozen,slack,electrical --out build/signoff/mlb_fast_m1_slack

# REROUTED NETS
# Nets whose wiring differs from the grade's, split into those that the ECO
# stage routed again (eco_nets.txt) and those that the router moved.
.PHONY: m1-rerouted
m1-rerouted: $(M1_RESULTS)/6_final.def
	python3 checks/rerouted_nets.py --before $(M1_START)/6_final.def --after $(M1_RESULTS)/6_final.def \
	  --listed $(M1_RESULTS)/eco_nets.txt | tee $(M1_RESULTS)/reports/rerouted_nets.txt

# MASKS
# Shapes that differ from the grade's GDS, layer by layer, with M8, M9 and
# the cuts between them held unchanged. The windows that hold a change are
# the ones whose DRC draws are counted first (make drc-windows-mlb_fast_m1).
DRC_FOCUS_mlb_fast_m1 := $(M1_RESULTS)/changed_windows.txt

.PHONY: m1-mask-diff
m1-mask-diff: $(M1_RESULTS)/changed_windows.txt

$(M1_RESULTS)/changed_windows.txt: $(M1_START)/6_final.gds $(M1_RESULTS)/6_final.gds checks/mask_diff.py
	$(KLAYOUT_PYTHON) checks/mask_diff.py $(M1_START)/6_final.gds $(M1_RESULTS)/6_final.gds --lyt $(KLAYOUT_TECH_FILE) \
	  --unchanged M8 V8 M9 --windows $@ | tee $(M1_RESULTS)/reports/mask_diff.txt
