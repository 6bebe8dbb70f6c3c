# ----------------------------------------------------------------------
# routed_repair.tcl
# Sign-off repair on a routed database
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Diodes aside from fanout
# ----------------------------------------------------------------------

# Sign-off counts an antenna diode as capacitance and not as fanout, but
# the timer and the resizer count every input. Run r09's ECO stage
# buffered six nets that were over the limit of 8 only with their diodes.
# The diode's input gets a fanout load of 0 in a run-time copy of each
# cell library, read in place of the kit's. Called ahead of read_views.
proc diodes_aside_from_fanout {} {
  foreach corner [dict keys $::corner_libs] {
    set libs {}
    foreach lib [dict get $::corner_libs $corner] {
      if {[string match sg13g2_stdcell_* [file tail $lib]]} {
        set lib [diode_fanout_liberty $lib]
      }
      lappend libs $lib
    }
    dict set ::corner_libs $corner $libs
  }
}

proc diode_fanout_liberty {lib} {
  set input [open $lib]
  set text  [read $input]
  close $input
  if {![regsub {(cell \(sg13g2_antennanp\) \{.*?pin \(A\) \{)} $text "\\1\n      fanout_load : 0;" text]} {
    error "diode_fanout_liberty: no input pin of sg13g2_antennanp in $lib"
  }
  set folder $::build_dir/libs
  file mkdir $folder
  set copy   $folder/[file tail $lib]
  set output [open $copy.[pid] w]
  puts -nonewline $output $text
  close $output
  file rename -force $copy.[pid] $copy
  return $copy
}

# ----------------------------------------------------------------------
# Netlist state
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

# Checksum of each routed net's wire, opcodes and data
proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set data {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set signatures [$net getName] [zlib crc32 $data]
  }
  return $signatures
}

# Names of nets whose wire is new, gone or different
proc changed_wires {before after} {
  set changed {}
  dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      lappend changed $name
    }
  }
  dict for {name signature} $before {
    if {![dict exists $after $name]} {
      lappend changed $name
    }
  }
  return $changed
}

# ----------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------

# What sign-off would flag on the loaded parasitics: negative setup or
# hold slack at a corner, and pins over their slew, capacitance or fanout
# limit
proc signoff_violations {corners} {
  set found [dict create setup 0 hold 0]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0} {
      dict incr found setup
    }
    if {[sta::worst_slack_scene $scene min] < 0} {
      dict incr found hold
    }
  }
  foreach {kind check} {slew max_slew capacitance max_capacitance fanout max_fanout} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    dict set found $kind [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
  }
  return $found
}

proc describe_violations {found} {
  return [join [lmap {kind count} $found {string cat $kind " " $count}] {, }]
}

# Liberty limits every net to a fanout of 8. Repair_design leaves clock
# nets alone, so a clock net over the limit gets a level of buffers of
# its driver's master, one for each group of loads.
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

proc split_clock_nets {block tag} {
  set limit  8
  set diode  [[ord::get_db] findMaster sg13g2_antennanp]
  set count  0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver {}
    set loads  {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getInst] getMaster] ne $diode} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set groups [split_loads $loads $limit]
    foreach group $groups {
      set name  clock_split_$count
      while {[$block findInst $name] ne "NULL"} {
        set name clock_split_[incr count]
      }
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
      incr count
    }
    puts [format "%s: %s drove %d loads, split over %d buffers" $tag [$net getName] [llength $loads] [llength $groups]]
  }
}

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

proc size_up_capacitance_violators {block dont_use tag} {
  foreach pin [capacitance_violators] {
    regexp {^(.*)/[^/]+$} $pin -> inst_name
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      error "$tag: no cell $inst_name for $pin"
    }
    set master [[$inst getMaster] getName]
    set larger {}
    if {[regexp {^(.*)_(\d+)$} $master -> family drive]} {
      foreach step {2 4 8 16} {
        set candidate [[ord::get_db] findMaster ${family}_$step]
        if {$step > $drive && $candidate ne "NULL" && "${family}_$step" ni $dont_use} {
          set larger $candidate
          break
        }
      }
    }
    if {$larger eq ""} {
      puts "$tag: $pin over its capacitance limit, $master has no larger drive"
      continue
    }
    $inst swapMaster $larger
    puts "$tag: $pin over its capacitance limit, $master sized up to [$larger getName]"
  }
}

