# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, SRAM strips, rows, keep-outs and pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_views slow
read_verilog $build_dir/1_synth.v
link_design $top

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------

initialize_floorplan -die_area $die_box -core_area $core_box -site $site_name

dict for {layer pitch} $track_pitch {
  lassign $pitch x_pitch y_pitch
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}

lassign $core_box core_lx core_ly core_ux core_uy
lassign $die_box  die_lx  die_ly  die_ux  die_uy

# ----------------------------------------------------------------------
# SRAM strips
# ----------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set role [macro_role $inst]
  if {$role eq "" || [dict exists $macros $role]} {
    error "macro [$inst getName] has no role of its own in the strips"
  }
  dict set macros $role $inst
}
if {[dict size $macros] != [llength $north_strip] + [llength $south_strip]} {
  error "found [dict size $macros] SRAMs for [llength $north_strip] + [llength $south_strip] slots"
}

# The macros have every signal pin on the bottom edge of the LEF. North
# macros stay R0 so the pins face south onto the rows, and south macros
# are mirrored about the x axis (MX) so the pins face north.
foreach strip [list $north_strip $south_strip] orient [list $north_orient $south_orient] {
  foreach slot [strip_slots $strip] {
    lassign $slot role master left width
    set inst   [dict get $macros $role]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set bottom [expr {$strip eq $north_strip ? $core_uy - $height : $core_ly}]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------
# Rows between the strips
# ----------------------------------------------------------------------

set strip_height 0.0
dict for {role inst} $macros {
  set strip_height [expr {max($strip_height, double([[$inst getMaster] getHeight]) / $dbu)}]
}
set rows_ly [expr {$core_ly + $strip_height + $macro_halo}]
set rows_uy [expr {$core_uy - $strip_height - $macro_halo}]

foreach row [$block getRows] {
  set row_ly [[$row getBBox] yMin]
  set row_uy [[$row getBBox] yMax]
  if {$row_ly < [to_dbu $rows_ly] || $row_uy > [to_dbu $rows_uy]} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------
# Keep-outs over the strips
# ----------------------------------------------------------------------

# Hard placement blockage over each strip and its halo, gaps included
foreach band [list [list $core_ly $rows_ly] [list $rows_uy $core_uy]] {
  lassign $band band_ly band_uy
  create_blockage -region [list $core_lx $band_ly $core_ux $band_uy]
}

# The macros close Metal1 and Metal3 whole, Metal2 down to the pin edge
# and Metal4 between their supply pins. These blockages repeat that for
# the lower layers and stop short of the pin edge.
dict for {role inst} $macros {
  set box [$inst getBBox]
  set ly  [$box yMin]
  set uy  [$box yMax]
  if {[$inst getOrient] eq "R0"} {
    set ly [expr {$ly + [to_dbu $pin_access_depth]}]
  } else {
    set uy [expr {$uy - [to_dbu $pin_access_depth]}]
  }
  foreach layer_name $strip_blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] [$box xMin] $ly [$box xMax] $uy
  }
}

# Port signals fan out of each pin gap into the rows. Half density at the
# gap mouths keeps room for those wires.
foreach port {0 1 2 3 4 5 6 7} {
  lassign [pin_gap $port] gap_lx gap_ux
  if {$port < 4} {
    set region [list $gap_lx [expr {$rows_uy - $mouth_depth}] $gap_ux $rows_uy]
  } else {
    set region [list $gap_lx $rows_ly $gap_ux [expr {$rows_ly + $mouth_depth}]]
  }
  create_blockage -region $region -max_density $mouth_density
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Positions follow only from the port names and these settings, so every
# revision gets the same pins.
set port_pins [dict create]
set west_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^p([0-7])_} $name -> port]} {
    dict lappend port_pins $port $name
  } else {
    lappend west_pins $name
  }
}

# North and south: each port centred in its own gap
dict for {port names} $port_pins {
  set names [lsort -dictionary $names]
  lassign [pin_gap $port] gap_lx gap_ux
  set centre [expr {($gap_lx + $gap_ux) / 2.0}]
  set first  [snap [expr {$centre - ([llength $names] - 1) * $edge_pin_step / 2.0}] $edge_pin_step]
  set y      [expr {$port < 4 ? $die_uy - $pin_depth / 2.0 : $die_ly + $pin_depth / 2.0}]
  set index  0
  foreach name $names {
    set layer [lindex $edge_pin_layers [expr {$index % [llength $edge_pin_layers]}]]
    set x     [expr {$first + $index * $edge_pin_step}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list 0.20 $pin_depth] -placed_status
    incr index
  }
}

# West: clk at mid-height, the ring group above and the rest below
set west_track [lindex [dict get $track_pitch $west_pin_layer] 1]
set clock_y    [snap [expr {($core_ly + $core_uy) / 2.0}] $west_track]
set west_x     [expr {$die_lx + $pin_depth / 2.0}]

proc take_pins {patterns names_var} {
  upvar $names_var names
  set taken {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $names $pattern]] {
      lappend taken $name
      set names [lsearch -all -inline -exact -not $names $name]
    }
  }
  return $taken
}

set west_rest  $west_pins
set clock_pins [take_pins clk west_rest]
set upper_pins [take_pins $west_north_pins west_rest]
set lower_pins [concat [take_pins $west_south_pins west_rest] [lsort -dictionary $west_rest]]

foreach name $clock_pins {
  place_pin -pin_name $name -layer $west_pin_layer -location [list $west_x $clock_y] \
    -pin_size [list $pin_depth 0.20] -placed_status
}
foreach names [list $upper_pins $lower_pins] direction {1 -1} {
  set y [expr {$clock_y + $direction * $clock_clearance}]
  foreach name $names {
    place_pin -pin_name $name -layer $west_pin_layer -location [list $west_x $y] \
      -pin_size [list $pin_depth 0.20] -placed_status
    set y [expr {$y + $direction * $west_pin_step}]
  }
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_replace.tcl]

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

# The scan netlist's cell area is kept with the database, since later
# stages add buffers that the utilization target leaves out.
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[$inst isCore]} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
odb::dbDoubleProperty_create $block scan_netlist_cell_area $cell_area
puts [format "scan netlist cell area: %.0f um2" $cell_area]

report_design_area
write_db $build_dir/2_floorplan.odb
