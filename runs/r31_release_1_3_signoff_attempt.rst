.. ----------------------------------------------------------------------
.. r31_release_1_3_signoff_attempt.rst
.. Run record: first make signoff of release 1.3
.. ----------------------------------------------------------------------

=====================================================
r31 First make signoff of release 1.3
=====================================================

``make signoff`` ran on a clean clone of commit ae188e0, which carries
the flow changes of run r30: a 1.2 ns slew limit for the repairs before
detailed routing, setup repair without buffering at every stage, and a
placement estimate under the extracted SPEF in the routed repair. The
final revision's route stage stopped in its routed repair. The base
revision's route stage finished with a setup miss, and the run was ended
after it, so no sign-off run was reached.

1 Figures
=========

Table 1 gives the slack at each point of the layout stages, at the slow
corner, beside the trial of run r30 on the flow as it was.

.. list-table:: Table 1. Setup slack of runs r30 and r31 (ns)
   :header-rows: 1

   * - Point
     - Base, r30
     - Base, r31
     - Final, r30
     - Final, r31
   * - clock tree, repaired
     - -0.095
     - -0.082 (TNS -0.08)
     - -0.205
     - -0.098 (TNS -0.73)
   * - global route, before repair
     - -0.370
     - -0.370 (TNS -0.54)
     - -0.437
     - -0.459 (TNS -22.11)
   * - global route, repaired
     - -0.205
     - -0.052 (TNS -0.10)
     - -0.361
     - -0.355 (TNS -17.41)
   * - detailed route, extracted
     - -0.422
     - -0.456 (TNS -1.46, 8 endpoints)
     - -0.789
     - -0.483 (TNS -17.71)
   * - route stage, after the routed repair
     - stopped (EST-0104)
     - -0.192 (TNS -0.42)
     - cut off
     - stopped (names)

The slew limit had the place stage's first ``repair_design`` insert
9,692 buffers in 2,613 nets of the base revision. The base revision's
routed repair sized 16 cells, which its new session estimated to bring
the worst slack to -0.075 ns; after they were routed again the stage
read -0.192 ns. No hold miss was left after detailed routing in either
revision, so the routed hold repair did not run.

2 Cause of the final revision's miss
====================================

At least 60 endpoints of the final revision missed setup after detailed
routing, every one a request register of an input port (``req_*``,
``next_asked``; those named ``u_out_arbiter.req_*`` are input ports'
request registers named after the arbiter's input net). Their worst
paths start at ``gen_port[0].u_in_port.open_q``:

.. code-block:: text

   Startpoint: gen_port[0].u_in_port.open_q[7]$_DFF_PN0_
     3    0.029    0.134    0.441    3.088 ^ gen_port[0].u_in_port.open_q[7]$_DFF_PN0_/Q
     2    0.264    0.096    0.182    3.270 ^ place46413/X (sg13g2_buf_16)
     2    0.031    0.067    0.228    3.497 v _067913_/Y (sg13g2_inv_8)
     4    0.398    0.053    0.150    3.647 v place43554/X (sg13g2_buf_16)
     2    0.008    0.060    0.711    4.358 v place43553/X (sg13g2_buf_8)
     ... 35 gates of request logic ...
   Endpoint: gen_port[0].u_in_port.req_tail[1]$_DFF_PN0_
                                    -0.483   slack (VIOLATED)

Port 0's ``open_q`` is the only copy in the netlist. Every input port
registers the open output VCs from the same status inputs, so flat
synthesis merged the eight copies into one register, which drives the
request logic of all eight ports across the core through 0.26 to 0.40
pF of buffered wire: 1.3 ns before the first gate of the path. A count
of the register names of the synthesized netlist found the same for
``st_enable_q`` (input ports) and ``slot_q`` and ``bc_seq_q`` (arbiters).

The routed repair then stopped:

.. code-block:: text

   Error: route.tcl, 102 route: no cell or master for the size
   'gen_port\[0\].u_in_port.open_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_2'

The size lines were read as Tcl lists, which drops the backslashes of
the database's names, so no cell with brackets in its name was found.
Read by blanks, all 51 sizes of the checkpoint name a cell and a master.

The base revision's worst routed paths run from an input port's read
pipeline (``read2_valid``, whose flip-flop drives 0.12 pF) to its route
queue count (``unqueued``), and from the broadcast unit's source choice
through the frame select to ``bc_data``, with inverters and buffers of
the smallest sizes on 0.1 to 0.3 pF. Their capture clocks arrive 0.13 to
0.25 ns before their launch clocks, after the reconvergence credit.

3 Changes
=========

- Synthesis keeps the 88 status registers (``open_q``, ``st_enable_q``,
  ``slot_q``, ``bc_seq_q``) apart, with a keep attribute set before
  the generic synthesis (commit ab3e55f). The base netlist has 217 more
  flip-flops (14,095 against 13,878).
- The routed repair reads each size line by blanks (commit bcfcebd).

Both are in run r32.

4 What was not done
===================

No sign-off run was made, and the base revision's repaired route was
not read beyond the route stage's summary.
