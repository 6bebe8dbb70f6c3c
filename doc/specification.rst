.. ----------------------------------------------------------------------
.. specification.rst
.. Design specification of rtr_core
.. ----------------------------------------------------------------------

==========================================
rtr_core Design Specification
==========================================

1 Design
========

``rtr_core`` is the switching core of an eight-port SpaceFibre router in
IHP SG13G2. It is one flat block with ten single-port SRAM macros, closed
at 140 MHz (7.14 ns) at the slow corner (1.08 V, 125 C) with 5% OCV, and
for hold at the fast corner too. Its ports, formats and registers are
given in the interface specification. This document gives the structure,
the pipeline, the floorplan and the clocking.

Two revisions share one outline and one pin placement. The base revision
sends a packet whose table field marks a port group to the group's
lowest-numbered port. The final revision adds adaptive group routing,
which a register bit in each input port can turn off, and is built from
the frozen base RTL with a patch.

2 Units
=======

2.1 Unit list
-------------

The RTL has one module per file. Table 1 lists the units.

.. list-table:: Table 1. Units
   :header-rows: 1

   * - Unit
     - Instances
     - Contents
   * - ``in_port``
     - 8
     - rx register, VC store in one SRAM with SEC-DED, head buffers,
       header parser, route lookup, kept route, header deletion, discard,
       target choice, request, crossbar launch register, credit return,
       broadcast frame buffer, counters
   * - ``route_table``
     - 2
     - 256x64 table SRAM, lookup arbiter for four ports and register
       accesses, row register, field select, row write pulse
   * - ``out_arbiter``
     - 8
     - request registers, output VC locks and claims, credit counters,
       priority, reservation balance, schedule, one-cycle grant and
       debit, status vector, output enable
   * - ``out_port``
     - 8
     - crossbar multiplexer, broadcast and error-end insertion, tx
       register
   * - ``bcast_unit``
     - 1
     - broadcast frame choice and replication, slot register, ``ID`` and
       ``SLOT`` registers
   * - ``ring_node``
     - 1
     - ring framing, pass-through and reply, in the ring clock domain
   * - ``cfg_bridge``
     - 1
     - request and acknowledge crossing between the ring and core clocks
   * - ``cfg_node``
     - one per unit with registers
     - node of the core-clock register chain
   * - ``secded_enc``, ``secded_dec``
     - 8 each
     - SEC-DED (48,41) encoder and decoder
   * - wrappers
     -
     - ``sram_256x48``, ``sram_256x64``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``

Table A (``u_table_a``) serves ports 0 to 3, table B (``u_table_b``)
ports 4 to 7. A register write to a row updates both copies.

2.2 Sizing parameter
--------------------

``NUM_VC`` sets the VCs per port, 2 to 6, and is chosen from the first
synthesis so that the base netlist comes nearest the estimated size. Each
VC owns ``256 / NUM_VC`` words of its port's SRAM (``VC_DEPTH``).
Port-level VC fields stay 3 bits wide whatever the value.

The first synthesis (run r01) gave about 12,000 cells a VC, so ``NUM_VC``
is 2, the smallest value allowed. The size estimates were corrected from
that run, and again from the synthesis of release 1.0 (runs r09 and r10).
Table 1a gives them with the ceiling of the specification's limits, which
binds both revisions. The ceiling is twice the final revision's corrected
estimate. The frozen outline, not the ceiling, bounds the area. The
route queue of release 1.1 took the synthesized netlists to 67,552 cells
(base) and 74,276 cells (final) in runs r14 and r15, and the mends of
release 1.3 to 78,050 and 85,327 cells (run r34), counted without
buffers and ties.

.. list-table:: Table 1a. Size estimates
   :header-rows: 1

   * - Revision
     - First estimate
     - Corrected estimate
     - Ceiling
   * - base, ``NUM_VC`` = 2
     - 30,000 cells
     - about 61,500 cells
     - 128,000 cells
   * - final
     - 32,500 cells
     - about 64,000 cells
     - 128,000 cells

3 Data path and pipeline
========================

3.1 Input port
--------------

A word is registered at the rx pins. It is dropped if its VC is out of
range. Otherwise it is SEC-DED encoded and goes to its VC's head buffer
when the VC has no words in the SRAM or the read pipeline and fewer than
4 words waiting, and to the SRAM otherwise. Each VC keeps a write and a read pointer in its
``VC_DEPTH``-word region. The SRAM takes at most one write and one read
every two cycles. A read goes first, and a write that meets it waits one
cycle in a holding register.

Each VC has a head buffer of 5 words, whose fifth place only SRAM reads
fill. Whenever a VC has words in the SRAM and room in its
head buffer, the oldest is read, corrected and appended. The room counts
the place of a word granted in the cycle of the read and of a committed
word, whose grant arrives no later than the read data. A VC that the
SRAM refills as fast as it drains therefore holds its next words early
enough for an end word to be seen before the grant of the word ahead of
it (section 3.2).
Each head-buffer word carries its 36 bits and an end mark, and each VC
keeps its own packet-start state. Words are sent, deleted and discarded
only from the head buffer, so the packet end and the route of every
waiting packet's first word are known before any of its words is
requested.

Each header is looked up when it is in the rx register, and the routes of
the packets that wait behind the head packet of a VC are kept in a route
queue of 4 entries per VC, in packet order. A header takes the next free
entry only when every packet ahead of it on its VC has one, the queue has
room, and its lookup can start at once or wait in the port's list of two
deferred lookups. Otherwise a counter of the VC (``unqueued``, 8 bits)
counts it. The store of a VC therefore always holds the head packet, then
the packets with entries, then the packets that the counter counts. The
head packet's entry is removed when its route is applied, so entry 0
always belongs to the next packet to start.

