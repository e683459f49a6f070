source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] loops.tcl]
source [file join [file dirname [info script]] eco_netlist.tcl]

# ROUTED BASE
load_libraries
read_db $::env(ECO_START)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

remove_fillers
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# QUERIES
proc flop {pattern} {
  set found [insts_matching $::block $pattern]
  if {[llength $found] != 1} {
    error "eco: [llength $found] flops match $pattern"
  }
  lindex $found 0
}

# Flops by the index in their name, such as crossbar.outstanding[12].
proc flops_by_index {pattern} {
  set flops {}
  foreach inst [insts_matching $::block $pattern] {
    regexp $pattern [plain_name $inst] -> index
    dict set flops $index $inst
  }
  if {[dict size $flops] == 0} {
    error "eco: no flop matches $pattern"
  }
  return $flops
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is open"
  }
  return $net
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nets of a buffer tree with the polarity of its root, from the root down.
proc tree_nets {root} {
  set nets [list $root]
  set pending [list $root 1]
  while {[llength $pending]} {
    set pending [lassign $pending net polarity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      set output [[repeater_output $inst] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set flip [string match INV* [[$inst getMaster] getName]]
      set level [expr {$flip ? !$polarity : $polarity}]
      if {$level} {
        lappend nets $output
      }
      lappend pending $output $level
    }
  }
  return $nets
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set gap [distance [centre_of [$driver getInst]] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

# Lane of a pop gate, from the expander flops behind its other inputs.
proc lane_of {gate skipped} {
  set lanes {}
  set pending [list $gate]
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $pending]} {incr depth} {
    set next {}
    foreach inst $pending {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $skipped || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [dict exists $seen [set cell [$driver getInst]]]} {
          continue
        }
        dict set seen $cell 1
        if {[[$cell getMaster] isSequential]} {
          if {[regexp {^lane\[(\d+)\]\.expander\.} [plain_name $cell] -> lane]} {
            dict set lanes $lane 1
          }
        } else {
          lappend next $cell
        }
      }
    }
    set pending $next
  }
  if {[dict size $lanes] != 1} {
    error "eco: pop gate [$gate getName] reads lanes [dict keys $lanes]"
  }
  dict keys $lanes
}

# EXISTING SIGNALS
# The blocked flag reaches every lane's pop through one inverter, whose
# output is the flag itself.
set blocked_flop [flop {^crossbar\.blocked\$}]
set inverters {}
foreach iterm [[pin_net $blocked_flop QN] getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    lappend inverters [$iterm getInst]
  }
}
if {[llength $inverters] != 1} {
  error "eco: the blocked flag drives [llength $inverters] inverters"
}
set blocked [[repeater_output [lindex $inverters 0]] getNet]
set pop_pins {}
foreach iterm [$blocked getITerms] {
  if {[$iterm isInputSignal]} {
    dict set pop_pins [lane_of [$iterm getInst] $iterm] $iterm
  }
}
puts "eco: blocked flag [$blocked getName] reaches the pops of lanes [lsort -integer [dict keys $pop_pins]]"

set core_reset_nets [tree_nets [pin_net [flop {^core_reset_sync\.q\$}] QN]]

# The ungated core clock leaves: nets of the core_clk tree with flops on them.
set core_leaves {}
foreach net [tree_nets [[$block findBTerm core_clk] getNet]] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop [$iterm getInst]]} {
      dict set core_leaves $net 1
      break
    }
  }
}

# PORT BINDINGS
# Each input of the patch logic is an existing net, and each output takes
# over existing pins.
set inputs {}
set outputs {}
set anchors {}

foreach {index inst} [flops_by_index {^regs\.core\.state\[(\d+)\]\$}] {
  dict set inputs mlb_threshold state_n\[$index\] [pin_net $inst QN]
}
dict set inputs mlb_threshold access_write_n [pin_net [flop {^regs\.core\.access_write\$}] QN]
foreach {index inst} [flops_by_index {^regs\.core\.access_address\[(\d+)\]\$}] {
  dict set inputs mlb_threshold access_address_n\[$index\] [pin_net $inst QN]
}
foreach {index inst} [flops_by_index {^regs\.core\.access_wdata\[(\d+)\]\$}] {
  if {$index >= 8 && $index <= 11} {
    dict set inputs mlb_threshold access_wdata_n\[$index\] [pin_net $inst QN]
  }
}
foreach {index inst} [flops_by_index {^regs\.core\.core_rdata\[(\d+)\]\$}] {
  dict set inputs mlb_threshold read_base\[$index\] [pin_net $inst D]
  dict set outputs mlb_threshold read_data\[$index\] [list [$inst findITerm D]]
  dict lappend anchors mlb_threshold [centre_of $inst]
}

