.. ----------------------------------------------------------------------
.. r34_rate_mends_trial_layout.rst
.. Run record: trial layout of the rate mends
.. ----------------------------------------------------------------------

==========================================
r34 Trial layout of the rate mends
==========================================

The RTL of run r33 was synthesized and placed, and the base revision
taken through the clock tree and global routing, to judge timing and
area before a release run. The stages ran from the project's Makefile
in a work folder, not from a clean checkout: the base revision from the
RTL of commit 1b43f06, and the final revision's placement from the same
RTL. Commit f2301ba, which followed, changes only the order of the
lookup starts. The base revision's detailed routing was stopped in its
first iteration, to give the cores to the CI rehearsal of f2301ba.

Timing
======

Table 1 gives the worst setup slack at the slow corner (1.08 V, 125 C),
from the stages' summaries, against run r32 (commit bcfcebd).

.. list-table:: Table 1. Base revision, worst setup slack (ns)
   :header-rows: 1

   * - Stage
     - r34
     - r32
   * - placement, ideal clocks
     - +0.24
     - -0.10
   * - clock tree, after repair
     - +0.255
     - -0.049
   * - global route
     - -0.153 (TNS -1.26)
     - -0.208
   * - global route, after repair
     - -0.230 (TNS -2.67), hold +0.366
     - -0.226

The worst endpoints after placement are an input port's path delay line
(``path_hit``), an arbiter's request register and credit counter, and
``next_asked``:

.. code-block:: text

   gen_port[5].u_in_port.path_hit[0]$_DFFE_PN0N_/D        6.57  6.33  0.24 (MET)
   gen_port[0].u_out_arbiter.req_count[18]$_DFF_PN0_/D    6.56  6.32  0.25 (MET)
   gen_port[5].u_out_arbiter.credit[12]$_DFFE_PN0P_/D     6.58  6.33  0.25 (MET)
   gen_port[4].u_in_port.next_asked[0]$_DFF_PN0_/D        6.59  6.33  0.26 (MET)

The global route of the placement reported no overflow (Metal2 58.6%,
Metal3 55.6%).

Before that, the CI rehearsal of commit 8efcca8 placed the base revision
with the search for the header behind the head packet in the same cycle
as the lookup start. Its setup repair began at -1.808 ns with 3,394
violating endpoints, the worst on ``unqueued``, and ended at -1.194 ns.
The search now runs one cycle ahead from registers (commit 1b43f06).

The CI rehearsal of commit f2301ba, which gave a path header in the rx
register precedence over the port's other lookups, began its placement's
setup repair at -2.729 ns with 1,043 violating endpoints. Its synthesis
log held 40 warnings of a combinational loop: the precedence was formed
from the rx header's queue decision, which depends on the deferred
lookups' starts that the precedence gated. Commit 5ad9766 forms the
precedence without it, and synthesis now stops on a loop
(``check -assert`` after flattening); its synthesis reports no problem
there, and the placement of its CI rehearsal began the setup repair at
-0.445 ns (464 endpoints) and ended at +0.126 ns.

Area
====

.. list-table:: Table 2. Synthesis and utilization
   :header-rows: 1

   * - Item
     - Base, r34
     - Base, r32
     - Final, r34
     - Final, r32
   * - cells less buffers and ties
     - 78,050
     - 73,526
     - 85,327
     - 81,053
   * - flip-flops and latches
     - 14,911
     - 14,095
     - 15,687
     - 14,871
   * - floorplan effective utilization (OpenROAD)
     - 0.475
     - \-
     - 0.496
     - 0.479
   * - floorplan check, scan netlist with spares and macros
     - 53.0% (passed)
     - 50.9%
     - not run
     - 53.4%

The fifth head-buffer place of each VC accounts for about 600 of the
816 added flip-flops of the base revision. Scaled by its floorplan's
effective utilization, the final revision's check would read about
55.3%, over the check's ceiling of 55%.

Not done
========

No detailed route of either revision, no repair after it, and no
sign-off run. The final revision's floorplan check was started twice on
a work folder whose RTL had moved on to commit f2301ba, rebuilt the
synthesis and placement, and was stopped after 15 minutes each time, so
it has no figure.
