# ----------------------------------------------------------------------
# settings.tcl
# Physical flow settings of rtr_core
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root_dir  [file normalize [file join [file dirname [info script]] ..]]
set revision  [env_or REVISION base]
set build_dir [env_or BUILD_DIR $root_dir/build/$revision]
set threads   [env_or THREADS 8]
set top       rtr_core

set_thread_count $threads

# ----------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------

set platform_dir [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set port_sram    RM_IHPSG13_1P_256x48_c2_bm_bist
set table_sram   RM_IHPSG13_1P_256x64_c2_bm_bist

set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $platform_dir/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
             $platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $platform_dir/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
             $platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]]

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, a value
# in farads, which stops the resizer (RSZ-0169). A run-time copy in the
# build folder gives it as 0.064 pF.
proc runtime_liberty {lib} {
  if {![string match RM_IHPSG13_* [file tail $lib]]} {
    return $lib
  }
  set folder $::build_dir/libs
  file mkdir $folder
  set copy $folder/[file tail $lib]
  set input [open $lib]
  set text  [read $input]
  close $input
  regsub -all {max_capacitance(\s*):(\s*)"6\.4e-14"} $text {max_capacitance\1:\2"0.064"} text
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  return $copy
}

proc read_views {corners} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [dict get $::corner_libs $corner] {
        read_liberty -corner $corner [runtime_liberty $lib]
      }
    }
  } else {
    foreach lib [dict get $::corner_libs $corners] {
      read_liberty [runtime_liberty $lib]
    }
  }
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Per-um resistance and capacitance of Metal2 to Metal5, fitted by
# flow/rc_correlate.py to the kit's extraction of the routed database of
# run r04, over 6,720 nets of 200 um and more. The platform's figures gave
# those nets 1.29 times too little capacitance, and nets over 1 mm 1.65
# times, almost all of it on Metal5, where the buses run. The signal
# figures are the fit's average over the routed length per layer. Metal1
# carries no signal wire, and it and the clock keep the platform's values.
set layer_rc [dict create \
  Metal1 {8.54576e-03 1e-10} \
  Metal2 {2.247e-03 1.301e-04} \
  Metal3 {1.248e-03 1.501e-04} \
  Metal4 {1.093e-03 1.653e-04} \
  Metal5 {0.821e-03 1.829e-04}]
set signal_rc {1.07e-03 1.68e-04}
set clock_rc  {2.48603e-03 1.44812e-04}
set via_resistance 2.0e-3

# Capacitance of each corner against the nominal figures above. Sign-off
# extracts the slow corner with maximum and the fast corner with minimum
# RC, which it takes as 12% more and 12% less capacitance than the
# kit's nominal rules.
set corner_cap_scale [dict create slow 1.12 fast 0.88]