foreach {index inst} [flops_by_index {^crossbar\.outstanding\[(\d+)\]\$}] {
  dict set inputs mlb_skip_rule outstanding_n\[$index\] [pin_net $inst QN]
  dict lappend anchors mlb_skip_rule [centre_of $inst]
}
foreach {index inst} [flops_by_index {^regs\.core\.credit_limit\[(\d+)\]\$}] {
  dict set inputs mlb_skip_rule credit_limit_n\[$index\] [pin_net $inst QN]
}
foreach lane [dict keys $pop_pins] {
  foreach {bit inst} [flops_by_index "^lane\\\[$lane\\\]\\.expander\\.group_port\\\[(\\d+)\\\]\\\$"] {
    dict set inputs mlb_skip_rule group_port_n\[[expr {3 * $lane + $bit}]\] [pin_net $inst QN]
  }
  set valid [flop "^lane\\\[$lane\\\]\\.expander\\.group_slot_valid\\\[0\\\]\\\$"]
  dict set inputs mlb_skip_rule group_valid_n\[$lane\] [pin_net $valid QN]
  dict set outputs mlb_skip_rule skip\[$lane\] [list [dict get $pop_pins $lane]]
}
dict set inputs mlb_skip_rule blocked $blocked

# The overflow array's write address: lane, bucket and region row. The
# region row's pins take the new nets, anchored at their drivers.
set overflow [flop {^queue\.overflow\.macro$}]
foreach bit {0 1 2 3 4 5 6} {
  set iterm [$overflow findITerm "waddr_in\[$bit\]"]
  dict set inputs mlb_spill_row row_base\[$bit\] [pin_net $overflow "waddr_in\[$bit\]"]
  if {$bit <= 1} {
    dict set outputs mlb_spill_row row_data\[$bit\] [list $iterm]
    dict lappend anchors mlb_spill_row [centre_of [[[$iterm getNet] getFirstOutput] getInst]]
  }
}

# PATCH CELLS
# The flops take the names that synthesis gives the registers of the
# patched RTL, found under the scope of their module there, and are built as
# their scan twins. Other cells and nets are named after their module.
set file [open $::env(ECO_SYNTH_NETLIST)]
set synthesized [read $file]
close $file

proc register_name {scope name} {
  set stem [lindex [split $name $] 0]
  set pattern "\\\\[string map {. \\. \[ \\\[ \] \\\]} $scope.$stem]\\$\\S*"
  set found [lsort -unique [regexp -all -inline $pattern $::synthesized]]
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers $scope.$stem in $::env(ECO_SYNTH_NETLIST)"
  }
  string map {\[ \\\[ \] \\\]} [string range [lindex $found 0] 1 end]
}
set scan_twins {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain twin
  dict set scan_twins $plain [[ord::get_db] findMaster $twin]
}

