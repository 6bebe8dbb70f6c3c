# ----------------------------------------------------------------------
# eco.tcl
# Timing and load repair on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corner_report.tcl]
source [file join [file dirname [info script]] detail_route.tcl]
source [file join [file dirname [info script]] hold_nets.tcl]
source [file join [file dirname [info script]] routed_repair.tcl]

diodes_aside_from_fanout
read_views {slow fast}
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_parasitics_model {slow fast}
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Extracted parasitics of the routed database, one file per corner
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route_$corner.spef
}
set summary [report_corners "routed" {slow fast}]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set cells_before [cell_states $block]
set pins_before  [net_pins $block]

global_route -start_incremental
repair_signoff_violations $block $dont_use eco

# Ends the stage with the routed database as its result
proc pass_through {reason} {
  file copy -force $::build_dir/6_route.odb $::build_dir/6_eco.odb
  set line "eco: $reason, 6_route.odb passed through unchanged"
  puts $line
  set output [open $::reports/6_eco_summary.rpt w]
  puts $output "$::summary\n$line"
  close $output
  exit
}

if {![dict size [dirty_nets $block $cells_before $pins_before]]} {
  pass_through "nothing to repair"
}

# ----------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------

lassign [legalize_edits $block $cells_before] added resized removed

# ----------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------

set dirty [dirty_nets $block $cells_before $pins_before]
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d cells added, %d resized, %d removed, %d nets to route" $added $resized $removed [dict size $dirty]]

global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# New long wires of the repair got antenna violations in the first try,
# and each round of repair after detailed routing costs a full pass of
# the router, so diodes go in on the global route first.
set diode_cell sg13g2_antennanp

repair_antennas $diode_cell -iterations 1 -ratio_margin 10
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# Diodes put nets on the dirty list too, so it is taken again here.
set dirty [dirty_nets $block $cells_before $pins_before]
# Only the non-default-rule nets are held. With every untouched net held,
# the router was left with violations at the pins of edited cells that
# it could not clear.
set routed $dirty
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    dict set routed [$net getName] $net
  }
}
set held [hold_nets $block $routed]
puts [format "eco: %d non-default-rule nets held, %d changed nets" [dict size $held] [dict size $dirty]]

# The router can stop on a pin it finds no access to (DRT-1231 in run
# r10), which ends the stage with the routed database as its result.
if {[catch {route_with_antenna_rounds $reports/6_eco_drc.rpt $diode_cell} message]} {
  pass_through "router stopped ([string trim $message])"
}

release_nets $held
check_placement -verbose

# An ECO whose router pass ends with violations is dropped, so that
# finish never takes a database worse than the routed one.
set drc_count [router_violations $reports/6_eco_drc.rpt]
if {$drc_count > 0} {
  pass_through "$drc_count router violations after the edits"
}
write_db $build_dir/6_eco.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

check_antennas -report_file $reports/6_eco_antenna.rpt

puts "eco: $drc_count router violations"

report_routed eco $build_dir/6_eco.spef $summary $reports/6_eco_summary.rpt $drc_count
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/6_eco_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/6_eco_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 \
  -fields {fanout cap slew input_pins} > $reports/6_eco_paths.rpt
