# ----------------------------------------------------------------------
# read_views.tcl
# Chip-level read of the hand-off views
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] ../../flow/settings.tcl]

set modes     {func shift}
set corner    [env_or CORNER ""]
set mode      [env_or MODE ""]
set views_dir [env_or VIEWS_DIR $build_dir/views]
set out_dir   [env_or OUT_DIR $root_dir/build/readviews]
set plant     [env_or PLANT ""]
if {$corner ni [dict keys $corner_libs]} {
  error "read_views: CORNER must be one of [dict keys $corner_libs], not \"$corner\""
}
if {$mode ni $modes} {
  error "read_views: MODE must be one of $modes, not \"$mode\""
}
if {$plant ni {"" unconstrained}} {
  error "read_views: unknown plant \"$plant\""
}
file mkdir $out_dir

proc read_text {path} {
  set input [open $path]
  set text  [read $input]
  close $input
  return $text
}

# ----------------------------------------------------------------------
# Views present
# ----------------------------------------------------------------------

# Each view is named with a mark of its own format. GDS, netlist, SPEF
# and SDC are only looked at here, and only the LEF and Liberty are read
# into the session.
set views [dict create \
  $top.gds [list binary "\x00\x06\x00\x02"] \
  $top.lef [list text "MACRO $top"] \
  $top.v   [list text "module $top"]]
foreach each_mode $modes {
  dict set views $top.$each_mode.sdc [list text "create_clock -name clk "]
}
foreach each_corner [dict keys $corner_libs] {
  dict set views ${top}_$each_corner.spef [list text "*DESIGN \"$top\""]
  foreach each_mode $modes {
    dict set views ${top}_${each_mode}_$each_corner.lib [list text "cell (\"$top\")"]
  }
}

set view_errors {}
dict for {name check} $views {
  lassign $check kind mark
  set path $views_dir/$name
  if {![file exists $path] || [file size $path] == 0} {
    lappend view_errors "$name is missing"
    continue
  }
  set input [open $path]
  if {$kind eq "binary"} {
    fconfigure $input -translation binary
  }
  set head [read $input 65536]
  close $input
  if {$kind eq "binary"} {
    set marked [string equal -length 4 $head $mark]
  } else {
    set marked [expr {[string first $mark $head] >= 0}]
  }
  if {!$marked} {
    lappend view_errors "$name does not begin as a [file extension $name] file of $top"
  }
}
if {[llength $view_errors]} {
  error "read_views: views of $views_dir fail\n[join $view_errors \n]"
}
puts "read_views: [dict size $views] views present in $views_dir"

# ----------------------------------------------------------------------
# Chip session
# ----------------------------------------------------------------------

set model_file $views_dir/${top}_${mode}_$corner.lib

