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
placement: `base`, and `final`, which adds adaptive group routing as a
patch on the base RTL (`eco/`). A third, `final_m1`, is a metal-only
change of the final revision's layout that gives each input port a
register bit to turn adaptive routing off.

![Routed base revision, run r20](runs/r20_route.png)

The routed final revision is in `runs/r21_route.png`, and the spares
and new nets of `final_m1` in `runs/r27_final_m1_spares.png`.

Release 1.2 adds `final_m1`: register `IN_CTRL` at 0x0100 + 0x10 n + 7,
bit 0 `adaptive` (reset 1). With the bit cleared, a port's group headers
go to the lowest port of their mask as in the base revision (interface
specification, sections 4.6 and 6.2). It is made on spare cells in the
metal and via layers alone, and its sign-off variant freezes the base
layers, pins, pin order and outline against the final layout that it
starts from. All three revisions are signed off, with SIGNOFF PASS from
one `make signoff` on a clean clone of commit cfdb6b9 (run r27).

The table gives the specification's targets against the figures of the
sign-off runs of run r27. That build repeated release 1.1's base and
final layouts exactly, and every figure of their sign-off runs equals
that of runs r20 and r21.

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
| Group header wait with every member held (final revision) | <= 16 cycles after the holder's packet | \- | 16 | 16 |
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

Run records are in `runs/` (`runs.rst` holds the run table, r24 to r27
cover this release), and `runs/signoff.csv` holds the figures recorded
by the three sign-off runs of r27.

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
design, bench, coverage and mutant checks of the final revision and of
`final_m1`, on half the threads each. The project's own floorplan and scan checks, the
four-state reset check, a scan shift simulation through every chain of
the placed netlist, and the sign-off command's early check on the placed
database follow. The stages can be run alone:

| Target | Result |
|---|---|
| `make synth` | `build/base/1_synth.v`, flat Yosys synthesis |
| `make floorplan` | `build/base/2_floorplan.odb`, outline, macros, pins, scan flip-flops |
| `make pdn` | `build/base/3_pdn.odb`, power grid |
| `make place` | `build/base/4_place.odb`, placement, spare cells, repair, scan chains |
| `make cts` | `build/base/5_cts.odb`, clock trunk and tree, repair at both corners |
| `make route` | `build/base/6_route.odb`, global and detailed routing, antenna rounds, and a repair on the extracted parasitics routed again in the same session (`ROUTE_REPAIR=0` leaves it out; `RESIZE_CELL="instance master"` sizes one cell in it) |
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
| `make early` | `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make ci-bench` | the same with the placement check and the goals, on the placed database |
| `make benches` | `make bench` of the three revisions side by side |
| `make drc-extra` | DRC of the final layout with the kit's extra rules, about 100 minutes at `THREADS=3`, outputs in `build/base/drc_extra` |
| `make signoff` | every stage to GDS, the hand-off views and their chip-level read, the project's checks and the whole sign-off run of all three revisions: the base and final layouts side by side, then `final_m1` from the final layout, with the base and final sign-off runs at 4 cores beside it |
| `make signoff-one` | the same for one `REVISION`; the final revision's frozen checks read the base layout, and those of `final_m1` the final layout |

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

`REVISION=final_m1` applies `eco/final_m1_rtl.patch` and
`eco/final_m1_bench.patch` after the final revision's patches, in
`build/final_m1`. `make synth` synthesizes the patched RTL, which the
equivalence check reads. `make finish` first builds the final revision
to `build/final/6_final.odb` and then runs the metal-only stage on it:
`eco_m1_access.py`, `eco_m1.tcl`, `eco_m1_route.py` and
`eco_m1_finish.tcl` (design specification, section 7). The stage stops
when the start's cell digest differs from `eco/final_m1_start.sha256`.
Its `check`, `scan`, `early`, `views` and `signoff-one` targets take the
stage's database and netlist. The targets `floorplan` to `eco` stop, since
`final_m1` has no layout of its own RTL. The sign-off variant is
`rtr_core-final_m1` (`signoff/final_m1.toml`), frozen against
`build/final/6_final.odb`.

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
`THREADS=8` and the lowest priority, beside an extra-rule DRC run.

On this machine (15 cores, 47 GB), the stages to the clock tree took 7
minutes for each revision and the route stage about 70 minutes at
`THREADS=7`. A whole sign-off run took 25 minutes for the base and 40
for the final revision at `THREADS=4` to 6. The final revision's run
was ended by the kernel for lack of memory while both extra-rule DRC
runs and another route stage ran beside it (run r21), so it is best run
with no more than one DRC run beside it.

## Tools

