# Chains are stitched by location once the cells have their first places,
# and ordered again by clock leaf behind the tree (scan_reorder.tcl). Each
# SDFH flop passes QN to the next flop's SI, so the shifted data inverts at
# every flop along a chain.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set domain [scan_domains $block $::env(SCAN_CLOCK_PORTS)]
set units [scan_units $block $domain]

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

set front_index $::env(SCAN_FRONT_CHAIN)
set chains {}
foreach k [core_chain_indices $block $chain_count $front_index] order $orders {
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

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach k [lsort -integer [dict keys $chains]] {
  set flops [concat {*}[dict get $chains $k]]
  wire_chain [[$block findBTerm scan_in\[$k\]] getNet] $flops [$block findBTerm scan_out\[$k\]]
  puts $listing "chain$k scan_in\[$k\] scan_out\[$k\] [join [lmap inst $flops {$inst getName}]]"
  puts [format "scan stitch: chain%-2d %5d flops on %s" $k [llength $flops] \
    [dict get $domain [lindex $flops 0]]]
}
close $listing
