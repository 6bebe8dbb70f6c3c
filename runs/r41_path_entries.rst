.. ----------------------------------------------------------------------
.. r41_path_entries.rst
.. Run record: path entries behind the head packet, make signoff
.. ----------------------------------------------------------------------

==========================================
r41 Path entries behind the head packet
==========================================

A rate case at the ports was run on the RTL of commit 2c84fc4 (that of
1730aff, laid out in run r40) and on commit 4564442, which mends it.
The bench was built by Verilator from the design's file list and the
kit's SRAM models, and the runs ``rates`` and ``workload`` were read in
seeds 1 to 3 of the base revision. The final revision's figures are
those of the sign-off command's bench, run with ``--only
lock,design,bench,coverage,mutants`` on commit b99f2f4.

``make -k signoff`` was then started on a clean clone of 4564442. The
base revision signed off, and the final revision's sign-off run had not
ended when the machine that ran it stopped. Its outputs were lost with
the machine, so its figures below are those read from its log while it
ran, and the layouts of record of this RTL are those of run r42.

One-word path packets behind a long packet
==========================================

Every input p sends a path packet of 8 to 40 words on VC 1 to output
p + 5 and, once two of its words have left, one-word path packets on
VC 0 to the same output. Every lane draws the VC of each word at
random, and each credit returns one cycle after its word, so no output
is blocked and each output receives from one input. The new bench case
``stream_behind_packet`` measures the streams over 3,000 cycles once
every long packet has left.

On 2c84fc4 the case read 3,653 to 3,884 words per 1,000 cycles, against
a goal of 3,960. While VC 1's words were interleaved, VC 0 took more
packets than its head packet and its 4 route queue entries and counted
the rest in ``unqueued``. From then on each header took its entry from
the head buffer behind the head packet, and its path result came
through the three-stage delay line and the reply register. The entry
was still empty when the packet ahead ended its grant, so the request
held one word, and the output sent 5 words in 13 cycles. The count
returns to zero only when the source pauses, so the VC stayed there.

In 4564442 a path header found behind the head packet whose output is
enabled fills its entry as it takes it, from its own address and with
the deletion bit of a path result, and enters neither the delay line
nor the table slot. Unused addresses and disabled outputs still take
the line, so unroutable packets are counted at their result as before.
A first version filled unused addresses at once as well, and
``test=random`` then failed on the ``UNROUTABLE`` counters (8
mismatches, seed 1), since no result counted them.

.. list-table:: Table 1. Bench figures, words per 1,000 cycles
   :header-rows: 1

   * - Figure
     - 2c84fc4
     - 4564442
   * - ``stream_behind_packet``
     - 3,653 to 3,884 (seeds 1 to 3)
     - 4,000
   * - ``two_outputs``
     - 1,993 to 1,997
     - 1,994 to 1,997
   * - ``two_outputs_mixed``
     - 1,999
     - 1,998 to 1,999
   * - ``two_outputs_random``
     - 1,998
     - 1,998
   * - ``one_word_rotating``
     - 4,000
     - 4,000
   * - ``header_cycles``
     - 13
     - 13

Every other figure of both runs was unchanged. A review of the change
found no fault of the RTL and two findings on the documents and the
counters (design review, Table 12).

A trial case, not kept in the bench, held the credit of outputs 4 and
5 until inputs 0 and 1 had filled VC 0, and measured 1,500 cycles from
100 cycles after the credit returned. Logical packets alternating two
table rows of one output ran at 375, 374, 400 and 446 words per 1,000
cycles per input for 2, 3, 8 and 16 words, and 333 for one word. Path
packets of one and two words, to one output or alternating two, ran
at 500, full rate.

Mutants
=======

The sign-off command's mutant check of the CI rehearsal of commit
9ecaee1 left, beside ``next_asked`` never reset, the ``deferred_of``
term of input 0 held at 0 in both revisions, and in the final revision
the lower bound of ``next_direct`` of input 3 moved from 1 to 0. The
case ``path_header_behind_deferred_lookup`` had a path header as the
last header, which now fills its own entry, so it no longer needed the
order rule. It now also runs with the unused addresses 0 and 9 as the
last header (commit b99f2f4). The bench, coverage and mutant
checks of both revisions on that commit (b99f2f4) then left
``next_asked`` alone.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 754 s
           note: survivor 27 (all): rtl/in_port.sv:1610: gen_port[2].u_in_port.next_asked is never reset
   PASS  mutants      2 of 2 items passed, 1448 s
           note: survivor 26 (all): build/final/rtl/in_port.sv:1770: gen_port[2].u_in_port.next_asked is never reset

Route stages
============

Table 2 gives the route stages' figures, setup at the slow corner
against 7.14 ns and hold at the fast corner.

.. list-table:: Table 2. Route stages of run r41 (ns)
   :header-rows: 1

   * - Step
     - Base, setup
     - Base, hold
     - Final, setup
     - Final, hold
   * - global route
     - -0.262
     - +0.024
     - -0.176
     - +0.042
   * - after the repair before detailed routing
     - -0.079
     - +0.132
     - -0.187
     - +0.137
   * - extracted after detailed routing
     - +0.091
     - +0.079
     - +0.067
     - +0.103
   * - nets in parts
     - 1, whole after attempt 1
     - \-
     - 0
     - \-

The base revision's step for nets in parts found ``spare_57_low_1``,
the tie net of a spare group, with its loads apart from its driver,
routed it again alone, and found it whole:

.. code-block:: text

   spef_parts: 1 of 106415 nets in parts
   nets in parts, attempt 1: spare_57_low_1, routed again with 0 nets within 0 um
   nets in parts: 1 found, 0 left after attempt 1 of 3, 1 nets routed again

The ECO stage found no sign-off violation in either revision and passed
the routed database on.

Sign-off
========

The base revision's sign-off run ended in SIGNOFF PASS, with setup at
+0.091 ns over 92,450 endpoints and hold at +0.086 ns. Its mutant check,
on the bench of 4564442, left ``next_asked`` and the ``deferred_of``
term of input 0 as survivors (above). The final revision's sign-off run
had passed no verdict when the machine stopped.

.. code-block:: text

   SIGNOFF PASS rtr_core-base (28 passed)

Not done
========

- The worst paths after global routing were not read in this run. The
  final revision's global-route slack fell from +0.066 ns in run r40 to
  -0.176 ns, and its repair did not recover it, while detailed routing
  ended at +0.067 ns.
- The kit's extra DRC rules were not run on either layout.
