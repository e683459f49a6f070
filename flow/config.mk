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

# SYNTHESIS
export VERILOG_FILES := rtl/mlb_pkg.sv $(filter-out rtl/mlb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE := constraints/mlb_func.sdc
export SDC_FILES := constraints/mlb_func.sdc constraints/mlb_common.sdc
export SYNTH_LIB_FILES := $(call cell_libs,LVT,SS) $(ADDITIONAL_LIBS)
export TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_L L
synth_settings := DESIGN_NAME SYNTH_LIB_FILES DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT

# FLOORPLAN
export CORE_UTILIZATION := 62
export CORE_ASPECT_RATIO := 1.4
export CORE_MARGIN := 2.16
export PLACE_SITE := asap7sc7p5t
export SCAN_FLOP_MAP := DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
                        DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L
export SCAN_ENABLE_PORT := scan_en
floorplan_settings := CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN PLACE_SITE SCAN_FLOP_MAP SCAN_ENABLE_PORT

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
macros_settings := MACRO_HALO_PIN MACRO_HALO_BACK MACRO_HALO_END MAP_CHANNEL_WIDTH CROSSBAR_ROUTING_WIDTH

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
global_place_settings := PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN

# DETAILED PLACEMENT AND REPAIR
export SETUP_SLACK_MARGIN := 0
export HOLD_BUF_CELL := BUFx2_ASAP7_75t_L
place_settings := SETUP_SLACK_MARGIN HOLD_BUF_CELL
