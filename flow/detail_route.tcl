# ----------------------------------------------------------------------
# detail_route.tcl
# Detailed routing with antenna rounds, and its reports
# ----------------------------------------------------------------------

# Names of the nets that check_antennas finds over a ratio, from its
# report file, which lists each such net on a line "Net: NAME"
proc antenna_nets {report} {
  set count [check_antennas -report_file $report]
  set names {}
  if {$count > 0} {
    set input [open $report]
    set names [regexp -all -inline -line {^Net: (\S+)$} [read $input]]
    close $input
    set names [lmap {- name} $names {set name}]
    if {[llength $names] != $count} {
      error "antenna_nets: check_antennas found $count nets, $report names [llength $names]"
    }
  }
  return $names
}

# Routes, then repairs and routes once more while check_antennas still
# finds a net, since wires that the router detoured can break the antenna
# rules again. The router joins a new diode to its net wherever the net
# is nearest: in run r18 one net got a diode in each of three rounds, all
# joined where they protected no gate, and its ratio stayed at 244. A net
# that is still over a ratio after a round with its diode therefore loses
# its wire, and the router routes it anew with its diodes as pins. Each
# such net must have a wire again afterwards. Returns the number of nets
# still over a ratio.
proc route_with_antenna_rounds {drc_report diode_cell {limit 5}} {
  detailed_route \
    -output_drc $drc_report \
    -verbose 1

  set block   [ord::get_db_block]
  set report  [file rootname $drc_report]_antenna_round.rpt
  set repaired {}
  set nets    [antenna_nets $report]
  for {set round 1} {[llength $nets] && $round <= $limit} {incr round} {
    repair_antennas $diode_cell -iterations 1
    set rerouted {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$name in $repaired && $net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted $net
      }
    }
    puts [format "antenna round %d: %d nets over a ratio, %d of them routed anew" \
      $round [llength $nets] [llength $rerouted]]
    lappend repaired {*}$nets
    detailed_route \
      -output_drc $drc_report \
      -verbose 1
    foreach net $rerouted {
      if {[$net getWire] eq "NULL"} {
        error "antenna round $round: [$net getName] left without a wire"
      }
    }
    set nets [antenna_nets $report]
  }
  puts [format "antenna rounds: %d nets over a ratio after %d rounds" [llength $nets] [expr {$round - 1}]]
  return [llength $nets]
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
