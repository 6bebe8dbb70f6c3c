# ----------------------------------------------------------------------
# read_flat.tcl
# Chip-level read of the block netlist and SPEF
# ----------------------------------------------------------------------

# Runs in sta, which keeps the chip's hierarchy, so that the block's SPEF
# is read under its instance name.
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top       rtr_core
set modes     {func shift}
set corner    [env_or CORNER ""]
set mode      [env_or MODE ""]
set views_dir [env_or VIEWS_DIR ""]
set out_dir   [env_or OUT_DIR ""]
set latency   [env_or CHIP_LATENCY ""]
set lib_dir   [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]/lib

set corner_libs [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C.lib \
             RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
             RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C.lib \
             RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
             RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]]
if {$corner ni [dict keys $corner_libs]} {
  error "read_flat: CORNER must be one of [dict keys $corner_libs], not \"$corner\""
}
if {$mode ni $modes} {
  error "read_flat: MODE must be one of $modes, not \"$mode\""
}
if {![string is double -strict $latency]} {
  error "read_flat: CHIP_LATENCY must be the chip registers' clock latency in ns"
}
foreach view [list $top.v ${top}_$corner.spef] {
  if {![file exists $views_dir/$view]} {
    error "read_flat: $view is missing"
  }
}

# ----------------------------------------------------------------------
# Chip session
# ----------------------------------------------------------------------

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib_dir/$lib
}
read_verilog $views_dir/$top.v
read_verilog [file join [file dirname [info script]] chip_top.v]
link_design chip_top
read_spef -path u_core $views_dir/${top}_$corner.spef

# The block's port nets are cut at its pins, so their parasitics stay
# unannotated where the chip's own driver or load sits, and the timer
# counts those nets as bare pin capacitance.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [string trim [sta::redirect_string_end]]
puts "read_flat:  $corner $mode [join [split $annotation \n] { }]"

# Same chip constraints as the model read, with the block's own tree
# propagated behind its clk pin
set periods [dict create func {clk 7.14 ring_clk 50.0} shift {clk 40.0 ring_clk 40.0}]
dict for {clock period} [dict get $periods $mode] {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

set case_value [dict get {func 0 shift 1} $mode]
set_case_analysis $case_value [get_ports {scan_en scan_mode}]
set_clock_latency $latency [get_pins {lane_tx/CLK lane_rx/CLK tester_si/CLK tester_so/CLK}]

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

set checked [dict create \
  func  [list "chip to p0_rx_data\[0\]" u_core/p0_rx_data\[0\] "p4_tx_data\[0\] to chip" lane_rx/D] \
  shift [list "chip to scan_in\[1\]"    u_core/scan_in\[1\]    "scan_out\[1\] to chip"   tester_so/D]]

set report_file $out_dir/${mode}_${corner}_flat.rpt
file delete $report_file
set path_errors {}
foreach {label pin} [dict get $checked $mode] {
  set line [format "read_flat:  %-5s %-5s %-24s" $corner $mode $label]
  foreach check {max min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set ends [find_timing_paths -through [get_pins $pin] -path_delay $check]
    if {![llength $ends]} {
      lappend path_errors "$label has no $name check"
      append line [format "  %s %8s" $name unconstrained]
      continue
    }
    append line [format "  %s %8.3f" $name [get_property [lindex $ends 0] slack]]
    report_checks -through [get_pins $pin] -path_delay $check -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 3 >> $report_file
  }
  puts $line
}
if {[llength $path_errors]} {
  error "read_flat: $corner $mode paths unconstrained\n[join $path_errors \n]"
}
puts "read_flat: PASS $corner $mode"
