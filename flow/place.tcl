# ----------------------------------------------------------------------
# place.tcl
# Placement, scan stitching and design repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_views slow
read_db $build_dir/3_pdn.odb

# A name in the SDC that matches nothing is only a warning to the timer,
# so every message from reading it stops the stage.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $sdc_messages]} {
  error "place: [file tail $sdc_file] does not read clean"
}
repair_slew_limit
set_parasitics_model

# The functional SDC holds scan_en at 0. Left free here, its net is
# buffered like any other and the shift paths are timed.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------

# The SRAMs stay where the floorplan put them, so an illegal place stops
# the stage before any cell is placed.
set core     [$block getCoreArea]
set site     [expr {round($site_width * $dbu)}]
set illegal  {}
set boxes    {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site != 0} {
    lappend illegal "$name off the site grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend illegal "$name [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni [list $north_orient $south_orient]} {
    lappend illegal "$name [$inst getOrient]"
  }
  foreach other $boxes {
    lassign $other other_name lx ly ux uy
    if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      lappend illegal "$name overlaps $other_name"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend illegal "$name covers row [$row getName]"
      break
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $illegal]} {
  error "place: illegal macro placement: [lrange $illegal 0 9]"
}

# ----------------------------------------------------------------------
# Read-data flops
# ----------------------------------------------------------------------

# A flop whose D pin sits on an SRAM output captures read data with about
# 1.2 ns left after the access time. Each one is set in the rows along its
# own macro's pin edge, under its pin, and held there through global
# placement. Rows are filled nearest the macro first.
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set read_flops {}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set wanted {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] - pin_x
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] isCore]} {
        lappend wanted [list $pin_x [$load getInst]]
      }
    }
  }

  if {[$macro getOrient] eq "R0"} {
    set band [lreverse [lrange $rows end-[expr {$read_band_rows - 1}] end]]
  } else {
    set band [lrange $rows 0 [expr {$read_band_rows - 1}]]
  }
  set free [lrepeat [llength $band] -1]

  foreach item [lsort -integer -index 0 $wanted] {
    lassign $item pin_x flop
    set width [[$flop getMaster] getWidth]
    set row_x [[[lindex $band 0 1] getBBox] xMin]
    set x     [expr {$row_x + round(($pin_x - $width / 2.0 - $row_x) / $site) * $site}]
    set slot  -1
    for {set index 0} {$index < [llength $free]} {incr index} {
      if {[lindex $free $index] <= $x} {
        set slot $index
        break
      }
    }
    if {$slot < 0} {
      set slot [lsearch -exact $free [tcl::mathfunc::min {*}$free]]
      set x    [lindex $free $slot]
    }
    set row [lindex $band $slot 1]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    lset free $slot [expr {$x + $width}]
    lappend read_flops $flop
  }
  puts [format "read data: %-48s %3d flops set along the pin edge" [$macro getName] [llength $wanted]]
}

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -density $place_density

foreach flop $read_flops {
  $flop setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Ring clock flops
# ----------------------------------------------------------------------

# Left free, the placer spread the ring clock's flops over 1.3 mm of the
# west half, and its tree broke the clock slew limit. They are moved into
# a box beside the ring pins at the west end, where ring_clk gets a local
# tree, and legalized there. A fence would be the usual means, but the
# global placer found no free area in one (GPL-0304) and the detailed
# placer left 78 of its members outside (DPL-0008).
source [file join [file dirname [info script]] scan_trace.tcl]

set ring_flops {}
set ring_area  0
foreach inst [$block getInsts] {
  set clock_net [pin_net $inst CLK]
  if {$clock_net ne "" && [source_port $clock_net] eq "ring_clk"} {
    lappend ring_flops $inst
    set ring_area [expr {$ring_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}

set ring_width  [expr {round($ring_region_width * $dbu)}]
set ring_height [expr {(round($ring_area / $ring_region_fill / $ring_width / ($row_height * $dbu)) + 1) * round($row_height * $dbu)}]
set ring_ly     [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / 2 / round($row_height * $dbu) + 2) * round($row_height * $dbu)}]
set ring_columns [expr {max(1, int(sqrt([llength $ring_flops] * double($ring_width) / $ring_height)))}]
set ring_rows    [expr {([llength $ring_flops] + $ring_columns - 1) / $ring_columns}]
set index 0
foreach inst $ring_flops {
  set x [expr {[$core xMin] + ($index % $ring_columns) * $ring_width / $ring_columns}]
  set y [expr {$ring_ly + ($index / $ring_columns) * $ring_height / $ring_rows}]
  $inst setLocation $x $y
  incr index
}
puts [format "ring clock: %d flops in %.1f x %.1f um at the west end" [llength $ring_flops] \
  [expr {double($ring_width) / $dbu}] [expr {double($ring_height) / $dbu}]]

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin

detailed_placement

estimate_parasitics -placement
# Buffering is left out of this repair: its rebuffering left chains of 30
# to 42 single-load buffers on the request paths of the input ports
# (run r28), which repair_design and the later stages buffer instead.
repair_timing -setup -setup_margin $setup_margin -skip_buffering
repair_design -slew_margin $slew_margin
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_placement -verbose

# Supply pins of every cell and macro on VDD or VSS
global_connect
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net    [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "place: [llength $loose] supply pins off VDD and VSS: [lrange $loose 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Functional mode again for the endpoint check and the reports
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# The SDC cuts the scan ports in the functional mode, so the SCD pin of
# each chain's first flop has no check. Those pins alone are let through.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
set setup_lines [split [utl::teeStringEnd] "\n"]
set unchecked {}
foreach line $setup_lines {
  if {![string match "  *" $line]} {
    continue
  }
  set name [string trim $line]
  if {[regexp {^(.+)/SCD$} $name -> inst_name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst ne "NULL" && [string match scan_in* [source_port [pin_net $inst SCD]]]} {
      continue
    }
  }
  lappend unchecked $name
}
set unchecked [lsort -unique $unchecked]
if {[llength $unchecked]} {
  error "place: [llength $unchecked] unconstrained or unclocked: [lrange $unchecked 0 9]"
}

# Spares as placed, listed with their locations
source [file join [file dirname [info script]] spare_check.tcl]
require_spares 4_place

write_db $build_dir/4_place.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set reports $build_dir/reports
file mkdir $reports

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $reports/4_place_summary.rpt
report_worst_slack -min >> $reports/4_place_summary.rpt
report_tns >> $reports/4_place_summary.rpt
report_tns -min >> $reports/4_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_place_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/4_place_endpoints.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  -fields {fanout cap slew input_pins} > $reports/4_place_paths.rpt

# Read-data flops: distance from each SRAM output pin to its flop
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set worst 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      lassign [$load getAvgXY] - load_x load_y
      set distance [expr {(abs($load_x - $pin_x) + abs($load_y - $pin_y)) / double($dbu)}]
      set worst    [expr {max($worst, $distance)}]
      incr count
    }
  }
  puts [format "read data: %-48s %3d loads, farthest %6.1f um" [$inst getName] $count $worst]
}

# Congestion estimate from a global route that is not saved. The clock
# nets have no tree yet, and clk alone overflows the router's edge count
# (GRT-0229), so nets of more than 1,000 pins are left out.
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -skip_large_fanout_nets 1000 \
  -congestion_report_file $build_dir/4_place_congestion.rpt
