# ----------------------------------------------------------------------
# views.tcl
# Abstract LEF and netlist of the block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_views slow
read_db $build_dir/6_final.odb

set block     [ord::get_db_block]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set views_dir $build_dir/views
file mkdir $views_dir

proc read_text {path} {
  set input [open $path]
  set text  [read $input]
  close $input
  return $text
}

proc write_text {path text} {
  set output [open $path w]
  puts -nonewline $output $text
  close $output
}

proc elapsed {start} {
  return [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

set start [clock milliseconds]

# The writer's own obstructions stop at the core on the east edge and
# cover TopMetal1, where the chip lands on the supply straps. They are
# replaced by one die-sized rectangle on each layer from Metal1 to the
# top routing layer.
file delete $views_dir/$top.lef $build_dir/views_abstract.lef
write_abstract_lef -bloat_occupied_layers $build_dir/views_abstract.lef

set obstruction_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend obstruction_layers [$layer getName]
  if {[$layer getName] eq $max_routing_layer} {
    break
  }
}

set die      [$block getDieArea]
set die_rect [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  format %.3f [expr {double($value) / $dbu}]
}]

set obstruction "  OBS\n"
foreach layer $obstruction_layers {
  append obstruction "    LAYER $layer ;\n"
  append obstruction "     RECT  [join $die_rect] ;\n"
}
append obstruction "  END\n"

set lef [read_text $build_dir/views_abstract.lef]
if {[regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obstruction" lef] != 1} {
  error "views: no obstruction section in the abstract of $top"
}
write_text $views_dir/$top.lef $lef
file delete $build_dir/views_abstract.lef

# Abstract check
# Every port is a pin, signal pins keep the layers of the database and
# the supply pins lie on the top supply layer only.
set lef_pins [dict create]
set pin      ""
foreach line [split $lef \n] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set lef_pins $pin {}
  } elseif {$pin ne "" && [string match "  END *" $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    dict lappend lef_pins $pin $layer
  }
}

set lef_errors {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $lef_pins $name]} {
    lappend lef_errors "pin $name missing"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    set expected [list $top_supply_layer]
  } else {
    set expected {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend expected [[$box getTechLayer] getName]
      }
    }
    set expected [lsort -unique $expected]
  }
  set written [lsort -unique [dict get $lef_pins $name]]
  if {$written ne $expected} {
    lappend lef_errors "pin $name on {$written}, expected {$expected}"
  }
}
set supply_nets [lmap net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  $net getName
}]
if {![llength $supply_nets]} {
  lappend lef_errors "no supply net"
}
foreach name $supply_nets {
  if {![dict exists $lef_pins $name]} {
    lappend lef_errors "supply pin $name missing"
  }
}
if {[dict size $lef_pins] != [llength [$block getBTerms]]} {
  lappend lef_errors "[dict size $lef_pins] pins for [llength [$block getBTerms]] ports"
}
if {[llength $lef_errors]} {
  error "views: abstract of $top fails its check\n[join [lrange $lef_errors 0 19] \n]"
}
puts "views: abstract [dict size $lef_pins] pins, obstructions on $obstruction_layers, [elapsed $start]"

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

set start [clock milliseconds]

set fill_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_masters [$master getName]
    }
  }
}

file delete $views_dir/$top.v
write_verilog -remove_cells $fill_masters $views_dir/$top.v

# Netlist check
# The instances written are those of the database less its fill.
set expected_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    incr expected_count
  }
}
set written_count 0
set fill_count    0
foreach {- master} [regexp -all -inline -line {^\s+(\S+)\s+\S+\s+\(} [read_text $views_dir/$top.v]] {
  incr written_count
  if {$master in $fill_masters} {
    incr fill_count
  }
}
if {$fill_count > 0 || $written_count != $expected_count} {
  error "views: netlist of $top has $written_count instances with $fill_count fill, expected $expected_count without fill"
}
puts "views: netlist $written_count instances, [elapsed $start]"
