source [file join [file dirname [info script]] common.tcl]

read_checkpoint 2_1_floorplan
set block [ord::get_db_block]

# LOGIC AREA BY UNIT
# Flat synthesis names only the registers by their module, so each gate is
# counted with the first register whose input cone holds it.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^lane\[(\d+)\]\.([a-z_]+)} $name -> lane unit]} {
    return lane.$unit
  }
  if {[regexp {^([a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

set unit_area {}
set labels {}
set pending {}
foreach inst [$block getInsts] {
  set unit [unit_of [$inst getName]]
  if {$unit ne "" && ![[$inst getMaster] isBlock]} {
    dict set labels $inst $unit
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set next {}
  foreach inst $pending {
    set unit [dict get $labels $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {![dict exists $labels $source] && ![[$source getMaster] isBlock]} {
          dict set labels $source $unit
          lappend next $source
        }
      }
    }
  }
  set pending $next
}
dict for {inst unit} $labels {
  set master [$inst getMaster]
  dict incr unit_area $unit [expr {[$master getWidth] * [$master getHeight]}]
}
proc area_of {units} {
  set total 0.0
  foreach unit $units {
    if {[dict exists $::unit_area $unit]} {
      set total [expr {$total + [dict get $::unit_area $unit] / double([um 1])**2}]
    }
  }
  return $total
}

# COLUMNS
# West to east in every band: queue storage, the two maps, a channel for the
# map pins, lane a's value store, the expanders, lane b's value store, lane a's
# shadow, the reassemblers and egress FIFOs, lane b's shadow, and the crossbar
# column with its routing room. Logic columns share the free width by area.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double([um 1])}]
set core_y [expr {[$core yMin] / double([um 1])}]
set core_width [expr {[$core dx] / double([um 1])}]
set core_height [expr {[$core dy] / double([um 1])}]

proc masters_of {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}
proc size_of {name} {
  set master [[ord::get_db] findMaster $name]
  list [expr {[$master getWidth] / double([um 1])}] [expr {[$master getHeight] / double([um 1])}]
}
lassign [size_of fakeregfile_128x64] file_width file_height
lassign [size_of fakeram7_128x64] map_width map_height

set halo_pin $::env(MACRO_HALO_PIN)
set halo_back $::env(MACRO_HALO_BACK)
set halo_end $::env(MACRO_HALO_END)
set map_channel $::env(MAP_CHANNEL_WIDTH)
set routing_width $::env(CROSSBAR_ROUTING_WIDTH)

set columns {
  queue       {queue ingress sequencer_port sweep core_reset_sync}
  expanders   {lane.expander lane.clock_gate}
  reassembly  {lane.reassembler egress}
  crossbar    {crossbar return_path}
}
set fixed_width [expr {$map_width + 4 * $file_width + 5 * ($halo_pin + $halo_back) + $map_channel + $routing_width}]
set free_width [expr {$core_width - $fixed_width}]
set column_area 0.0
dict for {column units} $columns {
  set column_area [expr {$column_area + [area_of $units]}]
}
set summary [open [report_file macros.txt] w]
dict for {column units} $columns {
  dict set width $column [expr {$free_width * [area_of $units] / $column_area}]
  puts $summary [format "%-11s %8.1f um2 %6.1f um" $column [area_of $units] [dict get $width $column]]
}
dict set width crossbar [expr {[dict get $width crossbar] + $routing_width}]

# BANDS
# Bands of two lanes from the south, under a strip along the north edge for
# the register port. Each band is as tall as its share of the lanes, so an odd
# lane count leaves a half band at the top.
set lanes [llength [masters_of fakeram7_128x64]]
set strip_area [expr {[area_of {regs reg_reset_sync}] / ($::env(CORE_UTILIZATION) / 100.0)}]
set strip_height [expr {max(5.4, $strip_area / $core_width)}]
set lane_height [expr {($core_height - $strip_height) / $lanes}]
puts $summary [format "lane height %6.1f um, register strip %5.1f um" $lane_height $strip_height]

# PLACEMENT
# Snapping to 2.16 um in y keeps the M4 pins on tracks and the macro edges on
# rows, and 0.432 um in x keeps them on sites and M5 tracks.
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}
# A macro facing west has its pin squares centred on M5 tracks, so the router
# drops every pin's via onto one track along the edge and cannot close. It
# moves east by MACRO_WEST_PIN_SHIFT, which puts its pins off the tracks as
# those of a macro facing east are.
proc place {inst x y orientation} {
  set x [snap $x 0.432]
  set y [snap $y 2.16]
  if {$orientation eq "R0"} {
    set x [expr {$x + $::env(MACRO_WEST_PIN_SHIFT)}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts $::summary [format "%-40s %-3s %7.2f %7.2f" [$inst getName] $orientation $x $y]
}

# Each macro is found by its master and its unit's instance path.
proc lane_macro {master unit lane} {
  foreach inst [masters_of $master] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^lane\[(\d+)\]\.\w+\.(\w+)\.} $name -> found_lane found_unit]
        && $found_lane == $lane && $found_unit eq $unit} {
      return $inst
    }
  }
  error "no $unit macro in lane $lane"
}

set x_map [expr {$core_x + [dict get $width queue] + $halo_back}]
set x_store_a [expr {$x_map + $map_width + $halo_pin + $map_channel + $halo_back}]
set x_store_b [expr {$x_store_a + $file_width + $halo_pin + [dict get $width expanders] + $halo_pin}]
set x_shadow_a [expr {$x_store_b + $file_width + 2 * $halo_back}]
set x_shadow_b [expr {$x_shadow_a + $file_width + $halo_pin + [dict get $width reassembly] + $halo_pin}]

for {set lane 0} {$lane < $lanes} {incr lane} {
  set upper [expr {$lane % 2}]
  set first [expr {$lane - $upper}]
  set band_lanes [expr {min(2, $lanes - $first)}]
  set band_y [expr {$core_y + $first * $lane_height}]
  set band_height [expr {$band_lanes * $lane_height}]
  set file_y [expr {$band_y + ($band_height - $file_height) / 2}]

  # maps stacked, pins east towards the channel
  set map_gap [expr {($band_height - $band_lanes * $map_height) / $band_lanes}]
  set map_y [expr {$band_y + $map_gap / 2 + $upper * ($map_height + $map_gap)}]
  place [lane_macro fakeram7_128x64 boundary_map $lane] $x_map $map_y MY

  # Value stores and shadows are mirrored around their logic. A lane alone
  # in its band takes lane b's shadow slot, so its two macros face each other.
  if {$upper} {
    place [lane_macro fakeregfile_128x64 value_store $lane] $x_store_b $file_y R0
    place [lane_macro fakeregfile_128x64 shadow $lane] $x_shadow_b $file_y R0
  } elseif {$band_lanes == 1} {
    place [lane_macro fakeregfile_128x64 value_store $lane] $x_store_a $file_y MY
    place [lane_macro fakeregfile_128x64 shadow $lane] $x_shadow_b $file_y R0
  } else {
    place [lane_macro fakeregfile_128x64 value_store $lane] $x_store_a $file_y MY
    place [lane_macro fakeregfile_128x64 shadow $lane] $x_shadow_a $file_y MY
  }
}

# The overflow macro stands at the west middle, pins west towards the queue
# control and the ingress registers.
foreach inst [masters_of fakeregfile_128x64] {
  if {[unit_of [$inst getName]] eq "queue"} {
    set overflow $inst
  }
}
set x_overflow [expr {$x_map - 2 * $halo_back - $file_width}]
set y_overflow [expr {$core_y + ($core_height - $file_height) / 2}]
place $overflow $x_overflow $y_overflow R0
close $summary

write_checkpoint 2_2_macros
