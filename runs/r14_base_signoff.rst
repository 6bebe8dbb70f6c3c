.. ----------------------------------------------------------------------
.. r14_base_signoff.rst
.. Run record: make signoff of the base revision, release 1.1
.. ----------------------------------------------------------------------

==============================================
r14 Sign-off of the base revision, release 1.1
==============================================

``make signoff THREADS=7`` was started on a clean checkout of commit
78ce5fa with an empty build folder, and ``make REVISION=final finish
THREADS=7`` beside it in the same folder (run r15). After placement the
base make was stopped and started again at commit f3a2e99, which merged
the ECO stage work. That commit changes no input of synthesis,
floorplan, power grid or placement, so those stages were not redone, and
the clock tree, routing and every later stage ran at f3a2e99. The bench
and documents of commit 5853098 were taken in during the route stage, so
the sign-off run read that bench. No stage input changed with it.

The run ended with

.. code-block:: text

   SIGNOFF FAIL rtr_core-base (not signed off): 28 passed; failed: slack;
   not applicable: frozen, rebuilt, levels, faults, record

   FAIL slack removal/shift/fast_1p32V_m40C -0.000853 ns (at least 0),
        rst_n to u_core_reset.meta$_DFF_PN0_/RESET_B; 2 of 12980
        endpoints miss, by 0.001542 ns in all

1 Stages
========

Synthesis gave 67,552 cells less buffers and ties. The floorplan check
read 49.0% of the core for the scan netlist, spares and macros (48.5%
without the spares) and 51.2% as placed. The seven core-clock chains hold
1,936 or 1,937 flip-flops and the ring-clock chain 136. Table 1 gives the
slack that the flow reported.

.. list-table:: Table 1. Slack reported by the flow (ns)
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - clock tree, repaired
     - +0.625
     - +0.080
     - +0.042
   * - global route
     - +0.212
     - +0.034
     - +0.026
   * - global route, repaired
     - +0.455
     - +0.366
     - +0.132
   * - detailed route, extracted
     - +0.343
     - +0.324
     - +0.089

Global routing used 55.4% of Metal2, 52.1% of Metal3, 17.8% of Metal4
and 30.5% of Metal5, with no overflow. The first detailed route began at
31,114 violations and ended with none. Three antenna rounds followed,
each routed again to no violation. The ECO stage found nothing that
sign-off would flag and passed the routed database on in under two
minutes:

.. code-block:: text

   eco: no sign-off violation, 6_route.odb passed through unchanged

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
     - ``gen_port[0].u_in_port.open_q[8]`` to
       ``gen_port[0].u_out_arbiter.req_first[18]``
     - +0.343
     - clock at 2.501 ns, 23 gates to 8.707 ns, of which the register's
       own output (1.054 ns on its load) and one inverter (0.849 ns) take
       most
   * - setup, ``shift``, slow
     - ``u_bridge.reply_data[28]`` to ``ring_rsp_rdata[28]``
     - +4.927
     - the crossing's bound of the register ring, 3 stages
   * - hold, ``func``, fast
     - ``gen_port[6].u_in_port.inject_high[3]`` to the SRAM's ``A_DIN``
     - +0.089
     - clock at 0.998 ns, 5 gates to 1.457 ns, against the SRAM's hold
       time
   * - removal, ``shift``, fast
     - ``rst_n`` to ``u_core_reset.meta`` and ``u_core_reset.sync``
     - -0.001
     - input delay 0 at the mean clock arrival (1.013 ns), one input
       buffer (0.064 ns), against a reset synchronizer clocked at 1.106
       ns with a removal time of 0.074 ns

The other figures of the run are these. Clock-pin slew at typical was
76.3 ps, the port skew of ``clk`` at the slow corner 0.171 ns, static IR
drop 0.111% on both rails, and power 139.6 mW at typical over the steady
window of the workload. Every goal passed, with 4,000 words per 1,000
cycles for alternating and four-address short packets. The mutants were
caught 30 of 30, and 17 of 20 in control logic, and coverage reached 100%
of lines and 99.6% of branches. DRC (main rules), LVS, antennas, routing,
the grid and the electrical checks passed.

3 Cause of the miss
===================

In mode ``shift`` the input delays are 0 ns at the least, counted from
the mean clock arrival at the port registers. The reset synchronizer at
the west end sits on a leaf 93 ps later than that mean at the fast
corner, and ``rst_n`` reaches it through one input buffer. The flow
repairs hold in mode ``func`` only, where ``rst_n`` has no such check,
so no stage saw the removal path. Release 1.0 passed the same path by
+0.028 ns (run r09). The fix for the next run is a shift-mode hold and
removal repair of the inputs in the flow, or a delay cell on ``rst_n``
ahead of the synchronizer. Neither was run here. The miss stands in
``signoff/pending``.

4 Not checked
=============

The kit's extra DRC rules were left out of this run, as the sign-off
does above 10,000 cells. The SRAMs are black boxes to DRC and LVS. The
layout has not been used in a chip layout.

The picture ``r14_route.png`` shows the routed block.
