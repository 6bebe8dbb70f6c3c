# ----------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, pin and scan rules on a placed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
source [file join [file dirname [info script]] spare_check.tcl]

# Liberty marks the flops as sequential for the chain trace
read_views slow
set database [env_or CHECK_DB $build_dir/4_place.odb]
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set failures 0
set opens    0

puts "check_floorplan: $database"

# Open items of signoff/pending whose key has no colon belong to the
# project's own checks. A miss listed there prints OPEN and does not fail.
set open_items [dict create]
set pending_file [file join $root_dir signoff pending]
if {[file exists $pending_file]} {
  set input [open $pending_file]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^(check_floorplan\.\S+)\s+(.*)$} $line -> key reason]} {
      dict set open_items $key $reason
    }
  }
  close $input
}

proc result {item passed detail {key ""}} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed && $key ne "" && [dict exists $::open_items $key]} {
    set verdict OPEN
    incr ::opens
    append detail " (listed as $key)"
  } elseif {!$passed} {
    incr ::failures
  }
  puts [format "%-4s  %-22s  %s" $verdict $item $detail]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc level {name} {
  set layer [$::tech findLayer $name]
  return [expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set die_size  [list [um [$die dx]] [um [$die dy]]]
set core_size [list [um [$core dx]] [um [$core dy]]]
set expected  [list {*}$die_box {*}$core_box]
set actual    [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
                                [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {um $value}]
set same 1
foreach want $expected have $actual {
  if {abs($want - $have) > 0.001} {
    set same 0
  }
}
result outline $same [format "die %.2f x %.2f, core %.2f x %.2f um" {*}$die_size {*}$core_size]

set aspect [expr {[lindex $die_size 0] / [lindex $die_size 1]}]
lassign $aspect_range aspect_low aspect_high
result aspect [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
  [format "%.2f (%.1f to %.1f)" $aspect $aspect_low $aspect_high]

# Utilization: standard cells of the scan netlist and spares plus macros
# over core. The floor is the figure at RTL freeze less 2 points. The
# outline is frozen, so the route queue of release 1.1 took the scan
# netlist from 46% to 49% (base) and 51% (final), and the mends of
# release 1.3 to 53.0% and 55.4% (run r36). The ceiling leaves about 1.5
# points above the final revision, and the tree, hold buffers and
# repairs add about 3 to what it admits.
set util_floor   0.42
set util_ceiling 0.57

# Spares are added at placement, so the scan netlist's area leaves them
# out and they are counted here.
set macro_area 0.0
set cell_area  0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set box  [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[[$inst getMaster] isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set property  [odb::dbDoubleProperty_find $block scan_netlist_cell_area]
if {$property eq "NULL"} {
  result utilization 0 "no scan netlist cell area stored by the floorplan"
} else {
  set scan_area [$property getValue]
  set util      [expr {($scan_area + $spare_area + $macro_area) / $core_area}]
  set bare      [expr {($scan_area + $macro_area) / $core_area}]
  set placed    [expr {($cell_area + $macro_area) / $core_area}]
  result utilization [expr {$util >= $util_floor && $util <= $util_ceiling}] \
    [format "%.3f (%.2f to %.2f) with %.0f um2 of spares, %.3f without, %.3f as placed" \
      $util $util_floor $util_ceiling $spare_area $bare $placed]
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [macro_role $inst] $inst
  }
}
set roles [concat $north_strip $south_strip]
set known [expr {[lsort [dict keys $macros]] eq [lsort $roles]}]
result macros $known "[dict size $macros] found, roles [lsort [dict keys $macros]]"

if {$known} {
  foreach strip [list $north_strip $south_strip] side {north south} {
    set lefts [lmap role $strip {[[dict get $macros $role] getBBox] xMin}]
    set ordered [expr {$lefts eq [lsort -integer $lefts]}]
    set flush 1
    foreach role $strip {
      set box [[dict get $macros $role] getBBox]
      if {$side eq "north" && [$box yMax] != [$core yMax] || $side eq "south" && [$box yMin] != [$core yMin]} {
        set flush 0
      }
    }
    result "$side strip" [expr {$ordered && $flush}] "west to east $strip, flush with the core edge: [expr {$flush ? "yes" : "no"}]"
  }

  # Signal pins must lie on the macro edge that faces the rows
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach role $roles {
    set inst [dict get $macros $role]
    set box  [$inst getBBox]
    set pins_ly [$box yMax]
    set pins_uy [$box yMin]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set pins_ly [expr {min($pins_ly, [$pin yMin])}]
      set pins_uy [expr {max($pins_uy, [$pin yMax])}]
    }
    if {$pins_ly == [$box yMin] && $pins_uy <= [$box yMin] + $dbu} {
      set edge south
    } elseif {$pins_uy == [$box yMax] && $pins_ly >= [$box yMax] - $dbu} {
      set edge north
    } else {
      set edge "no single"
    }
    set rows_side [expr {[$box yMin] > $core_middle ? "south" : "north"}]
    result "macro $role" [expr {$edge eq $rows_side}] \
      "[$inst getOrient], pins on the $edge edge, rows to the $rows_side, [$inst getName]"
  }
}

# ----------------------------------------------------------------------
# Keep-outs over the strips
# ----------------------------------------------------------------------

# Strips are as tall as the tallest macro, from the core edges
set strip_height 0
dict for {role inst} $macros {
  set strip_height [expr {max($strip_height, [[$inst getMaster] getHeight])}]
}
set strip_ly [expr {[$core yMax] - $strip_height}]
set strip_uy [expr {[$core yMin] + $strip_height}]
set halo     [expr {round($macro_halo * $dbu)}]

set row_hits 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $strip_ly - $halo || [$box yMin] < $strip_uy + $halo} {
    incr row_hits
  }
}
result "keep-out rows" [expr {$row_hits == 0}] "$row_hits rows within a strip or its halo"

set covered {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0 && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} {
    if {[$box yMin] <= [$core yMin] && [$box yMax] >= $strip_uy + $halo} {
      lappend covered south
    }
    if {[$box yMax] >= [$core yMax] && [$box yMin] <= $strip_ly - $halo} {
      lappend covered north
    }
  }
}
set placement_ok [expr {"south" in $covered && "north" in $covered}]
result "keep-out placement" $placement_ok "hard blockages over [expr {[llength $covered] ? [lsort -unique $covered] : "no"}] strip"

set cell_hits 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] > $strip_ly - $halo || [$box yMin] < $strip_uy + $halo} {
    incr cell_hits
  }
}
result "keep-out cells" [expr {$cell_hits == 0}] "$cell_hits standard cells within a strip or its halo"

