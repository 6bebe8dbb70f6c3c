# ----------------------------------------------------------------------
# eco.tcl
# Timing and load repair on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corner_report.tcl]
source [file join [file dirname [info script]] detail_route.tcl]

read_views {slow fast}
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_parasitics_model {slow fast}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Extracted parasitics of the routed database at each corner
read_corner_spefs $build_dir/6_route.spef
set summary [report_corners "routed" {slow fast}]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Master and place of every cell, so that the edited ones are found
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# The margins are the sign-off's own figures, so the repair stops where
# sign-off starts to pass. scan_en is free, so shift paths keep their
# hold repair.
set eco_setup_margin 0.02
set eco_hold_margin  0.02
set eco_cap_margin   5
set eco_slew_margin  10

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]

# Only new and edited cells move in legalization.
set edited {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend edited $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell are routed again.
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d cells edited or new, %d nets routed again" [llength $edited] [dict size $dirty]]

global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# New long wires of the repair got antenna violations in the first try,
# and each round of repair after detailed routing costs a full pass of
# the router, so diodes go in on the global route first.
set diode_cell sg13g2_antennanp

repair_antennas $diode_cell -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

route_with_antenna_rounds $reports/6_eco_drc.rpt $diode_cell

check_placement -verbose
write_db $build_dir/6_eco.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

check_antennas -report_file $reports/6_eco_antenna.rpt

set drc_count [router_violations $reports/6_eco_drc.rpt]
puts "eco: $drc_count router violations"

report_routed eco $build_dir/6_eco.spef $summary $reports/6_eco_summary.rpt $drc_count
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/6_eco_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/6_eco_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 \
  -fields {fanout cap slew input_pins} > $reports/6_eco_paths.rpt
