.. ----------------------------------------------------------------------
.. integration.rst
.. Integration notes for the chip team
.. ----------------------------------------------------------------------

==========================================
rtr_core Integration Notes
==========================================

1 Block
=======

``rtr_core`` is delivered as a hard block of 4,229.76 x 1,054.62 um. It
sits between the north and south rows of lane controllers, with ports 0 to
3 on its north edge, ports 4 to 7 on its south edge, and the clocks,
resets, ring and scan pins on its west edge. North and south pins lie on
Metal2 and Metal4, west pins on Metal3. Routing inside the block uses
Metal2 to Metal5, its supply pins are on TopMetal1, and TopMetal2 is left
to the chip. The base and final revisions have the same outline and pin
placement, so the chip floorplan does not change when the final revision
replaces the base one.

Unless another run is named, the figures of these notes come from run
r20, the sign-off of the base revision of release 1.1, and from ``make
views`` and ``make readviews`` on its final database. Both revisions were
built in one build folder. Synthesis and the stages up to the clock tree
ran on a clean checkout of commit 987c181, and the route stage and the
stages after it at commit 84af5c4, which changes only the route stage's
scripts. ``make signoff`` at commit 1dee817 then signed off the base
revision (run r20), and ``make signoff REVISION=final`` the final
revision (run r21, Section 9).

Every sign-off figure of run r20 except the simulation time equals that
of run r17, the earlier sign-off of the base revision built from commit
bc439cd, and the flow reported the same slack at every stage. The views
of the two runs differ only in the dates written into the GDS and SPEF
headers, so every figure taken from the views is the same in both runs.
Comparisons that were made once in release 1.0 and not repeated keep the
run that made them.

Release 1.3 changed the RTL of both revisions and laid both out again
from it, in the same outline and pin placement (run r32), but neither
revision is signed off (the README gives the figures). The figures of
these notes, from the views of run r20, have not been taken again from
release 1.3's views, and the chip must read its timing models, abstract
and insertion delays from the views of the release it builds with.

1.1 Views
---------

``make views`` writes the views from the final database of a revision
into ``build/<revision>/views`` (``REVISION=base`` or ``final``). Table 1
lists them.

.. list-table:: Table 1. Hand-off views
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``rtr_core.gds``
     - GDS of the block with its fill
   * - Abstract
     - ``rtr_core.lef``
     - Signal pins on their layers at the edges, ``VDD`` and ``VSS`` on the
       TopMetal1 straps, obstruction of the whole outline on Metal1 to Metal5
   * - Timing models
     - ``rtr_core_func_slow.lib``, ``rtr_core_func_fast.lib``,
       ``rtr_core_shift_slow.lib``, ``rtr_core_shift_fast.lib``
     - Functional and scan shift mode at the slow corner (1.08 V, 125 C)
       and the fast corner (1.32 V, -40 C)
   * - Netlist
     - ``rtr_core.v``
     - Verilog of the routed block without fill cells
   * - Parasitics
     - ``rtr_core_slow.spef``, ``rtr_core_fast.spef``
     - Maximum and minimum RC (Section 1.4)
   * - Constraints
     - ``rtr_core.func.sdc``, ``rtr_core.shift.sdc``
     - Block constraints of each mode as resolved by the timer

No view is written for the typical corner. The obstruction covers the pin
shapes as well, so the chip router must reach every pin from outside the
outline.

1.2 Timing models
-----------------

Each model is written by OpenROAD's ``write_timing_model`` in a session
that holds one corner, one mode and the hand-off SPEF of that corner. A
session with both corners loaded gives the fast model the slow corner's
clock-to-output arcs. The block's SDC is read without its driving cells
and port loads, since the chip's own drivers and loads take their place.
Table 2 gives the arcs of each model in run r20.

.. list-table:: Table 2. Arcs of the timing models
   :header-rows: 1

   * - Mode
     - Pins
     - Setup arcs
     - Hold arcs
     - Clock-to-output arcs
   * - ``func``
     - 786
     - 379
     - 377
     - 361
   * - ``shift``
     - 786
     - 387
     - 387
     - 361

