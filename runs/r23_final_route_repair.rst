.. ----------------------------------------------------------------------
.. r23_final_route_repair.rst
.. Run record: the final's setup miss through the new repair step
.. ----------------------------------------------------------------------

==========================================================
r23 The final revision's setup miss through the repair step
==========================================================

The route stage of the final revision was run again at commit 2e1150c,
at ``THREADS=8``, from the clock tree database of run r18 (build of
commit bc439cd), which had routed to a setup miss of 0.009 ns in r18 and
again in r19. The aim was to see the repair step of commit 84af5c4 mend
a real miss in a layout run.

1 Result
========

The detailed route repeated that of r18 and r19. The antenna rounds
found 27, 3, 1 and 1 nets, and the fourth round, which the stage of
r18 did not have, left none. None of them was routed anew, since no
net was over a ratio in two rounds running. The repair step then found
the setup miss and stopped in ``repair_timing`` as in r19:

.. code-block:: text

   antenna rounds: 0 nets over a ratio after 4 rounds
   route: sign-off violations setup 1, hold 0, slew 0, capacitance 0, fanout 0
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 1 out of 1 (100.00%) violating endpoints...
   [ERROR EST-0104] inconsistent parasitics state
   Error: route.tcl, 98 EST-0104

Running the resizer ahead of the step's own incremental global route
therefore did not remove the cause. In a new session on r19's
checkpoint, after a global route, the same command in the same order
sized one cell (runs r21 and r22 name that trial). Something earlier in
the routing session, such as the incremental global route of the
repair at global route, the antenna repair or the detailed route itself,
leaves the parasitics estimator in a state that ``repair_timing``
refuses. Which one was not found in this session.

2 Consequence
=============

The route stage stops on this error, so a layout whose detailed route
misses setup gets no routed database unless the stage is run with
``ROUTE_REPAIR=0``, which writes it unrepaired for sign-off to judge.
The repair step's database edits (a cell sized by name, run r22) do
route, and neither sign-off run of this release (r20, r21) needed a
repair. The step's timing repair in the routing session stays open.
