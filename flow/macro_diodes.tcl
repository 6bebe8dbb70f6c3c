# ----------------------------------------------------------------------
# macro_diodes.tcl
# Antenna diodes at the SRAM pins
# ----------------------------------------------------------------------

# check_antennas reads an SRAM by its abstract only, which leaves out
# most of the metal inside the macro and the layer that joins an output's
# driver. A net across a macro edge can therefore break the antenna rule
# in the GDS while check_antennas passes. Each SRAM input, and each gate
# that an SRAM output drives, gets a diode of its own placed beside the
# pin, so the router joins the two on the lowest metal. The diode keeps
# the pin that it protects in the instance property diode_for.

# Pins that need a diode, as a dict of "instance/pin" to dbITerm
proc macro_diode_pins {block diode_master} {
  set pins [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        dict set pins [$inst getName]/[[$iterm getMTerm] getName] $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && [$load_inst getMaster] ne $diode_master && ![[$load_inst getMaster] isBlock]} {
            dict set pins [$load_inst getName]/[[$load getMTerm] getName] $load
          }
        }
      }
    }
  }
  return $pins
}

# Diodes of this step, as a dict of protected pin to dbInst
proc macro_diodes_placed {block diode_master} {
  set diodes [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $diode_master} {
      continue
    }
    set property [odb::dbStringProperty_find $inst diode_for]
    if {$property ne "NULL"} {
      dict set diodes [$property getValue] $inst
    }
  }
  return $diodes
}

# Site in the row nearest to a pin, as {x y orient} in database units.
# Rows are given as a list of {centre row}.
proc diode_site {rows site width iterm} {
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  foreach item $rows {
    lassign $item centre row
    set distance [expr {abs($centre - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set x   [expr {[$box xMin] + round(($pin_x - $width / 2.0 - [$box xMin]) / double($site)) * $site}]
  set x   [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  return [list $x [$box yMin] [$row getOrient]]
}

# Adds a diode beside every pin that lacks one, and joins a diode whose
# pin has moved to another net (a buffer inserted ahead of it) to that
# net. The caller legalizes. Returns {added rejoined}.
proc macro_diodes {block diode_cell} {
  set master  [[ord::get_db] findMaster $diode_cell]
  set pins    [macro_diode_pins $block $master]
  set diodes  [macro_diodes_placed $block $master]
  set site    [expr {round($::site_width * [[$block getTech] getDbUnitsPerMicron])}]
  set width   [$master getWidth]
  set rows    [lmap row [$block getRows] {list [expr {([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2}] $row}]
  set added   0
  set rejoined 0
  set index   [dict size $diodes]

  dict for {key iterm} $pins {
    set net [$iterm getNet]
    if {[dict exists $diodes $key]} {
      set diode_pin [[dict get $diodes $key] findITerm A]
      if {[$diode_pin getNet] ne $net} {
        $diode_pin disconnect
        $diode_pin connect $net
        incr rejoined
      }
      continue
    }
    while {[$block findInst macro_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    odb::dbStringProperty_create $diode diode_for $key
    lassign [diode_site $rows $site $width $iterm] x y orient
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
  puts [format "macro diodes: %d pins, %d diodes added, %d joined again" [dict size $pins] $added $rejoined]
  return [list $added $rejoined]
}

# Stops the stage unless every pin has its diode on its own net. Prints
# the farthest distance from a pin to its diode.
proc check_macro_diodes {block diode_cell} {
  set master [[ord::get_db] findMaster $diode_cell]
  set pins   [macro_diode_pins $block $master]
  set diodes [macro_diodes_placed $block $master]
  set dbu    [[$block getTech] getDbUnitsPerMicron]
  set missing {}
  set farthest {0 ""}
  dict for {key iterm} $pins {
    if {![dict exists $diodes $key] || [[[dict get $diodes $key] findITerm A] getNet] ne [$iterm getNet]} {
      lappend missing $key
      continue
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    lassign [[[dict get $diodes $key] findITerm A] getAvgXY] - diode_x diode_y
    set distance [expr {(abs($pin_x - $diode_x) + abs($pin_y - $diode_y)) / double($dbu)}]
    if {$distance > [lindex $farthest 0]} {
      set farthest [list $distance $key]
    }
  }
  if {[llength $missing]} {
    error "macro diodes: [llength $missing] of [dict size $pins] pins without their diode, first [lindex $missing 0]"
  }
  set line [format "macro diodes: %d pins with their diode, farthest %.1f um (%s)" \
    [dict size $pins] {*}$farthest]
  puts $line
  return $line
}
