.. ----------------------------------------------------------------------
.. r30_release_1_3_first_route.rst
.. Run record: first routed trial of the release 1.3 RTL
.. ----------------------------------------------------------------------

=====================================================
r30 First routed trial of the release 1.3 RTL
=====================================================

The last trial state of run r28 (commit 6d7f34a, whose base RTL equals
that of release 1.3) was carried on through the route stage of both
revisions in a work folder, with the stage scripts of that commit. The
base revision's route stage stopped after its detailed route, and the
final revision's was cut off by the end of the work session while it
routed the cells that its repair had sized. Both detailed routes were
read afterwards from their checkpoints (``6_route_detailed.odb`` and its
extracted SPEF at each corner) in a session of their own.

1 Figures
=========

Table 1 gives the slack at each point of the route stage, at the slow
corner unless marked.

.. list-table:: Table 1. Setup and hold slack of the trial (ns)
   :header-rows: 1

   * - Point
     - Base
     - Final
   * - clock tree, repaired
     - -0.095 (TNS -0.33)
     - -0.205 (TNS -1.76)
   * - global route, before repair (overflow 0)
     - -0.370 (TNS -7.33)
     - -0.437 (TNS -38.29)
   * - global route, repaired
     - -0.205 (TNS -1.84)
     - -0.361 (TNS -18.96)
   * - detailed route, extracted
     - -0.422 (TNS -3.34, 13 endpoints)
     - -0.789 (TNS -5.84, 46 endpoints)
   * - hold after detailed route, fast, ``scan_en`` free
     - -0.005
     - met

The router left no violation and no net over an antenna ratio in either
revision.

2 Worst paths
=============

The base revision's worst endpoints are the broadcast unit's slot and
frame registers. Their paths run from the source choice through an
AND-OR chain that synthesis built across the eight ports' frame
registers, so the path crosses the core twice. Every gate of the chain
is an ``o21ai_1`` or ``a21oi_1``, and the ``o21ai_1`` stages drive up to
0.087 pF at 1.2 to 1.3 ns of slew.

.. code-block:: text

   Startpoint: u_bcast.source_pick[0]$_DFF_PN0_
   ...
     1    0.079    1.203    0.524    5.843 ^ _087025_/Y (sg13g2_o21ai_1)
     2    0.087    1.332    0.565    7.860 ^ _087029_/Y (sg13g2_o21ai_1)
   ...
                                    -0.422   slack (VIOLATED)

The final revision's worst endpoints are table A's address pins, from
an input port's lookup registers through the table's port choice, and
its next ones the input ports' request and lookup registers.

.. code-block:: text

   Startpoint: gen_port[3].u_in_port.lk_valid$_DFFE_PN0P_
     3    0.106    2.057    1.661    5.520 ^ _062001_/Y (sg13g2_nor3_1)
     8    0.184    0.950    0.838    7.881 v place33101/X (sg13g2_buf_1)
     1    0.043    0.927    1.086    8.967 ^ _122682_/Y (sg13g2_a221oi_1)
     1    0.143    0.904    0.949    9.916 ^ place31461/X (sg13g2_buf_1)
   Endpoint: u_table_a.u_sram.u_macro (A_ADDR[7])
                                    -0.789   slack (VIOLATED)

   Startpoint: gen_port[3].u_in_port.head_count[5]$_DFF_PN0_
     1    0.007    0.057    0.189    4.920 v rebuffer44962/X (sg13g2_buf_1)
     ... 25 single-load buffers ...
     1    0.004    0.035    0.103    7.594 v rebuffer44938/X (sg13g2_buf_1)
   Endpoint: gen_port[3].u_in_port.lk_addr[4]$_DFFE_PN0P_
                                    -0.221   slack (VIOLATED)

Two causes are common to these paths.

- Gates that the kit has in one size only (``o21ai_1``, ``a221oi_1``,
  ``a22oi_1``, ``nand3_1``), and buffers of the smallest size, drive
  0.4 to 1 mm of route at 0.9 to 2.1 ns of slew. The kit's slew limit
  is 2.5 ns, so ``repair_design`` (at 30% margin) left them, and sizing
  cannot mend them. The base revision's broadcast paths had more than
  0.24 ns to spare after the clock tree stage, so their routes took at
  least 0.66 ns more than that stage's estimate.
- The clock tree stage's setup repair still buffered. Its
  ``rebuffer`` cells formed the 25-buffer chain above (2.8 ns); the
  place stage had stopped such chains in run r28.

The base revision's route stage stopped in its repair after detailed
routing:

.. code-block:: text

   route: sign-off violations setup 1, hold 1, slew 0, capacitance 0, fanout 0
   [ERROR EST-0104] inconsistent parasitics state

The hold miss is ``scan_in[3]`` at its chain's first flop, with
``scan_en`` free. The same checkpoint, read in a new session over a
placement estimate, took a delay cell on that pin with
``insert_buffer`` and a ``repair_timing -hold`` that found nothing left,
without EST-0104.

3 Changes
=========

- The repairs before detailed routing (place, clock tree, global route)
  work to a slew limit of 1.2 ns, so ``repair_design`` buffers the long
  routes of single-size gates. The routed repair and sign-off keep the
  kit's limit.
- ``repair_timing -setup`` sizes without buffering at the clock tree
  and global route, as it does at placement.
- The routed repair reads the extracted SPEF over a placement estimate.

4 What was not done
===================

The final revision's repair after detailed routing had sized 53 cells
when the session ended, and its result was not seen. No sign-off run
was made of either trial.
