.. ----------------------------------------------------------------------
.. r13_first_layout.rst
.. Run record: first layout run of release 1.1
.. ----------------------------------------------------------------------

==============================================
r13 First layout run of release 1.1
==============================================

``make signoff THREADS=6`` was started on a clean checkout of commit
985a574, the route lookup at receive with the spare cells, beside
``make REVISION=final finish THREADS=6`` in the same build folder. Both
revisions were stopped in their first detailed route, once the base
revision's slack after repair at global route was read.

1 Stages
========

Synthesis gave 67,196 cells less buffers and ties in the base revision
and 74,199 in the final revision, against 61,473 and 63,998 for the RTL
of release 1.0 with the same tools. The floorplan check read 48.9% of the
core for the scan netlist, spares and macros in the base revision and
51.3% in the final revision. These are over the ceiling of 48% of
release 1.0, which the check raised to 53% for the frozen outline before
this run (design specification, section 5). Table 1 gives the slack that the flow reported.

.. list-table:: Table 1. Slack reported by the flow, slow corner (ns)
   :header-rows: 1

   * - Stage
     - Base, setup
     - Base, hold
     - Final, setup
     - Final, hold
   * - clock tree, repaired
     - +0.495
     - +0.144
     - +0.578
     - +0.137
   * - global route
     - +0.050
     - +0.131
     - +0.066
     - +0.084
   * - global route, repaired
     - -0.086
     - +0.362
     - +0.377
     - +0.386

Global routing had no overflow. It used 55.3% of Metal2, 51.8% of
Metal3, 18.6% of Metal4 and 32.1% of Metal5 in the base revision, and
58.9%, 55.1%, 20.0% and 35.8% in the final revision, against 50.4%,
49.3%, 17.3% and 28.5% in run r09.

2 Worst path
============

At global route the setup repair ended with the unqueued count of an
input port as its worst endpoint, and the hold buffers and the
legalization after it took the base revision to -0.086 ns. The same
endpoint was the worst after the clock tree, read on ``5_cts.odb`` with
placement parasitics:

.. code-block:: text

   Startpoint: gen_port[0].u_in_port.st_enable_q[5]$_DFF_PN0_
   Endpoint: gen_port[3].u_in_port.unqueued[15]$_DFF_PN0_
     3.115 ^ st_enable_q[5]/Q (sg13g2_sdfrbpq_1)
     4.117 v place28442/X (sg13g2_buf_16)       fanout 8
     8.639 v unqueued[15]/D                     21 gates after the buffers
     0.495   slack (MET)

Synthesis had merged the registered output enables of all eight inputs
into those of input 0, so the enable of the kept route's output reached
input 3 over about 1,000 um of wire. From there the kept-address test,
the queue decision and the 8-bit add and subtract of the count took 21
gates. The other paths under 0.65 ns were those of release 1.0, such as
``head_rd_ptr`` of an input to ``req_first`` of an arbiter (+0.610).

3 Fix
=====

Commit 78ce5fa forms the three values of the count (one up, one down,
unchanged) from the register, so that the late queue decision and the
head lookup start only select among them. The bench passed unchanged in
both revisions with the same figures. The run was started again as run r14 (base) and r15
(final).

4 Not checked
=============

No detailed route, extraction or sign-off run was completed on this
RTL. The effect of the fix was not measured on this run's database.
