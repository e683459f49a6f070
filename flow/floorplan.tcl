source [file join [file dirname [info script]] common.tcl]

load_libraries
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# OUTLINE
# The core holds the scan netlist's cells and the macros at the starting
# utilization, 1.4 times as tall as it is wide.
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
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double([um 1])}]
set row_height [expr {[$site getHeight] / double([um 1])}]
set width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($width * $::env(CORE_ASPECT_RATIO) / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set summary [open [report_file floorplan.txt] w]
puts $summary [format "cell area     %10.1f um2" $cell_area]
puts $summary [format "macro area    %10.1f um2" $macro_area]
puts $summary [format "core          %10.2f x %.2f um" $width $height]
puts $summary [format "utilization   %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
close $summary

write_checkpoint 2_1_floorplan
