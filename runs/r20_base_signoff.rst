.. ----------------------------------------------------------------------
.. r20_base_signoff.rst
.. Run record: make signoff of the base revision, release 1.1
.. ----------------------------------------------------------------------

====================================================================
r20 Sign-off of the base revision on the repaired route stage
====================================================================

A clean checkout of commit 987c181 was made with an empty build folder,
and ``make cts REVISION=base THREADS=4`` and ``make cts REVISION=final
THREADS=4`` ran side by side (run r21 is the final revision of the same
folder). Commit 84af5c4, which changes only the route stage's scripts
(``flow/route.tcl``, ``flow/detail_route.tcl``,
``flow/routed_repair.tcl``), was then pulled in, and ``make views`` ran
for each revision at ``THREADS=6`` (route at ``THREADS=7``). Commit
1dee817 was pulled in before ``make signoff THREADS=6``; it clears the
final revision's pending rows and dates the ECO stage's copy of the
routed database, so that stage ran again and passed the same database
on. No other stage was redone. The run ended with

.. code-block:: text

   SIGNOFF PASS rtr_core-base: 29 passed; not applicable: frozen,
   rebuilt, levels, faults, record

1 Stages
========

Synthesis gave 67,542 cells less buffers and ties (53,886 combinational,
13,526 flip-flops, 130 clock gates) and 10 macros, as in run r17. The
floorplan check read 49.0% of the core for the scan netlist, spares and
macros, and 51.2% as placed. The clock tree stage inserted 1,268 hold
buffers and the route stage 1,747. Table 1 gives the slack that the flow
reported; it equals that of run r17 at every stage.

.. list-table:: Table 1. Slack reported by the flow (ns)
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - global route
     - +0.212
     - +0.034
     - +0.026
   * - global route, repaired
     - +0.441
     - +0.371
     - +0.132
   * - detailed route, extracted
     - +0.079
     - +0.309
     - +0.090

The route stage's antenna rounds found 20 nets and then 2 after the
first detailed route, and none after the second round. Its repair step
found nothing that sign-off would flag and edited nothing:

.. code-block:: text

   antenna round 1: 20 nets over a ratio, 0 of them routed anew
   antenna round 2: 2 nets over a ratio, 0 of them routed anew
   antenna rounds: 0 nets over a ratio after 2 rounds
   route: sign-off violations setup 0, hold 0, slew 0, capacitance 0, fanout 0
   route: nothing to repair
   route: 0 nets over an antenna ratio
   route: 0 router violations

Table 2 gives the routing use per layer.

.. list-table:: Table 2. Routing use per layer
   :header-rows: 1

   * - Layer
     - Global route, use of capacity
     - Detailed route, wire (um, sign-off)
   * - Metal2
     - 55.39%
     - 1,407,952
   * - Metal3
     - 52.08%
     - 2,184,284
   * - Metal4
     - 17.76%
     - 1,062,791
   * - Metal5
     - 30.45%
     - 2,121,575

The global route had no overflow, and sign-off counted 686,503 vias.

2 Sign-off
==========

Table 3 gives the worst paths of each mode (``timing/MODE/CORNER`` of
the sign-off run's reports).

.. list-table:: Table 3. Worst paths of the sign-off run
   :header-rows: 1

   * - Check
     - Start and end
     - Where the delay goes
     - Slack (ns)
   * - setup, ``func``, slow
     - ``gen_port[1].u_in_port.rx_code_clean[47]`` to
       ``gen_port[1].u_in_port.hold_code[6]``
     - clock at the launch flop 2.623 ns, data arrival 8.776 ns over 16
       stages; two ``sg13g2_xnor2_1`` of the SEC-DED decoder on long
       wires take 1.108 and 0.888 ns, an ``sg13g2_buf_2`` after the
       first 0.557 ns
     - +0.079
   * - hold, ``func``, fast
     - ``gen_port[2].u_in_port.inject_high[12]`` to the SRAM's data input
       (``gen_port[2].u_in_port.u_sram.u_macro``)
     - clock 0.991 ns, arrival 1.436 ns over 5 stages; the flop's output
       0.147 ns, ``sg13g2_nand2_1`` 0.115 ns, ``sg13g2_xor2_1`` 0.100 ns,
       against the SRAM's hold time
     - +0.090
   * - setup, ``shift``, slow
     - ``u_bridge.reply_data[13]`` to ``ring_rsp_rdata[13]`` (a
       ``set_max_delay`` path)
     - flop output 0.986 ns, ``sg13g2_mux2_1`` 0.759 ns, arrival 1.758 ns
     - +4.933
   * - hold, ``shift``, fast
     - the same path as in ``func``
     - as in ``func``
     - +0.090

The other figures are these. Clock-pin slew at typical was 75.2 ps, the
port skew of ``clk`` in mode ``func`` at the slow corner 0.174 ns, static
IR drop 0.112% on ``VDD`` and 0.118% (1.41 mV) on ``VSS``, and power
139.6 mW at typical. Every goal passed, the
two throughput figures of alternating and rotating addresses at 4,000
words per 1,000 cycles. The mutants were caught 30 of 30, and 20 of 20
in control logic, and coverage reached 100% of lines and 99.6% of
branches. DRC (main rules), LVS, antennas, routing, the grid and the
electrical checks passed.

3 Not checked
=============

The kit's extra DRC rules were left out of the sign-off run, as the
sign-off does above 10,000 cells. ``make drc-extra THREADS=3`` ran them
on this run's GDS in 98 minutes: 862 rules, 0 errors (SIGNOFF PARTIAL,
drc passed). The sign-off command notes that density was not checked. The SRAMs are black boxes to
DRC and LVS. The layout has not been used in a chip layout. The repair
step of the route stage made no edit in this run; run r22 gives it one.
