.. ----------------------------------------------------------------------
.. r24_final_m1_eco_trials.rst
.. Run record: trials of the final_m1 ECO on release 1.1's layout
.. ----------------------------------------------------------------------

==========================================================
r24 Trials of the final_m1 ECO on release 1.1's final layout
==========================================================

The ECO stage of ``final_m1`` (design specification, section 7) was
developed on the final revision's finished database of run r21, whose
cell digest is the one first recorded in ``eco/final_m1_start.sha256``.
The stage's scripts ran by hand at commits e75fd6d to the commit of this
record, in scratch build folders, at 4 to 6 threads. No layout of this
record was signed off. What each trial decided is given below.

1 Connections and equivalence
=============================

The first connection list gated ``result_group`` with a spare ``mux2``
after its driver. The design review (Table 7, M6 and M7) showed that
synthesis repeated the group term in an ``a221oi`` of ports 1, 3, 4 and
6, and that the mux lay on the table field's late path, so the list was
changed to gate the term's ``path_valid[2]`` input with a NOR2 and an
inverter, one ``buf_4`` driving the bit across. With 14 spares a port
the stage reported:

.. code-block:: text

   eco_m1: start .../6_final.odb matches release 1.1's final layout (258889 cells)
   eco_m1: 112 spares used, 104 new nets, 259 nets to route, 155 wires removed

The sign-off command's equivalence check compared the netlist of that
layout, after the route passes below, with the synthesis of the patched
RTL:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 73 s
         note: compared only with scan_en = 0

2 Routing with held wires
=========================

Every net that gains or loses a pin is routed again. Routed alone, with
every other net held as special wiring, the 259 nets left violations
that the router could not clear, nearly all at spare pins under another
net's Metal2 wire, since a spare output was never accessed before.

.. list-table:: Table 1. Route trials, router violations at the end
   :header-rows: 1

   * - Trial
     - Change
     - Violations
   * - 1
     - one pass, 6 iterations, Metal2 to Metal5
     - 46, unchanged from iteration 4
   * - 2
     - held nets in a violation routed again with all 259 nets
     - 119 in the second pass, more than before
   * - 3
     - one pass, 20 iterations, Metal1 allowed
     - 30
   * - 4
     - spares with a covered pin left out (``eco_m1_access.py``), 20 iterations
     - 30
   * - 5
     - from trial 4, passes that route only the nets in a violation, then also held nets within 1.5 um
     - 30, 4, 2, 1, 1, 0 in passes 1 to 6
   * - 6
     - the whole stage, passes as in trial 5
     - 28, 5, 5, 5, 2, 0, with 95 held nets moved

Trials 5 and 6 closed the router violations, but the antenna check then
found nets over a ratio, which no diode may mend: in trial 5 the new net
``eco_m1_p4_keep_n`` (800 um, between spare groups 03 and 04,
cumulative ratio 408 on Metal4) and the moved held net ``net30324``
(1,771 um, ratio 208). ``repair_antennas -jumper_only`` inserted
nothing, and routing those nets again in three more passes gave the same
wires. Two changes followed. The hold gate of each port is now picked
after the cells that it joins, which kept port 4's register logic within
groups 04 and 05 and its longest register-side net short, and a held
net with a diode or a span over 300 um is never moved. A routed net
over a ratio goes to the next pass with Metal2 and Metal3 held back in
its global route. Trial 7 below ran the stage with both changes.
