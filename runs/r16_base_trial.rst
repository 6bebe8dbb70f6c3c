.. ----------------------------------------------------------------------
.. r16_base_trial.rst
.. Run record: base revision with the reset budget in the flow
.. ----------------------------------------------------------------------

=====================================================
r16 Base revision with the reset budget in the flow
=====================================================

``make views REVISION=base THREADS=7`` was run on a clean checkout of
commit b9ddba1 with an empty build folder, and ``make views
REVISION=final`` beside it in the same folder. Commit b9ddba1 lets the
flow read a run-time copy of the functional SDC in which ``rst_n`` and
``ring_rst_n`` have the input delay of mode ``shift`` (0 ns at the mean
clock arrival) and keep their hold check, so that the removal miss of run
r14 is repaired in the flow. The whole sign-off run of the base revision
was then started by hand, with its own output folder and without
``--record``. The final revision's make was stopped in its views stage
once this run had failed, so the final layout of r16 was not signed off.

The run ended with

.. code-block:: text

   SIGNOFF FAIL rtr_core-base (not signed off): 29 passed; failed: slack

   fail hold/shift/fast_1p32V_m40C: -0.001557 ns (at least 0), scan_in[1]
        to gen_port[4].u_in_port.sram_read_data[0]$_DFF_P_/SCD; 1 of 27967
        endpoints miss
   fail pending/removal/shift/fast_1p32V_m40C: nothing fails under the
        pending row

1 Result
========

The clock tree stage inserted one delay cell more than in run r14
(1,268 hold buffers), on ``rst_n`` ahead of the core reset synchronizer.
Table 1 compares the two runs.

.. list-table:: Table 1. Base revision, runs r14 and r16 (ns)
   :header-rows: 1

   * - Figure
     - r14
     - r16
   * - setup, ``func``, slow, sign-off
     - +0.343
     - +0.323
   * - hold, ``func``, fast, flow after extraction
     - +0.089
     - +0.090
   * - removal, ``shift``, fast, ``rst_n`` to ``u_core_reset.meta``
     - -0.0009
     - +0.229
   * - hold, ``shift``, fast, ``scan_in[1]`` to its chain's first flop
     - +0.0003
     - -0.0016

Every other check passed, among them DRC (main rules), LVS, IR drop,
every goal, and the mutants at 30 of 30 and 17 of 20 in control logic on
the bench of commit b9ddba1.

2 Cause and fix
===============

The functional SDC cuts the scan ports, since the chains carry no data
while ``scan_en`` is low. The flow repairs hold with that SDC, so the
path from ``scan_in[1]`` to the first flop of chain 1 never had a hold
check in any stage. In mode ``shift`` it has an input delay of 0 ns at
the mean clock arrival, like ``rst_n``, and the flop's leaf is late
enough at the fast corner that the path passed by 0.3 ps in run r14 and
missed by 1.6 ps here. Commit bc439cd keeps the hold paths of the scan
ports in the flow's run-time SDC (only their setup stays cut), so the
flow's timer reports this path, at -0.002 ns on the r16 routed database,
and its hold repair covers it. The next run (r17) starts again from
synthesis on a clean checkout.

3 Not checked
=============

The final revision's layout of this run was not signed off, and the
kit's extra DRC rules were not run.
