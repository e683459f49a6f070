# STAGE REPORT
proc report_stage {name} {
  set block [ord::get_db_block]
  set summary [open [report_file $name.txt] w]

  # slack by corner
  foreach corner $::env(CORNERS) {
    puts $summary [format "%-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }

  # cells
  set cells 0
  set slvt 0
  set flops 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match SDFH* [$master getName]]} {
      incr flops
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double([um 1])**2}]
  }
  puts $summary [format "cells %d, scan flops %d, SLVT %d (%.1f %%), cell area %.1f um2" \
    $cells $flops $slvt [expr {100.0 * $slvt / $cells}] $area]
  puts $summary [report_design_area_string]
  close $summary

  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -corner slow
  }
  set out [open [report_file $name.endpoints.txt] w]
  puts $out $paths
  close $out

  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint \
      -fields {fanout cap slew} -digits 1 -corner slow
  }
  set out [open [report_file $name.paths.txt] w]
  puts $out $paths
  close $out

  with_output_to_variable paths {
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -corner fast
  }
  set out [open [report_file $name.hold.txt] w]
  puts $out $paths
  close $out
}

proc report_design_area_string {} {
  with_output_to_variable text { report_design_area }
  string trim $text
}

# CLOCK REPORT
proc report_clocks {name} {
  set out [open [report_file $name.clocks.txt] w]
  foreach corner $::env(CORNERS) {
    puts $out "corner $corner"
    with_output_to_variable text { report_clock_latency -corner $corner -digits 1 }
    puts $out $text
    with_output_to_variable text { report_clock_skew -setup -corner $corner -digits 1 }
    puts $out $text
    with_output_to_variable text { report_clock_skew -hold -corner $corner -digits 1 }
    puts $out $text
  }
  close $out
}