# Box of a master shape in die coordinates, for the orientations used
proc placed_box {inst box} {
  set master [$inst getMaster]
  set place  [$inst getBBox]
  set width  [$master getWidth]
  set height [$master getHeight]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0   { return [list [expr {[$place xMin] + $x0}] [expr {[$place yMin] + $y0}] [expr {[$place xMin] + $x1}] [expr {[$place yMin] + $y1}]] }
    MX   { return [list [expr {[$place xMin] + $x0}] [expr {[$place yMin] + $height - $y1}] [expr {[$place xMin] + $x1}] [expr {[$place yMin] + $height - $y0}]] }
    MY   { return [list [expr {[$place xMin] + $width - $x1}] [expr {[$place yMin] + $y0}] [expr {[$place xMin] + $width - $x0}] [expr {[$place yMin] + $y1}]] }
    R180 { return [list [expr {[$place xMin] + $width - $x1}] [expr {[$place yMin] + $height - $y1}] [expr {[$place xMin] + $width - $x0}] [expr {[$place yMin] + $height - $y0}]] }
  }
  error "orientation [$inst getOrient] of [$inst getName]"
}

# True when a square of the given side fits in the box clear of every
# shape. Each shape grows by half the side and the box shrinks by as much,
# and every x slab of the shrunk box is searched for an uncovered y.
proc square_fits {shapes box side} {
  set half [expr {$side / 2}]
  lassign $box low_x low_y high_x high_y
  set low_x  [expr {$low_x + $half}]
  set low_y  [expr {$low_y + $half}]
  set high_x [expr {$high_x - $half}]
  set high_y [expr {$high_y - $half}]
  if {$low_x >= $high_x || $low_y >= $high_y} {
    return 0
  }
  set grown {}
  set edges [list $low_x $high_x]
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    set x0 [expr {$x0 - $half + 1}]
    set x1 [expr {$x1 + $half - 1}]
    if {$x1 <= $low_x || $x0 >= $high_x} {
      continue
    }
    lappend grown [list $x0 [expr {$y0 - $half + 1}] $x1 [expr {$y1 + $half - 1}]]
    lappend edges [expr {max($x0, $low_x)}] [expr {min($x1, $high_x)}]
  }
  set edges [lsort -integer -unique $edges]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set middle [expr {($left + $right) / 2.0}]
    set spans {}
    foreach shape $grown {
      lassign $shape x0 y0 x1 y1
      if {$x0 <= $middle && $x1 >= $middle} {
        lappend spans [list $y0 $y1]
      }
    }
    set reach $low_y
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$reach >= $high_y} {
        break
      }
      if {$y0 > $reach} {
        return 1
      }
      set reach [expr {max($reach, $y1)}]
    }
    if {$reach < $high_y} {
      return 1
    }
  }
  return 0
}

