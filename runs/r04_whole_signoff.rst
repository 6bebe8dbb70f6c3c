.. ----------------------------------------------------------------------
.. r04_whole_signoff.rst
.. Run record: committed RTL to GDS and the whole sign-off run
.. ----------------------------------------------------------------------

===================================================
r04 Committed RTL to GDS and the whole sign-off run
===================================================

``make finish THREADS=8`` built the committed RTL of eec6c24 (unchanged
since, and frozen after this run) from synthesis to GDS with the flow of
commit 51667ad, and ``signoff run signoff/rtr_core.toml -j 8`` then ran
every check in both modes. Synthesis took 65 s, placement 6 minutes, the
clock tree 2 minutes 38 seconds, routing 52 minutes and finish 21 s.

1 Flow figures
==============

The flow's own figures after detailed routing were read with the kit's
extraction rules at their nominal capacitance.

.. code-block:: text

   global route slow   setup wns   0.349 tns      0.00  hold wns  -0.057
   repaired     slow   setup wns   0.570 tns      0.00  hold wns   0.334
   route        slow   setup wns   0.196 tns      0.00  hold wns   0.099
   route        fast   setup wns   2.459 tns      0.00  hold wns   0.028
   port registers clk      slow    689  insertion mean 2.516  spread 0.263
   port registers clk      fast    689  insertion mean 1.042  spread 0.106
   port registers ring_clk slow     38  insertion mean 2.088  spread 0.354
   router violations 0

Global routing had no overflow (Metal2 46.8%, Metal3 44.7%, Metal4 15.4%,
Metal5 21.6%), and the detailed router ended with 0 violations after one
antenna round. The design area with macros was 2.074 mm2 after the clock
tree (48%).

2 Sign-off
==========

The run passed lock, design, size, structure, placement, antenna,
crossings, bench (16 items), equiv, grid, parasitics, corners, coverage,
macros, exceptions, constrained, sdc, power, gatesim (24 items), ir,
routing, mutants and lvs. It missed these:

.. code-block:: text

   slack       setup/func/slow_1p08V_125C: -0.2895 ns, u_table_a.reply_vc[1]$_DFF_PN0_/Q
               to gen_port[0].u_in_port.route_target[2]$_DFFE_PN0P_/D; 5 of 24479 endpoints miss
   electrical  slew: u_table_b.u_sram.u_macro/A_ADDR[0] 0.7306 ns (at most 0.5952), A_ADDR[2]
               capacitance: 4 pins over, worst ring_req_start$_DFF_PN0_/Q 345 fF (at most 300)
   clocks      slew/typ_1p20V_25C: 372.36 ps (at most 150), ring_req_wdata[5]$_DFFE_PP_/CLK;
               29 of 11868 pins over
   rtl         nothing fails under the pending row rtr_core:rtl: remove the row
   goals       bench_words_per_kcycle_short 1,605 against 3,960 (listed)
   drc         nothing fails under the pending row rtr_core:drc: remove the row

The DRC ran the kit's main and extra rules for 7,123 s and found no
marker. Its only failed item, like that of rtl, was a pending row under
which nothing failed any more. The run also failed record, since
``runs/signoff.csv`` had no row yet.

3 Diagnosis
===========

The flow's slack at the slow corner after routing (+0.196 ns) and the
sign-off's (-0.290 ns) differ by the sign-off's maximum RC, which is the
nominal extraction with 12% more capacitance. With the same scale in the
flow, its slack read -0.289 ns, equal to the sign-off's within 1 ps. The
worst path runs from table A's reply register to the route registers of
input 0 through a ``sg13g2_buf_1`` driving 177 fF at 1.12 ns of slew and
a ``sg13g2_nor2_1`` driving 86 fF. Placement and global-route repair had
sized these for the platform's wire RC, which against this extraction
gives nets of 200 um and more 1.29 times too little capacitance and nets
over 1 mm 1.65 times (``flow/rc_correlate.py`` over 6,720 nets), almost
all of the difference on Metal5.

The ``ring_clk`` flip-flops were placed between x = 547 and 1,861 um, so
its tree has long leaf wires and a slow slew. ``ring_req_start`` crosses
from there to the core side of the bridge with no buffer.

4 Fixes
=======

- Wire RC per layer fitted to the extraction of this run, and scaled by
  1.12 and 0.88 at the slow and fast corners in every stage, as the
  sign-off extracts.
- The ``ring_clk`` flip-flops set in a 120 um wide box beside the ring
  pins after global placement. On a trial placement their tree had 0.72
  ns of insertion and 0.012 ns of spread at the port registers.
- An ECO stage (``flow/eco.tcl``) on the routed database, which repairs
  load, slew, setup and hold on the extracted parasitics at both corners
  and routes the edits. On a copy of this run's routed database it
  inserted 18 buffers, resized one cell and added one hold buffer, and the
  flow's extraction then read +0.197 ns of setup slack at the slow corner.
  The routing and LVS checks were not run on that copy. Run r05 found
  that the ECO's router pass opens nets of the clock trunk.
- The IR drop check fed at the crossings with the chip's TopMetal2
  straps (275 points a rail) instead of along the whole TopMetal1 straps.
  On this run's layout the drop then read 0.14%.

The row for the stale netlist was removed from ``signoff/pending``, and
the RTL was frozen on this run's netlist (section 5 of the README).