# Outputs of one module reach inputs of the same name in a later one. Each
# new cell starts at the centre of its module's anchors.
set place {}
set added {}
set added_flops {}
set shared {}
foreach item $::env(ECO_MODULES) {
  lassign [split $item :] module scope
  set netlist [read_gate_netlist $::env(ECO_NETLIST_DIR)/$module.v]
  set tag [string map {mlb_ {}} $module]
  set sum_x 0
  set sum_y 0
  foreach point [dict get $anchors $module] {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength [dict get $anchors $module]]
  set anchor [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

  set nets {}
  dict for {port spec} [dict get $netlist ports] {
    lassign $spec direction bits
    foreach bit $bits {
      if {$port eq "clk"} {
        continue
      } elseif {$port eq "reset"} {
        dict set nets $bit [nearest_net $core_reset_nets $anchor]
      } elseif {$direction eq "input"} {
        if {[dict exists $inputs $module $bit]} {
          dict set nets $bit [dict get $inputs $module $bit]
        } elseif {[dict exists $shared $bit]} {
          dict set nets $bit [dict get $shared $bit]
        } else {
          error "eco: $module input $bit has no net"
        }
      } else {
        set net [odb::dbNet_create $block "eco_${tag}_[regsub -all {\W} $bit {}]"]
        if {[dict exists $outputs $module $bit]} {
          foreach iterm [dict get $outputs $module $bit] {
            $iterm disconnect
            $iterm connect $net
          }
        }
        dict set nets $bit $net
        dict set shared $bit $net
      }
    }
  }
  foreach pair [dict get $netlist assigns] {
    lassign $pair left right
    if {![dict exists $nets $right]} {
      dict set nets $right [odb::dbNet_create $block "eco_${tag}_[regsub -all {\W} $right {}]"]
    }
    dict set nets $left [dict get $nets $right]
  }

  dict for {name spec} [dict get $netlist cells] {
    lassign $spec master_name pins
    if {[dict exists $scan_twins $master_name]} {
      set master [dict get $scan_twins $master_name]
      set inst_name [register_name $scope $name]
    } else {
      set master [[ord::get_db] findMaster $master_name]
      set inst_name "eco_${tag}_[regsub -all {\W} $name {}]"
    }
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    dict for {pin bit} $pins {
      if {$bit eq "clk"} {
        continue
      }
      if {[string match *'* $bit]} {
        error "eco: constant on [$inst getName]/$pin"
      }
      if {![dict exists $nets $bit]} {
        dict set nets $bit [odb::dbNet_create $block "eco_${tag}_[regsub -all {\W} $bit {}]"]
      }
      [$inst findITerm $pin] connect [dict get $nets $bit]
    }
    lappend added $inst
    dict set place $inst $anchor
    if {[is_scan_flop $inst]} {
      lappend added_flops $inst
    }
  }
  puts "eco: $module adds [dict size [dict get $netlist cells]] cells under $scope"
}
unset synthesized

# PLACEMENT
# Each new cell moves to the mean place of the pins that it shares nets
# with, a few times over. Nets of many pins, such as the reset, do not pull.
# The legalizer then finds sites for the new cells with every base cell
# locked.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set pulls 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      set net_x 0.0
      set net_y 0.0
      set others 0
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[dict exists $place $cell]} {
          lassign [dict get $place $cell] x y
        } else {
          lassign [centre_of $cell] x y
        }
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr others
      }
      if {$others} {
        set sum_x [expr {$sum_x + $net_x / $others}]
        set sum_y [expr {$sum_y + $net_y / $others}]
        incr pulls
      }
    }
    if {$pulls} {
      dict set place $inst [list [expr {round($sum_x / $pulls)}] [expr {round($sum_y / $pulls)}]]
    }
  }
}

dict for {inst point} $place {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

legalize_new_cells

set shift 0
dict for {inst point} $place {
  set shift [expr {max($shift, [distance [centre_of $inst] $point])}]
}
puts [format "eco: %d cells placed, at most %.2f um from their targets" [llength $added] [expr {$shift / double([um 1])}]]

# CLOCK AND SCAN
# Each new flop goes into a core chain after a nearby flop on an ungated
# core_clk leaf, and takes that flop's leaf and scan enable, so the shift
# step into it sees no skew. Within the splice radius the chain with the
# fewest new flops is taken, which keeps the chains even.
set front $::env(SCAN_FRONT_CHAIN)
set links {}
set chain_of {}
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  if {$k == $front} {
    continue
  }
  set flops [scan_chain_flops $block $k]
  foreach after [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[dict exists $core_leaves [pin_net $after CLK]]} {
      lappend links [list $after $next $k [centre_of $after]]
    }
  }
  dict set chain_of $k 0
}

