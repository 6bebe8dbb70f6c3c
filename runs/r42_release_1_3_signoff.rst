.. ----------------------------------------------------------------------
.. r42_release_1_3_signoff.rst
.. Run record: sign-off run of release 1.3 with the path-entry mend
.. ----------------------------------------------------------------------

==========================================
r42 Release 1.3 sign-off run
==========================================

``make -k signoff`` ran on a clean clone of commit b99f2f4, which holds
the path-entry mend of commit 4564442, the route stage of commit a081b5d
and the bench of run r41, in the frozen outline and pin placement. The
machine ran nothing else but one analysis session at one thread (below).
The run started at 22:24, the stages to the clock tree took 19
minutes, the route stages 1 hour 24 minutes (base) and 1 hour 40
minutes (final) at 7 threads each, and the sign-off runs started at
00:22 and 00:44. The run ended at 01:37, after 3 hours 13 minutes, with
SIGNOFF PASS for both revisions.

Every stage gave exactly the figures of run r41's layout of the same
RTL, from the clock tree to the extraction after detailed routing.

Timing
======

Table 1 gives the worst slack of the route stages at the slow corner,
setup against 7.14 ns, and hold at the fast corner.

.. list-table:: Table 1. Route stages (ns)
   :header-rows: 1

   * - Step
     - Base, setup
     - Base, hold
     - Final, setup
     - Final, hold
   * - global route
     - -0.262
     - +0.024
     - -0.176
     - +0.042
   * - after the repair before detailed routing
     - -0.079
     - +0.132
     - -0.187
     - +0.137
   * - extracted after detailed routing
     - +0.091
     - +0.079
     - +0.067
     - +0.103

The global route had no overflow (Metal2 61.8% and 65.2%, Metal3 58.8%
and 62.7%, base and final). The route stage found nothing to repair
after detailed routing in either revision:

.. code-block:: text

   route: sign-off violations setup 0, hold 0, slew 0, capacitance 0, fanout 0
   route: nothing to repair

The final revision's worst paths after the repair before detailed
routing were read in a separate session, which repeated the stage's
global route and repair from its clock tree database at one thread and
gave the same -0.187 ns. They run through about 28 gates, from
``sram_wr_ptr`` to the ``unqueued`` count of input 5 (-0.187 ns) and
input 0 (-0.145 ns), and from ``table_written`` through the lookup-start
precedence to ``lk_head``, ``lk_addr`` and ``lk_vc`` of input 4
(-0.142 ns). A ``nand4_1`` on the ``unqueued`` path drives 0.042 pF at
0.79 ns of slew and takes 0.84 ns. After detailed routing and
extraction these paths have positive slack, and the route stage's
figures above are its own extraction.

Nets in parts
=============

The base revision's step for nets in parts found the tie net of a
spare group extracted apart from its driver, routed it again alone,
and found it whole. The final revision had none.

.. code-block:: text

   spef_parts: 1 of 106415 nets in parts
   nets in parts, attempt 1: spare_57_low_1, routed again with 0 nets within 0 um
   nets in parts: 1 found, 0 left after attempt 1 of 3, 1 nets routed again
   spef_parts: 0 of 115740 nets in parts

Sign-off
========

Both sign-off runs passed every check that applies, the final revision's
frozen check among them (0 changes of pins, pin order and outline
against the base layout of this run). The project's checks that
``make signoff`` runs ahead of them passed in both revisions: the
floorplan and scan targets, the four-state reset check, the scan shift
simulation through every chain, the chip-level read of the hand-off
views and the reset path check of the final netlist.

.. code-block:: text

   SCAN PASS: 8 chains passed, 0 failed, 2448 shift cycles
   XCHECK PASS: no unknown control output after reset
   PASS  parasitics   3 of 3 items passed, 951 s
   PASS  frozen       3 of 3 items passed, 380 s
   PASS  mutants      2 of 2 items passed, 2703 s
           note: survivor 26 (all): build/final/rtl/in_port.sv:1770: gen_port[2].u_in_port.next_asked is never reset
   SIGNOFF PASS rtr_core-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rtr_core-final: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Table 2 gives the sign-off figures beside those of run r37, the last
run in which both revisions reached sign-off, on the RTL of commit
d308ad0.

.. list-table:: Table 2. Sign-off figures
   :header-rows: 1

   * - Figure
     - Base, r42
     - Final, r42
     - Base, r37
     - Final, r37
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF FAIL
   * - setup slack, slow corner (ns)
     - +0.091
     - +0.067
     - +0.152
     - +0.266
   * - hold slack (ns)
     - +0.086
     - +0.103
     - +0.091
     - +0.122
   * - timed endpoints
     - 92,450
     - 97,106
     - 90,050
     - 94,706
   * - port skew of ``clk`` (ns)
     - 0.263
     - 0.399
     - 0.238
     - 0.294
   * - static IR drop
     - 0.124%
     - 0.136%
     - 0.128%
     - 0.121%
   * - loaded nets extracted whole
     - 106,415 of 106,415
     - 115,740 of 115,740
     - 102,331 of 102,331
     - 110,984 of 110,985
   * - mutants caught, all and control logic
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - lines and branches covered
     - 99.8%, 99.4%
     - 99.8%, 99.5%
     - 99.8%, 99.2%
     - 99.8%, 99.3%
   * - cells less buffers and ties
     - 79,516
     - 87,136
     - 76,425
     - 83,603
   * - floorplan check, scan netlist with spares and macros
     - 53.8%
     - 56.2%
     - 52.7%
     - 55.1%
   * - placed cells
     - 108,011
     - 117,397
     - 103,982
     - 112,584
   * - power, workload activity (mW)
     - 156.9
     - 166.3
     - \-
     - \-
   * - one-word path packets behind a long packet (words per 1,000 cycles)
     - 4,000
     - 4,000
     - \-
     - \-

The case of one-word path packets behind a long packet gives its figure
in the sign-off command's bench on the RTL, and its goal reads that
figure. The gate-level check ran the same tests, this case among them,
on the synthesized and the final netlists from four start states and
passed. Whether it holds the netlists' figures to the goal was not
read.

Not checked
===========

- The kit's extra DRC rules were not run on either GDS.
- No run measured the rates on a netlist with the extracted layout's
  delays. The timing checks cover the layout, and the gate-level
  check's delay model was not read.
