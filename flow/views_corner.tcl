# ----------------------------------------------------------------------
# views_corner.tcl
# SPEF and Liberty timing model of one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# One corner per session. With both corners loaded the fast model takes
# its clock-to-output arcs from the slow corner.
set corner [env_or CORNER ""]
if {$corner ni [dict keys $corner_libs]} {
  error "views_corner: CORNER must be one of [dict keys $corner_libs], not \"$corner\""
}

read_views $corner
read_db $build_dir/6_final.odb

set block     [ord::get_db_block]
set views_dir $build_dir/views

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
set model_sdc $build_dir/views_model_$corner.sdc
set kept {}
foreach line [split [read_text $views_dir/$top.func.sdc] \n] {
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
  error "views_corner: [file tail $model_sdc] does not read clean"
}

# ----------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------

set start [clock milliseconds]

# The kit gives OpenRCX one nominal rule set. Its max and min sets lie
# about 12% above and below the nominal capacitance, so ground and
# coupling capacitance are scaled by 1.12 for the slow corner (maximum
# RC) and by 0.88 for the fast corner (minimum RC). Resistance stays
# nominal, although those sets also move it by about 17%.
set capacitance_scale [dict create slow 1.12 fast 0.88]
set scale             [dict get $capacitance_scale $corner]

set spef_file $views_dir/${top}_$corner.spef
file delete $spef_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $spef_file

# SPEF check
# Every routed signal net of the database has its own parasitics.
set routed_count 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed_count
  }
}
if {![file exists $spef_file]} {
  error "views_corner: no SPEF written for the $corner corner"
}
lassign [exec awk {/^\*D_NET/ {count++; total += $3} END {printf "%d %.3f", count, total}} \
  $spef_file] spef_count spef_total
if {$routed_count == 0 || $spef_count < $routed_count} {
  error "views_corner: [file tail $spef_file] holds $spef_count nets, the database $routed_count routed nets"
}
puts "views_corner: $corner SPEF $spef_count nets, capacitance scale $scale, total $spef_total in SPEF units, [elapsed $start]"

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

set start [clock milliseconds]

set liberty_file $views_dir/${top}_$corner.lib
file delete $liberty_file

read_spef $spef_file
write_timing_model -library_name ${top}_$corner -cell_name $top $liberty_file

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
  error "views_corner: [file tail $liberty_file] fails its check\n[join [lrange $model_errors 0 19] \n]"
}
puts "views_corner: $corner timing model [llength $model_pins] pins, [join $arc_counts {, }], [elapsed $start]"

file delete $model_sdc
