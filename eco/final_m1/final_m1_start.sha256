# ----------------------------------------------------------------------
# final_m1_start.sha256
# Cell digest of the final layout that final_m1 starts from
# ----------------------------------------------------------------------

# Written by layout_digest (flow/layout_digest.tcl): SHA-256 of every
# cell's name, master, location, orientation and status with the die and
# core boxes, then the number of cells. This is release 1.1's final
# layout (run r21), which a clean build of release 1.2 rebuilt exactly
# (run r26). The rebuild of run r25 differed from the placement on and
# gave ec2f2bca6bd38891d6f6a6ae9c7c46a89450084c8035e25a878f3bfa5c439981
# with 258,893 cells (run records r25 and r26).
86fc4d467fe26a87381e637585868d74c19d14628f8ce587f77e891d5b5d2259 258889
