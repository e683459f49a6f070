source [file join [file dirname [info script]] common.tcl]

read_checkpoint 3_2_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder gives the macros a tree of their own, clocked well ahead
# of the registers that talk to them. Their pins leave the clock net while
# the register tree is built and join its leaves afterwards.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set macro_pins {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -max_skew $::env(CTS_MAX_SKEW)

# MACROS ON THE REGISTER TREE
# Each macro gets a clock buffer of its own, fed from the net that feeds the
# nearest leaf buffer outside the lane clock gates. It stands level with the
# leaf buffers, so the macro is clocked with the registers around it. A
# macro clock pin loads 25 fF, too much to hang on a leaf itself.
proc is_stop {master} {
  expr {[$master isBlock] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]}
}
proc free_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]]} {
        set leaf 1
      } elseif {![is_stop $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaf_drivers {}
foreach net $clock_nets {
  foreach leaf [free_leaves $net] {
    set driver [driver_of $leaf]
    if {$driver ne "NULL"} {
      dict lappend leaf_drivers $net [list $driver {*}[centre [$driver getBBox]]]
    }
  }
}

set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUF)]
set macros {}
foreach pin $macro_pins {
  lassign $pin iterm root
  dict lappend macros [list [$iterm getInst] $root] $iterm
}
set index 0
dict for {key iterms} $macros {
  lassign $key inst root
  lassign [centre [[lindex $iterms 0] getBBox]] x y
  set best ""
  foreach candidate [dict get $leaf_drivers $root] {
    lassign $candidate driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [[lindex [lmap iterm [$best getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {set iterm} else continue
  }] 0] getNet]

  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    switch [[$term getMTerm] getIoType] {
      INPUT {$term connect $feed}
      OUTPUT {$term connect $net}
    }
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %-45s on %-28s beside %-28s %6.1f um away" [$inst getName] [$net getName] \
    [$best getName] [expr {$best_distance / double([um 1])}]]
  incr index
}
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_checkpoint 4_1_cts

# REPORTS
source [file join [file dirname [info script]] report.tcl]
report_cts -out_file [report_file 4_1_cts.tree.txt]
report_clocks 4_1_cts
