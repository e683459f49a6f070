# PLATFORM
export PLATFORM := asap7
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export DESIGN_NAME := mlb
export NUM_CORES := 8

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeram7_128x64.lef
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl

# Cell libraries by Vt and corner; the macros come last because the first
# library sets the units of time and capacitance.
cell_libs = $(foreach group,AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              OA_$(1)_$(2)_nldm_211120.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              SEQ_$(1)_$(2)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))
export ADDITIONAL_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_128x64.lib
export SLOW_LIB_FILES := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(ADDITIONAL_LIBS)
export CORNERS := slow fast

# Small cells that crowd the pins, and the flops without a scan twin or with
# an asynchronous control. SDF* and ICG* stay usable for scan and clock gates.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# CORE PERIOD AND PORT BUDGETS
# In ps, read by the constraints. The word and sequencer ports take 45% of
# the period and the gate-side ports 65%.
export CORE_PERIOD := 900
export CORE_PORT_BUDGET := 405
export GATE_PORT_BUDGET := 585
grade_settings := CORE_PERIOD CORE_PORT_BUDGET GATE_PORT_BUDGET

# SYNTHESIS
export VERILOG_FILES := rtl/mlb_pkg.sv $(filter-out rtl/mlb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE := constraints/mlb_func.sdc
export SDC_FILES := constraints/mlb_func.sdc constraints/mlb_common.sdc
export SYNTH_LIB_FILES := $(call cell_libs,LVT,SS) $(ADDITIONAL_LIBS)
export TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_L L
synth_settings := $(grade_settings) DESIGN_NAME SYNTH_LIB_FILES DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT

# FLOORPLAN
# The outline was fixed at RTL freeze (commit aba6c8a). The scan netlist then
# held 11,714 um2 of cells and 4,896 um2 of macros, which at 62% ask for a
# core of 26,790 um2. At 1.4 times as tall as wide, rounded to sites and rows,
# that is 138.348 x 193.59 um, inside a margin of 2.16 um.
export DIE_AREA := 0 0 142.668 197.91
export CORE_AREA := 2.16 2.16 140.508 195.75
export CORE_UTILIZATION := 62
export CORE_UTILIZATION_TOLERANCE := 1
export PLACE_SITE := asap7sc7p5t
export SCAN_FLOP_MAP := DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
                        DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L
export SCAN_ENABLE_PORT := scan_en
floorplan_settings := DIE_AREA CORE_AREA CORE_UTILIZATION CORE_UTILIZATION_TOLERANCE PLACE_SITE SCAN_FLOP_MAP SCAN_ENABLE_PORT

# MACROS
# Spacing in um on the pin side, the back and the ends of each macro. The
# halos themselves are the rows cut away by the tap stage.
export MACRO_HALO_PIN := 1.5
export MACRO_HALO_BACK := 0.5
export MACRO_HALO_END := 0.54
# Room for the map pins' hold buffers between each map and the value store
# behind it, and the routing width kept free in the crossbar column.
export MAP_CHANNEL_WIDTH := 4.0
export CROSSBAR_ROUTING_WIDTH := 21
# Two thirds of an M5 pitch (see flow/macros.tcl).
export MACRO_WEST_PIN_SHIFT := 0.032
macros_settings := MACRO_HALO_PIN MACRO_HALO_BACK MACRO_HALO_END MAP_CHANNEL_WIDTH CROSSBAR_ROUTING_WIDTH \
                   MACRO_WEST_PIN_SHIFT

# PINS
export IO_PLACER_H := M4
export IO_PLACER_V := M5
pins_settings := IO_PLACER_H IO_PLACER_V

# POWER
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 25
# Rows are cut alike on both sides of a macro, so the pin-side halo holds
# on its back too. It keeps the M4 pin stubs clear, and the hold buffers
# stand just beyond it.
export MACRO_ROWS_HALO_X := $(MACRO_HALO_PIN)
export MACRO_ROWS_HALO_Y := $(MACRO_HALO_END)
pdn_settings := TAP_CELL_NAME TAP_DISTANCE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y

# GLOBAL PLACEMENT
export PLACE_DENSITY := 0.68
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export GPL_TIMING_DRIVEN := 1
export GPL_ROUTABILITY_DRIVEN := 1

# LOOP FENCES
# The select loop and each merge loop are fenced beside their macros. The
# density leaves room for repair to size the loops' cells up.
export LOOP_FENCE_DENSITY := 0.5
export LOOP_FENCE_CHANNEL := 1.0
export MERGE_FENCE_WIDTH := 4.32

# SCAN CHAINS
# Stitched after global placement and again by clock leaf behind the tree.
# The register front end on reg_clk has one chain on scan_in[15] and
# scan_out[15], and the core_clk flops share the others. Bands of 2.16 um
# (eight rows) set the serpentine's step inside a chain's strip. Leaves
# within 21.6 um of each other along a strip are taken from the latest clock
# to the earliest.
export SCAN_CHAINS := 16
export SCAN_CLOCK_PORTS := core_clk reg_clk
export SCAN_FRONT_CLOCK := reg_clk
export SCAN_FRONT_CHAIN := 15
export SCAN_BAND_HEIGHT := 2.16
export SCAN_LEAF_STEP := 21.6
global_place_settings := PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
                         LOOP_FENCE_DENSITY LOOP_FENCE_CHANNEL MERGE_FENCE_WIDTH MACRO_HALO_PIN MACRO_HALO_BACK MACRO_HALO_END \
                         SCAN_CHAINS SCAN_CLOCK_PORTS SCAN_FRONT_CLOCK SCAN_FRONT_CHAIN SCAN_BAND_HEIGHT

# DETAILED PLACEMENT AND REPAIR
# Setup is repaired with 10 ps in hand. Without it the routed block missed
# by 1.6 ps on the seq_done_ready input (run 016).
export SETUP_SLACK_MARGIN := 10
export HOLD_BUF_CELL := BUFx2_ASAP7_75t_L
place_settings := SETUP_SLACK_MARGIN HOLD_BUF_CELL

# CLOCK TREE
# Clock wires are estimated on M5 (19 ohm/um against the platform's 51 for
# clock nets). The skew bound keeps the port registers within 30 ps of the
# mean arrival.
export CLOCK_WIRE_LAYER := M5
export CTS_BUF_LIST := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF := BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW := 30
export CTS_MACRO_BUF := BUFx8_ASAP7_75t_L
cts_settings := CLOCK_WIRE_LAYER CTS_BUF_LIST CTS_ROOT_BUF CTS_MAX_SKEW CTS_MACRO_BUF

# REPAIR BEHIND THE TREE
# Hold is repaired with 5 ps in hand at both corners, here and on the global
# routes. Routing took at most 1 ps from the ends that repair left near the
# margin. The ends that lose most (up to 15 ps, gate_in into
# return_path.entry) start from 18 ps or more, and any end that extraction
# finds short is left to the hold ECO.
export HOLD_SLACK_MARGIN := 5
cts_repair_settings := SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SCAN_CHAINS SCAN_CLOCK_PORTS SCAN_FRONT_CLOCK SCAN_FRONT_CHAIN \
                       SCAN_BAND_HEIGHT SCAN_LEAF_STEP

# GLOBAL ROUTE
global_route_settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN

# DETAILED ROUTE
# Signals are routed on M2 to M7 and reach the M1 pins by vias. M8 and M9
# carry the supply mesh alone.
export ROUTE_TIME_LIMIT := 3600
route_settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_TIME_LIMIT

# HOLD ECO ON THE ROUTED DESIGN
# Each end that extraction leaves under 3 ps of hold gets up to four hold
# buffers on the routed database. The margin covers what sign-off's own
# extraction reads differently from the flow's.
export ECO_HOLD_SLACK_MARGIN := 3
export ECO_HOLD_BUFFERS := 4
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
eco_settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_TIME_LIMIT RCX_RULES ECO_HOLD_SLACK_MARGIN ECO_HOLD_BUFFERS \
                HOLD_BUF_CELL

# FILL
# Each threshold voltage has fillers of its own implant.
export FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
fill_settings := FILL_CELLS

# SUPPLY MESH
# M8 and M9 pairs every 5.4 um, filled in after routing (see
# flow/supply_mesh.tcl and runs/011-supply-mesh.rst).
export SUPPLY_MESH_PITCH := 5.4
mesh_settings := SUPPLY_MESH_PITCH

# FINAL
final_settings := FILL_CELLS RCX_RULES

# GDS
# The fake macros have no layout, so their cells stay empty in the GDS.
export KLAYOUT_TECH_FILE := $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY := fake.*
