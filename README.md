# rtr_core: eight-port SpaceFibre routing switch core

`rtr_core` is the switching core of an eight-port SpaceFibre router chip
in IHP SG13G2. It sits between the chip's eight lane controllers and
switches 36-bit words between them through a wormhole crossbar, with two
virtual channels per port (`NUM_VC` = 2) held in one SEC-DED protected
256x48 SRAM per port, two shared 256x64 routing tables, one output
arbiter per port with priority, bandwidth reservation and a 64-slot
schedule, broadcast and time broadcast, and a 20 MHz register ring. It
is one flat block with ten SRAM macros, timed at 140 MHz at the slow
corner (1.08 V, 125 C). Two revisions share one outline and pin
placement: `base`, and `final`, which adds adaptive group routing and a
register bit per input port that turns it off (`IN_CTRL.adaptive`), as
a patch on the base RTL (`eco/`).

![Routed base revision of release 1.3.1, run r43](runs/r43_route.png)

This commit is release 1.3.1 (below), the RTL of release 1.3 with an
antenna diode beside every SRAM input and every gate that an SRAM output
drives. The RTL of release 1.3 mends the defects of release
1.2 that were seen at the ports and the rates of short packets whose
input's requests move between outputs (run r33), its input ports choose
their target per VC (run r36), an input also requests the next header
of a one-word packet from that header's own output, a backlogged VC
looks up its logical headers behind its head packet (run r38), and a
path header behind the head packet fills its route queue entry from its
own address (run r41). One-word path packets that change output or
follow a long packet of the input's other VC, and inputs whose lanes
interleave their two VCs at random, reach the required rates in the
bench. The route stage routes again every net whose extraction falls
into parts (run r39).

Both revisions were laid out and signed off by one `make signoff` on a
clean clone of commit 6463731 (run r43), in the frozen outline and pin
placement: SIGNOFF PASS for the base and SIGNOFF PASS for the final revision. The
antenna check of the GDS, which the sign-off command cannot make on the
SRAM nets, found one logic net in each revision just over the limit, 200.55
(base) and 200.28 (final) against 200, and no SRAM net over it (Open
items). The commits after 6463731 change documents, run
records and the self-test prerequisites of `make antenna-gds` only.

The first table gives the specification's targets against the figures
of run r43, on the RTL of commit b99f2f4 with the route stage of commit
6463731.

| Target | Specification | Base, r43 | Final, r43 |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup at 140 MHz, slow corner, 5% OCV, 210 ps | WNS >= 0 | +0.057 ns, 92,450 endpoints | +0.082 ns, 97,106 endpoints |
| Hold and removal at every corner and mode, 50 ps | WNS >= 0 | +0.084 ns | +0.106 ns |
| Slew, capacitance, fanout | Liberty limits | met | met |
| Port skew of `clk` at the port registers, slow | <= 0.5 ns | 0.266 ns | 0.359 ns |
| Throughput, two-word packets on one VC changing output, logical and path addresses, and with deleted headers | >= 3,960 words per 1,000 cycles | 4,000, 4,000, 4,000 | 4,000, 4,000, 4,000 |
| Throughput, one-word path packets behind a long packet of the input's other VC | >= 3,960 | 4,000 | 4,000 |
| Throughput, packets that keep their output, and the short-packet cases of the next tables | >= 3,960 | 4,000 (row writes 3,990) | 4,000 (row writes 3,990) |
| Header latency, no contention | <= 14 cycles | 13 | 13 |
| Cells less buffers and ties | at most 128,000 | 79,516 | 87,136 |
| Utilization, scan netlist, spares and macros | 44% at RTL freeze, 42% to 57% after | 53.8% | 56.2% |
| Outline | about 4:1, long edges north and south, frozen | 4,229.76 x 1,054.62 um | the same (frozen check, 0 changes of pins, pin order and outline) |
| Scan chains | 8, one clock each, core-clock chains within one flip-flop | 136 ring clock, 7 x 2,191 or 2,192 | 136 ring clock, 7 x 2,302 or 2,303 |
| Static IR drop, fed at the chip's strap crossings | <= 3% per rail | 0.125% | 0.137% |
| Mutants caught, all and control logic | at least 85% and 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Coverage, lines and branches | 90% each | 99.8%, 99.4% | 99.8%, 99.5% |
| Equivalence with the synthesized RTL | proved | proved | proved |
| Clock-domain crossings | every crossing listed and synchronized | passed | passed |
| DRC and LVS | clean | clean | clean |
| Parasitics, every loaded net extracted whole | every net | 106,415 of 106,415 | 115,740 of 115,740 |
| Antenna ratio, sign-off check | at most 200 | met | met |
| Antenna ratio of the GDS, SRAM metal and gates included (`make antenna-gds`) | at most 200 | 200.55 on one logic net (miss), SRAM nets met | 200.28 on one logic net (miss), SRAM nets met |
| DRC with the kit's extra rules | clean | \- | \- |

The one mutant that survives in each revision drops the reset of
`next_asked` (Open items).

The next table gives the same targets against the figures of release
1.2's sign-off runs in run r27, at commit cfdb6b9. That build
repeated release 1.1's base and final layouts exactly, and every figure
of their sign-off runs equals that of runs r20 and r21.

