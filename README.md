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
placement: `base`, built here, and `final`, which adds adaptive group
routing and has been synthesized, placed and run on the bench, but not
routed.

![Routed base revision, run r05](runs/r05_route.png)

The design is not signed off. The RTL is frozen (section RTL freeze
below). The table gives the specification's targets against the figures
of the last whole sign-off run, r05, unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 140 MHz, slow corner, 5% OCV, 210 ps | WNS >= 0 | +0.195 ns | r07 sign-off, timing checks only |
| Hold at every corner, 50 ps | WNS >= 0 | +0.060 ns | r07 sign-off, timing checks only |
| Slew, capacitance, fanout | Liberty limits | met | r07 sign-off, timing checks only |
| Clock-pin slew at typical | <= 150 ps | met, 66.2 ps | r07 sign-off, timing checks only |
| Throughput, packets that keep their output | >= 3,960 words per 1,000 cycles | 3,999 | bench `test=workload` |
| Throughput, two-word packets that change output | full rate | 4,000 | bench `test=workload` |
| Throughput, two-word packets on one VC that keep their output | full rate, 3,960 | 4,000, one address per input (1,605 before the short-packet change) | bench `test=workload` |
| Header latency, no contention | <= 14 cycles | 13 cycles | bench `test=latency` |
| Cells less buffers and ties | about 57,000 (corrected from 30,000 by run r01), at most 65,000 | 61,473 (54,620 in r02) | `make synth` after the short-packet change |
| Utilization, scan netlist and macros | 44% at RTL freeze | 45.9% (43.9% in r05), 47.9% as placed | `make check` after the short-packet change |
| Cells less buffers and ties, final revision | about 61,500, at most 65,000 | 63,837 (56,783 before the short-packet change) | `make synth REVISION=final THREADS=3`, r06 |
| Utilization, final revision | 44% at RTL freeze, same outline | 46.5%, 48.7% as placed, worst setup slack +0.61 ns after placement | `make check REVISION=final THREADS=3`, r06 |
| Header latency, final revision | <= 14 cycles | 13 cycles, 13 for group headers | `signoff run signoff/rtr_core.toml -D revision=final --only lock,design,bench -j 3` |
| Outline | about 4:1, long edges north and south | 4,229.76 x 1,054.62 um, 4.01 | r05 |
| Scan chains | 8, one clock each, core-clock chains within one flip-flop | 8: 134 ring clock, 7 x 1,676 or 1,677 core clock | r05 |
| Static IR drop, fed at the chip's strap crossings | <= 3% per rail | 0.12% | r05 sign-off |
| DRC and LVS | clean | clean | r05 sign-off; extra DRC rules clean in r04 |

Run records are in `runs/` (`runs.rst` holds the table). Bench figures
come from the sign-off command's bench check on the committed RTL.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the flow of the base revision through placement, then the
sign-off command's lock, design, bench, coverage, mutant, placement and
goal checks of the base revision on the placed database beside the lock,
design, bench, coverage and mutant checks of the final revision, on half
the threads each. The project's own floorplan and scan checks, the
four-state reset check, a scan shift simulation through every chain of
the placed netlist, and the sign-off command's early check on the placed
database follow. The stages can be run alone:

