# ----------------------------------------------------------------------
# corner_report.tcl
# Slack and clock arrival summaries per corner
# ----------------------------------------------------------------------

# Worst slack and total negative slack of both checks at each corner
proc report_corners {stage corners} {
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set line [format "%-12s %-5s" $stage $corner]
    foreach check {max min} {
      set worst [expr {[sta::worst_slack_scene $scene $check] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e9}]
      append line [format "  %s wns %7.3f tns %9.2f" [expr {$check eq "max" ? "setup" : "hold"}] $worst $total]
    }
    puts $line
    lappend lines $line
  }
  return [join $lines "\n"]
}

# Clock arrival at the registers that launch to an output port or capture
# from an input port. Clock, reset and scan pins are left out because
# every register hangs on them.
proc report_port_registers {clock} {
  set skipped {clk ring_clk rst_n ring_rst_n scan_en scan_mode scan_in* scan_out*}
  set inputs  {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set keep 1
    foreach pattern $skipped {
      if {[string match $pattern $name]} {
        set keep 0
      }
    }
    if {!$keep} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }

  # Path ends are freed by the next search, so each batch is read at once.
  set registers [dict create]
  foreach {side ports} [list to $inputs from $outputs] {
    if {$side eq "to"} {
      set ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
      set ends [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    }
    foreach end $ends {
      set path [$end path]
      if {$side eq "from"} {
        set path [$path start_path]
      }
      set inst [[$path pin] instance]
      if {$inst ne "" && $inst ne "NULL"} {
        dict set registers [get_full_name $inst] $inst
      }
    }
  }

  # Late arrival is the slow corner's, early arrival the fast corner's
  set late  {}
  set early {}
  dict for {name inst} $registers {
    set pin [$inst find_pin CLK]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    if {$clock ni [lmap item [get_property $pin clocks] {get_full_name $item}]} {
      continue
    }
    lappend late  [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} {
    error "report_port_registers: no port register on $clock"
  }

  set lines {}
  foreach {corner times} [list slow $late fast $early] {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set line [format "port registers %-8s %-5s %5d  insertion mean %.3f min %.3f max %.3f  spread %.3f  off mean %.3f" \
      $clock $corner [llength $times] $mean $low $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
    puts $line
    lappend lines $line
  }
  return [join $lines "\n"]
}

# Pins at or above the given share of their slew, capacitance or fanout
# limit at one corner, worst first. Thousands of drivers sit at exactly
# the fanout limit of 8 by design, so only those over it are listed.
proc report_near_limits {corner share {count 10000}} {
  set lines {}
  foreach check {max_slew max_capacitance max_fanout} {
    set_cmd_units -capacitance fF -time ps
    sta::redirect_string_begin
    report_check_types -$check -scenes $corner -max_count $count
    set text [sta::redirect_string_end]
    set_cmd_units -capacitance pF -time ns
    set near    {}
    set counted 0
    set over    0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)} $line -> pin limit value]} {
        continue
      }
      if {$limit <= 0 || $value < $share * $limit} {
        continue
      }
      incr counted
      if {$value > $limit} {
        incr over
      } elseif {$check eq "max_fanout"} {
        continue
      }
      lappend near [format "  %-64s %10.4g %10.4g  %5.1f%%" $pin $value $limit [expr {100.0 * $value / $limit}]]
    }
    lappend lines [format "near limits %-16s %-5s %5d pins at %d%% or more of the limit, %d over" \
      $check $corner $counted [expr {round(100 * $share)}] $over]
    lappend lines {*}$near
  }
  return [join $lines "\n"]
}