# A layer is closed over a macro when its obstructions, its supply pins
# and block obstructions leave no room for a wire of minimum width with
# spacing on both sides.
set open_layers {}
dict for {role inst} $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend open_layers "$role:orient"
    continue
  }
  set box    [$inst getBBox]
  set access [expr {round($pin_access_depth * $dbu)}]
  set north  [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
  set low    [expr {$north ? [$box yMin] + $access : [$box yMin]}]
  set high   [expr {$north ? [$box yMax] : [$box yMax] - $access}]
  foreach layer_name $strip_closed_layers {
    set layer  [$tech findLayer $layer_name]
    set shapes {}
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        lappend shapes [placed_box $inst $obstruction]
      }
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq $layer} {
            lappend shapes [placed_box $inst $geometry]
          }
        }
      }
    }
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[$shape getTechLayer] eq $layer} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    set opening [expr {[$layer getWidth] + 2 * [$layer getSpacing]}]
    if {[square_fits $shapes [list [$box xMin] $low [$box xMax] $high] $opening]} {
      lappend open_layers "$role:$layer_name"
    }
  }
}
result "keep-out routing" [expr {[llength $open_layers] == 0}] \
  "[join $strip_closed_layers ,] closed over every macro[expr {[llength $open_layers] ? ", open: $open_layers" : ""}]"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc pin_side {bterm} {
  set die [$::block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} { return north }
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
    }
  }
  return none
}

set wrong_side {}
set outside_gap {}
set bad_layer {}
set min_pin_level [level Metal2]
set max_pin_level [level Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {[regexp {^p([0-7])_} $name -> port]} {
    set wanted [expr {$port < 4 ? "north" : "south"}]
    lassign [pin_gap $port] gap_lx gap_ux
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[um [$box xMin]] < $gap_lx || [um [$box xMax]] > $gap_ux} {
          lappend outside_gap $name
        }
      }
    }
  } else {
    set wanted west
  }
  if {$side ne $wanted} {
    lappend wrong_side "$name:$side"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_level [[$box getTechLayer] getRoutingLevel]
      if {$pin_level < $min_pin_level || $pin_level > $max_pin_level} {
        lappend bad_layer "$name:[[$box getTechLayer] getName]"
      }
    }
  }
}
result "pin sides" [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] off their side (p0-p3 north, p4-p7 south, rest west) [lrange $wrong_side 0 4]"
result "pin gaps" [expr {[llength $outside_gap] == 0}] \
  "[llength $outside_gap] port pins outside the gap beside their SRAM [lrange $outside_gap 0 4]"
result "pin layers" [expr {[llength $bad_layer] == 0}] \
  "[llength $bad_layer] signal pins off Metal2 to Metal5 [lrange $bad_layer 0 4]"

set clock_pin [$block findBTerm clk]
if {$clock_pin eq "NULL"} {
  result "clock pin" 0 "no clk port"
} else {
  set clock_box  [lindex [[lindex [$clock_pin getBPins] 0] getBoxes] 0]
  set clock_y    [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
  set middle     [um [expr {([$core yMin] + [$core yMax]) / 2}]]
  set clock_west [expr {[pin_side $clock_pin] eq "west"}]
  result "clock pin" [expr {$clock_west && abs($clock_y - $middle) <= 1.0}] \
    [format "clk at y %.2f, core middle %.2f um" $clock_y $middle]
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set layer_settings [concat $min_routing_layer $max_routing_layer $edge_pin_layers $west_pin_layer]
set stored_levels  [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
set layers_ok 1
foreach name $layer_settings {
  if {[level $name] < [level Metal1] || [level $name] > [level Metal5]} {
    set layers_ok 0
  }
}
foreach stored $stored_levels {
  if {$stored < [level Metal1] || $stored > [level Metal5]} {
    set layers_ok 0
  }
}
result "routing layers" $layers_ok \
  "settings $min_routing_layer-$max_routing_layer, pins [join [lsort -unique [concat $edge_pin_layers $west_pin_layer]] ,], database levels [join $stored_levels -]"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

set plain_left 0
set scan_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict keys $scan_twins]} {
    incr plain_left
  }
  if {[is_scan_flop $inst]} {
    incr scan_total
  }
}
result "scan flops" [expr {$plain_left == 0 && $scan_total > 0}] "$scan_total scan flops, $plain_left plain flops"

