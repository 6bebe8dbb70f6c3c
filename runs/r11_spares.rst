.. ----------------------------------------------------------------------
.. r11_spares.rst
.. Run record: spare cells through placement and clock tree
.. ----------------------------------------------------------------------

==========================================
r11 Spare cells through placement and tree
==========================================

``make place``, ``make check``, ``make scan``, ``make early`` and ``make
cts`` ran with 4 threads on the base revision, from the synthesized
netlist, floorplan and power grid of run r09, which were reused unchanged.
Placement added the 84 spare groups of the design specification, section
5.1, after global placement. Timing is at the slow corner in mode
``func`` unless the table says otherwise.

1 Spares
========

Placement created 1,680 spare cells of 24,081 um2, of which 1,092 gates
and 420 ties are dont_touch and 168 flip-flops are free. Scan stitching
took the flip-flops into the chains with the rest, and the two of group
02, inside the ring clock's box, went to chain 0. Legalization left the
cells of each group within 6 rows of its grid point. The tree stage moved
269 spares by at most 18 um and resized none, and each spare flip-flop
ended on a leaf of the tree (116 leaf nets, at most 8 loads each). The
lines below are from ``build/base/reports/5_cts_spares.rpt``.

.. code-block:: text

   cell                 master                x (um)   y (um)  orient clock
   spare_00_a21oi_0     sg13g2_a21oi_1        122.40   230.58  MY
   spare_00_flop_0      sg13g2_sdfrbpq_1      112.32   234.36  R180   clk
   spare_00_tielo_0     sg13g2_tielo           97.44   230.58  R0
   spare_02_flop_0      sg13g2_sdfrbpq_1      112.32   623.70  MY     ring_clk
   spare_02_flop_1      sg13g2_sdfrbpq_1      102.24   627.48  R180   ring_clk

2 Before and after
==================

Table 1 compares the run with the placement and tree of run r09, which
had no spares.

.. list-table:: Table 1. Run r09 and this run
   :header-rows: 1

   * - Figure
     - r09
     - r11
   * - utilization, scan netlist and macros
     - 45.9%
     - 45.9% without and 46.4% with the spares
   * - utilization as placed
     - 47.9%
     - 48.4%
   * - placed setup WNS, ideal clocks
     - +0.62 ns
     - +0.62 ns
   * - scan chains
     - 134 ring clock, 7 x 1,752 or 1,753
     - 136 ring clock, 7 x 1,776 or 1,777
   * - setup WNS after the tree, slow and fast
     - +0.625 and +2.528 ns
     - +0.605 and +2.547 ns
   * - hold WNS after the tree, slow and fast
     - +0.121 and +0.038 ns
     - +0.133 and +0.038 ns
   * - spread of ``clk`` at the port registers after the tree, slow
     - 0.314 ns
     - 0.331 ns
   * - design area after the tree
     - 2,176,414 um2
     - 2,202,489 um2

3 Checks
========

``check_floorplan`` passed all 38 items, among them the new spare item
(1,092 gates, 420 ties, 168 flip-flops, all 168 on chains) and the
utilization with and without the spares. The scan shift simulation passed
all 8 chains in 2,033 shift cycles. The early sign-off check gave SIGNOFF
PARTIAL with lock, constrained (19 items), exceptions (3) and sdc (21)
passed, over 75,862 timed endpoints. The sign-off command's placement,
structure, equiv and crossings checks, run on the placed database (``-D
layout=4_place``), passed with the spares in the netlist, equiv with
``scan_en`` at 0.

Routing, the ECO stage and finish were not run with the spares, so the
whole sign-off run and the spare list of ``6_final`` are still to come.