| Target | Specification | Base, r27 | Final, r27 | final_m1, r27 |
|---|---|---|---|---|
| Setup at 140 MHz, slow corner, 5% OCV, 210 ps | WNS >= 0 | +0.079 ns | +0.171 ns | +0.170 ns |
| Hold and removal at every corner and mode, 50 ps | WNS >= 0 | +0.090 ns | +0.098 ns | +0.098 ns |
| Slew, capacitance, fanout | Liberty limits | met | met | met |
| Clock-pin slew at typical | <= 150 ps | 75.2 ps | 70.6 ps | 70.7 ps |
| Port skew of `clk` at the port registers, slow | <= 0.5 ns | 0.174 ns | 0.164 ns | 0.165 ns |
| Throughput, packets that keep their output | >= 3,960 words per 1,000 cycles | 4,000 | 4,000 | 4,000 |
| Throughput, two-word packets that change output | >= 3,960 | 4,000 | 4,000 | 4,000 |
| Throughput, two-word packets on one VC that keep their output and address | >= 3,960 | 4,000 | 4,000 | 4,000 |
| Throughput, two-word packets on one VC alternating two addresses of one output | >= 3,960 | 4,000 | 4,000 | 4,000 |
| Throughput, the same rotating four addresses | >= 3,960 | 4,000 | 4,000 | 4,000 |
| Header latency, no contention | <= 14 cycles | 13 | 13 | 13 |
| Group header latency (final revision) | <= 14 cycles | \- | 13 | 13 |
| Group header wait with every member held (final revision) | no other input's packet leaves ahead of it later than 16 cycles after its `rx_valid` | \- | 16 | 16 |
| Cells less buffers and ties | at most 128,000 | 67,542 | 74,266 | the final revision's, none added |
| Utilization, scan netlist, spares and macros | 44% at RTL freeze, 42% to 53% after | 49.0% | 51.3% | 51.3% |
| Outline | about 4:1, long edges north and south, frozen | 4,229.76 x 1,054.62 um | the same (frozen check) | the same (frozen check) |
| Base layers, pins and pin order (final_m1) | unchanged against the final layout | \- | \- | 0 cells added, removed, resized or moved, 302 nets rerouted |
| Scan chains | 8, one clock each, core-clock chains within one flip-flop | 136 ring clock, 7 x 1,936 or 1,937 | 136 ring clock, 7 x 2,046 or 2,047 | the same as the final revision |
| Static IR drop, fed at the chip's strap crossings | <= 3% per rail | 0.118% | 0.116% | 0.116% |
| Mutants caught, all and control logic | at least 85% and 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Coverage, lines and branches | 90% each | 100%, 99.6% | 100%, 99.6% | 100%, 99.6% |
| Equivalence with the synthesized RTL | proved | proved | proved | proved, against the patched RTL |
| DRC and LVS | clean | clean | clean | clean |
| Antenna ratio, sign-off check | at most 200 | met | met | met |
| DRC with the kit's extra rules | clean | clean, 862 rules (r20 GDS, the same layout) | clean, 862 rules (r21 GDS, the same layout) | clean, 862 rules (`make drc-extra REVISION=final_m1` on the r27 GDS) |

Run records are in `runs/`, and `runs.rst` holds the run table of runs
r01 to r43 (r24 to r27 cover release 1.2, r28 to r42 release 1.3 and
r43 release 1.3.1).
`runs/signoff.csv` holds the figures recorded by the base and final
sign-off runs of r43 and by the `final_m1` sign-off run of r27. The
throughput row "two-word packets that change output" of release 1.2 was
measured with packet k of each input on VC k mod 2; the same packets on
one VC are in the next table.

The next table gives the bench figures of this commit's RTL against the
same bench on earlier RTL. The figures of this commit and of commit
2c84fc4 come from run r41: the bench built by Verilator from the
design's file list and the kit's SRAM models, runs `rates` and
`workload` of the base revision with seeds 1 to 3 (2c84fc4: `rates` 1
to 3 and `workload` 1 and 2), the lowest figure, or the range where it
varies, and for this commit the sign-off command's bench of the final
revision (run r41), where it differs. The RTL of 2c84fc4 is that of
1730aff, laid out in run r40. Those of commit e14e89e, whose RTL is that
of d308ad0 laid out in run r37, are from runs r33 and r38, and those of
14fdf62 (release 1.3 as first laid out) and of release 1.2's RTL from
runs r29 and r33.

| Figure (bench) | Specification | This commit | 2c84fc4 | e14e89e | 14fdf62 | Release 1.2 RTL |
|---|---|---|---|---|---|---|
| Two-word logical packets, output changes with every packet, all packets of an input on one VC (lower of words in and out) | >= 3,960 words per 1,000 cycles | 4,000 | 4,000 | 4,000 | 4,000 | 1,597 |
| The same with path addresses (words in) | >= 3,960 | 4,000 | 4,000 | 4,000 | 4,000 | 2,000 |
| Logical packets of 3 to 6 words on one VC, output changes with every packet (lowest length) | >= 3,960 | 4,000 | 4,000 | 4,000 | 2,000 | \- |
| Inputs 0 to 3, each VC to an output of its own, packets of 2 to 8 words, lanes alternating the VCs | >= 1,980 | 1,994 to 1,997 | 1,993 to 1,997 | 1,985 | 1,779 | \- |
| The same, inputs 0 and 2 sending whole packets and 1 and 3 drawing the VC of each word at random, 20,000 cycles | >= 1,980 | 1,998 to 1,999 | 1,999 | 1,944 to 1,971 | \- | \- |
| The same, all four lanes drawing at random | >= 1,980 | 1,998 | 1,998 | 1,898 to 1,907 | \- | \- |
| One-word path packets on one VC, fixed output | >= 3,960 | 4,000 | 4,000 | 4,000 | 1,000 | \- |
| One-word path packets on one VC, output changes with every packet | >= 3,960 | 4,000 | 4,000 | 2,000 | 1,000 | \- |
| One-word path packets on VC 0 of every input to an output of its own, started beside a path packet of 8 to 40 words on VC 1 with lanes drawing the VC of each word at random, over 3,000 cycles after the long packets have left | >= 3,960 | 4,000 | 3,653 to 3,884 | \- | \- | \- |
| Two-word packets on one VC with deleted headers, each input to its own output (words in) | >= 3,960 | 4,000 | 4,000 | 4,000 | 4,000 | 2,000 |
| Two-word packets on one VC that keep their output and address | >= 3,960 | 4,000 | 4,000 | 4,000 | 4,000 | 4,000 |
| Two-word packets on one VC alternating two, or rotating four, addresses of one output | >= 3,960 | 4,000, 4,000 | 4,000, 4,000 | 4,000, 4,000 | 4,000, 4,000 | 4,000, 4,000 |
| Two-word packets alternating outputs on both VCs | >= 3,960 | 4,000 | 4,000 | 4,000 | 4,000 | 4,000 |
| Header latency without contention, including a lone header beside its input's other VC's stream and a path header behind the other VC's lookup in a loaded table | <= 14 cycles | 13 | 13 | 13 | 13 | 292 (the lone header waits for the stream) |

