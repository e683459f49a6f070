namespace eval spares {
  # CLUSTER CELLS
  variable recipe {
    flop  SDFHx1_ASAP7_75t_L
    xor   XOR2x1_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L
    nand1 NAND2x1_ASAP7_75t_L
    nor0  NOR2x1_ASAP7_75t_L
    nor1  NOR2x1_ASAP7_75t_L
    ao    AO21x1_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    inv0  INVx1_ASAP7_75t_L
    inv1  INVx1_ASAP7_75t_L
    inv2  INVx1_ASAP7_75t_L
    tie   TIELOx1_ASAP7_75t_L
  }

  # INTERVALS
  proc subtract {intervals low high} {
    set left {}
    foreach interval $intervals {
      lassign $interval x0 x1
      if {$x1 <= $low || $x0 >= $high} {
        lappend left $interval
        continue
      }
      if {$x0 < $low} {
        lappend left [list $x0 $low]
      }
      if {$x1 > $high} {
        lappend left [list $high $x1]
      }
    }
    return $left
  }

  proc intersect {first second} {
    set common {}
    foreach a $first {
      foreach b $second {
        set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
        set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$x1 > $x0} {
          lappend common [list $x0 $x1]
        }
      }
    }
    return $common
  }

  proc merge {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval x0 x1
      if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
      } else {
        lappend merged $interval
      }
    }
    return $merged
  }

  # FOOTPRINT
  # Widest cells first, each into the lower row while it fits, in two rows
  # as narrow as the cells allow.
  proc footprint {site_width} {
    variable recipe
    variable layout
    variable span
    set cells {}
    set total 0
    foreach {role name} $recipe {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        error "spares: master $name is in no LEF read"
      }
      lappend cells [list $role $master [$master getWidth]]
      incr total [$master getWidth]
    }
    set cells [lsort -integer -decreasing -index 2 $cells]

    set width [expr {int(ceil($total / 2.0 / $site_width)) * $site_width}]
    while {1} {
      set used {0 0}
      set layout {}
      foreach cell $cells {
        lassign $cell role master cell_width
        set tier [expr {[lindex $used 0] + $cell_width <= $width ? 0 : 1}]
        lappend layout [list $role $master $tier [lindex $used $tier]]
        lset used $tier [expr {[lindex $used $tier] + $cell_width}]
      }
      if {[lindex $used 1] <= $width} {
        set span [expr {max([lindex $used 0], [lindex $used 1])}]
        return
      }
      incr width $site_width
    }
  }

  # ROWS
  # Lines count rows up from the core edge. The free intervals of a line
  # leave out taps, macros and every cell placed so far.
  proc read_rows {block} {
    variable core_x
    variable core_y
    variable site_width
    variable row_height
    variable free {}
    variable orients {}
    variable open {}
    foreach row [$block getRows] {
      lassign [$row getOrigin] x y
      if {($x - $core_x) % $site_width || ($y - $core_y) % $row_height} {
        error "spares: row [$row getName] is off the site grid"
      }
      set line [expr {($y - $core_y) / $row_height}]
      set box [$row getBBox]
      set interval [list [$box xMin] [$box xMax]]
      dict lappend free $line $interval
      dict set orients $line [$row getOrient]
      dict lappend open $line $interval
      dict lappend open [expr {$line + 1}] $interval
    }
    dict for {line intervals} $free {
      dict set free $line [merge $intervals]
    }
    dict for {edge intervals} $open {
      dict set open $edge [merge $intervals]
    }

    foreach inst [$block getInsts] {
      if {[$inst isPlaced]} {
        set box [$inst getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  proc take {x0 y0 x1 y1} {
    variable free
    variable core_y
    variable row_height
    for {set line [expr {($y0 - $core_y) / $row_height}]} {$core_y + $line * $row_height < $y1} {incr line} {
      if {[dict exists $free $line]} {
        dict set free $line [subtract [dict get $free $line] $x0 $x1]
      }
    }
  }

  # COVERAGE
  # Each boundary between rows, the outer edges included, keeps the parts
  # of its rows that no cluster reaches yet.
  proc cover {x y} {
    variable open
    variable reach
    variable core_y
    variable row_height
    dict for {edge intervals} $open {
      set offset [expr {abs($core_y + $edge * $row_height - $y)}]
      if {$offset > $reach} {
        continue
      }
      set half [expr {int(sqrt(double($reach) ** 2 - double($offset) ** 2))}]
      dict set open $edge [subtract $intervals [expr {$x - $half}] [expr {$x + $half}]]
    }
  }

  proc nearest_centre {x y} {
    variable centres
    set best 1e18
    foreach centre $centres {
      lassign $centre cx cy
      set best [expr {min($best, hypot($cx - $x, $cy - $y))}]
    }
    return $best
  }

  # Rounding leaves gaps of a nanometre or two where two reaches meet, so
  # those count as covered.
  proc farthest_open_point {} {
    variable open
    variable reach
    variable core_y
    variable row_height
    set worst {}
    set worst_distance -1
    dict for {edge intervals} $open {
      set y [expr {$core_y + $edge * $row_height}]
      foreach interval $intervals {
        lassign $interval x0 x1
        foreach x [list $x0 [expr {($x0 + $x1) / 2}] $x1] {
          set distance [nearest_centre $x $y]
          if {$distance > $reach + 2 && $distance > $worst_distance} {
            set worst_distance $distance
            set worst [list $x $y]
          }
        }
      }
    }
    return $worst
  }

  # SPOTS
  # A cluster stands on two neighbouring lines, its centre on the boundary
  # between them and its left edge on the site grid.
  proc nearest_spot {x y} {
    variable free
    variable span
    variable core_x
    variable core_y
    variable row_height
    variable site_width
    set best {}
    set best_distance 1e18
    dict for {line intervals} $free {
      set upper [expr {$line + 1}]
      if {![dict exists $free $upper]} {
        continue
      }
      set centre_y [expr {$core_y + $upper * $row_height}]
      if {abs($centre_y - $y) >= $best_distance} {
        continue
      }
      foreach interval [intersect $intervals [dict get $free $upper]] {
        lassign $interval x0 x1
        set low [expr {$core_x + ($x0 - $core_x + $site_width - 1) / $site_width * $site_width}]
        set high [expr {$core_x + ($x1 - $span - $core_x) / $site_width * $site_width}]
        if {$high < $low} {
          continue
        }
        set left [expr {$core_x + round(($x - $span / 2.0 - $core_x) / $site_width) * $site_width}]
        set left [expr {min(max($left, $low), $high)}]
        set distance [expr {hypot($left + $span / 2.0 - $x, $centre_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $left $line [expr {$left + $span / 2.0}] $centre_y]
        }
      }
    }
    return $best
  }

  proc reserve {left line} {
    variable span
    variable core_y
    variable row_height
    variable spots
    variable centres
    take $left [expr {$core_y + $line * $row_height}] [expr {$left + $span}] [expr {$core_y + ($line + 2) * $row_height}]
    set centre [list [expr {$left + $span / 2.0}] [expr {$core_y + ($line + 1) * $row_height}]]
    lappend spots [list $left $line]
    lappend centres $centre
    cover {*}$centre
  }

  # CLUSTERS
  # Every input is tied low by the cluster's own tie cell, and every output
  # but the tie's is left open.
  proc build {block index left line} {
    variable layout
    variable orients
    variable core_y
    variable row_height
    set net [odb::dbNet_create $block spare_${index}_low]
    set names [list [$net getName]]
    foreach item $layout {
      lassign $item role master tier offset
      set inst [odb::dbInst_create $block $master spare_${index}_$role]
      lappend names [$inst getName]
      set row_line [expr {$line + $tier}]
      $inst setOrient [dict get $orients $row_line]
      $inst setLocation [expr {$left + $offset}] [expr {$core_y + $row_line * $row_height}]
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT" || $role eq "tie"} {
          $iterm connect $net
        }
      }
    }
    return $names
  }

  proc insert {pitch_um reach_um} {
    variable reach [um $reach_um]
    variable core_x
    variable core_y
    variable site_width
    variable row_height
    variable span
    variable layout
    variable centres {}
    variable spots {}
    set pitch [um $pitch_um]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_x [$core xMin]
    set core_y [$core yMin]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    footprint $site_width
    read_rows $block

    # GRID
    # The points stand a pitch apart and centred on the core. Points on free
    # rows go first, then those that a macro or its halo pushes aside, which
    # are dropped when their spot lies within half a pitch of a cluster.
    set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
    set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
    set start_x [expr {$core_x + ([$core dx] - ($columns - 1) * $pitch) / 2.0}]
    set start_y [expr {$core_y + ([$core dy] - ($lines - 1) * $pitch) / 2.0}]
    set points {}
    for {set j 0} {$j < $lines} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$start_x + $i * $pitch}]
        set y [expr {$start_y + $j * $pitch}]
        set spot [nearest_spot $x $y]
        if {$spot eq ""} {
          error "spares: no two free rows hold a cluster of [expr {$span / double([um 1])}] um"
        }
        lassign $spot left line cx cy
        lappend points [list $x $y [expr {hypot($cx - $x, $cy - $y)}]]
      }
    }

    set on_grid 0
    set dropped 0
    set largest_move 0.0
    foreach point [lsort -real -index 2 $points] {
      lassign $point x y
      lassign [nearest_spot $x $y] left line cx cy
      if {[nearest_centre $cx $cy] < $pitch / 2.0} {
        incr dropped
        continue
      }
      reserve $left $line
      incr on_grid
      set largest_move [expr {max($largest_move, hypot($cx - $x, $cy - $y))}]
    }

    # REACH
    # Row area that no cluster reaches yet gets one more cluster, at the spot
    # nearest to the point farthest from every cluster.
    set added 0
    while {[llength [set point [farthest_open_point]]]} {
      lassign $point x y
      set spot [nearest_spot $x $y]
      lassign $spot left line cx cy
      if {$spot eq "" || hypot($cx - $x, $cy - $y) > $reach} {
        error [format "spares: no room for a cluster within %.1f um of (%.2f, %.2f)" \
          $reach_um [expr {$x / double([um 1])}] [expr {$y / double([um 1])}]]
      }
      reserve $left $line
      incr added
    }

    # INSTANCES
    # Clusters are numbered by line from the south, then from the west.
    set names {}
    set index 0
    foreach spot [lsort -integer -index 1 [lsort -integer -index 0 $spots]] {
      lappend names {*}[build $block $index {*}$spot]
      incr index
    }

    # Placement and repair size, remove or rebuild cells put in by hand
    # unless they are marked.
    set_dont_touch $names
    global_connect

    puts [format "spares: %d clusters of %d cells, %d from the grid (%d points dropped), %d added for reach" \
      [llength $spots] [llength $layout] $on_grid $dropped $added]
    puts [format "spares: footprint %.3f x %.2f um, pitch %.1f um, reach %.1f um, largest move from the grid %.2f um" \
      [expr {$span / double([um 1])}] [expr {2 * $row_height / double([um 1])}] $pitch_um $reach_um \
      [expr {$largest_move / [um 1]}]]
  }
}

spares::insert $::env(SPARE_PITCH) $::env(SPARE_REACH)
