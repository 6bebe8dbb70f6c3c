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
routing and is not built yet.

![Placed base revision, run r02](runs/r02_placement.png)

The design is not signed off. The table gives the specification's
targets against the figures measured so far and the run that gave each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed setup at 140 MHz, slow corner, 5% OCV, 210 ps | WNS >= -0.36 ns | +0.64 ns, ideal clocks | r02 |
| Routed setup, slow corner | WNS >= 0 | -0.562 ns on 3 endpoints, older netlist | r03 |
| Hold at every corner, 50 ps | WNS >= 0 | met in sign-off, older netlist | r03 |
| Throughput, packets that keep their output | >= 3,960 words per 1,000 cycles | 3,999 | bench `test=workload` |
| Throughput, two-word packets that change output | full rate | 4,000 | bench `test=workload` |
| Throughput, two-word packets on one VC that keep their output | full rate, 3,960 | 1,605 (open) | bench `test=workload` |
| Header latency, no contention | <= 14 cycles | 13 cycles | bench `test=latency` |
| Cells less buffers and ties | about 30,000, at most 60,000 | 54,620 | r02 |
| Utilization, scan netlist and macros | 44% at RTL freeze | 43.9% | r02 |
| Outline | about 4:1, long edges north and south | 4,229.76 x 1,054.62 um, 4.01 | r02 |
| Scan chains | 8, about 1,000 flip-flops each | 8: 134 ring clock, 7 x 1,676 core clock | r02 |
| Static IR drop | <= 3% per rail | sign-off ir check passed, older netlist | r03 |
| DRC and LVS | clean | LVS passed on an earlier route of r03, DRC not finished | r03 |

Run records are in `runs/` (`runs.rst` holds the table). Bench figures
come from the sign-off command's bench check on the committed RTL.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage, mutant and
goal checks, the flow through placement with the project's own floorplan
and scan checks, the four-state reset check, a scan shift simulation
through every chain of the placed netlist, and the sign-off command's
early check on the placed database. The stages can be run alone:

| Target | Result |
|---|---|
| `make synth` | `build/base/1_synth.v`, flat Yosys synthesis |
| `make floorplan` | `build/base/2_floorplan.odb`, outline, macros, pins, scan flip-flops |
| `make pdn` | `build/base/3_pdn.odb`, power grid |
| `make place` | `build/base/4_place.odb`, placement, repair, scan chains |
| `make cts` | `build/base/5_cts.odb`, clock trunk and tree, repair at both corners |
| `make route` | `build/base/6_route.odb`, global and detailed routing |
| `make eco` | `build/base/6_eco.odb`, repair on the extracted parasitics of the routed database, edits routed |
| `make finish` | `build/base/6_final.odb`, fill, DEF, netlist and GDS |
| `make views` | `build/base/views/rtr_core.gds`, layout for the chip |
| | `build/base/views/rtr_core.lef`, abstract with edge pins, supply straps and obstructions |
| | `build/base/views/rtr_core_slow.lib`, `rtr_core_fast.lib`, timing model per corner |
| | `build/base/views/rtr_core.v`, netlist without fill cells |
| | `build/base/views/rtr_core_slow.spef`, `rtr_core_fast.spef`, parasitics per corner |
| | `build/base/views/rtr_core.func.sdc`, functional constraints as written by the timer |
| `make feeds` | `signoff/feeds.toml`, feed points of the IR drop check |
| `make check` | floorplan and scan targets of the placed design |
| `make scan` | scan shift simulation through every chain, in Verilator |
| `make xcheck` | four-state reset simulation in Icarus |
| `make early` | `signoff run --early` on the placed database |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants,goals` |
| `make signoff` | every stage to GDS, the hand-off views, the project's checks and the whole sign-off run |

A stage is redone when the content of one of its inputs changes, not its
date. `THREADS` sets the thread count of every OpenROAD stage and the cores
of `make bench` (8 by default, and in CI). With `THREADS=2`, `make bench`
took 9 minutes 27 seconds, most of it in the Verilator builds of the
bench, coverage and mutant checks, which run side by side.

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
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures |

## Open items

The design is not signed off. Run r03 took an older netlist of this RTL
through the clock tree, routing and GDS and ran most of the sign-off
checks on it; no whole sign-off run of the committed RTL exists yet. Its
misses stand in `signoff/pending`: setup at the slow corner (-0.562 ns on
3 endpoints), load and slew on 16 pins, `ring_clk` clock-pin slew, the
stale netlist against the RTL, and an unfinished DRC. Other known misses,
each also listed where it is checked:

- Seven core-clock scan chains of 1,676 flip-flops, against about 1,000.
  The 11,734 core-clock flip-flops would need twelve chains, and the
  interface has eight scan ports (`signoff/pending`).
- The netlist is 54,620 cells against the estimate of 30,000, at the
  smallest allowed `NUM_VC` of 2 (run r01).
- Two-word packets on one VC that keep their output run at 1,605 words
  per 1,000 cycles, not at full rate, because a VC looks up the next
  packet's route only after the current packet's last word has left.
  Packets of 80 words and more, and two-word packets that alternate VCs,
  run at full rate (`signoff/pending`, goal `bench_words_per_kcycle_short`).
- One mutant of the default draw survives the bench (29 of 30 caught, 20
  of 20 in control logic). It inverts the condition of the second word in
  the head-buffer count of `in_port` where it opens the third, so the
  request counts at most 2 sendable words instead of 3 and never marks a
  third word as the end. It is equivalent at the ports of the present
  arbiter. An output grants at most every second cycle, so at the time of
  a grant the request lacks at most one earlier grant. The arbiter reads
  the count only as nonzero, as at least 2, and as exactly 1 or 2 together
  with the end mark, and these give the same grants for 2 and 3. A test
  can reach the mutant only once the arbiter uses a count of 3.
- The final revision with adaptive group routing is not built.
