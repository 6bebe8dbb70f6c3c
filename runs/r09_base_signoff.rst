.. ----------------------------------------------------------------------
.. r09_base_signoff.rst
.. Run record: make signoff of the base revision
.. ----------------------------------------------------------------------

==============================================
r09 Sign-off of the base revision
==============================================

``make signoff REVISION=base THREADS=8`` was started on a clean checkout
of commit aa12449 with an empty build folder. It is the first run of the
short-packet change, the hand-built ``ring_clk`` tree, the capacitance
margin at global route and the scan chains cut by flop count. It was
stopped in its first minutes of routing, and continued in the same
folder from the routing stage at commit f79fe1a, which put the ECO stage
between routing and finish. Commit 64edb85, which changes only the
ECO stage's pass-through into one procedure, was taken in before that
stage ran. Every stage input is content-hashed, so the stages before
routing were not redone, and the database equals that of an unbroken
run of commit 64edb85. The base RTL, flow and constraints of main have
not changed since.

The run ended with

.. code-block:: text

   SIGNOFF PASS rtr_core-base: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

The whole run, from routing to the verdict, took 123 minutes: routing
51, the ECO stage 37, finish 1, views 11 and the sign-off run 23. The
stages to the clock tree had taken 17 minutes before.

1 Stages
========

Synthesis gave 61,473 cells less buffers and ties (48,931 combinational,
12,402 flip-flops, 130 clock gates), and the floorplan check read 45.9%
utilization on the scan netlist and macros, 47.9% as placed. The seven
core-clock chains hold 1,752 or 1,753 flops. Table 1 gives the slack that
the flow reported after each stage.

.. list-table:: Table 1. Slack reported by the flow (ns)
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - placement
     - +0.59
     - \-
     - \-
   * - clock tree, repaired
     - +0.625
     - +0.121
     - +0.038
   * - global route
     - +0.136
     - +0.082
     - +0.020
   * - global route, repaired
     - +0.405
     - +0.353
     - +0.138
   * - detailed route, extracted
     - +0.141
     - +0.314
     - +0.089

Global routing used 50.4% of Metal2, 49.3% of Metal3, 17.3% of Metal4
and 28.5% of Metal5, with no overflow. The first detailed route ended
with no violation. The antenna check found 20 nets, which one round of
diodes and routing cleared.

2 ECO stage
===========

The ECO stage read the routed database with its extracted parasitics.
It found no setup or hold endpoint to repair, and six nets over the
fanout limit by the flow's count:

.. code-block:: text

   [INFO RSZ-0035] Found 6 fanout violations.
   [INFO RSZ-0038] Inserted 8 buffers in 6 nets.
   eco: 360 non-default-rule nets held, 14 changed nets
   eco: 2 router violations after the edits, 6_route.odb passed through unchanged

The router left two Metal2 spacing violations after 94 iterations, so
the stage passed the routed database on, as it is written to. Sign-off
counts antenna diodes as capacitance and not as fanout, and found the
largest fanout at 8 against 8, so the six nets were not misses at
sign-off. The stage's fanout count includes the diodes, which is why it
saw them. That the ECO's router pass cannot close a small edit on this
database is an open item (run record r08).

3 Sign-off
==========

Table 2 compares the sign-off figures with those of run r05, the last
whole run before the changes.

.. list-table:: Table 2. Sign-off figures
   :header-rows: 1

   * - Figure
     - r05
     - r09
   * - verdict
     - OPEN (electrical, goals)
     - PASS
   * - setup WNS, slow, func (ns)
     - +0.060
     - +0.141
   * - hold WNS, all corners and modes (ns)
     - +0.060
     - +0.028 (fast, shift)
   * - hold WNS, fast, func (ns)
     - \-
     - +0.089
   * - electrical items over their limit
     - 2
     - 0
   * - clock slew at typical (ps)
     - 63.7
     - 71.2
   * - port skew of ``clk``, slow (ns)
     - \-
     - 0.219 of 0.5
   * - clock insertion at the port registers, slow / fast (ns)
     - 2.569 / 1.005 (flow)
     - 2.469 / 1.062
   * - short-packet throughput (words per 1,000 cycles)
     - 1,605
     - 4,000
   * - header latency (cycles)
     - 13
     - 13
   * - logic cells
     - 54,610
     - 61,463
   * - utilization of the placed core (sign-off's figure)
     - \-
     - 51.1%
   * - static IR drop, VDD / VSS
     - 0.12%
     - 0.125% / 0.119%
   * - power, typical, sustained workload (mW)
     - 117.6
     - 124.5
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% / 99.5%
     - 100% / 99.5%
   * - DRC (main rules), LVS, antenna, routing
     - clean
     - clean

In this run the mutant that survives holds the claim mask of ``out_arbiter`` open
(``rtl/out_arbiter.sv``, line 273). The claim cases of the bench pass on
it (README, open items).

4 Second sign-off run
=====================

The bench then gained the claim cases that catch the claim-mask mutant.
The whole sign-off run was repeated on the same layout with the bench
and configuration of commit fd93ae0 (``signoff run signoff/rtr_core.toml
-D revision=base -j 6 --record``), since no input of a layout stage had
changed but the ECO stage's handling of a router that stops, which r09
did not meet. It ended SIGNOFF PASS again, with 30 of 30 mutants caught
(20 of 20 in control logic), 100% of lines and 99.5% of branches, and
the same slack. Its figures are the base rows of ``signoff.csv``.

5 Not checked
=============

The kit's extra DRC rules were left out of the sign-off run, as it does
above 10,000 cells. They were run afterwards on the same GDS, as
``make drc-extra`` does, and passed after 5,486 seconds:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5486 s

The SRAMs are black boxes
to DRC and LVS. The layout has not been used in a chip layout.

The picture ``r09_route.png`` shows the routed block.
