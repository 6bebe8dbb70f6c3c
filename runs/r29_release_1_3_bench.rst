.. ----------------------------------------------------------------------
.. r29_release_1_3_bench.rst
.. Run record: bench of the release 1.3 RTL against release 1.2's
.. ----------------------------------------------------------------------

=======================================================
r29 Bench of the release 1.3 RTL against release 1.2's
=======================================================

The bench of commit fa4c2a7 was built by Verilator from the files of
``design.json`` with the kit's SRAM models, as the sign-off command
builds it, and run with ``+seed=1 +period_ns=7.14``, once on the RTL of
that commit and once on the RTL of release 1.2 (commit 68ac4a8). The
same bench on the final revision's patched copies passed all twelve
tests. The sign-off command's own bench, coverage and mutant checks ran
in the CI rehearsal of the same commit (README).

Table 1 gives the figures of ``test=workload`` and ``test=latency`` of
the base revision.

.. list-table:: Table 1. Bench figures (words per 1,000 cycles, cycles)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - ``words_per_kcycle_rotating``, one VC per input
     - 4,000
     - 1,597
   * - ``words_per_kcycle_rotating_path``
     - 4,000
     - 2,000
   * - ``words_per_kcycle_deleted``
     - 4,000
     - 2,000
   * - ``words_per_kcycle_short``, ``_alternating``, ``_four_addresses``
     - 4,000 each
     - 4,000 each
   * - ``words_per_kcycle_row_writes``
     - 3,990
     - 3,992
   * - ``header_cycles``
     - 13
     - 292
   * - ``busy_claim_wait_cycles``
     - 13
     - 17

On release 1.2's RTL ``test=latency`` failed with 16 mismatches, the
lone headers beside the other VC's stream and the path headers behind a
table lookup, and ``test=resets`` failed with 16 mismatches: ``ready``
falling at once when ``rst_n`` falls, and the injection masks cleared by
a core reset (``read of 0125: 00000000, expected 00000100``). Those runs
are the tests' failures before the mends. The other tests were not run
on release 1.2's RTL.

.. code-block:: text

   release 1.2: FIGURE header_cycles 292  BENCH FAIL 16 mismatches
   release 1.3: FIGURE header_cycles 13   BENCH PASS
