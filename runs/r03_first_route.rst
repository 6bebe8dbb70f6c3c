.. ----------------------------------------------------------------------
.. r03_first_route.rst
.. Run record: first clock tree, routing and GDS
.. ----------------------------------------------------------------------

======================================
r03 First clock tree, routing and GDS
======================================

``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl`` ran with 8
threads on a copy of a placed database of this session. That database
was placed from the working RTL between commits 26181c8 and 4e44439, not
from a committed RTL, so the figures below are those of an older netlist
than the one in r02. The sign-off command then ran its timing and layout
groups on the result, and an earlier routed version of the same tree ran
through most of the other groups.

1 Clock tree
============

``clk`` is buffered from the west pin to the core centre by six
``sg13g2_buf_16`` on a wide-wire rule (0.40 um width, 0.42 um spacing),
then split in equal branches (2, 4, 8) to eight taps on the centre line.
Each SRAM has its own ``sg13g2_buf_8``. ``clock_tree_synthesis`` builds
the leaves below the taps, the SRAM buffers, the 130 clock-gate outputs
and ``ring_clk`` with clusters of at most 8. No clock net drives more
than 8 loads.

.. list-table:: Table 1. Clock arrival at the port registers
   :header-rows: 1

   * - Clock
     - Registers
     - Mean, slow (ns)
     - Spread, slow (ns)
     - Mean, fast (ns)
     - Spread, fast (ns)
   * - ``clk``
     - 689
     - 2.505
     - 0.221
     - 1.038
     - 0.091
   * - ``ring_clk``
     - 38
     - 2.128
     - 0.343
     - 0.848
     - 0.197

Compared with the plan, the taps are not balanced against each other
(9 to 1,833 sinks a tap), gated branches are not balanced against free
ones (the whole ``clk`` arrival spreads from 1.89 to 2.93 ns at the slow
corner), each SRAM hangs on a branch of its own, 0.32 ns ahead of its
read registers, rather than on their middle leaf, and ``ring_clk`` has no
local tree at the west end. A stock tree, tried first and not routed,
gave 3.95 ns of insertion delay and needed 1,961 hold buffers against
1,065.

2 Timing through the stages
===========================

Table 2 gives the flow's own figures (WNS in ns).

.. list-table:: Table 2. Slack through the stages
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - tree, before repair
     - -0.270
     - -0.678
     - +2.409
     - -0.328
   * - tree, repaired
     - +0.601
     - +0.043
     - +2.387
     - +0.042
   * - global route
     - +0.357
     - -0.064
     - +2.578
     - -0.034
   * - global route, repaired
     - +0.566
     - +0.281
     - +2.520
     - +0.114
   * - detailed route, kit extraction
     - +0.023
     - +0.193
     - +2.514
     - +0.056

Global routing had no overflow (Metal2 47.0%, Metal3 44.8%, Metal4
15.3%, Metal5 22.4%). One antenna net remained after the first detailed
route and none after one repair round. The detailed router ended with 0
violations. Finish added 172,460 fill cells and streamed the GDS. The
tree took 2 minutes 43 seconds, routing 48 minutes 21 seconds (32 in
detailed routing) and finish 14 seconds, on a machine shared with other
runs.

3 Sign-off
==========

The timing and layout groups passed placement, grid, antenna, macros,
parasitics, corners, power, ir, routing, exceptions, constrained and
sdc. They failed three checks:

.. code-block:: text

   slack       setup/func/slow_1p08V_125C: -0.562 ns on 3 endpoints,
               gen_port[1].u_out_arbiter.gnt_valid to gen_port[3].u_in_port.grant_pop
   electrical  10 pins over 300 fF at the slow corner (worst _46007_/Y 399.9 fF),
               6 pins over their slew limit (place20826/A 2.55 ns against 2.507)
   clocks      33 ring_clk pins over 150 ps of clock slew at typical, worst 413.7 ps

The flow's estimate of wire RC reads low against the kit's extraction:
setup at global route was about 0.5 ns better than after extraction, and
the sign-off run found about another 0.6 ns. The ``ring_clk`` sinks lie
between x = 547 and 1,861 um with leaf wires up to 1,300 um, which gives
its slew.

The earlier routed version, with the same tree but without the repair
at global route and the antenna round, passed lvs, equiv, gatesim (24
items) and mutants. Its structure check failed on 32 constant outputs,
the upper bits of the 3-bit VC fields, which now have an entry under
``[[allow]]``, and its rtl check failed because that netlist predates the
RTL edits of this session. Its DRC was stopped after 80 minutes, so no
DRC result exists yet.

4 Next
======

Recalibrate the placement and global-route RC against the kit's
extraction rules, give ``ring_clk`` a local tree with a wire-length
limit, and run the whole flow and sign-off from the committed RTL with
``make signoff``.