# Each repair runs only when sign-off would flag its kind of violation,
# and then repairs some way above it, because the changed nets are timed
# with estimates until the next extraction. scan_en is free, so shift
# paths get their hold repair too.
set repair_setup_margin 0.10
set repair_hold_margin  0.08
set repair_slew_margin  10
set repair_cap_margin   5

# The resizer's repairs of the violations found, with scan_en free. Each
# opens its own incremental global route for the nets that it edits, and
# refuses to start inside one that is already open: in run r19
# repair_timing after global_route -start_incremental stopped with
# EST-0104 (inconsistent parasitics state). They therefore run ahead of
# it. Setup is repaired by sizing in a session of its own
# (sizes_from_new_session), because repair_timing -setup stopped with
# EST-0104 here in runs r23 and r24 as well.
proc resizer_repairs {found} {
  if {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout] > 0} {
    repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
  }
  if {[dict get $found hold] > 0} {
    repair_timing -hold -hold_margin $::repair_hold_margin
  }
}

# Cell sizes that repair_timing -setup finds on the extracted checkpoint
# in a new session (route_sizing.tcl), one "instance master" a line
proc sizes_from_new_session {checkpoint spef tag} {
  set file [file rootname $checkpoint]_sizing.txt
  file delete $file
  set ::env(ROUTED_DB)   $checkpoint
  set ::env(ROUTED_SPEF) $spef
  set ::env(SIZING_FILE) $file
  exec openroad -no_init -exit -threads $::threads -log [file rootname $checkpoint]_sizing.log \
    [file join $::root_dir flow route_sizing.tcl] >@ stdout 2>@ stderr
  set input [open $file]
  set sizes [lsearch -all -inline -not [split [read $input] "\n"] {}]
  close $input
  puts "$tag: [llength $sizes] cells sized in a new session"
  return $sizes
}

# Edits made directly in the database, inside an open incremental global
# route so that the router sees the nets they change: the sizes found in
# a new session, and RESIZE_CELL ("instance master"), which sizes one
# named cell to exercise the router pass when nothing needs repair.
proc database_repairs {block dont_use tag {sizes {}}} {
  split_clock_nets $block $tag
  size_up_capacitance_violators $block $dont_use $tag
  set resize [env_or RESIZE_CELL ""]
  if {$resize ne ""} {
    lappend sizes $resize
  }
  # Split on blanks, not as a Tcl list, which would drop the backslashes
  # of the database's names (gen_port\[0\]...) and find no cell (run r31).
  foreach resize $sizes {
    lassign [regexp -all -inline {\S+} $resize] name master_name
    set inst   [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "$tag: no cell or master for the size '$resize'"
    }
    puts "$tag: $name sized from [[$inst getMaster] getName] to $master_name"
    $inst swapMaster $master
  }
}

# ----------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------

# Only new and resized cells move. A new cell under a non-default-rule
# net's Metal2 wire has no access to its pins, so placement blockages
# keep new cells out from under them. Returns the counts of added,
# resized and removed cells.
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

proc legalize_edits {block cells_before} {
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
  return [list $added $resized $removed]
}

# ----------------------------------------------------------------------
# Repair in the routing session
# ----------------------------------------------------------------------

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Extracts a checkpoint of the session's database in a session of its
# own, because the extractor rewrites the wires of the database that it
# reads, and reads the result at each corner
proc extract_checkpoint {odb spef} {
  write_db $odb
  set ::env(ROUTED_DB)   $odb
  set ::env(ROUTED_SPEF) $spef
  exec openroad -no_init -exit -threads $::threads -log [file rootname $spef]_extract.log \
    [file join $::root_dir flow extract.tcl] >@ stdout 2>@ stderr

  # The session's last estimate came from a global route that the
  # detailed router has replaced, and repair_timing -hold then stopped
  # with EST-0104 (run r30). From a placement estimate it repaired the
  # same checkpoint's hold in a new session.
  estimate_parasitics -placement
  read_corner_spefs $spef
}

