# FUNC CONSTRAINTS WITHOUT DRIVING CELLS
# The timing views are written from ideal ports. A driving cell on core_clk
# would be counted into every arc of the view and then again by the chip's
# own driver, so set_driving_cell is passed over while the func constraints
# are read. Clocks, uncertainty, port budgets, loads, derates and exceptions
# stay as in mlb_func.sdc.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] mlb_func.sdc]

rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
