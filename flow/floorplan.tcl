source [file join [file dirname [info script]] common.tcl]

load_libraries
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# OUTLINE
# The outline is fixed (DIE_AREA, CORE_AREA). The stage stops if the netlist
# no longer fills the core to within CORE_UTILIZATION_TOLERANCE points of
# the starting utilization.
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([um 1])**2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set width [expr {[$core dx] / double([um 1])}]
set height [expr {[$core dy] / double([um 1])}]
set utilization [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]

set summary [open [report_file floorplan.txt] w]
puts $summary [format "cell area     %10.1f um2" $cell_area]
puts $summary [format "macro area    %10.1f um2" $macro_area]
puts $summary [format "core          %10.2f x %.2f um" $width $height]
puts $summary [format "utilization   %10.1f %%" $utilization]
close $summary

if {abs($utilization - $::env(CORE_UTILIZATION)) > $::env(CORE_UTILIZATION_TOLERANCE)} {
  error [format "floorplan: %.1f%% utilization in the fixed core, against %s +- %s" \
    $utilization $::env(CORE_UTILIZATION) $::env(CORE_UTILIZATION_TOLERANCE)]
}

write_checkpoint 2_1_floorplan