Each port starts at most one lookup a cycle, in this order: a path or
unused address in the rx register, a head lookup of a packet without an
entry, a deferred lookup, a logical address in the rx register, and last
a lookup of a header behind the head packet (rule 3 below). A rx header
never goes ahead of a deferred lookup of its own VC, and a head lookup
is never of the rx header's VC, since that VC's headers are then
counted. A table lookup needs the port's table slot, which it holds
until its reply. Path and unused addresses are decoded in the port and
take a delay line of three stages, matched to an uncontended table round
trip, without the slot, except a path address of an enabled output
behind the head packet (rule 3). No lookup starts ahead of an older
lookup of its own VC, but a path lookup may start ahead of the other
VC's table lookup in flight or deferred, so results of one VC arrive in
packet order. At most one result arrives in a cycle: when a path result
meets a table reply that has waited in the table, the reply takes the
cycle, the whole delay line holds for one cycle, and no path lookup
enters it then. A result is applied at once when it answers a head
lookup or when its VC waits at its header with an empty oldest entry.
Any other result fills its entry one cycle later from a reply register.

Each VC keeps the address and output of its last table reply that names
a port, does not delete the header and is not a group. A header that
carries this kept address fills its entry at once, without a lookup, when
its VC is active (a packet in progress, or words in the head buffer, the
SRAM or the read pipeline) and the kept output is enabled. A header at an
idle VC is always looked up, so a lone header keeps the latency of section
3.3. A table row write clears the kept addresses of the four ports that
the table serves, two cycles after the SRAM write, after the last reply
that read the old row. Entries already filled keep the row they read.

The rules below are checked in every cycle.

1. A VC at its header whose oldest entry is filled applies it. A
   routable entry whose output is enabled in that cycle sets the route
   to send, a deleting entry removes the header, and an unroutable
   entry, or one whose output is disabled in that cycle, sets discard.
2. When the end word of a packet leaves, the VC stays routed to send,
   with the route of its oldest entry, when that entry is filled and
   routable and its output is enabled, whichever output it names, or
   when the VC has already requested that header (section 3.2). A
   deleting entry removes the header as soon as it is at the head of the
   head buffer. Otherwise rule 1 or rule 3 applies next.
3. A VC at its header starts a head lookup only while its queue is empty
   and its ``unqueued`` count is not zero. While the head packet has its
   route, the oldest packet without an entry takes the next entry from
   the cycle after its header is found in the head buffer. A path
   address whose output is enabled fills the entry in that cycle from
   the header, and any other address is looked up. The search runs on
   the registers of the cycle before, and a VC waits a cycle after such
   a start for the next. Either start decrements the count.
4. Every entry is removed when its route is applied.

The returned field decides the target port, deletion or discard. A
deleted header and the words of a discarded packet are removed at one
word per cycle and free their credit. An unroutable packet is counted
once, when its lookup result arrives.

After a backlog the headers counted in ``unqueued`` take entries once
every older packet of their VC has a route and the header is in the head
buffer (rule 3). A path header of an enabled output is then routed early
enough for its packet to continue behind its predecessor by rule 2,
whatever its length. A logical header's lookup is not always early
enough for a packet to continue behind its predecessor by rule 2, so the
VC runs below full rate (interface specification, section 3.3). A header
that reaches the VC's head without a lookup, because the table slot was
taken, is looked up there. The count returns to zero only when the
source pauses, because the lane controller refills the VC as fast as it
drains. The lookups behind the head packet start last among the port's
lookups, so a lone path header of the other VC keeps its latency, while
a lone logical header of the other VC waits for the table slot when such
a lookup holds it.

3.2 Requests and grants
-----------------------

An input channel is ready when its packet has a route, it has at least
one word in the head buffer that is not yet granted, and the status
vector shows its output VC as usable by it:
scheduled in the current slot, holding credit, enabled, and free or
locked to this channel. A channel is waiting when its next word is a
first word and its output VC is open (scheduled, holding credit and
enabled) but locked to another input. The status vector is one cycle
old.

Each input port requests one output at a time, its target, and names at
most one more output for the next header of one VC (below). The target is
chosen by round robin among the outputs for which the port has a ready or
a waiting channel. A target with a ready channel is kept while that
channel stays ready, for at most 16 cycles in which another output has a
ready or a waiting channel, grants or not, so a first word that waits
behind another input's lock is requested and claims its output VC. A channel also stops holding the target
in the cycle in which a grant arrives that commits no slot, when the
request that the arbiter sees in its next slot holds no further word of
the channel, or holds its next word and that word is its last one in
the head buffer or ends the packet (the input knows it from its own
request, as for a commitment below). A channel that its lane feeds
slower than every second slot therefore does not hold an output while
another output has ready words of the port's other VC.
The port can then move to another output's ready channel without an
idle slot. If the old target does not grant the word in that slot, the
channel is requested there again later. A target with only a waiting
channel is
kept only while no output has a ready channel. A route that arrives for a
VC with no packet in progress (a head lookup, or a VC waiting at its
header for its oldest entry) is requested alone in the cycle it arrives
when its output VC is usable, and then takes the target from any other
output, so a lone header keeps the latency of section 3.3 beside the
other VC's packet. For the same reason a packet whose route came that
way and whose first word arrives after its route (a deleted header's
data word, say) takes the target from any other output, unless that
target is itself held by such a packet, as soon as its first word is
ready. Once the last word of a channel's packet is granted, the channel
keeps the target only if it has already requested the header of its next
packet (below), or if its next packet continues on the same output with
two words to send while no channel of the port for another output has
two (a full channel). Otherwise the port chooses its target again at the
packet end.
From that cycle the channel is ready with its next packet, on the output
that the packet's route queue entry names (rule 2 of section 3.1), past
its header when the header is deleted. The new target is requested in
the cycle in which the old one is dropped. A grant of the old target
reaches the input at most three cycles after that cycle and a grant of
the new target at least four cycles after it, so an input never receives
two grants in one cycle. A VC keeps one target for its whole packet, so a
header is never granted by two outputs. In the final revision a VC with
a group route can move to another member while no word of its packet is
granted, and it is then held out of the request for 3 cycles (Section
3.5).

