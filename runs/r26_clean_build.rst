.. ----------------------------------------------------------------------
.. r26_clean_build.rst
.. Run record: clean build of commit 39592ff and placement repeats
.. ----------------------------------------------------------------------

===============================================================
r26 Clean build of commit 39592ff, and repeats of the placement
===============================================================

A clean clone of commit 39592ff ran ``make signoff``, the first run of
the target that builds the base and final layouts side by side. Commit
441f63c, which only empties ``signoff/pending``, was pulled into the
clone before any sign-off run started. Commit 39592ff joins each new
``IN_CTRL`` flip-flop to a net of the core reset's buffer tree with a
free load, since in run r25 four reset nets drove 9 loads against 8.

1 Base and final revisions
==========================

Both sign-off runs passed, and every figure that they recorded in
``runs/signoff.csv`` equals that of release 1.1 (runs r20 and r21), the
final revision's setup slack of +0.171 ns and hold slack of +0.098 ns
among them.

.. code-block:: text

   SIGNOFF PASS rtr_core-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rtr_core-final: 30 passed; not applicable: rebuilt, levels, faults, record

The final revision's placement mirrored 39,190 instances, as in run
r21, where run r25 had mirrored 39,189. The route stage met no setup
miss and made no repair, as in r21.

2 final_m1 stopped at its start
===============================

The final layout's cell digest was that of release 1.1, not that of run
r25 which ``eco/final_m1_start.sha256`` then held, so the ECO stage
stopped as it should:

.. code-block:: text

   Error: eco_m1.tcl, 43 eco_m1: .../build/final/6_final.odb has cell digest
     {86fc4d467fe26a87381e637585868d74c19d14628f8ce587f77e891d5b5d2259 258889},
     the recorded final layout {ec2f2bca...c439981 258893}

Commit cfdb6b9 restores release 1.1's digest, and run r27 is the
release build from it.

The fanout fix was first run by hand on run r25's final layout in a
scratch folder. The connection step chose the same 112 spares as in r25
and seven reset nets, of at most 8 loads each. The ten route passes
ended with the same two router violations at port 5's group NOR2 as in
r25, and the sign-off command's antenna, frozen and electrical checks
(``--only``) passed every item, the fanout ones included. The electrical
check then failed only because the pending row had nothing left to
cover, which is why commit 441f63c removed it.

3 Repeats of the placement
==========================

The place stage's ``optimize_mirroring`` does not give the same result
on every run from the same power grid database at the same thread
count. The log lines before it, the legalized wirelength included, are
equal in every run. Table 1 gives the runs seen.

.. list-table:: Table 1. Instances mirrored by the place stage
   :header-rows: 1

   * - Revision
     - Runs
     - Mirrored
   * - base
     - r20's folder, r27
     - 35,302
   * - base
     - r25, r26
     - 35,303
   * - final
     - r21, r26, r27, one scratch clone
     - 39,190
   * - final
     - r25, two repeats in r25's folder, one scratch clone
     - 39,189

In the base revision the difference does not reach the layout: the
clock tree databases of r25, r26 and r27 are equal byte for byte to
that of release 1.1's build folder, since the clock tree stage legalizes
and mirrors the cells again. In the final revision it does: the clock tree
databases of r26 and r27 equal release 1.1's, and r25's differs.

The two scratch clones, one after the other from the same commit, had
paths as long as those of r25's and r26's folders and gave the opposite
results to those folders, so the path does not decide it. A database
written just before ``optimize_mirroring`` and read back gave 39,190 in
six of six runs of the step alone, with the HPWL of r21 (6,388,245.9 um
against 6,388,250.4 um when one instance fewer is mirrored). The step
appears to depend on state of the session that a database read from
disk does not hold, but the cause inside the tool was not found.

For ``final_m1`` the difference decides whether the ECO can
start: a clean build stops at the digest check whenever the final
placement mirrors 39,189. Running ``optimize_mirroring`` on a database
read back from disk might make the stage repeat, but it changes the
place stage of both released layouts and was not tried.
