.. ----------------------------------------------------------------------
.. r17_base_signoff.rst
.. Run record: make signoff of the base revision, release 1.1
.. ----------------------------------------------------------------------

==============================================
r17 Sign-off of the base revision, release 1.1
==============================================

``make views REVISION=base THREADS=7`` was started on a clean checkout
of commit bc439cd with an empty build folder, and ``make views
REVISION=final THREADS=7`` beside it in the same folder (run r18).
During the route stage the bench cases, the run records and the cleared
pending list of commit 492fd78 were pulled in. That commit changes no
stage input. Once both views were written, ``make signoff THREADS=7``
redid no stage but the pass-through ECO stage, and ran the project's
checks and the whole sign-off run of each revision. The run ended with

.. code-block:: text

   SIGNOFF PASS rtr_core-base: 29 passed; not applicable: frozen,
   rebuilt, levels, faults, record

1 Stages
========

Synthesis gave 67,552 cells less buffers and ties, as in run r14. The
floorplan check read 49.0% of the core for the scan netlist, spares and
macros, and 51.2% as placed. The clock tree stage inserted 1,268 hold
buffers and the route stage 1,747. Table 1 gives the slack that the flow
reported.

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

Global routing used 55.4% of Metal2, 52.1% of Metal3 and 17.8% of
Metal4, with no overflow. The detailed route ended with no violation,
and the ECO stage found nothing that sign-off would flag.

2 Sign-off
==========

Table 2 gives the worst paths of the run.

.. list-table:: Table 2. Worst paths of the sign-off run
   :header-rows: 1

   * - Check
     - Start and end
     - Slack (ns)
   * - setup, ``func``, slow
     - ``gen_port[1].u_in_port.rx_code_clean[47]`` to
       ``gen_port[1].u_in_port.hold_code[6]``, 16 stages, two
       ``sg13g2_xnor2_1`` of the SEC-DED decoder taking 1.108 and 0.888 ns
     - +0.079
   * - hold, ``func`` and ``shift``, fast
     - ``gen_port[2].u_in_port.inject_high[12]`` to the SRAM's ``A_DIN[44]``
     - +0.090
   * - removal, ``shift``, fast
     - ``rst_n`` to ``u_core_reset.meta``
     - +0.238

The other figures are these. Clock-pin slew at typical was 75.2 ps, the
port skew of ``clk`` at the slow corner 0.174 ns, static IR drop 0.112%
on ``VDD`` and 0.118% on ``VSS``, and power 139.6 mW at typical. Every
goal passed. The mutants were caught 30 of 30, and 20 of 20 in control
logic, so the three survivors of run r14 are caught by the new latency
cases. Coverage reached 100% of lines and 99.6% of branches. DRC (main
rules), LVS, antennas, routing, the grid and the electrical checks
passed.

3 Margin
========

The detailed route took 0.362 ns of setup slack from the global route's
repaired estimate, against 0.112 ns in run r14, and the sign-off margin
is +0.079 ns. The worst path is a decoder path of port 1 with
single-drive gates on long wires. The final revision of the same build
missed setup by 0.009 ns after the same loss (run r18).

4 Not checked
=============

The kit's extra DRC rules were left out of the sign-off run, as the
sign-off does above 10,000 cells. They were run separately with
``make drc-extra``, and the README gives their state. The SRAMs are
black boxes to DRC and LVS. The layout has not been used in a chip
layout.