# The pin on a flop's output that carries the chain on to the next flop,
# directly or through repeaters.
proc chain_load {net next} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $next && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[is_repeater $inst]} {
      set output [[repeater_output $inst] getNet]
      if {$output ne "NULL" && [chain_load $output $next] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

# Keys compare element by element.
proc ahead {key other} {
  foreach a $key b $other {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}

set radius [um $::env(ECO_SCAN_RADIUS)]
set used {}
set splices {}
foreach flop [lsort -command {apply {{a b} {expr {[lindex [centre_of $a] 0] - [lindex [centre_of $b] 0]}}}} $added_flops] {
  set point [centre_of $flop]
  set best ""
  foreach link $links {
    lassign $link after next k at
    if {[dict exists $used $after]} {
      continue
    }
    set gap [distance $at $point]
    set key [list [expr {$gap > $radius}] [expr {$gap > $radius ? 0 : [dict get $chain_of $k]}] $gap]
    if {$best eq "" || [ahead $key $best_key]} {
      set best $link
      set best_key $key
    }
  }
  lassign $best after next k at
  dict set used $after 1
  dict incr chain_of $k

  set link_net [pin_net $after QN]
  set load [chain_load $link_net $next]
  if {$load eq ""} {
    error "eco: chain $k does not pass from [$after getName] to [$next getName]"
  }
  $load disconnect
  $load connect [output_net $flop QN]
  [$flop findITerm SI] connect $link_net
  [$flop findITerm SE] connect [pin_net $after SE]
  [$flop findITerm CLK] connect [pin_net $after CLK]
  lappend splices [format "%-45s chain%-2d after %-55s on %s, %.1f um" [$flop getName] $k [$after getName] \
    [[pin_net $after CLK] getName] [expr {[distance $at $point] / double([um 1])}]]
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  set flops [scan_chain_flops $block $k]
  puts $listing "chain$k scan_in\[$k\] scan_out\[$k\] [join [lmap inst $flops {$inst getName}]]"
  puts [format "eco: chain%-2d %5d flops" $k [llength $flops]]
}
close $listing

# TIMING REPAIR
# Only the new logic may change, so every base cell and net is held. The
# repair sizes new cells and buffers new nets, and the legalizer places
# what it adds with the base locked again.
set base_insts {}
set base_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]]} {
    lappend base_insts [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [string match eco_* [$net getName]] == 0} {
    lappend base_nets [$net getName]
  }
}
set_dont_touch [get_cells $base_insts]
set_dont_touch [get_nets $base_nets]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_touch [get_cells $base_insts]
unset_dont_touch [get_nets $base_nets]

legalize_new_cells
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]]} {
    lappend repaired $inst
  }
}
puts "eco: [expr {[llength $repaired] - [llength $added]}] cells added by repair"
global_connect

# ROUTING
# Every net on a new cell loses its wires and is routed again, the clock
# leaves, scan links and tapped nets too.
set touched {}
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental

# The router can stop on a pin that it finds without access (DRT-1231), on
# a net that the ECO did not touch. That net loses its wires too and the
# route runs again.
for {set round 1} {1} {incr round} {
  if {![catch {
    detailed_route -output_drc [report_file eco_b.drc.rpt] \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
  } message]} {
    break
  }
  if {$round == 4 || ![regexp {DRT-1231.*Pin (\S+) does not have access point} $message -> pin_name]} {
    error $message
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
    error $message
  }
  odb::dbWire_destroy $wire
  puts "eco: pin $pin_name has no access, so [$net getName] is routed again"
}

# EXTRACTED TIMING
# Threshold swaps keep each cell's footprint and pins, so the routes stand.
# Where the new flops still miss setup on extracted wires, cells on their
# paths, base cells among them, move to a faster threshold voltage alone.
proc time_extracted {summary label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_5_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_eco.spef
  }
  foreach corner $::env(CORNERS) {
    puts $summary [format "%-6s %-5s setup wns %8.1f ps  hold wns %8.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

set summary [open [report_file eco_b.timing.txt] w]
time_extracted $summary routed
set_dont_touch [get_nets *]
repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
unset_dont_touch [get_nets *]
time_extracted $summary swapped
close $summary

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_checkpoint 5_5_mesh

# SUMMARY
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name]} {
    continue
  }
  lassign [dict get $base $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set summary [open [report_file eco_b.txt] w]
puts $summary "cells added [llength $repaired] ([llength $added] patch, [expr {[llength $repaired] - [llength $added]}] repair), flops added [llength $added_flops], base cells moved $moved, resized $resized"
puts $summary [join $splices \n]
close $summary
