.. ----------------------------------------------------------------------
.. integration.rst
.. Integration notes for the chip team
.. ----------------------------------------------------------------------

==========================================
rtr_core Integration Notes
==========================================

1 Block
=======

``rtr_core`` is delivered as a hard block with its GDS, LEF abstract,
Liberty timing model per corner, netlist, SPEF and SDC. It sits between
the north and south rows of lane controllers, ports 0 to 3 facing north
and ports 4 to 7 facing south, with the clocks, resets, ring and scan pins
on its west edge. Both revisions have the same outline and pin placement,
so the chip floorplan does not change when the final revision replaces the
base one.

1.1 Views
---------

The views are written by ``make views`` from the final database of a
revision into ``build/<revision>/views``. Table 1 lists them.

.. list-table:: Table 1. Hand-off views
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``rtr_core.gds``
     - GDS of the block with its fill
   * - Abstract
     - ``rtr_core.lef``
     - Signal pins on their layers at the edges, ``VDD`` and ``VSS`` on the
       TopMetal1 straps, obstruction of the whole outline on Metal1 to Metal5
   * - Timing model
     - ``rtr_core_slow.lib``, ``rtr_core_fast.lib``
     - Functional mode at the slow corner (1.08 V, 125 C) and the fast
       corner (1.32 V, -40 C)
   * - Netlist
     - ``rtr_core.v``
     - Verilog of the routed block without fill cells
   * - Parasitics
     - ``rtr_core_slow.spef``, ``rtr_core_fast.spef``
     - Maximum and minimum RC
   * - Constraints
     - ``rtr_core.func.sdc``
     - Functional mode with the port budgets of Table 2

The obstruction covers the pin shapes as well, so the chip router must
reach every pin from outside the outline. The timing models are written
without the SDC's driving cells and port loads, because both would be
counted again by the chip's own drivers and loads. Their arcs carry
neither the block's clock uncertainty nor its derating, which the chip's
constraints must apply. In the SDC the port budgets refer to the clock
pin of one port register near the mean arrival of the built tree.

Both SPEF files come from the kit's nominal OpenRCX rules with the
capacitance scaled by 1.12 for maximum and by 0.88 for minimum RC.
Resistance is nominal in both. Scan shift has no timing model.

2 Lane controller obligations
=============================

Each lane controller must keep the rules below, which the core relies on
and does not check.

- It sends a word only while ``p<n>_ready`` is high, at most every second
  cycle, and only with a credit for the word's VC. It starts with
  ``256 / NUM_VC`` credits per VC each time ``p<n>_ready`` rises.
- It sends no ``p<n>_tx_credit`` pulse while ``p<n>_ready`` is low. When
  ``p<n>_ready`` rises it sends one pulse for each word of space then free
  downstream in each VC.
- It ends any packet that a core reset cut, on the link, since the core
  keeps no state of it.
- A broadcast frame is exactly two words.

3 Timing budgets
================

The port budgets below are counted from the mean arrival of ``clk`` at the
port registers. The south ports have the larger budget because their
neighbour sits beyond the spine channel.

.. list-table:: Table 2. Port budgets in functional mode
   :header-rows: 1

   * - Ports
     - Input delay (ns)
     - Output delay (ns)
     - Driver
     - Load (fF)
   * - ``p0_*`` to ``p3_*``
     - 2.9
     - 2.9
     - ``sg13g2_buf_2``
     - 20
   * - ``p4_*`` to ``p7_*``
     - 3.6
     - 3.6
     - ``sg13g2_buf_2``
     - 50
   * - ``ring_*``
     - 20 of 50
     - 20 of 50
     - ``sg13g2_buf_2``
     - 20

In scan shift every port has 16 ns of the 40 ns period. ``rst_n`` and
``ring_rst_n`` are asynchronous; their release is synchronized inside the
block.

4 Clocks and resets
===================

``clk`` (140 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each
other. In scan shift both run at 25 MHz with ``scan_en`` and ``scan_mode``
high. ``rst_n`` must be low for at least 4 ``clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles. Either can be asserted
alone.

5 Power
=======

The block's supply pins are its TopMetal1 straps, which run north to
south. The chip feeds them where its own TopMetal2 straps cross them.
TopMetal2 is not used inside the block. The chip's TopMetal2 straps must
run east to west with one VDD and one VSS strap in every 200 um of the
block's height, VDD 50 um and VSS 150 um above the south edge of the core
and every 200 um from there. The static IR drop bound of 3% per rail holds
for the block's own grid with the feed points at those crossings
(``signoff/feeds.toml``, written by ``make feeds``), so the chip's grid
above must stay within its own share of the chip's budget.

6 Test
======

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Chain 0 holds
the ring-clock flip-flops and chains 1 to 7 the core-clock flip-flops.
The SRAMs' BIST ports are tied inactive inside the block.
