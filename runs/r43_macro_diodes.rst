.. ----------------------------------------------------------------------
.. r43_macro_diodes.rst
.. Run record: antenna diodes at the SRAM pins
.. ----------------------------------------------------------------------

==========================================
r43 Antenna diodes at the SRAM pins
==========================================

The final revision's GDS of commit 288fc5c broke the kit's antenna rule
on the address net of port 7's SRAM (``A_ADDR[6]`` of
``gen_port[7].u_in_port.u_sram.u_macro``, net ``net38651``, 256 on
Metal3 against 200), measured with the metal and gates inside the
macros and with a diode or driver counted only from the metal that
joins it. The sign-off antenna check passed, since ``check_antennas``
reads an SRAM only by its LEF abstract, and the kit's own deck passes
such a net whenever a diode or driver joins it on any layer. That
layout was not rebuilt here.

Commit 6463731 gives every SRAM input, and every gate that an SRAM
output drives, an ``sg13g2_antennanp`` of its own in the row nearest
the pin (``flow/macro_diodes.tcl``). The diodes go in after the repairs
at global routing, inside the incremental global route, and the repair
after detailed routing joins a diode again if a buffer has taken its
pin to a new net. The route stage stops unless every such pin has its
diode on its own net. ``make antenna-gds`` runs the kit's antenna deck,
changed at run time in the same way as the measurement above, on each
revision's GDS beside its sign-off run.

Run r43 is one ``make -k signoff`` on a clean clone of commit 6463731,
started at 14:29 with nothing else on the machine but short sessions of
one thread.

Diodes
======

Both revisions have 2,772 such pins: 2,308 SRAM inputs (data, bit
mask, BIST and address bits, enables, clock and ``A_DLY``) and 464
read-data flip-flop inputs. After the route stage's repairs the farthest
diode lies 49.3 um (base) and 65.5 um (final) from its pin, a tied BIST
data input of table B and of port 0. On the base revision's clock-tree
database, in a trial session of the placement step alone, legalization
moved the diodes by up to 28 um and one other cell by 12.8 um, and a
global route of the result had no overflow.

.. code-block:: text

   macro diodes: 2772 pins, 2772 diodes added, 0 joined again
   macro diodes: 2772 pins, 0 diodes added, 0 joined again
   macro diodes: 2772 pins with their diode, farthest 49.3 um (u_table_b.u_sram.u_macro/A_BIST_DIN[19])

Table 1 gives the route stages at the slow corner, setup against 7.14
ns, and hold at the fast corner, beside run r42 of the same RTL without
these diodes. The global route is unchanged, since the diodes go in
after it, and had no overflow (Metal2 61.8% and 65.2%, base and final).
The final revision's extraction read -0.033 ns, and the repair after
detailed routing sized 5 cells and took it to +0.082 ns.

.. list-table:: Table 1. Route stages (ns)
   :header-rows: 1

   * - Step
     - Base, r43
     - Final, r43
     - Base, r42
     - Final, r42
   * - global route, setup
     - -0.262
     - -0.176
     - -0.262
     - -0.176
   * - after the repair before detailed routing, setup
     - -0.135
     - -0.179
     - -0.079
     - -0.187
   * - extracted after detailed routing, setup
     - +0.057
     - -0.033, +0.082 after the repair
     - +0.091
     - +0.067
   * - extracted after detailed routing, hold
     - +0.059
     - +0.110
     - +0.079
     - +0.103

Antenna check of the GDS
========================

The check was first seen to fail on its planted layout, a gate of 0.5
um2 on 300 um2 of Metal3 whose diode joins the wire on Metal4 only. The
kit's deck as installed passes that layout.

.. code-block:: text

   antenna marker: Ant.b_Metal3 in rtr_core, gate at (0.75, 0.00) to (1.25, 1.00), ratio 601.44
   antenna markers: 5 in 31 categories
   ANTENNA FAIL: markers in .../antenna/plant_unprotected/antenna.lyrdb

On the base revision's GDS it ran 28 minutes and found one net over
the limit, none of them on an SRAM pin. Both gates of
``place43401`` (``sg13g2_buf_2``, at 2,090.4, 245.7 um) on net
``bf_data[324]`` read 200.55 on Metal3 against 200. The net runs from
the flip-flop ``bf_data[324]`` to the scan input of
``gen_port[4].u_in_port.frame_data[35]``, that buffer and a
``nand2b_1``, and its driver joins the Metal3 wire only from a higher
metal. ``check_antennas`` passed it, and
the route stage gave it no diode.

