.. ----------------------------------------------------------------------
.. design_review.rst
.. Review findings of the plan and their cover
.. ----------------------------------------------------------------------

==========================================
rtr_core Design Review Findings
==========================================

1 Scope
=======

The plan was read against the customer's requirements by working
concrete cases step by step through the data path, the limits, the resets
and mode changes, and the budgets. Each finding below came with a failing
case, and the plan was changed as the table states before the RTL was
written. A second reading of the plan added findings S1 to S6.

Tests are named after the testbench runs (``test=NAME``). A run of the
physical flow is named after its stage.

2 Findings
==========

Table 1 lists the findings of the first reading.

.. list-table:: Table 1. Findings of the first reading
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A header deleted at the output had already been granted and
       debited. Its credit never came back, and after 64 such packets the
       output VC stopped.
     - serious
     - Deletion happens on the input's read side before the word
       requests, so every granted word leaves and debits one credit.
     - ``test=deletion``, more deleted packets than the credit depth
   * - R2
     - At full rate a broadcast word took the tx slot of a data word that
       was granted four cycles before.
     - serious
     - The broadcast is a requester above every data channel, so the
       arbiter leaves the slot free and debits nothing.
     - ``test=broadcast``, broadcasts during full-rate traffic
   * - R3
     - An input kept its target while the VC bound there was empty
       mid-packet, and 64 words for an idle output waited behind it.
     - serious
     - An input targets only outputs for which it has a ready channel and
       keeps the target only while that channel is ready.
     - ``test=two_vc``, one source paused
   * - R4
     - Four headers of one group and a register access waited up to four
       cycles for the table, giving 15 or 16 cycles of header latency.
     - serious
     - Lookups leave from a register one cycle after the rx register, the
       fixed path is 10 cycles, ports take the table by round robin (3
       cycles of wait at most), and register accesses yield to ports for
       up to 16 cycles.
     - ``test=latency``, four ports of a group in one cycle
   * - R5
     - In the final revision a header that lost a race for one group
       member waited for a whole packet while another member was free.
     - serious
     - The loser keeps the group mask and chooses again from the status
       vector in every cycle.
     - ``test=deletion`` of the final revision, two inputs racing for one
       member of a group
   * - R6
     - A core reset in mid-packet shrank the lane controller's credit for
       good, and a word arriving in the first cycle after reset was taken
       as a header.
     - serious
     - ``p<n>_ready`` is low in reset. The lane controller starts from
       full credit when it rises, and the core's downstream counters
       start at zero.
     - ``test=resets``, reset in mid-traffic and an access in the first
       cycle after it
   * - R7
     - A packet with no route, or one whose output was disabled, filled
       its VC and stopped it.
     - serious
     - Unroutable packets are read, freed and counted at the input.
       Disabling an output releases its locks, and the holding channels
       discard the rest of their packets.
     - ``test=errors``, bad addresses and an output disabled mid-packet
   * - R8
     - A clock trunk fed from the west end put the end ports 0.6 to
       0.8 ns from the mean, against a 500 ps bound.
     - serious
     - ``clk`` runs on one repeated wire to the core centre, then a
       balanced tree of equal branches feeds eight taps.
     - clock tree stage, port skew at both corners (not run yet)
   * - R9
     - At more than four VCs a VC holds fewer words than a frame, and a
       word for a VC at or above ``NUM_VC`` wrote into another VC.
     - moderate
     - Credits are per word, so small VCs still work. Out-of-range words
       are dropped and counted.
     - ``test=errors``, out-of-range VC
   * - R10
     - A leaf net with the SRAM clock pin and 48 to 64 read registers broke
       the fanout limit of 8.
     - moderate
     - A local clock buffer per SRAM drives the leaf buffers of its read
       registers.
     - clock tree stage, fanout and skew (not run yet)
   * - R11
     - Utilization was not defined against growth from the tree and
       repairs.
     - moderate
     - Utilization is defined on the synthesized scan netlist plus
       macros, and the routed figures expected are stated.
     - floorplan check, utilization
   * - R12
     - The shared slot register's long crossing and a 64-to-1 schedule
       select sat in front of the one-cycle arbiter.
     - moderate
     - Each arbiter registers its current slot's schedule bits when the
       slot changes, so a new slot takes effect a cycle later.
     - placed timing of the arbiter at the slow corner

Table 2 lists the findings of the second reading.

