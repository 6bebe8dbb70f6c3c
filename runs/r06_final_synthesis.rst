.. ----------------------------------------------------------------------
.. r06_final_synthesis.rst
.. Run record: first synthesis of the final revision
.. ----------------------------------------------------------------------

==============================================
r06 First synthesis of the final revision
==============================================

The final revision of commit 0d8f5ca (the frozen base RTL with
``eco/final_rtl.patch``) was synthesized with ``make synth REVISION=final
THREADS=2``, and the base revision of the same commit with ``make synth
THREADS=2`` in the same session, with the same Yosys and Liberty. The
counts are read from ``synth_cells.txt`` and the areas from
``synth_stat.txt`` of each build. The final revision of commit a737a2e,
which changes an assertion only, gave the same count. Table 1 compares
them.

.. list-table:: Table 1. Cell counts of base and final
   :header-rows: 1

   * - Item
     - base
     - final
     - Change
   * - combinational cells
     - 42,612
     - 44,589
     - +1,977
   * - flip-flops and latches
     - 11,868
     - 12,054
     - +186
   * - clock gates
     - 130
     - 130
     - 0
   * - macros
     - 10
     - 10
     - 0
   * - cells less buffers and ties
     - 54,620
     - 56,783
     - +2,163 (+3.96%)
   * - area with macros (um2)
     - 1,734,712
     - 1,760,116
     - +25,404

The base count equals that of run r02, so the base build is unchanged by
the plumbing of the final revision. The final revision is 3.96% larger,
about half of the 8% first estimate and 4,700 cells under the corrected
estimate of 61,500. The flip-flops added are the group mask and hold-off
counter of each VC and the granting output of each port, 23 per port and
184 in all, and the group bits of the two fields in the row register of
table B. The base revision reads no group bit, so synthesis removed them
there, while table A keeps its whole row for register reads. The ceiling
of 65,000 cells is met with 8,217 to spare.

With scan flip-flops (63.504 against 48.989 um2 each) the synthesized
area becomes 1,906,978 um2 for the base and 1,935,082 um2 for the final
revision, 43.90% and 44.55% of the frozen core of 4,209.60 x 1,031.94 um.
The base figure agrees with the floorplan check of run r05. The final
figure is derived here and was not measured by a floorplan run.

No timing was run on the final netlist. The path that the adaptive
choice lengthens, from the table field through the group search to the
route and request registers, needs the placed timing of the final
revision at the slow corner.