Every arc contains the block's clock insertion, and none contains the
block's clock uncertainty, which the chip replaces by its own.
``write_timing_model`` also leaves the block's 5% derating out of every
arc, although the session sets it. The chip's own derating of cell delays
covers the clock-to-output arcs. On the outputs the flat read of Section 8
agrees with the model within 12 ps in the shift mode, and in the
functional mode the two differ by up to 0.133 ns with the load that the
model gives the output pin. The chip's derating never reaches a setup or
hold arc, so the views stage adds the derating to them itself. For
each input, the session times the worst path into the block with the
derating on and off, and moves the input's setup and hold arcs by the
difference, less the move of the register that its budget refers to.
Table 3 gives the largest moves in run r20.

.. list-table:: Table 3. Derating added to the input checks
   :header-rows: 1

   * - Model
     - Setup arcs
     - Largest setup move (ns)
     - Hold arcs
     - Largest hold move (ns)
   * - ``func``, slow
     - 377
     - 0.192
     - 377
     - 0.186
   * - ``func``, fast
     - 377
     - 0.078
     - 377
     - 0.076
   * - ``shift``, slow
     - 387
     - 0.344
     - 387
     - 0.186
   * - ``shift``, fast
     - 387
     - 0.144
     - 387
     - 0.078

The two functional setup arcs of ``rst_n`` and ``ring_rst_n``, which are
bounded by a maximum delay and not by a budget, are not moved. In run
r05 the moved hold arc of ``p0_rx_data[0]`` at the slow corner was 1.490
ns against 1.331 ns as written, and a session of the block on the
hand-off SPEF with the model's constraints, outside the flow, gave the
same 1.490 ns as the hold requirement at the pin with the derating. That
comparison has not been repeated on run r20, whose moved arc is 1.448 ns
(rising data) and 1.444 ns (falling data).

The chip must time the block with propagated clocks. With an ideal clock
OpenSTA subtracts the models' clock tree paths (Section 4.1) from arcs
that already contain them. In a trial of the chip-level read of run r05
with ideal clocks at the slow corner, the block's output arrived 2.70 ns
early and its input showed 2.70 ns more hold slack than with propagated
clocks. The models list ``VDD`` and ``VSS`` as plain inputs without
arcs. The shift models hold ``scan_en`` and ``scan_mode`` at 1, and no
model covers scan capture.

1.3 Constraints
---------------

The SDC of each mode is the committed one (``constraints/``) read on the
routed block with both corners loaded and written back by the timer. The
committed files place the port budgets against the mean clock arrival at
the block's registers, and the timer resolves this to a ``-reference_pin``
on the clock pin of one port register near the mean at both corners. The
written files therefore apply only to the block's own netlist. They are
the constraints under which the models were made, less the drivers and
loads.

1.4 Parasitics
--------------

Both SPEF files are extracted by OpenRCX from the routed database. The kit
holds the nominal pattern rules, which the sign-off extraction uses, and a
maximum and a minimum rule set derived from Magic. The derived sets put
0.46 fF/um of coupling between Metal2 wires at minimum spacing, four times
the nominal set's 0.117 fF/um, and in a trial extraction of the r05
database they gave the block 2.8 times the nominal capacitance. Their
capacitance is therefore not used. Resistance is taken from them, layer by
layer, and capacitance follows the sign-off corners, which scale the
nominal rules by 1.12 for maximum and by 0.88 for minimum RC. Via
resistance stays at the technology LEF's values (20 ohm a cut from Via1 to
Via4) in both files. Table 4 gives the resistance scale of each layer
against the nominal rules.

.. list-table:: Table 4. Resistance of the hand-off SPEF against nominal
   :header-rows: 1

   * - Layer
     - Slow SPEF (kit maximum set)
     - Fast SPEF (kit minimum set)
   * - Metal1
     - 1.240
     - 0.781
   * - Metal2 to Metal5
     - 1.182
     - 0.838
   * - TopMetal1
     - 1.178
     - 0.842
   * - TopMetal2
     - 1.377
     - 0.643

Table 5 compares the five nets of most resistance in the slow SPEF of
run r05 with the sign-off extraction of that run, which keeps nominal
resistance, and with an extraction by the kit's maximum set as it
stands. The figures were computed by ``flow/spef_nets.py`` as the sum
of each net's segment resistances and its total capacitance. The
comparison has not been repeated on run r20, since it needs an
extraction by the kit's maximum set.

