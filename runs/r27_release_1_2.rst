.. ----------------------------------------------------------------------
.. r27_release_1_2.rst
.. Run record: release 1.2 sign-off of base, final and final_m1
.. ----------------------------------------------------------------------

======================================================
r27 Release 1.2: one make signoff of all three revisions
======================================================

A clean clone of commit cfdb6b9 ran ``make signoff`` once, in 3 hours
30 minutes, and nothing was pulled into it. The base and final layouts
were built side by side, the ECO stage of ``final_m1`` ran beside the
base and final sign-off runs, and all three sign-off runs ended SIGNOFF
PASS.

.. code-block:: text

   SIGNOFF PASS rtr_core-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rtr_core-final: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rtr_core-final_m1: 30 passed; not applicable: rebuilt, levels, faults, record

1 Base and final revisions
==========================

Both layouts are those of release 1.1. Their DEF files equal those of
release 1.1's build folder, less the header, and ``strmcmp`` found no
difference between the GDS files of either revision. The final
revision's placement mirrored 39,190 instances, as in run r21 (run
record r26 gives the runs in which it did not), and its route stage
made no repair. Every figure that the two sign-off runs recorded equals
that of runs r20 and r21, the base revision's setup slack of +0.079 ns
and the final revision's of +0.171 ns among them.

The kit's extra DRC rules were not run again on these GDS files, since
they are the layouts whose GDS was clean in runs r20 and r21.

2 ECO stage of final_m1
=======================

The stage found release 1.1's final layout at its start and connected
the same list as in run r25:

.. code-block:: text

   eco_m1: start .../build/final/6_final.odb matches the recorded final layout (258889 cells)
   eco_m1: 112 spares used, 104 new nets, 256 nets to route, 152 wires removed
   eco_m1: cells unchanged (258889), 256 changed nets routed, 6 router violations, 0 nets over an antenna ratio

The eight spare flip-flops taken are all on ``clk``. Their list with
locations and functions is ``build/final_m1/reports/eco_m1_spares.rpt``,
and the picture
``r27_final_m1_spares.png`` shows them with their new nets. Each new
flip-flop took its reset from the core reset tree's net with a free
load nearest to it. Seven nets were taken, two flip-flops of spare
group 09 sharing one, and none drives more than 8 loads. A scratch
query of the finished database gave these:

.. code-block:: text

   net30494  6 loads  spare_06_flop_1   net32171  7 loads  spare_09_flop_0, spare_09_flop_1
   net30772  8 loads  spare_05_flop_1   net31603  7 loads  spare_78_flop_0
   net31527  7 loads  spare_70_flop_0   net31692  7 loads  spare_77_flop_1
   net31545  6 loads  spare_74_flop_0

The route passes went as Table 1 gives.

.. list-table:: Table 1. Route passes of final_m1
   :header-rows: 1

   * - Pass
     - Nets routed
     - Router violations at the end
   * - 1
     - 256 (the changed nets)
     - 27
   * - 2, 3, 4, 5
     - 38, 9, 5, 3
     - 7, 4, 3, 3
   * - 6, 7
     - 22, 11 (with held neighbours, Metal1 at pins)
     - 4, 6
   * - 8, 9, 10
     - 27, 5, 24
     - 5, 5, 6

No routed net went over an antenna ratio in any pass. The passes moved
51 held nets, one clock leaf net (``clknet_5_28__leaf_clock_tap_6_net_regs``)
among them, and by the stage's rule none that spans more than 300 um. The six router violations left
are Metal2 spacing, each 0.18 um wide:

.. code-block:: text

   net30324 / net34985                                   (1464.20, 375.97)  port 5, as in r25
   eco_m1_p5_group_pass / net29942                       (1476.08, 368.24)  port 5, as in r25
   eco_m1_p2_decode_7_n / gen_port[2].u_in_port.cc_out_write  (3524.26, 810.93)
   _008417_ / _026368_                                   (3511.88, 810.92)
   _008417_ / _026369_                                   (3510.82, 810.95)
   gen_port[3].u_in_port.sram_wr_ptr[1] / spare_71_low_3 (3507.94, 822.01)

Passes 4 and 5 had left only the first three. The passes with held
neighbours, which lowered the count in run r25, added three at port 2's
register logic here, and the stage keeps the last pass's result.

3 Sign-off of final_m1
======================