A request that holds one VC alone, whose word 0 ends its packet, also
names the output of the next packet of that VC (the next-header request)
when that packet's header is in the head buffer, its route queue entry
is filled, routable, not a group and names another enabled output, and
no word of the VC is granted ahead by commitment. That output may grant
the header only two or three cycles after another output has granted
the same input channel, which is then the grant of word 0, and never
sends word 0. Each arbiter registers the grants of the other seven
outputs for this. So a one-word packet whose grant commits no slot is
followed on another output two cycles later, without waiting for the
input to learn of the grant. Because the request holds no other VC, the
old target grants this input nothing else in those cycles, so an input
still receives at most one grant a cycle, and the header is never
granted ahead of the word before it.

The request names the target and, for each VC bound there, its next two
words that are not yet granted (word 0 and word 1): whether each can be
sent, whether each ends its packet, and whether each is the first word of
its packet. It also tells whether the word after word 1 is held and ends
the packet (the tail bit). Word 1 lies beyond the end of the current
packet only when it is the header of the next packet, whose route queue
entry is filled, routable and names the same output and does not delete
the header (a one-word packet's header is never deleted), and
the port has no full or waiting channel for another output in that
cycle. Word 1 is a first word exactly when word 0 ends its packet. A
channel that has requested such a header stays ready when the grant of
its end word arrives, so the port keeps the target for that header,
unless the header is the word offered in the arbiter's next slot
(above).

The arbiter sees its own grants of the last three cycles only after they
reach the request. Since a grant closes the next slot, at most one of
them is not yet seen. With ``g`` = 1 for a channel that had a grant two
or three cycles ago and ``g`` = 0 otherwise, the arbiter may grant word
``g`` of the channel's request when that word can be sent. A locked output
VC takes its owner's word ``g``, and a free one a word ``g`` that is a
first word. So a grant never names a word that is not in the head buffer,
and a header can follow an end word in the next grant slot of an output.
A disabled output gives no data grant, except a committed one (below).

A grant commits the output's next grant slot, two cycles later, to the
channel's next word when the output is enabled, the output VC holds at
least two credits, and the granted word is the first word of a packet
that it does not end, or the word after it is held and ends the packet
(word 1 of the request, or the tail bit when ``g`` = 1). A committed
grant commits again only in the second case, so the end word of a
three-word packet is committed with its second word. The committed word
is therefore always a word of the same packet, never a first word. In
that slot the output grants the channel's word ``g``, which is 1 after a
grant of the output's own choice and 0 after a committed grant, ahead of a broadcast, an error end and every other VC, whatever the
schedule and the enable, provided that slot's request, the input's
request of two cycles before, holds it. Otherwise the commitment lapses
and the slot is arbitrated as usual. The grant carries the commitment
back to the input (``gnt_commit``), which checks the same condition in
its own request history (word 1 of its request, or word 0 when the
grant was itself committed, since that request already skips the
committed word) and so knows two cycles ahead which word will be
granted in that slot and whether it ends the packet. From then on the
input counts that word as granted, and when it ends the packet, the
channel's packet has ended for the target choice and its next packet can
be requested at once on another output. The arbiter takes a committed
grant as already seen in the request, so it does not shift ``g`` for it.
So a two-word packet needs its second word at the input only two cycles
after its first is granted, a packet that changes output follows its
predecessor without a gap, and an output disabled between the two grants
still sends the committed word, which owes no error end when it ends the
packet.

A first word of another input port that reaches a locked output VC claims
it. When several do, the claim goes to the first of them in round-robin
order after the port that took the VC last. While the claim stands, the
output VC grants no first word but the claimer's, which also keeps the
holder from taking its next header at the end of its packet. The claim
ends when a first word is granted on the output VC or when the output is
disabled. So once a waiting first word has reached the arbiter, the
holding channel starts no further packet on that output VC ahead of it,
and claimers take the output VC one packet each, in turn. The testbench
can check the bound at the ports. An input has one packet waiting for an
output VC that another input channel holds, it has nothing else to send,
and no third input sends to that output VC. Then no packet of the other
input whose first word leaves that output VC more than 16 cycles after
the waiting header's ``rx_valid`` cycle is sent there ahead of the
waiting packet.

3.3 Pipeline of a header
------------------------

Table 2 gives the cycles of a path-addressed or uncontended header. Every
transport stage crosses at most 3.6 mm and is registered at its
destination.

.. list-table:: Table 2. Header pipeline
   :header-rows: 1

   * - Cycle
     - Stage
     - Place
   * - 0
     - header word at the rx pins
     - port gap
   * - 1
     - rx register, VC and address decoded, word to the head buffer
     - input port
   * - 2
     - lookup register, lookup crosses to the table and is captured by the
       SRAM
     - input port, table
   * - 3
     - table read, row registered at the macro
     - table
   * - 4
     - field selected, crosses back, target (final revision: group
       member) chosen, request registered
     - input port
   * - 5
     - request crosses, registered at the arbiter
     - channel
   * - 6
     - grant, debit and lock, grant registered
     - output
   * - 7
     - grant crosses back and is registered at the input
     - input port
   * - 8
     - head word read, crossbar launch register
     - input port
   * - 9
     - crossbar transport and output multiplexer, tx register
     - output
   * - 10
     - header word at the tx pins
     - port gap

The table serves one lookup a cycle by round robin over its four ports,
so a header waits up to 3 cycles for it (13 cycles in all). A register
access takes the table only when no port asks, or after it has waited 16
cycles, which adds at most one cycle to one header (14 in all). A lookup
of the port's other VC that holds the port's slot delays a lone header
by up to its own round trip, as in release 1.0.

Two-word packets at full rate bring a header to each input every 4
cycles. A port starts at most one table lookup every 3 cycles, and with
its four ports asking, the table's round robin serves each of them every
4 cycles, so the table answers one lookup every cycle. Headers that
repeat the kept address of their VC take no table cycle. When four
inputs send changing addresses at full rate the table is fully loaded,
and each register access then delays every later lookup of its ports by
one cycle until a table cycle goes unused. The deferred lookups and the
route queue absorb a few such cycles, and beyond that headers are looked
up at the head (section 3.1).

3.4 Output side
---------------

Each output arbiter registers the requests of all eight inputs, grants at
most one channel every second cycle, debits the credit and sets or clears
the lock in the same cycle, with no multicycle path. The claims of
section 3.2 mask first words in the request registers, so they add no
logic between those registers and the grant. Precedence, priority,
reservation and round robin are as the interface specification gives
them. The arbiter registers the schedule bit of each VC for the current
slot, and registers it again when the slot or the schedule changes.

Three cycles after a grant the output multiplexer takes the word from the
granted input's crossbar bus into the tx register. For a broadcast or an
error end, the arbiter grants its own slot and the multiplexer takes the
broadcast bus or the constant error-end word.

The SRAM read path binds timing. The macro's access time is 5.3 to 5.5 ns
at the slow corner, which leaves about 1.2 ns for the wire and setup of
the register that captures the data. That register is placed against the
macro's pin edge.

3.5 Adaptive group routing (final revision)
-------------------------------------------

This section applies to the final revision only. The rules seen at the
ports are those of the interface specification, section 4.6. The change
lies in ``in_port``, in the route result, the route state and the target
choice, and in one term of ``out_arbiter``. The tables and the crossbar
are those of the base revision.

In the final revision a claim (section 3.2) also ends when the claimer's
registered request no longer holds a first word for the output VC. A
group header that moved to another member would otherwise leave its claim
standing, and the output VC would take no other port's first word.

A group header that finds no usable member waits at an open member
(scheduled, holding credit, enabled) that another input holds, and its
first word enters the request there, so it claims that output VC as a
single-port header does. The bound of section 3.2 then holds at that
member. An input has one group packet waiting, every member of its group
is locked by another input, it has nothing else to send, and no third
input sends to the lowest open member's output VC. Then no packet of
another input whose first word leaves that member's output VC more than
16 cycles after the group header's ``rx_valid`` cycle is sent there ahead
of the group packet.

A member qualifies for VC ``v`` of the port when its usable bit for
``v`` is set. That is the status-vector bit of Section 3.2 (scheduled,
credit, enabled, free or locked by this port), registered in the port
and one cycle old. Every choice takes the lowest-numbered qualifying
member.

The first choice is made in cycle 4 of Table 2, from the returned field
and the usable bits of the result's VC, when the result is applied at
once (section 3.1). For a group field the port searches the mask ANDed
with those bits. When nothing qualifies it takes the lowest open member
of the mask as a placeholder, or the lowest enabled member when none is
open, and waits. A group route that waits in the route queue keeps the
group bit and mask in its entry. It never continues at an end word and
is never word 1 of a request. When it is applied at its packet start,
the VC loads the mask and takes its member from the registered usable
and open bits in the same order. A
qualifying member is requested in the same cycle as in the base
revision, so an uncontended header keeps the latency of Section 3.3. A
group whose mask holds no enabled port is unroutable and counted. Each
VC stores the group mask of its current packet (zero for a field without
``group`` and for a path address). The mask, the hold-off counter below
and the register of the granting output are cleared by ``rst_n``.

A group route is decided afresh for every packet. It is never taken from
a route kept from an earlier packet, and a group header is never counted
in a request before its member is chosen, so the only requests that name
it are those of its own member. The group mask of a VC is cleared when
the end word of its packet leaves, and word 1 of a request is not counted
while the head packet is a group packet with no word granted. A plain
header counted at the group's member could otherwise continue on another
member that granted the group header after a move.

Later choices use registers only. In every cycle a VC moves when all of
the following hold:

- its route is a group in the send state, and no word of its packet has
  been granted;
- its hold-off counter is zero and it receives no grant in this cycle;
- its current member does not qualify and another member does, or its
  current member is not open either and another member is open.

It then takes the lowest-numbered qualifying member, or the lowest open
one when none qualifies, and loads its hold-off counter with 2. The counter counts down to zero, and a grant to
the VC clears it. Table 2a gives the cycles of a move in cycle ``c``.

.. list-table:: Table 2a. Hold-off after a move in cycle c
   :header-rows: 1

   * - Cycle
     - Request registered at the end of the cycle
     - Grant of the old member
   * - c - 1
     - may name the VC at the old member
     - none yet
   * - c
     - VC left out, new member stored
     - a grant in this cycle stops the move
   * - c + 1
     - VC left out, counter 2
     - can arrive
   * - c + 2
     - VC left out, counter 1
     - can arrive
   * - c + 3
     - VC may be counted at the new member
     - last cycle in which it can arrive

The last request that can name the VC at the old member is registered at
the end of cycle ``c - 1``, and its grant reaches the port's grant
register in cycle ``c + 3`` at the latest (Section 3.2). A grant that
arrives in cycles ``c + 1`` to ``c + 3`` wins. The port registers the
output of every grant with the grant, and a VC whose first word is
granted takes that output as its route. The request registered in cycle
``c + 3`` already counts a grant of that cycle, so it marks no first word
at the new member. A free output VC grants only a first word and a
locked one only its owner, so the new member cannot grant the packet.
The assertion ``one_output`` checks in every run that every grant meets
a VC with a route, and that each later grant of a packet comes from the
output of its first grant. A grant that outlived its packet would
otherwise take the next packet's header to the wrong output. The
assertion ``one_grant`` stays.

A VC in its hold-off neither moves nor counts as ready or waiting. Out
of its hold-off, a group VC whose member is open but locked by another
input counts as waiting (section 3.2). A disabled member
has no usable bit, so a waiting VC leaves it like any member that does
not qualify. A waiting group VC is discarded without a count only when
every member of its mask is disabled, and never during its hold-off,
because a grant of the old member can still arrive then. Once a word is
granted the route is fixed and the base rules of Section 3.2 apply.

Two ports that take one free output VC in the same cycle are both
requested there. The arbiter grants one by its round robin. The other
sees the lock three cycles after the grant (arbiter state, status
register, port register) and moves if another member qualifies.

The added logic per VC is an 8-bit mask register, a 2-bit counter, the
qualify AND, a priority search and the move condition, a group bit and an
8-bit mask in each route queue entry, and per port a 3-bit register of
the granting output and the searches on the result path.
The table field gains one AND level ahead of the priority search and one
2:1 select after it on its way to the route and request registers. The
other inputs of these gates are registered in the port. This path needs
the placed timing of the final revision at the slow corner. A choice one
cycle later would make the worst uncontended header 15 cycles. If the
path does not close, the first choice keeps only the search over the
mask ANDed with the enables, which the unroutable test needs in any case,
and a placeholder that does not qualify is left by the move logic in a
later cycle. The uncontended header then keeps 14 cycles, and a header
whose lowest enabled member is busy waits one cycle and the hold-off
longer.

3.6 Adaptive choice per input (final revision)
----------------------------------------------

Each input port of the final revision has one register bit,
``IN_CTRL.adaptive`` (interface specification, sections 4.6 and 6.2), so
that one chip serves whether or not adaptive routing is approved. The bit
is part of the final revision's RTL, which ``eco/final_rtl.patch`` gives
together with the adaptive group routing of section 3.5. The base
revision has no ``IN_CTRL``.

The bit lies in the port's register node on ``clk`` and is set to 1 by
``rst_n``. It gates the port's group term, ``!path_valid[2] &&
lk_rsp_field[9]``, where the result of a lookup is formed in cycle 4 of
Table 2. With the bit at 0 no route of the port is a group, so the
result takes the lowest port of the mask, the route queue entry and the
VC's group mask hold no group, and the header waits and claims as a
single-port header under the bound of section 3.2. The kept route of a
repeated address still leaves out every group field, as in the base
revision, so a group header is looked up each time. The bit is read only
at the result, and a route decided before a write is kept (interface
specification, section 4.6).

4 Unit interfaces
=================

4.1 Conventions
---------------

Every unit runs on ``clk`` and ``rst_n`` (synchronized) unless stated.
Signals that cross between columns leave a register at the source and are
registered again at the destination. Buses of several ports are packed
with port 0 in the low bits.

4.2 Input port to table
-----------------------

.. list-table:: Table 3. Lookup interface, per port
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Function
   * - ``lk_valid``
     - 1
     - in_port register
     - lookup wanted; held until the reply
   * - ``lk_addr``
     - 8
     - in_port register
     - logical address (table row)
   * - ``lk_vc``
     - 3
     - in_port register
     - virtual network
   * - ``lk_rsp_valid``
     - 1
     - route_table register
     - reply, two cycles after the SRAM captured the lookup
   * - ``lk_rsp_field``
     - 10
     - route_table register
     - ``{group, delete, mask[7:0]}``
   * - ``lk_flush``
     - 1
     - route_table register
     - a row was written in the cycle before; one per table, to its four
       ports

The table takes a lookup in the cycle it arrives, and ignores that port's
``lk_valid`` for the next two cycles. The port updates ``lk_*`` at the end
of the cycle in which ``lk_rsp_valid`` is high.

4.3 Input port to output arbiter
--------------------------------

.. list-table:: Table 4. Request, grant and status
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Function
   * - ``req_valid``
     - 1
     - in_port register
     - a request to ``req_target``
   * - ``req_target``
     - 3
     - in_port register
     - output port
   * - ``req_count``
     - 2 per VC
     - in_port register
     - bit ``k``: word ``k`` can be sent (bit 1 only with bit 0)
   * - ``req_end``
     - 2 per VC
     - in_port register
     - bit ``k``: word ``k`` can be sent and ends its packet
   * - ``req_first``
     - 2 per VC
     - in_port register
     - bit ``k``: word ``k`` can be sent and is its packet's first word
   * - ``req_next_valid``
     - 1
     - in_port register
     - a next-header request to ``req_next_target``
   * - ``req_next_target``
     - 3
     - in_port register
     - output of the next header
   * - ``req_next_vc``
     - 3
     - in_port register
     - VC of the next header
   * - ``req_next_end``
     - 1
     - in_port register
     - the next header ends its packet
   * - ``req_next_tail``
     - 1
     - in_port register
     - the word after the next header is held and ends the packet
   * - ``gnt_valid``
     - 1
     - out_arbiter register
     - a grant
   * - ``gnt_port``
     - 3
     - out_arbiter register
     - granted input port
   * - ``gnt_vc``
     - 3
     - out_arbiter register
     - granted VC
   * - ``st_credit``
     - 1 per VC
     - out_arbiter register
     - output VC holds at least one credit
   * - ``st_sched``
     - 1 per VC
     - out_arbiter register
     - output VC is scheduled in the current slot
   * - ``st_locked``
     - 1 per VC
     - out_arbiter register
     - output VC is locked
   * - ``st_owner``
     - 3 per VC
     - out_arbiter register
     - input port that holds the lock
   * - ``st_enable``
     - 1
     - out_arbiter register
     - output enabled

Every arbiter also receives ``gnt_valid``, ``gnt_port`` and ``gnt_vc``
of the other seven outputs, registered on arrival, for the next-header
requests. An input port reduces the status of each output VC on arrival to one
usable bit (credit, scheduled, enabled, and free or locked by this port,
since the output VC keeps its VC number) and keeps ``st_enable`` apart for
the discard of cut packets.

4.4 Crossbar
------------

Each input drives ``xb_valid``, ``xb_data[35:0]`` and ``xb_vc[2:0]`` from
its crossbar launch register. An input registers a grant one cycle after
the arbiter's grant register and writes its launch register in the cycle
after that, so ``xb_*`` are valid in the third cycle after the arbiter's
grant register. The output that gave the grant takes the word into its tx
register in that cycle. The broadcast unit drives ``bc_data[35:0]`` and
``bc_seq`` (see 4.5) to every output.

4.5 Broadcast
-------------

Each input offers its oldest complete frame on ``bf_valid`` and
``bf_data[71:0]`` (first word in the low half) and removes it on
``bf_pop``. The broadcast unit takes one frame at a time. For each word it
sets ``bc_req`` of every enabled output except the source, drives the word
on ``bc_data``, toggles ``bc_seq``, and holds all three until every such
output has answered with ``bc_ack`` (a one-cycle pulse). An arbiter serves
a word when ``bc_req`` is high and ``bc_seq`` differs from the last
sequence it served or saw with ``bc_req`` low, and answers in the cycle in
which it gives the word its grant slot. ``bc_data`` stays stable for at
least two cycles after the last ``bc_ack``, and the output port registers
it every cycle. The target set of a frame is fixed when the frame is
taken, so an arbiter also serves broadcast words while its output is
disabled. When several VCs of one output owe an error end, the
lowest-numbered VC sends first.

4.6 Register chain
------------------

``cfg_bridge`` starts each register access on a chain of ``cfg_node``
instances in the core clock domain, one per unit with registers, each
hop registered. The chain signals are ``cc_valid``, ``cc_write``,
``cc_done``, ``cc_addr[15:0]`` and ``cc_data[31:0]``. A node
whose address range holds the address and sees ``cc_done`` low takes the
access off the chain, performs it on its unit through ``reg_req``,
``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack`` and ``reg_rdata``,
and puts the reply back on the chain with ``cc_done`` high. Every other
node passes the chain on. Only one access is on the chain at a time. An
access that comes back with ``cc_done`` low is answered with status 1.

A table row write is performed by both table nodes. Table A's node
performs it and passes the access on, and table B's node performs it and
replies.

5 Floorplan
===========

The outline is a rectangle about four times as long as tall, with the
north and south edges long. It was fixed at RTL freeze, where the
synthesized base netlist with scan flip-flops and the ten SRAMs reads
44% of the core. Table 5 gives it. Both revisions keep it. The route
queue of release 1.1 (section 3.1) and the spare cells of section 5.1
took the scan netlist to 49.0% of the core in the base revision and
51.3% in the final revision, and the mends of release 1.3 take it to
53.0% in the base revision (run r34) and 55.4% in the final revision
(run r36). The clock tree, hold buffers and repairs add about 3 points
to these. The floorplan check accepts 42% to 57% on the scan netlist
and the spare cells, for either revision, which leaves about 1.5 points
above the final revision.

.. list-table:: Table 5. Outline
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - die
     - 4,229.76
     - 1,054.62
   * - core
     - 4,209.60
     - 1,031.94

Two SRAM strips lie flush with the north and
south core edges. The north strip holds, west to east, the SRAMs of ports
0 and 1, table A, and ports 2 and 3, placed R0 so that their pins on the
bottom edge face the rows. The south strip holds ports 4, 5, table B, 6
and 7, mirrored (MX). The gaps between macros carry each port's pins
beside its own SRAM. Nothing but Metal5 crosses a strip.

Each SRAM input, and each gate that an SRAM output drives, has an
antenna diode of its own in the rows beside the pin, placed after the
repairs at global routing (``flow/macro_diodes.tcl``). The SRAMs'
abstracts leave out most of the metal inside the macro and the layer
that joins an output's driver, so ``check_antennas`` cannot judge these
nets. The GDS is checked with the kit's antenna rules, counting a diode
or driver on a layer only where the metal up to that layer joins it
(``make antenna-gds``).

Between the strips, port ``n`` and port ``n+4`` share a column. North
ports' logic fills the north half and south ports' logic the south half.
The crossbar buses, the broadcast bus and the request and grant lines run
east to west in the middle of the rows. Each output's multiplexer and
arbiter sit at its own column next to its pins. The clock, reset, ring and
scan pins are on the west edge.

5.1 Spare cells
---------------

Groups of spare gates and flip-flops are placed over the rows between
the SRAM strips, so that a functional fix found late can be made in the
metal layers alone. They are added after global placement and legalized
with the other cells. Table 5a gives the content of one group, with the
count of each cell in the synthesized base netlist.

.. list-table:: Table 5a. Spare cell group
   :header-rows: 1

   * - Cell
     - Per group
     - In 84 groups
     - In the synthesized base netlist
   * - ``sg13g2_inv_1``
     - 2
     - 168
     - 7,130
   * - ``sg13g2_nand2_1``
     - 2
     - 168
     - 7,763
   * - ``sg13g2_nor2_1``
     - 2
     - 168
     - 6,269
   * - ``sg13g2_o21ai_1``
     - 2
     - 168
     - 7,807
   * - ``sg13g2_a21oi_1``
     - 2
     - 168
     - 5,515
   * - ``sg13g2_xnor2_1``
     - 1
     - 84
     - 2,867
   * - ``sg13g2_mux2_1``
     - 1
     - 84
     - 864
   * - ``sg13g2_buf_4``
     - 1
     - 84
     - none, buffers come from repair
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 168
     - 12,402 as ``sg13g2_dfrbpq_1``, scan cells from the floorplan on
   * - ``sg13g2_tielo``
     - 4
     - 336
     - 1,194
   * - ``sg13g2_tiehi``
     - 1
     - 84
     - 1,071

The five gates held twice are the five most common cells of the
synthesized base netlist, 70% of its logic cells. A typical late fix
changes a condition, such as a term of an enable or a request, which
takes one or two AND-OR stages and an inverter. A compare of a field
adds an XNOR, and a new state bit adds a flip-flop with a multiplexer
that holds it. One group holds about two such fixes. The netlist has one
flip-flop to four logic cells, and a group has fewer because a fix is
mostly logic. At the slow corner a ``_1`` gate that drives 200 um of
wire (about 0.04 pF) is about 0.25 ns slower than with a local load, and
an ``sg13g2_buf_4`` about 0.05 ns, so each group holds one for a fix on a
path with less slack.

Every spare input is tied low by an ``sg13g2_tielo`` and the flip-flops'
``RESET_B`` high by an ``sg13g2_tiehi``, with at most 8 loads on a tie
for the Liberty fanout limit. Outputs are left open. The gates and ties
are dont_touch, so that no repair sizes, buffers or removes them. The
flip-flops are not, because the tree builder stops on a dont_touch sink
(ODB-0370) and scan stitching must connect them.

The groups stand on a grid of 21 columns by 4 tiers, given in Table 5b,
so that every row position lies within 100 um in x and 97 um in y of a
group. The 84 groups add 1,680 cells and 24,081 um2, which is 1.9% of
the scan netlist's cell area. In the base revision they take the
utilization from 45.9% to 46.4%.

.. list-table:: Table 5b. Spare group grid
   :header-rows: 1

   * - Item
     - Value
   * - columns
     - 21, centres at x = 110.31 + 200.46 n um (n = 0 to 20)
   * - tiers
     - 4, centres at y = 236.72, 430.45, 624.17 and 817.90 um
   * - group number
     - 4 x column + tier, 00 to 83, from the west end and the south tier
   * - cell names
     - ``spare_<group>_<cell>_<n>``, such as ``spare_37_nand2_1``
   * - tie nets
     - ``spare_<group>_low_<n>`` and ``spare_<group>_high_0``

Each spare flip-flop is a scan flip-flop, stitched into the chains by
location like every other flip-flop, and clocked from the tree. A
flip-flop taken by a fix is then already on a chain with its scan enable
and on a balanced clock leaf, so the fix changes neither the chains nor
the tree. The floorplan check admits no plain flip-flop, and the scan
shift simulation passes through the spares. Group 02 lies in the ring
clock's box, so its flip-flops are clocked by ``ring_clk`` and sit on
chain 0.

The flow lists every spare with its master, location and clock in
``build/<revision>/reports/4_place_spares.rpt``, ``5_cts_spares.rpt``
and ``6_final_spares.rpt``. It stops a stage in which a spare gate or
tie is missing, resized or connected to other logic, or a spare
flip-flop has lost its clock, its ties or its scan cell. A spare
flip-flop may be resized by timing repair on its shift path.

Every spare is unused in the layouts of both revisions. A metal-only
change (section 7) lists the spares that it takes in the database
property ``spare_used`` and clears dont_touch on them alone. The spare
checks count those as used and check every other spare as before. The
example of section 7, ``IN_CTRL.adaptive`` of section 3.6 with its
decode, read term and gate, takes 14 spares in each input port, 112 in
all.

6 Clocks, resets and test
=========================

``clk`` enters at mid-height on the west edge and runs on one repeated
wire to the centre of the core, then through a balanced tree of equal
branches to eight taps on the centre line, so both ends of the block see
the same insertion delay. ``ring_clk`` drives a local tree at the west
end, where its flip-flops are placed in a box beside the ring pins. The
tree is built by the flow, not by the tree builder: a root buffer drives
one buffer per column of the box, and each of these drives leaves of at
most 8 flip-flops.

Each SRAM and the flip-flops that capture its read data hang on a local
clock buffer placed off the SRAM's clock pin. The read registers are
clocked through the leaf buffers of a small tree below it, while the
clock pin stays on the local buffer's own net. The SRAM is therefore
clocked 0.31 to 0.41 ns ahead of the mean of its read registers at the
slow corner, and 0.06 to 0.16 ns ahead at the fast corner (0.16 and 0.06
ns for table B, whose 18 read registers need a shallower tree). This is
kept in place of a clock pin on the middle leaf, because the early edge
gives the SRAM inputs the hold margin that their long hold time needs
(0.92 ns at the slow corner), and the read path has time to spare. Table
6 gives the worst slacks over the ten SRAMs in run r05, read from its
routed database with the sign-off parasitics.

.. list-table:: Table 6. SRAM path slacks, run r05 (ns)
   :header-rows: 1

   * - Path
     - Slow, setup
     - Slow, hold
     - Fast, setup
     - Fast, hold
   * - read data to read registers
     - 1.276
     - 4.558
     - 4.858
     - 1.625
   * - address
     - 0.777
     - 0.410
     - 4.650
     - 0.123
   * - write data, bit mask and controls
     - 1.026
     - 0.330
     - 4.672
     - 0.097

On the middle leaf, the clock pin would move later by about its lead
above. The read slack would fall to about 0.98 ns and the input setup
slacks would rise by as much, but the worst input hold slack would fall
to about -0.08 ns at the slow corner and -0.02 ns at the fast corner,
which hold repair would have to buy back with buffers on the SRAM inputs.

The two clocks are asynchronous. The only signals that cross are the
request and acknowledge of ``cfg_bridge``, each through ``sync_2ff``, and
the request and reply fields that they qualify, which are held stable
while they cross.

Each reset passes through ``reset_sync`` in its own domain. The core
instance sets ``SYNC_ASSERT``, so ``rst_n`` reaches only the D input of its
first flip-flop and the core-clock domain enters reset as well as leaves it
on a ``clk`` edge. The registers that drive the table SRAMs' enables,
address and write data (``access_pending``, the ``cfg_node`` output
registers and ``stage_low``) therefore change only after clock edges, and
a row write in the cycle of the reset is done whole or not at all. With an
asynchronous assertion they could change inside the SRAM's setup or hold
window, close to 1 ns at the slow corner, and write another row. The ring
reset keeps its asynchronous assertion, since its domain holds no SRAM.

A core reset clears the core side of ``cfg_bridge`` but not its ring
side, whose request stays up, so the core side launches the same access
again after the reset. The registers that a repeated write combines with
have no reset, so the repeat gives the first result. These are
``stage_low`` in each table copy and ``inject_low`` and ``inject_high`` in
each input port, while ``inject_arm`` is still cleared. The bridge's reply
registers and the ring node's request fields have no reset either, so that
the side that samples them across the clocks never sees them change.

In test mode both synchronizers are bypassed, so the reset pins clear
the registers directly, and every clock gate is open. Explicit clock gates (``clock_gate``
around the kit's gate with a test enable) cover the configuration
register banks and the head buffers. Every flip-flop is a scan flip-flop, the
spares of section 5.1 included, stitched by location into eight chains,
one for the ring domain and seven for the core domain. The seven
core-clock chains are balanced within one flip-flop, about 1,780 each in
the base revision, and the ring-clock chain holds the ring domain's
flip-flops. The first target of about 1,000
flip-flops a chain came from the first size estimate and does not fit
eight scan ports at the corrected size.

7 Metal-only changes
====================

A functional fix found after a revision's layout is finished can be made
in the metal and via layers alone, on the spare cells of section 5.1.
The cells, their places, the pins, their order and the outline then stay
those of the finished layout, so the chip needs new metal and via masks
only. Such a change is a stage of its own on the revision's finished
database. It never places or sizes a cell.

The change ``final_m1`` of release 1.2, which made ``IN_CTRL.adaptive``
in this way on the final revision's layout of release 1.1, is kept in
``eco/final_m1/`` as the example. Its scripts, patches and sign-off
additions run at commit 68ac4a8 from their places at that commit
(``flow/``, ``eco/`` and ``signoff/``), with ``make signoff-one
REVISION=final_m1``, which builds its start, the final revision's layout
at that commit, first. They are not part of the build. The method is as
follows.

1. The cells of the start are compared with a stored digest
   (``final_m1_start.sha256``, written by ``layout_digest.tcl``), which
   covers every cell's name, master, location, orientation and status,
   with the die and core boxes. The stage stops on a difference.
2. The change is given as a connections list
   (``final_m1_connections.txt``). It names the existing pins that move
   to new nets, and each new cell by its master and the nets of its
   pins. The stage checks that the named pins carry the expected nets,
   connects each cell on the nearest free spare of its master, and
   removes the wire of every net that gains or loses a pin.
3. A spare is taken only if none of the pins that the change needs lies
   under another net's Metal2 wire (``eco_m1_access.py``), because every
   other wire is held.
4. The changed nets are routed on Metal2 to Metal5 in a scratch database
   in which every other signal net is a special net that the router must
   keep clear of, and the new wires are copied back
   (``eco_m1_route.py``). A pass that leaves router violations is
   followed by one that reroutes every net in a violation, held nets
   included, for at most ten passes, and what is left is judged by
   sign-off's DRC. A router pass on the whole routed database in a new
   session routes every net again (runs r08, r09 and r12), so it must
   not be used.
5. The finish checks that the cell digest is still that of the start,
   that every changed net has a wire, and the spares (section 5.1), names
   the nets over an antenna ratio, which no diode may mend, and writes
   the final database, DEF, netlist and GDS.
6. The sign-off variant keeps ``base_layers``, ``pins``, ``pin_order``
   and ``outline`` frozen against the start, and its equivalence check
   compares the layout's netlist with the synthesis of the RTL with the
   change's patch.
