# ----------------------------------------------------------------------
# final_m1_start.sha256
# Cell digest of release 1.1's final layout
# ----------------------------------------------------------------------

# Written by layout_digest (flow/layout_digest.tcl) from the final
# revision's 6_final.odb of run r21: SHA-256 of every cell's name,
# master, location, orientation and status with the die and core
# boxes, then the number of cells.
86fc4d467fe26a87381e637585868d74c19d14628f8ce587f77e891d5b5d2259 258889
