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
proc read_checkpoint {name} {
  load_libraries
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc write_checkpoint {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

proc um {value} {
  ord::microns_to_dbu $value
}

proc report_file {name} {
  return $::env(REPORTS_DIR)/$name
}
