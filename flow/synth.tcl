# ----------------------------------------------------------------------
# synth.tcl
# Flat delay-driven synthesis of rtr_core
# ----------------------------------------------------------------------

yosys -import

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set revision   [setting REVISION base]
set build_dir  [setting BUILD_DIR build/$revision]
set threads    [setting THREADS 4]
set design     [setting DESIGN_JSON design.json]

file mkdir $build_dir

set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_libs   [list \
  $sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]

# ----------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------

# The kit cells that the RTL instantiates (clock gate, SRAMs) stay black
# boxes with their Liberty pins.
read_liberty -lib $stdcell_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}

set reader {import json, sys; facts = json.load(open(sys.argv[1])); print(facts["top"], *facts["files"])}
set rtl_files [lassign [exec python3 -c $reader $design] top]

read_slang --threads $threads --ignore-assertions --top $top {*}$rtl_files
hierarchy -check -top $top

proc count {args} {
  set found [tee -q -s result.string select -list {*}$args]
  return [llength [lsearch -all -inline -not [split $found "\n"] {}]]
}

# ----------------------------------------------------------------------
# Status copies
# ----------------------------------------------------------------------

# Each input port registers the open output VCs and the output enables,
# and each arbiter the slot and the broadcast sequence bit. The eight
# copies of each have equal inputs, and flat synthesis merged them into
# one register that drove the whole core, so the worst request paths of
# run r31 began with 1.3 ns of wire. The copies are kept apart, so each
# is placed beside its own unit.
yosys proc
yosys flatten

# A combinational loop only warns in the passes that meet it, and one
# went through a whole placement unnoticed, so it stops synthesis here.
check -assert
foreach pattern {*.u_in_port.open_q* *.u_in_port.st_enable_q *.u_out_arbiter.slot_q *.u_out_arbiter.bc_seq_q} {
  set found [count c:\$driver\$$pattern]
  if {$found == 0 || $found % 8 != 0} {
    error "synth: $found status registers match $pattern, not a multiple of 8"
  }
  setattr -set keep 1 c:\$driver\$$pattern
}

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

synth -top $top -flatten -noabc
opt_clean -purge

# Register cells are named after the nets they drive, bit by bit, so the
# netlist keeps the RTL register names for equivalence and the scan flow.
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

# Flops map only to cells that have a scan twin, so that scan_replace
# reaches every one of them.
dfflibmap -liberty $stdcell_lib -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_sdfbbp_1
opt -purge
setundef -zero

# ABC maps for delay and inserts no fanout buffers. Buffering is left to
# repair_design, which sees the placement.
set abc_steps {strash dch {map -B 0.9} topo {stime -c} {upsize -c} {dnsize -c}}
set abc_script "+[string map {" " ","} [join $abc_steps ";"]]"
set abc_constraints $build_dir/abc.constr
set constraint_file [open $abc_constraints w]
puts $constraint_file "set_driving_cell sg13g2_buf_2"
puts $constraint_file "set_load 0.006"
close $constraint_file

abc -liberty $stdcell_lib -constr $abc_constraints -script $abc_script \
  -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2 \
  -dont_use sg13g2_IOPad*

splitnets
opt_clean -purge

hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

tee -o $build_dir/synth_check.txt check -mapped -assert
set stat_libs {}
foreach lib [list $stdcell_lib {*}$sram_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_libs

set flops   [count t:sg13g2_dfrbp* t:sg13g2_sdf* t:sg13g2_dlh* t:sg13g2_dll*]
set buffers [count t:sg13g2_buf_* t:sg13g2_dlygate*]
set ties    [count t:sg13g2_tiehi t:sg13g2_tielo]
set gates   [count t:sg13g2_slgcp_* t:sg13g2_lgcp_*]
set macros  [count t:RM_IHPSG13_*]
set total   [count t:*]
set logic   [expr {$total - $flops - $buffers - $ties - $gates - $macros}]
set counted [expr {$total - $buffers - $ties}]

set summary [open $build_dir/synth_cells.txt w]
puts $summary [format "%-28s %8d" "combinational cells" $logic]
puts $summary [format "%-28s %8d" "flip-flops and latches" $flops]
puts $summary [format "%-28s %8d" "clock gates" $gates]
puts $summary [format "%-28s %8d" "macros" $macros]
puts $summary [format "%-28s %8d" "buffers" $buffers]
puts $summary [format "%-28s %8d" "ties" $ties]
puts $summary [format "%-28s %8d" "cells less buffers and ties" $counted]
puts $summary [format "%-28s %8d" "total" $total]
close $summary

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
