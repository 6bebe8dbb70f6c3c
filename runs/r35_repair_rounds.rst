.. ----------------------------------------------------------------------
.. r35_repair_rounds.rst
.. Run record: repeated routed repair on the final revision
.. ----------------------------------------------------------------------

=====================================================
r35 Repeated routed repair on the final revision
=====================================================

The route stage of the final revision ran again, with the flow scripts of
commit de67ef6, from
the clock tree database of run r32 (the final revision's databases of
synthesis to the clock tree, copied unchanged into a build folder of its
own, with stage stamps written from the commit's inputs so that only the
route stage ran). The stage now repeats its routed repair on a new extraction while
sign-off would still flag setup and the round before gained worst setup
slack, up to three rounds (``route_repair_rounds``). In run r32 this
revision reached -0.154 ns after detailed routing, and its one round
sized 23 cells for an estimate of -0.129 ns, but the stage had not
finished when that record was written.

1 Change
========

Each round extracts a checkpoint (``6_route_detailed`` for the first,
``6_route_round2`` and ``6_route_round3`` after it), reports its slack
and worst setup paths at the slow corner, and then repairs as the single
round did: sizes from a new session, legalization with the other cells
locked, and detailed routing of the edited nets in the session. A round
after the first repairs only if the checkpoint still misses setup and
its worst slack at the slow corner is better than that of the round
before. Otherwise the design is left as the checkpoint has it. Each
round adds its checkpoint's slack and its summary line, now with its run
time, to the stage summary. Hold, slew, capacitance and fanout repair,
the antenna rounds and the check for edited nets without a wire are
unchanged.

2 Figures
=========

Up to the first checkpoint the stage repeated run r32 exactly: the same
slack at global route, the same violation counts in every router
iteration (36,305 in the first) and the same antenna rounds, a checkpoint
of the same size, and the same 23 sizes. Table 1 gives the setup slack
at the slow corner in mode ``func``.

.. list-table:: Table 1. Setup slack of the final revision (ns)
   :header-rows: 1

   * - Point
     - r32
     - r35
   * - global route, repaired
     - -0.186 (TNS -2.57)
     - -0.186 (TNS -2.57)
   * - detailed route, extracted
     - -0.154 (TNS -0.75, 10 endpoints)
     - -0.154 (TNS -0.75, 10 endpoints)
   * - after round 1, extracted
     - not finished
     - -0.186 (TNS -0.34, 4 endpoints)
   * - route stage
     - not finished
     - -0.186 (TNS -0.34)

Table 2 gives each round of run r35.

.. list-table:: Table 2. Routed repair rounds of run r35
   :header-rows: 1

   * - Round
     - Checkpoint WNS (ns)
     - Checkpoint TNS (ns)
     - Cells sized
     - Sizing estimate (ns)
     - Run time (min)
   * - 1
     - -0.154
     - -0.75
     - 23
     - -0.129
     - 102
   * - 2
     - -0.186
     - -0.34
     - not run
     - \-
     - 3

The stage summary reads:

.. code-block:: text

   extracted    slow   setup wns  -0.154 tns     -0.75  hold wns   0.223 tns      0.00
   route repair: 0 cells added, 23 resized, 0 removed, 119 nets with changed wires,
     41 of them untouched by the edits, 0 edited nets without a wire, 102 minutes
   extracted    slow   setup wns  -0.186 tns     -0.34  hold wns   0.223 tns      0.00
   route round 2 repair: not run, worst setup -0.186 ns, no gain on -0.154 ns of the round before
   nets over an antenna ratio 2
   route        slow   setup wns  -0.186 tns     -0.34  hold wns   0.223 tns      0.00
   route        fast   setup wns   2.482 tns      0.00  hold wns   0.082 tns      0.00
   router violations 0

Hold (+0.223 ns slow, +0.082 ns fast) did not move, and no pin is over
its slew, capacitance or fanout limit. The stage ran for 4 h 20 min, of
which 2 h 27 min to the first checkpoint, against 2 h 08 min in run r32,
while other jobs shared the machine.

3 Cause of the loss
===================

The first round mended six of the ten endpoints and more than halved
TNS, but made the worst one worse. ``count_event[1]`` of port 5 went from
-0.142 to -0.186 ns, although four of its gates were sized up. The
sized gates load their unsized drivers more than the sizing session
estimated:

.. code-block:: text

   cell          before           after            load (pF)       delay (ns)
   _123454_/Y    sg13g2_nor4_2    sg13g2_nor4_2    0.018 -> 0.029  0.388 -> 0.476
   _123455_/Y    sg13g2_nor2_1    sg13g2_nor2_2    0.023 -> 0.034  0.283 -> 0.286
   _123462_/Y    sg13g2_nor3_2    sg13g2_nor3_2    0.019 -> 0.032  0.254 -> 0.342
   place31956/X  sg13g2_buf_2     sg13g2_buf_8     0.038 -> 0.023  0.295 -> 0.253

Of the 0.011 pF more on ``_123454_``, 0.003 pF is the larger input of
``nor2_2``, and the rest is wire. With every other cell locked, the
legalizer moved the sized cells by up to 42 um (``_123455_`` by 36 um,
``place36095`` by 41 um), and their nets were routed again over the new
distance. The sizing session leaves every cell where it is, so its
estimate of -0.129 ns did not hold.

The four endpoints left after the round are listed below with their
paths. The clock of each capture register arrives 0.16 to 0.52 ns before
that of its launch register, and the reconvergence credit returns only
0.12 to 0.15 ns of it.

.. list-table:: Table 3. Worst endpoints after round 1 (slow corner)
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
     - Path
   * - ``gen_port[5].u_in_port.count_event[1]``
     - -0.186
     - ``sram_read_data[27]`` through a chain of 13 ``xnor2_1`` and
       ``xor2_1`` stages, 27 stages in all
   * - ``gen_port[3].u_in_port.unqueued[7]``
     - -0.129
     - ``head_count[4]`` through 38 stages of queue count logic, unchanged
       by the round
   * - ``gen_port[6].u_in_port.end_at[5]``
     - -0.020
     - ``sram_read_data[23]`` through 7 XOR stages, 19 in all
   * - ``gen_port[6].u_in_port.end_at[7]``
     - -0.008
     - as above

Sizing alone cannot close these paths. The kit has ``xor2``,
``xnor2``, ``nand3`` and ``o21ai`` in one size only, 28 of the 38
cells of the ``unqueued[7]`` path are at size 2 or larger, and the
round's sizing session left that endpoint at -0.129 ns. Further gain
needs buffering, which the routed checkpoint does not take (run r32,
section 3), shorter decode and count logic, or less skew between the
launch and capture registers of these paths.

4 What failed or went unchecked
===============================

- The first round lost 0.032 ns of worst setup slack, and the stage has
  no way to take a round back. The final revision misses setup by 0.186
  ns at 4 endpoints.
- Two input port nets (``p5_rx_data[18]`` and ``p4_rx_vc[2]``) stay
  over the Metal2 antenna ratio (``p5_rx_data[18]`` at 444 against 200
  on ``hold49181/A``) after five antenna rounds, both after the first
  detailed route and after the round. Every antenna round reported "0
  of them routed anew", and the five rounds took about 73 of the
  round's 102 minutes.
- The stop rule ended the loop at the second checkpoint, so no second
  or third router pass ran in the session, and the third checkpoint's
  name was not used.
- No sign-off run, ECO or finish stage was made on this layout, and the
  base revision was not run.
