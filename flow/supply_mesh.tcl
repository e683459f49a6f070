source [file join [file dirname [info script]] common.tcl]

read_checkpoint 5_4_fill 1
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# TOP MESH
# The pdn stage leaves one pair of M9 straps every 21.6 um and one pair of
# M8 straps every 10.8 um. Fed at points, M9 is too thin for that pitch, so
# after routing the mesh is filled in to one pair every 5.4 um on both
# layers. M8 and M9 carry no signals, so no cell or signal wire moves. The
# new straps copy the width and extent of the old ones, and their vias copy
# the via arrays that pdngen placed on the same crossings.
set mesh_pitch [ord::microns_to_dbu $::env(SUPPLY_MESH_PITCH)]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

proc strap_boxes {wire layer} {
  set boxes {}
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $layer} {
      continue
    }
    lappend boxes $box
  }
  return $boxes
}

# A via box whose cut joins the two layers, for copying onto new crossings.
proc via_between {wire bottom} {
  foreach box [$wire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getBlockVia]
    if {$via ne "NULL" && [$via getBottomLayer] eq $bottom} {
      return $via
    }
  }
  error "no via from [$bottom getName] on [[$wire getNet] getName]"
}

# Centres of the new lines between the first and last old ones.
proc new_centres {centres pitch} {
  set centres [lsort -integer -unique $centres]
  set added {}
  for {set centre [lindex $centres 0]} {$centre <= [lindex $centres end]} {incr centre $pitch} {
    if {$centre ni $centres} {
      lappend added $centre
    }
  }
  return $added
}

set added_m8 0
set added_m9 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  set via78 [via_between $wire $m7]
  set via89 [via_between $wire $m8]

  # old straps of this net
  set m9_boxes [strap_boxes $wire $m9]
  set m8_boxes [strap_boxes $wire $m8]
  set m7_boxes [strap_boxes $wire $m7]
  set m9_box [lindex $m9_boxes 0]
  set m8_box [lindex $m8_boxes 0]
  set m9_half [expr {([$m9_box xMax] - [$m9_box xMin]) / 2}]
  set m8_half [expr {([$m8_box yMax] - [$m8_box yMin]) / 2}]
  set m9_x [lmap box $m9_boxes {expr {([$box xMin] + [$box xMax]) / 2}}]
  set m8_y [lmap box $m8_boxes {expr {([$box yMin] + [$box yMax]) / 2}}]
  set m7_x [lmap box $m7_boxes {expr {([$box xMin] + [$box xMax]) / 2}}]

  # new M9 straps, also block pins
  set port [$net get1stBTerm]
  set new_m9 [new_centres $m9_x $mesh_pitch]
  foreach x $new_m9 {
    odb::dbSBox_create $wire $m9 [expr {$x - $m9_half}] [$m9_box yMin] [expr {$x + $m9_half}] [$m9_box yMax] STRIPE
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $m9 [expr {$x - $m9_half}] [$m9_box yMin] [expr {$x + $m9_half}] [$m9_box yMax]
    $pin setPlacementStatus FIRM
    incr added_m9
  }

  # new M8 straps
  set new_m8 [new_centres $m8_y $mesh_pitch]
  foreach y $new_m8 {
    odb::dbSBox_create $wire $m8 [$m8_box xMin] [expr {$y - $m8_half}] [$m8_box xMax] [expr {$y + $m8_half}] STRIPE
    incr added_m8
  }

  # vias on every crossing that has a new strap
  foreach y [concat $m8_y $new_m8] {
    set new_row [expr {$y in $new_m8}]
    foreach x [concat $m9_x $new_m9] {
      if {$new_row || $x in $new_m9} {
        odb::dbSBox_create $wire $via89 $x $y STRIPE
      }
    }
    if {$new_row} {
      foreach x $m7_x {
        odb::dbSBox_create $wire $via78 $x $y STRIPE
      }
    }
  }
}
puts "supply mesh: $added_m9 M9 and $added_m8 M8 straps added"

check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint 5_5_mesh