.. list-table:: Table 2. Findings of the second reading
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Routes and packet ends of queued packets were only in the SRAM. An
       arbiter saw a locked, non-empty VC and granted the next packet's
       header to the same output.
     - serious
     - Each VC reads ahead into a 4-word head buffer. Route lookups and
       packet ends come from it, and requests never count words beyond
       the current packet's end.
     - ``test=workload`` and ``test=latency`` with one-word packets
   * - S2
     - After a core reset alone the downstream credit counters restart at
       zero, and a lane controller that frees nothing sends no pulse, so
       no data word is ever sent again.
     - serious
     - The lane controller sends no credit while ``p<n>_ready`` is low,
       and sends one pulse per free downstream word when it rises.
     - ``test=resets``
   * - S3
     - An input kept a target whose VC was not scheduled in the current
       slot, while another VC waited for an idle output.
     - serious
     - The status vector carries the schedule bit, and a target that has
       not granted for 16 cycles is dropped when another output is ready.
     - ``test=qos``, ``test=two_vc``
   * - S4
     - A header request withdrawn from one output was still granted by it
       while a new request went to another, so two outputs locked to one
       packet.
     - serious
     - In the base revision a VC keeps one target for its whole packet,
       so a header is requested at one output only. A new target is
       requested when the old one is dropped, and the old target's grant
       returns at least one cycle before the new one's can. The assertion
       ``one_grant`` checks in every run that an input never receives two
       grants in one cycle. The final revision's group routes choose again
       in every cycle, so the adaptive change must keep a VC out of any new
       request for 3 cycles after it leaves a target.
     - assertion ``one_grant`` in every run; for the final revision,
       assertion ``one_output`` in every run and ``test=deletion``, a group
       header that loses its output VC's last credit to another input and
       moves while the old grant can still arrive
   * - S5
     - Disabling an output in mid-packet cut a packet without an end, and
       the next packet on that VC joined it at the far end.
     - serious
     - Each output VC whose packet was cut sends an error end word before
       it takes another first word.
     - ``test=errors``
   * - S6
     - Two-word packets that change output every packet were granted two
       and three cycles apart, not every second cycle, because a new
       target's request waited for the last grant to return.
     - moderate
     - A channel whose last word is granted stops counting as ready in
       the same cycle, and the next target is requested at once. The
       rotating workload then carries 4,000 words per 1,000 cycles.
     - ``test=workload``, ``FIGURE words_per_kcycle_rotating``

Table 3 lists what the runs of the design found beyond the reviews.

.. list-table:: Table 3. Findings of the runs
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Two-word packets on one VC that keep their output are carried at
       1,605 words per 1,000 cycles instead of 4,000, because a VC looks
       up the route of its next packet only after the last word of the
       current one has left the head buffer.
     - serious
     - Each VC keeps the address byte with the route of its current
       packet, and a next packet with the same address continues on that
       route without a lookup. The request carries two words per VC with
       an end and a first mark for each, so word 1 can be the next
       packet's header, and the arbiter takes word 1 when one of its
       grants to the channel is not yet in the request. A header then
       follows an end word in the next grant slot. Packets that change
       address still look up at the head. Two other designs were run and
       not kept. A second route per VC alone reached 2,667 for about
       1,800 more cells. An 8-word head buffer scanned into a 4-entry
       route queue per VC reached 4,000 for any address, but synthesized
       to 69,820 cells, past the ceiling of 65,000, and with the 4-word
       head buffer the same scan reached 2,667. Table 4 lists the review
       of the change.
     - ``test=workload``, ``FIGURE words_per_kcycle_short``

3 Review of the short-packet change
===================================

The change for W1 was read as a proposal before the RTL was written.
Table 4 lists the findings and what was changed. Finding A3, which joins
this change to the adaptive change of the final revision, is listed in
Table 5.

