# ----------------------------------------------------------------------
# base.toml
# Additions for the base revision
# ----------------------------------------------------------------------

# The base revision is the reference layout. Rows that only the base
# revision needs, such as an [[allow]] for its own netlist, are placed here.

design = "design.json"

[[allow]]
what   = "constant_output"
names  = ["p*_tx_vc[1]", "p*_tx_vc[2]", "p*_rx_credit_vc[1]", "p*_rx_credit_vc[2]"]
reason = "VC fields are 3 bits wide at the ports, and with NUM_VC = 2 their upper bits are always 0"
