# Behind the tree the chains are stitched again by clock leaf, so that
# neighbours in a chain share a leaf buffer and the shift path between them
# sees almost no skew. Chain lengths and scan pins stay as in the first
# stitch.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set front_index $::env(SCAN_FRONT_CHAIN)
set band [um $::env(SCAN_BAND_HEIGHT)]

# CHAIN ENDS
# The head is the net behind the scan_in port and its buffer. The tail is
# the scan_out port, or the input of the buffers that serve it alone.
proc chain_head {block k} {
  set net [[$block findBTerm scan_in\[$k\]] getNet]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        return $net
      }
      if {[is_repeater $inst]} {
        set next [[repeater_output $inst] getNet]
      }
    }
    if {$next eq "NULL"} {
      error "scan reorder: scan_in\[$k\] reaches no flop"
    }
    set net $next
  }
}

proc chain_tail {block k} {
  set tail [$block findBTerm scan_out\[$k\]]
  while {1} {
    set net [$tail getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan reorder: scan_out\[$k\] has no driver"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] || ![is_repeater $inst] || [load_count $net] != 1} {
      return $tail
    }
    set tail [repeater_input $inst]
  }
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

set heads {}
set tails {}
for {set k 0} {$k < $chain_count} {incr k} {
  dict set heads $k [chain_head $block $k]
  dict set tails $k [chain_tail $block $k]
}

# LEAVES
# Units are grouped by the net on their first flop's clock pin. Each leaf
# keeps its mean clock arrival at the fast corner for the crossings.
set domain [scan_domains $block $::env(SCAN_CLOCK_PORTS)]
set leaf_units {}
set leaf_domain {}
set arrival_sum {}
foreach unit [scan_units $block $domain] {
  set first [lindex $unit 0]
  set leaf [[[$first findITerm CLK] getNet] getName]
  dict lappend leaf_units $leaf $unit
  dict set leaf_domain $leaf [dict get $domain $first]
  set arrival [get_property [sta::find_pin [$first getName]/CLK] arrival_min_rise]
  if {[dict exists $arrival_sum $leaf]} {
    set arrival [expr {[dict get $arrival_sum $leaf] + $arrival}]
  }
  dict set arrival_sum $leaf $arrival
}
set leaf_arrival {}
dict for {leaf units} $leaf_units {
  dict set leaf_arrival $leaf [expr {[dict get $arrival_sum $leaf] / [llength $units]}]
}

# PIECES
# A piece is one leaf's units, or the part of them that falls into one
# chain. Pieces are cut into parts of equal flop count in the order given,
# and a piece that straddles a cut is split by the x of its units.
proc centre {units} {
  set sum_x 0
  set sum_y 0
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}]
}

proc split_even {pieces parts} {
  set items {}
  set total 0
  foreach piece $pieces {
    lassign $piece leaf units
    set by_x [lsort -integer -index 1 [lmap unit $units {list $unit [lindex [location [lindex $unit 0]] 0]}]]
    foreach item $by_x {
      lappend items [list $leaf [lindex $item 0]]
      incr total [llength [lindex $item 0]]
    }
  }
  set result {}
  set part {}
  set taken 0
  foreach item $items {
    lappend part $item
    incr taken [llength [lindex $item 1]]
    if {$taken >= round(double($total) * ([llength $result] + 1) / $parts)} {
      lappend result [regroup $part]
      set part {}
    }
  }
  if {[llength $part]} {
    lappend result [regroup $part]
  }
  return $result
}

proc regroup {items} {
  set pieces {}
  set leaf ""
  set units {}
  foreach item $items {
    if {[lindex $item 0] ne $leaf && [llength $units]} {
      lappend pieces [list $leaf $units]
      set units {}
    }
    set leaf [lindex $item 0]
    lappend units [lindex $item 1]
  }
  if {[llength $units]} {
    lappend pieces [list $leaf $units]
  }
  return $pieces
}

proc by_centre {pieces axis {order -increasing}} {
  set keyed [lmap piece $pieces {list $piece [lindex [centre [lindex $piece 1]] $axis]}]
  lmap item [lsort -integer $order -index 1 $keyed] {lindex $item 0}
}

# CHAINS
# Strips of equal flop count from west to east, one a chain, as in the
# first stitch. In each strip the chain runs south through the pieces of
# its west half and back north through those of its east half, a leaf at a
# time. Pieces whose centres fall in one step along the strip go from the
# latest clock to the earliest, so that a crossing between leaves launches
# late. The front end's flops on reg_clk form a strip of their own.
proc along_strip {pieces step from_north} {
  global leaf_arrival
  set keyed {}
  foreach piece $pieces {
    set row [expr {int([lindex [centre [lindex $piece 1]] 1] / $step)}]
    if {$from_north} {
      set row [expr {-$row}]
    }
    lappend keyed [list $piece $row [dict get $leaf_arrival [lindex $piece 0]]]
  }
  lmap item [lsort -integer -index 1 [lsort -real -decreasing -index 2 $keyed]] {lindex $item 0}
}

proc strip_order {strip step band} {
  lassign [split_even [by_centre $strip 0] 2] west east
  set order {}
  foreach piece [along_strip $west $step 1] {
    lappend order {*}[serpentine [lindex $piece 1] $band 1]
  }
  foreach piece [along_strip $east $step 0] {
    lappend order {*}[serpentine [lindex $piece 1] $band 0]
  }
  return $order
}

set core_pieces {}
set front_pieces {}
dict for {leaf units} $leaf_units {
  if {[dict get $leaf_domain $leaf] eq $::env(SCAN_FRONT_CLOCK)} {
    lappend front_pieces [list $leaf $units]
  } else {
    lappend core_pieces [list $leaf $units]
  }
}

set step [um $::env(SCAN_LEAF_STEP)]
set chains {}
set strips [split_even [by_centre $core_pieces 0] [expr {$chain_count - 1}]]
foreach k [core_chain_indices $block $chain_count $front_index] strip $strips {
  dict set chains $k [strip_order $strip $step $band]
}
dict set chains $front_index [strip_order $front_pieces $step $band]

# WIRING
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach k [lsort -integer [dict keys $chains]] {
  set flops [concat {*}[dict get $chains $k]]
  wire_chain [dict get $heads $k] $flops [dict get $tails $k]
  puts $listing "chain$k scan_in\[$k\] scan_out\[$k\] [join [lmap inst $flops {$inst getName}]]"

  set leaves 0
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous} {
      incr leaves
    }
    set previous $leaf
  }
  puts [format "scan reorder: chain%-2d %5d flops in %3d runs of one leaf" $k [llength $flops] $leaves]
}
close $listing

# Buffers that served only the old SI connections now drive nothing. Spare
# buffers drive nothing by design and stay.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [string match spare* [$inst getName]]} {
      continue
    }
    set net [[repeater_output $inst] getNet]
    if {$net ne "NULL" && [load_count $net] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "scan reorder: $removed buffers without loads removed"
