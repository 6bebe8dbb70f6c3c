.. ----------------------------------------------------------------------
.. r25_release_1_2.rst
.. Run record: release 1.2 build of base, final and final_m1
.. ----------------------------------------------------------------------

==========================================================
r25 Release 1.2: base, final and final_m1 from one build
==========================================================

A clean clone of commit 5bd234c, whose layout stages run at the thread
counts of runs r20 and r21, built the base and final revisions to GDS
(``make finish``). Later commits were pulled into the same clone as they
landed, and ``make signoff`` then ran there. A stage is redone only when
the content of one of its inputs changes, so each stage below names the
commit whose inputs it ran with.

1 Base revision
===============

Every stage of the base revision ran at commit 5bd234c, and its sign-off
run at ad730ed. The layout repeated that of run r20: the clock tree
database was byte for byte the same, and the route stage's summary and
all 141 figures of the sign-off report equal those of r20 (setup +0.079
ns, hold +0.090 ns).

.. code-block:: text

   SIGNOFF PASS rtr_core-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Final revision
================

The final revision did not repeat run r21. Its synthesis, floorplan and
power grid databases were the same as r21's, but its placement was not:

.. code-block:: text

   r21    [INFO DPL-0020] Mirrored 39190 instances
   r25    [INFO DPL-0020] Mirrored 39189 instances

The log lines before it, legalized wirelength included, are equal. Two
more runs of the placement stage from the same power grid database, at 4
threads each, gave 39189 and the same global route as r25, so the stage
repeats itself now. Why r21's run gave one instance more was not found.
``optimize_mirroring`` gave the same result three times on one input.
The release 1.1 final layout is therefore not rebuilt, and the start of
``final_m1`` is the final layout of this run, signed off in the same run
as the change. Its cell digest replaces release 1.1's in
``eco/final_m1_start.sha256``.

The route stage then met a setup miss after detailed routing, where r21
had +0.171 ns, and its repair step stopped with EST-0104 in
``repair_timing``, as in runs r19 and r23:

.. code-block:: text

   route: sign-off violations setup 1, hold 0, slew 0, capacitance 0, fanout 0
   [INFO RSZ-0099] Repairing 1 out of 1 (100.00%) violating endpoints...
   [ERROR EST-0104] inconsistent parasitics state

At commit 242f6c2 the repair step sizes cells that ``repair_timing
-setup`` finds, with buffering, pin swaps and cloning left out, in a
session of its own on the extracted checkpoint (``route_sizing.tcl``),
and applies them in the routing session, which routes their nets again.
The route stage ran again from the clock tree at that commit:

.. code-block:: text

   route: 1 cells sized in a new session
   route: _110513_ sized from sg13g2_nor3_1 to sg13g2_nor3_2
   route repair: 0 cells added, 1 resized, 0 removed, 4 nets with changed wires, 0 of them untouched by the edits, 0 edited nets without a wire
   route        slow   setup wns   0.329 tns      0.00  hold wns   0.340 tns      0.00

This is the first layout run in which the step mended a timing miss.

3 final_m1
==========

The ECO stage started from the final layout of section 2. Its steps ran
at commits 70cc8bf and earlier in the same clone (``make finish
REVISION=final_m1``): the spare access list, the connections and route
passes 1 to 7 at efe4fe7 to f37c239, and, after the tenth pass had
closed every router violation only by moving a long held net
(``net30324``, 1,758 um) over an antenna ratio (594 on Metal3), passes
8 to 10 again from pass 7's result at 87e6cf5, where long held nets
stay held and the router may use Metal1 at pins, and the finish at
70cc8bf. A clean ``make`` of this commit runs all ten passes with the
last policy in one go. That run, on the same start in a scratch folder,
is reported in section 5.

.. code-block:: text

   eco_m1: start .../build/final/6_final.odb matches release 1.1's final layout (258893 cells)
   eco_m1: 112 spares used, 104 new nets, 257 nets to route, 153 wires removed
   eco_m1: cells unchanged (258893), 257 changed nets routed, 2 router violations, 0 nets over an antenna ratio

The stage's first message was written before its start became the
rebuilt layout and still names release 1.1, though the digest it
compares is that of this run's final layout. The route passes went as
Table 1 gives.

.. list-table:: Table 1. Route passes of final_m1
   :header-rows: 1

   * - Pass
     - Nets routed
     - Router violations at the end
   * - 1
     - 257 (the changed nets)
     - 32, one net over an antenna ratio
   * - 2, 3, 4, 5
     - 44, 17, 7, 3
     - 13, 5, 3, 3
   * - 6, 7
     - 20, 3 (with held neighbours)
     - 3, 3
   * - 8, 9, 10
     - 20, 2, 8 (Metal1 at pins)
     - 2, 2, 2

Against the start, 296 nets have a new wire: the 257 changed nets,
among them 104 new ones with 22,215 um of wire in all, and 39 held nets
that the passes moved, two clock leaf nets among them. No held net
longer than 300 um moved. The longest new nets are the eight that carry
each port's bit from its ``buf_4`` to the group term, 827 to 1,410 um.
The stage's own list of net lengths (``eco_m1_nets.rpt``) also holds
nets of the discarded passes 8 to 10 of the first attempt, so these
figures were read from the finished database with a scratch script.