| Target | Result |
|---|---|
| `make synth` | `build/base/1_synth.v`, flat Yosys synthesis |
| `make floorplan` | `build/base/2_floorplan.odb`, outline, macros, pins, scan flip-flops |
| `make pdn` | `build/base/3_pdn.odb`, power grid |
| `make place` | `build/base/4_place.odb`, placement, repair, scan chains |
| `make cts` | `build/base/5_cts.odb`, clock trunk and tree, repair at both corners |
| `make route` | `build/base/6_route.odb`, global and detailed routing |
| `make eco` | `build/base/6_eco.odb`, repair on the extracted parasitics of the routed database, rerouted with the non-default-rule nets held |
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
| `make benches` | `make bench` of both revisions side by side |
| `make drc-extra` | DRC of the final layout with the kit's extra rules, about two hours, outputs in `build/base/drc_extra` |
| `make signoff` | every stage to GDS, the hand-off views and their chip-level read, the project's checks and the whole sign-off run, of the base and then of the final revision |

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
date. `THREADS` sets the thread count of every OpenROAD stage and the cores
of `make bench` (8 by default, and in CI). With `THREADS=2`, `make bench`
took 9 minutes 27 seconds, most of it in the Verilator builds of the
bench, coverage and mutant checks, which run side by side, and `make bench
REVISION=final` took 9 minutes 45 seconds. `make benches THREADS=2`, one
core per revision, took 18 minutes 17 seconds. `make ci` with the final
revision's bench at `THREADS=8`, the setting of CI, has not been timed.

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

## RTL freeze

The RTL was frozen at commit eec6c24, on which runs r04 and r05 were
built. The outline is fixed with it: die 4,229.76 x 1,054.62 um
and core 4,209.60 x 1,031.94 um, where the synthesized base netlist with
scan flip-flops and the ten SRAMs reads 43.9% of the core against the
specification's 44%. The final revision must fit the same outline and
pins. Later RTL changes need a reason from a report, a review or a
failing test. The first such change carries two-word packets on one VC
at full rate (design review, Tables 3 and 4). It was built through
placement only, with 3 threads, and no sign-off run has been made on it.
Table A compares the placed figures at the slow corner with a placement
of the RTL before the change, made with the same flow and 2 threads.

Table A. Setup slack after placement, slow corner

| Endpoints | Before the change | After the change |
|---|---|---|
| Whole design | +0.65 ns | +0.62 ns |
| Arbiter credit registers, end of the one-cycle grant path | +1.01 ns | +1.07 ns |
| Arbiter request registers, after the crossing | +3.12 ns | +2.65 ns |
| Input request registers | +0.99 ns | +0.65 ns |

The grant path kept its margin. The two-word request made the input's
request logic deeper, so its request registers lost about 0.35 ns and
now hold the worst endpoints of the placed design. Flat synthesis names
most of them after the arbiters' input nets (for example
`gen_port[0].u_out_arbiter.req_first[31]`, the register of input 7).
Whether they close after routing at the sign-off corners is not known. The floorplan check of this placement fails on
scan chain balance: the stitcher cuts the core-clock flip-flops into
slices of equal unit count, where a unit is one flip-flop or a
synchronizer pair, so two pairs in one slice gave chains of 1,752 to
1,754 flip-flops. The r05 figures in the table above are for
the RTL before the change.

## Open items

The design is not signed off. Run r05 is the last whole sign-off run, on
the routed database of the committed flow, with the kit's extra DRC rules
left out (`[decks]` in `signoff/rtr_core.toml`). Run r04 ran every check
with the extra rules, which found nothing. Its misses stand in
`signoff/pending` and in the list below.

- Run r07 closed the load and fanout misses of r05 (run record r07), but
  only the timing, clocks and electrical checks of the sign-off ran on
  its layout, and the antenna check. That check fails on one net,
  `p4_rx_data[32]` at a hold buffer (ratio 367 against 200), which the
  route stage's three antenna rounds left over the rule.
- The ECO stage (`make eco`) feeds nothing. On run r05 its router pass
  opened 11 nets of the clock trunk, which carry a non-default rule
  (run record r05).
- The ECO stage holds the non-default-rule nets out of its router pass,
  but the router still rips up and reroutes every other net of the
  routed database. On run r05's database its edits left 1 router
  violation after 60 iterations (run record r08). The stage passes the
  routed database on unchanged when there is nothing to repair, and also
  when its router pass ends with violations, so that finish never takes a
  worse database.
