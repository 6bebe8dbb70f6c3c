# ----------------------------------------------------------------------
# eco.tcl
# Timing and load repair on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corner_report.tcl]
source [file join [file dirname [info script]] detail_route.tcl]
source [file join [file dirname [info script]] hold_nets.tcl]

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
# Netlist before the edits
# ----------------------------------------------------------------------

proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_states $block]
set pins_before  [net_pins $block]

global_route -start_incremental

# ----------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------

# Liberty limits every net to a fanout of 8. Repair_design leaves clock
# nets alone, so a clock net over the limit gets a level of buffers, one
# for each group of loads.
set clock_fanout_limit 8

proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set points [lmap iterm $loads {lrange [$iterm getAvgXY] 1 2}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
  set sorted [lmap index $order {lindex $loads $index}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}

# Antenna diodes are left out of the count, as sign-off counts fanout.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set split_count  0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver {}
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getInst] getMaster] ne $diode_master} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $clock_fanout_limit} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set groups [split_loads $loads $clock_fanout_limit]
  foreach group $groups {
    set name  clock_split_$split_count
    set inst  [odb::dbInst_create $block $master $name]
    set child [odb::dbNet_create $block ${name}_net]
    $child setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $child
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] - pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      $iterm connect $child
    }
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
    incr split_count
  }
  puts [format "eco: %s drove %d loads, split over %d buffers" [$net getName] [llength $loads] [llength $groups]]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Setup and hold are repaired some way above the slack of the routed
# database at sign-off (+0.060 ns each in run r05), because the rerouted
# nets are timed with estimates until the extraction after routing.
# scan_en is free, so shift paths get their hold repair too.
set eco_setup_margin 0.10
set eco_hold_margin  0.08
set eco_cap_margin   5
set eco_slew_margin  10

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Repair_design judges the nets that it buffers by its own estimate, and
# on run r05 it left a crossbar register at 325 fF on its 926 um bus
# against 300. A driver still over its limit on the extracted net is
# sized up one drive step.
proc capacitance_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  return [regexp -all -inline -line {^\S+(?=\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\))} $text]
}

foreach pin [capacitance_violators] {
  regexp {^(.*)/[^/]+$} $pin -> inst_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name for $pin"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    puts "eco: $pin over its capacitance limit, $master has no larger drive"
    continue
  }
  set larger {}
  foreach step {2 4 8 16} {
    set candidate [[ord::get_db] findMaster ${family}_$step]
    if {$step > $drive && $candidate ne "NULL" && "${family}_$step" ni $dont_use} {
      set larger $candidate
      break
    }
  }
  if {$larger eq ""} {
    puts "eco: $pin over its capacitance limit, $master has no larger drive"
    continue
  }
  $inst swapMaster $larger
  puts "eco: $pin over its capacitance limit, $master sized up to [$larger getName]"
}

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------

# A net is routed again when its pins changed or one of its cells is new,
# resized or moved.
proc dirty_nets {block cells_before pins_before} {
  set dirty [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $names]} {
      dict set dirty $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  return $dirty
}

set added   0
set resized 0
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]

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

# Nothing to repair: the routed database goes on as it is.
if {![dict size [dirty_nets $block $cells_before $pins_before]]} {
  pass_through "nothing to repair"
}

# Only new and resized cells move. The non-default-rule nets keep their
# wires, and a new cell under one of their Metal2 wires has no access to
# its pins, so placement blockages keep new cells out from under them.
proc metal2_shapes {net} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal2"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set blockages {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach box [metal2_shapes $net] {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
  }
}

detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
