# ----------------------------------------------------------------------
# rtr_core.func.sdc
# Functional mode constraints of rtr_core
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period 7.14 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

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
# Test mode off
# ----------------------------------------------------------------------

# Shift and the reset synchronizer bypass are for the tester only, so both
# test pins are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------

set north_inputs  {}
set north_outputs {}
foreach n {0 1 2 3} {
  lappend north_inputs  p${n}_rx_valid p${n}_rx_data* p${n}_rx_vc* p${n}_rx_bcast p${n}_tx_credit*
  lappend north_outputs p${n}_rx_credit* p${n}_tx_valid p${n}_tx_data* p${n}_tx_vc* p${n}_tx_bcast p${n}_ready
}

set south_inputs  {}
set south_outputs {}
foreach n {4 5 6 7} {
  lappend south_inputs  p${n}_rx_valid p${n}_rx_data* p${n}_rx_vc* p${n}_rx_bcast p${n}_tx_credit*
  lappend south_outputs p${n}_rx_credit* p${n}_tx_valid p${n}_tx_data* p${n}_tx_vc* p${n}_tx_bcast p${n}_ready
}

set ring_inputs  {ring_in_valid ring_in_data*}
set ring_outputs {ring_out_valid ring_out_data*}

# ----------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

set_load 0.020 [get_ports $north_outputs]
set_load 0.050 [get_ports $south_outputs]
set_load 0.020 [get_ports $ring_outputs]
set_load 0.020 [get_ports scan_out*]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# north ports, core clock
set_input_delay  {*}$core_clock -max 2.9 [get_ports $north_inputs]
set_input_delay  {*}$core_clock -min 0.0 [get_ports $north_inputs]
set_output_delay {*}$core_clock -max 2.9 [get_ports $north_outputs]
set_output_delay {*}$core_clock -min 0.0 [get_ports $north_outputs]

# south ports, core clock
set_input_delay  {*}$core_clock -max 3.6 [get_ports $south_inputs]
set_input_delay  {*}$core_clock -min 0.0 [get_ports $south_inputs]
set_output_delay {*}$core_clock -max 3.6 [get_ports $south_outputs]
set_output_delay {*}$core_clock -min 0.0 [get_ports $south_outputs]

# ring, ring clock
set_input_delay  {*}$ring_clock -max 20.0 [get_ports $ring_inputs]
set_input_delay  {*}$ring_clock -min 0.0  [get_ports $ring_inputs]
set_output_delay {*}$ring_clock -max 20.0 [get_ports $ring_outputs]
set_output_delay {*}$ring_clock -min 0.0  [get_ports $ring_outputs]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Both resets come in through reset_sync and have no input delay. rst_n
# reaches only the D input of the core synchronizer's first flip-flop, so
# the core domain enters and leaves reset on clk edges. ring_rst_n clears
# the ring synchronizer directly and is released through it. Each path to
# a synchronizer is bounded to one core clock period. Hold and removal are
# not checked because the synchronizer may take the pin at any edge.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------
# Clock crossing in cfg_bridge
# ----------------------------------------------------------------------

# The only paths between the clocks are the bridge's request and
# acknowledge, each into sync_2ff, and the request and reply fields, which
# are held while they cross. One core clock period bounds them, so every
# field has settled before the synchronized strobe can use it.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# Chain 0 holds the ring clock registers, chains 1 to 7 the core clock
# registers.
set ring_scan_in  {scan_in[0]}
set ring_scan_out {scan_out[0]}
set core_scan_in  {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_scan_out {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

set_input_delay  {*}$ring_clock 0.0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_clock 0.0 [get_ports $ring_scan_out]
set_input_delay  {*}$core_clock 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock 0.0 [get_ports $core_scan_out]

# The chains carry no functional data while scan_en is low, so the scan
# ports are cut here and timed in the shift mode. The zero delays above
# only place them on a clock.
set_false_path -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]
