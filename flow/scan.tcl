# FLOPS
# Spare flops stay off the chains until a metal-only change takes them.
proc is_scan_flop {inst} {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare* [$inst getName]]}
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# CLOCK DOMAINS
# Each flop takes the clock whose port reaches its CLK pin through buffers,
# inverters and clock gates.
proc scan_domains {block clock_ports} {
  set domain {}
  foreach clock_port $clock_ports {
    set pending [list [[$block findBTerm $clock_port] getNet]]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            dict set domain $inst $clock_port
          }
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
  }
  return $domain
}

# UNITS
# A synchronizer's two stages stay together, first stage then second, so
# that no chain ends on a first stage and the first stage drives nothing
# but its own second stage.
proc scan_units {block domain} {
  set flops_by_name {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict set flops_by_name [$inst getName] $inst
    }
  }
  set units {}
  set paired {}
  dict for {name inst} $flops_by_name {
    if {![dict exists $domain $inst]} {
      error "scan: flop $name is on no clock port"
    }
    if {[regexp {^(.*)\.first_stage(.*)$} $name -> prefix suffix]} {
      set second [dict get $flops_by_name $prefix.q$suffix]
      lappend units [list $inst $second]
      dict set paired $second 1
    }
  }
  dict for {name inst} $flops_by_name {
    if {![dict exists $paired $inst] && ![string match *.first_stage* $name]} {
      lappend units [list $inst]
    }
  }
  return $units
}

proc flops_in {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# Serpentine order: bands of the given height, west to east in even bands
# and east to west in odd ones, from the start edge towards the other.
proc serpentine {units band from_north} {
  set keyed {}
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    set row [expr {int($y / $band)}]
    if {$from_north} {
      set row [expr {-$row}]
    }
    set key [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $key $unit]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# CHAIN PINS
# The front end's chain has fixed scan pins, which the shift constraints put
# on reg_clk. The core chains take the other pins from west to east.
proc core_chain_indices {block chain_count front_index} {
  set pins {}
  for {set k 0} {$k < $chain_count} {incr k} {
    if {$k == $front_index} {
      continue
    }
    set x 0
    foreach port [list scan_in\[$k\] scan_out\[$k\]] {
      set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      incr x [expr {[$box xMin] / 2}]
    }
    lappend pins [list $k $x]
  }
  lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}
}

# WIRING
# The head is the net that feeds the first SI pin, and the tail is the
# port or pin that takes the last flop's output.
proc wire_chain {head flops tail} {
  set previous $head
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
  }
  if {[$tail getNet] ne "NULL"} {
    $tail disconnect
  }
  $tail connect $previous
}

# CHAINS IN THE DATABASE
# SI pins and output ports that a net reaches directly or through
# repeaters, such as hold buffers.
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend loads $iterm
        }
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

# Flops of chain k from scan_in[k] to scan_out[k], or nothing before the
# chains are stitched.
proc scan_chain_flops {block k} {
  set net [[$block findBTerm scan_in\[$k\]] getNet]
  set flops {}
  if {$net eq "NULL"} {
    return {}
  }
  while {$net ne "NULL"} {
    set next {}
    foreach load [scan_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$k\]"} {
          return $flops
        }
      } else {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] == 0 && [llength $flops] == 0} {
      return {}
    }
    if {[llength $next] != 1} {
      error "scan: chain $k has [llength $next] flops after [llength $flops]"
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  error "scan: chain $k ends after [llength $flops] flops without reaching scan_out\[$k\]"
}
