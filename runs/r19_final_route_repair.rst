.. ----------------------------------------------------------------------
.. r19_final_route_repair.rst
.. Run record: final revision routed again with the repair step
.. ----------------------------------------------------------------------

=========================================================
r19 Final revision routed again with the repair step on
=========================================================

The route stage of the final revision was run again on a clean checkout
of commit 796a5c7, with ``ROUTE_REPAIR=1`` and ``THREADS=8``, from the
synthesis to clock tree databases of run r18, which that commit does not
change. Commit 796a5c7 destroys the old wires of every net that the
repair step edits before the router's pass. The aim was to repair the
setup miss of r18 in the session of its detailed route.

1 Result
========

The detailed route gave the same antenna rounds as in r18 (27, 3, 1 and
1 nets), and the step's check found one setup violation, as the ECO
stage of r18 had. The repair step then stopped in its first command:

.. code-block:: text

   route: sign-off violations setup 1, hold 0, slew 0, capacitance 0, fanout 0
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 1 out of 1 (100.00%) violating endpoints...
   [ERROR EST-0104] inconsistent parasitics state

``repair_timing`` refuses to work on the parasitics that the step reads
from its extracted checkpoint. In run r12 the step edited one cell by
``RESIZE_CELL`` and never called ``repair_timing``, so this was its first
repair of a real violation. No routed database was written, and the
router's pass over destroyed wires was not reached.

2 Next
======

The step needs timing repair that works with extracted parasitics, for
example explicit sizing of the cells on the failing paths, or parasitics
estimated again for the edited nets only. Until then the route stage has
no working repair after detailed routing.
