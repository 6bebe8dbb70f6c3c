.. ----------------------------------------------------------------------
.. r10_final_signoff.rst
.. Run record: make signoff of the final revision
.. ----------------------------------------------------------------------

==============================================
r10 Sign-off of the final revision
==============================================

``make signoff REVISION=final THREADS=6`` was started on a clean
checkout of commit 01446b3 with an empty build folder, beside run r09,
whose ``build/base`` it read for its frozen check. Make copied ``rtl/``
and ``tb/`` into ``build/final`` and applied ``eco/final_rtl.patch`` and
``eco/final_bench.patch``. The run stopped in the ECO stage:

.. code-block:: text

   [ERROR DRT-1231] Pin place25340/X does not have access point
   Error: eco.tcl, 339 DRT-1231

The ECO stage was changed to end with the routed database when its
router stops (commit 8f8af4b), and the run was continued in the same
folder at commit 4c4144a with 8 threads, from the ECO stage. No input of
an earlier stage had changed, so they were not redone. The RTL, patches,
flow and constraints of the final revision are those of this release.
The run ended with

.. code-block:: text

   eco: router stopped (DRT-1231), 6_route.odb passed through unchanged
   SIGNOFF PASS rtr_core-final: 30 passed; not applicable: rebuilt, levels,
   faults, record

Routing took 76 minutes with 6 threads. The continued run took 45
minutes, of which the ECO stage took 10 and the sign-off run most of the
rest.

1 Stages
========

Synthesis gave 63,988 logic cells, 2,515 more than the base (4.1%), and
the floorplan check read 46.6% on the scan netlist and macros, 48.6% as
placed, in the base outline. The core-clock chains hold 1,778 or 1,779
flops. Table 1 gives the slack that the flow reported.

.. list-table:: Table 1. Slack reported by the flow (ns)
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - placement
     - +0.61
     - \-
     - \-
   * - clock tree, repaired
     - +0.557
     - +0.136
     - +0.040
   * - global route
     - +0.028
     - +0.108
     - +0.035
   * - global route, repaired
     - +0.501
     - +0.393
     - +0.141
   * - detailed route, extracted
     - +0.323
     - +0.285
     - +0.062

Global routing used 51.7% of Metal2, 50.6% of Metal3, 17.5% of Metal4
and 29.9% of Metal5, with no overflow. Detailed routing and the antenna
rounds ended with no violation. In the ECO stage the repair added 11
buffers on nets over the fanout limit by the flow's count, which
includes antenna diodes, and the router stopped on one of their pins.
Sign-off found no net over its fanout limit on the routed database.

2 Sign-off
==========

Table 2 gives the sign-off figures beside those of the base revision.

.. list-table:: Table 2. Sign-off figures
   :header-rows: 1

   * - Figure
     - base, r09
     - final, r10
   * - verdict
     - PASS
     - PASS
   * - frozen pins, pin order and outline
     - \-
     - 0 changes each
   * - setup WNS, slow, func (ns)
     - +0.141
     - +0.323
   * - hold WNS, all corners and modes (ns)
     - +0.028
     - +0.048 (fast, shift)
   * - clock slew at typical (ps)
     - 71.2
     - 73.5
   * - port skew of ``clk``, slow, func (ns)
     - 0.219
     - 0.151
   * - clock insertion at the port registers, slow / fast (ns)
     - 2.469 / 1.062
     - 2.484 / 1.072
   * - logic cells
     - 61,463
     - 63,988
   * - utilization of the placed core (sign-off's figure)
     - 51.1%
     - 51.9%
   * - static IR drop, VDD / VSS
     - 0.125% / 0.119%
     - 0.137% / 0.158%
   * - power, typical, sustained workload (mW)
     - 124.5
     - 126.4
   * - header latency / group header latency (cycles)
     - 13 / \-
     - 13 / 13
   * - group workload (words per 1,000 cycles, no goal)
     - \-
     - 3,968
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% / 99.5%
     - 100% / 99.5%
   * - DRC (main rules), LVS, antenna, routing
     - clean
     - clean

The mutant that survives holds the claim mask of ``out_arbiter`` open
(line 273 of the patched copy). The base's standing-claim cases do not
reach it in the final revision, where a claim ends when its claimer
leaves the request (README, open items).

3 Not checked
=============

The kit's extra DRC rules were not run on the final revision's GDS. The
SRAMs are black boxes to DRC and LVS. The picture ``r10_route.png``
shows the routed block.
