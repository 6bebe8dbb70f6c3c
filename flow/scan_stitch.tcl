# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placed location
# ----------------------------------------------------------------------

# Sourced by place.tcl between global placement and repair_design, so the
# new nets are buffered with the rest.

source [file join [file dirname [info script]] scan_trace.tcl]

set scan_block  [ord::get_db_block]

# ----------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------

set domain_of [dict create]
set flops     {}
foreach inst [$scan_block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set port [clock_domain $inst]
  if {$port ni $chain_clocks} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  dict set domain_of $inst $port
  lappend flops $inst
}

# Units are the flops in stitching order. A first synchronizer stage and
# its second stage form one unit, so the first stage feeds only its own
# second stage and never ends a chain.
set pair_of [dict create]
foreach inst $flops {
  if {[first_stage $inst]} {
    set next [second_stage $inst]
    if {$next eq ""} {
      puts "scan_stitch: first stage [$inst getName] has no second stage"
      continue
    }
    dict set pair_of $inst $next
  }
}

set seconds [dict values $pair_of]
set units   [dict create]
foreach inst $flops {
  if {$inst in $seconds} {
    continue
  }
  set unit [expr {[dict exists $pair_of $inst] ? [list $inst [dict get $pair_of $inst]] : [list $inst]}]
  dict lappend units [dict get $domain_of $inst] $unit
}

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------

proc unit_location {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over horizontal bands, alternately east and west, with the
# band height that about evens the run along and across the bands
proc serpentine {units} {
  if {[llength $units] < 2} {
    return $units
  }
  set placed {}
  foreach unit $units {
    lappend placed [concat [unit_location $unit] [list $unit]]
  }
  set xs [lmap item $placed {lindex $item 0}]
  set ys [lmap item $placed {lindex $item 1}]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band   [expr {max(1, sqrt(2.0 * $width * $height / [llength $units]))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach item $placed {
    lassign $item x y unit
    set row [expr {int(($y - $bottom) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

  # A first stage without a second stage of its own must not end the chain
  set last [lindex $order end]
  if {[llength $last] == 1 && [first_stage [lindex $last 0]]} {
    set order [linsert [lrange $order 0 end-1] end-1 $last]
  }
  return $order
}

# Chain 0 takes the ring clock flops. The core clock flops are cut into
# slices of equal flop count from west to east, one slice a chain.
set chains [dict create]
set core_chains [lsearch -all -exact $chain_clocks clk]
set ring_chains [lsearch -all -exact $chain_clocks ring_clk]
set ring_units  [expr {[dict exists $units ring_clk] ? [dict get $units ring_clk] : {}}]
set core_units  [expr {[dict exists $units clk] ? [dict get $units clk] : {}}]

dict set chains [lindex $ring_chains 0] [serpentine $ring_units]

set pending [lmap item [lsort -integer -index 0 [lmap unit $core_units {concat [unit_location $unit] [list $unit]}]] {
  lindex $item 2
}]
set count   [llength $core_chains]
set total   0
foreach unit $pending {
  incr total [llength $unit]
}

# A synchronizer pair is one unit of two flops. Where it would overfill a
# slice by one, the nearest single flop to the east is taken instead, so
# the slices differ by one flop at most.
for {set index 0} {$index < $count} {incr index} {
  set wanted [expr {($index + 1) * $total / $count - $index * $total / $count}]
  set slice  {}
  set length 0
  while {$length < $wanted && [llength $pending]} {
    set pick 0
    if {$length + [llength [lindex $pending 0]] > $wanted} {
      set pick [lsearch -exact [lmap unit $pending {llength $unit}] 1]
      if {$pick < 0} {
        set pick 0
      }
    }
    lappend slice [lindex $pending $pick]
    incr length [llength [lindex $pending $pick]]
    set pending [lreplace $pending $pick $pick]
  }
  if {$index == $count - 1} {
    lappend slice {*}$pending
  }
  dict set chains [lindex $core_chains $index] [serpentine $slice]
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc port_net {name} {
  set bterm [find_port $::scan_block $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $bterm connect $net
  }
  return $net
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::scan_block "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# Cells left driving nothing once the RTL's tie-off is cut off scan_out
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs [lmap iterm [signal_inputs $inst] {[$iterm getNet] getName}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      set net [$iterm getNet]
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach name $inputs {
    set net [$::scan_block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_unloaded [$driver getInst]
    }
  }
}

set enable_net [port_net scan_en]
set out_buffer [[ord::get_db] findMaster $scan_buffer]
set report     [open $build_dir/scan_chains.txt w]

foreach chain [lsort -integer [dict keys $chains]] {
  set order {}
  foreach unit [dict get $chains $chain] {
    lappend order {*}$unit
  }
  if {[llength $order] == 0} {
    error "scan chain $chain has no flops"
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    foreach pin {SCE SCD} net [list $enable_net $previous] {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    set previous [q_net $inst]
  }

  # The RTL ties scan_out low. The tie-off is removed and a buffer at the
  # last flop drives the port from its Q.
  set out_net [port_net "scan_out\[$chain\]"]
  set old     [net_driver $out_net]
  if {$old ne ""} {
    set old_inst [$old getInst]
    $old disconnect
    remove_unloaded $old_inst
  }
  set buffer [odb::dbInst_create $scan_block $out_buffer "scan_out_buffer_$chain"]
  set box    [[lindex $order end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  set clock  [lindex $chain_clocks $chain]
  set length [llength $order]
  puts [format "scan_stitch: chain %d %-8s %5d flops" $chain $clock $length]
  puts $report [format "chain %d %s %d" $chain $clock $length]
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
