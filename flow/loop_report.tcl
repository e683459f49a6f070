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
# A start set that no path leaves gives an empty result.
proc worst_path {starts ends {delay max} {corner slow}} {
  lassign [path_ends $starts $ends] from to
  set found [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $found] == 0} {
    return {}
  }
  set worst [lindex $found 0]
  set cells {}
  foreach point [get_property $worst points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    if {[llength $cells] == 0 || [get_full_name [lindex $cells end]] ne [get_full_name $cell]} {
      lappend cells $cell
    }
  }
  dict create slack [get_property $worst slack] depth [expr {[llength $cells] - 2}] cells $cells \
    start [get_full_name [get_property $worst startpoint]] end [get_full_name [get_property $worst endpoint]]
}

# PATH LENGTH
# Both figures run in x plus y between cell centres: the distance from the
# start register to the end register, and the length from cell to cell
# along the path.
proc centre_um {inst} {
  lassign [box_um [$inst getBBox]] left bottom right top
  list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
}

proc path_length {cells} {
  set points [lmap cell $cells {centre_um [sta::sta_to_db_inst $cell]}]
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  lassign [lindex $points 0] x0 y0
  lassign [lindex $points end] x1 y1
  list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $length
}

proc path_line {loop kind check path} {
  set line [format "%-8s $::kind_format %-5s" $loop $kind $check]
  if {$path eq ""} {
    return "$line no path"
  }
  append line [format " %7.1f ps  depth %2d" [dict get $path slack] [dict get $path depth]]
  if {$::routed} {
    append line [format "  distance %5.1f um  length %5.1f um" {*}[path_length [dict get $path cells]]]
  }
  append line "  [dict get $path start] -> [dict get $path end]"
}

# POP GATES
# Stepping B puts its skip term in place of blocked at each lane's pop, so
# the room for it is measured at those gates. They are the first gates that
# blocked reaches through buffers and inverters, one a lane.
proc first_gates {inst} {
  set pins {}
  set pending [list $inst]
  while {[llength $pending]} {
    set next {}
    foreach driver $pending {
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || [is_boundary $cell]} {
            continue
          }
          set inputs 0
          foreach pin [$cell getITerms] {
            incr inputs [$pin isInputSignal]
          }
          if {$inputs == 1} {
            lappend next $cell
          } else {
            lappend pins $load
          }
        }
      }
    }
    set pending $next
  }
  return $pins
}

# Arrival and required time at one pin, on the worst setup path through it
# into the given data pins.
proc pin_times {pin to} {
  set found [find_timing_paths -through $pin -to $to -path_delay max -corner slow \
    -group_path_count 1 -endpoint_path_count 1]
  foreach point [get_property [lindex $found 0] points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      return [list [get_property $point arrival] [get_property $point required]]
    }
  }
  error "loop report: no path through [get_full_name $pin]"
}

# Latest output of a set of registers at the slow corner.
proc latest_output {insts} {
  set latest -Inf
  foreach inst $insts {
    set found [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -corner slow \
      -group_path_count 1 -endpoint_path_count 1]
    foreach point [get_property [lindex $found 0] points] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        set latest [expr {max($latest, [get_property $point arrival])}]
        break
      }
    }
  }
  return $latest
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
# LOOP_STAGE names the checkpoint. The placed database is timed on
# placement estimates with ideal clocks, as the loops were first recorded.
# A routed one is timed as the final stage times it, with the propagated
# tree and the SPEF that stage extracted, setup at the slow corner and hold
# at the fast one.
set stage 3_2_place
if {[info exists ::env(LOOP_STAGE)]} {
  set stage $::env(LOOP_STAGE)
}
set routed [expr {$stage ne "3_2_place"}]
if {$routed} {
  read_checkpoint $stage 1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
  set prefix loops_$stage
  set kind_format %-10s
} else {
  read_checkpoint 3_2_place
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -placement
  set prefix loops
  set kind_format %-5s
}

