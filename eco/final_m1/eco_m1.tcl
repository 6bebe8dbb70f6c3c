# ----------------------------------------------------------------------
# eco_m1.tcl
# Spare cell connections of the metal-only change final_m1
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spare_check.tcl]
source [file join [file dirname [info script]] layout_digest.tcl]

read_views slow
set start_db [env_or ECO_START $root_dir/build/final/6_final.odb]
read_db $start_db
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------

# The start is the final revision's layout rebuilt from the release
# checkout. Its cells must be those of the final layout that the change
# was made for, whose digest is kept beside the connection list.
proc read_words {path} {
  set input [open $path]
  set words {}
  foreach line [split [read $input] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line ne ""} {
      lappend words $line
    }
  }
  close $input
  return $words
}

set expected [lindex [read_words $root_dir/eco/final_m1_start.sha256] 0]
set found    [layout_digest $block]
if {$found ne $expected} {
  error "eco_m1: $start_db has cell digest {$found}, the recorded final layout {$expected}"
}
puts "eco_m1: start $start_db matches the recorded final layout ([lindex $found 1] cells)"

# ----------------------------------------------------------------------
# Connection list
# ----------------------------------------------------------------------

set ports {}
set moves {}
set cells {}
foreach line [read_words $root_dir/eco/final_m1_connections.txt] {
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    port  { lappend ports [lrange $fields 1 end] }
    move  { lappend moves [lrange $fields 1 end] }
    cell  { lappend cells [lrange $fields 1 end] }
    default { error "eco_m1: unread line '$line'" }
  }
}
if {[llength $ports] != 8} {
  error "eco_m1: [llength $ports] ports in the connection list"
}

# Registers by their name without Yosys's cell suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [regsub {\$.*$} [$inst getName] ""] $inst
  }
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
  set name [escaped $name]
  if {![dict exists $::registers $name]} {
    error "eco_m1: no register $name"
  }
  return [dict get $::registers $name]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

set used_property [odb::dbStringProperty_find $block spare_used]
set used [expr {$used_property eq "NULL" ? {} : [$used_property getValue]}]

# Spare pins that another net's wire covers, from eco_m1_access.py
set blocked [dict create]
foreach line [read_words $build_dir/eco_m1_blocked.txt] {
  dict set blocked $line 1
}

# The free spare of a master nearest a point, with none of the pins that
# it needs blocked. Flip-flops must be clocked by clk, since the group
# flops in the ring clock's box are on ring_clk.
proc nearest_spare {master point pins} {
  set best ""
  set best_distance 0
  lassign $point x y
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master || $name in $::used} {
      continue
    }
    set covered 0
    foreach pin $pins {
      if {[dict exists $::blocked "$name $pin"]} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    if {[[$inst getMaster] isSequential] && [source_port [[$inst findITerm CLK] getNet]] ne "clk"} {
      continue
    }
    lassign [inst_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && $name < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_m1: no free spare $master"
  }
  lappend ::used [$best getName]
  return $best
}

# ----------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------

# The cell libraries' default_max_fanout. Sign-off counts an antenna
# diode as capacitance, not as fanout.
set max_fanout 8

proc fanout_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

proc is_inverter {inst} {
  return [string match sg13g2_inv* [[$inst getMaster] getName]]
}

# The net of a reset's buffer tree, with fewer than max_fanout loads,
# whose nearest pin lies nearest to a point. The tree is followed up from
# a net to the first cell that is no buffer, then down through buffers.
proc reset_tree_net {net point} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [[net_driver $net] getInst]
    if {![is_buffer $inst] || [is_inverter $inst]} {
      break
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  set root  [$net getName]
  set tree  {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && ![is_inverter $inst]} {
        set output [net_driver_of $inst]
        if {$output ne ""} {
          lappend queue $output
        }
      }
    }
  }

  lassign $point x y
  set best ""
  foreach net $tree {
    if {[fanout_loads $net] >= $::max_fanout} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [inst_centre [$iterm getInst]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco_m1: no net of the reset tree of $root with a free load"
  }
  return $best
}

proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

set changed   [dict create]
set report    {}
set new_count 0

proc mark {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::changed [$net getName] $net
  }
}

proc move_pin {iterm net} {
  mark [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark $net
}

# Instance pin written as CELL/PIN
proc inst_pin {text} {
  lassign [split $text /] name pin
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco_m1: no pin $text"
  }
  return [$inst findITerm $pin]
}

# Register behind a net, through buffers and inverters, with the number
# of inverters on the way
proc source_register {net} {
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list [regsub {\$.*$} [$inst getName] ""] $inversions]
    }
    if {![is_buffer $inst]} {
      return [list "" $inversions]
    }
    if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return [list "" $inversions]
}

foreach port $ports {
  lassign $port n address data request write decode group_pin term_pin
  regexp {^(.*)\[([0-9]+)\]$} $address -> address_name address_base
  set data_reg    [register $data]
  set request_reg [register $request]

  # Nets and reference cells of the existing logic
  set nets [dict create]
  set refs [dict create]
  for {set bit 2} {$bit < 4} {incr bit} {
    set reg [register ${address_name}\[[expr {$address_base + $bit}]\]]
    dict set nets a$bit [[$reg findITerm Q] getNet]
    dict set refs a$bit $reg
  }
  foreach {symbol reg} [list data0 $data_reg request $request_reg write [register $write]] {
    dict set nets $symbol [[$reg findITerm Q] getNet]
    dict set refs $symbol $reg
  }
  set decode_inst [[inst_pin $decode/Y] getInst]
  foreach bit {0 1} {
    set found [lindex [source_register [[$decode_inst findITerm [lindex {A B} $bit]] getNet]] 0]
    set wanted [list [escaped ${address_name}\[$address_base\]] [escaped ${address_name}\[[expr {$address_base + 1}]\]]]
    if {$found ni $wanted} {
      error "eco_m1: port $n decode $decode reads $found, not address bits 0 and 1"
    }
  }
  dict set nets address_01_n [[$decode_inst findITerm Y] getNet]
  dict set refs address_01_n $decode_inst
  dict set refs reset $request_reg

  # Pins that move: each must carry this port's path_valid[2], plain at
  # the result_group NOR2 and inverted at the a221oi
  set valid [escaped gen_port\[$n\].u_in_port.path_valid\[2\]]
  set pins [dict create data/D [$data_reg findITerm D]]
  foreach {symbol text inversions} [list group_pin $group_pin 0 term_pin $term_pin 1] {
    if {$text eq "-"} {
      continue
    }
    set iterm [inst_pin $text]
    if {[source_register [$iterm getNet]] ne [list $valid $inversions]} {
      error "eco_m1: port $n $text reads [source_register [$iterm getNet]], not $valid with $inversions inversions"
    }
    dict set pins $symbol $iterm
  }
  set group_net [[[dict get $pins group_pin] getInst] findITerm Y]
  if {[$group_net getNet] ne [$block findNet [escaped gen_port\[$n\].u_in_port.result_group]]} {
    error "eco_m1: port $n $group_pin does not drive result_group"
  }
  dict set nets path_valid [[dict get $pins group_pin] getNet]
  dict set refs path_valid [[dict get $pins group_pin] getInst]
  dict set nets read_in [[$data_reg findITerm D] getNet]
  dict set refs read_in $data_reg

  # Moves
  foreach move $moves {
    lassign $move symbol to
    if {![dict exists $pins $symbol]} {
      continue
    }
    set iterm [dict get $pins $symbol]
    set net [odb::dbNet_create $block eco_m1_p${n}_$to]
    incr new_count
    move_pin $iterm $net
    dict set nets $to $net
    dict set refs $to [$iterm getInst]
  }

  # Spares, picked in list order near the existing cells that each one
  # joins, or else near the spares already picked that it joins. The
  # group gate thus lies at the route logic, and the flip-flop with the
  # register decode.
  set picked [dict create]
  foreach cell $cells {
    set label  [lindex $cell 0]
    set master [lindex $cell 1]
    set points {}
    set near   {}
    foreach pair [lrange $cell 2 end] {
      set symbol [lindex [split $pair =] 1]
      if {[dict exists $refs $symbol]} {
        lappend points [inst_centre [dict get $refs $symbol]]
      }
      dict for {other inst} $picked {
        if {$symbol in [dict get $picked $other pins]} {
          lappend near [inst_centre [dict get $picked $other inst]]
        }
      }
    }
    if {![llength $points]} {
      set points $near
    }
    if {![llength $points]} {
      error "eco_m1: cell $label joins nothing placed"
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set inst [nearest_spare $master [list $x $y] [lmap pair [lrange $cell 2 end] {lindex [split $pair =] 0}]]
    dict set picked $label inst $inst
    dict set picked $label pins [lmap pair [lrange $cell 2 end] {lindex [split $pair =] 1}]
  }

  # The request register's reset net already drives 8 loads in some
  # ports, so the flip-flop takes the net of that reset tree with a free
  # load that lies nearest to it.
  foreach cell $cells {
    if {"RESET_B=reset" in [lrange $cell 2 end]} {
      set flop [dict get $picked [lindex $cell 0] inst]
      dict set nets reset [reset_tree_net [[$request_reg findITerm RESET_B] getNet] [inst_centre $flop]]
    }
  }

  # A spare output that already has a net, the flip-flop's scan output,
  # keeps it, and every other new name gets a net of its own.
  foreach cell $cells {
    set inst [dict get $picked [lindex $cell 0] inst]
    foreach pair [lrange $cell 2 end] {
      lassign [split $pair =] pin symbol
      set iterm [$inst findITerm $pin]
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $nets $symbol]} {
        dict set nets $symbol [$iterm getNet]
      }
    }
  }
  foreach cell $cells {
    foreach pair [lrange $cell 2 end] {
      set symbol [lindex [split $pair =] 1]
      if {![dict exists $nets $symbol]} {
        dict set nets $symbol [odb::dbNet_create $block eco_m1_p${n}_$symbol]
        incr new_count
      }
    }
  }

  # Connections
  foreach cell $cells {
    lassign $cell label master
    set inst [dict get $picked $label inst]
    $inst setDoNotTouch 0
    foreach pair [lrange $cell 2 end] {
      lassign [split $pair =] pin symbol
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco_m1: $master has no pin $pin"
      }
      if {[$iterm getNet] ne [dict get $nets $symbol]} {
        move_pin $iterm [dict get $nets $symbol]
      } else {
        mark [$iterm getNet]
      }
    }
    set clock ""
    if {[[$inst getMaster] isSequential]} {
      set clock [source_port [[$inst findITerm CLK] getNet]]
    }
    lassign [inst_centre $inst] cx cy
    lappend report [format "%-4s %-12s %-20s %-18s %9.2f %8.2f  %-5s" $n $label [$inst getName] $master \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $clock]
  }
}

# ----------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------

# Every net that gained or lost a pin loses its wire and is routed again
# by eco_m1_route.py, which holds every other wire as it is.
set destroyed 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}

set used_property [odb::dbStringProperty_find $block spare_used]
if {$used_property ne "NULL"} {
  odb::dbProperty_destroy $used_property
}
odb::dbStringProperty_create $block spare_used [lsort $used]

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

set output [open $reports/eco_m1_spares.rpt w]
puts $output [format "%-4s %-12s %-20s %-18s %9s %8s  %-5s" port function spare master "x (um)" "y (um)" clock]
puts $output [join $report "\n"]
close $output

set output [open $build_dir/eco_m1_nets.txt w]
puts $output [join [lsort [dict keys $changed]] "\n"]
close $output

write_db  $build_dir/6_eco_m1_edit.odb
write_def $build_dir/6_eco_m1_edit.def
puts [format "eco_m1: %d spares used, %d new nets, %d nets to route, %d wires removed" \
  [llength $report] $new_count [dict size $changed] $destroyed]
