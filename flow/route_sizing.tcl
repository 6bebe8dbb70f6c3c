# ----------------------------------------------------------------------
# route_sizing.tcl
# Setup repair by sizing on an extracted checkpoint
# ----------------------------------------------------------------------

# Run by the route stage's repair step in a session of its own, with
# ROUTED_DB, ROUTED_SPEF and SIZING_FILE set. repair_timing stops with
# EST-0104 in the session of the detailed route (runs r19, r23 and r24),
# while on the same checkpoint in a new session it sized a cell of the
# final revision's worst path. This session sizes cells only, and the
# routing session applies the sizes and routes their nets again.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] routed_repair.tcl]

read_views {slow fast}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
set_parasitics_model {slow fast}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing
read_corner_spefs $::env(ROUTED_SPEF)

set block  [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $repair_setup_margin \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

# Sizes of cells that existed before, one "instance master" a line
set sizes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend sizes "$name [[$inst getMaster] getName]"
  }
}
set output [open $::env(SIZING_FILE) w]
puts $output [join $sizes "\n"]
close $output
puts "route_sizing: [llength $sizes] cells sized"
