.. ----------------------------------------------------------------------
.. r38_next_header.rst
.. Run record: next-header request and interleaving lanes, bench runs
.. ----------------------------------------------------------------------

==========================================
r38 Next-header request and interleaving lanes
==========================================

Two rate cases at the ports were run on the RTL of commit e14e89e,
whose RTL is that of the layout of run r37, and then on the RTL of
commits 9ca3f9f, 645dc82 and 6703be9. The bench was built by Verilator from the
design's file list and the kit's SRAM models, and the runs ``rates`` and
``workload`` were read in seeds 1 to 3 of the base revision and 1 and 2
of the final revision. ``make bench`` of the base revision on 645dc82
ran the sign-off command's bench, coverage and mutant checks.

One-word packets that change output
===================================

Every input sends one-word path packets on one VC, one every second
cycle, packet k of input i to output (i + k) mod 8. On e14e89e the
packets left every 4 cycles: the grant of a one-word packet commits no
slot, the input learns of it two cycles after it, and the next output
sees the new request two cycles after that. The bench figure
``words_per_kcycle_one_word_rotating`` read 2,000 in every seed.

The input now also names, beside its target, the output of the next
header of a VC whose request word 0 ends its packet, when the request
holds that VC alone and no word of it is committed (``req_next_*``).
The arbiter of that output registers the grant buses of the other seven
outputs and takes the header as word 1 only two or three cycles after
another output granted the channel. The figure reads 4,000 in every seed
of both revisions. The change was read by a reader who had no part in
it, who worked the cases of the design review's Table 10 and found one
minor fault, now mended (R15-1).

Interleaving lanes
==================

Inputs 0 to 3 send logical packets of 2 to 8 words on both VCs, VC 0 to
output p and VC 1 to output p + 4. In the new case ``mixed`` inputs 0
and 2 send each packet whole and inputs 1 and 3 draw the VC of every
word at random; in ``random`` all four draw. Each is measured over
20,000 cycles after 2,000.

A per-cycle trace of input 1 in seed 1 showed three causes of lost
grant slots. A channel fed about one word every 4 cycles held the
target while the other VC had a backlog, because the release at an
offered last word needs a second word in the request. At a packet end
the round robin moved the target to a channel with one word, which then
held it for one grant. And the next header of a VC that continues on
its output was kept out of the request whenever the other VC had any
ready word. The RTL now releases the target after a grant that leaves
the arbiter's next slot without a word of the channel, keeps it at a
packet end for a channel with two words when no channel for another
output has two, and lets only such full channels keep the next header
out of the request.

On 645dc82 the goal of 1,980 was still missed:

.. code-block:: text

   FIGURE words_per_kcycle_two_outputs_mixed 1966
   FIGURE words_per_kcycle_two_outputs_random 1937

The losses that remained left input 1 about 20 words behind its lane
after 3,500 cycles of the case, at which point one of its VCs held more
packets than its route queue of 4 entries. The VC then counts its later
headers, and each logical one was looked up only at the VC's head, a
table round trip per packet with the VC idle, so the input fell further
behind. Commit 6703be9 lets the lookup behind the head packet (rule 3 of
design specification, section 3.1), which took path addresses only,
take logical ones too, on the port's table slot and last among the
port's lookups. The entry is then filled before the packet ahead ends,
and the next packet continues at once:

.. code-block:: text

   FIGURE words_per_kcycle_two_outputs_mixed 1999
   FIGURE words_per_kcycle_two_outputs_random 1998

Table 1 gives the figures, the lowest over the seeds or the range.

.. list-table:: Table 1. Bench figures, words per 1,000 cycles
   :header-rows: 1

   * - Figure
     - Goal
     - e14e89e
     - 645dc82
     - 6703be9
   * - ``one_word_rotating``
     - 3,960
     - 2,000
     - 4,000
     - 4,000
   * - ``two_outputs`` (lanes alternate the VCs)
     - 1,980
     - 1,985
     - 1,994
     - 1,993
   * - ``two_outputs_mixed``
     - 1,980
     - 1,944 to 1,971
     - 1,966 to 1,998
     - 1,999
   * - ``two_outputs_random``
     - 1,980
     - 1,898 to 1,907
     - 1,935 to 1,974
     - 1,998
   * - ``header_cycles``
     - 14
     - 13
     - 13
     - 13
   * - ``other_vc_release_cycles``
     - \-
     - 2
     - 5
     - 5
   * - ``group_wait_cycles`` (final revision)
     - \-
     - 16
     - 16
     - 17

Every other figure of both benches is unchanged, and every run of
6703be9 passed its checks.

Size
====

Synthesis of the base revision, on the RTL with the next-header request
and the release after a spent grant but before the full-channel rules,
gave 78,938 cells less buffers and ties, against 76,425 in run r37, and
the floorplan check read 53.7% of the core with spares and macros
(52.7% in run r37). The placement of that netlist read +0.04 ns of
worst setup slack at the slow corner, on lookup paths of input port 3.
The final revision was not synthesized.

Not done
========

- ``make bench`` of the base revision on 645dc82 passed with three
  survivors of the mutant check: ``next_asked`` never reset (known), a
  term of the full-channel rule in ``others_busy`` of input 1, and the rx
  path header's precedence term of input 7. ``make bench`` was not run
  on 6703be9, nor on the commits of the layout and sign-off run of record r40.
- The interleaving cases measure 20,000 cycles. No case has a lone
  logical header beside a backlogged VC with logical headers, where the
  lookup behind the head packet can hold the port's table slot.
