.. ----------------------------------------------------------------------
.. r39_nets_in_parts.rst
.. Run record: nets extracted in parts routed again
.. ----------------------------------------------------------------------

=====================================================
r39 Nets extracted in parts routed again
=====================================================

In run r37 the final revision's sign-off run failed its parasitics check
on ``net37013``, whose pin ``_072125_/A2`` and one node of the wire were
extracted apart from the rest of the net, while LVS found the net whole.
The route stage now looks for such nets on the extraction of its last
database and routes them again in the session of the detailed route.
The route stage of the final revision ran twice with the new step, from
run r37's clock tree database (its databases of synthesis to the clock
tree copied into a build folder of its own, whose stamps matched the
inputs, so that ``make route REVISION=final`` ran the route stage
alone).

1 Change
========

``flow/spef_parts.py`` reads a SPEF file, joins the two nodes of every
resistor of each net with its ``*CONN`` pins, and lists the nets left in
more than one part, with the nodes that lie apart from the driver. It
exits with status 2 on a missing or empty file, on a line that it cannot
read and on a file that ends inside a net, so the stage stops rather
than passing an unread file. It reads one SPEF file of the final
revision in about 7 s.

After the repair rounds the stage extracts a checkpoint
(``6_route_connectivity``) in a session of its own, destroys the wires
of the nets in parts and routes them again in its own session, and
extracts again, up to 3 attempts. Attempt 2 also routes again the
signal nets on the cells within 5 um of the pins of the nets in parts,
and attempt 3 those within 10 um, because a net routed again alone got
the same wire (section 3). A net still in parts after attempt 3 stops
the stage. The stage's own extraction (``6_route.spef``), which the ECO
stage reads, is checked once more after it is written. The summary
gets one line with the nets found and the nets routed again.

2 Detector on the SPEF files of run r37
=======================================

Table 1 gives what the script found in every SPEF file of run r37. The
sign-off command's own extractions are those under
``build/signoff/rtr_core-*/parasitics``.

.. list-table:: Table 1. Nets in parts in the SPEF files of run r37
   :header-rows: 1

   * - Files
     - Base
     - Final
   * - ``6_route_detailed.spef`` and its slow and fast copies, the
       checkpoint of the routed repair
     - 0 of 102,331
     - 1 of 110,985
   * - ``6_route.spef`` and its slow and fast copies
     - 0 of 102,331
     - 1 of 110,985
   * - ``views/rtr_core_slow.spef``, ``rtr_core_fast.spef``
     - 0 of 102,331
     - 1 of 110,985
   * - sign-off extraction, slow, typical and fast corners
     - 0 of 102,331
     - 1 of 110,985

The net is ``net37013`` in every file of the final revision, the same
net that the sign-off check named:

.. code-block:: text

   spef_parts: net37013 in 2 parts, 9 pins
   spef_parts:   apart from its driver: net37013:87 _072125_/A2
   spef_parts: 1 of 110985 nets in parts

The checkpoint of the routed repair and the stage's own extraction are
equal but for their date line, so the net was in parts from the
detailed route on.

3 Route stage runs
==================

Up to the checkpoint of the routed repair both runs repeated run r37
exactly: the same slack at global route and after its repair, 38,245
violations in the first router iteration, the same antenna rounds, and a
checkpoint whose SPEF equals that of run r37 but for its date. The
repair found nothing to repair.

In the first run (commit 00bb454) every attempt routed ``net37013``
again alone. Each router pass ended with 0 violations and the same
total wire length (8,226,233 um) and via count (853,467), and after the
third attempt the checkpoint's SPEF again equalled that of run r37 but
for its date. The stage stopped after 92 minutes:

.. code-block:: text

   Error: route.tcl, 123 nets in parts: 1 still in parts after 3 attempts, first net37013

In the second run (commit 4486eb1) attempt 1 again ended with the same
total wire length and via count, and the net stayed in parts. Attempt 2 routed the net again with the 54 nets on the cells within 5
um of its pins. The router went from 53 violations to 0, and the net's
resistor network came out as before, with its capacitance changed from
4.66 to 4.89 fF by the new neighbours. Attempt 3, with the 88 nets
within 10 um, went from 90 violations to 0 and left no net in parts, and the stage's own extraction
reads 0 of 110,985. The stage summary reads:

.. code-block:: text

   extracted    slow   setup wns   0.266 tns      0.00  hold wns   0.335 tns      0.00
   extracted    fast   setup wns   2.430 tns      0.00  hold wns   0.122 tns      0.00
   route repair: nothing to repair
   nets in parts: 1 found, 0 left after attempt 3 of 3, 89 nets routed again
   nets over an antenna ratio 0
   route        slow   setup wns   0.266 tns      0.00  hold wns   0.335 tns      0.00
   route        fast   setup wns   2.430 tns      0.00  hold wns   0.122 tns      0.00
   router violations 0

Table 2 compares the runs.

.. list-table:: Table 2. Route stage of the final revision
   :header-rows: 1

   * - Item
     - r37
     - r39, first run
     - r39, second run
   * - nets in parts, checkpoint of the routed repair
     - 1
     - 1
     - 1
   * - nets in parts, ``6_route.spef``
     - 1
     - not written
     - 0
   * - nets routed again
     - \-
     - 1, three times
     - 89
   * - setup WNS, slow (ns)
     - +0.266
     - +0.266 (checkpoint)
     - +0.266
   * - hold WNS, fast (ns)
     - +0.122
     - +0.122 (checkpoint)
     - +0.122
   * - router violations
     - 0
     - 0
     - 0
   * - stage run time
     - 1 h 53 min
     - 92 min, stopped
     - 1 h 50 min

The second run shared the machine with other jobs (load 13 to 20). Its
step took about 35 minutes for four extractions and three attempts, and
each router pass took 6 to 10 minutes with its pin access.

In the new wire ``net37013`` reaches ``_072125_/A2`` at (3381120 342090)
on a Metal2 path east to (3382560 342090), which ends where a vertical
Metal2 path from (3382560 338100) ends, the same end-to-end form as in
run r37. This time the extractor joined the two, with the pin on node 70
over 22.38 ohm, and the net reads 6.00 fF.

4 What failed or went unchecked
===============================

- The first run stopped on ``net37013``, because the router routes a net
  alone in the same surroundings to the same wire. Attempt 1 of the
  second run did the same and is kept as the attempt that disturbs the
  least.
- Why the extractor left the pin apart in run r37 and joined the same
  form of wire here was not found.
- No ECO, finish, views or sign-off run was made on the new route
  database, so the sign-off parasitics check of the final revision was
  not run again and its pending row stays.
- The base revision was not run with the new step. Its SPEF files of
  run r37 hold no net in parts.
- The 89 nets routed again were timed only through the stage's worst
  slacks, which did not move at the summary's precision.
