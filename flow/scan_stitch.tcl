# Chains are stitched by location once the cells have their first places.
# Each SDFH flop passes QN to the next flop's SI, so the shifted data inverts
# at every flop along a chain.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# CLOCK DOMAINS
# Each flop takes the clock whose port reaches its CLK pin through buffers,
# inverters and clock gates.
set domain {}
foreach clock_port $::env(SCAN_CLOCK_PORTS) {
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

# UNITS
# A synchronizer's two stages stay together, first stage then second, so
# that no chain ends on a first stage and the first stage drives nothing
# but its own second stage.
set units {}
set unit_domain {}
set flops_by_name {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set flops_by_name [$inst getName] $inst
  }
}
set paired {}
dict for {name inst} $flops_by_name {
  if {![dict exists $domain $inst]} {
    error "scan stitch: flop $name is on no clock port"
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

proc flops_in {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# CHAINS
# The register front end on reg_clk gets a chain of its own. The core_clk
# flops are cut into vertical strips of equal flop count, one a chain. Each
# strip runs south along its west half and back north along its east half,
# so that both ends lie at the north edge beside the scan pins.
set band [um $::env(SCAN_BAND_HEIGHT)]
set core_units {}
set front_units {}
foreach unit $units {
  if {[dict get $domain [lindex $unit 0]] eq $::env(SCAN_FRONT_CLOCK)} {
    lappend front_units $unit
  } else {
    lappend core_units $unit
  }
}

set core_chains [expr {$chain_count - 1}]
set by_x [lsort -integer -index 1 [lmap unit $core_units {list $unit [lindex [location [lindex $unit 0]] 0]}]]
set total [flops_in $core_units]
set strips {}
set strip {}
set taken 0
foreach item $by_x {
  set unit [lindex $item 0]
  lappend strip $unit
  incr taken [llength $unit]
  if {$taken >= round(double($total) * ([llength $strips] + 1) / $core_chains)} {
    lappend strips $strip
    set strip {}
  }
}
if {[llength $strip]} {
  lappend strips $strip
}

set orders {}
foreach strip $strips {
  set west {}
  set east {}
  set half_count [expr {[flops_in $strip] / 2}]
  set count 0
  foreach unit $strip {
    if {$count < $half_count} {
      lappend west $unit
    } else {
      lappend east $unit
    }
    incr count [llength $unit]
  }
  set west [serpentine $west $band 1]
  set east [serpentine $east $band 0]
  lappend orders [concat $west $east]
}

# The front end's chain has fixed scan pins, which the shift constraints put
# on reg_clk. The core chains take the other pins from west to east.
set front_index $::env(SCAN_FRONT_CHAIN)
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
set core_indices [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]

set chains {}
foreach k $core_indices order $orders {
  dict set chains $k $order
}
dict set chains $front_index [serpentine $front_units $band 1]

# WIRING
# scan_out is tied low by the netlist. The tie net keeps its other loads and
# each port moves to its chain's last flop.
set tie_net [[$block findBTerm scan_out\[0\]] getNet]
for {set k 0} {$k < $chain_count} {incr k} {
  [$block findBTerm scan_out\[$k\]] disconnect
}
if {[$tie_net getName] eq "scan_out\[0\]"} {
  $tie_net rename scan_tie_low
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach k [lsort -integer [dict keys $chains]] {
  set flops [concat {*}[dict get $chains $k]]
  set previous [[$block findBTerm scan_in\[$k\]] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  [$block findBTerm scan_out\[$k\]] connect $previous
  puts $listing "chain$k scan_in\[$k\] scan_out\[$k\] [join [lmap inst $flops {$inst getName}]]"
  puts [format "scan stitch: chain%-2d %5d flops on %s" $k [llength $flops] \
    [dict get $domain [lindex $flops 0]]]
}
close $listing