Every check ran and passed. The lines below are from its summary.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 273 s
   PASS  lvs          11 of 11 items passed, 934 s
   PASS  equiv        6 of 6 items passed, 1122 s
   PASS  drc          3 of 3 items passed, 1178 s
   PASS  electrical   19 of 19 items passed, 1195 s
   PASS  slack        42 of 42 items passed, 1198 s
   PASS  mutants      2 of 2 items passed, 1357 s

The frozen check counted 0 cells added, removed, resized and moved, no
change of base layers, pins, pin order or outline, and 302 nets
rerouted. The worst fanout is now 5 of 8, where run r25 had four reset
nets at 9. The sign-off DRC of the main rules (590 rules) found nothing
at the six router violations, and LVS compared 258,889 instances and
100,922 nets. The equivalence check proved all 385 outputs and 14,451
registers against the synthesis of the patched RTL. The bench, coverage
(100% of lines, 99.6% of branches), mutant (30 of 30, 20 of 20, the
draw of run r25) and goal checks passed on the patched RTL, with the
group header at 13 cycles. Static IR drop was 0.114% on VDD and 0.116%
on VSS.

4 Timing of the change
======================

Table 2 gives the worst setup slack through the result_group NOR2 of
each port at the slow corner, before (final revision) and after
(``final_m1``), read with ``flow/eco_m1_paths.tcl`` from each sign-off
run's layout and parasitics. Input A is the gated ``path_valid[2]``
input, one gate level later than before, and input B the table field,
whose path keeps its gates. The change costs input A 0.31 to 0.87 ns,
and the least slack through the NOR2, +0.528 ns at port 7's table
field, stays 0.36 ns above the block's worst.

.. list-table:: Table 2. Slack through each port's group term, slow corner (ns), final / final_m1
   :header-rows: 1

   * - Port
     - input A
     - input B
   * - 0
     - 3.084 / 2.560
     - 1.700 / 1.698
   * - 1
     - 3.026 / 2.238
     - 1.688 / 1.688
   * - 2
     - 2.712 / 2.347
     - 1.481 / 1.480
   * - 3
     - 1.773 / 1.464
     - 1.017 / 1.005
   * - 4
     - 2.970 / 2.097
     - 1.544 / 1.500
   * - 5
     - 2.953 / 2.493
     - 1.309 / 1.257
   * - 6
     - 3.193 / 2.507
     - 1.390 / 1.390
   * - 7
     - 2.233 / 1.864
     - 0.521 / 0.528

The worst setup slack at the D pin of the eight new flip-flops is
+0.560 ns at the slow corner and the worst hold slack +0.334 ns at the
fast corner.

Table 3 gives the worst slack of each check, corner and mode at sign-off,
for the final revision and ``final_m1`` of this run.

.. list-table:: Table 3. Worst slack per corner and mode at sign-off (ns), final / final_m1
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - setup, ``func``
     - +0.171 / +0.170
     - +1.945 / +1.946
     - +2.405 / +2.405
   * - setup, ``shift``
     - +3.732 / +3.732
     - +5.149 / +5.149
     - +5.939 / +5.939
   * - hold, ``func``
     - +0.326 / +0.326
     - +0.181 / +0.181
     - +0.098 / +0.098
   * - hold, ``shift``
     - +0.326 / +0.326
     - +0.181 / +0.181
     - +0.098 / +0.098

The worst paths of ``final_m1`` at sign-off are those of the final
revision, none of them through the change:

.. code-block:: text

   func  slow setup  gen_port[6].u_out_arbiter.gnt_valid to gen_port[1].u_in_port.grant_pop[0]  +0.170
   func  fast hold   chain_data[264] to u_table_b.u_sram.u_macro/A_DIN[40]                      +0.098
   shift slow setup  u_bridge.reply_data[13] to ring_rsp_rdata[13]                               +3.732
   shift fast hold   chain_data[264] to u_table_b.u_sram.u_macro/A_DIN[40]                      +0.098

5 Extra DRC rules
=================

``make drc-extra REVISION=final_m1`` ran on this run's GDS of
``final_m1`` at 6 threads, beside the sign-off run, and found nothing
at the six router violations or elsewhere. Density was not checked, as
the command notes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5414 s
   deck | ran 862 KLayout rules

6 Not run or open
=================

These points remain open after this run.

- The ECO stage keeps its last pass, with six router violations, where
  passes 4 and 5 had three. Sign-off's DRC found all six clean. Keeping
  the pass with the fewest violations would change the stage's result,
  and was not done in this release.
- The final revision's placement repeats release 1.1's only in some
  runs (run record r26). This run's did, so the ECO stage started.
- The reset nets of the new flip-flops were read from the finished
  database by a scratch query, since the stage's reports do not name
  them.