.. code-block:: text

   antenna marker: Ant.b_Metal3 in rtr_core, gate at (2092.20, 246.39) to (2092.34, 247.03), ratio 200.553939962
   antenna marker: Ant.b_Metal3 in rtr_core, gate at (2092.20, 247.84) to (2092.34, 248.84), ratio 200.553939962
   antenna markers: 10 in 31 categories
   ANTENNA FAIL: markers in .../antenna/base/antenna.lyrdb

On the final revision's GDS it ran 33 minutes, beside the sign-off
run, and found one net as well, again none on an SRAM pin. Both gates
of input ``A1`` of ``_094654_`` (``sg13g2_o21ai_1``, at 2,629.4, 839.2
um), on net ``_024192_`` from ``_087647_`` (``sg13g2_inv_4``) to five
inputs, read 200.28 on Metal3 against 200.

.. code-block:: text

   antenna marker: Ant.b_Metal3 in rtr_core, gate at (2629.89, 841.65) to (2630.04, 842.39), ratio 200.277777778
   antenna marker: Ant.b_Metal3 in rtr_core, gate at (2629.89, 839.66) to (2630.04, 840.78), ratio 200.277777778
   antenna markers: 10 in 31 categories

No SRAM net is over the limit in either revision.

The sign-off command's notes on closing (``signoff help closing``) let
a ratio up to 220 stand on this copy of the deck. The check still fails
on any marker over 200, and each of the two nets stands as a miss in
``signoff/pending``.

Sign-off
========

The run ended at 18:07, after 3 hours 38 minutes. Both sign-off runs
passed every check that applies, the final revision's frozen check
among them (0 changes of pins, pin order and outline against the base
layout of this run), and the project's checks ahead of them passed in
both revisions: the floorplan and scan targets, the four-state reset
check, the scan shift simulation through every chain, the chip-level
read of the hand-off views and the reset path check of the final
netlist. ``make -k signoff`` ended with an error, from the antenna
check of each GDS above. The bench figures, cell counts, mutants and
coverage equal those of run r42, since the RTL and bench are the same.

.. code-block:: text

   SCAN PASS: 8 chains passed, 0 failed, 2448 shift cycles
   SCAN PASS: 8 chains passed, 0 failed, 2559 shift cycles
   PASS  frozen       3 of 3 items passed, 526 s
   SIGNOFF PASS rtr_core-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rtr_core-final: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Table 2 gives the sign-off figures beside those of run r42. The diodes
add 2,755 and 2,735 placed cells and 0.015 mm2 of cell area to each
revision.

.. list-table:: Table 2. Sign-off figures
   :header-rows: 1

   * - Figure
     - Base, r43
     - Final, r43
     - Base, r42
     - Final, r42
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, slow corner (ns)
     - +0.057
     - +0.082
     - +0.091
     - +0.067
   * - hold slack (ns)
     - +0.084
     - +0.106
     - +0.086
     - +0.103
   * - port skew of ``clk`` (ns)
     - 0.266
     - 0.359
     - 0.263
     - 0.399
   * - static IR drop
     - 0.125%
     - 0.137%
     - 0.124%
     - 0.136%
   * - loaded nets extracted whole
     - 106,415 of 106,415
     - 115,740 of 115,740
     - 106,415 of 106,415
     - 115,740 of 115,740
   * - placed cells
     - 110,766
     - 120,132
     - 108,011
     - 117,397
   * - cell area (mm2)
     - 1.887
     - 2.013
     - 1.872
     - 1.998
   * - power, workload activity (mW)
     - 157.0
     - 166.4
     - 156.9
     - 166.3
   * - antenna check of the GDS, markers over 200
     - 1 net, 200.55
     - 1 net, 200.28
     - not run
     - not run

Not checked
===========

- The layout of commit 288fc5c was not rebuilt, so the check of this
  run was not run on the GDS on which the fault was found.
- The two nets over the limit have no diode. An ECO stage that adds
  one was not written.
- The kit's extra DRC rules were not run on either GDS.
