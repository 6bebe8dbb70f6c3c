.. ----------------------------------------------------------------------
.. r40_release_1_3_layout.rst
.. Run record: make signoff of commit 1730aff, route stages
.. ----------------------------------------------------------------------

==========================================
r40 Layout of the request and lookup mends
==========================================

``make -k signoff`` was run on a clean clone of commit 1730aff, which
holds the next-header request, the target rules, the lookups behind a
backlogged head packet and the route stage's step for nets extracted
in parts. Both revisions were laid out side by side at the stages'
thread counts, beside other work on the machine. The base revision's
route stage stopped, so neither sign-off run of ``make signoff`` was
made (the final revision's needs the base layout for its frozen pins
and outline). The final revision was finished to GDS, and the sign-off
command was then run on it without its frozen check, which it passed
in every other check (below).

Stop of the base revision's route stage
=======================================

After detailed routing and its extraction the base revision read
+0.084 ns of setup slack and +0.092 ns of hold slack, so the routed
repair had nothing to mend. The step for nets extracted in parts found
one:

.. code-block:: text

   spef_parts: gen_port\[5\]\.u_in_port\.head_count\[1\] in 2 parts, 9 pins
   spef_parts:   apart from its driver: _067723_/A _067737_/A _067836_/B ...
   Error: route.tcl, 124 nets in parts: no net gen_port\[5\]\.u_in_port\.head_count\[1\] in the database

SPEF escapes every dot of a hierarchical name, and the database only
its brackets, so the lookup of the net by its SPEF name failed and the
stage stopped before it wrote its database. On the stage's checkpoint
the name with its dots unescaped finds the net, and commit a081b5d
makes that change. Seven of the net's eight loads were extracted apart
from its driver, a second case of the fault of ``net37013`` (record
r39), now in the base revision. Whether the step mends it was not seen.

Route stages
============

Table 1 gives the route stages' figures at the slow corner, setup
against 7.14 ns and hold at the fast corner.

.. list-table:: Table 1. Route stages of run r40 (ns)
   :header-rows: 1

   * - Step
     - Base, setup
     - Base, hold
     - Final, setup
     - Final, hold
   * - global route
     - -0.197
     - +0.025
     - +0.066
     - +0.020
   * - after the repair before detailed routing
     - -0.270
     - +0.139
     - +0.097
     - +0.139
   * - extracted after detailed routing
     - +0.084
     - +0.092
     - +0.135
     - +0.121
   * - nets in parts
     - 1 (stage stopped)
     - \-
     - 0
     - \-

The worst setup paths of the base revision after global routing, read
in a separate session on its clock tree database, end at the lookup
registers of input port 3 (``lk_addr``, ``lk_head``, ``lk_vc``,
``entry_on``) at -0.13 ns, from ``read2_valid`` through about 28 gates
of the head-lookup and lookup-start precedence. The lookup behind the
head packet of commit 6703be9 adds a logical address to that
precedence and to the ``lk_addr`` select. The extraction after
detailed routing read positive slack on the same database.

Sign-off checks of the final revision
=====================================

The sign-off command was run on the final revision's finished layout
with every check but the frozen one, which reads the base revision's
layout, and without recording (``signoff run signoff/rtr_core.toml -D
revision=final --only ...``, 12 cores, 36 minutes). Every check that
ran passed:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 448 s
   PASS  slack        42 of 42 items passed, 458 s
   PASS  lvs          11 of 11 items passed, 1217 s
   PASS  drc          3 of 3 items passed, 1702 s
   PASS  goals        16 of 16 items passed, 0 s
   SIGNOFF PARTIAL rtr_core-final (not signed off): 28 passed; not applicable: lock, rebuilt, levels, faults; not run: frozen, record

Table 2 gives its figures beside those of run r37.

.. list-table:: Table 2. Final revision, sign-off figures
   :header-rows: 1

   * - Figure
     - r37 (d308ad0)
     - r40 (1730aff)
   * - setup slack, slow corner
     - +0.266 ns
     - +0.135 ns
   * - hold slack, fast corner
     - +0.122 ns
     - +0.121 ns
   * - port skew of ``clk``
     - 0.294 ns
     - 0.241 ns
   * - static IR drop
     - 0.121%
     - 0.131%
   * - mutants caught, all and control logic
     - 28 of 30, 19 of 20
     - 93.3%, 100%
   * - loaded nets extracted whole
     - 110,984 of 110,985
     - every net
   * - interleaving lanes, words per 1,000 cycles
     - \-
     - 1,999 and 1,998
   * - one-word path packets changing output
     - 2,000
     - 4,000

Size
====

.. list-table:: Table 3. Synthesis and floorplan check
   :header-rows: 1

   * - Item
     - Base, r37
     - Base, r40
     - Final, r37
     - Final, r40
   * - cells less buffers and ties
     - 76,425
     - 79,300
     - 83,603
     - 86,604
   * - floorplan check, scan netlist with spares and macros
     - 52.7%
     - 53.7%
     - 55.1%
     - 56.1%

Not done
========

- Neither revision was signed off by ``make signoff``. The base layout
  stopped in its route stage, and the final revision's frozen check
  reads the base layout, so the final revision's pins, pin order and
  outline were not compared with a base layout of this RTL.
- A route stage of the base revision with the mend of a081b5d was
  started after this record was written.
- The project's scan, four-state and view checks and the hand-off views
  were not run on either layout of this run.
- The bench of commit 1730aff lacks the later cases of commits 28f20d4
  and 035feaa.
