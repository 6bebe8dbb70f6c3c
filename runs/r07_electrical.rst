.. ----------------------------------------------------------------------
.. r07_electrical.rst
.. Run record: load margin at global route, ring clock tree
.. ----------------------------------------------------------------------

==================================================
r07 Load margin at global route, ring clock tree
==================================================

The clock tree and routing stages were run again on a copy of the placed
database of run r05, with 4 threads, after two changes to the flow: the
``ring_clk`` tree is built by the flow instead of the tree builder, and
the repair on the global route holds each net's capacitance to half the
limit instead of 80%. The RTL and the placement are those of r05. The
clock tree took 3 minutes. Routing took 2 hours 4 minutes, of which the
first detailed route took 48 and each of three antenna rounds about 13.
The antenna check found 15 nets after the first detailed route and one
after each round.

1 Diagnosis
===========

1.1 Capacitance
---------------

The r05 sign-off found one pin over its limit at the slow corner:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        gen_port[0].u_out_port.xb_data[152]$_DFFE_PN0P_/Q 325.2 fF (at most 300)

The register is the crossbar launch register of bit 8 of input 4, which
drives the crossbar bus to all eight outputs along the block. The flow's
own extraction after detailed routing, at the same 1.12 scale, read the
same 0.33 pF, so the corner scale is not the cause. The repair that could
have seen it runs on the global route's estimate, with a margin of 20%
(240 fF at the slow corner), and no repair runs after detailed routing,
since the ECO stage's router pass opened clock trunk nets in r05. Read
from r05's routed database with its global route guides, the estimate of
this net was 209 fF, and the sign-off extraction 1.55 times that. Over
the pins that the sign-off extraction put at 80% of the limit or more
and that the estimate put at 150 fF or more, the ratio ran from 1.21 to
1.70, with a median of 1.37:

.. code-block:: text

   extracted  estimate  ratio  driver
     325.2     209.2    1.55   gen_port[0].u_out_port.xb_data[152]$_DFFE_PN0P_/Q
     285.5     168.3    1.70   gen_port[0].u_out_port.xb_data[163]$_DFFE_PN0P_/Q
     276.8     221.6    1.25   gen_port[0].u_out_port.xb_data[170]$_DFFE_PN0P_/Q
     271.5     173.7    1.56   _64619_/Y
     270.0     160.3    1.68   gen_port[0].u_out_port.xb_data[176]$_DFFE_PN0P_/Q

Most of them are bits of input 4's crossbar word (``xb_data[144]`` to
``[179]``), long nets of the crossbar bus, whose wires run side by side
on Metal5. The fitted wire RC is an average over all long nets, so it
probably underrates a bus wire with neighbours on both sides. A margin of
20% cannot cover a ratio of 1.55. With a ratio of up to 1.7, a net must
be estimated at or below 176 fF to stay under 300 fF, so the margin was
set to 50% (150 fF). The guides are those of the first global route,
before repair, so nets whose cells moved in the repair lost parts of
their estimate (EST-0026), and nets estimated under 150 fF were not
compared. Some of those read up to 292 fF extracted, so the ratio of 1.7
is not a proven bound.

1.2 Ring clock
--------------

In r05 the tree builder's H-tree collapsed in the 120 x 208 um box of
the 134 ``ring_clk`` flip-flops:

.. code-block:: text

   [INFO CTS-0098] Clock net "ring_clk"
   [INFO CTS-0099]  Sinks 163
   [INFO CTS-0100]  Leaf buffers 0
   [INFO CTS-0102]  Path depth 2 - 2
   [INFO CTS-0207]  Dummy loads inserted 29

The root buffer ``clkbuf_0_ring_clk`` drove 32 loads, 29 of them dummy
loads, against the fanout limit of 8.

2 Fix
=====

- ``flow/cts.tcl`` builds the ``ring_clk`` tree itself, as it does the
  SRAM buffers. The flip-flops are cut into three columns across the box
  and each column into leaves of 8 along its height. Each leaf is an
  ``sg13g2_buf_4`` at the mean position of its flip-flops, each column
  buffer an ``sg13g2_buf_8`` at the mean of its leaves, and the root an
  ``sg13g2_buf_8`` at the mean of all. The stage logged
  ``ring_clk column 0, 45 flops on 6 leaves`` and likewise 45 and 44, so
  the root drives 3 loads, each column buffer 6 and each leaf 8 at most.
  ``ring_clk`` is no longer given to the tree builder.