.. list-table:: Table 4. Findings of the short-packet change
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W2
     - A port streams two-word packets on VC 0 to output A while VC 1
       holds a packet for output B. When the request counted the next
       header on VC 0 and the port then moved to B, A granted the header
       and its VC stayed locked behind it for the length of VC 1's
       packet. When VC 0 instead stayed ready across the packet end, the
       port never left A and VC 1 waited as long as VC 0 had packets.
     - serious
     - Word 1 may be the next packet's header only when the port has no
       ready or waiting channel for another output in that cycle. A VC
       that has requested such a header stays ready when the grant of
       its end word arrives, so the port keeps the target for the header,
       and otherwise drops out for that cycle and the round robin moves
       on.
     - ``test=two_vc``, a port that streams two-word packets on VC 0
       while its VC 1 holds a packet for another output, against bounds
       on the VC 1 packet's wait and on gaps inside the stream's packets
       (``stream_beside_other_vc``, ``FIGURE other_vc_wait_cycles`` and
       ``FIGURE other_vc_release_cycles``)
   * - W3
     - The first fairness rule made a port whose channel had waited 64
       cycles request only waiting outputs. Two inputs that each held an
       output VC the other waited for then stopped requesting their own
       locked channels, and neither lock was ever released.
     - serious
     - The rule was dropped. A first word of another port that reaches a
       locked output VC claims it in the arbiter, and while the claim
       stands the VC grants no other port's first word, which also stops
       the holder's next header. Waiting outputs take part in the input's
       target round robin and are left as soon as any output has a ready
       channel, so a port always returns to its locked channels.
     - ``test=workload``, one input streaming two-word packets to an
       output VC while another input's header waits for it, against the
       bound of the design specification, section 3.2
       (``claimed_streams``, ``FIGURE claim_wait_cycles``), the same with
       the waiting input streaming on its other VC (``busy_claimers``),
       and two inputs that each wait for the other's output VC
       (``crossed_waits``). In the base revision the waiting input
       also leaves for a 40-word packet to another output while its claim
       stands and the holder's 16-word packet ends, over every output on
       both VCs (``standing_claims``) and over every holder input at
       output 0 in ``test=deletion`` (``standing_claim_holders``). The
       mutant that holds the claim mask open passes the first three. In
       the final revision, where a claim ends when the claimer leaves
       the request, a claimer must go ahead of a later waiter that the
       round robin would favour, for every holder on both VCs
       (``claim_before_round_robin`` in ``test=deletion``), which fails
       on that mutant.
   * - W4
     - The kept route also routed a header that repeated the previous
       address of an idle VC at once, so it left after 7 cycles against
       the 10 of the interface specification, section 4.5.
     - moderate
     - A kept route is used only by a header that follows the previous
       packet of its VC. A header at an idle VC is looked up, so the
       figures for lone headers are unchanged, and the interface
       specification, section 4.5, states that a following header is
       timed by the packet ahead of it.
     - ``test=latency``, ``FIGURE header_cycles``

4 Review of the final revision
==============================

Table 5 lists the findings of the review of the final revision's
adaptive group routing. Findings A1 to A3 were worked on the proposal,
and the specification was changed as the table states before the patch
was written. Finding A4 was found by the bench on the patch rebased onto
the short-packet change. The group cases of the final revision run in
``test=deletion``, after the deletion cases, since the bench has twelve
runs at most.

.. list-table:: Table 5. Findings of the review of the final revision
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Group {2, 5} on VC 0 with output 2 disabled and output 5's VC 0
       locked by another input. No member qualified, the placeholder was
       the plain lowest member 2, and the test on the chosen output's
       enable discarded and counted the packet while member 5 was about
       to free.
     - moderate
     - The placeholder is the lowest enabled member. A group is
       unroutable only when no member is enabled, and a waiting group
       header is discarded as cut only when every member is disabled.
     - ``test=deletion`` of the final revision, a group whose lowest
       member is disabled while its other member is locked
       (``group_low_member_out``), and a waiting group whose enabled
       members are disabled in turn (``group_disabled_member``)
   * - A2
     - Group {2, 5} with output 2 held by a one-word packet. The header
       took 5, and 2 was free two cycles later. The interface said that
       the input chooses the lowest qualifying member again in every
       cycle, which gives 2, while the design keeps 5.
     - moderate
     - The interface specification (section 4.6) states that a member is
       kept while it qualifies, that a move holds the packet back for at
       least 3 cycles, that disabled members never qualify, and that a
       change inside the status delay can be seen either way.
     - ``test=deletion`` of the final revision, a member that frees while
       headers of one input queue (``group_low_member_out``), and a header
       that loses the last credit of its member and moves while a grant
       of that member is on its way (``group_lost_credit``, 18 of 50
       rounds moved)
   * - A3
     - With the base change for short packets, a group field stored in a
       per-VC route memory routed the next packet with the same address
       to member 2 after 2 was disabled, with no member choice, so it was
       discarded while member 5 was free. A continued group header was
       counted at its member whatever the member's state.
     - serious
     - No route is kept for a group field, so a group route is decided
       afresh for every packet, and a group header enters no request
       before its member is chosen. The adaptive patch is built on the
       two-word request of the short-packet change, and the two are sized
       together.
     - ``test=deletion`` of the final revision, back-to-back two-word
       packets with one group address while member 2 is disabled and
       while it is locked (``group_low_member_out``)
   * - A4
     - Four inputs sent headers to a group of four free members within
       two cycles. A header that lost a member to another input in the
       same cycle had already claimed that member's output VC in the
       arbiter (design specification, section 3.2), and then moved to
       another member. The claim stayed, so the output VC took no first
       word of any other port. Three headers then waited at members
       claimed by each other's ports and were never sent.
     - serious
     - A claim also ends when the claimer's request no longer holds a
       first word for the output VC. The final revision's patch carries
       this change to ``out_arbiter``. A group header whose member does
       not qualify also stays out of the request, so it claims no output
       VC. The design specification, section 3.5, states this end.
     - ``test=deletion`` of the final revision, four inputs over four
       members (``group_same_cycle``), which failed without the change,
       and a group header that loses member 1 of members 1 and 3 to a
       path packet while member 3 is locked and must return to member 1
       (``group_held_member``)

