.. ----------------------------------------------------------------------
.. r33_release_1_3_rates.rst
.. Run record: rates of short packets that move between outputs
.. ----------------------------------------------------------------------

=========================================================
r33 Rates of short packets that move between outputs
=========================================================

Four new bench figures measure traffic in which an input's requests move
between outputs: logical packets of 3 to 6 words that change output with
every packet on one VC (``words_per_kcycle_rotating_long``, the lowest of
the four lengths), inputs 0 to 3 whose two VCs send packets of 2 to 8
words to two outputs of their own (``words_per_kcycle_two_outputs``), and
one-word path-addressed packets to a fixed output and to a new output
with every packet (``words_per_kcycle_one_word_path`` and
``_one_word_rotating``). The final revision's bench adds a group packet
whose lookup returns while every member is disabled and whose member is
enabled while it waits (``group_revived_member``). Each bench was built by
Verilator from the files of ``design.json`` with the kit's SRAM models and
run with ``+seed=1`` to ``+seed=3``, on release 1.3 as first laid out
(commit 14fdf62, base and final) and on commit 8efcca8 (base and final,
every test of ``design.json`` and ``test=rates``).

Table 1 gives the figures.

.. list-table:: Table 1. Bench figures (words per 1,000 cycles)
   :header-rows: 1

   * - Figure
     - Specification
     - 14fdf62
     - 8efcca8, base
     - 8efcca8, final
   * - ``words_per_kcycle_rotating_long`` (lengths 3, 4, 5, 6)
     - >= 3,960
     - 2,000 (2,000, 2,283, 2,500, 2,667)
     - 4,000 (4,000 each)
     - 4,000 (4,000 each)
   * - ``words_per_kcycle_two_outputs``
     - >= 1,980
     - 1,779 to 1,790
     - 1,985 to 1,990
     - 1,982 to 1,990
   * - ``words_per_kcycle_one_word_path``
     - >= 3,960
     - 1,000
     - 4,000
     - 4,000
   * - ``words_per_kcycle_one_word_rotating``
     - >= 1,980
     - 1,000
     - 2,000
     - 2,000
   * - ``header_cycles``
     - <= 14 cycles
     - 13
     - 13
     - 13
   * - ``group_wait_cycles`` (final revision)
     - 16-cycle bound
     - 16
     - \-
     - 16

On commit 14fdf62 the final revision's ``test=deletion`` failed in seeds
1 to 3 with the group packet sent while ``UNROUTABLE`` read 1.

Causes and mends
================

The causes were found in per-cycle traces of input 0, taken from a
scratch copy of the bench that printed the port's grant, commitment,
request and head-buffer state. The copy is not part of the project.

*Three-word packets.* A committed word made no further commitment, so
the end of a three-word packet was granted without one, the input
learned of it two cycles after the grant, and the next output granted
the next packet's header an idle slot late: 8 cycles for 6 words. A
committed grant now commits again to an end word that follows it. That
alone left the figure at 2,000: the head buffer held 4 words, and an
SRAM-fed VC refills it exactly as fast as it drains, so the end word
reached it one cycle after the arbiter checked for it. The head buffer
now holds 5 words (words go to the SRAM once 4 wait, as before, so error
injection hits the same word), and a read may start for the place of a
word granted in that cycle or of a committed word.

*One-word path packets.* A path entry deletes the header, so the next
packet was never word 1 of a request, and each one-word packet waited
for the whole request-grant loop. A one-word packet's header is never
deleted, and word 1 may now be such a header. One-word packets that
change output run at half rate by the interface specification, so their
VC fills, and every header was then looked up at the VC's header, a
quarter rate. Path and unused headers of a VC whose head packet has its
route are now looked up as they reach the head buffer.

*The same lookup for logical headers* was tried first and failed the
final revision's ``group_wait_bound`` in seed 1, which no earlier RTL
failed:

.. code-block:: text

   BENCH MISMATCH cycle 143610: 1 packets of input 6 (3 words each) left output 2
   vc 1 ahead of packet 8414 (input 0 vc 1 -> output 2, 3 words, 3 received) more
   than 16 cycles after its header

The streams of inputs 6 and 7 then ran back to back with one or two free
cycles between packets, the group header moved between members 2 and 5
at every free cycle and spent its hold-off cycles out of the request,
and it took 24 cycles to leave. Logical headers are looked up at the
VC's header as before, and the case passes.

*Two VCs to two outputs.* Each VC receives a word every 4 cycles and is
served at one every 2, so the served VC runs empty, its last word is
granted without a commitment, and the move to the other output cost an
idle slot. A grant after which the arbiter's next-slot word is the
channel's last one in the head buffer, or ends its packet, now releases
the kept target, and the move to the other VC's output starts in the
same cycle. In the scratch copy's own measure of this case, releasing
end words alone gave 1,957 words per 1,000 cycles against 1,966 without
any release, since most moves happened where a VC ran empty mid-packet;
releasing the last word as well gave 1,987.

*Final revision.* A group entry applied from the route queue was judged
by that cycle's enables alone, while the lookup had counted the packet
as unroutable. It is now live only when the lookup found it routable and
a member is enabled then.

What was not run
================

No layout was built from commit 8efcca8, so its timing is not known.
The sign-off command's bench, coverage, mutant and goal checks ran only
in the CI rehearsal of the commit (README). The probe traces were taken
on seed 1 only.