# The router keeps its own copy of the routed design for the rest of a
# session and takes the database's edits from it, so a detailed_route
# after the first leaves the untouched nets as they are. A first
# detailed_route in a new session starts from thousands of violations
# that it does not clear (run record r11). This step therefore runs in
# the session of the detailed route: extract, repair what sign-off would
# flag, and route again.
#
# A round after the first is given the worst setup slack of the round
# before (previous_worst, ns at the slow corner). It repairs only while
# sign-off would still flag setup and the round before gained on that
# slack, and otherwise leaves the design as its checkpoint has it.
#
# Returns a dict: the lines for the stage's summary (line), the
# checkpoint's worst setup slack (worst), the corners with a setup miss
# (setup), and whether the round edited the design (edited).
proc repair_in_session {tag checkpoint spef drc_report diode_cell dont_use {previous_worst ""}} {
  set start  [clock seconds]
  set block  [ord::get_db_block]
  set wires  [wire_signatures $block]
  extract_checkpoint $checkpoint $spef
  set slack  [report_corners extracted {slow fast}]
  set worst  [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]

  # Worst setup paths of the checkpoint at the slow corner
  set paths [file rootname $checkpoint]
  report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end > ${paths}_endpoints.rpt
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    -fields {fanout cap slew input_pins} > ${paths}_paths.rpt

  set cells_before [cell_states $block]
  set pins_before  [net_pins $block]
  unset_case_analysis [get_ports scan_en]
  set found [signoff_violations {slow fast}]
  puts "$tag: sign-off violations [describe_violations $found]"
  set result [dict create worst $worst setup [dict get $found setup] edited 0]

  if {$previous_worst ne ""} {
    set reason ""
    if {[dict get $found setup] == 0} {
      set reason "no setup miss"
    } elseif {$worst <= $previous_worst} {
      set reason [format "worst setup %.3f ns, no gain on %.3f ns of the round before" $worst $previous_worst]
    }
    if {$reason ne ""} {
      set_case_analysis 0 [get_ports scan_en]
      set line "$tag repair: not run, $reason"
      puts $line
      return [dict merge $result [dict create line "$slack\n$line"]]
    }
  }

  resizer_repairs $found
  set_case_analysis 0 [get_ports scan_en]
  set sizes {}
  if {[dict get $found setup] > 0} {
    set sizes [sizes_from_new_session $checkpoint $spef $tag]
  }
  global_route -start_incremental
  database_repairs $block $dont_use $tag $sizes
  macro_diodes $block $diode_cell

  if {![dict size [dirty_nets $block $cells_before $pins_before]]} {
    global_route -end_incremental
    puts "$tag: nothing to repair"
    return [dict merge $result [dict create line "$slack\n$tag repair: nothing to repair"]]
  }
  dict set result edited 1

  lassign [legalize_edits $block $cells_before] added resized removed
  set dirty [dirty_nets $block $cells_before $pins_before]
  puts [format "%s: %d cells added, %d resized, %d removed, %d nets to route" \
    $tag $added $resized $removed [dict size $dirty]]

  # An edited net keeps its old wire unless it is destroyed, and in run
  # r12 the router then left both nets of a resized cell with no wire.
  destroy_wires $dirty
  global_route -end_incremental

  repair_antennas $diode_cell -iterations 1 -ratio_margin 10
  check_placement -verbose
  global_connect
  set dirty [dirty_nets $block $cells_before $pins_before]
  destroy_wires $dirty

  route_with_antenna_rounds $drc_report $diode_cell

  # The antenna rounds may give more nets a diode, and with it a new pin.
  set dirty [dirty_nets $block $cells_before $pins_before]

  # In run r11 the router reported no violation after a resize, but left
  # both nets of the resized cell without a wire in the database, so an
  # edited net without a wire stops the stage.
  set after   [wire_signatures $block]
  set changed [changed_wires $wires $after]
  set others  [lmap name $changed {expr {[dict exists $dirty $name] ? [continue] : $name}}]
  set open    {}
  dict for {name net} $dirty {
    if {![dict exists $after $name] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open $name
    }
  }
  set line [format "%s repair: %d cells added, %d resized, %d removed, %d nets with changed wires, %d of them untouched by the edits, %d edited nets without a wire, %d minutes" \
    $tag $added $resized $removed [llength $changed] [llength $others] [llength $open] \
    [expr {([clock seconds] - $start + 30) / 60}]]
  puts $line
  if {[llength $open]} {
    error "$tag: [llength $open] edited nets left without a wire, first [lindex $open 0]"
  }
  # The router may move a neighbour's wire to clear a spacing rule. Such
  # a net is extracted and checked again like any other, so it is named
  # and counted, and does not stop the stage.
  foreach name [lrange $others 0 19] {
    puts "$tag: untouched net $name has a new wire"
  }
  return [dict merge $result [dict create line "$slack\n$line"]]
}

