# ----------------------------------------------------------------------
# write_netlist.tcl
# Placed netlist and traced scan chains for simulation
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join $root_dir flow scan_trace.tcl]

set database  [env_or SCAN_DB $build_dir/4_place.odb]
set scan_dir  [env_or SCAN_DIR $root_dir/build/scan]

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------

# Loads behind a net through non-inverting buffers and delay cells, as
# {kind object} pairs for scan data pins and scan outputs. Buffers that
# repair_design put on a Q net also feed functional logic, so every
# branch is searched. Delay cells come from hold repair after the clock
# tree.
proc scan_loads {net} {
  set found {}
  set nets  [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set out [pin_net $inst X]
        if {$out ne ""} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}

set lengths [open $scan_dir/chain_lengths.txt w]
set traced  0
set orders  [dict create]
foreach chain [lsort -integer [lsearch -all $chain_clocks *]] {
  set in_port  "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set bterm    [find_port $block $in_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on $in_port"
  }

  set net    [$bterm getNet]
  set length 0
  set seen   [dict create]
  set order  {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain after $length flops reaches [llength $loads] scan loads: $loads"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {[string map {\\ {}} $object] ne $out_port} {
        error "chain $chain ends at $object"
      }
      break
    }
    if {[dict exists $seen $object]} {
      error "chain $chain loops at [$object getName]"
    }
    dict set seen $object 1
    lappend order $object
    incr length
    set net [pin_net $object Q]
    if {$net eq ""} {
      error "chain $chain stops at [$object getName] with no Q net"
    }
  }

  dict set orders $chain $order
  puts $lengths "chain $chain [lindex $chain_clocks $chain] $length"
  puts [format "chain %d %-8s %5d flops traced" $chain [lindex $chain_clocks $chain] $length]
  incr traced $length
}
close $lengths

# Every scan flop must sit on exactly one chain
if {$traced != $scan_flops} {
  error "chains hold $traced flops, the design has $scan_flops"
}
puts "chains hold all $scan_flops scan flops"

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

# A self-test spoils the netlist after the trace, so the lengths above
# still come from the good database. The database file is never written.
set plant [env_or SCAN_PLANT ""]
switch -- $plant {
  "" {
  }
  skip {
    # Flop 10 of chain 3 takes the scan input of flop 9, so the chain
    # loses one flop and shifts one cycle early.
    set previous [lindex [dict get $orders 3] 8]
    set victim   [lindex [dict get $orders 3] 9]
    set iterm    [$victim findITerm SCD]
    $iterm disconnect
    $iterm connect [pin_net $previous SCD]
    puts "plant: [$victim getName] bypassed in chain 3"
  }
  cut {
    # Flop 100 of chain 5 shifts in scan_en, which is constant
    set victim [lindex [dict get $orders 5] 99]
    set iterm  [$victim findITerm SCD]
    $iterm disconnect
    $iterm connect [pin_net $victim SCE]
    puts "plant: chain 5 cut before [$victim getName]"
  }
  default {
    error "unknown plant '$plant'"
  }
}

write_verilog $scan_dir/rtr_core_placed.v
