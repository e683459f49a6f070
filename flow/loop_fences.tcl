# The fences keep out every other cell, and the clock and repair buffers
# join none, so each fence holds its loop's cells at LOOP_FENCE_DENSITY and
# stands LOOP_FENCE_CHANNEL clear of a macro's pin-side halo, where the hold
# buffers of the macro's inputs go.
source [file join [file dirname [info script]] loops.tcl]

set block [ord::get_db_block]
set density $::env(LOOP_FENCE_DENSITY)
set channel $::env(LOOP_FENCE_CHANNEL)
set halo_pin $::env(MACRO_HALO_PIN)
set halo_back $::env(MACRO_HALO_BACK)
set halo_end $::env(MACRO_HALO_END)

proc area_of_cells {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double([um 1])**2}]
  }
  return $area
}

proc macro_box {pattern} {
  set found [insts_matching $::block $pattern]
  if {[llength $found] != 1} {
    error "loop fences: [llength $found] macros match $pattern"
  }
  set inst [lindex $found 0]
  list $inst [box_of $inst]
}

proc box_of {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double([um 1])}}
}

proc fence {name boxes cells} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  set room 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "fence %-8s %5d cells %6.1f um2 in %6.1f um2 %s" $name [llength $cells] \
    [area_of_cells $cells] $room [join [lmap box $boxes {format "(%.2f %.2f %.2f %.2f)" {*}$box}]]]
}

set loops [loop_definitions $block]

# SELECT LOOP
# Beside the overflow macro's back, in the gap between the boundary maps
# that its top edge faces, and over the queue column north of the macro. The word pins take
# the west edge alongside the macro, so the ingress keeps that strip.
lassign [macro_box {^queue\..*\.macro$}] overflow overflow_box
lassign $overflow_box ox0 oy0 ox1 oy1
set below {}
set above {}
foreach inst [insts_matching $block {^lane\[\d+\]\.expander\.boundary_map\.macro$}] {
  lassign [box_of $inst] mx0 my0 mx1 my1
  if {$my1 <= $oy1 && ($below eq "" || $my1 > [lindex $below 3])} {
    set below [list $mx0 $my0 $mx1 $my1]
  }
  if {$my0 >= $oy1 && ($above eq "" || $my0 < [lindex $above 1])} {
    set above [list $mx0 $my0 $mx1 $my1]
  }
}
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double([um 1])}]
set gap_bottom [expr {[lindex $below 3] + $halo_end}]
set gap_top [expr {[lindex $above 1] - $halo_end}]
set boxes [list \
  [list [expr {$ox1 + $halo_back}] $gap_bottom [lindex $above 2] $gap_top] \
  [list [expr {$core_x + $channel + $halo_pin}] [expr {$oy1 + $halo_end}] [expr {$ox1 + $halo_back}] $gap_top]]
fence select $boxes [loop_cells [insts_matching $block [lindex $loops 1]]]

# MERGE LOOPS
# Each lane's merge loop stands in a strip along its shadow's pin edge, as
# tall as its cells need and centred on the macro.
set width $::env(MERGE_FENCE_WIDTH)
foreach {loop closing feeders} [lrange $loops 3 end] {
  regexp {merge_(\d+)} $loop -> lane
  lassign [macro_box "^lane\\\[$lane\\\]\\.reassembler\\.shadow\\.macro\$"] shadow shadow_box
  lassign $shadow_box sx0 sy0 sx1 sy1
  set cells [loop_cells [insts_matching $block $closing]]
  set height [expr {[area_of_cells $cells] / $density / $width}]
  set y0 [expr {($sy0 + $sy1 - $height) / 2}]
  if {[$shadow getOrient] eq "MY"} {
    set x0 [expr {$sx1 + $halo_pin + $channel}]
  } else {
    set x0 [expr {$sx0 - $halo_pin - $channel - $width}]
  }
  fence $loop [list [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]] $cells
}
