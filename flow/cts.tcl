# ----------------------------------------------------------------------
# cts.tcl
# Clock tree, timing repair at both corners
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corner_report.tcl]
source [file join [file dirname [info script]] spare_check.tcl]

read_views {slow fast}
read_db $build_dir/4_place.odb
read_sdc $sdc_file
repair_slew_limit
set_parasitics_model {slow fast}

# Cells that synthesis keeps out stay out of every repair too
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Clock trunk and taps
# ----------------------------------------------------------------------

set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_lx    [$core xMin]
set core_ly    [$core yMin]
set core_span  [expr {[$core xMax] - $core_lx}]
set row_pitch  [expr {round($row_height * $dbu)}]
set site_pitch [expr {round($site_width * $dbu)}]
set centre_y   [expr {($core_ly + [$core yMax]) / 2}]

set trunk_buffer   sg13g2_buf_16
set tap_count      8
set trunk_stages   5

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  set x [expr {$::core_lx + round(double($x - $::core_lx) / $::site_pitch) * $::site_pitch}]
  set y [expr {$::core_ly + round(double($y - $::core_ly) / $::row_pitch) * $::row_pitch}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Sinks of clk as they stand after placement
set clock_net [$block findNet clk]
set sinks     [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# Wide repeated wire from the west pin to the core centre
create_ndr -name clock_trunk -width 0.40 -spacing 0.42

set trunk_nets {}
set centre_x [expr {$core_lx + $core_span / 2}]
set start_x  [expr {$core_lx + round(5.0 * $dbu)}]
set net      $clock_net
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
  set x   [expr {$start_x + ($centre_x - $start_x) * $stage / $trunk_stages}]
  set net [clock_buffer clock_trunk_$stage $trunk_buffer $x $centre_y $net]
  lappend trunk_nets $net
}

# Balanced tree of equal branches on the centre line. The first branches
# are a quarter of the core long, so each gets a repeater halfway.
set left  [clock_buffer clock_branch_0_0 $trunk_buffer [expr {$centre_x - $core_span / 8}] $centre_y $net]
set right [clock_buffer clock_branch_0_1 $trunk_buffer [expr {$centre_x + $core_span / 8}] $centre_y $net]
lappend trunk_nets $left $right
set nodes [list \
  [list [expr {$centre_x - $core_span / 4}] $left] \
  [list [expr {$centre_x + $core_span / 4}] $right]]

set level 1
foreach offset [list [expr {$core_span / 8}] [expr {$core_span / 16}]] {
  set children {}
  foreach node $nodes {
    lassign $node x input
    set index [llength $children]
    set net [clock_buffer clock_branch_${level}_$index $trunk_buffer $x $centre_y $input]
    lappend trunk_nets $net
    lappend children [list [expr {$x - $offset}] $net] [list [expr {$x + $offset}] $net]
  }
  set nodes $children
  incr level
}

set tap_nets {}
foreach node $nodes {
  lassign $node x input
  lappend tap_nets [clock_buffer clock_tap_[llength $tap_nets] $trunk_buffer $x $centre_y $input]
}
lappend trunk_nets {*}$tap_nets

foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------

# Each SRAM and the flops that capture its read data hang on a local
# buffer, placed in the first free rows off the clock pin.
set local_nets {}
set local_sinks [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set clock_pin [$macro findITerm A_CLK]
  set loads [list $clock_pin]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D" || ![[$load getInst] isCore]} {
        continue
      }
      set flop_clock [[$load getInst] findITerm CLK]
      if {$flop_clock in $sinks} {
        lappend loads $flop_clock
      }
    }
  }
  lassign [$clock_pin getAvgXY] - pin_x pin_y
  set step [expr {round(($macro_halo + $row_height) * $dbu)}]
  set y [expr {[$macro getOrient] eq $north_orient ? $pin_y - $step : $pin_y + $step}]
  set name clock_sram_[llength $local_nets]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach load $loads {
    $load connect $net
    dict set local_sinks $load 1
  }
  $inst setLocation [expr {$core_lx + round(double($pin_x - $core_lx) / $site_pitch) * $site_pitch}] \
    [expr {$core_ly + round(double($y - $core_ly) / $row_pitch) * $row_pitch}]
  $inst setPlacementStatus PLACED
  lappend local_nets $net
  lappend sinks [$inst findITerm A]
  puts [format "clock: %-44s %3d loads on %s" [$macro getName] [llength $loads] $name]
}

# ----------------------------------------------------------------------
# Sinks to taps
# ----------------------------------------------------------------------

# Each tap takes the sinks in its eighth of the core width.
set tap_loads [lrepeat $tap_count 0]
foreach iterm $sinks {
  if {[dict exists $local_sinks $iterm]} {
    continue
  }
  lassign [$iterm getAvgXY] - x
  set tap [expr {min($tap_count - 1, max(0, int(($x - $core_lx) * $tap_count / $core_span)))}]
  $iterm connect [lindex $tap_nets $tap]
  lset tap_loads $tap [expr {[lindex $tap_loads $tap] + 1}]
}
puts "clock: tap loads $tap_loads"