# ----------------------------------------------------------------------
# Nets extracted in parts
# ----------------------------------------------------------------------

# Names of the nets whose pins and resistors spef_parts.py finds in more
# than one part. The script exits non-zero on a file that it cannot read,
# and exec then stops the stage.
proc spef_nets_in_parts {spef} {
  set list [file rootname $spef]_in_parts.txt
  file delete $list
  set output [exec python3 [file join $::root_dir flow spef_parts.py] $spef --list $list 2>@ stderr]
  puts $output
  if {![regexp -line {^spef_parts: (\d+) of \d+ nets in parts$} $output -> count]} {
    error "spef_nets_in_parts: no count of nets in parts for $spef"
  }
  set input [open $list]
  set names [lsearch -all -inline -not [split [read $input] "\n"] {}]
  close $input
  if {[llength $names] != $count} {
    error "spef_nets_in_parts: $list names [llength $names] nets, the script counted $count"
  }
  return $names
}

# Signal nets with a wire on the cells within margin (um) of the pins of
# the given nets, clock nets left out
proc nets_near {block nets margin} {
  set reach [expr {round($margin * [[$block getTech] getDbUnitsPerMicron])}]
  set boxes {}
  dict for {name net} $nets {
    set xs {}
    set ys {}
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
      set box [$pin getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
                        [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
  }
  set near [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach region $boxes {
      lassign $region x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
          continue
        }
        dict set near [$net getName] $net
      }
    }
  }
  return $near
}

# In run r37 the router's Metal2 path to _072125_/A2 of net37013 ended
# on the end of another Metal2 path of the net without sharing a node of
# the wire. LVS found the net whole, but the extractor left the pin apart
# and sign-off failed on its parasitics. A net in parts on the extracted
# checkpoint therefore loses its wire and is routed again in this
# session, and the stage stops if one is still in parts after the last
# attempt. Returns the line for the stage's summary.
#
# Routed again alone, net37013 got the same wire three times (run r38),
# so each later attempt also routes again the nets of the cells within
# one more margin (um) of its pins.
proc reroute_nets_in_parts {checkpoint drc_report diode_cell attempts margin} {
  set block    [ord::get_db_block]
  set found    [dict create]
  set rerouted [dict create]
  for {set attempt 1} {1} {incr attempt} {
    extract_checkpoint $checkpoint.odb $checkpoint.spef
    set names [spef_nets_in_parts $checkpoint.spef]
    foreach name $names {
      dict set found $name 1
    }
    if {![llength $names]} {
      break
    }
    if {$attempt > $attempts} {
      error "nets in parts: [llength $names] still in parts after $attempts attempts, first [lindex $names 0]"
    }

    # SPEF escapes every hierarchy dot of a name, the database only its
    # brackets (run r40 stopped here on gen_port\[5\]\.u_in_port...).
    set nets [dict create]
    foreach name $names {
      set net [$block findNet [regsub -all {\\([^][])} $name {\1}]]
      if {$net eq "NULL"} {
        error "nets in parts: no net $name in the database"
      }
      dict set nets $name $net
    }
    set reach [expr {($attempt - 1) * $margin}]
    if {$reach > 0} {
      set nets [dict merge $nets [nets_near $block $nets $reach]]
    }
    foreach name [dict keys $nets] {
      dict set rerouted $name 1
    }
    puts [format "nets in parts, attempt %d: %s, routed again with %d nets within %s um" \
      $attempt [join $names {, }] [expr {[dict size $nets] - [llength $names]}] $reach]

    global_route -start_incremental
    destroy_wires $nets
    global_route -end_incremental
    route_with_antenna_rounds $drc_report $diode_cell
    dict for {name net} $nets {
      if {[$net getWire] eq "NULL"} {
        error "nets in parts: $name left without a wire"
      }
    }
  }

  set line "nets in parts: 0 found"
  if {[dict size $found]} {
    set line [format "nets in parts: %d found, 0 left after attempt %d of %d, %d nets routed again" \
      [dict size $found] [expr {$attempt - 1}] $attempts [dict size $rerouted]]
  }
  puts $line
  return $line
}