## Release 1.3.1

The change since release 1.3 (commit 288fc5c) is in the layout flow,
and the RTL, bench and constraints are those of release 1.3.

- Every SRAM input and every gate that an SRAM output drives, 2,772
  pins in each revision, has an `sg13g2_antennanp` of its own in the row
  nearest the pin (`flow/macro_diodes.tcl`, design specification,
  section 5). The route stage places them after its repairs at global
  routing, joins a diode again where the repair after detailed routing
  has buffered its pin onto a new net, and stops unless every such pin
  has its diode on its own net. The diodes add about 0.015 mm2 of cell
  area to each revision (run r43).
- `make antenna-gds` checks each GDS with the kit's antenna deck, changed
  at run time so that a diode or driver protects a layer only where the
  metal up to that layer joins it, and with the metal and gates inside
  the SRAMs. `make signoff` runs it beside each sign-off run. It fails on
  its planted layout, which the kit's deck as installed passes (run r43).

## Release 1.3

The changes since release 1.2 (commit 68ac4a8) are these. They mend
the defects seen at the ports that the design review's Table 8 lists
with the review of the mends.

- A packet whose predecessor on its VC ends continues at once on
  whichever output its route queue entry names, past its header when the
  header is deleted (design specification, section 3.1, rule 2), and an
  output commits its next grant slot to the next word of a packet whose
  first word it grants, or whose end word follows (section 3.2,
  interface specification, section 4.2). The input learns of the
  commitment with the grant, so a two-word packet that changes output
  follows its predecessor without a gap. Two-word packets on one VC that
  change output with every packet, with logical and with path addresses,
  and two-word packets whose header is deleted, now run at 4,000 words
  per 1,000 cycles, against 1,597, 2,000 and 2,000 (run r29).
- A route that arrives at a VC with no packet in progress is requested
  at once, over the input's kept target, and such a packet whose first
  word comes after its route takes the target when that word is ready.
  A kept target gives way after 16 cycles in which another output has a
  ready channel, grants or not. A lone header beside its input's other
  VC's stream leaves after 10 cycles, where it waited for the whole
  stream.
- A path-addressed lookup no longer waits for its port's table slot,
  and passes the other VC's table lookups; it leaves after 10 cycles, or
  11 when its result meets a table reply (interface specification,
  section 4.5).
- In the final revision, a group entry applied from the route queue is
  live only when its lookup found it routable and a member is enabled in
  that cycle, so a group whose members are all disabled is discarded,
  counted once when its lookup found no enabled member and uncounted
  otherwise, and never names output 0.
- A committed grant commits the next slot again when the word after it
  is waiting and ends the packet, the head buffer of each VC holds 5
  words and reads ahead for the places of granted and committed words,
  a one-word packet's header may follow an end word in the request
  whatever its entry's deletion bit, path headers of a VC whose source
  keeps it full are looked up as they reach the head buffer, and a
  channel whose next word is its last one in the head buffer releases
  the input's target when that word is offered to the arbiter. Logical
  packets of 3 to 6 words that change output, inputs whose two VCs send
  to two outputs, and one-word path packets now reach the rates of
  interface specification, section 3.3 (run r33). A path header in the
  rx register starts its lookup ahead of the port's head and deferred
  lookups, and the lookups that run ahead at a backlogged VC start last,
  so a lone path header keeps its 10 cycles beside them (design review,
  Table 9).
- The core reset is asserted on `clk` edges through its synchronizer as
  well as released, so no register of the core-clock domain and no pin
  of the table SRAMs moves between clock edges when `rst_n` falls
  (interface specification, section 7.1). `make reset-paths` shows on a
  netlist that no path from `rst_n` reaches a table SRAM pin except
  through a clocked input, and fails on release 1.2's netlist. The
  staged `TABLE_LO` half and the injection masks have no reset, so a
  register access that the ring side starts again after a core reset
  gives the first access's result.
- `IN_CTRL.adaptive` is part of the final revision's RTL
  (`eco/final_rtl.patch`) and is laid out with it. The metal-only stage
  of `final_m1` and its patches are kept in `eco/final_m1/`, outside the
  build and CI; they run at commit 68ac4a8 from their paths there.
- The layout flow of both revisions changed with the release's RTL
  (runs r30 to r32). The repairs before detailed routing work to a slew
  limit of 1.2 ns, since several of the kit's gates come in one size
  and drove long routes at 1 to 2 ns of slew on the worst paths. Setup
  repair sizes without buffering at every stage, because its
  rebuffering left chains of up to 42 single-load buffers. Synthesis
  keeps the eight copies of the input ports' and arbiters' status
  registers apart (`open_q`, `st_enable_q`, `slot_q`, `bc_seq_q`), which
  it had merged into one register for the whole core. The route stage's
  repair after detailed routing reads the extracted SPEF over a
  placement estimate, where its hold repair had stopped with EST-0104,
  and finds cells whose names hold brackets. It repeats, on a new
  extraction each round, while sign-off would flag setup and the round
  before gained, up to 3 rounds. Synthesis stops on a combinational
  loop (run r34).
- The input port's target choice is worked per VC. Each VC's target is
  compared from registers with the last target, the port's target and
  the other VCs' targets, the late channel state only gates the result,
  and a VC binds to the request by matching the winning VC's target, in
  place of output masks, an 8-way round robin and a decode of the chosen
  output. The behaviour is unchanged (an equivalence check of `in_port`
  against the previous RTL, run r36). The request registers, which held
  every setup violation after global routing, lost about 1 ns of logic
  (run r36), and the base revision's global route reads +0.323 ns after
  its repair, where it read -0.230 ns (runs r34 and r37).
