# ----------------------------------------------------------------------
# eco_m1_paths.tcl
# Slack through the group term of each port, one corner
# ----------------------------------------------------------------------

# Run on a sign-off run's layout and parasitics, with PATHS_DB,
# PATHS_SPEF, CORNER (slow or fast) and PATHS_REPORT set. Reports the
# worst slack through each input of the result_group NOR2 and of the
# a221oi of the connection list, and at the D pins of the registers that
# the change touches, so that the final revision and final_m1 can be
# compared pin by pin.

source [file join [file dirname [info script]] settings.tcl]

set corner [env_or CORNER slow]
read_views $corner
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $func_sdc_file
read_spef $::env(PATHS_SPEF)

set check [expr {$corner eq "slow" ? "max" : "min"}]
set block [ord::get_db_block]

proc slack_through {pin check} {
  set path [find_timing_paths -through [get_pins $pin] -path_delay $check]
  if {$path eq ""} {
    return "-"
  }
  return [format "%.3f" [get_property $path slack]]
}

proc slack_at {pin check} {
  set path [find_timing_paths -to [get_pins $pin] -path_delay $check]
  if {$path eq ""} {
    return "-"
  }
  return [format "%.3f" [get_property $path slack]]
}

# Registers by their name without Yosys's cell suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [regsub {\$.*$} [$inst getName] ""] [$inst getName]
  }
}

set lines [list [format "%-4s %-28s %8s" port pin "$check slack (ns)"]]
set input [open $root_dir/eco/final_m1_connections.txt]
foreach line [split [read $input] "\n"] {
  if {![regexp {^port\s+(\d+)\s+\S+\s+(\S+)\s+\S+\s+\S+\s+\S+\s+(\S+)/\S+\s+(\S+)} $line -> port data group term]} {
    continue
  }
  foreach pin [list $group/A $group/B] {
    lappend lines [format "%-4s %-28s %8s" $port $pin [slack_through $pin $check]]
  }
  if {$term ne "-"} {
    set term_inst [lindex [split $term /] 0]
    foreach pin [list $term_inst/A1 $term_inst/A2] {
      lappend lines [format "%-4s %-28s %8s" $port $pin [slack_through $pin $check]]
    }
  }
  set data_reg [dict get $registers [string map {[ \\[ ] \\]} $data]]
  lappend lines [format "%-4s %-28s %8s" $port $data/D [slack_at $data_reg/D $check]]
}
close $input

# The spare flip-flops that final_m1 uses, from the database's list
set used [odb::dbStringProperty_find $block spare_used]
if {$used ne "NULL"} {
  foreach name [$used getValue] {
    if {[string match *_flop_* $name]} {
      lappend lines [format "%-4s %-28s %8s" - $name/D [slack_at $name/D $check]]
    }
  }
}

set output [open $::env(PATHS_REPORT) w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
