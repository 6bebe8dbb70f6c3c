.. ----------------------------------------------------------------------
.. r05_fitted_rc.rst
.. Run record: fitted wire RC, ring clock box, ECO stage tried
.. ----------------------------------------------------------------------

=======================================================
r05 Fitted wire RC, ring clock box, and the ECO stage
=======================================================

The frozen RTL was built again from the floorplan to GDS with 8 threads,
with the fixes that r04 called for: wire RC per layer fitted to the kit's
extraction and scaled per corner as sign-off extracts, and the
``ring_clk`` flip-flops moved into a 120 x 208 um box beside the ring pins
after global placement. Placement took 8.5 minutes, the clock tree 2.5,
routing 63 and finish with the views 3. The ECO stage then ran on the
routed database for 12 minutes.

1 Flow figures
==============

The flow's figures now use the sign-off corners' capacitance, so they are
directly comparable with the sign-off run.

.. code-block:: text

   global route slow   setup wns   0.234 tns      0.00  hold wns   0.133
   repaired     slow   setup wns   0.551 tns      0.00  hold wns   0.397
   route        slow   setup wns   0.060 tns      0.00  hold wns   0.330
   route        fast   setup wns   2.593 tns      0.00  hold wns   0.097
   port registers clk      slow    689  insertion mean 2.569  spread 0.217
   port registers clk      fast    689  insertion mean 1.005  spread 0.081
   port registers ring_clk slow     38  insertion mean 0.671  spread 0.016
   router violations 0

Table 1 compares the figures with r04.

.. list-table:: Table 1. Before and after
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - setup WNS, slow corner, sign-off (ns)
     - -0.290
     - +0.060
   * - hold WNS, sign-off (ns)
     - +0.017
     - +0.060
   * - ``ring_clk`` clock pins over 150 ps at typical
     - 29
     - 0
   * - ``ring_clk`` spread at the port registers, slow (ns)
     - 0.354
     - 0.016
   * - pins over 300 fF, slow corner
     - 4
     - 1
   * - SRAM pins over their slew limit
     - 2
     - 0
   * - global route, Metal5 usage
     - 21.6%
     - 24.9%

Global routing had no overflow (Metal2 47.3%, Metal3 46.3%, Metal4
15.9%). The estimate still loses about 0.5 ns between the repaired
global route and the extracted detailed route, against 0.37 ns in r04
(nominal capacitance both times).

2 The ECO stage
===============

``flow/eco.tcl`` ran on the routed database and made 6 edits. Its
detailed route converged to 0 violations, but the flow's extraction then
read -0.024 ns of setup at the slow corner, against +0.060 ns before, and
the mean clock arrival at the port registers fell from 2.569 to 2.249 ns.
A sign-off run on that database found why:

.. code-block:: text

   routing     fail opens: 11 of 73535 signal nets open: clock_branch_1_2_net
               (clock_branch_2_4/A on Metal1 at 2651.810 527.105 um does not reach
               clock_branch_1_2/X), clock_branch_1_0_net, clock_trunk_3_net, ...
   lvs         fail opens: 11 opens: clock_branch_1_2_net is in 3 pieces, ...
   parasitics  11 of 73485 loaded nets have no or partial parasitics

The router's ECO pass reroutes nets around the edits, the clock trunk and
branches too, and left 11 of these nets, which carry the wide non-default
rule, in pieces. An earlier try of the stage with buffers in front of
slow SRAM inputs and a split of the ring clock's root net stopped with
DRT-0206 (checkConnectivity error), probably for the same reason. The
ECO stage therefore feeds nothing, and finish reads the routed database
again. The sign-off run below is on that database.

3 Sign-off
==========

``signoff run signoff/rtr_core.toml -j 8 --record`` on the database from
finish took 19 minutes and ended SIGNOFF OPEN: 27 checks passed, and
electrical and goals failed only on listed items.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 216 s
   PASS  clocks       16 of 16 items passed, 538 s
   PASS  routing      6 of 6 items passed, 612 s
   PASS  lvs          11 of 11 items passed, 895 s
   PASS  drc          3 of 3 items passed, 1146 s
   OPEN  electrical   11 of 19 items passed, 204 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         gen_port[0].u_out_port.xb_data[152]$_DFFE_PN0P_/Q 325.2 fF (at most 300)
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_ring_clk/X 32 (at most 8)
   OPEN  goals        3 of 4 items passed (bench_words_per_kcycle_short 1605)
   SIGNOFF OPEN rtr_core-base (not signed off): 27 passed; open: electrical, goals

Setup slack at the slow corner was +0.060 ns and hold slack +0.060 ns,
both equal to the flow's own figures after routing within 1 ps. The
static IR drop, fed at 275 points a rail, was 0.117% (1.4 mV), and the
power of the sustained workload 117.6 mW. The DRC ran the kit's main
rules only, as ``[decks] extra_rules = false`` sets. The figures are in
``runs/signoff.csv``.

4 Next
======

- The ring clock's tree: in the small box the tree builder's H-tree
  collapsed and left ``clkbuf_0_ring_clk`` with 32 loads, 29 of them its
  own dummy loads. Its leaves need clusters built by hand, as the SRAM
  buffers are.
- The ECO stage: hold the trunk and branch nets out of the router's ECO
  pass, for example by routing them as special nets, before it feeds the
  finish again.
- The last load miss, ``gen_port[0].u_out_port.xb_data[152]`` at 325 fF,
  is a crossbar launch register driving its bus along the block.