.. list-table:: Table 5. Long nets at the slow corner in run r05
   :header-rows: 1

   * - Net
     - Sign-off R (ohm)
     - Hand-off R (ohm)
     - Kit maximum set R (ohm)
     - Hand-off and sign-off C (fF)
     - Kit maximum set C (fF)
   * - ``net20875``
     - 2,255
     - 2,531
     - 2,531
     - 672.9
     - 2,013.5
   * - ``net22919``
     - 2,201
     - 2,416
     - 2,416
     - 486.1
     - 1,410.5
   * - ``net21653``
     - 2,194
     - 2,383
     - 2,383
     - 521.7
     - 1,668.0
   * - ``_05551_``
     - 2,185
     - 2,416
     - 2,416
     - 559.0
     - 1,692.5
   * - ``net24215``
     - 2,097
     - 2,256
     - 2,257
     - 473.4
     - 1,528.5

On these nets the sign-off extraction has 7.6% to 12.2% less resistance
than the kit's maximum set at the slow corner, and at the fast corner
6.8% to 10.9% more than its minimum set. The difference stays under the
18% of the wires alone because the vias are not scaled. With the hand-off
SPEF and without the port drivers and loads, the block's own setup slack
in run r20 at the slow corner is +0.075 ns, against +0.079 ns at
sign-off, and its functional hold slack at the fast corner is +0.090 ns,
the same as at sign-off.

2 Lane controller obligations
=============================

Each lane controller must keep the rules below, which the core relies on
and does not check.

- It sends a word only while ``p<n>_ready`` is high, at most every second
  cycle, and only with a credit for the word's VC.
- It sends no ``p<n>_tx_credit`` pulse while ``p<n>_ready`` is low.
- It ends any packet that a core reset cut, on the link, since the core
  keeps no state of it.
- A broadcast frame is exactly two words.

The credit rules after a reset are given in Section 5.

3 Timing budgets
================

The port budgets are counted from the mean clock arrival at the block's
port registers (Section 4.1). The south ports have the larger budget
because their neighbour sits beyond the spine channel. Table 6 gives the
budgets of the functional mode with the driver and load that the block
was timed with.

.. list-table:: Table 6. Port budgets in functional mode
   :header-rows: 1

   * - Ports
     - Input delay (ns)
     - Output delay (ns)
     - Driver
     - Load (fF)
   * - ``p0_*`` to ``p3_*``
     - 2.9
     - 2.9
     - ``sg13g2_buf_2``
     - 20
   * - ``p4_*`` to ``p7_*``
     - 3.6
     - 3.6
     - ``sg13g2_buf_2``
     - 50
   * - ``ring_*``
     - 20 of 50
     - 20 of 50
     - ``sg13g2_buf_2``
     - 20
   * - ``scan_out*``
     - none
     - none
     - none
     - 20

Every minimum delay is 0, so data may change at the mean arrival and not
before. The scan ports carry no functional data and are cut in this mode.
``rst_n`` and ``ring_rst_n`` reach their synchronizers within one core
clock period (7.14 ns), counted without clock latency, and have no hold
check. In the shift mode every port has 16 ns of the 40 ns period, both
ways, against the same mean arrival, with the drivers and loads of the
functional mode.

4 Clocks
========

