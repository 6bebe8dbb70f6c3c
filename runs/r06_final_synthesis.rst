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

After the short-packet change
=============================

The patch was rebased onto the RTL of the short-packet change (commit
726b246, base RTL of commit 46d5b8a). It now also holds a group header
out of the request until its member qualifies, and ends an arbiter's
claim when the claimer's request no longer holds a first word for the
output VC (design review, Table 5, A4). The final revision was
synthesized with ``make synth REVISION=final THREADS=3``, placed with
``make place REVISION=final THREADS=3`` and checked with ``make check
REVISION=final THREADS=3``. The base figures are those of the base run
of commit 46d5b8a with the same flow. Table 2 compares them.

.. list-table:: Table 2. Base and final after the short-packet change
   :header-rows: 1

   * - Item
     - base
     - final
     - Change
   * - combinational cells
     - 48,797
     - 51,111
     - +2,314
   * - flip-flops and latches
     - 12,402
     - 12,586
     - +184
   * - cells less buffers and ties
     - 61,339
     - 63,837
     - +2,498 (+4.07%)
   * - synthesized area with macros (um2)
     - 1,811,898
     - 1,838,731
     - +26,833
   * - utilization, scan netlist and macros (``make check``)
     - 45.9%, 47.9% as placed
     - 46.5%, 48.7% as placed
     - +0.6, +0.8 points
   * - worst setup slack after placement (``4_place.log``)
     - +0.59 ns
     - +0.61 ns
     - +0.02 ns
   * - table row to the port's target register (``target_last``)
     - +0.80 ns
     - +0.89 ns
     - +0.09 ns
   * - table row to the request registers
     - +1.00 ns
     - +0.97 ns
     - -0.03 ns
   * - table row to ``route_target``
     - +1.55 ns
     - +1.44 ns
     - -0.11 ns

The ceiling of 65,000 cells is met with 1,163 to spare, and the
corrected estimate of 61,500 is exceeded by 2,337. The flip-flops added
are the same 184 as in the first synthesis. The combinational cells grew
by 337 more than there, for the request gating, the claim end in eight
arbiters and the group search on the two-word request of the change.

The slacks of the path from the table's row register are read from the
placed databases of both revisions with ``report_checks -from`` the row
registers of both tables, at the slow corner with the placement
parasitics and ideal clocks of the place stage. In the final revision
the worst of them, +0.89 ns, ends at the target register of port 0, past
the group search and the 2:1 select. The base revision's worst, +0.77 ns,
ends at the unroutable event of port 7. So the adaptive choice does not
bind the placed timing, and the first choice stays in cycle 4 of the
design specification's Table 2. Clock tree, routing and sign-off timing
were not run on the final revision.