- The floorplan check accepts up to 57% of the frozen core, since the
  mends take the final revision's scan netlist with spares and macros to
  55.4% (run r36).
- New bench cases catch two of the three mutants that survived the
  first runs of this release: a path packet from every input to output
  0 beside a stream on the input's other VC (`test=latency`), and four
  inputs whose two VCs stream to two outputs after one VC has filled the
  input (`test=two_vc`, no stream goes more than 23 cycles without a
  word). A third case lands core resets behind requested headers
  (`test=resets`). The mutant that drops the reset of `next_asked`
  still survives, and by a reasoning that was not proved no case at the
  ports can catch it in functional operation (Open items).
- `test=latency` has cases for two of the three mutants that survived
  the CI rehearsal of commit 5ad9766. The sweep of
  `lone_header_beside_backlog` with a logical header in the backlog runs
  from offset 24, where the lone path header's rx cycle meets the start
  of a head lookup of the other VC. With the rx path header's precedence
  turned off (`rx_first`) the header leaves after 11 cycles. The case
  `path_header_behind_deferred_lookup` counts a path header behind a
  logical header of its own VC whose lookup waits in a deferred place.
  When the lookup ahead may pass that lookup (`deferred_of`), the two
  packets swap outputs. The sign-off command's mutant check of the CI
  rehearsal of commit e5df54c still reported both mutants as survivors
  (`rx_first` of input 7, `deferred_of` of input 0), because each case
  used one VC per input. The check draws its mutants with the loops over
  VCs unrolled, so a mutant changes one VC of one input. The lone header
  had always been on VC 1, and input 0 had used only VC 0 for the
  deferred lookup. Both cases now run on both VCs of every input.
  `lone_header_beside_backlog` backlogs either VC and sends the lone
  header on the other. Its sweep without a logical header (offsets 9 to
  14) runs for both VCs, and its sweep with one runs offsets 24 to 31
  with the backlog on VC 0 and offset 24 alone with the backlog on VC 1.
  `path_header_behind_deferred_lookup` runs every input on VC 0 and on
  VC 1. The test runs about 47,000 cycles, against 41,200, and its
  watchdog stays at 50,000 cycles.
- An input whose request holds one VC alone, with a word 0 that ends
  its packet, also requests that VC's next header from the header's own
  output, which grants it only two or three cycles after another output
  has granted the channel (design specification, section 3.2). One-word
  path packets that change output with every packet run at 4,000 words
  per 1,000 cycles, where they ran at 2,000 (run r38). The arbiters
  register the grants of the other seven outputs for this.
- A channel releases the input's target after a grant that leaves the
  arbiter's next slot without a word of the channel, and keeps it at a
  packet end for its next packet on the same output while it holds two
  words and no channel for another output does. Only such full channels
  keep the next header out of the request. A kept target gives way after
  16 cycles in which another output has a ready or a waiting channel, so
  a lone first word behind another input's lock is requested and claims
  its output VC (design review, R16-1).
- A VC whose route queue is full looks up the logical headers that it
  counts once they reach the head buffer, behind the head packet, as it
  did path headers, on the port's table slot and last among the port's
  lookups (design specification, section 3.1, rule 3). Before, each such
  header waited for its lookup at the VC's head. With the two changes
  above, inputs whose lanes draw the VC of each word at random carry
  1,998 words per 1,000 cycles and more, where they carried 1,898 to
  1,907 (run r38).
- A path header behind a backlogged VC's head packet whose output is
  enabled fills its route queue entry from its own address as it takes
  the entry, without the delay line (design specification, section
  3.1, rule 3), so one-word path packets behind a long packet of the
  input's other VC keep full rate. The bench case `stream_behind_packet`
  (`test=workload` and `test=rates`) carries 4,000 words per 1,000
  cycles, where the RTL before carried 3,653 to 3,884 (run r41, design
  review, Table 12).
- The interface specification states the facts that a reader had to
  guess: write replies, unnamed registers, the reply bound, the ring
  reset's first frame, broadcast frame timing, the reservation step,
  round robins after reset, when a deleted header leaves, credit pulse
  timing, schedule and slot bounds at the ports, and the traffic for
  which full rate holds.

## Release 1.2

The changes since release 1.1 (commit 13cb6c5) are these.

- Revision `final_m1`: `IN_CTRL.adaptive` in every input port, read
  and written at 0x0100 + 0x10 n + 7, reset 1 by a core reset and left
  by a ring reset. With the bit at 0 a group header is routed as in the
  base revision, to the lowest port of its mask. The bit is read when a
  header's lookup returns, so a packet routed before a write keeps its
  route (interface specification, section 4.6). The RTL change is
  `eco/final_m1_rtl.patch` after `eco/final_rtl.patch`, and the bench
  cases and reference model `eco/final_m1_bench.patch` after
  `eco/final_bench.patch`. The change was reviewed as a proposal before
  its RTL was written (design review, Table 7).
- The change is made in the metal and via layers alone on the final
  revision's finished layout (design specification, sections 3.6, 5.1
  and 7). `eco/final_m1_connections.txt` maps it onto 14 spare cells a
  port, 112 in all. The group term is gated on its early input,
  `path_valid[2]`, because synthesis repeated it in four ports and the
  table field's path is late. The changed nets are routed with every
  other wire held, in passes that route again the nets of each router
  violation. Each new flip-flop takes its reset from the net of the core
  reset's buffer tree that has a free load and lies nearest to it. The
  used spares leave the spare checks through the database property
  `spare_used`.
- Each layout stage runs at the thread count of runs r20 and r21 (4 to
  the clock tree, 7 for the route, 6 after). Run r27 rebuilt both
  released layouts exactly, and `final_m1` starts from release 1.1's
  final layout, whose cell digest is kept in
  `eco/final_m1_start.sha256`. The place stage's mirroring step does not
  always repeat itself, and a final layout that differs stops the ECO
  stage (Open items).
- `make signoff` builds the base and final layouts side by side and runs
  the metal-only stage of `final_m1` beside the base and final sign-off
  runs.