``clk`` (140 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each
other. In the shift mode both run at 25 MHz. ``clk`` enters at mid-height
on the west edge and reaches both ends of the block through a balanced
trunk, so every port register sees about the same insertion.

4.1 Insertion delay
-------------------

Table 7 gives the insertion delay in run r20 from the block's clock pin to
its port registers, which are the registers that capture from an input
port or launch to an output port. The flow and views figures give late
arrival at the slow corner and early arrival at the fast corner, with the
block's 5% derating. The flow figures include the ``sg13g2_buf_2`` that
drives the clock in the block's SDC and nominal wire resistance. The
sign-off figures are sign-off's own mean arrival at the same registers,
and its port skew is the largest distance of a port register from that
mean. The views
figures are measured in the model sessions, from the pin without a driver
and on the hand-off SPEF, and are the ones to balance against. No views
are written for the typical corner.

.. list-table:: Table 7. Insertion delay at the port registers in run r20
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Flow mean (ns)
     - Sign-off mean (ns)
     - Sign-off port skew (ns)
     - Views mean (ns)
     - Views spread (ns)
   * - ``clk``
     - slow
     - 689
     - 2.563
     - 2.464
     - 0.174
     - 2.489
     - 2.330 to 2.561
   * - ``clk``
     - typical
     - 689
     - not reported
     - 1.559
     - 0.111
     - none
     - none
   * - ``clk``
     - fast
     - 689
     - 0.998
     - 1.057
     - 0.073
     - 0.954
     - 0.891 to 0.985
   * - ``ring_clk``
     - slow
     - 38
     - 0.571
     - 0.546
     - 0.018
     - 0.432
     - 0.416 to 0.439
   * - ``ring_clk``
     - typical
     - 38
     - not reported
     - 0.336
     - 0.012
     - none
     - none
   * - ``ring_clk``
     - fast
     - 38
     - 0.206
     - 0.218
     - 0.008
     - 0.167
     - 0.160 to 0.169

Sign-off allows a port skew of at most 0.5 ns for ``clk`` and 1.5 ns for
``ring_clk`` in the functional mode. The clock tree paths of the models
cover every register of the block. For ``clk`` they run from
2.048 to 2.667 ns at the slow corner and from 0.871 to 1.113 ns at the
fast corner, so their middle (2.358 and 0.992 ns) is not the port
register mean.

4.2 Balancing the lane controllers
----------------------------------

The budgets hold as stated when the clock reaches a lane controller's
port register at the time it reaches the block's port registers, that is
at the arrival at the block's ``clk`` pin plus the views mean of Table 7.
The chip's tree must therefore treat the ``clk`` pin as a sink with 2.489
ns of insertion at the slow corner and 0.954 ns at the fast corner. A
tree that balances to the middle of the models' clock tree paths places
the lane controllers 0.131 ns early at the slow corner, which costs that
much setup on every path into a lane controller and hold on every path
into the block. At the fast corner it places them 0.038 ns late, which
costs that much hold on every path into a lane controller. A lane
controller that is not balanced at all loses its whole insertion from
the block's input hold, which at the fast corner is more than the slack
of Table 12.

5 Resets
========

Each reset is taken through a two-stage synchronizer in its own domain.
The core reset ``rst_n`` is sampled on ``clk`` edges for its assertion
as well as its release, so ``clk`` must run while it is low, and the core
enters reset at the second or third rising edge after it falls (interface
specification, section 7.1). The ring reset is asserted asynchronously
and released through its synchronizer. Either can be asserted alone, and
the two may be asserted and released in any order. Table 8 gives the
rules.

.. list-table:: Table 8. Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - every ``p<n>_ready`` rises at most 4 ``clk`` cycles after ``rst_n``
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the first word of a frame may be sampled at the third rising edge
       of ``ring_clk`` after the release, not earlier

From the edge at which the core enters reset until ``p<n>_ready`` rises,
the port sends no ``rx_credit`` pulse, ``tx_valid`` is low, and words
offered to it are ignored. Each time ``p<n>_ready`` rises every VC of the port is empty,
and the lane controller starts with 128 credits for each VC (``256 /
NUM_VC`` with ``NUM_VC`` = 2). In the other direction each output VC's
credit counter starts at zero when ``rst_n`` is released. When
``p<n>_ready`` rises the lane controller sends one ``tx_credit`` pulse for
every word of space then free downstream in each VC, and one for each word
freed later. The counter saturates at 255. The ring keeps forwarding
frames during a core reset, and a ring reset does not stop switching.

6 Power
=======

The block's supply pins are its TopMetal1 straps, which run north to
south. The chip feeds them where its own TopMetal2 straps cross them, and
TopMetal2 is not used inside the block. Table 9 gives the strap plan that
the block's IR drop check assumes.

.. list-table:: Table 9. Supply straps and feed points
   :header-rows: 1

   * - Item
     - Value
   * - Block TopMetal1 straps
     - 2.20 um wide, 55 per net, 75.60 um pitch per net, VSS from x =
       73.92 um and VDD from x = 111.72 um
   * - Chip TopMetal2 straps
     - east to west, one VDD and one VSS strap in every 200 um of the
       block's height
   * - Chip strap positions
     - VDD at 50 um and VSS at 150 um above the south edge of the core
       (y = 11.34 um), and every 200 um from there
   * - Feed points
     - 275 per net, 5 rows of 55 crossings (``signoff/feeds.toml``,
       written by ``make feeds``)

The static IR drop inside the block, fed at those points, was 0.112% of
the supply (1.3 mV) on ``VDD`` and 0.118% (1.4 mV) on ``VSS`` in the r20
sign-off, with the 139.6 mW that the block draws at the typical corner on
the bench's sustained workload. The 3% limit of the specification applies
from the chip's supply to the cells, so the chip's grid, pads and bumps
may drop at most 2.882% (34.6 mV at 1.2 V) up to the feed points. The
drop inside the block is valid only while the chip's straps keep the
plan of Table 9. A wider pitch or fewer crossings raises it.

7 Test
======

With ``scan_mode`` high the reset synchronizers are bypassed and every
clock gate is open. With ``scan_en`` high as well, the flip-flops shift
from ``scan_in[k]`` to ``scan_out[k]`` on eight chains, each on one clock.
Both inputs must be 0 in functional operation. Table 10 gives the chains
of run r20.

.. list-table:: Table 10. Scan chains in run r20
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0
     - ``ring_clk``
     - 136
   * - 1
     - ``clk``
     - 1,936
   * - 2 to 7
     - ``clk``
     - 1,937

Shift runs at 25 MHz on both clocks, so one load of the longest chain
takes 1,937 cycles (77.5 us). Every scan port has 16 ns of the 40 ns period
on each side (Section 3), and the shift models time this. No chain crosses
between the clocks.

The ten SRAMs have no test access at the block's pins. Inside the block
every BIST input of each macro (``A_BIST_EN``, ``A_BIST_CLK``,
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN`` and ``A_BIST_BM``) is tied to 0, ``A_BM`` is tied to all
ones and ``A_DLY`` to 1, as the macro's datasheet asks. The arrays can
therefore be tested only through the functional ports and the register
ring.

8 Chip-level read
=================

``make readviews`` reads the views as the chip would, in one OpenROAD
session for each corner and mode. A stand-in top (``tests/views``)
instantiates ``rtr_core`` and four registers of the chip, which are
clocked with propagated clocks, the chip's uncertainty and 5% derating,
and a latency at the middle of the model's clock tree paths. The session
reads the flow's technology and cell LEF, the block's abstract, the cell
Liberty and the block's model of that corner and mode, and links the top.
It fails when a view is missing or does not begin as its format does, when
the abstract and the model name different pins, and when a reported path
has no check. A missing fast functional model and a model without the
arcs of ``p0_rx_data[0]`` (plants ``missing`` and ``unconstrained``) both
failed the run. Table 11 lists what is read.

.. list-table:: Table 11. Views in the chip-level read
   :header-rows: 1

   * - View
     - Read
   * - Abstract
     - by OpenROAD, macro size and pin names checked against the model
   * - Timing models
     - by OpenROAD, all four, each in its own session
   * - Netlist and SPEF
     - by OpenSTA, flat with the stand-in top, each corner
   * - GDS
     - header only
   * - SDC
     - header only, since the chip writes its own constraints

A second session in OpenSTA times the same paths on the block's netlist
and SPEF, at the same chip latency. It shows its figures without judging
them. Table 12 gives the slack of both reads in run r20.

.. list-table:: Table 12. Chip-level slack, model and flat read (ns)
   :header-rows: 1

   * - Corner and mode
     - Path
     - Setup, model
     - Setup, flat
     - Hold, model
     - Hold, flat
   * - slow, func
     - lane register to ``p0_rx_data[0]``
     - 5.240
     - 5.321
     - 1.175
     - 1.102
   * - slow, func
     - ``p4_tx_data[0]`` to lane register
     - 5.429
     - 5.562
     - 0.881
     - 0.778
   * - fast, func
     - lane register to ``p0_rx_data[0]``
     - 6.266
     - 6.293
     - 0.428
     - 0.405
   * - fast, func
     - ``p4_tx_data[0]`` to lane register
     - 6.384
     - 6.425
     - 0.278
     - 0.246
   * - slow, shift
     - test register to ``scan_in[1]``
     - 38.227
     - 38.217
     - 1.026
     - 1.034
   * - slow, shift
     - ``scan_out[1]`` to test register
     - 38.058
     - 38.070
     - 1.103
     - 1.093
   * - fast, shift
     - test register to ``scan_in[1]``
     - 39.176
     - 39.172
     - 0.362
     - 0.366
   * - fast, shift
     - ``scan_out[1]`` to test register
     - 39.137
     - 39.142
     - 0.378
     - 0.373

In the shift mode the two reads agree within 12 ps. In the functional
mode they differ by up to 0.081 ns at the inputs and 0.133 ns on the
outputs, in both cases at the slow corner. The flat read leaves the
block's port nets without parasitics on the chip's side (1,951 drivers
unannotated and 784 partly). At ``p0_rx_data[0]`` the lane register then
drives 3 fF in place of the 25.5 fF of the pin, and at the slow corner its
output is 0.096 ns earlier on the setup path and 0.087 ns earlier on the
hold path. That is more than the difference in slack at the input (0.081
and 0.073 ns), so the rest of the path agrees in the two reads within
15 ps. At ``p4_tx_data[0]`` the model's arc drives 36 fF at the slow
corner, of which 35.0 fF is the capacitance that the model gives the pin,
while in the flat read the block's output buffer drives 19 fF. The model's
output therefore arrives 0.088 ns later on the setup path and 0.069 ns
later on the hold path, and its slower edge at the lane register (0.243
against 0.137 ns on the setup path) adds 0.045 ns of setup time and takes
0.034 ns off the hold time. The model thus gives this output 0.133 ns less
setup slack and 0.103 ns more hold slack than the flat read. In run r05,
before the derating was added to the models' input checks, the model read
0.248 ns more hold slack at ``p0_rx_data[0]`` than the flat read.

9 Revisions
===========

The final revision adds adaptive group routing. For a table field with
its ``group`` bit set, it chooses among the ports of the mask by their
state in every cycle, where the base revision always takes the
lowest-numbered port. Each input port of the final revision has the
register ``IN_CTRL``, whose bit ``adaptive`` turns the choice off for
that port (interface specification, sections 4.6 and 6.2). The lane
controller obligations, the rest of the register map, the ports, their
placement and the outline are the same, since both revisions are built
from the same floorplan and pin placement.

Synthesis of the final revision in run r21 gave 74,276 cells less
buffers and ties (59,842 combinational, 14,294 flip-flops, 130 clock
gates and 10 macros), against 67,552 for the base in run r20.

Run r21 ended with SIGNOFF PASS. All 30 checks that apply to the block
passed, among them the frozen pins, pin order and outline. In mode
``func`` the worst setup slack at the slow corner is +0.171 ns, and the
worst hold slack at the fast corner is +0.098 ns. On the hand-off SPEF
and without the port drivers and loads, the block's own setup slack at
the slow corner is +0.167 ns, and its functional hold slack at the fast
corner is +0.079 ns, which is 0.019 ns less than at sign-off. Table 13
gives the figures of the sign-off runs in which the final revision
differs from the base at the chip's boundary.

.. list-table:: Table 13. Base and final revision at sign-off
   :header-rows: 1

   * - Figure
     - base, r20
     - final, r21
   * - ``clk`` insertion at the port registers, slow (ns)
     - 2.464
     - 2.502
   * - ``clk`` insertion at the port registers, fast (ns)
     - 1.057
     - 1.078
   * - ``clk`` port skew, slow, func (ns)
     - 0.174
     - 0.164
   * - static IR drop, VDD / VSS
     - 0.112% / 0.118%
     - 0.114% / 0.116%
   * - power, typical, sustained workload (mW)
     - 139.6
     - 146.9

The views of the final revision are written by
``make views REVISION=final`` with the same scripts into
``build/final/views``, and the chip must take Table 7 again from them and
run ``make readviews REVISION=final``.

Release 1.2 rebuilt both revisions in run r27 with exactly the layouts
of runs r20 and r21, and their sign-off figures are those given above.

Both revisions keep the spare cells of the design specification,
section 5.1. A fix made later in the metal and via layers alone keeps
the cells, their places, the pins, their order and the outline of the
revision's layout (design specification, section 7), so a chip built for
that revision takes the fix with new metal and via masks only.

10 Estimates and open points
============================

The figures below rest on estimates or assumptions rather than on a
measurement of the chip.

- The port budgets, drivers and loads of Table 6 are the specification's
  assumptions about the chip floorplan.
- The IR drop and power figures rest on the activity of the bench's
  sustained workload and on the strap plan of Table 9.
- The capacitance of both SPEF files is the nominal extraction scaled by
  12%, not an extraction with corner rules, and via resistance is
  nominal.
- Every figure is of the base revision, except those of Section 9.
- The final revision's figures are of the layout of run r21, which has
  no ``IN_CTRL``.
- The views and sign-off insertion delays exclude the chip's own clock
  driver and wire up to the ``clk`` pin.

The derating added to the models' input checks was compared with the
block's own timing on one pin only, in run r05 (Section 1.2). The long
nets of Table 5 were compared in run r05 only. The flat read leaves the
block's port nets without parasitics on the chip's side. At
``p4_tx_data[0]`` the model and the flat read differ by the load of the
output pin (Section 8), and which of the two is nearer the chip's timing
has not been checked. The views have not been placed or routed in a
chip, so the abstract has not been used by a chip router, and the GDS
has not been merged into a chip layout.
