.. ----------------------------------------------------------------------
.. r28_release_1_3_placement.rst
.. Run record: trial placements of the release 1.3 RTL
.. ----------------------------------------------------------------------

=====================================================
r28 Trial placements of the release 1.3 RTL
=====================================================

The release 1.3 RTL was placed with ``make place`` of both revisions in a
work folder, at four RTL states, to judge its setup timing before any
layout of the release is built. Every run used the place stage's pinned
4 threads. The figures are the place stage's worst setup slack at the
slow corner, with ideal clocks and placement parasitics, after its timing
repair (``reports/4_place_summary.rpt``). Release 1.2's RTL, placed in
the same way on this machine, gave +0.59 ns for the base revision.

1 Worst paths
=============

Every worst path of the first trial ran from registers of an input port
through its request logic to its request registers or ``next_taken``:
the choice of the words of each VC (now up to three positions past the
head, and past a deleted header), the output that a VC names at its
packet end, the target choice and the round robin. The request registers
drive the request bus to all eight arbiters, so the placer puts them
between the port and the arbiters, and their D paths carry long wires.
Two further causes were found in the paths.

- The eight ports' copies of ``st_enable_q`` are one register after
  flat synthesis, since their D inputs are equal, so a path from one
  port's enable register to another port's request logic crossed up to
  a column.
- The timing-driven global placement keeps the repeaters of its own
  repair passes. In the base revision's third trial one of its paths
  held a chain of 42 single-load ``sg13g2_buf_1`` within 15 um, 4.7 ns of
  the path.

.. code-block:: text

   Startpoint: gen_port[0].u_in_port.head_rd_ptr[2]$_DFFE_PN0P_
   ...
   2.054 v rebuffer42639/X (sg13g2_buf_1)
   ...
   6.520 v rebuffer42598/X (sg13g2_buf_1)
   ...
                                    -1.566   slack (VIOLATED)

2 Changes and figures
=====================

Table 1 gives the worst setup slack of each trial.

.. list-table:: Table 1. Worst setup slack after the place stage's repair (ns)
   :header-rows: 1

   * - RTL state
     - Base
     - Final
   * - release 1.2 (commit 68ac4a8)
     - +0.59
     - \-
   * - first state: commitment checked from the request history, route
       taken at once over a kept target
     - \- (stopped)
     - -0.24
   * - commitment flags registered with the grant, both outputs and both
       head positions read in parallel, fast route off the late path
     - -0.59
     - -0.79
   * - ``entry_on``, the oldest entry's output enable as the port's own
       register
     - -1.57
     - -0.04
   * - the same, with ``remove_buffers`` before the place stage's final
       buffering (a trial of the flow, not kept)
     - -1.56
     - not run
   * - end marks of the head words kept in age order, ``next_asked``
       registered beside the request
     - +0.01
     - -1.15
   * - the same, with the place stage's setup repair without buffering
     - -0.00
     - +0.10

The ``remove_buffers`` trial took every buffer out before the stage's
last ``repair_design``, which left 3,002 endpoints to its timing repair
against 723, and the worst path moved to the lookup address register,
so the change was not kept. The chains were then found to come from the
setup repair's own rebuffering: in the final revision's trial of the
next state a path from a port's ``open_q`` register held 36 of them, 4.7
ns, on a net that has one load in the synthesized netlist. The place
stage's ``repair_timing`` now runs with ``-skip_buffering``, and both
revisions' trials then ended within 0.10 ns of zero with no path above a
few gates of buffering.

.. code-block:: text

   base:  worst slack max -0.00   gen_port[6].u_in_port.unqueued[7]$_DFFE_PN0P_/D
   final: worst slack max 0.10    gen_port[0].u_out_arbiter.req_end[7]$_DFF_PN0_/D

3 Clock tree of the last state
==============================

The last state (commit 6d7f34a) was carried on in the same folder
through the clock tree stage of both revisions, whose summaries read:

.. code-block:: text

   base   repaired  slow  setup wns -0.095 tns -0.33  hold wns 0.114 tns 0.00
   base   repaired  fast  setup wns  2.350 tns  0.00  hold wns 0.040 tns 0.00
   final  repaired  slow  setup wns -0.205 tns -1.76  hold wns 0.137 tns 0.00
   final  repaired  fast  setup wns  2.351 tns  0.00  hold wns 0.037 tns 0.00

Their route stages were still running when this record was written, and
their results are not recorded.

4 What was not done
===================

No finished layout or sign-off run was made of the release 1.3 RTL, so
its layouts and every layout figure of the release are still open.
The variation between the base and final revisions' trials of one RTL
state (-1.57 against -0.04 ns) comes from the buffering of the paths
rather than from their logic, and was not traced further.
