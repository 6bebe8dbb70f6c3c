# ----------------------------------------------------------------------
# reset_paths.tcl
# Paths from rst_n to the table SRAM pins
# ----------------------------------------------------------------------

# Run with sta -no_init -exit (or openroad) from the project's root.
# RESET_NETLIST names another netlist than the base synthesis.

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

set netlist build/base/1_synth.v
if {[info exists ::env(RESET_NETLIST)] && $::env(RESET_NETLIST) ne ""} {
  set netlist $::env(RESET_NETLIST)
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $netlist
link_design rtr_core

set table_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set tables {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] eq $table_macro} {
    lappend tables [get_full_name $inst]
  }
}

puts "reset_paths: $netlist"
puts "reset_paths: [llength $tables] instances of $table_macro: [join [lsort $tables] {, }]"

# ----------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------

# Every graph edge is followed (wires, gates, flip-flop clear and preset
# to Q, latch D to Q) except the timing checks and the arcs that case
# analysis blocks. The search therefore ends only at clocked inputs, such
# as a flip-flop's D or a clock gate's enable.
set check_roles {setup hold recovery removal width period skew nochange*}

proc is_check {role} {
  foreach pattern $::check_roles {
    if {[string match $pattern $role]} {
      return 1
    }
  }
  return 0
}

proc macro_pin_name {pin} {
  set name [$pin port_name]
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

proc search {mode} {
  set start [sta::find_pin rst_n]
  set queue [$start vertices]
  set seen  [dict create]
  foreach vertex $queue {
    dict set seen $vertex 1
  }
  set clears  0
  set reached [dict create]
  foreach table $::tables {
    dict set reached $table {}
  }

  set ends {}
  while {[llength $queue] > 0} {
    set queue_next {}
    foreach vertex $queue {
      set followed 0
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {[is_check $role] || [$edge is_disabled_constant] || [$edge sim_timing_sense] eq "none"} {
          continue
        }
        set followed 1
        set target [$edge to]
        if {[dict exists $seen $target]} {
          continue
        }
        dict set seen $target 1
        if {$role eq "Reg Set/Clr"} {
          incr clears
        }
        set pin [$target pin]
        if {![$pin is_top_level_port]} {
          set owner [get_full_name [$pin instance]]
          if {[dict exists $reached $owner]} {
            dict lappend reached $owner [macro_pin_name $pin]
            continue
          }
        }
        lappend queue_next $target
      }
      $edges finish
      if {!$followed} {
        lappend ends [get_full_name [$vertex pin]]
      }
    }
    set queue $queue_next
  }

  set total 0
  puts "reset_paths: mode $mode, [dict size $seen] pins reached from rst_n, $clears through asynchronous clear or preset"
  if {[llength $ends] <= 4} {
    puts "reset_paths: mode $mode, search ends at [join [lsort $ends] {, }]"
  } else {
    puts "reset_paths: mode $mode, search ends at [llength $ends] pins"
  }
  foreach table [lsort $::tables] {
    set pins [dict get $reached $table]
    incr total [llength $pins]
    set line [format "reset_paths: mode %s, %-28s %4d pins reached" $mode $table [llength $pins]]
    if {[llength $pins] > 0} {
      append line " ([join [lsort -unique $pins] {, }])"
    }
    puts $line
  }
  return $total
}

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

create_clock -name clk      -period 7.14 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Functional operation, the case that must find nothing
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set functional [search func]

# Test mode bypasses the synchronizers, so the search must reach the
# macros there. This shows that it follows the clear arcs.
unset_case_analysis [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_mode]
set bypass [search test]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $tables] != 2} {
  puts "reset_paths: FAIL, [llength $tables] table macros found, 2 expected"
  exit 1
}
if {$bypass == 0} {
  puts "reset_paths: FAIL, the search reaches no macro pin even through the test mode bypass"
  exit 1
}
if {$functional > 0} {
  puts "reset_paths: FAIL, rst_n reaches $functional table macro pins between clock edges in mode func"
  exit 1
}
puts "reset_paths: PASS, rst_n reaches no table macro pin in mode func except through a clocked input"
exit 0
