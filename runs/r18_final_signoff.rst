.. ----------------------------------------------------------------------
.. r18_final_signoff.rst
.. Run record: make signoff of the final revision, release 1.1
.. ----------------------------------------------------------------------

===============================================
r18 Sign-off of the final revision, release 1.1
===============================================

The final revision was built beside the base revision of run r17, in the
same build folder, by ``make views REVISION=final THREADS=7`` on the
clean checkout of commit bc439cd, and signed off by the same ``make
signoff THREADS=7`` after the base revision. The run ended with

.. code-block:: text

   SIGNOFF FAIL rtr_core-final (not signed off): 28 passed; failed:
   antenna, slack

   fail nets: 1 nets break an antenna rule: bf_data[191] on Metal2 at
        _085649_/A2 (ratio 244.03, at most 200.00)
   fail setup/func/slow_1p08V_125C: -0.008869 ns (at least 0),
        gen_port[6].u_out_arbiter.gnt_valid$_DFF_PN0_/Q to
        gen_port[1].u_in_port.grant_pop[0]$_DFF_PN0_/D; 1 of 29499
        endpoints miss

Every other check passed: hold (+0.109 ns), removal, the frozen pins,
pin order and outline, DRC (main rules), LVS, IR drop (0.115% and
0.116%), every goal, the mutants at 30 of 30 and 20 of 20 in control
logic, and coverage at 100% of lines and 99.6% of branches.

1 Setup miss
============

Up to the repair at global route the flow reported the same slack as
in run r15, and the clock tree and route stages inserted one and three
hold buffers more. Table 1 compares the two runs.

.. list-table:: Table 1. Final revision, runs r15 and r18 (ns, slow)
   :header-rows: 1

   * - Stage
     - r15
     - r18
   * - global route, repaired
     - +0.452
     - +0.452
   * - detailed route, extracted
     - +0.312
     - -0.009

The worst path runs from the grant register of output 6, at the east
end of the south side, to the grant pop of input 1 in the north-west.
The register (``sg13g2_sdfrbpq_1``) drives 7 loads and 0.149 pF, at a
slew of 0.94 ns, and an ``sg13g2_inv_1`` after it drives 0.119 pF in
1.06 ns. The detailed route lost 0.46 ns on this path against the
global route's estimate, where it lost 0.14 ns on the worst path of
r15. The route stage does not repair after detailed routing by default
(run record r12), so the miss reached sign-off.

2 Antenna miss
==============

The route stage ran its three antenna rounds, and ``check_antennas``
still found 1 net after the last one (27, 3, 1 and 1 nets in the log).
The stage writes the routed database in that case without stopping, so
the net reached sign-off at a ratio of 244 on Metal2.

3 Fix
=====

Commit 796a5c7 destroys the old wires of every net that the repair step
of the route stage edits, as the incremental routing recipe does, since
run r12's router pass left such nets without a wire. Run r19 routed the
final revision again with that step on, and the step stopped in its
timing repair (run record r19), so the miss stands. A route stage that
ends with an antenna violation should stop the flow, and it does not
yet.

The picture ``r18_route.png`` shows the routed block.