- The route stage's repair step sizes cells found by `repair_timing` in
  a session of its own and routes their nets again in the routing
  session, where `repair_timing` stopped with EST-0104 (runs r19 and
  r23). In run r25, whose final placement differed, it mended a setup
  miss after detailed routing by sizing one cell. Release 1.1's final
  layout needs no repair there.
- CI runs the bench, coverage and mutant checks of `final_m1` beside
  those of the final revision.

| Item | Base | Final | final_m1 |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS (r27) | SIGNOFF PASS (r27) | SIGNOFF PASS (r27) |
| RTL | `rtl/` | `rtl/` with `eco/final_rtl.patch` | the final revision's with `eco/final_m1_rtl.patch` |
| Bench | `tb/` | `tb/` with `eco/final_bench.patch` | the final revision's with `eco/final_m1_bench.patch` |
| Layout | stages from the RTL | stages from the RTL | metal-only stage on the final layout |
| Sign-off configuration | `rtr_core-base` | `rtr_core-final`, frozen pins, pin order and outline | `rtr_core-final_m1`, frozen base layers, pins, pin order and outline |

Releases 1.0 (commit a1d6f79) and 1.1 (commit 13cb6c5) stay buildable
from their commits, with their own flow and bench.

## Release 1.1

The changes since release 1.0 (commit a1d6f79) are these.

- Each header is looked up as it is received, and the routes of the
  packets that wait on a VC are kept in a route queue of 4 entries in
  packet order (design specification, section 3.1). A header that
  repeats the last looked-up address of its VC takes no table cycle.
  Two-word packets whose headers alternate two or rotate four addresses
  of one output now run at 4,000 words per 1,000 cycles, against 1,605.
  The change was reviewed as a proposal before its RTL was written
  (design review, Table 6).
- In the final revision a group header that finds no usable member
  waits at an open member and claims it, so the 16-cycle bound of the
  design specification (section 3.5) holds for group packets. The bench
  asserts it with every member held by an input that sends packets back
  to back.
- 84 groups of spare gates and scan flip-flops lie over the rows, tied
  off and kept through every stage (design specification, section 5.1).
- The flow's timing repair reads a run-time copy of the functional SDC
  in which the scan ports keep their hold paths and both resets have
  the input delay of mode `shift`, so hold and removal of mode `shift`
  at the ports are repaired in every stage. Without it the base
  revision missed the removal of `rst_n` at the core reset
  synchronizer (run r14) and then the hold of `scan_in[1]` at its
  chain's first flop (run r16). Sign-off and the hand-off views keep
  the SDC as it is.
- The ECO stage counts fanout as sign-off does, without antenna diodes,
  and routes nothing. The route stage repairs in the session of its
  detailed route: it extracts a checkpoint, repairs what sign-off would
  flag, destroys the wires of the nets that it edits, and routes them
  again in the same session, and it stops if an edited net is left
  without a wire. In run r22 the step sized one cell of the base
  revision's worst setup path and routed its 3 nets with no router
  violation, and setup rose from +0.079 to +0.151 ns. Its timing repair
  still stops with EST-0104 in the routing session (runs r19 and r23).
- A net that is still over an antenna ratio after a round with its
  diode is routed anew in the next round, since the router had joined
  three diodes of one net where they protected no gate (run r18). The
  route stage's summary counts the nets left over a ratio.
- The cell ceiling of the limits is 128,000, and the floorplan check
  accepts up to 53% of the frozen core, since the route queue and the
  spares take the scan netlist to 49.0% (base) and 51.3% (final).
- New bench cases: finding W2 (`stream_beside_other_vc`), a full route
  queue, row writes under full table load and under waiting packets, a
  core reset with lookups in flight, deleted and unroutable headers
  among short packets, and in the final revision the claim order that
  catches the claim-mask mutant of release 1.0 and the group wait bound.
  Exact 10-cycle latency of lone headers that repeat their VC's address
  or share their table with a header that takes the kept route
  (`repeated_lone_headers`, `kept_route_beside_lone_header`, interface
  specification, section 4.5), and in the final revision a queued group
  packet behind a slow packet and a queued group claim
  (`group_behind_slow_packet`, `group_queued_claim`), catch the five
  mutants that survived the first sign-off runs of this release.

| Item | Base | Final |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS (r20) | SIGNOFF PASS (r21) |
| Commit of the figures | 1dee817 (stages from 987c181 and 84af5c4) | 1dee817 (stages from 987c181 and 84af5c4) |
| RTL | `rtl/` | `rtl/` with `eco/final_rtl.patch` |
| Bench | `tb/` | `tb/` with `eco/final_bench.patch` |
| Sign-off configuration | `rtr_core-base` | `rtr_core-final`, frozen pins, pin order and outline |

Release 1.0 stays buildable from its commit a1d6f79, with its own flow
and bench. `make signoff` builds every revision from a clean checkout
to GDS, `final_m1` through its metal-only stage, writes the hand-off
views of each and runs the project's checks and the whole sign-off run
of each, in about 3 hours 30 minutes (run r27). `make views
REVISION=base`, `REVISION=final` or `REVISION=final_m1` writes the GDS, abstract LEF,
netlist, Liberty per mode and corner, SPEF per corner and SDC per mode,
and the integration notes (`doc/integration.rst`) give what the chip
must know about them.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the flow of the base revision through placement, then the
sign-off command's lock, design, bench, coverage, mutant, placement and
goal checks of the base revision on the placed database beside the lock,
design, bench, coverage and mutant checks of the final revision, on half
the threads each. The project's own floorplan and scan checks, the
four-state reset check, a scan shift simulation through every chain of
the placed netlist, the sign-off command's early check on the placed
database and the reset path check of the synthesized netlist follow. The stages can be run alone:

