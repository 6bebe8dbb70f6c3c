.. ----------------------------------------------------------------------
.. r08_eco.rst
.. Run record: ECO stage on the routed database of r05
.. ----------------------------------------------------------------------

====================================================
r08 ECO stage on the routed database of run r05
====================================================

The ECO stage was rebuilt so that it feeds finish, and was tried four
times with 4 threads on a copy of the routed database of run r05
(``6_route.odb`` with its SPEF files). Placement, the clock tree and
routing were not run again, and no try reached finish or sign-off.

1 Diagnosis
===========

The stage of r05 made 6 buffers and 1 diode and destroyed the wires of
12 nets. Against ``6_route.odb``, its output had new wires on 904 nets:
all 14 nets with the ``clock_trunk`` rule (0.40 um wide, 0.42 um
spacing), 294 of the 346 nets with a rule of the tree builder, and 596
other nets. The router rips up and reroutes every regular net of a
routed database. A plain ``detailed_route`` on the unchanged
``6_route.odb`` assigned tracks to every guide again and stood at 843
violations halfway through its first iteration:

.. code-block:: text

   [INFO DRT-0184] Done with 229617 vertical wires in 12 frboxes and 345342 horizontal wires in 3 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 843 violations.

The iterations after that cleared every violation, but 11 of the 14
trunk nets came back in pieces, which the router does not count as a
violation (run record r05, section 2).

2 Fix
=====

The non-default-rule nets that the edits leave alone are now held for
the router pass (``flow/hold_nets.tcl``). Each such net's wire and guides
are set aside, its shapes are copied into special wires, and the net is
made special, so that the router keeps its shapes as fixed. After the
pass every held net gets its own wire and guides back, and the stage
fails if a wire does not come back unchanged. A net is routed again when
one of its pins changed or one of its cells is new, resized or moved.

These traps of the router were met on the way, and each is handled in
the scripts.

- The path iterator of the database skips the router's patches (937 on
  the non-default-rule nets alone), so these are decoded from the wire's
  opcodes.