# ----------------------------------------------------------------------
# Ring clock tree
# ----------------------------------------------------------------------

# The tree builder's H-tree collapsed in the ring flops' small box and
# left its root with 32 loads, 29 of them its own dummy loads. The tree
# is built here instead: the flops are cut into columns across the box,
# each column into leaves of 8 flops along its height, and each column
# buffer drives its leaves from their mean position.

# Liberty limits every net to a fanout of 8, clock nets included, so
# every leaf holds 8 sinks at most.
set cluster_size 8

set ring_net   [$block findNet ring_clk]
set ring_sinks [$ring_net getITerms]
foreach iterm $ring_sinks {
  $iterm disconnect
}

set ring_leaf_count [expr {([llength $ring_sinks] + $cluster_size - 1) / $cluster_size}]
set ring_points [lmap iterm $ring_sinks {
  lassign [$iterm getAvgXY] - x y
  list $x $y $iterm
}]
set ring_xs [lmap point $ring_points {lindex $point 0}]
set ring_ys [lmap point $ring_points {lindex $point 1}]
set ring_width  [expr {max(1, [tcl::mathfunc::max {*}$ring_xs] - [tcl::mathfunc::min {*}$ring_xs])}]
set ring_height [expr {max(1, [tcl::mathfunc::max {*}$ring_ys] - [tcl::mathfunc::min {*}$ring_ys])}]
set ring_columns [expr {max(1, round(sqrt($ring_leaf_count * double($ring_width) / $ring_height)))}]
set ring_columns [expr {max($ring_columns, ($ring_leaf_count + $cluster_size - 1) / $cluster_size)}]
if {$ring_columns > $cluster_size} {
  error "cts: ring_clk needs $ring_columns columns, more than the root can drive"
}

proc mean_point {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  return [list $x $y]
}

set ring_root [clock_buffer clock_ring_root sg13g2_buf_8 {*}[mean_point $ring_points] $ring_net]
set ring_points [lsort -integer -index 0 $ring_points]
set per_column  [expr {([llength $ring_points] + $ring_columns - 1) / $ring_columns}]
set ring_leaves 0
for {set column 0} {$column < $ring_columns} {incr column} {
  set members [lsort -integer -index 1 [lrange $ring_points [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
  if {![llength $members]} {
    continue
  }
  set clusters {}
  for {set first 0} {$first < [llength $members]} {incr first $cluster_size} {
    lappend clusters [lrange $members $first [expr {$first + $cluster_size - 1}]]
  }
  set column_net [clock_buffer clock_ring_column_$column sg13g2_buf_8 \
    {*}[mean_point [lmap cluster $clusters {mean_point $cluster}]] $ring_root]
  foreach cluster $clusters {
    set leaf_net [clock_buffer clock_ring_leaf_$ring_leaves sg13g2_buf_4 {*}[mean_point $cluster] $column_net]
    foreach point $cluster {
      [lindex $point 2] connect $leaf_net
    }
    incr ring_leaves
  }
  puts [format "clock: ring_clk column %d, %d flops on %d leaves" $column [llength $members] [llength $clusters]]
}

detailed_placement

# ----------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------

# Nets behind clock gates get a tree only when listed.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}

set clock_buffers    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cluster_diameter 60
set buffer_distance  150

# The names go over as one plain string, since a Tcl list would brace
# the escaped brackets in the gated nets' names.
set leaf_nets [lmap net [concat $tap_nets $local_nets $gated_nets] {$net getName}]

estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [join $leaf_nets] \
  -buf_list $clock_buffers \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance \
  -repair_clock_nets

# The port budgets move to the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
repair_slew_limit
unset_case_analysis [get_ports scan_en]

detailed_placement
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
set summary [report_corners "tree" {slow fast}]

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

set hold_margin 0.05

repair_design -slew_margin $slew_margin
# Buffering is left out of the setup repair, as at placement: here it
# left a chain of 25 single-load buffers, 2.8 ns, on a lookup address
# path of the final revision (run r30).
repair_timing -setup -setup_margin $setup_margin -skip_buffering
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring

check_placement -verbose
global_connect

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

require_spares 5_cts

write_db $build_dir/5_cts.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_design_area
append summary "\n" [report_corners "repaired" {slow fast}]
append summary "\n" [report_port_registers clk]
append summary "\n" [report_port_registers ring_clk]
set output [open $reports/5_cts_summary.rpt w]
puts $output $summary
close $output
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_cts_summary.rpt
report_clock_latency -scenes slow > $reports/5_cts_tree.rpt
report_clock_latency -scenes fast >> $reports/5_cts_tree.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/5_cts_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/5_cts_endpoints.rpt
