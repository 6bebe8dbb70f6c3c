.. ----------------------------------------------------------------------
.. r01_first_synthesis.rst
.. Run record: first synthesis and the choice of NUM_VC
.. ----------------------------------------------------------------------

==============================================
r01 First synthesis and the choice of NUM_VC
==============================================

The whole RTL of commit d0bfdf2 was synthesized flat by ``flow/synth.tcl``
(Yosys 0.69, slow-corner Liberty, no scan yet) at ``NUM_VC`` = 2 and, from
a copy of the package with the value changed, at ``NUM_VC`` = 4. The
counts below are read from ``synth_cells.txt`` of each run. Macros count as
cells here, buffers and ties do not.

.. list-table:: Table 1. Cell counts of the first synthesis
   :header-rows: 1

   * - Item
     - ``NUM_VC`` = 4
     - ``NUM_VC`` = 2
   * - combinational cells
     - 61,783
     - 42,943
   * - flip-flops
     - 17,092
     - 11,950
   * - clock gates
     - 242
     - 130
   * - macros
     - 10
     - 10
   * - ties (not counted)
     - 2,269
     - 2,267
   * - cells less buffers and ties
     - 79,127
     - 55,033

The cell count falls with ``NUM_VC`` by about 12,000 cells per VC, so
every setting from 3 to 6 lies further from the 30,000-cell estimate than
2 does. ``NUM_VC`` is set to 2, which gives each VC 128 words of its
port's SRAM.

At 2 the netlist is still 1.8 times the estimate. Most of the logic sits
in the per-VC state that does not shrink with the VC count: the 4-word
head buffers, the route and packet state of each VC, the 32-channel
request decode and round robin of each arbiter, and the broadcast unit's
frame registers. The 60,000-cell ceiling of the specification is met.
Yosys reported an area of 1.738 mm2 with the macros (0.753 mm2), so the
standard cells take about 0.985 mm2 before scan replacement, against the
0.70 mm2 of the plan. The outline grows to match when it is fixed at RTL
freeze.

11,950 flip-flops over eight scan chains, seven of them in the core
domain, give about 1,700 flip-flops a chain, which misses the plan's
figure of about 1,000.
