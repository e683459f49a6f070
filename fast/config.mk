# 1.25 GHZ GRADE SETTINGS
# Read after flow/config.mk when GRADE is fast. The layout keeps the base's
# outline, pins, macros and stage scripts.
FAST_SRC := $(FAST_DIR)/src
export VERILOG_FILES := $(FAST_SRC)/rtl/mlb_pkg.sv $(filter-out $(FAST_SRC)/rtl/mlb_pkg.sv,$(sort $(wildcard $(FAST_SRC)/rtl/*.sv)))

# CORE PERIOD AND PORT BUDGETS
# The budgets keep their 45% and 65% of the period.
export CORE_PERIOD := 800
export CORE_PORT_BUDGET := 360
export GATE_PORT_BUDGET := 520

# PINS
# Every signal pin as in the base's pin stage, so that the chip floorplan
# takes either grade.
export PIN_SOURCE_DEF := build/flow/2_3_pins.def
pins_settings += PIN_SOURCE_DEF

# SPARE CELLS
# Clusters on a grid of this pitch in um, and more where a macro pushes a
# cluster aside, so that no point of a row lies farther than the reach in um
# from one.
export SPARE_PITCH := 21
export SPARE_REACH := 15
SPARE_SCRIPT := flow/spares.tcl
global_place_settings += SPARE_PITCH SPARE_REACH

# The grade's runs take the other half of the machine beside the base's.
PNR_CPUS := 7-14