| Target | Result |
|---|---|
| `make synth` | `build/base/1_synth.v`, flat Yosys synthesis |
| `make floorplan` | `build/base/2_floorplan.odb`, outline, macros, pins, scan flip-flops |
| `make pdn` | `build/base/3_pdn.odb`, power grid |
| `make place` | `build/base/4_place.odb`, placement, spare cells, repair, scan chains |
| `make cts` | `build/base/5_cts.odb`, clock trunk and tree, repair at both corners |
| `make route` | `build/base/6_route.odb`, global and detailed routing, antenna rounds, and a repair on the extracted parasitics routed again in the same session (`ROUTE_REPAIR=0` leaves it out; `RESIZE_CELL="instance master"` sizes one cell in it), then every net whose extraction falls into parts routed again, up to 3 attempts |
| `make eco` | `build/base/6_eco.odb`, the routed database passed on, with what sign-off would still flag |
| `make finish` | `build/base/6_final.odb`, fill, DEF, netlist and GDS from the ECO database |
| `make views` | `build/base/views/rtr_core.gds`, layout for the chip |
| | `build/base/views/rtr_core.lef`, abstract with edge pins, supply straps and obstructions |
| | `build/base/views/rtr_core_func_slow.lib`, `rtr_core_func_fast.lib`, `rtr_core_shift_slow.lib`, `rtr_core_shift_fast.lib`, timing model per mode and corner |
| | `build/base/views/rtr_core.v`, netlist without fill cells |
| | `build/base/views/rtr_core_slow.spef`, `rtr_core_fast.spef`, parasitics per corner, resistance from the kit's maximum and minimum rules |
| | `build/base/views/rtr_core.func.sdc`, `rtr_core.shift.sdc`, constraints per mode as written by the timer |
| `make readviews` | the views read by a stand-in chip top at each corner and mode, outputs in `build/readviews` |
| `make feeds` | `signoff/feeds.toml`, feed points of the IR drop check |
| `make check` | floorplan and scan targets of the placed design |
| `make scan` | scan shift simulation through every chain, in Verilator |
| `make xcheck` | four-state reset simulation in Icarus |
| `make reset-paths` | paths from `rst_n` to the table SRAM pins in mode `func`, on the synthesized netlist or the one `RESET_NETLIST` names |
| `make early` | `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make ci-bench` | the same with the placement check and the goals, on the placed database |
| `make benches` | `make bench` of both revisions side by side |
| `make antenna-gds` | antenna ratios of the GDS with the metal and gates inside the SRAMs, by the kit's antenna deck counting a diode or driver on a layer only where the metal up to that layer joins it, outputs in `build/antenna/REVISION`; `ANTENNA_ARGS="--plant unprotected"` runs it on a small spoiled layout, which must fail |
| `make drc-extra` | DRC of the final layout with the kit's extra rules, about 100 minutes at `THREADS=3`, outputs in `build/base/drc_extra` |
| `make signoff` | every stage to GDS, the hand-off views and their chip-level read, the project's checks and the whole sign-off run of both revisions: the base and final layouts side by side, then both sign-off runs at 6 cores each, each beside the antenna check of its GDS |
| `make signoff-one` | the same for one `REVISION`; the final revision's frozen checks read the base layout |

`REVISION=final` builds the final revision with the same targets, in
`build/final`. Make copies `rtl/` and `tb/` there, applies
`eco/final_rtl.patch` and, when it exists, `eco/final_bench.patch`, and
stops on any hunk that does not apply without fuzz. It writes
`build/final/design.json`, which names the copies, with
`eco/final_design.py`. The sign-off variant is `rtr_core-final`
(`signoff/final.toml`), with the same limits and a frozen table that
holds the pins, their order and the outline to the base revision's final
layout. `make` with the base revision reads and builds exactly what it
did before.

A stage is redone when the content of one of its inputs changes, not its
date. Each layout stage runs at its own fixed thread count (4 to the
clock tree, 7 for the route, 6 after), and `THREADS` sets the cores of the
checks and of `make bench` (8 by default, and in CI). With `THREADS=2`, `make bench`
took 9 minutes 27 seconds, most of it in the Verilator builds of the
bench, coverage and mutant checks, which run side by side, and `make bench
REVISION=final` took 9 minutes 45 seconds. `make benches THREADS=2`, one
core per revision, took 18 minutes 17 seconds. These times were taken
before the four bench cases that catch the mutants were added, and were
not measured again. `.ci/run` on a clean clone of commit f724825, with
`CI=true` and an empty home folder, passed in 1,227 seconds at
`THREADS=8` and the lowest priority, beside an extra-rule DRC run, and
on a clean clone of commit 5ad9766 in about 55 minutes, beside a route
stage at 7 threads, on a clean clone of commit 1997e4f in about 40
minutes alone, where the mutant checks of both revisions left one
survivor each (`next_asked` never reset), on a clean clone of commit
e1fbee2 in 42 minutes beside two route stages, on a clean clone of
commit 3c0d0f8 in 37 minutes alone, and on a clean clone of commit
3bc2d6b in 45 minutes alone.

On this machine (15 cores, 47 GB), the stages to the clock tree took 7
minutes for each revision and the route stage about 70 minutes at
`THREADS=7`. A whole sign-off run took 25 minutes for the base and 40
for the final revision at `THREADS=4` to 6. The final revision's run
was ended by the kernel for lack of memory while both extra-rule DRC
runs and another route stage ran beside it (run r21), so it is best run
with no more than one DRC run beside it. In run r37, with both
revisions side by side, the stages to the clock tree took about 21
minutes, the route stage 1 hour 43 minutes (base) and 1 hour 53 minutes
(final) at 7 threads each, the sign-off runs 35 and 52 minutes at 6
threads, and the whole `make signoff` 3 hours 34 minutes. In run r42,
with nothing else on the machine but one session at one thread, the
stages to the clock tree took 19 minutes, the route stage 1 hour 24
minutes (base) and 1 hour 40 minutes (final), and the whole `make
signoff` 3 hours 13 minutes. Run r43 took 3 hours 38 minutes, with the
antenna check of each GDS (28 and 33 minutes) beside its sign-off run.

## Tools