- ``flow/route.tcl`` repairs on the global route with a capacitance
  margin of 50% in place of 20%. The repair found 688 capacitance
  violations and inserted 663 buffers in 697 nets (r05: 21 and 29), for
  0.8% of cell area. It then writes the pins at 50% or more of their
  limits on the estimate.
- After routing, the route stage writes the pins at 90% or more of their
  slew, capacitance and fanout limits at both corners, from its own
  extraction.

The SRAM clock pins were left on their local buffers' nets. The reason,
from the slacks of r05, is given in the design specification, section 6.

3 Results
=========

The flow's own figures, with the kit's extraction at the sign-off
corners' capacitance:

.. code-block:: text

   repaired     slow   setup wns   0.529 tns      0.00  hold wns   0.369
   route        slow   setup wns   0.195 tns      0.00  hold wns   0.348
   route        fast   setup wns   2.580 tns      0.00  hold wns   0.096
   port registers ring_clk slow     38  insertion mean 0.562  spread 0.027
   port registers ring_clk fast     38  insertion mean 0.204  spread 0.010
   router violations 0
   near limits max_capacitance  slow      0 pins at 90% or more of the limit, 0 over

Global routing had no overflow, with the same layer usage as r05 within
0.1%. ``make finish``'s script then ran on the routed database, and
``signoff run signoff/rtr_core.toml --only electrical,timing,clocks --out
build/sig-elec -j 5`` on the result:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 270 s
           fail pending/*: nothing fails under the pending row rtr_core:electrical:*: remove the row
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        42 of 42 items passed, 272 s
   PASS  clocks       16 of 16 items passed, 581 s
   figures: period_ns=7.14 setup_slack_ns=0.1954 hold_slack_ns=0.060203

Every slew, capacitance and fanout item passed in both modes at all three
corners, and the only failure was the pending row for the r05 misses,
which was then removed from ``signoff/pending``. ``signoff run
signoff/rtr_core.toml --only electrical --out build/sig-elec2 -j 5`` was
run again after that and passed 19 of 19 items, which ended SIGNOFF
PARTIAL since the other checks were left out. The ``ring_clk`` port registers were
within 20 ps of their mean at the slow corner, 13 ps at typical and 9 ps
at the fast corner, and the worst clock-pin slew at typical was 66.2 ps,
on a ``clk`` pin.

Table 1 gives the pins at 90% or more of a limit. The r05 figures were
read from its routed database with its sign-off parasitics, the r07
figures from the route stage's extraction, which read the r05 net at 0.33
pF like the sign-off. Fanout counts include antenna diodes there, which
the sign-off leaves out. Apart from ``clkbuf_0_ring_clk``, the drivers
over 8 drive diodes, and the sign-off counted 7 and 3 loads on the two
worst of r07.

.. list-table:: Table 1. Pins near their limits, slow corner
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - pins at 90% or more of their capacitance limit
     - 17
     - 0
   * - pins over their capacitance limit
     - 1 (325.2 fF)
     - 0
   * - pins at 90% or more of their slew limit
     - 2
     - 2
   * - drivers over a fanout of 8, diodes counted
     - 3 (``clkbuf_0_ring_clk`` 32)
     - 3 (``place21578`` 13)

Table 2 compares the runs.

.. list-table:: Table 2. Before and after
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - setup WNS, slow corner, sign-off (ns)
     - +0.060
     - +0.195
   * - hold WNS, sign-off (ns)
     - +0.060
     - +0.060
   * - electrical items over their limits, sign-off
     - 2
     - 0
   * - loads on the ``ring_clk`` root
     - 32
     - 3
   * - ``ring_clk`` spread at the port registers, slow / fast, flow (ns)
     - 0.016 / 0.013
     - 0.027 / 0.010
   * - buffers inserted by the global-route repair for load and slew
     - 29
     - 663
   * - hold buffers inserted at global route
     - 1,491
     - 1,509

4 Antenna miss and checks not run
=================================

The flow's own antenna check after the last of its three rounds still
reported one net, where r05 had none. ``signoff run
signoff/rtr_core.toml --only antenna --out build/sig-ant -j 5`` failed on
the same net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 62 s
           fail nets: 1 nets break an antenna rule: p4_rx_data[32] on Metal2 at
           hold27432/A (ratio 367.20, at most 200.00)

The net runs from input port ``p4_rx_data[32]`` to a hold buffer, and it
stays open until the route stage gets a further round or a diode at that
pin. The routing, LVS, DRC and the other sign-off checks were not run on
this layout, and the figures of the whole run stay those of r05 in
``runs/signoff.csv``.
