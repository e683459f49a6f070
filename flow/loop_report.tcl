source [file join [file dirname [info script]] common.tcl]

source [file join [file dirname [info script]] loops.tcl]

# PLACEMENT FIGURES
# Besides the full box, the central box drops the outer tenth of the cells
# on each side in x and in y, so that one stray cell does not hide where
# the loop sits. The spread is the mean distance from the centroid.
proc box_um {rect} {
  lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {$value / double([um 1])}}
}

proc format_box {box} {
  format "(%.1f %.1f) (%.1f %.1f)" {*}$box
}

proc placement_figures {cells} {
  set xs {}
  set ys {}
  lassign {Inf Inf -Inf -Inf} x0 y0 x1 y1
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] left bottom right top
    lappend xs [expr {($left + $right) / 2}]
    lappend ys [expr {($bottom + $top) / 2}]
    set x0 [expr {min($x0, $left)}]
    set y0 [expr {min($y0, $bottom)}]
    set x1 [expr {max($x1, $right)}]
    set y1 [expr {max($y1, $top)}]
  }

  set count [llength $cells]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set spread 0.0
  foreach x $xs y $ys {
    set spread [expr {$spread + hypot($x - $centre_x, $y - $centre_y) / $count}]
  }

  set low [expr {int(0.1 * ($count - 1))}]
  set high [expr {int(ceil(0.9 * ($count - 1)))}]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  dict create box [list $x0 $y0 $x1 $y1] centroid [list $centre_x $centre_y] spread $spread \
    central [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# WORST PATH
# Paths end at the data pins alone, since the scan path from one loop
# register to the next in its chain is no part of the loop.
proc path_ends {starts ends} {
  set to {}
  foreach inst $ends {
    foreach iterm [data_pins $inst] {
      lappend to [get_pins [$iterm getName]]
    }
  }
  list [lmap inst $starts {get_cells [$inst getName]}] $to
}

# The depth counts the cells that a path passes between its two registers.
proc worst_path {starts ends} {
  lassign [path_ends $starts $ends] from to
  set found [find_timing_paths -from $from -to $to -path_delay max -corner slow \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst [lindex $found 0]
  set cells {}
  foreach point [get_property $worst points] {
    set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {[lindex $cells end] ne $cell} {
      lappend cells $cell
    }
  }
  dict create slack [get_property $worst slack] depth [expr {[llength $cells] - 2}] \
    start [get_full_name [get_property $worst startpoint]] end [get_full_name [get_property $worst endpoint]]
}

# VIEWER
# In the viewer the loops' cells come from the listing that the report
# wrote and are drawn over the placed DEF. Highlights need the viewer's
# graphical mode (-gui), which also runs offscreen.
if {[info exists ::env(LOOP_IMAGE)]} {
  source [file join [file dirname [info script]] picture.tcl]
  read_for_picture $::env(RESULTS_DIR)/3_2_place.def
  set block [ord::get_db_block]

  set listing [open [report_file loops.cells.txt]]
  set group 0
  set groups {}
  foreach line [split [string trim [read $listing]] \n] {
    regexp {^(\w+) (.*)$} $line -> loop name
    set loop [lindex [split $loop _] 0]
    if {![dict exists $groups $loop]} {
      dict set groups $loop $group
      incr group
    }
    gui::highlight_inst $name [dict get $groups $loop]
  }
  close $listing
  save_image -resolution 0.2 -area [box_um [$block getDieArea]] $::env(LOOP_IMAGE)
  exit
}

# TIMING
read_checkpoint 3_2_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set summary [open [report_file loops.txt] w]
set listing [open [report_file loops.cells.txt] w]
set paths [open [report_file loops.paths.txt] w]
puts $summary "core [format_box [box_um [$block getCoreArea]]]"
foreach inst [insts_matching $block {^queue\..*\.macro$}] {
  puts $summary "overflow macro [format_box [box_um [$inst getBBox]]]"
}

# LOOPS
foreach {loop closing feeders} [loop_definitions $block] {
  set registers [insts_matching $block $closing]
  set cells [loop_cells $registers]
  foreach inst $cells {
    puts $listing "$loop [$inst getName]"
  }

  set figures [placement_figures $cells]
  puts $summary [format "%-8s cells %5d  registers %4d  centroid (%.1f %.1f)  spread %.1f um" $loop \
    [llength $cells] [llength $registers] {*}[dict get $figures centroid] [dict get $figures spread]]
  puts $summary [format "%-8s box %s  central %s" $loop \
    [format_box [dict get $figures box]] [format_box [dict get $figures central]]]

  set starts [dict create loop $registers]
  dict for {kind pattern} $feeders {
    dict set starts $kind [insts_matching $block $pattern]
  }
  dict for {kind from_insts} $starts {
    set path [worst_path $from_insts $registers]
    puts $summary [format "%-8s %-5s slack %7.1f ps  depth %2d  %s -> %s" $loop $kind \
      [dict get $path slack] [dict get $path depth] [dict get $path start] [dict get $path end]]

    lassign [path_ends $from_insts $registers] from to
    with_output_to_variable text {
      report_checks -from $from -to $to -path_delay max -corner slow -fields {fanout cap slew} -digits 1
    }
    puts $paths "$loop $kind"
    puts $paths $text
  }
}
close $summary
close $listing
close $paths

set in [open [report_file loops.txt]]
puts [read $in]
close $in