The sign-off is the installed `signoff` command, configured in
`signoff/rtr_core.toml` with the specification's limits in
`signoff/rtr_core.limits.toml`. Only its SIGNOFF PASS signs the design
off. The flow needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`.

The sign-off antenna check reads each SRAM by its LEF abstract, which
leaves out most of the metal inside the macro and the layer that joins
an output's driver, so it cannot judge the nets across the SRAM edges.
That item stays open in `signoff/pending` with a reason that starts with
'tool:', and `make antenna-gds` judges the GDS in its place.

Icarus Verilog 13 cannot read two constructs of the RTL (a variable outer
index into a multi-dimensional packed array, and a conditional between
two enumeration literals), so the four-state check simulates the RTL as
elaborated by the synthesis front end and written as plain Verilog.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/` | testbench and reference model |
| `tests/` | the project's own checks |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration and open items |
| `eco/` | patches of the final revision and the generator of its design description |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures |

## RTL freeze and later changes

The RTL was frozen at commit eec6c24 with the outline: die 4,229.76 x
1,054.62 um and core 4,209.60 x 1,031.94 um, where the synthesized base
netlist with scan flip-flops and the ten SRAMs read 43.9% of the core.
Two changes followed, each reviewed as a proposal before its RTL was
written. Release 1.0 kept the route of each VC's current packet with its
address byte, carried two words per VC in the request, and let a waiting
first word claim a locked output VC (design review, Tables 4 and 5).
Release 1.1 looks every header up as it is received (Table 6). It added
6,079 cells to the base and 10,278 to the final revision, and the
outline held at 49.0% and 51.3% (runs r20 and r21). Release 1.2 leaves
the RTL of both revisions as it was and adds `final_m1` as a patch on
the final revision's RTL, made in metal on its layout (Table 7). Release
1.3 changes the request, route and lookup rules of the input ports, the
output arbiters' grant slots and the core reset's assertion (Table 8,
read after its RTL was written), and folds `IN_CTRL.adaptive` into the
final revision's patch.

## Open items

What follows is not met, not checked, or holds only in part. The items
on releases 1.3.1 and 1.3 come first.

- The antenna check of the GDS (`make antenna-gds`) finds one logic net
  in each revision of run r43 just over the limit on Metal3, whose
  driver joins the wire only from a higher metal: `bf_data[324]` at the
  input of `place43401` in the base revision (200.55 against 200) and
  `_024192_` at input `A1` of `_094654_` in the final revision (200.28).
  `check_antennas` passed both, and neither has a diode. The sign-off
  command's closing notes let a ratio up to 220 stand on this deck, but
  the check fails on any ratio over 200, so both nets stand as misses in
  `signoff/pending`, and `make signoff` ends with an error. No ECO stage
  adds a diode to them yet. No SRAM net is over the limit.
- The sign-off command's antenna check cannot judge the nets across the
  SRAM edges (Tools), so that item stands in `signoff/pending` as a
  'tool:' row, with `make antenna-gds` in its place. The check was not
  run on the layout of commit 288fc5c, on which an SRAM address net of
  the final revision had been found at 256 on Metal3.

- The cause of the nets extracted in parts is not known. In run r37
  the sign-off extraction of the final revision's `net37013` left one
  pin apart from the rest of the net, where the router's Metal2 path to
  that pin ended at the end of another path of the net without a shared
  node, while LVS of the same GDS found the net whole. The route stage
  now extracts its last database, lists the nets whose resistors and
  pins form more than one part (`flow/spef_parts.py`), routes them again
  in the routing session and stops if a net is still in parts after 3
  attempts. In runs r42 and r43 it found one such net in the base
  revision, the tie net of a spare group, whole after one attempt, and
  none in the final revision.