# Follows scan_in[k] through buffers from SCD to Q to the port scan_out[k]
proc trace_chain {chain} {
  set start [find_port $::block "scan_in\[$chain\]"]
  set stop  [find_port $::block "scan_out\[$chain\]"]
  if {$start eq "NULL" || $stop eq "NULL" || [$start getNet] eq "NULL"} {
    return [list {} "no scan ports"]
  }
  set order {}
  set seen  [dict create]
  set net   [$start getNet]
  while {1} {
    set next  {}
    set ended 0
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      foreach bterm [$current getBTerms] {
        if {$bterm eq $stop} {
          set ended 1
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
          lappend next $inst
        } elseif {[is_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $next] > 1} {
      return [list $order "branches after [llength $order] flops"]
    }
    if {[llength $next] == 0} {
      return [list $order [expr {$ended ? "" : "broken after [llength $order] flops"}]]
    }
    if {$ended} {
      return [list $order "reaches scan_out early"]
    }
    set flop [lindex $next 0]
    if {[dict exists $seen $flop]} {
      return [list $order "loops"]
    }
    dict set seen $flop 1
    lappend order $flop
    set net [pin_net $flop Q]
    if {$net eq ""} {
      return [list $order "Q of [$flop getName] unconnected"]
    }
  }
}

set on_chains    0
set core_lengths {}
set spares_on    0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] order problem
  set domains [lsort -unique [lmap flop $order {clock_domain $flop}]]
  set wanted  [lindex $chain_clocks $chain]
  set last    [lindex $order end]
  set end_ok  [expr {$last ne "" && ![first_stage $last]}]
  set passed  [expr {$problem eq "" && [llength $order] > 0 && $domains eq [list $wanted] && $end_ok}]
  set detail  [format "%5d flops, clock %s" [llength $order] [join $domains ,]]
  if {$problem ne ""} {
    append detail ", $problem"
  }
  if {$last ne "" && !$end_ok} {
    append detail ", ends on first stage [$last getName]"
  }
  result "chain $chain" $passed $detail
  if {$wanted eq "clk"} {
    lappend core_lengths [llength $order]
  }
  incr on_chains [llength $order]
  foreach flop $order {
    if {[string match spare_* [$flop getName]]} {
      incr spares_on
    }
  }
}

# Core-clock chains within one flop of each other
set core_lengths [lsort -integer $core_lengths]
set spread [expr {[lindex $core_lengths end] - [lindex $core_lengths 0]}]
result "chain balance" [expr {[llength $core_lengths] == 7 && $spread <= 1}] \
  [format "%d core-clock chains of %d to %d flops (spread at most 1)" [llength $core_lengths] [lindex $core_lengths 0] [lindex $core_lengths end]]
result "chain count" [expr {$on_chains == $scan_total}] "$chain_count chains hold $on_chains of $scan_total scan flops"

set enable_port [$block findBTerm scan_en]
set stray 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set net [pin_net $inst SCE]
    if {$net eq "" || [source_port $net] ne "scan_en"} {
      incr stray
    }
  }
}
result "scan enable" [expr {$enable_port ne "NULL" && $stray == 0}] "$stray scan flops not enabled from scan_en"

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

set spare_count [dict create gates 0 ties 0 flops 0]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isSequential]} {
    dict incr spare_count flops
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    dict incr spare_count ties
  } else {
    dict incr spare_count gates
  }
}
set spare_problems [spare_faults $block ""]
set spare_flops    [dict get $spare_count flops]
result "spare cells" [expr {[llength $spare_problems] == 0 && $spare_flops > 0 && $spares_on == $spare_flops}] \
  [format "%d gates, %d ties, %d flops, %d of them on chains%s" [dict get $spare_count gates] \
    [dict get $spare_count ties] $spare_flops $spares_on \
    [expr {[llength $spare_problems] ? ", [llength $spare_problems] faults [lrange $spare_problems 0 4]" : ""}]]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures FAILED"
  exit 1
}
puts "check_floorplan: passed, $opens listed as open"
exit 0