The two router violations left are Metal2 spacing at the result_group
NOR2 of port 5 (``_062202_``), between the port's ``path_valid[2]`` net
and the long held net ``net30324`` and between the new net
``eco_m1_p5_group_pass`` and the held table field net ``net29942``.
Both held nets are over 1.4 mm long and stay held. The spare flip-flops
taken are all on ``clk``. Their list with locations and functions is
``build/final_m1/reports/eco_m1_spares.rpt``. The picture
``r25_final_m1_spares.png`` shows the new nets.

4 Sign-off of final_m1
======================

``make signoff REVISION=final_m1`` ran at commit 2c1e8f0, after the
first ``make signoff`` had stopped in the scan check of ``final_m1``,
whose trace did not yet pass the hold-repair delay cells of a finished
database. The base and final sign-off runs of that first ``make
signoff`` are those of sections 1 and 2.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 247 s
   PASS  drc          3 of 3 items passed, 1590 s
   PASS  lvs          11 of 11 items passed, 1604 s
   PASS  equiv        6 of 6 items passed, 2167 s
   FAIL  electrical   13 of 19 items passed, 964 s
           fail fanout/func/slow_1p08V_125C: 4 pins over; worst place30799/X 9 (at most 8), place30890/X 9 (at most 8)
   SIGNOFF FAIL rtr_core-final_m1 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The frozen check counted 0 cells added, removed, resized and moved and
no change of base layers, pins, pin order or outline, with 295 nets
rerouted. The sign-off DRC of the main rules found nothing at the two
places that the router had left, and LVS and the antenna check passed.
The equivalence check proved the layout's netlist against the synthesis
of the patched RTL. The bench, coverage (100% of lines, 99.6% of
branches) and mutant (30 of 30, 20 of 20) checks passed on the patched
RTL, and the goals as well (group header 13 cycles).

The one failure is the fanout of four reset nets, which the change took
from 8 to 9 loads: each new flip-flop's ``RESET_B`` is joined to its
port's request register's reset leaf, and in ports whose leaf already
drove 8 loads that is one too many. The fix is to join a leaf of the
core reset with a free load near the flip-flop. It was not made in this
run and stands in ``signoff/pending``.

Table 2 gives the worst setup slack through the result_group NOR2 of
each port at the slow corner, before (final revision) and after
(``final_m1``), read with ``flow/eco_m1_paths.tcl`` from each sign-off
run's layout and parasitics. Input A is the gated ``path_valid[2]``
input, input B the table field, whose path keeps its gates.

.. list-table:: Table 2. Slack through each port's group term, slow corner (ns), final / final_m1
   :header-rows: 1

   * - Port
     - input A
     - input B
   * - 0
     - 3.130 / 2.699
     - 1.698 / 1.689
   * - 1
     - 3.045 / 2.363
     - 1.667 / 1.667
   * - 2
     - 2.744 / 2.393
     - 1.440 / 1.436
   * - 3
     - 1.808 / 1.401
     - 0.940 / 0.917
   * - 4
     - 3.012 / 2.095
     - 1.614 / 1.551
   * - 5
     - 2.994 / 2.501
     - 1.352 / 1.283
   * - 6
     - 3.203 / 2.509
     - 1.377 / 1.376
   * - 7
     - 2.265 / 1.838
     - 0.559 / 0.542

The worst setup slack at the D pin of the eight new flip-flops is
+0.511 ns at the slow corner and the worst hold slack
+0.338 ns at the fast corner. The block's worst slacks moved
from +0.329 to +0.330 ns (setup, slow) and from +0.109 to +0.110 ns
(hold, fast). The worst paths of ``final_m1`` at sign-off are these:

.. code-block:: text

   func  slow setup  gen_port[6].u_out_arbiter.gnt_valid to gen_port[0].u_in_port.grant_pop[1]   +0.330
   func  fast hold   gen_port[3].u_in_port.inject_low[4] to gen_port[3].u_in_port.u_sram.u_macro  +0.110
   shift slow setup  u_bridge.reply_data[13] to ring_rsp_rdata[13]                                +3.685
   shift fast hold   gen_port[3].u_in_port.inject_low[4] to gen_port[3].u_in_port.u_sram.u_macro  +0.110

.. list-table:: Table 3. Worst slack per corner and mode at sign-off (ns), final / final_m1
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - setup, ``func``
     - +0.329 / +0.330
     - +1.967 / +1.967
     - +2.422 / +2.422
   * - setup, ``shift``
     - +3.685 / +3.685
     - +5.122 / +5.122
     - +5.923 / +5.923
   * - hold, ``func``
     - +0.340 / +0.341
     - +0.199 / +0.199
     - +0.109 / +0.110
   * - hold, ``shift``
     - +0.341 / +0.341
     - +0.199 / +0.199
     - +0.109 / +0.110

5 Open after this run
=====================

The extra DRC rules (``make drc-extra REVISION=final_m1``) were started
on the GDS of ``final_m1`` beside its sign-off run. It ran 862 rules in 90 minutes at 3
threads and found nothing. Density was not checked, as the command
notes.

The ECO stage was also run by hand from the start of section 3 with the
route policy of commit 87e6cf5 from the first pass, in a scratch folder,
to see whether one uninterrupted run closes. Its passes went from 32 router violations to 11, 5, 4 and then 3
after each of passes 6 to 10, with no net over an antenna ratio. That
copy of the script still stopped on remaining router violations, so it
wrote no finished database. The layout of section 3 left 2, and sign-off
found no DRC error at them, but whether the 3 of the uninterrupted run
are clean in sign-off's DRC was not checked.
