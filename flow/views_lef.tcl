read_db $::env(VIEWS_LAYOUT)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# The abstract is written here rather than by write_abstract_lef, whose
# obstructions cover the block's own pins and the implant layers.
proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc rect {box} {
  return "RECT [microns [lindex $box 0]] [microns [lindex $box 1]] [microns [lindex $box 2]] [microns [lindex $box 3]] ;"
}

# Area less the holes, as rectangles: cut into bands at every hole edge, the
# free spans taken in each band, and equal spans of adjacent bands merged.
proc free_area {area holes} {
  lassign $area left bottom right top
  set edges [list $bottom $top]
  set inside {}
  foreach hole $holes {
    set hole [list [expr {max([lindex $hole 0], $left)}] [expr {max([lindex $hole 1], $bottom)}] \
      [expr {min([lindex $hole 2], $right)}] [expr {min([lindex $hole 3], $top)}]]
    if {[lindex $hole 0] < [lindex $hole 2] && [lindex $hole 1] < [lindex $hole 3]} {
      lappend inside $hole
      lappend edges [lindex $hole 1] [lindex $hole 3]
    }
  }
  set edges [lsort -integer -unique $edges]

  set rects {}
  set open {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set cuts {}
    foreach hole $inside {
      if {[lindex $hole 1] <= $low && [lindex $hole 3] >= $high} {
        lappend cuts [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    set spans {}
    set x $left
    foreach cut [lsort -integer -index 0 $cuts] {
      if {[lindex $cut 0] > $x} {
        lappend spans [list $x [lindex $cut 0]]
      }
      set x [expr {max($x, [lindex $cut 1])}]
    }
    if {$x < $right} {
      lappend spans [list $x $right]
    }

    set still_open {}
    foreach span $spans {
      dict set still_open $span [expr {[dict exists $open $span] ? [dict get $open $span] : $low}]
    }
    dict for {span start} $open {
      if {![dict exists $still_open $span]} {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
      }
    }
    set open $still_open
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $top]
  }
  return $rects
}

# Pins lie on the die's edges. The layer is closed over the die less a strip
# along each edge that has pins, and each strip is closed between its pins.
proc obstruction {die holes} {
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] left bottom right top
  set depth [dict create west 0 east 0 south 0 north 0]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    if {$x0 == $left} {
      dict set depth west [expr {max([dict get $depth west], $x1 - $left)}]
    } elseif {$x1 == $right} {
      dict set depth east [expr {max([dict get $depth east], $right - $x0)}]
    } elseif {$y0 == $bottom} {
      dict set depth south [expr {max([dict get $depth south], $y1 - $bottom)}]
    } elseif {$y1 == $top} {
      dict set depth north [expr {max([dict get $depth north], $top - $y0)}]
    } else {
      return [free_area [list $left $bottom $right $top] $holes]
    }
  }
  dict with depth {
    set rects [list [list [expr {$left + $west}] [expr {$bottom + $south}] [expr {$right - $east}] [expr {$top - $north}]]]
    set strips [list [list $left $bottom [expr {$left + $west}] $top] [list [expr {$right - $east}] $bottom $right $top] \
      [list $left $bottom $right [expr {$bottom + $south}]] [list $left [expr {$top - $north}] $right $top]]
  }
  foreach strip $strips {
    if {[lindex $strip 0] < [lindex $strip 2] && [lindex $strip 1] < [lindex $strip 3]} {
      lappend rects {*}[free_area $strip $holes]
    }
  }
  return $rects
}

# PINS
set bterms {}
foreach bterm [$block getBTerms] {
  dict set bterms [$bterm getName] $bterm
}

set pins {}
set holes {}
foreach name [lsort -dictionary [dict keys $bterms]] {
  set bterm [dict get $bterms $name]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  append pins "  PIN $name\n"
  append pins "    DIRECTION [$bterm getIoType] ;\n"
  append pins "    USE [$bterm getSigType] ;\n"
  foreach bpin [$bterm getBPins] {
    append pins "    PORT\n"
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      append pins "      LAYER [$layer getName] ;\n        [rect $shape]\n"
      set space [$layer getSpacing]
      dict lappend holes [$layer getName] [list [expr {max([$box xMin] - $space, [$die xMin])}] \
        [expr {max([$box yMin] - $space, [$die yMin])}] [expr {min([$box xMax] + $space, [$die xMax])}] \
        [expr {min([$box yMax] + $space, [$die yMax])}]]
      if {$supply && [$layer getName] ne $::env(VIEWS_SUPPLY_LAYER)} {
        error "$name has a pin on [$layer getName]"
      }
    }
    append pins "    END\n"
  }
  append pins "  END $name\n"
}

# OBSTRUCTIONS
# Every metal layer below the supply pins is closed over the whole die but
# for a window around each signal pin. The supply layer is closed between
# its pins, so the chip's grid reaches the block only on them.
set obstructions "  OBS\n"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer $::env(VIEWS_SUPPLY_LAYER)] getRoutingLevel]} {
    continue
  }
  set layer_holes [expr {[dict exists $holes [$layer getName]] ? [dict get $holes [$layer getName]] : {}}]
  append obstructions "    LAYER [$layer getName] ;\n"
  foreach box [obstruction $die $layer_holes] {
    append obstructions "      [rect $box]\n"
  }
}
append obstructions "  END\n"

# ABSTRACT
set macro $::env(DESIGN_NAME)
set lef [open $::env(VIEWS_LEF) w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "UNITS\n  DATABASE MICRONS [$block getDefUnits] ;\nEND UNITS\n"
puts $lef "MACRO $macro"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $macro 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns [expr {[$die xMax] - [$die xMin]}]] BY [microns [expr {[$die yMax] - [$die yMin]}]] ;"
puts -nonewline $lef $pins
puts -nonewline $lef $obstructions
puts $lef "END $macro\n\nEND LIBRARY"
close $lef
puts "abstract: [llength [$block getBTerms]] pins, [dict size $holes] pin layers"