- The netlist is 54,620 cells against the first estimate of 30,000 (now
  corrected to about 57,000 for the base and 61,500 for the final
  revision, design specification, section 2.2), at the
  smallest allowed `NUM_VC` of 2 (run r01).
- Two-word packets on one VC that keep their output run at full rate
  only when each header repeats the address byte of the packet ahead of
  it on that VC, so that the packet continues on the kept route (design
  specification, section 3.1). A packet that changes address is looked
  up at the head, as every packet was before the change. The bench does
  not measure that case. A copy of its short-packet case that alternated
  two addresses for the same output, run outside the bench, gave 1,605.
  Full rate for any address needs a deeper look-ahead. An 8-word head
  buffer scanned into a 4-entry route queue per VC reached 4,000 on the
  bench but synthesized to 69,820 cells, past the ceiling of 65,000, and
  a 4-word one with the same scan reached 2,667, because once a VC has
  words in the SRAM at full rate the SRAM never drains and the head
  buffer is the only look-ahead.
- The claim cases of `test=workload` check the bound of the design
  specification, section 3.2 (`claimed_streams`, 8 rounds over every
  input and both VCs), the same stream with the waiting input busy on
  its other VC (`busy_claimers`), and two inputs that each wait for the
  other's output VC (`crossed_waits`, design review, Table 4, W3). The
  waiting header left at most 13 cycles after its `rx_valid` cycle, and
  19 with the waiting input busy. The first two cases failed on a
  scratch copy of the RTL with the claim mask held open and the round
  robin of first words replaced by the lowest port (45 stream packets
  ahead of the waiting one, 199 cycles), and `crossed_waits` failed on
  one whose input kept a waiting target while another output had a ready
  channel, as the first fairness rule did. With the claim mask alone held
  open (`rtl/out_arbiter.sv`, line 273) all three pass, because a waiting
  first word that stays in the request wins the next free slot by the
  round robin alone. `signoff run signoff/rtr_core.toml --only
  lock,design,bench,coverage,mutants --out build/sig-base -j 2` with
  these three cases caught 29 of 30 mutants (20 of 20 in control logic)
  with that mutant the survivor, at 100% of lines and 99.5% of branches.
  Two standing-claim cases (base revision only) let the waiting input
  leave for a 40-word packet to a third output 2 to 4 cycles after its
  header, while the holder sends 16-word packets, so the holder's packet
  ends while the claim stands and the claimer is out of the request. No
  holder packet whose first word leaves more than 16 cycles after the
  waiting header's `rx_valid` cycle may go ahead of it.
  `standing_claims` in `test=workload` sweeps every output on both VCs
  at two phases, and `standing_claim_holders` in `test=deletion` sweeps
  every holder input on both VCs at output 0. In each, the waiting
  header left after its input's other packet in 8 of 16 rounds. A
  scratch copy of the RTL with the claim mask of output 0 held open for
  every input failed `standing_claims` in all of its output-0 rounds,
  with 2 or 3 holder packets ahead. The sign-off mutant, planted in the
  synthesized netlist, survived `standing_claims` alone (the same
  command on commit 239a749, 29 of 30 caught), most likely because it
  opens the mask for fewer inputs than the scratch copy, which was not
  examined further. It is caught by
  `standing_claim_holders` (`signoff run signoff/rtr_core.toml --only
  lock,design,bench,coverage,mutants --out build/sig-base2 -j 3`: 30 of
  30 mutants and 20 of 20 in control logic caught, no survivor, 100% of
  lines and 99.5% of branches). The workload run took 35,113 cycles of
  its 40,000-cycle watchdog (12% margin) and the base deletion run
  17,368 of 30,000 (9,609 before `standing_claim_holders`).
- The RTL assertions (`one_grant`, `one_output`, `grant_sends` and the
  others in `in_port` and `out_arbiter`) are active in the bench runs of
  the sign-off command, since Verilator 5.046 compiles them by default
  (`one_output` fired there on a planted fault of the final revision).
  The mutant runs simulate the synthesis front end's netlist, which has
  no assertions, so a mutant is caught only by the checks at the ports.