- The router stops on the guides of a special net (DRT-0218, "Guide is
  not connected to design") and on an access point that the route stage
  left on a pin of a special net (DRT-0300, "Preferred access point is
  not found"). Both are set aside or cleared while the net is held.
- A new cell that the legalizer places under a held Metal2 wire has no
  way onto its pins. Placement blockages over the Metal2 wires of the
  held nets keep new and resized cells from under them while they are
  legalized.

Holding every untouched net, so that only the changed nets are routed,
was tried first and does not work yet. The router reached 8 violations
at 4 pins of new or resized cells, each a Metal2 short or spacing
violation between the cell's net and a held wire above the pin. A
second pass in the same session, with the held nets next to those
violations given back, stopped with DRT-0218 on exactly those nets,
both with their own guides and with guides made from their wires.
Routing the nets without a rule within 2 um of the edited cells with the
changed ones (261 nets) stalled at 32 violations after 7 iterations.

The stage reads ``6_route_slow.spef`` and ``6_route_fast.spef``, which
the route stage extracts and scales per corner as sign-off does. It now
also repairs what ``repair_design`` leaves. A clock net over the fanout
limit of 8 gets a level of buffers of its driver's master, one for each
group of at most 8 loads, and a driver that is still over its
capacitance limit on the extracted net is sized up one drive step. When
nothing changes, ``6_route.odb`` is copied to ``6_eco.odb`` and the
summary says so. Finish now reads ``6_eco.odb``.

3 Runs of the stage
===================

Each try ran ``make eco THREADS=4 -o build/base/6_route.odb`` on the
copy of r05's base, so that placement and routing were not redone. The
edits were the same in every try:

.. code-block:: text

   eco: clknet_0_ring_clk drove 32 loads, split over 4 buffers
   [INFO RSZ-0038] Inserted 6 buffers in 10 nets.
   eco: gen_port[0].u_out_port.xb_data[152]$_DFFE_PN0P_/Q over its capacitance limit, sg13g2_sdfrbpq_1 sized up to sg13g2_sdfrbpq_2
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0033] No hold violations found.
   eco: 10 cells added, 2 resized, 0 removed, 25 nets to route
   [INFO GRT-0015] Inserted 1 diodes.

The setup repair worked on the one endpoint under its 0.10 ns margin
(``bc_data[27]``, +0.060 ns) and read +0.389 ns after it, on the
resizer's own estimate for the resized cell's nets. The hold repair
found nothing under 0.08 ns, because the worst hold path of sign-off
(``scan_in[0]`` to the ring clock's first scan flip-flop, +0.060 ns in
mode ``shift``) is not timed by the functional constraints that the
flow reads. Table 1 gives the router's result in each try.

.. list-table:: Table 1. Router passes of the tries
   :header-rows: 1

   * - Nets held
     - Nets routed
     - Router violations
     - Outcome
   * - every untouched net, 73,464
     - 25
     - 2,453, 108, 38, 11, 10 after iterations 0, 3, 4, 5, 8
     - 8 left at 4 pins of edited cells
   * - as above, then the 33 nets next to those given back
     - 58
     - \-
     - second pass stopped with DRT-0218 on 29 of the 33
   * - untouched nets except 236 within 2 um of edited cells
     - 261
     - 3,085, 189, 71, 32 after iterations 0, 3, 4, 5
     - stalled at 32 after iteration 7, stopped by hand
   * - the 359 non-default-rule nets
     - all others
     - 2,581, 62, 1 after iterations 0, 4, 6
     - 1 left at iteration 11 when this record was written

The last try was still in the router's iterations when this record was
written, with 1 Metal2 spacing violation left at iteration 16 and a
total wire length of 5,742,227 um:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer      Metal2
   Metal Spacing        1
   [INFO DRT-0195] Start 16th stubborn tiles iteration.

4 Sign-off
==========

No sign-off group was run on a database of this stage. The command for
the check is

.. code-block:: text

   make THREADS=4 finish -o build/base/6_eco.odb
   signoff run signoff/rtr_core.toml --only routing,lvs,timing,electrical --out build/sig-eco -j 4

5 Before and after
==================

Table 2 compares the ECO stage of r05 with this one, on the same edits.

.. list-table:: Table 2. ECO stage, r05 and r08
   :header-rows: 1

   * - Figure
     - r05
     - r08
   * - nets held from the router
     - 0
     - 359 (every non-default-rule net that no edit touches)
   * - nets whose wires the router may change
     - all 73,535
     - all but the 359 held
   * - trunk nets open at sign-off
     - 11
     - not checked
   * - edits
     - 6 buffers, 1 diode
     - 4 clock buffers, 6 buffers, 2 cells sized up, 1 diode
   * - ``clkbuf_0_ring_clk`` fanout
     - 32
     - 4 (flow netlist)
   * - ``xb_data[152]`` driver
     - ``sg13g2_sdfrbpq_1``, 325 fF against 300
     - ``sg13g2_sdfrbpq_2``, limit 600 fF
   * - router violations left
     - 0
     - 1 at iteration 16 (run not finished)

6 Open
======

- The stage of this record has not been through finish or any sign-off
  group, so its routing, LVS, slack and electrical figures are unknown.
  Sign-off slack at least as good as r05's (+0.060 ns setup and hold) is
  not shown.
- The router still reroutes every net that is not held. Routing only the
  changed nets needs the new cells' pins kept free of held Metal2 wires,
  or a second router session that does not stop with DRT-0218.
- Placement blockages cover only the Metal2 wires of the held nets. A
  held wire on Metal1 (the router's pin patches) over a new cell is not
  kept clear.
- The held nets are given to the router as special nets, which it keeps
  at the LEF spacing from other wires, not at their non-default rule's
  0.42 um.
- The check that every held wire comes back was seen to fail once on a
  wire whose recorded length was changed in a scratch session. It compares
  the wire's length and count only, which a wire of the same object
  always meets, so it finds a lost or still special net but not a
  changed shape.
- The pass-through when nothing changes was not exercised on a run.
- The worst hold path of sign-off, in mode ``shift``, is not timed by the
  stage, which reads the functional constraints only.