5 Review of the route lookup at receive
=======================================

Release 1.0 carried two-word packets on one VC at full rate only when
every header repeated the address of the packet ahead of it. Headers that
alternated two addresses of one output ran at 1,605 words per 1,000
cycles, because a VC looked up its next route only when that header
reached the front of its head buffer. The change looks up each header as
it is received and keeps the routes of the waiting packets of a VC in a
route queue in packet order. In the final revision it also lets a group
header wait as a claimer. It was read as a proposal, with the design and
interface specifications and Tables 4 and 5, before its RTL was written.
Table 6 lists the findings and what was changed.

.. list-table:: Table 6. Findings of the review of the route lookup at receive
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Output 4 VC 0 has no credit for 200 cycles while input 0 streams
       two-word packets to it on VC 0 with alternating addresses. Packets
       0 to 3 take the four queue entries and packets 4 to 63 none. When
       credit returns, each entry freed went to the newest header, so
       packets 4 to 63 were looked up at the head and the VC never
       drained.
     - serious
     - Entries are taken in packet order. A header takes one only when
       no packet without an entry waits ahead of it on its VC, which a
       counter per VC tracks. Headers without an entry are looked up at
       the head. After a backlog a VC runs at the rate of release 1.0
       until its source pauses, and the design specification, section
       3.1, states this limit.
     - ``test=workload``, eight packets with eight addresses behind a
       locked output VC, more than a route queue holds, leaving in
       order after the lock ends (``queued_addresses``). The rate
       after a backlog is not a bench figure.
   * - L2
     - The reply that filled the entry of the next packet came while the
       VC was still sending the packet ahead, and no rule applied the
       entry afterwards. A deleted header looked up at the head also
       left its entry in the queue, which then misrouted a later packet.
     - serious
     - The rules are conditions of every cycle. A VC at a packet start
       applies its oldest entry when that entry is filled, looks up at
       the head only while it has no entry and a packet without one
       waits, and every entry is removed when its route is applied.
     - ``test=workload``, ``queued_addresses`` and the alternating and
       four-address cases, ``test=deletion``, deleted headers and
       unroutable packets among full-rate short packets
       (``deleted_among_short``), and the RTL assertions
       ``queue_oldest_result``, ``queue_oldest_continue`` and
       ``queue_pop_entry``
   * - L3
     - A table reply for one VC and a path address of the other VC left
       the delay line in the same cycle, and the port has one route
       result a cycle.
     - serious
     - Path and unused addresses take the port's lookup start in order
       with table lookups, as before, so one result at most arrives in a
       cycle. Queued routes are applied from registers, not through the
       result path.
     - ``test=deletion``, ``deleted_among_short``, which mixes path
       and logical addresses, and the RTL assertion ``one_result``
   * - L4
     - In the final revision a queue entry that kept only the member
       chosen at the reply continued the next packet on member 2 while
       member 5 was free, and discarded it when member 2 was disabled.
     - serious
     - A group entry keeps the group mask. It never continues at an end
       word and is never word 1 of a request, and its member is chosen
       at the packet start from the registered usable bits.
     - ``test=deletion`` of the final revision, back-to-back two-word
       packets with one group address while member 2 is disabled and
       while it is locked (``group_low_member_out``)
   * - L5
     - The final revision was not sized, and near 65,000 cells it would
       have passed the ceiling of release 1.0 and the floorplan check's
       48%.
     - serious
     - With entries in packet order the sequence numbers are dropped.
       Both revisions are sized from their synthesis before the layout
       runs.
     - synthesis of both revisions (runs/)
   * - L6
     - With all eight inputs at full rate and every header looked up,
       each table answers one lookup every cycle. A register access then
       takes a cycle that is never given back, and each further access
       adds one.
     - moderate
     - The kept address moves to the receive side, so a header that
       repeats the last looked-up address of its VC takes no table
       cycle. The design specification, section 3.3, states the cost of
       a register access at full table load.
     - ``test=workload``, four rotating addresses with two row writes
       and two row reads in the window (``FIGURE
       words_per_kcycle_row_writes``)
   * - L7
     - VC 1 of a port streams packets with a repeated address. Each of
       them would hold the port's lookup slot, and a lone header on VC 0
       left after 17 cycles.
     - moderate
     - As for L6, a repeated address takes no lookup.
     - ``test=latency``, ``FIGURE header_cycles``
   * - L8
     - A table write reached the table while a header that arrived before
       it still waited in the port's lookup queue, so the header took
       the new row.
     - moderate
     - The interface specification, section 2.4, states that a packet
       whose header arrives after the write's reply takes the new row
       and that any other packet may take either.
     - ``test=regs``, a row written while four packets received before
       the write wait on the link and later headers follow the reply
       (``row_write_in_flight``)
   * - L9
     - A group header that waited at member 1 moved to member 3 and then
       counted as waiting at 3 during its hold-off. Output 3 granted it
       after output 1 had already sent its header.
     - moderate
     - A VC in its hold-off counts neither as ready nor as waiting.
     - the RTL assertion ``one_output`` in every run of the final
       revision, with the moves of ``group_lost_credit`` and
       ``group_same_cycle`` in ``test=deletion``
   * - L10
     - Group {2, 5} with output 2 VC 0 out of credit and output 5 held by
       a stream. The placeholder 2 was not open, so the header never
       claimed 5.
     - moderate
     - The placeholder is the lowest open member when there is one, and
       a VC at a member that is neither usable nor open moves to an open
       one.
     - ``test=deletion`` of the final revision, a member without
       credit while the other is free (``group_without_credit``). No
       case holds member 5 by a stream while member 2 has no credit.

