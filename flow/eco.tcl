# ----------------------------------------------------------------------
# eco.tcl
# Sign-off violations of the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corner_report.tcl]
source [file join [file dirname [info script]] routed_repair.tcl]

diodes_aside_from_fanout
read_views {slow fast}
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file

set reports $build_dir/reports
file mkdir $reports

# Extracted parasitics of the routed database, one file per corner
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route_$corner.spef
}
set summary [report_corners "routed" {slow fast}]

# ----------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------

# The route stage repairs in the session of its detailed route. A router
# pass in a new session starts from thousands of violations on wires that
# it did not route, and did not close in runs r08, r09 and r12, so this
# stage routes nothing. It passes the routed database on and names what
# sign-off would still flag.
unset_case_analysis [get_ports scan_en]
set found [signoff_violations {slow fast}]
set_case_analysis 0 [get_ports scan_en]

set count [tcl::mathop::+ {*}[dict values $found]]
if {$count == 0} {
  set line "eco: no sign-off violation"
} else {
  set line "eco: sign-off violations [describe_violations $found]"
}

# The copy keeps the date of 6_route.odb, which is older than the stage's
# stamp, so without a new date make redid this stage on every call.
file copy -force $build_dir/6_route.odb $build_dir/6_eco.odb
file mtime $build_dir/6_eco.odb [clock seconds]
append line ", 6_route.odb passed through unchanged"
puts $line
set output [open $reports/6_eco_summary.rpt w]
puts $output "$summary\n$line"
close $output