The sign-off is the installed `signoff` command, configured in
`signoff/rtr_core.toml` with the specification's limits in
`signoff/rtr_core.limits.toml`. Only its SIGNOFF PASS signs the design
off. The flow needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`.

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
the final revision's RTL, made in metal on its layout (Table 7).

## Open items

What follows is not met, not checked, or holds only in part. All three
revisions passed every check of their sign-off runs in run r27, and
`signoff/pending` is empty.

- The place stage's `optimize_mirroring` does not repeat itself: from
  the same power grid database at the same thread count, the final
  revision's placement mirrored 39,190 instances in four runs and
  39,189 in four others (run record r26). Run r27 gave 39,190, release
  1.1's layout. A clean build that gives 39,189 stops the ECO stage of
  `final_m1` at its digest check, and the place stage must then be run
  again. The cause inside the tool was not found. In the base revision
  the clock tree stage evens the difference out.
- The ECO route leaves what its ten passes do not clear to sign-off:
  six Metal2 spacing violations of the router remained in run r27, two
  at port 5's group NOR2 between changed nets and held nets over 1.4 mm
  long, which it does not move, and four at port 2's register logic.
  Sign-off's DRC and the extra rules found no error there. The stage
  keeps the last pass's result, though passes 4 and 5 had left three.
- The ECO stage's route passes move held nets that take part in a
  violation (51 in run r27, one clock leaf net among them), so "every other wire held" holds for
  all but those.
- The route stage's repair step sized one cell in run r25 and has not
  yet added a buffer; hold repair still runs `repair_timing` in the
  routing session, which has not been needed since the EST-0104 stops
  were seen only on setup repair.
- The extra DRC rules (`make drc-extra`) found nothing on the GDS of
  runs r20 and r21, which run r27 rebuilt exactly, and on that of
  `final_m1` from run r27 (862 rules, 90 minutes at `THREADS=6`). The
  sign-off command notes that they do not check density.
- The reset nets that the ECO stage chose for the new flip-flops are
  not named in its reports (run record r27 names them from a scratch
  query of the finished database).
- The final revision's setup margin rests on how the detailed router
  lays out a few long grant nets: the same global route gave +0.171 ns
  in runs r21 and r27 and, on r25's placement, a miss that the repair
  step mended.

- A VC that has filled while its output was blocked runs at the rate of
  a lookup per packet (1,599 words per 1,000 cycles for alternating
  addresses, measured once with a scratch bench task after a 300-cycle
  credit stall) until its source pauses and the VC drains (design
  specification, section 3.1). No bench figure measures it.
- A lone header can wait behind a table lookup of its port's other VC,
  which holds the port's lookup slot, as in release 1.0. The figures of
  the interface specification, section 4.5, leave this case out.
- With four inputs of a table sending changing addresses at full rate,
  each register access to that table delays every later lookup of its
  ports by one cycle until a table cycle goes unused (design
  specification, section 3.3). The bench's row-write case read 3,992
  words per 1,000 cycles.
- A router pass in a new session does not close on a whole routed
  database (runs r08, r09 and r12), so the final revision's ECO stage
  routes nothing and passes the routed database on. Only the metal-only
  stage of `final_m1` routes on a finished layout, with the other wires
  held.
- The group wait case of the final revision meets its 16-cycle bound
  with no margin (`FIGURE group_wait_cycles` 16). Finding L10 of the
  design review, a group whose placeholder has no credit while its other
  member is held by a stream, has no bench case.
- Every drawn mutant is caught in the three revisions (run r27, which
  drew the same mutants of `final_m1` as run r25). No drawn mutant of
  `final_m1` fell on its `IN_CTRL` lines, so the bench's cases were seen
  to fail on 15 faults planted by hand in scratch copies of the RTL
  instead.
  Three of the catches rest on readings of the documents. The two
  kept-address mutants that cost an extra table lookup are caught by a
  lone header of another port that leaves after 11 cycles, from the
  design specification (section 3.3: a header that takes the kept route
  takes no table cycle) and the exact 10 cycles of the interface
  specification (section 4.5). The group-term mutant of the final
  revision is caught by a member change that the interface
  specification (section 4.6, rule 3) requires once a member's state is
  steady, while a change inside its 8-cycle window may go either way.
- The W2 case's bounds (22 cycles for the other VC's packet with its
  output free, 16 after the holder's end) were derived for the bench
  from the rules of the design specification, section 3.2, which does
  not state them as figures.
- The bench's header wait check (`test=workload`) holds a header that
  waits behind another input's packet end to 5 cycles after that end,
  the figure of the RTL before the short-packet change. The bound of the
  design specification, section 3.2, is checked by the claim cases of
  the same run.
- The RTL assertions (`one_grant`, `one_output`, `grant_sends` and the
  others) are active in the bench runs of the sign-off command, since
  Verilator 5.046 compiles them by default. The mutant runs simulate the
  synthesis front end's netlist, which has no assertions, so a mutant is
  caught only by the checks at the ports.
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