6 Review of IN_CTRL.adaptive as a metal-only change
===================================================

Release 1.2 gives each input port a register bit that turns adaptive
group routing off (``IN_CTRL.adaptive``, interface specification,
sections 4.6 and 6.2), made in the metal and via layers alone on the final
revision's finished layout with the spare cells of the design
specification, section 5.1. The proposal was read with the design and
interface specifications, the earlier tables, the final revision's
netlist, placement and spare list, and the slacks of run r21, before its
RTL was written. Findings M1 to M5 were found in the proposal itself,
and M6 to M9 by a reader who had no part in it. Table 7 lists them.

.. list-table:: Table 7. Findings of the review of IN_CTRL.adaptive
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The spare flip-flop nearest port 0's register logic lies in group
       02, inside the ring clock's box and clocked by ``ring_clk``. The
       bit would cross clocks without a synchronizer.
     - serious
     - Only spare flip-flops on ``clk`` are taken for core logic, and
       the ECO's spare report gives each used spare's clock.
     - the crossing and equivalence checks of ``rtr_core-final_m1``
   * - M2
     - The spare flip-flops reset to 0, so a bit with reset value 1
       wired straight to a flip-flop reads 0 after every core reset and
       turns adaptive routing off.
     - serious
     - The flip-flop holds the complement, and the read and the routing
       take it inverted, as synthesis maps a register that resets to 1.
     - ``test=regs`` of final_m1, reset value (``in_ctrl_reset``), and the
       equivalence check
   * - M3
     - A resynthesized cone adds cells and uses masters that no spare
       group holds, which the frozen base layers forbid.
     - serious
     - The RTL patch is the smallest structural change, mapped onto
       named spares by a connection list and proved by equivalence with
       the patched RTL's synthesis.
     - the equivalence check and the frozen check's base layers
   * - M4
     - The ECO's start, the final layout, is rebuilt rather than kept,
       and the layout stages took the caller's thread count (8 by
       default) while the release routed at 7, so a clean rebuild need
       not repeat the released layout. The revision's own check, scan
       and sign-off targets would also build a new layout.
     - serious
     - Each stage's thread count is pinned, the start's cell digest is
       checked against a recorded one, the start is a content-hashed
       input of the ECO stage, and the new revision's checks take the
       ECO's database.
     - the digest comparison of the ECO stage, shown in the run record
   * - M5
     - The used spares are dont_touch, and the spare checks stop a stage
       when a spare is connected to logic, so the ECO's finish would
       stop.
     - serious
     - The ECO clears dont_touch on the used spares alone and lists them
       in the database property ``spare_used``, which the spare checks
       read. Every other spare is still checked and counted.
     - the ECO stage's spare report
   * - M6
     - Synthesis repeated the term ``!path_valid[2] && group`` in an
       ``a221oi`` of ports 1, 3, 4 and 6 that feeds bit 2 of the route
       target. With the bit cleared, a header of port 4 to group {2, 5}
       with output 2 locked would still take bit 2 from the adaptive
       choice and be requested at output 5 or 6, if only the net
       ``result_group`` were gated.
     - serious
     - The term is gated on its early input. A spare NOR2 gives
       ``!path_valid[2] && adaptive`` to the ``a221oi``, and a spare
       inverter gives ``path_valid[2] || !adaptive`` to the
       ``result_group`` NOR2. The connection list names these pins, and
       the ECO checks that each carries its port's ``path_valid[2]``.
     - the equivalence check, and ``test=regs`` of final_m1 on every port with
       the lowest member locked and a member that differs in bit 2 free
       (``off_every_port``)
   * - M7
     - A 2:1 select after ``result_group`` adds 0.30 to 0.39 ns and a
       detour to the nearest free ``mux2`` on the table field's late
       path, whose worst slack through ``result_group`` was +0.521 ns
       (port 7, run r21, slow corner).
     - serious
     - The gate of M6 leaves the table field's path as it was and adds
       two gates on ``path_valid[2]``, which arrives early.
     - the run record's slack through each port's group gate before and
       after the change
   * - M8
     - The new flip-flop joins the port's register logic and its group
       gate beside the table, 0.9 to 1.35 mm apart. Driven from the
       flip-flop's Q, the long net comes near the 0.3 pF limit of
       ``sg13g2_sdfrbpq_1``.
     - moderate
     - The flip-flop and the register decode lie at the register logic,
       a spare ``buf_4`` drives the long net, and the decode reuses the
       existing NAND of address bits 0 and 1, whose bit 0 already
       carries 7 loads.
     - the sign-off slew, capacitance and fanout checks, and the ECO's
       list of new nets with their lengths
   * - M9
     - No diode can be added to a new net, and 2.6% of the nets of 0.8
       to 1.4 mm in run r21 carry one. The flow's antenna repair would
       add a diode and fail the frozen check.
     - moderate
     - The ECO runs no antenna repair. Its finish stops on a net over a
       ratio, which must then be routed with a layer change next to its
       gate.
     - the ECO's antenna check and the sign-off antenna check of
       ``rtr_core-final_m1``

