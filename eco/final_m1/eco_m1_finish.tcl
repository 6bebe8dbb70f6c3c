# ----------------------------------------------------------------------
# eco_m1_finish.tcl
# Checks and outputs of the metal-only change final_m1
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spare_check.tcl]
source [file join [file dirname [info script]] layout_digest.tcl]
source [file join [file dirname [info script]] detail_route.tcl]
source [file join [file dirname [info script]] stream_gds.tcl]

read_views slow
read_db $build_dir/6_eco_m1_routed.odb
set block [ord::get_db_block]

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------

# No cell is added, removed, moved or resized, fill included, so the
# digest of the cells is still that of the start.
set input [open $root_dir/eco/final_m1_start.sha256]
set expected [lindex [regexp -all -inline -line {^[0-9a-f]{64} [0-9]+$} [read $input]] 0]
close $input
set found [layout_digest $block]
if {$found ne $expected} {
  error "eco_m1_finish: cell digest {$found} differs from the start's {$expected}"
}

# ----------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------

# Every changed net with two or more pins must have a wire again. No
# diode can be added, so the nets over an antenna ratio are named for
# sign-off's antenna check to judge.
set input [open $build_dir/eco_m1_nets.txt]
set changed [split [string trim [read $input]] "\n"]
close $input

foreach name $changed {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    error "eco_m1_finish: changed net $name has no wire"
  }
}

set antenna_nets [antenna_nets $reports/eco_m1_antenna.rpt]
foreach name [lrange $antenna_nets 0 19] {
  puts "eco_m1_finish: $name over an antenna ratio"
}

require_spares 6_final

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
stream_gds $build_dir/6_final.def $build_dir/6_final.gds

set input [open $reports/eco_m1_route.rpt]
regexp {router violations (\d+)} [read $input] -> router_violations
close $input
set summary [format "eco_m1: cells unchanged (%s), %d changed nets routed, %d router violations, %d nets over an antenna ratio" \
  [lindex $found 1] [llength $changed] $router_violations [llength $antenna_nets]]
puts $summary
set output [open $reports/eco_m1_summary.rpt w]
puts $output $summary
close $output
