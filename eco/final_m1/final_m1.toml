# ----------------------------------------------------------------------
# final_m1.toml
# Additions for the metal-only change final_m1
# ----------------------------------------------------------------------

# make writes this description for the patched copies in build/final_m1.
design = "build/final_m1/design.json"

[[allow]]
what   = "constant_output"
names  = ["p*_tx_vc[1]", "p*_tx_vc[2]", "p*_rx_credit_vc[1]", "p*_rx_credit_vc[2]"]
reason = "VC fields are 3 bits wide at the ports, and with NUM_VC = 2 their upper bits are always 0"

# ----------------------------------------------------------------------
# Frozen against the final revision
# ----------------------------------------------------------------------

# IN_CTRL.adaptive is made in the metal and via layers alone, on spare
# cells of the final revision's finished layout. No cell is added,
# removed, moved or resized, fill included.
[frozen]
start = "build/final/6_final.odb"
keep  = ["base_layers", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------
# Targets of the final revision
# ----------------------------------------------------------------------

# FIGURE group_header_cycles: a group header whose lowest member is free,
# with the adaptive choice in its path, no later than any other header
[[goal]]
figure = "bench_max_group_header_cycles"
max    = 14
