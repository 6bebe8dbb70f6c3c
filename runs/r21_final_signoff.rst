.. ----------------------------------------------------------------------
.. r21_final_signoff.rst
.. Run record: make signoff of the final revision, release 1.1
.. ----------------------------------------------------------------------

====================================================================
r21 Sign-off of the final revision on the repaired route stage
====================================================================

The final revision was built in the build folder of run r20, beside the
base revision and with the same commits: synthesis to clock tree on a
clean checkout of commit 987c181, the route stage and later at commit
84af5c4, and the sign-off at commit 1dee817. ``make signoff THREADS=6``
signed the base revision off and then began the final revision's
sign-off run, which the kernel ended for lack of memory in its bench
check, while the extra DRC rules of both revisions and the route stage
of run r22 ran beside it. ``make signoff REVISION=final THREADS=4`` then
redid no stage but the pass-through ECO stage and ran the whole sign-off
run again. It ended with

.. code-block:: text

   SIGNOFF PASS rtr_core-final: 30 passed; not applicable: rebuilt,
   levels, faults, record

1 Stages
========

Synthesis gave 74,266 cells less buffers and ties (59,842 combinational,
14,294 flip-flops, 130 clock gates) and 10 macros. The floorplan check
read 51.3% of the core for the scan netlist, spares and macros, and
53.9% as placed. The clock tree stage inserted 1,082 hold buffers and
the route stage 1,752. Table 1 gives the slack that the flow reported
against run r18, which built the same RTL with the route stage of
commit bc439cd.

.. list-table:: Table 1. Slack reported by the flow, slow corner (ns)
   :header-rows: 1

   * - Stage
     - r18
     - r21
   * - global route, repaired
     - +0.452
     - +0.452
   * - detailed route, extracted
     - -0.009
     - +0.171

The global routes of the two runs differed by a few tracks (a Metal2
demand of 194,369 and 194,381) and gave the same repaired slack, and
their first detailed routes differed more (33,314 and 33,132 violations
in the first iteration). In r21
the antenna rounds found 32 nets and then 2, and none after the second
round, where r18 had ended its third round with one net left. The
repair step found nothing that sign-off would flag:

.. code-block:: text

   antenna round 1: 32 nets over a ratio, 0 of them routed anew
   antenna round 2: 2 nets over a ratio, 0 of them routed anew
   antenna rounds: 0 nets over a ratio after 2 rounds
   route: sign-off violations setup 0, hold 0, slew 0, capacitance 0, fanout 0
   route: nothing to repair
   route: 0 nets over an antenna ratio
   route: 0 router violations

The path that missed by 0.009 ns in r18 is again the worst, at +0.171
ns, so the margin depends on how the router lays out the grant nets of
one output across the block. On run r19's extracted checkpoint, in a
session outside the flow, ``repair_timing`` sized one cell of the path
and estimated +0.342 ns, but in the routing session it stops with
EST-0104 (runs r19 and r23), so the route stage cannot yet mend such a
miss.

Table 2 gives the routing use per layer.

.. list-table:: Table 2. Routing use per layer
   :header-rows: 1

   * - Layer
     - Global route, use of capacity
     - Detailed route, wire (um, sign-off)
   * - Metal2
     - 59.00%
     - 1,500,662
   * - Metal3
     - 55.22%
     - 2,310,702
   * - Metal4
     - 19.78%
     - 1,177,136
   * - Metal5
     - 35.23%
     - 2,454,767

The global route had no overflow, and sign-off counted 752,065 vias.

2 Sign-off
==========

Table 3 gives the worst paths of each mode.

.. list-table:: Table 3. Worst paths of the sign-off run
   :header-rows: 1

   * - Check
     - Start and end
     - Where the delay goes
     - Slack (ns)
   * - setup, ``func``, slow
     - ``gen_port[6].u_out_arbiter.gnt_valid`` to
       ``gen_port[1].u_in_port.grant_pop[0]``
     - clock at the launch flop 2.644 ns, arrival 8.704 ns over 9 stages;
       an ``sg13g2_nor3_1`` takes 1.150 ns, an ``sg13g2_inv_1`` 1.044 ns
       and the grant register (``sg13g2_sdfrbpq_1``) 0.993 ns, each on a
       long net across the block
     - +0.171
   * - hold, ``func``, fast
     - ``chain_data[264]`` of the register ring to the data input of the
       SRAM of table B (``u_table_b.u_sram.u_macro``)
     - clock 1.012 ns, arrival 1.486 ns over 4 stages; the flop's output
       0.234 ns, two buffers 0.128 and 0.111 ns, against the SRAM's hold
       time
     - +0.098
   * - setup, ``shift``, slow
     - ``u_bridge.reply_data[13]`` to ``ring_rsp_rdata[13]`` (a
       ``set_max_delay`` path)
     - arrival 2.912 ns over 5 stages; two ``sg13g2_buf_2`` take 0.945
       and 0.751 ns, an ``sg13g2_mux2_1`` 0.847 ns
     - +3.732
   * - hold, ``shift``, fast
     - the same path as in ``func``
     - as in ``func``
     - +0.098

The worst removal was +0.161 ns (``ring_rst_n`` to
``u_ring_reset.meta``, mode ``shift``, fast). Clock-pin slew at typical
was 70.6 ps, the port skew of ``clk`` in mode ``func`` at the slow corner
0.164 ns, static IR drop 0.114% on ``VDD`` and 0.116% on ``VSS``, and
power 146.9 mW at typical. The frozen pins, pin order and outline showed
no change against the base revision. Every goal passed, among them the
alternating and rotating address throughput at 4,000 words per 1,000
cycles and the group header latency of 13 cycles. The mutants were
caught 30 of 30, and 20 of 20 in control logic, and coverage reached
100% of lines and 99.6% of branches. The eight scan chains hold 136
ring-clock flip-flops and 2,046 or 2,047 core-clock flip-flops each.
DRC (main rules), LVS, antennas, routing, the grid and the electrical
checks passed.

3 Not checked
=============

The kit's extra DRC rules were left out of the sign-off run, as the
sign-off does above 10,000 cells. ``make drc-extra THREADS=3`` ran them
on this run's GDS in 105 minutes: 862 rules, 0 errors (SIGNOFF PARTIAL,
drc passed). The sign-off command notes that density was not checked. The
SRAMs are black boxes to DRC and LVS. The layout has not been used in a
chip layout.
