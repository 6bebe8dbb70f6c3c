# ----------------------------------------------------------------------
# route.tcl
# Global route, antenna repair, detailed route
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corner_report.tcl]
source [file join [file dirname [info script]] detail_route.tcl]
source [file join [file dirname [info script]] routed_repair.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

diodes_aside_from_fanout
read_views {slow fast}
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
repair_slew_limit
set_parasitics_model {slow fast}
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set_dont_use $dont_use

set reports $build_dir/reports
file mkdir $reports

set diode_cell sg13g2_antennanp

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# TopMetal1 and TopMetal2 carry supply only.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -verbose \
  -guide_file $build_dir/route.guide \
  -congestion_iterations 50 \
  -congestion_report_file $reports/6_route_congestion.rpt

estimate_parasitics -global_routing
set summary [report_corners "global route" {slow fast}]

# Repair on the global route's parasitics, with scan_en free so that the
# shift paths keep their hold repair too. Moved cells are then rerouted.
# Extraction after detailed routing took up to 0.1 ns of hold from the
# SRAM data inputs, whose hold time is 0.92 ns at the slow corner, which
# the hold margin covers. No repair follows detailed routing, so the
# capacitance margin must cover the estimate's error. On the long
# crossbar nets of run r05 the extraction read 1.2 to 1.7 times the
# global route's estimate (median 1.37 over the nets above 80% of
# the 0.3 pF limit), so the estimate is held to half the limit.
set hold_margin 0.15
set cap_margin  50

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Setup repair without buffering, as at placement and the clock tree
repair_timing -setup -setup_margin $setup_margin -skip_buffering
repair_timing -hold -hold_margin $hold_margin

# Diodes at the SRAM pins go in after the repairs, which buffer some of
# the nets into the macros.
global_route -start_incremental
macro_diodes [ord::get_db_block] $diode_cell
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_route_congestion_repaired.rpt
set_case_analysis 0 [get_ports scan_en]
kit_slew_limit

estimate_parasitics -global_routing
append summary "\n" [report_corners "repaired" {slow fast}]
set output [open $reports/6_route_global_limits.rpt w]
puts $output [report_near_limits slow 0.5]
close $output

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

repair_antennas $diode_cell -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

route_with_antenna_rounds $reports/6_route_drc.rpt $diode_cell

# ----------------------------------------------------------------------
# Repair on the extracted route
# ----------------------------------------------------------------------

# The step is on unless ROUTE_REPAIR=0. In run r12 its router pass left
# the nets of a resized cell without a wire, and in run r19 its
# repair_timing stopped on EST-0104. The step now destroys the wires of
# the nets it edits and runs the resizer ahead of its own incremental
# global route, and it stops the stage if an edited net has no wire.
#
# A round that sized for setup is followed by another, which starts from
# a new extraction of the sized and rerouted nets.
if {[env_or ROUTE_REPAIR 1] == 1} {
  set previous_worst ""
  for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    set tag        [expr {$round == 1 ? "route" : "route round $round"}]
    set checkpoint $build_dir/[expr {$round == 1 ? "6_route_detailed" : "6_route_round$round"}]
    set result [repair_in_session $tag $checkpoint.odb $checkpoint.spef \
      $reports/6_route_drc.rpt $diode_cell $dont_use $previous_worst]
    append summary "\n" [dict get $result line]
    if {![dict get $result edited] || [dict get $result setup] == 0} {
      break
    }
    set previous_worst [dict get $result worst]
  }
} else {
  append summary "\nroute repair: off (ROUTE_REPAIR=0)"
}

# ----------------------------------------------------------------------
# Nets extracted in parts
# ----------------------------------------------------------------------

set parts_attempts 3
set parts_margin   5
append summary "\n" [reroute_nets_in_parts $build_dir/6_route_connectivity $reports/6_route_drc.rpt \
  $diode_cell $parts_attempts $parts_margin]

append summary "\n" [check_macro_diodes [ord::get_db_block] $diode_cell]

write_db $build_dir/6_route.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set antenna_count [check_antennas -report_file $reports/6_route_antenna.rpt]
puts "route: $antenna_count nets over an antenna ratio"
append summary "\nnets over an antenna ratio $antenna_count"

set drc_count [router_violations $reports/6_route_drc.rpt]
puts "route: $drc_count router violations"

report_routed route $build_dir/6_route.spef $summary $reports/6_route_summary.rpt $drc_count

# The ECO stage reads this extraction, so it is checked as well.
set apart [spef_nets_in_parts $build_dir/6_route.spef]
if {[llength $apart]} {
  error "route: [llength $apart] nets in parts in 6_route.spef, first [lindex $apart 0]"
}
