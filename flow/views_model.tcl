# ----------------------------------------------------------------------
# views_model.tcl
# Liberty timing model of one corner and mode
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# One corner per session. With both corners loaded the fast model takes
# its clock-to-output arcs from the slow corner.
set modes  {func shift}
set corner [env_or CORNER ""]
set mode   [env_or MODE ""]
if {$corner ni [dict keys $corner_libs]} {
  error "views_model: CORNER must be one of [dict keys $corner_libs], not \"$corner\""
}
if {$mode ni $modes} {
  error "views_model: MODE must be one of $modes, not \"$mode\""
}

read_views $corner
read_db $build_dir/6_final.odb

set block     [ord::get_db_block]
set views_dir $build_dir/views
set spef_file $views_dir/${top}_$corner.spef
set sdc_file  $views_dir/$top.$mode.sdc
foreach view [list $spef_file $sdc_file] {
  if {![file exists $view]} {
    error "views_model: [file tail $view] is missing"
  }
}

proc read_text {path} {
  set input [open $path]
  set text  [read $input]
  close $input
  return $text
}

proc elapsed {start} {
  return [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# ----------------------------------------------------------------------
# Model constraints
# ----------------------------------------------------------------------

# The model is timed with the integration SDC less its port drivers and
# loads. A driving cell adds the driver's delay to every arc from an
# input (0.09 ns of clock insertion at the slow corner), and a load on an
# output is added on top of the model's own load axis.
set model_sdc $build_dir/views_model_${corner}_$mode.sdc
set kept {}
foreach line [split [read_text $sdc_file] \n] {
  if {![regexp {^(set_driving_cell|set_load) } $line]} {
    lappend kept $line
  }
}
set output [open $model_sdc w]
puts -nonewline $output [join $kept \n]
close $output

utl::teeStringBegin
read_sdc $model_sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $sdc_messages]} {
  error "views_model: [file tail $model_sdc] does not read clean"
}

read_spef $spef_file

# Block slack at the hand-off parasitics, without the port drivers and loads
set setup_slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold_slack  [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "views_model: $corner $mode block setup slack $setup_slack ns, hold slack $hold_slack ns"

# Port register insertion, late at the slow corner and early at the fast
# one, as the flow's stage reports give it. The report labels late
# arrival slow and early arrival fast whatever the session's corner, so
# only the line of this corner is kept.
if {$mode eq "func"} {
  source [file join [file dirname [info script]] corner_report.tcl]
  foreach clock {clk ring_clk} {
    utl::redirectStringBegin
    set report [report_port_registers $clock]
    utl::redirectStringEnd
    foreach line [split $report \n] {
      if {[lindex $line 3] eq $corner} {
        puts "views_model: $line"
      }
    }
  }
}

# ----------------------------------------------------------------------
# Derating of the input checks
# ----------------------------------------------------------------------

# write_timing_model leaves the session's derating out of every arc. The
# chip's own derating covers the clock-to-output arcs but never a setup
# or hold arc, so each input's checks are moved by what the derating
# costs its worst path inside the block. The input delay counts from a
# reference pin whose own arrival moves with the derating, and that part
# is taken off again.
set start [clock milliseconds]

set reference_pins [dict create]
set derates        {}
foreach line [split [read_text $model_sdc] \n] {
  if {[regexp {^set_input_delay .* -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} $line -> pin port]} {
    dict set reference_pins $port $pin
  } elseif {[regexp {^set_timing_derate } $line]} {
    lappend derates $line
  }
}
if {![llength $derates]} {
  error "views_model: [file tail $model_sdc] sets no derating"
}

proc input_slacks {reference_pins} {
  set slacks [dict create]
  dict for {port pin} $reference_pins {
    foreach {check property} {max arrival_max_rise min arrival_min_rise} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $check]
      if {[llength $ends]} {
        dict set slacks $port $check [list [get_property [lindex $ends 0] slack] \
          [get_property [get_pins $pin] $property]]
      }
    }
  }
  return $slacks
}

set derated [input_slacks $reference_pins]
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set plain   [input_slacks $reference_pins]
foreach line $derates {
  eval $line
}

set corrections [dict create]
dict for {port checks} $derated {
  dict for {check figures} $checks {
    lassign $figures derated_slack derated_reference
    lassign [dict get $plain $port $check] plain_slack plain_reference
    set shift [expr {$plain_slack - $derated_slack}]
    if {$check eq "max"} {
      set shift [expr {$shift - ($derated_reference - $plain_reference)}]
    } else {
      set shift [expr {$shift + ($derated_reference - $plain_reference)}]
    }
    dict set corrections $port $check [expr {max(0.0, $shift)}]
  }
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

set library_name ${top}_${mode}_$corner
set liberty_file $views_dir/$library_name.lib
file delete $liberty_file

write_timing_model -library_name $library_name -cell_name $top $liberty_file

# Every constraint value of a corrected pin's setup or hold arcs is moved
set lines     {}
set pin       ""
set check     ""
set moved     [dict create max 0 min 0]
set largest   [dict create max 0.0 min 0.0]
foreach line [split [read_text $liberty_file] \n] {
  if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
    set check ""
  } elseif {[regexp {^\s*timing_type : (setup|hold)_(rising|falling);$} $line -> type]} {
    set check [expr {$type eq "setup" ? "max" : "min"}]
    if {[dict exists $corrections $pin $check]} {
      dict incr moved $check
      dict set largest $check [expr {max([dict get $largest $check], [dict get $corrections $pin $check])}]
    }
  } elseif {$check ne "" && [dict exists $corrections $pin $check]
            && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set shift  [dict get $corrections $pin $check]
    set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
    set line   $head[join $values ,]$tail
  }
  lappend lines $line
}
set output [open $liberty_file w]
puts -nonewline $output [join $lines \n]
close $output
puts [format "views_model: %s %s derating added to %d setup and %d hold arcs, at most %.3f and %.3f ns" \
  $corner $mode [dict get $moved max] [dict get $moved min] [dict get $largest max] [dict get $largest min]]

# Timing model check
# Every signal port is a pin, every clock port has its insertion delay,
# and the model holds setup, hold and clock-to-output arcs.
set liberty [read_text $liberty_file]
set model_pins [lmap {- name} [regexp -all -inline {pin\("([^"]+)"\)} $liberty] {set name}]
set model_errors {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $model_pins} {
    lappend model_errors "pin [$bterm getName] missing"
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name  [get_full_name $source]
    set first [string first "pin(\"$name\")" $liberty]
    set next  [string first "pin(" $liberty [expr {$first + 1}]]
    if {$next < 0} {
      set next end
    }
    if {$first < 0 || [string first max_clock_tree_path [string range $liberty $first $next]] < 0} {
      lappend model_errors "clock pin $name has no insertion delay"
    }
  }
}
set arc_counts {}
foreach type {setup_rising hold_rising rising_edge} {
  set count [regexp -all "timing_type : $type;" $liberty]
  lappend arc_counts "$count $type"
  if {$count == 0} {
    lappend model_errors "no $type arc"
  }
}
if {[llength $model_errors]} {
  error "views_model: [file tail $liberty_file] fails its check\n[join [lrange $model_errors 0 19] \n]"
}
puts "views_model: $corner $mode timing model [llength $model_pins] pins, [join $arc_counts {, }], [elapsed $start]"

file delete $model_sdc