proc set_parasitics_model {{corners slow}} {
  foreach corner $corners {
    set scale  [dict get $::corner_cap_scale $corner]
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    dict for {layer rc} $::layer_rc {
      lassign $rc resistance capacitance
      set_layer_rc {*}$option -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc {*}$option -via $via -resistance $::via_resistance
    }
    lassign $::signal_rc resistance capacitance
    set_wire_rc {*}$option -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    lassign $::clock_rc resistance capacitance
    set_wire_rc {*}$option -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# Reads the extractor's nominal SPEF at each corner's capacitance, from
# a copy with the capacitance unit scaled
proc read_corner_spefs {spef} {
  set input [open $spef]
  set text  [read $input]
  close $input
  foreach corner {slow fast} {
    set scale [dict get $::corner_cap_scale $corner]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "read_corner_spefs: $spef has no capacitance unit of 1 PF"
    }
    set copy   [file rootname $spef]_$corner.spef
    set output [open $copy w]
    puts -nonewline $output $scaled
    close $output
    read_spef -corner $corner $copy
  }
}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Requested sizes in um. The core is rounded to whole sites and rows, and
# the margins are whole multiples of both the site and the track grid.
# Sized on a scan netlist of 1,158,172 um2 of standard cells and 753,160
# um2 of SRAM, for which 44% needs a core of 4.344 mm2. At a die aspect of
# 4 that is 273 rows by 8,770 sites. The outline is frozen since RTL
# freeze. Later RTL fills it further, up to the ceiling below.
set core_width      4209.60
set core_height     1031.94
set core_margin_x     10.08
set core_margin_y     11.34
set site_name       CoreSite

set site_width         0.48
set row_height         3.78

proc snap {value grid} {
  return [format %.3f [expr {round($value / $grid) * $grid}]]
}

set core_box [list $core_margin_x $core_margin_y \
  [format %.3f [expr {$core_margin_x + [snap $core_width $site_width]}]] \
  [format %.3f [expr {$core_margin_y + [snap $core_height $row_height]}]]]
set die_box [list 0 0 \
  [format %.3f [expr {[lindex $core_box 2] + $core_margin_x}]] \
  [format %.3f [expr {[lindex $core_box 3] + $core_margin_y}]]]

set aspect_range      {3.5 4.5}

# Strips, west to east. A number is the in_port whose SRAM sits there,
# a letter is the route table copy.
set north_strip     {0 1 A 2 3}
set south_strip     {4 5 B 6 7}
set north_orient    R0
set south_orient    MX

# Role of a macro in the strips: the in_port number in the hierarchy name
# of a port SRAM, or the copy letter of a route table
proc macro_role {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $::port_sram && [regexp {port(?:_|\\?\[)?([0-7])} $name -> port]} {
    return $port
  }
  if {$master eq $::table_sram && [regexp -nocase {table_?([ab])\M} $name -> copy]} {
    return [string toupper $copy]
  }
  return ""
}

# Slots of a strip as {role master left width}, spread so that the two
# ends and every gap between macros get the same space. Widths come from
# the kit's LEF, so pins placed from these slots never follow the netlist.
proc strip_slots {strip} {
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [dict create]
  foreach role $strip {
    set master [expr {[string is digit $role] ? $::port_sram : $::table_sram}]
    dict set width $role [expr {double([[[ord::get_db] findMaster $master] getWidth]) / $dbu}]
  }
  lassign $::core_box core_lx - core_ux
  set free  [expr {$core_ux - $core_lx - [tcl::mathop::+ {*}[dict values $width]]}]
  set space [expr {$free / ([llength $strip] + 1)}]
  set slots {}
  set x     $core_lx
  foreach role $strip {
    set x [expr {$x + $space}]
    set master [expr {[string is digit $role] ? $::port_sram : $::table_sram}]
    lappend slots [list $role $master [snap $x $::site_width] [dict get $width $role]]
    set x [expr {$x + [dict get $width $role]}]
  }
  return $slots
}

# Gap {left right} that carries the pins of port n: the gap next to the
# port's SRAM on the side of the table, which lies in the port's column
proc pin_gap {port} {
  set strip [expr {$port < 4 ? $::north_strip : $::south_strip}]
  set slots [strip_slots $strip]
  set index [lsearch $strip $port]
  set table [lsearch -regexp $strip {^[A-Z]$}]
  set pair  [expr {$index < $table ? [list $index [expr {$index + 1}]] : [list [expr {$index - 1}] $index]}]
  lassign [lindex $slots [lindex $pair 0]] - - west_left west_width
  lassign [lindex $slots [lindex $pair 1]] - - east_left
  return [list [format %.3f [expr {$west_left + $west_width}]] $east_left]
}

# Rows start this far from the macros' pin edge
set macro_halo         7.56

# Flops that capture SRAM read data sit in a band of this many rows
# along the pin edge of their own macro
set read_band_rows     3

# Partial placement blockage at the mouth of every pin gap
set mouth_depth       30.24
set mouth_density     50

# Tracks, x pitch and y pitch. Metal1 to Metal5 follow the cells' 0.48
# um site and 0.42 um pin grid, not the LEF pitches.
set track_pitch [dict create \
  Metal1    {0.48 0.42} \
  Metal2    {0.48 0.42} \
  Metal3    {0.48 0.42} \
  Metal4    {0.48 0.42} \
  Metal5    {0.48 0.42} \
  TopMetal1 {2.28 2.28} \
  TopMetal2 {4.00 4.00}]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# North and south pins alternate between the two vertical layers, so
# each layer holds a pin every second track.
set edge_pin_layers   {Metal2 Metal4}
set edge_pin_step      0.48
set west_pin_layer    Metal3
set west_pin_step      1.68
set clock_clearance   10.08
set pin_depth          1.00

# West edge pins, listed outward from clk at mid-height. Names are glob
# patterns, and a pin that is in neither list goes south of the others.
set west_north_pins   {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
set west_south_pins   {rst_n scan_en scan_mode scan_in* scan_out*}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width         0.44

# TopMetal1 straps north to south are the block's supply pins. The offset
# keeps every strap at least 10 um clear of a macro's side edge, where a
# strap that straddles the edge gets no via to the macro grid (PDN-0110).
set top_strap_width    2.20
set top_strap_pitch   75.60
set top_strap_offset  63.84

# The chip's TopMetal2 straps run east to west across the block, a VDD
# and a VSS strap in every pitch, and feed it where they cross its
# TopMetal1 straps. These are the figures that the integration notes ask
# of the chip, and the feed points of the IR drop check.
set chip_strap_pitch  200.00
set chip_strap_offset  50.00

# Metal5 straps east to west, sparse over the rows
set row_strap_width    1.60
set row_strap_pitch   90.72
set row_strap_offset  47.25

# Metal5 straps east to west over each SRAM
set sram_strap_width   1.60
set sram_strap_pitch  11.34
set sram_strap_offset  3.78

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set min_routing_layer Metal2
set max_routing_layer Metal5
set top_supply_layer  TopMetal1

# Global route capacity held back per layer
set route_adjustment [dict create \
  Metal2 0.65 \
  Metal3 0.50 \
  Metal4 0.15 \
  Metal5 0.15]

# Routing blockages over the macros. Metal4 is closed by the macros' own
# obstructions and supply pins, and a blockage there would overlap the
# grid's vias on those pins.
set strip_blocked_layers {Metal1 Metal2 Metal3}
set strip_closed_layers  {Metal1 Metal2 Metal3 Metal4}

# Routing blockages over the macros stop this far short of the pin edge
set pin_access_depth   1.00

# Routed repair rounds at most, since each takes 20 minutes or more (run r32)
set route_repair_rounds 3

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Plain flop and its scan twin
set scan_twins [dict create \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

set chain_count        8
set chain_clocks      {ring_clk clk clk clk clk clk clk clk}
set scan_buffer       sg13g2_buf_2

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density      0.55

# Box of the ring clock's flops at the west end: its width, and the
# share of its area that the flops fill
set ring_region_width 120.00
set ring_region_fill   0.35

# Setup is repaired to this slack at placement, which is about what the
# clock tree and global routing are expected to take back
set setup_margin       0.60

# Slew margin of repair_design in percent. The SRAM views scale slew so
# that an SRAM pin reads a third more than its driver does in the cell
# library, and the resizer judges the driver. A 30% margin, and a second
# pass after timing repair, keep the SRAM pins under their 0.6 ns limit.
set slew_margin       30

# Slew limit of the repairs before detailed routing, in ns. The kit's
# cells allow 2.5 ns, and several of its gates come in one size only
# (o21ai_1, a221oi_1, a22oi_1, nand3_1), so sizing cannot mend one that
# drives a long route. On the worst routed paths of run r30 such gates,
# and buffers of the smallest size, drove 0.4 to 1 mm at 0.9 to 2.1 ns
# of slew.
# Under this limit repair_design buffers those nets from placement on.
# The route stage's repair after detailed routing, and sign-off, keep the
# kit's limit (kit_max_slew, its default_max_transition).
set repair_max_slew 1.2
set kit_max_slew    2.5074

proc repair_slew_limit {} {
  set_max_transition $::repair_max_slew [current_design]
}

proc kit_slew_limit {} {
  set_max_transition $::kit_max_slew [current_design]
}

set func_sdc_file     [env_or SDC_FILE $root_dir/constraints/rtr_core.func.sdc]

# The functional SDC cuts the scan ports, and gives rst_n and ring_rst_n
# no input delay and no hold check. In mode shift those ports have an
# input or output delay of 0 at the mean clock arrival, and sign-off
# checks their hold and removal. Run r14 missed the removal of rst_n at
# the core reset synchronizer by 0.0009 ns at the fast corner, and a
# trial sign-off run after its fix missed the hold of scan_in[1] at its
# chain's first flop by 0.0016 ns. The flow reads a run-time copy of the
# functional SDC in which those ports keep their hold paths and the
# resets get the shift budget, so its hold repair covers both. Sign-off
# and the hand-off views keep the SDC as it is.
proc flow_sdc {sdc} {
  set input [open $sdc]
  set text  [read $input]
  close $input
  set lines [split $text \n]
  set edits [list \
    "set_false_path -hold -from \[get_ports {rst_n ring_rst_n}\]" "" \
    "set_false_path -from \[get_ports scan_in*\]" "set_false_path -setup -from \[get_ports scan_in*\]" \
    "set_false_path -to   \[get_ports scan_out*\]" "set_false_path -setup -to   \[get_ports scan_out*\]"]
  foreach {cut kept} $edits {
    set found [lsearch -all -exact $lines $cut]
    if {[llength $found] != 1} {
      error "flow_sdc: [file tail $sdc] has [llength $found] lines '$cut', not one"
    }
    set lines [lreplace $lines [lindex $found 0] [lindex $found 0] $kept]
  }
  lappend lines \
    "" \
    "# Added by flow_sdc of flow/settings.tcl: the reset budget of mode shift" \
    "set_input_delay {*}\[at_mean_arrival clk\] -min 0.0 \[get_ports rst_n\]" \
    "set_input_delay {*}\[at_mean_arrival ring_clk\] -min 0.0 \[get_ports ring_rst_n\]"
  set folder $::build_dir
  file mkdir $folder
  set copy   $folder/flow_[file tail $sdc]
  set output [open $copy.[pid] w]
  puts -nonewline $output [join $lines \n]
  close $output
  file rename -force $copy.[pid] $copy
  return $copy
}
set sdc_file          [flow_sdc $func_sdc_file]
