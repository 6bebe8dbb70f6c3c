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
