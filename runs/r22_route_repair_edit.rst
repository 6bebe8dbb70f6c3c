.. ----------------------------------------------------------------------
.. r22_route_repair_edit.rst
.. Run record: one edit through the route stage's repair step
.. ----------------------------------------------------------------------

==========================================================
r22 One edit through the route stage's repair step
==========================================================

The repair step of the route stage made no edit in runs r20 and r21,
since neither layout had anything that sign-off would flag. To show an
edit through it, the route stage of the base revision was run again on
a clean checkout of commit 84af5c4 from run r20's clock tree database,
in a build folder of its own, at ``THREADS=4``, with one cell of r20's
worst setup path named for the step to size:

.. code-block:: text

   RESIZE_CELL="_056644_ sg13g2_nor2_2" make route REVISION=base THREADS=4

``_056644_`` is the ``sg13g2_nor2_1`` of the decoder path of port 1
(``rx_code_clean[47]`` to ``hold_code[6]``, +0.079 ns in r20) that
drives 5 loads and 0.043 pF at a slew of 0.561 ns. The ECO and finish
stages then ran at commit 1dee817, and the sign-off command's layout and
timing checks ran on the result with an output folder of their own.

1 Route stage
=============

Up to the repair step the stage gave the same result as run r20: the
same first detailed route (30,895 violations in its first iteration),
the same antenna rounds (20 and 2 nets) and +0.079 ns of setup slack on
the extracted checkpoint. The step found nothing that sign-off would
flag, sized the cell, legalized it with every other cell locked (it
moved 10 um), destroyed the wires of its 3 nets and routed them again in
the session:

.. code-block:: text

   route: sign-off violations setup 0, hold 0, slew 0, capacitance 0, fanout 0
   route: _056644_ sized from sg13g2_nor2_1 to sg13g2_nor2_2 by RESIZE_CELL
   route: 0 cells added, 1 resized, 0 removed, 3 nets to route
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:35:38, elapsed time = 00:09:13, ...
   antenna rounds: 0 nets over a ratio after 0 rounds
   route repair: 0 cells added, 1 resized, 0 removed, 4 nets with changed
     wires, 1 of them untouched by the edits, 0 edited nets without a wire
   route: untouched net net26355 has a new wire
   route: 0 router violations

The router's pass took 15 minutes (6 of them in pin access) and left no
violation. Each of the 3 edited nets has a wire, and of the other nets
one (``net26355``) has a new wire, moved by the router to
clear a spacing rule beside an edited net. The total wire length went
from 6,776,602 um (r20, sign-off) to 6,776,608 um, and the vias from
686,503 to 686,502.

Table 1 gives the flow's slack before and after the edit.

.. list-table:: Table 1. Slack reported by the flow (ns)
   :header-rows: 1

   * - Database
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - run r20, route stage
     - +0.079
     - +0.309
     - +0.090
   * - this run, after the edit
     - +0.151
     - +0.309
     - +0.090

2 Sign-off checks
=================

The sign-off command ran its layout and timing checks on the finished
layout of this run (``signoff run signoff/rtr_core.toml -D
revision=base -j 3 --only
lvs,drc,antenna,routing,parasitics,slack,electrical --out ...``), which
ended SIGNOFF PARTIAL with all 7 checks passed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   figures: wire_length_um=6.7766e+06 period_ns=7.14 setup_slack_ns=0.15057 hold_slack_ns=0.090271

LVS compared 253,954 instances, 92,091 nets and 786 ports with no open
and no short, and DRC (main rules) found nothing. Sign-off's setup
slack rose from +0.079 ns in run r20 to +0.151 ns, and its hold slack
stayed at +0.090 ns in both modes.

3 Not checked
=============

The whole sign-off run (bench, mutants, power, IR drop and the rest)
was not run on this layout, since the edit changes no logic and the
base revision is signed off in run r20 without it. Only one resized
cell was routed; an added buffer was not tried. The edit is not part
of the released layout.
