# ----------------------------------------------------------------------
# scan_trace.tcl
# Netlist tracing for scan stitching and checks
# ----------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && [$master isCore] && [llength [signal_inputs $inst]] == 1}]
}

# Input port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *gcp* [[$inst getMaster] getName]]} {
      set net [pin_net $inst CLK]
    } elseif {[is_buffer $inst]} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return ""
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# Cell that drives a net, through buffers and inverters
proc logic_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}]
}

proc clock_domain {inst} {
  set net [pin_net $inst CLK]
  return [expr {$net eq "" ? "" : [source_port $net]}]
}

# A first synchronizer stage takes D from a flop of the other clock, or
# a constant while its reset comes straight from a reset pin
proc first_stage {inst} {
  set d_net [pin_net $inst D]
  if {$d_net eq ""} {
    return 0
  }
  set source [logic_driver $d_net]
  if {$source eq ""} {
    return 0
  }
  if {[is_scan_flop $source]} {
    return [expr {[clock_domain $source] ne [clock_domain $inst]}]
  }
  set reset_net [pin_net $inst RESET_B]
  if {[string match *tie* [[$source getMaster] getName]] && $reset_net ne ""} {
    return [expr {[source_port $reset_net] ne ""}]
  }
  return 0
}

# Flop whose D is the given flop's Q
proc second_stage {inst} {
  set q_net [pin_net $inst Q]
  if {$q_net eq ""} {
    return ""
  }
  foreach load [$q_net getITerms] {
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [is_scan_flop $next]} {
      return $next
    }
  }
  return ""
}

# Bus bit by name, written scan_in[0] or, where synthesis split the port
# into escaped scalars, scan_in\[0\]
proc find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}