# The plant drops the timing arcs of the first input on the checked path
# from a copy of the model, so that the path is left unconstrained.
set planted_pin [dict get {func p0_rx_data[0] shift scan_in[1]} $mode]
if {$plant eq "unconstrained"} {
  set liberty [read_text $model_file]
  set first   [string first "pin(\"$planted_pin\")" $liberty]
  if {$first < 0} {
    error "read_views: no pin $planted_pin in [file tail $model_file]"
  }
  set depth 0
  set kept  [string range $liberty 0 $first-1]
  set index $first
  set cut   0
  while {$index < [string length $liberty]} {
    if {[regexp -start $index -indices {\A\s*timing\(\)\s*\{} $liberty group] && $depth == 1} {
      set level 0
      for {set scan [lindex $group 1]} {$scan < [string length $liberty]} {incr scan} {
        set char [string index $liberty $scan]
        if {$char eq "\{"} {
          incr level
        } elseif {$char eq "\}"} {
          incr level -1
          if {$level == 0} {
            break
          }
        }
      }
      set index [expr {$scan + 1}]
      incr cut
      continue
    }
    set char [string index $liberty $index]
    append kept $char
    incr index
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  append kept [string range $liberty $index end]
  set model_file $out_dir/${top}_${mode}_${corner}_planted.lib
  set output [open $model_file w]
  puts -nonewline $output $kept
  close $output
  puts "read_views: plant removed $cut arcs of $planted_pin"
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $views_dir/$top.lef
read_liberty [lindex [dict get $corner_libs $corner] 0]
read_liberty $model_file
read_verilog [file join [file dirname [info script]] chip_top.v]
link_design chip_top

# Abstract against model
# Both views must name the same pins. The model lists the supply pins as
# plain inputs without arcs.
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "read_views: $top.lef defines no macro $top"
}
set lef_pins [lmap mterm [$master getMTerms] {$mterm getName}]
set model_pins {}
foreach port [get_lib_pins ${top}_${mode}_$corner/$top/*] {
  if {![$port is_bus]} {
    lappend model_pins [get_property $port name]
  }
}
set only_lef   {}
set only_model {}
foreach pin $lef_pins {
  if {$pin ni $model_pins} {
    lappend only_lef $pin
  }
}
foreach pin $model_pins {
  if {$pin ni $lef_pins} {
    lappend only_model $pin
  }
}
if {[llength $only_lef] || [llength $only_model] || ![llength $lef_pins]} {
  error "read_views: abstract and model differ, [llength $only_lef] pins only in the LEF\
    ([lrange $only_lef 0 9]), [llength $only_model] only in the model ([lrange $only_model 0 9])"
}
puts "read_views: abstract [$master getName] [expr {[$master getWidth] / 1000.0}] x\
  [expr {[$master getHeight] / 1000.0}] um, [llength $lef_pins] pins, all in the model"

# ----------------------------------------------------------------------
# Chip constraints
# ----------------------------------------------------------------------

# The chip's own clocks, uncertainty and derating, which the model leaves
# out. Its registers are balanced to the block's insertion, taken as the
# middle of the model's clock tree paths.
set periods [dict create func {clk 7.14 ring_clk 50.0} shift {clk 40.0 ring_clk 40.0}]
dict for {clock period} [dict get $periods $mode] {
  create_clock -name $clock -period $period [get_ports $clock]
}

# The clocks must be propagated. With an ideal clock the timer takes the
# model's clock tree paths off its arcs, which already hold them, and
# the block's outputs then arrive 2.7 ns early at the slow corner.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

set case_value [dict get {func 0 shift 1} $mode]
set_case_analysis $case_value [get_ports {scan_en scan_mode}]

set liberty    [read_text $model_file]
set clock_pin  [string range $liberty [string first "pin(\"clk\")" $liberty] end]
set tree_paths {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $type]
  if {![regexp $pattern $clock_pin -> value]} {
    error "read_views: the model's clk pin has no $type"
  }
  lappend tree_paths $value
}
set insertion [format %.3f [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2}]]
set_clock_latency $insertion [get_pins {lane_tx/CLK lane_rx/CLK tester_si/CLK tester_so/CLK}]
puts "read_views: $corner $mode clock tree path min [lindex $tree_paths 0] max [lindex $tree_paths 1],\
  chip registers at $insertion ns"

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

set checked [dict create \
  func  [list "chip to p0_rx_data\[0\]" u_core/p0_rx_data\[0\] "p4_tx_data\[0\] to chip" lane_rx/D] \
  shift [list "chip to scan_in\[1\]"    u_core/scan_in\[1\]    "scan_out\[1\] to chip"   tester_so/D]]

set report_file $out_dir/${mode}_$corner.rpt
file delete $report_file
set path_errors {}
foreach {label pin} [dict get $checked $mode] {
  set line [format "read_views: %-5s %-5s %-24s" $corner $mode $label]
  foreach check {max min} {
    set ends [find_timing_paths -through [get_pins $pin] -path_delay $check]
    if {![llength $ends]} {
      lappend path_errors "$label has no [expr {$check eq "max" ? "setup" : "hold"}] check"
      append line [format "  %s %8s" [expr {$check eq "max" ? "setup" : "hold"}] unconstrained]
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    append line [format "  %s %8.3f" [expr {$check eq "max" ? "setup" : "hold"}] $slack]
    report_checks -through [get_pins $pin] -path_delay $check -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 3 >> $report_file
  }
  puts $line
}
if {[llength $path_errors]} {
  error "read_views: $corner $mode paths unconstrained\n[join $path_errors \n]"
}
puts "read_views: PASS $corner $mode"
