# ----------------------------------------------------------------------
# spare_check.tcl
# Spare cells intact, with their locations
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_trace.tcl]

# Faults of the spares against the record that placement stored. A gate
# or tie must be dont_touch, a gate must have every input on a spare tie
# and its output free, and a flop must be clocked with D and RESET_B on
# spare ties. The report lists every spare with its location.
#
# A metal-only change lists the spares that it takes in the property
# spare_used. Those are counted and reported as used, and every other
# spare is checked as before.
proc spare_faults {block report} {
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set faults {}
  set counts [dict create]
  set lines  {}
  set used_property [odb::dbStringProperty_find $block spare_used]
  set used   [expr {$used_property eq "NULL" ? {} : [$used_property getValue]}]
  foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
      lappend faults "used spare $name not found"
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set master [$inst getMaster]
    set flop   [$master isSequential]
    set tie    [string match sg13g2_tie* [$master getName]]

    # Flops are counted as one kind, since timing repair may size a spare
    # flop on its shift path.
    dict incr counts [expr {$flop ? "flops" : [$master getName]}]
    if {$flop && ![is_scan_flop $inst]} {
      lappend faults "$name is no scan flop"
    }
    if {$name in $used} {
      set box   [$inst getBBox]
      set clock ""
      if {$flop} {
        set net   [[$inst findITerm CLK] getNet]
        set clock [expr {$net eq "NULL" ? "" : [source_port $net]}]
        if {$clock ne "clk"} {
          lappend faults "used spare $name/CLK not on clk"
        }
      }
      lappend lines [format "%-20s %-18s %9.2f %8.2f  %-6s %-8s used" $name [$master getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient] $clock]
      continue
    }
    if {!$flop && ![$inst isDoNotTouch]} {
      lappend faults "$name not dont_touch"
    }

    set clock ""
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$tie} {
          foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {![string match spare_* [$load_inst getName]] && [[$load_inst getMaster] getName] ne "sg13g2_antennanp"} {
              lappend faults "$name/$pin ties [$load_inst getName]"
            }
          }
        } elseif {!$flop && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend faults "$name/$pin is in use"
        }
        continue
      }
      if {$flop && $pin in {SCD SCE}} {
        continue
      }
      if {$flop && $pin eq "CLK"} {
        set clock [expr {$net eq "NULL" ? "" : [source_port $net]}]
        if {$clock ni {clk ring_clk}} {
          lappend faults "$name/CLK on no clock"
        }
        continue
      }
      set wanted [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
      if {$driver eq "" || ![string match spare_* [[$driver getInst] getName]] || [[[$driver getInst] getMaster] getName] ne $wanted} {
        lappend faults "$name/$pin not on a spare $wanted"
      }
    }

    set box [$inst getBBox]
    lappend lines [format "%-20s %-18s %9.2f %8.2f  %-6s %-8s free" $name [$master getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient] $clock]
  }

  set property [odb::dbStringProperty_find $block spare_cells]
  if {$property eq "NULL"} {
    lappend faults "no spare record stored by placement"
  } else {
    dict for {kind placed} [$property getValue] {
      set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      if {$found != $placed} {
        lappend faults "$found of $placed spare $kind"
      }
    }
    foreach kind [dict keys $counts] {
      if {![dict exists [$property getValue] $kind]} {
        lappend faults "spare $kind, which placement did not add"
      }
    }
  }

  if {$report ne ""} {
    file mkdir [file dirname $report]
    set output [open $report w]
    puts $output [format "%-20s %-18s %9s %8s  %-6s %-8s %s" cell master "x (um)" "y (um)" orient clock state]
    puts $output [join [lsort $lines] "\n"]
    close $output
  }
  return $faults
}

# Stops a stage whose spares have a fault, and writes its report
proc require_spares {stage} {
  set faults [spare_faults [ord::get_db_block] $::build_dir/reports/${stage}_spares.rpt]
  if {[llength $faults]} {
    error "$stage: [llength $faults] spare cell faults: [lrange $faults 0 9]"
  }
}
