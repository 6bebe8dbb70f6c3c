.. ----------------------------------------------------------------------
.. r02_placement.rst
.. Run record: first placement of the whole design
.. ----------------------------------------------------------------------

==========================================
r02 First placement of the whole design
==========================================

``make check`` and ``make early`` ran on the RTL of commit eec6c24 with
8 threads: synthesis, floorplan with scan replacement, power grid,
placement with timing repair and chain stitching, then the floorplan
check and the sign-off command's early check. Synthesis to placement took
8 minutes 5 seconds beside other jobs on the machine. Timing is at the
slow corner with ideal clocks, placement parasitics, scan flip-flops and
clock gates in, 5% early and late derates and 210 ps setup uncertainty.

1 Netlist and outline
=====================

Synthesis gave 42,612 combinational cells, 11,868 flip-flops, 130 clock
gates and 10 macros, 54,620 cells less buffers and ties. After scan
replacement the standard cells take 1,153,938 um2, so with 753,160 um2 of
SRAM a core of 4,209.60 x 1,031.94 um reads 44%. The die is 4,229.76 x
1,054.62 um, 4.01 times as long as tall. The outline is not frozen yet.

2 Timing
========

The RTL had been reworked on the worst paths of earlier placements in
this session, which ran from the table replies across the block into
registers that flat synthesis had merged into one copy for all eight
arbiters. Each arbiter now registers only its own requests, and each
input reduces the status and grants to its own bits before registering
them. Worst slack before repair moved from +0.072 ns on those netlists to
+0.118 ns, and repair then needed 10 resizes and 6 buffers.

.. list-table:: Table 1. Placed timing, mode func
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS
     - +0.64 ns
   * - setup TNS
     - 0.00 ns
   * - hold WNS, ideal clocks
     - -0.70 ns
   * - hold TNS, ideal clocks
     - -183.81 ns
   * - design area as placed
     - 1,982,855 um2, 46%
   * - congestion estimate
     - 25.89% of routing resources, no overflow

The worst setup path runs from the SRAM read register of port 4 through
the SEC-DED decoder into its head buffer:

.. code-block:: text

   Startpoint: gen_port[4].u_in_port.sram_read_data[7]$_DFF_P_
   Endpoint: gen_port[4].u_in_port.g_head[1].g_entry[3].entry[36]$_DFF_PN0_
        5.932   data arrival time
        6.568   data required time
        0.636   slack (MET)

Every hold miss is at an SRAM input (A_DIN and A_ADDR), whose hold time
is about 0.94 ns at the slow corner. Hold is repaired after the clock
tree, so the figure does not count here.

3 Checks
========

``check_floorplan`` passed every item but the chain length: the seven
core-clock chains hold 1,676 or 1,677 flip-flops each, against about
1,000, and the ring-clock chain 134. The row stands in signoff/pending.
Removed from signoff/pending, the check fails with 7 misses. The early
sign-off check gave SIGNOFF PARTIAL with lock, constrained (19 items),
exceptions (3) and sdc (21) passed, over 72,326 timed endpoints.

4 Not run
=========

No clock tree, routing, shift-mode timing or fast-corner timing was run
on this database.