- The bench's header wait check (`test=workload`) holds a header that
  waits behind another input's packet end on its output VC to 5 cycles
  after that end, the figure of the RTL before the short-packet change.
  The bound of the design specification (section 3.2) is checked by
  `claimed_streams` above.
- The final revision with adaptive group routing is placed only (run
  r06, 63,837 cells less buffers and ties, 4.07% over the base's 61,339,
  46.5% utilization). Its path from the table's row register through the
  group search to the port's target and request registers has +0.89 ns
  after placement. Clock tree, routing and sign-off timing have not been
  run on it.
- The final revision passes every run of its bench, with the group cases
  of `eco/final_bench.patch` in `test=deletion` (`signoff run
  signoff/rtr_core.toml -D revision=final --only
  lock,design,bench,coverage,mutants --out build/sig-final -j 3`, bench
  of commit e1c9625: 29 of 30 mutants and 20 of 20 in control logic
  caught, 100% of lines and 99.5% of branches, group header 13 cycles,
  group workload 3,968 words per 1,000 cycles). The later bench change
  adds only base-revision rounds, which the final revision skips. A
  build of an earlier bench with `--assert` passed all 12 runs. The
  mutant that inverts bit 1 of the VC 1 member index in the request hold
  of port 1 (`in_port.sv`, line 712, after the patch) is now caught in
  `test=deletion` by `group_held_member`. That case uses a group of
  members 1 and 3 with member 3 locked, and a path packet of input 6
  takes member 1 at offsets from 3 cycles after to 6 cycles before the
  group header, from inputs 0 to 5 on both VCs. The header finds member
  1 locked or loses its first request for it, and must take member 1
  within 100 cycles once the path packet ends. It waited behind the path
  packet in 72 of 120 rounds. A scratch copy of the patched RTL with the
  bit inverted failed it 6 times, all on input 1 VC 1. One mutant
  survives, the claim mask held open in port 0 (`out_arbiter.sv`, line
  273). In the final revision a claim ends when the claimer's request
  drops its first word, so the standing-claim cases do not apply, and
  the other claim cases pass for the reason given above. The deletion
  run of the final bench took 82,095 cycles of its 120,000-cycle
  watchdog (77,529 before `group_held_member`).
- The final revision's patch changes `out_arbiter`. A claim also ends when
  the claimer's request no longer holds a first word for the output VC,
  since a group header that moved away left its claim standing and the
  output VC then took no other port's first word (design review, Table
  5, A4). The design specification, sections 3.2 and 3.5, does not yet
  state this. A group header never claims an output VC, so the claim
  bound of section 3.2 does not cover a group packet whose members are
  all held by inputs that send packets back to back.
- The hand-off SPEF files take their resistance from the kit's maximum
  and minimum rule sets (Metal2 to Metal5 at 1.182 and 0.838 of nominal)
  and their capacitance from the nominal rules scaled by 1.12 and 0.88,
  because the kit's derived sets carry four times the nominal coupling
  capacitance. Sign-off itself keeps nominal resistance. On the block's
  longest nets that is 7.6% to 12.2% less resistance than the maximum set.
- The timing models are written without the block's 5% derating, which
  the views stage adds to the setup and hold arcs of every budgeted input
  (at most 0.184 ns at the slow corner in the functional mode). That
  correction was compared with the block's own timing on one pin. In the
  chip-level read (`make readviews`) the flat read of the netlist and SPEF
  leaves the block's port nets without parasitics on the chip's side. The
  abstract has not been used by a chip router, nor the GDS in a chip
  layout.
- The bench check of round robin among outputs after an unusable route
  was seen to fail on the mutant that it was written for, through one of
  its three messages only. It takes the round robin to start after the
  output taken last, which the design specification (section 3.2) does
  not state in those words.