7 Review of the release 1.3 mends
=================================

Release 1.3 changes four rules of the plan: an output commits its next
grant slot to the next word of a packet it has just served (design
specification, section 3.2, interface specification, section 4.2), a
next packet continues at its predecessor's end on whichever output its
route names and a lone packet takes its input's request from the other
VC (design specification, sections 3.1 and 3.2), path-addressed lookups
no longer wait for the port's table slot (section 3.1), and the core
reset is asserted on ``clk`` edges (interface specification, section
7.1). The changed sections of both specifications were read against the
requirements by a reader who had no part in the changes, who worked each
finding as a concrete case cycle by cycle. Table 8 lists the findings.
Findings R13-1 to R13-3 concern the documents' wording of rules that the
RTL already applied, and were fixed in the documents.

.. list-table:: Table 8. Findings of the review of the release 1.3 mends
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - As first written, a grant of any first word committed the next
       slot, so a stream of one-word packets would commit every slot of
       its output ahead of broadcasts, error ends and other VCs.
     - serious
     - Only the first word of a packet that it does not end commits, and
       a committed word is always of the same packet and never a first
       word. The RTL makes no commitment for a word that ends its packet.
     - ``test=qos`` (order checks with committed words exempt only as
       interface 4.2 allows), ``test=broadcast``
   * - R13-2
     - As first written, a committed grant could itself commit the next
       slot, and the slot's word index would then be off by one.
     - serious
     - A committed grant commits again only to an end word that
       follows it, and the input then checks word 0 of its request,
       which already skips the committed word (documents and assertion
       ``commit_single``).
     - ``test=workload`` and ``test=random`` with the assertion active
   * - R13-3
     - A grant made while the output is disabled could commit a word
       that the input has already discarded.
     - serious
     - Only an enabled output commits, and only commitments made before
       a disable survive it (interface 4.4).
     - ``test=errors``, ``disable_at_commit``
   * - R13-4
     - A path result meets a table reply that waited in the table in
       the same cycle, and one route would be lost.
     - serious
     - The reply takes the cycle, the path delay line holds one cycle,
       and no path lookup starts in it (design specification, section
       3.1). The path header then leaves after 11 cycles.
     - assertions ``one_result``, ``line_stands``; ``test=latency``,
       path header beside a loaded table
   * - R13-5
     - A path header waited behind a deferred table lookup of the other
       VC.
     - moderate
     - A path lookup may start ahead of the other VC's table lookups,
       in flight or deferred.
     - ``test=latency``, path header two cycles after a logical header
   * - R13-6
     - Rule 1 discarded a packet whose output was disabled since its
       lookup and rule 2 sent it, so a disable and re-enable gave two
       outcomes.
     - moderate
     - Both rules judge the output enable of the cycle in which the
       route is applied, and the documents say so.
     - ``test=errors``
   * - R13-7
     - One-word packets whose output changes with every packet run at
       half rate: the input learns of a grant two cycles after it and the
       next output sees the request two cycles later.
     - moderate
     - The input also names the output of the next header, which grants
       it two or three cycles after another output's grant of the
       channel (design specification, section 3.2, and Table 10).
     - bench figure ``words_per_kcycle_one_word_rotating``
   * - R13-8
     - A core and a ring reset together can cut a table write after one
       copy is written, and the repeat is lost with the ring request.
     - moderate
     - Interface 7.3 states it and that software writes the row again.
     - \-

