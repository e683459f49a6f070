source [file join [file dirname [info script]] picture.tcl]

# BASE CELLS
# Names of the placed cells of the routed base, fill and taps aside, read
# from its DEF, so that the picture can pick out what the ECO added.
set base {}
set file [open $::env(ECO_START)/6_final.def]
set inside 0
while {[gets $file line] >= 0} {
  if {[string match COMPONENTS* $line]} {
    set inside 1
  } elseif {[string match {END COMPONENTS*} $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    dict set base $name 1
  }
}
close $file

# PICTURE
read_for_picture $::env(RESULTS_DIR)/6_final.def
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $base [$inst getName]] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  }
  gui::highlight_inst [$inst getName] 0
  incr added
}
puts "picture: $added cells added by the ECO"

# Wires and fill would hide the cells, so only the cells are drawn.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -resolution 0.2 -area $area $::env(RESULTS_DIR)/$::env(IMAGE_NAME)_full.png
