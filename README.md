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
patch on the base RTL (`eco/`).

![Routed base revision, run r09](runs/r09_route.png)

The routed final revision is in `runs/r10_route.png`.

The base revision is signed off: `make signoff` on a clean checkout
ended SIGNOFF PASS for `rtr_core-base` (run r09, layout of commit
64edb85, whose base RTL and constraints are those of this release, and a
second whole sign-off run of that layout with the bench of commit
fd93ae0). The final revision, built in the same outline and pins with
`eco/final_rtl.patch`, ended SIGNOFF PASS for `rtr_core-final` (run
r10, commit 4c4144a), with its frozen check of pins, pin order and
outline against the base revision's layout.
The table gives the specification's targets against the figures of the
sign-off runs, r09 for the base and r10 for the final revision.

| Target | Specification | Base, r09 | Final, r10 |
|---|---|---|---|
| Setup at 140 MHz, slow corner, 5% OCV, 210 ps | WNS >= 0 | +0.141 ns | +0.323 ns |
| Hold at every corner and mode, 50 ps | WNS >= 0 | +0.028 ns | +0.048 ns |
| Slew, capacitance, fanout | Liberty limits | met | met |
| Clock-pin slew at typical | <= 150 ps | 71.2 ps | 73.5 ps |
| Port skew of `clk` at the port registers, slow | <= 0.5 ns | 0.219 ns | 0.151 ns |
| Throughput, packets that keep their output | >= 3,960 words per 1,000 cycles | 4,000 | 4,000 |
| Throughput, two-word packets that change output | >= 3,960 | 4,000 | 4,000 |
| Throughput, two-word packets on one VC that keep their output and address | >= 3,960 | 4,000 | 4,000 |
| Header latency, no contention | <= 14 cycles | 13 | 13 |
| Group header latency (final revision) | <= 14 cycles | \- | 13 |
| Cells less buffers and ties | at most 65,000 | 61,463 | 63,988 |
| Utilization, scan netlist and macros | 44% at RTL freeze, 42% to 48% after | 45.9% | 46.6% |
| Outline | about 4:1, long edges north and south, frozen | 4,229.76 x 1,054.62 um | the same (frozen check) |
| Scan chains | 8, one clock each, core-clock chains within one flip-flop | 134 ring clock, 7 x 1,752 or 1,753 | 134 ring clock, 7 x 1,778 or 1,779 |
| Static IR drop, fed at the chip's strap crossings | <= 3% per rail | 0.125% | 0.158% |
| Mutants caught, all and control logic | at least 85% and 70% | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Coverage, lines and branches | 90% each | 100%, 99.5% | 100%, 99.5% |
| DRC and LVS | clean | clean | clean |
| DRC with the kit's extra rules | clean | clean (`make drc-extra` on the r09 GDS, 91 minutes) | not run |

Run records are in `runs/` (`runs.rst` holds the run table), and
`runs/signoff.csv` holds the figures recorded by both sign-off runs.

## Release 1.0

Release 1.0 hands over both revisions from one outline and pin
placement, with the figures of runs r09 and r10. `make signoff` builds each revision from a clean checkout to
GDS, through the ECO stage, writes the hand-off views of both and runs
the project's checks and the whole sign-off run of each. `make views
REVISION=base` or `REVISION=final` writes the GDS, abstract LEF,
netlist, Liberty per mode and corner, SPEF per corner and SDC per mode,
and the integration notes (`doc/integration.rst`) give what the chip
must know about them.

| Item | Base | Final |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS (r09) | SIGNOFF PASS (r10) |
| Commit of the figures | 64edb85 (layout), fd93ae0 (bench and sign-off) | 4c4144a |
| RTL | `rtl/` | `rtl/` with `eco/final_rtl.patch` |
| Bench | `tb/` | `tb/` with `eco/final_bench.patch` |
| Sign-off configuration | `rtr_core-base` | `rtr_core-final`, frozen pins, pin order and outline |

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
| `make place` | `build/base/4_place.odb`, placement, spare cells, repair, scan chains |
| `make cts` | `build/base/5_cts.odb`, clock trunk and tree, repair at both corners |
| `make route` | `build/base/6_route.odb`, global and detailed routing, then repair on the extracted parasitics and routing again in the same session |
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
core per revision, took 18 minutes 17 seconds. `.ci/run` on a clean
clone of commit 63310bd, with `CI=true` and an empty home folder, took 18
minutes 31 seconds at `THREADS=8`, beside two routing runs on the same
machine.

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
One change followed, for a failing goal: two-word packets on one VC that
keep their output ran at 1,605 words per 1,000 cycles. It was reviewed
as a proposal before its RTL was written together with the final
revision's adaptive routing (design review, Tables 4 and 5). Each VC now
keeps the route of its current packet with the header's address byte,
so a next packet with the same address continues without a lookup, the
request carries two words per VC with end and first marks, and a waiting
first word claims a locked output VC in its arbiter. It added 6,853
cells to the base, and the outline held (45.9%).

## Open items

What follows is not met, not checked, or holds only in part. None of it
fails a check of the sign-off runs, and `signoff/pending` is empty.

- Short packets run at full rate only when each header repeats the
  address byte of the packet ahead of it on its VC (design
  specification, section 3.1). Two-word packets that alternate two
  addresses for the same output run at 1,605 words per 1,000 cycles
  (bench figure `words_per_kcycle_alternating`, not a goal). Three
  designs were run: a second route per VC (2,667), an 8-word head buffer
  scanned into a route queue per VC (4,000 for any address, but 69,820
  cells, past the ceiling of 65,000), and the same scan with the 4-word
  head buffer (2,667). Full rate for any address needs a longer
  look-ahead than the cell ceiling allows in this architecture.
- The repair after routing is a step of the route stage, in the session
  of its detailed route, where the router keeps the wires of every
  untouched net (run record r12). A router pass in a new session does
  not close on a routed database (runs r08, r09 and r12), so the ECO
  stage routes nothing and passes the routed database on. The step has
  not yet closed an edit: a buffer sized in r12 routed with no router
  violation, but both of its nets were left without a wire, and the
  stage now stops on that. On a database that needs no repair, as in
  both signed-off revisions, the step changes nothing.
- One mutant of the final revision's draw survives its bench (29 of 30
  caught, 20 of 20 in control logic): it holds the claim mask of
  `out_arbiter` open (`rtl/out_arbiter.sv`, line 273, port 0). In the
  base revision the standing-claim cases of `test=workload` and
  `test=deletion` catch it (30 of 30 in the second sign-off run of r09), but in
  the final revision a claim ends when the claimer leaves the request,
  so those cases do not reach it, and no final-only case has been built.
  In each standing-claim sweep the waiting header left before its input
  went away in 8 of 16 rounds, so only half the rounds test a standing
  claim. The base workload run takes 35,113 cycles against its watchdog
  of 40,000.
- Finding W2 of the design review (a port that streams short packets on
  one VC while its other VC holds a packet for another output) has its
  fix in the RTL but no bench run of its own. The claim cases with the
  waiting input busy on its other VC come nearest to it.
- A group header does not wait as a claimer, so the claim bound of the
  design specification, section 3.2, does not cover a group packet whose
  members are all held by inputs that send packets back to back. The
  bench's group workload varied from 3,497 to 3,996 words per 1,000
  cycles with the history of earlier cases, and is not a goal.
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
