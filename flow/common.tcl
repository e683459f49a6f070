# LIBRARIES
# Slow and fast corners in one session, so that repair sees both.
proc load_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  set_thread_count $::env(NUM_CORES)
}

# CHECKPOINTS
# Behind the tree, the constraints are read with the tree marked as built,
# which puts the port delays against the registers' mean clock arrival.
proc read_checkpoint {name {tree_built 0}} {
  load_libraries
  read_db $::env(RESULTS_DIR)/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc write_checkpoint {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  write_scan_chains $::env(RESULTS_DIR)/$name.def
}

# SCAN CHAINS IN DEF
# The database holds no scan chains, so the section is traced from the SI
# nets into every DEF written after the stitch.
source [file join [file dirname [info script]] scan.tcl]

proc write_scan_chains {def} {
  set block [ord::get_db_block]
  set chains {}
  for {set k 0} {[$block findBTerm scan_in\[$k\]] ne "NULL"} {incr k} {
    set flops [scan_chain_flops $block $k]
    if {[llength $flops] == 0} {
      return
    }
    lappend chains $k $flops
  }

  set section "SCANCHAINS [expr {[llength $chains] / 2}] ;\n"
  foreach {k flops} $chains {
    append section "    - chain$k\n      + PARTITION chain$k\n      + START PIN scan_in\[$k\]\n      + ORDERED"
    foreach flop $flops {
      append section "\n        [$flop getName] ( IN SI ) ( OUT QN )"
    }
    append section "\n      + STOP PIN scan_out\[$k\] ;\n"
  }
  append section "END SCANCHAINS\n"

  set file [open $def]
  set text [read $file]
  close $file
  set end [string first "\nEND NETS\n" $text]
  set at [expr {$end + [string length "\nEND NETS\n"]}]
  set file [open $def w]
  puts -nonewline $file [string range $text 0 [expr {$at - 1}]]
  puts -nonewline $file $section
  puts -nonewline $file [string range $text $at end]
  close $file
}

proc um {value} {
  ord::microns_to_dbu $value
}

proc report_file {name} {
  return $::env(REPORTS_DIR)/$name
}