8 Review of the rate mends
==========================

A later change of release 1.3 lets a committed word commit the end word
that follows it, gives each VC a head buffer of 5 words that SRAM reads
fill ahead of granted and committed words, lets a one-word packet's
header follow an end word in the request, looks up path headers behind a
VC's head packet once they reach the head buffer, and lets a channel
whose offered word is its last one release the input's target (design
specification, sections 3.1 and 3.2, interface specification, sections
3.3 and 4.2). The RTL change and the changed sections of both
specifications were read by a reader who had no part in them, after the
RTL was written, who worked each finding as a concrete case cycle by
cycle. Table 9 lists the findings.

.. list-table:: Table 9. Findings of the review of the rate mends
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14-1
     - Port 0, VC 0 holds a one-word logical packet and then several
       one-word path packets counted without an entry. When the logical
       packet's reply arrives, the lookups behind it start one a cycle
       ahead of a lone path header that VC 1 receives in that cycle,
       which then leaves after up to 14 cycles against 10.
     - serious
     - A lookup behind the head packet starts last, after the rx header
       and the deferred lookups (design specification, section 3.1).
     - ``test=latency``, ``lone_header_beside_backlog``
   * - R14-2
     - The slot committed by a committed grant takes word 0 of the
       request, while section 3.2 said word ``g`` = 1.
     - moderate
     - Section 3.2 says word ``g``, 1 after a grant of the output's own
       choice and 0 after a committed grant.
     - \-
   * - R14-3
     - With 2 credits a committed word cannot commit the end word, but
       interface 4.2 gave the chain without the credit condition, so a
       testbench would expect the end word sent whole after a disable.
     - moderate
     - Interface 4.2 states the two credits.
     - \-
   * - R14-4
     - Interface 3.3 and design specification 3.1 said every waiting
       packet is looked up as its header reaches the next words, while
       logical headers are looked up at the VC's header and path headers
       only behind packets that all have a route.
     - moderate
     - Both documents state the two cases.
     - \-
   * - R14-5
     - The first paragraph of design specification 3.1 still sent a word
       to the head buffer whenever it had room, against the rule of 4
       waiting words.
     - moderate
     - The paragraph states the rule.
     - \-
   * - R14-6
     - A channel that requested the next one-word header as word 1 still
       released the target when that header was offered, against the
       sentence that it keeps the target.
     - minor
     - Section 3.2 states the exception.
     - \-
   * - R14-7
     - A word that arrives while the VC's last SRAM word is read goes to
       the SRAM with fewer than 4 words waiting, which interface 6.3 did
       not say.
     - minor
     - Interface 6.3 states it.
     - \-
   * - R14-8
     - The assertions ``unqueued_underflow`` and ``head_lookup_alone`` did
       not see the new lookup starts.
     - minor
     - ``unqueued_underflow`` counts them, and ``next_lookup_room``
       checks that such a start finds the queue not full.
     - every bench run with assertions
   * - R14-9
     - Found while writing the case of R14-1: a lone path header of VC 1
       whose rx cycle meets the start of a head lookup of VC 0 waited a
       cycle for it and left after 11 cycles, while interface 4.5 says
       that a path header does not wait for its port's table lookups.
     - moderate
     - A path or unused address in the rx register starts ahead of the
       head and deferred lookups of the other VC (design specification,
       section 3.1).
     - ``test=latency``, whose sweep of ``lone_header_beside_backlog``
       runs offsets 24 to 31; offset 24 is where the case arises

