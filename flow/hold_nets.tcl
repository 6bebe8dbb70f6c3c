# ----------------------------------------------------------------------
# hold_nets.tcl
# Routed nets held as special nets around a router pass
# ----------------------------------------------------------------------

# A detailed_route on a routed database rips up and reroutes every
# regular net, and the router's pass on run r05 left 11 nets of the clock
# trunk open. A special net is kept as fixed shapes, so every net that
# an edit did not touch is made special for the pass and restored after.

# Special wire with the shapes of a net's routed wire. Segments and vias
# come from the path iterator. It skips the router's patches, so those
# are decoded from the wire's own opcodes (4 x, 5 y, 8 tech via, 14 patch).
proc wire_to_swire {net layers vias} {
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set xs {}
  set ys {}

  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          error "hold_nets: [$net getName] has a block via"
        }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }

  set layer NULL
  set x 0
  set y 0
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 0x1f}]
    set data   [$wire getData $index]
    switch -- $opcode {
      0 {
        set layer [dict get $layers $data]
      }
      4 {
        set x $data
      }
      5 {
        set y $data
      }
      8 {
        set via    [dict get $vias $data]
        set bottom [$via getBottomLayer]
        set layer  [expr {[$bottom getNumber] == [$layer getNumber] ? [$via getTopLayer] : $bottom}]
      }
      14 {
        set x1 [expr {$x + $data}]
        set y1 [expr {$y + [$wire getData [expr {$index + 1}]]}]
        set x2 [expr {$x + [$wire getData [expr {$index + 2}]]}]
        set y2 [expr {$y + [$wire getData [expr {$index + 3}]]}]
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        lappend xs $x1 $x2
        lappend ys $y1 $y2
        incr index 3
      }
      1 - 2 - 7 - 13 {
        error "hold_nets: [$net getName] has wire opcode $opcode, which is not decoded"
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Makes every routed signal net outside the dirty set special, with its
# wire set aside. Returns a dict of name to {net wire length count box
# guides}. The router stops on the guides of a special net (DRT-0218),
# so they are set aside too. The pins of a special net get no access
# point from the router, and one left from the route stage stops it when
# it writes its own back (DRT-0300), so those are cleared.
proc hold_nets {block dirty} {
  set tech   [$block getTech]
  set layers [dict create]
  foreach layer [$tech getLayers] {
    dict set layers [$layer getNumber] $layer
  }
  set vias [dict create]
  foreach via [$tech getVias] {
    dict set vias [$via getId] $via
  }

  set held [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $dirty $name]} {
      continue
    }
    set box [wire_to_swire $net $layers $vias]
    set guides {}
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$guide isCongested]]
    }
    dict set held $name [list $net $wire [$wire length] [$wire count] $box $guides]
    $wire detach
    $net clearGuides
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  return $held
}

# Gives the held nets their own wires and guides back, and fails on any
# wire that did not come back as it was set aside
proc release_nets {held} {
  set changed {}
  dict for {name entry} $held {
    lassign $entry net wire length count box guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested
      odb::dbGuide_create $net $layer $via_layer [odb::Rect guide_box $x1 $y1 $x2 $y2] $congested
      rename guide_box {}
    }
  }
  dict for {name entry} $held {
    lassign $entry net wire length count
    set now [$net getWire]
    if {$now eq "NULL" || [$net isSpecial] || [$now length] != $length || [$now count] != $count} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "release_nets: [llength $changed] held nets changed, first [lindex $changed 0]"
  }
}

# Held nets without a non-default rule that have a shape within margin
# (in database units) of a violation in the router's report. The router
# cannot move a held wire, so these go back to it when it is stuck.
proc held_near_violations {held drc_report margin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set input [open $drc_report]
  set text  [read $input]
  close $input
  set boxes {}
  foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend boxes [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
                        [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
  }

  set near [dict create]
  dict for {name entry} $held {
    lassign $entry net wire length count box
    if {[$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    lassign $box net_x1 net_y1 net_x2 net_y2
    foreach violation $boxes {
      lassign $violation x1 y1 x2 y2
      if {$net_x2 < $x1 || $net_x1 > $x2 || $net_y2 < $y1 || $net_y1 > $y2} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox xMax] >= $x1 && [$sbox xMin] <= $x2 && [$sbox yMax] >= $y1 && [$sbox yMin] <= $y2} {
            dict set near $name $entry
          }
        }
      }
    }
  }
  return $near
}