set block [ord::get_db_block]
set summary [open [report_file $prefix.txt] w]
set listing [open [report_file $prefix.cells.txt] w]
set paths [open [report_file $prefix.paths.txt] w]
puts $summary "core [format_box [box_um [$block getCoreArea]]]"
foreach inst [insts_matching $block {^queue\..*\.macro$}] {
  puts $summary "overflow macro [format_box [box_um [$inst getBBox]]]"
}
if {$routed} {
  puts $summary [format "block    setup %.1f ps at slow  hold %.1f ps at fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

# ENTRY PATHS
# On the routed block the select loop's inputs are also taken one group of
# registers at a time: each lane's lane_ready registers and group register,
# the crossbar's blocked flag, its free credit and, in stepping B, the
# threshold and the port flags of the skip rule.
set lanes [lsort -integer -unique [lmap inst [insts_matching $block {^lane\[\d+\]\.expander\.popped_valid}] {
  regexp {^lane\[(\d+)\]} [plain_name $inst] -> lane
  set lane
}]]
set select_inputs {}
foreach lane $lanes {
  dict set select_inputs ready_$lane "^lane\\\[$lane\\\]\\.expander\\.(popped_valid|read_valid|fifo_count)"
}
foreach lane $lanes {
  dict set select_inputs group_$lane "^lane\\\[$lane\\\]\\.expander\\.(group_port|group_slot_valid)"
}
dict set select_inputs blocked {^crossbar\.blocked}
dict set select_inputs port_free {^crossbar\.port_free}
dict set select_inputs port_short {^crossbar\.port_short}
dict set select_inputs threshold {^regs\.core\.threshold}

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

  if {$routed && $loop eq "select"} {
    set feeders [dict merge $feeders $select_inputs]
  }
  set starts [dict create loop $registers]
  dict for {kind pattern} $feeders {
    dict set starts $kind [insts_matching $block $pattern]
  }
  dict for {kind from_insts} $starts {
    if {[llength $from_insts] == 0} {
      puts $summary [format "%-8s $kind_format no registers" $loop $kind]
      continue
    }
    if {$routed} {
      puts $summary [path_line $loop $kind setup [worst_path $from_insts $registers max slow]]
      puts $summary [path_line $loop $kind hold [worst_path $from_insts $registers min fast]]
    } else {
      puts $summary [path_line $loop $kind slack [worst_path $from_insts $registers]]
    }

    lassign [path_ends $from_insts $registers] from to
    with_output_to_variable text {
      report_checks -from $from -to $to -path_delay max -corner slow -fields {fanout cap slew} -digits 1
    }
    puts $paths "$loop $kind"
    puts $paths $text
    if {$routed} {
      with_output_to_variable text {
        report_checks -from $from -to $to -path_delay min -corner fast -fields {fanout cap slew} -digits 1
      }
      puts $paths "$loop $kind hold"
      puts $paths $text
    }
  }
}
# ROOM FOR THE SKIP TERM
# The room is the time from the latest output of a lane's group register to
# the required time of blocked at the lane's pop gate.
if {$routed} {
  set select_registers [insts_matching $block [lindex [loop_definitions $block] 1]]
  set select_pins [lindex [path_ends $select_registers $select_registers] 1]
  set gates [first_gates [lindex [insts_matching $block {^crossbar\.blocked}] 0]]
  foreach lane $lanes {
    set ready [fanout_cone [insts_matching $block [dict get $select_inputs ready_$lane]]]
    set gate {}
    foreach pin $gates {
      if {[dict exists $ready [$pin getInst]]} {
        lappend gate $pin
      }
    }
    if {[llength $gate] != 1} {
      puts $summary [format "select   pop_%-6d %d gates" $lane [llength $gate]]
      continue
    }
    set inst [$gate getInst]
    lassign [pin_times [sta::db_to_sta_pin $gate] $select_pins] arrival required
    set group [insts_matching $block [dict get $select_inputs group_$lane]]
    set launch [latest_output $group]
    lassign [centre_um $inst] x y
    set distance 0.0
    foreach register $group {
      lassign [centre_um $register] gx gy
      set distance [expr {max($distance, abs($gx - $x) + abs($gy - $y))}]
    }
    puts $summary [format "select   pop_%-6d required %5.1f ps  blocked %5.1f ps  group out %5.1f ps  room %5.1f ps  distance %5.1f um  %s/%s (%s)" \
      $lane $required $arrival $launch [expr {$required - $launch}] $distance [$inst getName] \
      [[$gate getMTerm] getName] [[$inst getMaster] getName]]
  }
}
close $summary
close $listing
close $paths

set in [open [report_file $prefix.txt]]
puts [read $in]
close $in
