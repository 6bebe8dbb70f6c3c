.. ----------------------------------------------------------------------
.. r15_final_signoff.rst
.. Run record: make signoff of the final revision, release 1.1
.. ----------------------------------------------------------------------

===============================================
r15 Sign-off of the final revision, release 1.1
===============================================

``make REVISION=final finish THREADS=7`` was started at commit 78ce5fa
in the build folder of run r14, beside the base revision. After its
clock tree it was stopped and started again at commit f3a2e99, which
changes no input of the stages before routing, so routing and every
later stage ran at f3a2e99. The views were written beside the base
revision's sign-off run. The base revision's ``make signoff`` ended on
its sign-off failure (run r14) before it reached the final revision, so
``make signoff REVISION=final THREADS=7`` was run by hand in the same
folder, with the bench of commit 5853098. No stage was redone. The run
ended with

.. code-block:: text

   SIGNOFF PASS rtr_core-final: 30 passed; not applicable: rebuilt,
   levels, faults, record

1 Stages
========

Synthesis gave 74,276 cells less buffers and ties. The floorplan check
read 51.3% of the core for the scan netlist, spares and macros (50.8%
without the spares) and 53.9% as placed. The seven core-clock chains hold
2,046 or 2,047 flip-flops. Table 1 gives the slack that the flow
reported.

.. list-table:: Table 1. Slack reported by the flow (ns)
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - clock tree, repaired
     - +0.567
     - +0.125
     - +0.037
   * - global route
     - +0.075
     - +0.083
     - +0.030
   * - global route, repaired
     - +0.452
     - +0.376
     - +0.132
   * - detailed route, extracted
     - +0.312
     - +0.338
     - +0.099

Global routing used 59.0% of Metal2, 55.2% of Metal3, 19.8% of Metal4
and 35.2% of Metal5, with no overflow. The first detailed route began at
33,229 violations and ended with none, and three antenna rounds each
routed again to none. The ECO stage found no sign-off violation and
passed the routed database on.

2 Sign-off
==========

Table 2 gives the worst path of each mode at the corner that binds it.

.. list-table:: Table 2. Worst paths of the sign-off run
   :header-rows: 1

   * - Check
     - Start and end
     - Slack (ns)
     - Where the delay goes
   * - setup, ``func``, slow
     - ``gen_port[6].u_out_arbiter.gnt_valid`` to
       ``gen_port[1].u_in_port.grant_pop[0]``
     - +0.312
     - clock at 2.640 ns, the grant from output 6 to input 1 in 9
       stages to 8.553 ns, of which a NOR3 (1.095 ns) and an inverter
       (1.031 ns) on long wires take most
   * - setup, ``shift``, slow
     - ``u_bridge.reply_data[8]`` to ``ring_rsp_rdata[8]``
     - +3.808
     - the crossing's bound of the register ring, 5 stages
   * - hold, ``func``, fast
     - ``chain_data[264]`` to the table B SRAM
     - +0.099
     - clock at 1.011 ns, 4 stages to 1.484 ns, against the SRAM's hold
       time
   * - removal, ``shift``, fast
     - ``rst_n`` to ``u_core_reset.meta``
     - +0.008
     - the path that misses in the base revision (run r14), with 9 ps
       more here

The frozen check held the pins, their order and the outline to the base
revision's final database of run r14. Clock-pin slew at typical was
70.9 ps, the port skew of ``clk`` at the slow corner 0.164 ns, static IR
drop 0.116%, and power 146.9 mW at typical. Every goal passed, the group
header included (13 cycles), and the group wait case read 16 cycles
against its bound of 16. The mutants were caught 29 of 30, and 16 of 20
in control logic. Coverage reached 100% of lines and 99.6% of branches.

3 Not checked
=============

The kit's extra DRC rules were left out of the sign-off run, as it does
above 10,000 cells. ``make drc-extra REVISION=final`` was started on the
GDS of this run and had not finished after two hours, when this record
was written, so no result of it is given. The SRAMs are black boxes to DRC and LVS. The layout
has not been used in a chip layout.

The picture ``r15_route.png`` shows the routed block.
