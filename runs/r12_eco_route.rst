.. ----------------------------------------------------------------------
.. r12_eco_route.rst
.. Run record: repair in the routing session
.. ----------------------------------------------------------------------

==================================================
r12 Repair in the routing session
==================================================

The ECO stage of run r09 buffered six nets that sign-off does not judge
over their fanout limit, and its router pass then spent 37 minutes and
left two violations. In this run the fanout count of the flow was
brought to sign-off's, the router was tried on a routed database in a
new session and within the session of the detailed route, and the
repair on extracted parasitics moved into the route stage. Every run
used 4 threads. The ECO stage and the router trials ran on a copy of the
signed-off routed base database of run r09, and the route stage ran
again from r09's clock tree database.

1 Fanout and antenna diodes
===========================

The timer and the resizer count every input pin as fanout. Sign-off
counts an antenna diode (``sg13g2_antennanp``) as capacitance and not as
fanout, and found the largest fanout of r09 at 8 against 8. Six nets of
r09 pass the limit only with their diodes:

.. code-block:: text

   net net32401     loads  4 diodes  9
   net net30440     loads  6 diodes  5
   net net22196     loads  7 diodes  3
   net net27333     loads  8 diodes  3
   net net23265     loads  8 diodes  3
   net net26732     loads  8 diodes  1
   [INFO RSZ-0035] Found 6 fanout violations.

The stage and the route stage now read a run-time copy of each cell
library in which the diode's input has a fanout load of 0
(``diodes_aside_from_fanout`` in ``flow/routed_repair.tcl``). Every other
input keeps its fanout load of 1 and the limit stays at 8, and the
diode's capacitance is still counted. With the copy, ``report_check_types
-max_fanout`` lists no violator on r09 where it listed four, and
``repair_design`` finds nothing. Each repair now also runs only when
sign-off would flag its kind of violation: negative setup or hold slack
at a corner, or a pin over its slew, capacitance or fanout limit.

On the r09 database the ECO stage (``make eco THREADS=4 -o
build/base/6_route.odb``) then made no edit:

.. code-block:: text

   routed       slow   setup wns   0.141 tns      0.00  hold wns   0.314 tns      0.00
   routed       fast   setup wns   2.602 tns      0.00  hold wns   0.089 tns      0.00
   eco: sign-off violations setup 0, hold 0, slew 0, capacitance 0, fanout 0
   eco: nothing to repair, 6_route.odb passed through unchanged

2 The router on a routed database
=================================

Within one session the router keeps its own copy of the routed design
and takes the database's edits from it. In the route stage of r09, the
first detailed route took 23 minutes 20 seconds (8 threads) and began
with 27,976 violations. After the antenna check found 20 nets and 27
diodes went in, the second detailed route in the same session redid pin
access (4 minutes) and then began from the routed wires:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 243.
   [INFO DRT-0267] cpu time = 00:17:58, elapsed time = 00:02:39, ...
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:37:54, elapsed time = 00:05:52, ...

The total wire length went from 6,353,091 to 6,353,286 um and the vias
from 624,519 to 624,537, so the pass changed little beyond the diodes'
nets.

A first detailed route in a new session behaves otherwise. On the
unchanged r09 database (two iterations, ``-droute_end_iter 1``) it took
1,144 seconds, of which pin access took 7 minutes, and it left every wire
where it was but those of the 360 non-default-rule nets, which it wrote
anew. It found violations that its iterations did not reduce:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3255.
   Viol/Layer      Metal1 Metal2 Metal3 Metal5
   Metal Spacing     2924    303      3     25
   Total wire length = 6353286 um.
   [INFO DRT-0199]   Number of violations = 3255.

The command was a plain ``detailed_route -droute_end_iter 1`` after
``read_db``. A longer try stood at 3,255 after iterations 0, 1 and 2 (about 4
minutes each), with the wire length unchanged, and was stopped. The ECO
stages of r08 and r09 held the non-default-rule nets as special nets and
began with 2,581 and 1,379 violations, which were not cleared after 16
and 94 iterations.

The extractor cannot run in the routing session either. It rewrote every
wire of the database that it read and dropped all 148,162 of the
router's patches.

3 Fix
=====

The repair is now a step of the route stage, after its antenna rounds and
in the same session (``repair_in_session`` in ``flow/routed_repair.tcl``):

#. The session's database is written as ``6_route_detailed.odb`` and
   extracted with the kit's rules by ``flow/extract.tcl`` in a session of
   its own, and the result is read at each corner.
#. Sign-off's violations are repaired as in the ECO stage before
   (clock nets split, ``repair_design``, drivers over their capacitance
   limit sized up, setup and hold repair), each only when its kind is
   found. ``RESIZE_CELL`` ("instance master") sizes one named cell as
   well, so that the step can be tried on a database that needs nothing.
#. New and resized cells are legalized with every other cell locked, the
   changed nets are routed globally, diodes go in on the global route,
   and the detailed route and its antenna rounds run again in the
   session.
#. The wires of every net are compared with those before the step. The
   stage fails if a net that no edit touched has a new wire, or if an
   edited net is left without a wire.

