# ----------------------------------------------------------------------
# final.toml
# Additions for the final revision
# ----------------------------------------------------------------------

# make writes this description for the patched copies in build/final.
design = "build/final/design.json"

[[allow]]
what   = "constant_output"
names  = ["p*_tx_vc[1]", "p*_tx_vc[2]", "p*_rx_credit_vc[1]", "p*_rx_credit_vc[2]"]
reason = "VC fields are 3 bits wide at the ports, and with NUM_VC = 2 their upper bits are always 0"

# ----------------------------------------------------------------------
# Frozen against the base revision
# ----------------------------------------------------------------------

# The final revision is built in the base revision's outline and pin
# placement. Macros and cells may move.
[frozen]
start = "build/base/6_final.odb"
keep  = ["pins", "pin_order", "outline"]

# ----------------------------------------------------------------------
# Targets of the final revision
# ----------------------------------------------------------------------

# FIGURE group_header_cycles: a group header whose lowest member is free,
# with the adaptive choice in its path, no later than any other header
[[goal]]
figure = "bench_max_group_header_cycles"
max    = 14
