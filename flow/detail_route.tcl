# ----------------------------------------------------------------------
# detail_route.tcl
# Detailed routing with antenna rounds, and its reports
# ----------------------------------------------------------------------

# Routes, then repairs and routes once more while check_antennas still
# finds a net, since wires that the router detoured can break the antenna
# rules again.
proc route_with_antenna_rounds {drc_report diode_cell} {
  detailed_route \
    -output_drc $drc_report \
    -verbose 1

  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas $diode_cell -iterations 1
    detailed_route \
      -output_drc $drc_report \
      -verbose 1
    incr rounds
  }
}

# Violations left in the router's report
proc router_violations {drc_report} {
  if {![file exists $drc_report]} {
    return 0
  }
  set input [open $drc_report]
  set count [regexp -all -line {^\s*violation type:} [read $input]]
  close $input
  return $count
}

# Extracts the loaded database with the kit's rules. The extractor
# rewrites every wire of the database and drops the router's patches, so
# it runs only after the last write_db of a session.
proc extract_spef {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
}

# Extracts, reads the result at each corner and writes the stage's summary
proc report_routed {stage spef summary summary_file drc_count} {
  extract_spef $spef
  read_corner_spefs $spef
  append summary "\n" [report_corners $stage {slow fast}]
  append summary "\n" [report_port_registers clk]
  append summary "\n" [report_port_registers ring_clk]
  append summary "\nrouter violations $drc_count"
  set output [open $summary_file w]
  puts $output $summary
  close $output
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary_file

  set output [open [regsub {_summary\.rpt$} $summary_file _limits.rpt] w]
  puts $output [report_near_limits slow 0.9]
  puts $output [report_near_limits fast 0.9]
  close $output
}
