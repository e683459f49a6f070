# Reads a DEF for a picture and drops its supply wiring and pins in this
# session only, since they would hide the cells.
proc read_for_picture {def} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $def

  foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    if {[$net isSpecial]} {
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          odb::dbBPin_destroy $pin
        }
      }
    }
  }
}