- Setup slack at sign-off is +0.057 ns (base) and +0.082 ns (final) in
  run r43. After the repair before detailed routing the final revision
  reads -0.179 ns (run r43), on paths of about 28 gates into the
  `unqueued` count and the lookup-start registers of the input ports
  (read on run r42's layout at -0.187 ns), and detailed routing with
  extraction and the repair after it gain it back (run r43). The route stage's
  repair after global routing loses about 0.1 ns to the legalization of
  the cells that it sizes, and a second sizing pass after the
  legalization took back 0.07 ns on the layout of commit 5ad9766 (run
  r36); the stage was not changed.
- Inputs 0 to 3 whose two VCs send to two outputs of their own reach
  1,994 words per 1,000 cycles or more when their lanes alternate the
  VCs and 1,998 when they draw the VC of each word at random, the latter
  over windows of 20,000 cycles, against 1,980 (run r41).
- The case `waiting_channel_beside_stream` (`test=two_vc`) holds a lone
  first word behind another input's lock to 38 cycles after its
  predecessor's end word, derived from the 16-cycle limit and a claim
  that stops the other input's stream. It passes at 19 and 38 cycles in
  seeds 1 and 2 of both revisions, but in the worst case the claim was
  not seen placed, and the word left in a cycle in which the other
  input's lock was off, so the derivation's claim step is not shown.
- A VC that its input filled while its output was blocked runs
  logical-address packets below full rate until its source pauses
  (interface specification, section 3.3). A trial case of run r41, not
  kept, with inputs 0 and 1 alone, each holding its output's credit
  until its VC was full, gave 375, 374, 400 and 446 words per 1,000
  cycles per input for packets of 2, 3, 8 and 16 words, and 333 for one
  word, over 1,500 cycles from 100 cycles after the credit returned.
  Path packets of one and two words in the same trial, to one output or
  alternating two, ran at 500 per input, full rate. The trial had two
  inputs alone, so such a VC beside the table traffic of more inputs was
  not measured.
- A lone logical header of an input's VC waits for the port's table slot
  while the other VC's lookup behind its head packet holds it, so beside
  a backlogged VC with logical headers it can take more than 10 cycles.
  The bench's latency cases (13 cycles at most) have a path header or a
  kept address beside a backlog, not that case.
- The CI rehearsal of commit e1fbee2 (clean clone, `CI=true`, empty
  home folder, 42 minutes) passed. Its mutant checks left `next_asked`
  never reset in both revisions (below), and in the final revision a
  mutant of one of output 1's compares of the other outputs' grants
  (`elsewhere`, the VC bit of one source output and one input), which
  the case `one_word_paths_both_vcs` catches when the mutant covers
  every compare of output 1 (applied by hand) but not that one alone.
- The routed repair now starts its hold repair from a placement
  estimate, which a new session on run r30's checkpoint showed to avoid
  EST-0104, but no hold miss was left after detailed routing in runs r31
  and r32, so the routing session's hold repair has not run.
- The kit's extra DRC rules were not run on either revision's GDS of
  run r43.
- The synthesized netlists of runs r42 and r43 have 79,516 (base) and 87,136
  (final) cells less buffers and ties, and take 53.8% and 56.2% of the
  frozen core with spares and macros. The floorplan check's ceiling was
  raised from 55% to 57% for the final revision (run r36, design
  specification, section 5).
- The core reset's assertion is now a path from its synchronizer through
  the reset tree and the flip-flops' clear arcs. OpenSTA does not time
  through clear arcs by default, and whether the sign-off timing check
  does was not checked.
- A table write cut by a core and a ring reset together may have reached
  one table copy only (interface specification, section 7.3).
- The bench's bounds for a stream packet split by a lone packet of the
  other VC (19 cycles), and for the other VC's packet after a holder's
  end (16 cycles), are derived from the rules of the design
  specification, section 3.2, which does not state them as figures.

- A router pass in a new session does not close on a whole routed
  database (runs r08, r09 and r12), so the final revision's ECO stage
  routes nothing and passes the routed database on. Only release 1.2's
  metal-only stage of `final_m1` routed on a finished layout, with the
  other wires held.
- The group wait case of the final revision checks that no packet of
  another input leaves the held member more than 16 cycles after the
  group header's `rx_valid` cycle ahead of the group packet, and passes.
  The group packet itself leaves after 17 cycles at worst on this
  commit's RTL (`FIGURE group_wait_cycles` 17, run r38), 16 before. Finding L10 of the
  design review, a group whose placeholder has no credit while its other
  member is held by a stream, has no bench case.
- The mutant that drops the reset of `next_asked` survives in both
  revisions (`make bench` of each on the bench of commit e872830: 29 of
  30 drawn mutants caught, one proved equivalent, 20 of 20 control
  mutants, and the CI rehearsal of commit 5ad9766). No bench case can
  catch it in functional operation, by the reasoning below, which was
  not proved. Without its reset the register still takes its input at
  every `clk` edge, and that input is 0 unless `route_state` is at send,
  which it is not from the moment the core enters reset. The core reset
  is asserted and released on `clk` edges, so every core reset holds
  across at least one edge and the register is 0 when the core leaves
  reset, as in the design. Until that edge the old value reaches only
  terms that also need `route_state` at send, and `next_taken`, which
  the reset holds at 0. Only a core reset without a `clk` edge inside it
  could keep the old value, with `scan_mode` high to bypass the
  synchronizer, which the interface specification (sections 7.1 and 8)
  excludes. With the mutant applied by hand to a copy of the RTL, the
  register was compared with the design's in every cycle outside reset
  through `test=resets` (mid-traffic core resets of 4 to 8 cycles, from
  random start states, seeds 1 to 3 of both revisions) and showed no
  difference. The other reading of a lost reset, a register that keeps
  its value while the reset holds, is caught at the ports by the same
  test (base revision, seeds 1 to 3, assertions off), so the survivor is
  the register clocked through the reset. In release 1.2, three of the
  catches rested on readings of the documents. The two
  kept-address mutants that cost an extra table lookup are caught by a
  lone header of another port that leaves after 11 cycles, from the
  design specification (section 3.3: a header that takes the kept route
  takes no table cycle) and the exact 10 cycles of the interface
  specification (section 4.5). The group-term mutant of the final
  revision is caught by a member change that the interface
  specification (section 4.6, rule 3) requires once a member's state is
  steady, while a change inside its 8-cycle window may go either way.
- The bench's header wait check (`test=workload`) holds a header that
  waits behind another input's packet end to 5 cycles after that end,
  the figure of the RTL before the short-packet change. The bound of the
  design specification, section 3.2, is checked by the claim cases of
  the same run.
- The RTL assertions (`one_grant`, `one_output`, `grant_sends` and the
  others) are active in the bench runs of the sign-off command, since
  Verilator 5.046 compiles them by default. The mutant runs simulate the
  synthesis front end's netlist, which has no assertions, so a mutant is
  caught only by the checks at the ports. Started from random register
  values (Verilator `+verilator+rand+reset+2`, seed 1), `test=resets`
  stopped at the first `clk` edge on `a_commit_slot_open` of
  `out_arbiter`, before the power-on reset had reached the core, since
  the assertion is disabled only by the core reset, which holds a random
  value until then. The RTL runs of the sign-off command start from zeros.
- The hand-off SPEF files take their resistance from the kit's maximum
  and minimum rule sets (Metal2 to Metal5 at 1.182 and 0.838 of nominal)
  and their capacitance from the nominal rules scaled by 1.12 and 0.88,
  because the kit's derived sets carry four times the nominal coupling
  capacitance. Sign-off keeps nominal resistance, 7.6% to 12.2% less
  than the maximum set on the block's longest nets.
- The timing models are written without the block's 5% derating, which
  the views stage adds to the setup and hold arcs of every budgeted
  input. That correction was compared with the block's own timing on one
  pin. The abstract has not been used by a chip router, nor the GDS in a
  chip layout, and no model covers scan capture.
- Each SRAM's clock pin stays on its local buffer's net, ahead of its
  read registers, where the plan put it on their middle leaf (design
  review, R10). The design specification, section 6, gives the reason
  from the slacks of the read, address and write paths.
- The bench check of round robin among outputs after an unusable route
  was seen to fail on the mutant that it was written for, through one of
  its three messages only. It takes the round robin to start after the
  output taken last, which the design specification (section 3.2) does
  not state in those words.