When nothing is found, the step costs the checkpoint and one extraction.
The ECO stage routes nothing any more. It reads the routed database with
its SPEF files, names what sign-off would still flag, and passes the
database on. On r09 it took 1.5 minutes, against 37:

.. code-block:: text

   eco: no sign-off violation, 6_route.odb passed through unchanged

4 Route stage with one edit
===========================

The route stage was run from r09's clock tree database with one buffer
of placement repair sized up:

.. code-block:: text

   RESIZE_CELL="place19569 sg13g2_buf_4" make route REVISION=z THREADS=4 -o build/z/5_cts.odb

The stage up to the step gave the same result as r09, and its
checkpoint ``6_route_detailed.odb`` equals r09's ``6_route.odb`` byte for
byte. The step found nothing to repair, sized the buffer, moved it by
1.4 um and routed again in the session:

.. code-block:: text

   route: sign-off violations setup 0, hold 0, slew 0, capacitance 0, fanout 0
   route: place19569 sized from sg13g2_buf_2 to sg13g2_buf_4 by RESIZE_CELL
   route: 0 cells added, 1 resized, 0 removed, 2 nets to route
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:37:00, elapsed time = 00:09:33, ...
   route: 2 nets with new wires, 0 of them untouched by the edits
   route: 0 router violations

Pin access took 7 minutes and the iterations 9.5, and the step 20
minutes in all. The whole stage took 115 minutes. No net that the edit
did not touch changed its wire, but the two nets of the resized buffer
(``_33606_`` and ``net19565``) were left with no wire in the database,
although the router reported them clean. The total wire length fell by
438 um, about the length of the two nets. Sign-off's timing group on the
finished layout found them:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 221 s
           fail slow_1p08V_125C: 2 of 82150 loaded nets have no or partial
           parasitics (unrouted or open?): _33606_, net19565
   PASS  slack        42 of 42 items passed, 223 s
   PASS  electrical   19 of 19 items passed, 219 s

LVS of the finished GDS (``signoff run signoff/rtr_core.toml -D
revision=base --only lvs --out build/lvs_check``, with the layout of this
run in place of r09's) failed on the same two nets:

.. code-block:: text

   FAIL  lvs          10 of 11 items passed, 735 s
           fail opens: 2 opens: _33606_ is in 2 pieces, the smallest with
           _81409_/Y (2421.60, 561.33), net19565 is in 2 pieces, the smallest
           with place19569/X (2423.04, 610.47)

Sign-off's slack on that layout, with the two nets unannotated, was
+0.14148 ns for setup and +0.028124 ns for hold, as in r09.

The flow's check counted a wire that had gone as a changed wire of an
edited net, so it did not stop the stage. It now fails on an edited net
without a wire. The router takes a new cell and its connections from
the database within a session, as the antenna rounds show, but a
resized cell's nets were dropped from its copy and not routed again.
Whether reconnecting the pins of a resized cell, or destroying the wires
of its nets before the global route, gets them routed was not tried.

5 Before and after
==================

Table 1 compares the ECO stage of r09 with the route stage and the ECO
stage of this run.

.. list-table:: Table 1. Repair after routing, r09 and r12
   :header-rows: 1

   * - Figure
     - r09
     - r12
   * - fanout violations found on the routed database
     - 6 (diodes counted)
     - 0
   * - edits of the ECO stage on the r09 database
     - 8 buffers in 6 nets
     - none
   * - ECO stage time on the r09 database
     - 37 minutes, 2 router violations, edits dropped
     - 1.5 minutes, database passed on
   * - router pass after an edit
     - new session, non-default-rule nets held, 94 iterations
     - in the routing session, 5 iterations
   * - router violations after the pass
     - 2
     - 0
   * - untouched nets with a changed wire
     - not checked
     - 0
   * - edited nets left without a wire
     - \-
     - 2 (sign-off parasitics FAIL)
   * - setup WNS, slow, flow (ns)
     - +0.141
     - +0.141, two nets without parasitics
   * - hold WNS, fast, flow (ns)
     - +0.089
     - +0.089, two nets without parasitics
   * - fanout over the limit, flow's report
     - 3 pins
     - 0

6 Not checked
=============

- The step has not yet routed an edit that sign-off accepts, so the
  route stage cannot close a repair yet. On a routed database that needs
  nothing, which is the case of both signed-off revisions, it changes
  nothing.

- The route stage with its new step has not been through views or a
  whole sign-off run, and the base revision's signed-off layout stays
  that of r09.
- The step's timing and hold are judged in mode ``func`` with
  ``scan_en`` free. The worst hold path of sign-off, in mode ``shift``
  (+0.028 ns in r09), is still not timed by the flow.
- Setup and hold are repaired to a margin of 0.10 and 0.08 ns once a
  violation is found, so a repair also edits paths within that margin.
- Why a new session finds 3,255 spacing violations on wires that were
  clean when routed was not traced. They are not in sign-off's DRC of
  r09.
- ``RESIZE_CELL`` is read from the environment and is not part of the
  route stage's stamp.
