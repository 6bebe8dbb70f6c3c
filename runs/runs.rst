.. ----------------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------

========
Runs
========

Each run that decided something has a record of its own in this folder.
Timing figures are at the slow corner (1.08 V, 125 C) in mode ``func``
unless the record says otherwise. A dash means the stage was not reached.

.. list-table:: Table 1. Runs
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area with macros (mm2)
   * - r01
     - d0bfdf2
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1.738
   * - r02
     - eec6c24
     - placement
     - +0.64
     - 0.00
     - -0.70 (ideal clocks)
     - 0
     - \-
     - 1.983
   * - r03
     - between 26181c8 and 4e44439
     - detailed route, GDS
     - -0.562 (sign-off)
     - \-
     - +0.056 (fast, flow)
     - 0
     - 0 (router), DRC not finished
     - \-
   * - r04
     - eec6c24
     - GDS, whole sign-off run
     - -0.290 (sign-off)
     - -0.94 (sign-off)
     - +0.017 (sign-off)
     - 0
     - 0 (main and extra rules)
     - 2.098
   * - r05
     - eec6c24
     - GDS, whole sign-off run without the extra DRC rules
     - +0.060 (sign-off)
     - 0.00
     - +0.060 (sign-off)
     - 0
     - 0 (main rules)
     - 2.108
   * - r06
     - 0d8f5ca, final revision
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1.760
   * - r07
     - eec6c24
     - GDS from the r05 placement; sign-off timing, clocks and electrical only
     - +0.195 (sign-off)
     - 0.00
     - +0.060 (sign-off)
     - 0
     - 0 (router), DRC not run
     - \-
   * - r08
     - eec6c24
     - ECO stage on the routed database of r05, router pass
     - \-
     - \-
     - \-
     - \-
     - 1 (router, not finished)
     - \-
   * - r09
     - 64edb85, base
     - make signoff, SIGNOFF PASS
     - +0.141 (sign-off)
     - 0.00
     - +0.028 (sign-off)
     - 0
     - 0 (main rules)
     - 2.222
   * - r10
     - 4c4144a, final
     - make signoff, SIGNOFF PASS
     - +0.323 (sign-off)
     - 0.00
     - +0.048 (sign-off)
     - 0
     - 0 (main rules)
     - 2.254
   * - r11
     - 64edb85, base, with spare cells
     - clock tree
     - +0.605 (flow)
     - 0.00
     - +0.038 (fast, flow)
     - 0 (estimate at placement)
     - \-
     - 2.202
   * - r12
     - 64edb85, base
     - route stage from the r09 clock tree with one cell sized in its repair step, GDS, sign-off timing and LVS
     - +0.141 (flow)
     - 0.00
     - +0.089 (fast, flow)
     - 0
     - 0 (router), 2 nets without a wire
     - \-
   * - r13
     - 985a574, both revisions
     - global route, stopped in detailed route
     - -0.086 (base, flow, repaired at global route)
     - -0.09
     - +0.138 (fast, flow)
     - 0
     - \-
     - \-
   * - r14
     - 78ce5fa and f3a2e99, base
     - make signoff, SIGNOFF FAIL (removal in mode shift, -0.0009 ns)
     - +0.343 (sign-off)
     - 0.00
     - -0.0009 (sign-off, shift, fast)
     - 0
     - 0 (main rules)
     - 2.378
   * - r15
     - 78ce5fa and f3a2e99, final
     - make signoff, SIGNOFF PASS
     - +0.312 (sign-off)
     - 0.00
     - +0.008 (sign-off, shift, fast)
     - 0
     - 0 (main rules)
     - 2.495
   * - r16
     - b9ddba1, base
     - views, sign-off run by hand, SIGNOFF FAIL (hold of ``scan_in[1]`` in mode shift, -0.0016 ns)
     - +0.323 (sign-off)
     - 0.00
     - -0.0016 (sign-off, shift, fast)
     - 0
     - 0 (main rules)
     - 2.378
   * - r17
     - bc439cd and 492fd78, base
     - make signoff, SIGNOFF PASS
     - +0.079 (sign-off)
     - 0.00
     - +0.090 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 2.378
   * - r18
     - bc439cd and 492fd78, final
     - make signoff, SIGNOFF FAIL (setup by 0.009 ns on one path, one antenna ratio)
     - -0.009 (sign-off)
     - -0.01
     - +0.109 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 2.495
   * - r19
     - 796a5c7, final
     - route stage again with ROUTE_REPAIR=1, stopped in the repair step (EST-0104)
     - -0.01 (flow, before repair)
     - \-
     - \-
     - 0
     - \-
     - \-
   * - r20
     - 987c181 to 1dee817, base
     - make signoff, SIGNOFF PASS; extra DRC rules clean
     - +0.079 (sign-off)
     - 0.00
     - +0.090 (sign-off, fast)
     - 0
     - 0 (main and extra rules)
     - 2.378
   * - r21
     - 987c181 to 1dee817, final
     - make signoff, SIGNOFF PASS; extra DRC rules clean
     - +0.171 (sign-off)
     - 0.00
     - +0.098 (sign-off, fast)
     - 0
     - 0 (main and extra rules)
     - 2.496
   * - r22
     - 84af5c4, base
     - route stage with one cell sized in its repair step, then layout and timing checks of sign-off, all passed
     - +0.151 (sign-off)
     - 0.00
     - +0.090 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 2.378
   * - r23
     - 2e1150c, final (clock tree of r18)
     - route stage; antenna rounds cleared in round 4, repair step stopped in repair_timing (EST-0104)
     - -0.01 (flow, before repair)
     - \-
     - \-
     - 0
     - \-
     - \-
   * - r24
     - e75fd6d to 87e6cf5, final_m1 on release 1.1's final layout
     - ECO stage trials: spare connections, route passes with held wires; equivalence passed
     - \-
     - \-
     - \-
     - 0
     - 46 to 0 router violations by trial
     - 2.496
   * - r25
     - 5bd234c to ad730ed, base
     - make signoff, SIGNOFF PASS; every figure equal to r20
     - +0.079 (sign-off)
     - 0.00
     - +0.090 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 2.378
   * - r25
     - 5bd234c to 242f6c2, final
     - make signoff, SIGNOFF PASS; route repair sized one cell in a new session
     - +0.329 (sign-off)
     - 0.00
     - +0.109 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 2.496
   * - r25
     - efe4fe7 to 2c1e8f0, final_m1
     - metal-only ECO stage and sign-off: SIGNOFF FAIL on the fanout of 4 reset nets (9 of 8), every other check passed
     - +0.330 (sign-off)
     - 0.00
     - +0.110 (sign-off, fast)
     - 0
     - 0 (main rules), 2 router violations left
     - 2.496
   * - r26
     - 39592ff, base
     - make signoff, SIGNOFF PASS; every figure equal to r20
     - +0.079 (sign-off)
     - 0.00
     - +0.090 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 2.378
   * - r26
     - 39592ff, final
     - make signoff, SIGNOFF PASS; release 1.1's layout rebuilt, every figure equal to r21
     - +0.171 (sign-off)
     - 0.00
     - +0.098 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 2.496
   * - r26
     - 39592ff, final_m1
     - ECO stage stopped at its digest check (start was release 1.1's layout, r25's recorded)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r27
     - cfdb6b9, base
     - make signoff, SIGNOFF PASS; every figure equal to r20
     - +0.079 (sign-off)
     - 0.00
     - +0.090 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 2.378
   * - r27
     - cfdb6b9, final
     - make signoff, SIGNOFF PASS; release 1.1's layout rebuilt, every figure equal to r21
     - +0.171 (sign-off)
     - 0.00
     - +0.098 (sign-off, fast)
     - 0
     - 0 (main rules)
     - 2.496
   * - r27
     - cfdb6b9, final_m1
     - metal-only ECO stage on release 1.1's final layout and make signoff, SIGNOFF PASS
     - +0.170 (sign-off)
     - 0.00
     - +0.098 (sign-off, fast)
     - 0
     - 0 (main rules), 6 router violations left
     - 2.496
   * - r28
     - d895d76, base
     - trial placement of the release 1.3 RTL (record r28)
     - -1.57 (placement)
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r28
     - d895d76, final
     - trial placement of the release 1.3 RTL (record r28)
     - -0.04 (placement)
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r28
     - 6d7f34a, base
     - trial placement, setup repair without buffering (record r28)
     - -0.00 (placement)
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r28
     - 6d7f34a, final
     - trial placement, setup repair without buffering (record r28)
     - +0.10 (placement)
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r29
     - fa4c2a7, base and final
     - bench of the release 1.3 RTL and of release 1.2's RTL (record r29)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r30
     - 6d7f34a, base
     - detailed route, stopped in the routed repair (record r30)
     - -0.422 (extracted)
     - -3.34 (extracted)
     - -0.005 (fast, flow, ``scan_en`` free)
     - 0
     - 0 (router)
     - \-
   * - r30
     - 6d7f34a, final
     - detailed route, routed repair cut off (record r30)
     - -0.789 (extracted)
     - -5.84 (extracted)
     - met (fast, flow)
     - 0
     - 0 (router)
     - \-
   * - r31
     - ae188e0, base
     - route stage of make signoff, ended before sign-off (record r31)
     - -0.192 (route stage)
     - -0.42 (route stage)
     - +0.080 (fast, flow)
     - 0
     - 0 (router)
     - \-
   * - r31
     - ae188e0, final
     - detailed route, stopped in the routed repair (record r31)
     - -0.483 (extracted)
     - -17.71 (extracted)
     - met (fast, flow)
     - 0
     - 0 (router)
     - \-
   * - r32
     - bcfcebd, base
     - make signoff, SIGNOFF FAIL (slack, gatesim), record r32
     - -0.028 (sign-off)
     - -0.057 (sign-off)
     - +0.101 (sign-off)
     - 0
     - 0 (main rules)
     - \-
   * - r32
     - bcfcebd, final
     - detailed route, routed repair and sign-off not finished (record r32)
     - -0.154 (extracted)
     - -0.75 (extracted)
     - met (fast, flow)
     - 0
     - 0 (router)
     - \-
   * - r33
     - 8efcca8, base and final
     - bench only, rates of short packets that move between outputs (record r33)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r34
     - 1b43f06, base
     - global route and its repair; detailed route stopped (record r34)
     - -0.230 (global route)
     - -2.67 (global route)
     - +0.132 (fast, flow)
     - 0
     - \-
     - \-
   * - r34
     - 1b43f06, final
     - placement (record r34)
     - +0.19 (ideal clocks)
     - 0.00
     - \-
     - \-
     - \-
     - \-
   * - r35
     - bcfcebd, final (flow of de67ef6)
     - route stage with repeated routed repair, two rounds (record r35)
     - -0.186 (extracted)
     - -0.34 (extracted)
     - +0.082 (fast, flow)
     - 0
     - 0 (router)
     - \-
   * - r36
     - 5ad9766, base
     - global route and its repair, analysis sessions (record r36)
     - -0.160 (global route, second repair)
     - -1.60 (global route)
     - \-
     - 0
     - \-
     - \-
   * - r37
     - d308ad0, base
     - make signoff, SIGNOFF PASS (record r37)
     - +0.152 (sign-off)
     - 0.00
     - +0.091 (sign-off)
     - 0
     - 0
     - 1.812 (sign-off cell area)
   * - r37
     - d308ad0, final
     - make signoff, SIGNOFF FAIL (parasitics, 1 net; record r37)
     - +0.266 (sign-off)
     - 0.00
     - +0.122 (sign-off)
     - 0
     - 0
     - 1.934 (sign-off cell area)
   * - r38
     - 9ca3f9f to 6703be9, base and final
     - bench runs of the next-header request, target rules and lookups behind the head packet (record r38)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r39
     - d308ad0, final (flow of 4486eb1)
     - route stage from r37's clock tree, net37013 routed again and extracted whole (record r39)
     - +0.266 (extracted)
     - 0.00 (extracted)
     - +0.122 (fast, flow)
     - 0
     - 0 (router)
     - \-
   * - r40
     - 1730aff, base
     - route stage, stopped by the step for nets in parts (record r40)
     - +0.084 (extracted)
     - 0.00 (extracted)
     - +0.092 (fast, flow)
     - 0
     - 0 (router)
     - \-
   * - r40
     - 1730aff, final
     - finish to GDS, sign-off checks without the frozen check (record r40)
     - +0.135 (extracted)
     - 0.00 (extracted)
     - +0.121 (fast, flow)
     - 0
     - 0 (router)
     - \-
   * - r41
     - 2c84fc4 to b99f2f4, base and final
     - bench runs of path entries behind the head packet (record r41)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r41
     - 4564442, base
     - make signoff, SIGNOFF PASS, outputs lost (record r41)
     - +0.091 (sign-off)
     - 0.00
     - +0.086 (sign-off)
     - 0
     - 0
     - \-
   * - r41
     - 4564442, final
     - make signoff, route stage; sign-off run not ended (record r41)
     - +0.067 (extracted)
     - 0.00 (extracted)
     - +0.103 (fast, flow)
     - 0
     - 0 (router)
     - \-
   * - r42
     - b99f2f4, base
     - make signoff, SIGNOFF PASS (record r42)
     - +0.091 (sign-off)
     - 0.00
     - +0.086 (sign-off)
     - 0
     - 0
     - 1.872 (sign-off cell area)
   * - r42
     - b99f2f4, final
     - make signoff, SIGNOFF PASS (record r42)
     - +0.067 (sign-off)
     - 0.00
     - +0.103 (sign-off)
     - 0
     - 0
     - 1.998 (sign-off cell area)
   * - r43
     - b99f2f4 with diodes (6463731), base
     - make signoff, SIGNOFF PASS; GDS antenna check 1 net at 200.55 (record r43)
     - +0.057 (sign-off)
     - 0.00
     - +0.084 (sign-off)
     - 0
     - 0
     - 1.887 (sign-off cell area)
   * - r43
     - b99f2f4 with diodes (6463731), final
     - make signoff, SIGNOFF PASS; GDS antenna check 1 net at 200.28 (record r43)
     - +0.082 (sign-off)
     - 0.00
     - +0.106 (sign-off)
     - 0
     - 0
     - 2.013 (sign-off cell area)
