# ----------------------------------------------------------------------
# rtr_core.shift.sdc
# Scan shift mode constraints of rtr_core
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.21 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------
# Test mode on
# ----------------------------------------------------------------------

# The tester holds shift enable and test mode high for the whole shift, so
# every clock gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------

# Chain 0 holds the ring clock registers, chains 1 to 7 the core clock
# registers.
set core_inputs  {rst_n scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_outputs {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set south_outputs {}
foreach n {0 1 2 3 4 5 6 7} {
  lappend core_inputs p${n}_rx_valid p${n}_rx_data* p${n}_rx_vc* p${n}_rx_bcast p${n}_tx_credit*
  if {$n < 4} {
    lappend core_outputs  p${n}_rx_credit* p${n}_tx_valid p${n}_tx_data* p${n}_tx_vc* p${n}_tx_bcast p${n}_ready
  } else {
    lappend south_outputs p${n}_rx_credit* p${n}_tx_valid p${n}_tx_data* p${n}_tx_vc* p${n}_tx_bcast p${n}_ready
  }
}

set ring_inputs  {ring_rst_n ring_in_valid ring_in_data* scan_in[0]}
set ring_outputs {ring_out_valid ring_out_data* scan_out[0]}

# ----------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# South outputs keep the load of their neighbour beyond the spine channel.
set_load 0.020 [get_ports $core_outputs]
set_load 0.050 [get_ports $south_outputs]
set_load 0.020 [get_ports $ring_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# core clock ports and chains 1 to 7
set_input_delay  {*}$core_clock -max 16.0 [get_ports $core_inputs]
set_input_delay  {*}$core_clock -min 0.0  [get_ports $core_inputs]
set_output_delay {*}$core_clock -max 16.0 [get_ports $core_outputs]
set_output_delay {*}$core_clock -min 0.0  [get_ports $core_outputs]
set_output_delay {*}$core_clock -max 16.0 [get_ports $south_outputs]
set_output_delay {*}$core_clock -min 0.0  [get_ports $south_outputs]

# ring clock ports and chain 0
set_input_delay  {*}$ring_clock -max 16.0 [get_ports $ring_inputs]
set_input_delay  {*}$ring_clock -min 0.0  [get_ports $ring_inputs]
set_output_delay {*}$ring_clock -max 16.0 [get_ports $ring_outputs]
set_output_delay {*}$ring_clock -min 0.0  [get_ports $ring_outputs]

# ----------------------------------------------------------------------
# Clock crossing in cfg_bridge
# ----------------------------------------------------------------------

# No chain crosses between the clocks, and the tester does not align them.
# The bridge's functional crossing paths keep the bound of the functional
# mode so that no hold repair is spent between unrelated clock trees.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