9 Review of the next-header request
===================================

A change of release 1.3 lets a request that holds one VC alone, whose
word 0 ends its packet, also name the output of that VC's next header,
which the output grants only two or three cycles after another output
has granted the channel. It also lets a channel stop holding the target
when a grant arrives and the arbiter's next slot holds no further word
of the channel (design specification, section 3.2). The RTL change and
the changed sections of both specifications were read by a reader who
had no part in them, after the RTL was written. The reader worked the
grant window, the order of grants within a VC, two grants to one input
in one cycle, chains over two and three outputs, commitments, claims,
output disable, deleted headers and discards by hand, cycle by cycle,
and ran a stress case of mixed one-word and longer packets on both VCs,
written for the review in a copy of the testbench and not kept, over
320 seeds of the base revision, in which every assertion and the
reference model held. The final revision's group packets were
read, not simulated, in that review. Table 10 lists the findings.

.. list-table:: Table 10. Findings of the review of the next-header request
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15-1
     - ``req_next_tail`` took the tail bit of the word after a one-word
       next header, which belongs to the packet after it, against its
       description in Table 4. A header that ends its packet never
       commits, so no grant changed.
     - minor
     - The tail bit is masked when the next header ends its packet.
     - \-

10 Review of the target rules and the lookups behind the head packet
====================================================================

Two later changes of release 1.3 let a channel with two words to send
keep the input's target at a packet end, release it after a grant that
leaves the arbiter's next slot without a word of the channel, and let
the lookup behind a backlogged VC's head packet take logical addresses
on the port's table slot (design specification, sections 3.1 and 3.2).
A reader who had no part in them worked cases through the RTL, cycle by
cycle, and ran them in a copy of the testbench: starvation beside a
stream, the latency figures, result order within a VC against deferred
lookups, path results and table replies, kept addresses and row writes,
and, by reading, the final revision's group entries. Table 11 lists the
finding. No fault was found in the lookups behind the head packet.

.. list-table:: Table 11. Findings of the review of the target rules and lookups
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16-1
     - Input 6, VC 1 streams two-word packets to output 2. Its VC 0
       holds a one-word packet for output 3 behind a packet of its own,
       and input 0 streams to output 3. The one-word packet turns ready
       for two cycles between input 0's packets and back to waiting,
       which restarts the 16-cycle wait count, and VC 1 keeps the target
       at every packet end as a full channel. The packet leaves only
       when the streams stop, 608 cycles after its predecessor's first
       word, where it left after 8 to 15 cycles before the change.
     - serious
     - The wait count runs while another output has a ready or a waiting
       channel, so the waiting first word is requested after 16 cycles
       and claims the output VC. The packet leaves after 22 to 40
       cycles.
     - ``test=two_vc``, ``waiting_channel_beside_stream``

11 Review of the path entries filled behind the head packet
===========================================================

A change after release 1.3 fills the route queue entry of a path header
found behind a backlogged VC's head packet from the header's own
address, when its output is enabled, in place of a lookup through the
delay line (design specification, section 3.1, rule 3). A reader who
had no part in it worked cases through the RTL by reading: the order of
entry fills against older lookups of the VC in the delay line, the
table slot and the deferred places, a fill in the cycle of a held line,
a table reply, a result applied at the VC's header or an entry removal,
output enables changed between the fill and its use, one-word packets
with the deletion bit, kept addresses, and the assertions of the input
port. No fault of the RTL was found. Table 12 lists the findings on the
documents and the counters.

.. list-table:: Table 12. Findings of the review of the path entries
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17-1
     - The design specification said that unused addresses behind the
       head packet also fill their entry at once. An entry for address
       12 fills four cycles after its start, from the delay line.
     - moderate
     - The text names path addresses of enabled outputs alone.
     - \-
   * - R17-2
     - A path header fills its entry with its output enabled, and the
       output is disabled in the next cycle. The packet is discarded
       when its route is applied and is not counted, where the delay
       line's result, three cycles later, would have counted it.
     - minor
     - None. Such a packet was routed before the disable and had sent
       no word, which interface specification, section 4.4 discards
       without a count, as it does a packet whose entry holds a kept
       address or a result.
     - \-
