# ----------------------------------------------------------------------
# views_sdc.tcl
# Integration SDC of one mode
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set modes {func shift}
set mode  [env_or MODE ""]
if {$mode ni $modes} {
  error "views_sdc: MODE must be one of $modes, not \"$mode\""
}

# Both corners are loaded so that the reference pin of the port budgets
# is the register nearest the mean arrival at each of them.
read_views {slow fast}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1

set views_dir $build_dir/views
file mkdir $views_dir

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
# SDC
# ----------------------------------------------------------------------

set start [clock milliseconds]

# The committed file sources procedures of the sign-off installation to
# refer the port budgets to the built clock tree, so the timer writes the
# resolved constraints out instead of a copy.
set mode_sdc $root_dir/constraints/$top.$mode.sdc
utl::teeStringBegin
read_sdc $mode_sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $sdc_messages]} {
  error "views_sdc: [file tail $mode_sdc] does not read clean"
}

set sdc_file $views_dir/$top.$mode.sdc
file delete $sdc_file
write_sdc -no_timestamp $sdc_file

# SDC check
# Every clock is defined and propagated in the written file, and every
# case analysis of the mode is kept.
set sdc    [read_text $sdc_file]
set clocks [lmap clock [all_clocks] {get_full_name $clock}]
set sdc_errors {}
if {![llength $clocks]} {
  lappend sdc_errors "no clock"
}
foreach clock $clocks {
  if {![regexp -line "^create_clock -name $clock " $sdc]} {
    lappend sdc_errors "clock $clock not defined"
  }
  if {![regexp -line "^set_propagated_clock \\\[get_clocks \\{$clock\\}\\\]" $sdc]} {
    lappend sdc_errors "clock $clock not propagated"
  }
}
foreach {- value port} [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports (\S+)\]} [read_text $mode_sdc]] {
  if {![regexp -line "^set_case_analysis $value \\\[get_ports \\{?$port\\}?\\\]" $sdc]} {
    lappend sdc_errors "case analysis $value on $port not written"
  }
}
if {[llength $sdc_errors]} {
  error "views_sdc: [file tail $sdc_file] fails its check\n[join $sdc_errors \n]"
}
puts "views_sdc: $mode SDC [llength $clocks] clocks, [elapsed $start]"
