.. ----------------------------------------------------------------------
.. r37_release_1_3_signoff.rst
.. Run record: sign-off run of release 1.3 with the per-VC choice
.. ----------------------------------------------------------------------

==========================================
r37 Release 1.3 sign-off run
==========================================

``make signoff`` ran on a clean clone of commit d308ad0, which holds the
per-VC target choice of run r36 and no pending rows, in the frozen
outline and pin placement. The two layouts were built side by side from
11:18, and the base revision's sign-off run ended at 14:20, 3 hours
after the start. An earlier start of the same run from commit be4caaa,
which still held the pending rows of run r32, was stopped in the detailed
route: a row under which nothing fails fails the sign-off run, and the
rows' figures no longer held. Its global route gave the same figures as
the run below.

Timing
======

Table 1 gives the worst setup slack at the slow corner (1.08 V, 125 C)
at each stage, against run r34 (commit 1b43f06) and run r32 (commit
bcfcebd). The stage figures come from the stages' summaries, and the
sign-off figures from the sign-off runs.

.. list-table:: Table 1. Worst setup slack (ns)
   :header-rows: 1

   * - Stage
     - Base, r37
     - Final, r37
     - Base, r34
     - Base, r32
   * - placement, ideal clocks
     - +0.53
     - +0.59
     - +0.24
     - -0.10
   * - clock tree, after repair
     - +0.583
     - +0.538
     - +0.255
     - -0.049
   * - global route
     - +0.151
     - +0.123
     - -0.153
     - -0.208
   * - global route, after repair
     - +0.323
     - +0.247
     - -0.230
     - -0.226
   * - detailed route, extracted
     - +0.152
     - +0.266
     - \-
     - -0.055
   * - sign-off
     - +0.152
     - +0.266
     - \-
     - -0.028

The route stage's repair after detailed routing found nothing to repair
in either revision:

.. code-block:: text

   extracted    slow   setup wns   0.152 tns      0.00  hold wns   0.304 tns      0.00
   extracted    fast   setup wns   2.340 tns      0.00  hold wns   0.083 tns      0.00
   route repair: nothing to repair
   nets over an antenna ratio 0

The global route had no overflow (Metal2 60.0% and 63.5%, Metal3 56.7%
and 60.5%, base and final). Detailed routing ended with 0 violations in
both revisions, and 2 antenna rounds left no net over a ratio.

Sign-off
========

The base revision's run ended in SIGNOFF PASS, every check passed or
not applicable: setup +0.152 ns over 90,050 timed endpoints, hold
+0.091 ns (mode ``shift``, fast corner), port skew 0.238 ns, static IR
drop 0.128%, 93% of the drawn mutants and 95% of the control mutants
caught, lines 99.8% and branches 99.2%, DRC and LVS clean, and
``test=regs`` passed on both netlists in the gate-level simulation.

The final revision's run, which ended at 14:52, ended in SIGNOFF FAIL
on one check. Every other check passed (setup +0.266 ns over 94,706
endpoints, hold +0.122 ns, port skew 0.294 ns, IR drop 0.121%, the
frozen pins, pin order and outline unchanged, DRC and LVS clean):

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 741 s
     fail slow_1p08V_125C: 1 of 110985 loaded nets have no or partial
          parasitics (unrouted or open?): net37013

``net37013`` runs from a buffer (``place37020``) to eight gates. In the
extraction the pin ``_072125_/A2`` and one node of the wire form a part
of their own. The route stage's own extraction (``6_route_slow.spef``)
shows the same two parts. In the routed wire the Metal2 path from that
pin, ``( 3381120 342300 ) ( 3381600 * )``, ends where the vertical
Metal2 path ``( 3381600 338100 ) ( * 342300 )`` ends, and the two share
no node, while LVS of the GDS finds the net whole. The path to the
net's pin ``_072135_/A2`` is drawn the same way and was extracted
whole, so the cause is not fully known. The route stage has no step
that looks for a net extracted in parts, and the item stands in
``signoff/pending``.

Area
====

Table 2 gives the synthesis and floorplan figures.

.. list-table:: Table 2. Size
   :header-rows: 1

   * - Item
     - Base, r37
     - Final, r37
   * - cells less buffers and ties (synthesis)
     - 76,425
     - 83,603
   * - floorplan check, scan netlist with spares and macros
     - 52.7%
     - 55.1%
   * - placed cells (sign-off)
     - 103,982
     - 112,584

Not checked
===========

The kit's extra DRC rules were not run on either GDS. The bench of this
run is that of commit d308ad0. The two latency cases that commit 421d686
runs on both VCs of every input were checked afterwards with ``make
bench`` of each revision on a clean clone of commit 421d686, which
passed (bench, coverage and mutants); the sign-off runs here still list
the ``rx_first`` and ``deferred_of`` mutants as survivors.
