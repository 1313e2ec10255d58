Runs
====

One row a run that decided something, with its record beside this file. Times are in ps at SS with 5% OCV, from
the flow's stage report at the stage reached (synthesis runs: ideal clocks; r14: the sign-off's own timing). Hold
is the worst of SS and FF. The area is that of the standard cells, taps and SRAMs over the core less the keep-out
(synthesis runs: the synthesis report's, SRAMs included).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area (um2)
   * - r01
     - 1275c0f to 8b07829
     - synthesis, ``TAPS = 12``
     - -170
     -
     -
     -
     -
     - 15,439
   * - r02
     - 1275c0f to 8b07829
     - synthesis, ``TAPS = 8``
     - -136
     -
     -
     -
     -
     - 14,286
   * - r03
     - ac3adaa
     - placement
     - -55.0
     - -7,817.5
     - -6.3
     -
     -
     - 15,943
   * - r04
     - 8eb14cc
     - placement
     - -17.6
     - -59.9
     - -6.3
     -
     -
     - 16,125
   * - r10
     - 8b07829
     - routing; finish stopped (DPL-0050)
     - +11.1
     - 0
     - +4.4
     - 0
     - 0
     - 16,768
   * - r11
     - 8b07829
     - GDS
     - +11.1
     - 0
     - +4.4
     - 0
     - 0
     - 16,768
   * - r12
     - 8b07829
     - GDS
     - +1.7
     - 0
     - +4.6
     - 0
     - 0
     - 16,642
   * - r13
     - 8b07829
     - GDS, hand-off views
     - +12.5
     - 0
     - +5.8
     - 0
     - 0
     - 16,642
   * - r14
     - 8b07829
     - sign-off timing of r13: clocks failed
     - +17.0
     - 0
     - +5.8
     -
     -
     - 16,642
   * - r15
     - 8b07829
     - GDS; sign-off electrical failed
     - +26.7
     - 0
     - +6.0
     - 0
     - 0
     - 16,612
   * - r16
     - 8b07829
     - GDS; sign-off timing passed, placement failed
     - +26.2
     - 0
     - +6.2
     - 0
     - 0
     - 16,642
   * - r17
     - 8b07829
     - GDS, hand-off views; sign-off layout passed, DRC failed
     - +18.4
     - 0
     - +4.8
     - 0
     - 2,858 (M6.W.2, M7.W.2)
     - 16,612
   * - r18
     - 8b07829
     - GDS; DRC failed (M5.W.3), taken back
     - +19.0
     - 0
     - +4.1
     - 0
     - 5,439 (M5.W.3)
     - 16,612
   * - r19, r20
     - 34281e8
     - GDS; whole sign-off r20: 24 checks pass, mutants, crossings, ir, clocks and record fail
     - +23.2 (sign-off)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 11,129 (sign-off)
   * - r24
     - dff2acc
     - whole sign-off from a clean checkout: OPEN, 26 pass; clocks (TT slew), mutants and record open
     - +24.0 (sign-off)
     - 0
     - +4.4 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 11,129 (sign-off)
   * - r25
     - 0e373ad
     - whole sign-off from a clean checkout: 26 pass; clocks failed only on its stale pending rows; mutants and record open
     - +19.9 (sign-off)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 11,072 (sign-off)
   * - r26
     - 11d5891
     - sign-off command with --record on the r25 layout: 27 pass; record failed on its stale pending row only; mutants open
     - +19.9 (sign-off)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 11,072 (sign-off)
   * - r27
     - 9998fe6
     - whole sign-off from a clean checkout: SIGNOFF PASS, 29 checks pass
     - +19.9 (sign-off)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 11,072 (sign-off)
   * - r28
     - 9998fe6
     - release run (--release) on the r27 layout: SIGNOFF PASS, 29 checks pass
     - +19.9 (sign-off)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 11,072 (sign-off)
   * - r29 to r33
     - 72e5d08 to bfda617
     - ECO 1.1 layout (bypass stage on the r27 database): every check but equiv passes; equiv 66 registers undecided
     - +19.9 (sign-off)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 11,089 (sign-off)
   * - r34
     - 8f8467f
     - clean ``make signoff``, both releases: cnc PASS, cnc_bypass OPEN (equiv)
     - +19.9 (sign-off)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 11,089 (sign-off, ECO)
   * - r35, r36
     - 26b44a1 (scratch copy)
     - equiv, then size and gatesim, alone against the incremental netlist: all pass
     -
     -
     -
     -
     -
     -
   * - r37
     - 26b44a1
     - clean ``make signoff``, both releases: SIGNOFF PASS for cnc (29) and cnc_bypass (30)
     - +19.9 (sign-off)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 11,089 (sign-off, ECO)
   * - r38
     - 26b44a1
     - cnc_bypass with ``--record`` on the r37 layout: SIGNOFF PASS, 29 checks
     - +19.9 (sign-off)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 11,089 (sign-off)
   * - r39
     - 26b44a1 and r38's record
     - release run of 1.1 (``--release``) on the r37 layout: SIGNOFF PASS, 30 checks
     - +19.9 (sign-off)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 11,089 (sign-off)
   * - r40
     - 5fe57c4 (without its delay cells and SLVT recovery)
     - release 1.2 trial: SRAM tap one level up, chains by leaf; 62,384 placed, SLVT 8.4%
     - +10.4
     - 0
     - +7.8
     - 0
     - 0
     - (not signed off)
   * - r41
     - 5fe57c4
     - release 1.2 layout: every sign-off check and goal passes but record; 62,224 placed
     - +20.0 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,784 (sign-off)
   * - r42
     - 5fe57c4
     - ``--record`` of cnc on the r41 layout: SIGNOFF PASS, 28 checks
     - +20.0 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,784 (sign-off)
   * - r43
     - 5fe57c4
     - ``--record`` of cnc_bypass on the ECO layout of r41: SIGNOFF PASS, 29 checks
     - +19.9 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,800 (sign-off)
   * - r44
     - 1cd7d3f (own scan check again at 0380c27)
     - clean ``make signoff``, both releases: cnc PASS (29), cnc_bypass PASS (30); DEFs equal r41's
     - +20.0 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,784 (sign-off)
   * - r45
     - 0380c27
     - release run of 1.2, cnc (``--release``) on the r44 layout: SIGNOFF PASS, 29 checks
     - +20.0 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,784 (sign-off)
   * - r46
     - 0380c27
     - release run of 1.2, cnc_bypass (``--release``) on the r44 ECO layout: SIGNOFF PASS, 30 checks
     - +19.9 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,800 (sign-off)
   * - r48
     - f486288 (ECO hold margin 2 ps)
     - 1.10 GHz grade, first build to the final database, then sign-off's slack and electrical checks; die from the
       grade's own area
     - +21.5 (sign-off)
     - 0
     - +5.36 (sign-off, FF)
     - 0
     - 0 (router)
     - 
   * - r49
     - e8a7b1d (flow)
     - 1.10 GHz grade on the frozen outline, ECO hold margin 8 ps, to the final database; sign-off stopped after 31
       minutes, every bench run failing at 1 ps precision
     - +9.6 (route)
     - 0
     - +8.2 (ECO stage, FF)
     - 0
     - 0 (router)
     - 
   * - r50
     - e8a7b1d
     - 1.10 GHz grade, sign-off of r49's layout with the bench at 100 fs and ``--record``: 25 checks pass; bench,
       coverage, mutants and gate simulation fail on four bench runs
     - +17.0 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,809 (sign-off)
   * - r51
     - b1f0e8a
     - clean ``make signoff`` of all three: cnc PASS (29), cnc_bypass PASS (30), cnc_1100mhz OPEN (26; bench,
       coverage, mutants, gatesim open); every own script passes; DEFs equal release 1.2's and r49's
     - +17.0 (sign-off, grade)
     - 0
     - +8.1 (sign-off, FF, grade)
     - 0
     - 0 (sign-off drc)
     - 10,809 (sign-off, grade)
   * - r52
     - b1f0e8a
     - release run of cnc (``--release``) on the r51 layout: SIGNOFF PASS, 29 checks
     - +20.0 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,784 (sign-off)
   * - r53
     - 5913010
     - 1.10 GHz grade, whole sign-off of the r49 layout with the grade's testbench and ``--record``: SIGNOFF PASS,
       29 checks
     - +17.0 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,809 (sign-off)
   * - r54
     - 5361b57
     - clean ``make signoff SIGNOFF_FLAGS=--release``: cnc PASS (29), cnc_bypass PASS (30) with the release bars;
       the grade's own sign-off stopped (see below); every own script passes on the three layouts; DEFs equal r51's
     - +20.0 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,784 (sign-off)
   * - r55
     - edc974e
     - 1.10 GHz grade, ``--release`` on the r54 build: SIGNOFF FAIL on one design item, 13 bench runs in the
       design file where at most 12 are allowed; 29 checks pass
     - +17.0 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,809 (sign-off)
   * - r56
     - 55ece39
     - 1.10 GHz grade, ``--release`` on the r54 build, the seed-2 lanes run among the extra runs: SIGNOFF PASS, 30
       checks
     - +17.0 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,809 (sign-off)
   * - r57
     - 45dfd77
     - 1.10 GHz grade, ``--release`` on the r54 build, the seed-2 lanes run in the design's list: SIGNOFF PASS, 30
       checks, mutant 17 caught
     - +17.0 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,809 (sign-off)
   * - r58
     - 6214c8d
     - clean ``make signoff SIGNOFF_FLAGS=--release``, uninterrupted: SIGNOFF PASS with the release bars for cnc
       (29), cnc_bypass (30) and cnc_1100mhz (30); every own script passes on the three layouts; DEFs equal r51's;
       make exit 0
     - +20.0 / +17.0 (sign-off, cnc / grade)
     - 0
     - +7.7 / +8.1 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,784 / 10,809 (sign-off)
   * - r59
     - 1277833
     - first base with spares (41 clusters), to GDS; cover check fails on 33 cells; bus-error stage tried on it
     - +14.9
     - 0
     - +3.1 (FF)
     -
     - 0
     -
   * - r60
     - d5b8087
     - spare plan with pins and an exact pass: 4 cells at up to 30.8 um; stopped in the tree stage
     -
     -
     -
     -
     -
     -
   * - r61
     - 0d82492
     - spares after the registers move: cover passes (28.0 um); spare flops at 65.7 ps of clock slew after the
       tree; stopped in routing
     -
     -
     -
     -
     -
     -
   * - r62
     - 635b32a
     - spare flops joined after the tree: 53.2 ps of clock slew after routing; bypass ECO 140 / 0 / 281;
       bus-error stage 27 nets, then 26
     - +13.6
     - 0
     - +7.4 (FF)
     -
     - 0
     -
   * - r63
     - ee7a80d
     - spare flops joined after the leaf buffers moved; 152 hold buffers at a 7 ps margin; bypass ECO stops
       (no copy of scan_en with room)
     - +16.2
     - 0
     - +7.3 (FF)
     -
     - 0
     -
   * - r64
     - fe88137
     - 2 ps margin: hold +5.9 ps at FF, under the goal; bypass ECO stops as in r63
     - +16.2
     - 0
     - +5.9 (FF)
     -
     - 0
     -
   * - r65
     - 4d429c8
     - scan_en's own hold out of repair: bypass ECO 140 / 0 / 281, bus-error stage 26 nets; sign-off's
       placement, electrical, slack, power and ir pass; the own clock check finds core_clk skew 118.0 ps at SS
     - +10.1 (flow), +21.4 (sign-off)
     - 0
     - +7.1 (sign-off, FF)
     -
     - 0 (flow)
     - 10,888 (sign-off)
   * - r66
     - 78cca81
     - spare flops on their nearest flop's leaf: core_clk skew 53.5 / 39.5 ps at SS / FF; bypass ECO 140 / 0 /
       281; bus-error stage 26 nets; its floorplan, equivalence and shift checks and sign-off's placement,
       structure and frozen checks pass
     - +11.2
     - 0
     - +7.4 (FF)
     -
     - 0
     -
   * - r67
     - 3d918ae
     - clean ``make signoff SIGNOFF_FLAGS=--record`` with four configurations: SIGNOFF PASS for cnc (28),
       cnc_bypass (29), cnc_bus_error (29) and cnc_1100mhz (29); every own script passes; DEFs equal r66's, the
       grade's r58's; make exit 0
     - +19.8 (sign-off)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,883 / 10,899 (sign-off)
   * - r68
     - b2d6673, draft RTL (scratch)
     - trial layout of the derivative before its review's commit: DRT-0073 on the flipped macros' 1,104 pins,
       181.8 ps of SRAM clock slew; routed once both were fixed
     - +7.2
     - 0
     - +8.3 (FF)
     -
     - 0
     -
   * - r69
     - dc352aa
     - derivative synthesis: 59,730 cells, 17,557 registers; the goals
     - -9 (estimate)
     -
     -
     -
     -
     - 15,157 (synthesis)
   * - r70
     - d5891e7
     - derivative from nothing: 28 sign-off checks pass; frozen (33 residual pins moved, unreadable start) and
       record fail
     - +13.7 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     -
     - 0 (sign-off drc)
     - 11,619 (sign-off)
   * - r71
     - 7219516
     - derivative with release 1.4's pins: 29 sign-off checks pass, record fails (no row yet); every own check
       passes
     - +27.2 (sign-off)
     - 0
     - +6.9 (sign-off, FF)
     -
     - 0 (sign-off drc)
     - 11,608 (sign-off)
   * - r72
     - ace5428
     - sign-off with ``--record`` on r71's layout with the new bench lists: SIGNOFF PASS (29 checks)
     - +27.2 (sign-off)
     - 0
     - +6.9 (sign-off, FF)
     -
     - 0 (sign-off drc)
     - 11,608 (sign-off)
   * - r73
     - e6af6d5
     - release run of 1.5, the five configurations side by side: SIGNOFF PASS with the release bars for cnc (29
       checks), cnc_bus_error and cnc_1100mhz (30 each); cnc_bypass's routing-rules tile and cnc_ram128x64's
       sign-off were ended by the out-of-memory killer; every own check passes on all five; DEFs as r67's and
       r58's; make exit 2
     - +19.8 (sign-off)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,883 / 10,899 (sign-off)
   * - r74
     - e6af6d5
     - cnc_bypass's sign-off again on r73's build, alone: SIGNOFF PASS with the release bars (30 checks), every own
       check passes
     - +19.8 (sign-off)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 10,899 (sign-off)
   * - r75
     - e6af6d5
     - cnc_ram128x64's sign-off again on r73's build, alone, then lef-pins: SIGNOFF PASS with the release bars
       (30 checks), every own check passes
     - +27.2 (sign-off)
     - 0
     - +6.9 (sign-off, FF)
     -
     - 0 (sign-off drc)
     - 11,608 (sign-off)
   * - r76
     - f028677's contents
     - trial layouts of the five repaired configurations (RTL part of the repair only): all routed, no router
       violation
     - +6.7 to +19.0
     - 0
     - +7.1 to +8.1 (FF)
     -
     - 0
     -
   * - r77
     - f028677
     - cnc_bus_error_repair with ``--record``: SIGNOFF PASS (29 checks); the own floorplan check fails on 13 hold
       buffers beyond 30 um of a spare type
     - +17.8 (sign-off)
     - 0
     - +6.9 (sign-off, FF)
     -
     - 0 (sign-off drc)
     -
   * - r78
     - 44f21a3
     - cnc_1100mhz_repair with ``--record``: SIGNOFF PASS (29 checks), every own check passes
     - +14.0 (sign-off)
     - 0
     - +8.0 (sign-off, FF)
     -
     - 0 (sign-off drc)
     -
   * - r79
     - ae773af
     - CI, clean clone, empty HOME: 16 of 17 parts pass; the repaired base's lane 0 region at 60.4% at placement
     -
     -
     -
     -
     -
     -
   * - r80
     - 3956e40
     - CI, clean clone, empty HOME, beside r81 and r82: 17 of 17 parts pass in 26.9 minutes
     -
     -
     -
     -
     -
     -
   * - r81
     - 3956e40
     - cnc_bus_error_repair with ``--record``: SIGNOFF PASS (29 checks), every own check passes
     - +19.3 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     -
     - 0 (sign-off drc)
     -
   * - r82
     - 3956e40
     - cnc_ram128x64_repair with ``--record``: SIGNOFF FAIL on the placed-instance goal (68,038, goal 67,800), the
       28 other checks pass; every own check passes, traces equal cnc_bus_error_repair's on 20 runs
     - +20.5 (sign-off)
     - 0
     - +7.0 (sign-off, FF)
     -
     - 0 (sign-off drc)
     -
   * - r83
     - 3956e40
     - cnc_repair with ``--record``: SIGNOFF PASS (29 checks), every own check passes
     - +20.6 (sign-off)
     - 0
     - +6.8 (sign-off, FF)
     -
     - 0 (sign-off drc)
     -
   * - r84
     - 3956e40
     - cnc_bypass_repair with ``--record``: SIGNOFF PASS (29 checks), every own check passes; then lef-pins of
       r82's derivative against r83's base passes (297 pins)
     - +23.8 (sign-off)
     - 0
     - +7.2 (sign-off, FF)
     -
     - 0 (sign-off drc)
     -
   * - r85
     - 0e73bce
     - CI, clean clone, empty HOME, alone on the machine: 17 of 17 parts pass in 10.7 minutes
     -
     -
     -
     -
     -
     -
   * - r86
     - 43b455e
     - cnc_ram128x64_repair with ``--record``, routing stage repairing hold on placement estimates: 67,276 placed,
       every goal met, SIGNOFF FAIL only because signoff/pending still listed the placed-instance goal; every own
       check passes
     - +20.0 (sign-off)
     - 0
     - +7.1 (sign-off, FF)
     -
     - 0 (sign-off drc)
     -
   * - r87
     - e69692c
     - cnc_repair with ``--record`` on the layout of 43b455e: SIGNOFF FAIL on the hold goal, +5.1 ps at FF on a
       lane FIFO path that the flow read at +7.8 ps
     - +21.5 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     -
     - 0 (sign-off drc)
     -
   * - r88
     - 50904d3
     - cnc_ram128x64_repair with ``--record``, ECO stage with the lanes' 5 ps hold allowance: SIGNOFF PASS (29
       checks), 67,280 placed, every own check passes
     - +20.0 (sign-off)
     - 0
     - +7.1 (sign-off, FF)
     -
     - 0 (sign-off drc)
     -
   * - r89
     - 50904d3
     - cnc_repair with ``--record``: SIGNOFF PASS (29 checks), 62,737 placed, every own check passes; then lef-pins
       of r88's derivative against r89's base passes (297 pins)
     - +21.5 (sign-off)
     - 0
     - +7.5 (sign-off, FF)
     -
     - 0 (sign-off drc)
     -
   * - r90
     - 50904d3
     - cnc_bypass_repair with ``--record``: SIGNOFF PASS (29 checks), 62,419 placed, every own check passes
     - +25.5 (sign-off)
     - 0
     - +7.2 (sign-off, FF)
     -
     - 0 (sign-off drc)
     -
   * - r91
     - 50904d3
     - cnc_bus_error_repair with ``--record``: SIGNOFF PASS (29 checks), 61,389 placed, every own check passes
     - +19.0 (sign-off)
     - 0
     - +7.0 (sign-off, FF)
     -
     - 0 (sign-off drc)
     -
   * - r92
     - 50904d3
     - cnc_1100mhz_repair with ``--record``: SIGNOFF PASS (29 checks), 62,637 placed, every own check passes
     - +14.0 (sign-off)
     - 0
     - +6.4 (sign-off, FF)
     -
     - 0 (sign-off drc)
     -
   * - r93
     - e0188b6
     - CI, clean clone, empty HOME, alone on the machine: 18 of 18 parts pass in 13.0 minutes, the unit benches
       on the repaired units among them
     -
     -
     -
     -
     -
     -
   * - r94
     - 56c7f68
     - CI, clean clone, empty HOME, alone on the machine, after the records: 18 of 18 parts pass in 14.2 minutes
     -
     -
     -
     -
     -
     -

Overflow is the global router's against the real track capacity. From r10 on, 140 to 190 gcell edges exceed the
capacity less the 25% reserve, and every one of them still has free tracks. The DRC count is the router's own
after detailed routing (0 in every layout run), and for r17 and r18 the sign-off deck's count of rules that stock blocks do not break, on 69 of
345 windows. Details are in the record of r14 to r18.

r22 (commit dbf3bae) rebuilt the layout with six-cut V5 arrays and ran the sign-off's grid, power, ir, drc and lvs
checks alone: all pass, with 1.235% of drop on VDD and 2.75% on VSS; the flow gives setup +15.2 ps at SS and hold
+5.5 ps at FF after routing, with no router violation. The record is r22_via_arrays.

r23 (commit 4d0bf2a) is a run of the mutant check alone after two new bench checks (LOAD and POWER zero after a
core reset, a full-scale power window): 24 of 30 caught in the first draw (was 23), 85% of the control draw.

r21 is a run of the crossings check alone on the r19 layout; it passed every crossing item.

r24 (commit dff2acc) is the whole ``make signoff`` from a clean checkout that starts the closure work; its
layout equals r22's. The record is r24_baseline.

r25 (commit 0e373ad) moved the clock tree's leaf buffers to their flops: clock-pin slew at TT 36.0 ps, static drop
0.94% on VDD and 1.11% on VSS. The record is r25_clock_leaves.

r26 (commit 11d5891) is a whole run of the sign-off command with ``--record`` on the r25 layout rebuilt at that
commit (identical DEF): 27 checks pass, mutants stay open, and record failed only on its stale pending row. It
wrote runs/signoff.csv (generated by the sign-off command), against which the record check judges later runs::

    SIGNOFF FAIL cnc (not signed off): 27 passed; failed: record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
            fail pending/*: nothing fails under the pending row cnc:record: remove the row

r27 (commit 9998fe6) is the whole ``make signoff`` from a clean checkout with the new bench checks and an empty
pending list: SIGNOFF PASS with 29 checks, and every own check passes. The record is r27_signoff_pass.

r28 (commit 9998fe6) is the release run, ``--release`` on the layout of r27: SIGNOFF PASS with 29 checks. The
record is r28_release.


r29 to r33 (commits 72e5d08 to bfda617) are the runs of the release 1.1 ECO (cancellation bypass) with its own
configuration, signoff/cnc_bypass.toml: r29 the logic, timing, layout, decks and project groups, r30 and r32
equivalence alone (synthesis built like the release's choices, then patience 3), r31 the function group, and
r33 a whole run with ``--record``. Every check but equiv passes; equiv leaves 66 multiplier registers undecided
and is open in signoff/pending. The record is eco_bypass.

r34 (commit 8f8467f) is the whole ``make signoff`` from a clean checkout with both releases: SIGNOFF PASS for
cnc (29 checks), SIGNOFF OPEN for cnc_bypass (29 passed, equiv open), and every own script passes on both
layouts. The record is r34_release_1_1.

r35 and r36 (the netlist and configuration of commit 26b44a1, from a scratch copy) ran the ECO's equiv check, then
its size and gatesim checks, alone on the r34 ECO layout against the new incremental synthesis of the patched RTL:
every register's next state is proved (16,413 of 16,413, in 44 s), where three earlier attempts had left 66
undecided, and gate simulation passes. The record is eco_bypass.

r37 (commit 26b44a1) is the whole ``make signoff`` from a clean checkout with both releases: SIGNOFF PASS for cnc
(29 checks) and for cnc_bypass (30 checks), every own script passes on both layouts, and the incremental netlist
is proved equal to the patched RTL. Both final DEFs equal r34's. The record is r37_release_1_1_pass.

r38 (commit 26b44a1) is a whole run of the ECO's configuration with ``--record`` on the r37 layout: SIGNOFF PASS
with 29 checks (record not applicable in its own run). It rewrote the cnc_bypass rows of runs/signoff.csv
(generated by the sign-off command); only the synthesized cell count changed, from 56,454 to 57,044.

r39 (commit 26b44a1, with r38's record) is the release run of 1.1, ``--release`` with the ECO's configuration on
the r37 layout: SIGNOFF PASS with 30 checks. The record is r39_release_1_1.

r40 to r43 are the area recovery of release 1.2, whose record is area_recovery. r40 is the first layout with the
SRAMs clocked one stage early and the chains stitched again by leaf (the flow of 5fe57c4 without its delay cells
and SLVT recovery, built from the working tree before that commit). r41 adds both and is signed off; r42 is its
``--record`` run, which rewrote the cnc rows of runs/signoff.csv. r43 is the ``--record`` run of the bypass ECO
on r41's routed database (140 cells added, none moved, 305 nets routed again), which rewrote its rows.

r44 (commit 1cd7d3f) is the whole ``make signoff`` of release 1.2 from a clean checkout: SIGNOFF PASS for cnc (29
checks) and cnc_bypass (30 checks), both final DEFs equal to r41's, and every own script passed but the new scan
balance verdict on the ECO layout, which the ECO's own six flops broke by design. Commit 0380c27 allows for them
there, and the scan check then passed on both layouts of the same build. The record is r44_release_1_2.

r45 and r46 (commit 0380c27, on the r44 build) are the release runs of 1.2, ``--release`` with each configuration:
SIGNOFF PASS with 29 and 30 checks. The record is r44_release_1_2.

r47 (commit 2f5bee9, "Release 1.2") is the whole ``make signoff`` from a clean checkout again, 52 minutes, exit 0:
SIGNOFF PASS for cnc (29 checks) and cnc_bypass (30 checks), and every own script passes on both layouts, the
scan check's balance verdict included (7 flops, under 8; ECO 11, under 14). Both final DEFs equal r41's and r44's.

r48 to r50 are the 1.10 GHz speed grade, whose record is grade_1100mhz. r48 synthesized the patched sources at
0.909 ns and ran the released flow unchanged: setup closed after the tree, and sign-off's hold at FF (+5.36 ps)
missed the grade's +6.2 ps goal. r49 keeps release 1.2's die and repairs hold to 8 ps in the ECO stage. r50 signed
off r49's layout with the bench at 100 fs and wrote the grade's rows of runs/signoff.csv: every physical, timing,
power, drop and goal check passes, and four bench runs fail at 0.909 ns on the testbench's 1.00 GHz assumptions,
open in signoff/pending.

r51 (commit b1f0e8a) is the whole ``make signoff`` from a clean checkout with the three configurations, exit 0
after 2 hours 46 minutes: SIGNOFF PASS for cnc (29 checks) and cnc_bypass (30 checks), SIGNOFF OPEN for
cnc_1100mhz on its pending bench rows, and every own script passes on the three layouts. The record is
grade_1100mhz.

r52 (commit b1f0e8a, on the r51 build) is the release run of cnc, ``--release``: SIGNOFF PASS, 29 checks.

r53 (the tree of commit 5913010, committed as the run began, on the build of r49's layout) is the grade's whole sign-off with its own testbench
(grades/1100mhz_bench.patch) and ``--record``: SIGNOFF PASS with 29 checks, the bench, coverage, mutant and
gate-simulation checks included, in 53 minutes beside a CI run. It renewed the grade's power row of
runs/signoff.csv (98.51 mW, from the workload's new leakage data); every other figure equals r50's. The record is
grade_1100mhz.

r54 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 5361b57 with an empty build folder, 98
minutes: SIGNOFF PASS with the release bars for cnc (29 checks) and cnc_bypass (30 checks), and every own script
passing on the three layouts, whose final DEFs equal r51's by SHA-256. Commit edc974e, which adds a lanes run to the
grade's design file, was pulled into the clone about three minutes after the grade's own sign-off had started, and
may have read the design file before or after the change; it was stopped, and make exits with status 2 for
it. The grade's own scripts ran after it on the unchanged layout and passed. r55 is the grade's sign-off with the
release bars on r54's build at commit edc974e: SIGNOFF FAIL on one item of the design check, the thirteenth
bench run that edc974e put into the design file (at most 12); every other check passed, mutant 17 caught by the
new run. The run moved to the configuration's extra runs. The record is grade_1100mhz.

r56 (commit 55ece39, on r54's build) is the grade's release run again, with the seed-2 lanes run among the
configuration's extra runs: SIGNOFF PASS with 30 checks in 40 minutes, the record check passing against r53's
rows. Mutant 17 survives its mutant check (86.7% of the draw, as in r53): with the seed-2 lanes run among the
extra runs, the check did not count it. The commit "Release 1.3" (41b07ff) names r54 and r56.

r57 (commit 45dfd77, after release 1.3, on r54's build) is the grade's release run with the seed-2 lanes run in
the design file's list and the default-seed one among the extra runs: SIGNOFF PASS with 30 checks in 45 minutes;
the mutant check caught mutant 17 with the seed-2 lanes run, and six survivors remain, those of
doc/verification.rst.

r58 (commit 6214c8d) is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder,
alone on the machine from 18:01 to 20:51 (2 hours 50 minutes), uninterrupted, make exit 0. It built the three layouts
from nothing (the bypass ECO on cnc's) and gave SIGNOFF PASS with the release bars for cnc (29 checks), cnc_bypass (30 checks) and cnc_1100mhz (30
checks, the record check passing against r53's rows, mutant 17 caught, mutants 90.0% / 85.0%), and every own
script passed on the three layouts (floorplan and scan, SLVT, core_clk skew and insertion, lane bits, port
registers, equivalence, scan shift through 13 chains, four-state). The three final DEFs equal r51's and r54's by
SHA-256 (cnc b1066059..., cnc_bypass dd8119d7..., grade a5d79e05...). The excerpt is r58_signoff.txt.

r59 to r66 build the release 1.4 base with spare cells and the two changes on it, each run answering a fault of
the one before (the run records Base with spare cells and ECO record: bus ERROR). Their hold figures are the
flow's at FF after the ECO stage unless marked, and r59's DRC count is the router's.

r67 (commit 3d918ae) is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder, from
00:00 to 03:56 UTC, uninterrupted, make exit 0, with the four configurations of release 1.4. It gave SIGNOFF PASS
for cnc (28 checks), cnc_bypass (29), cnc_bus_error (29) and cnc_1100mhz (29), every goal met, and every own
script passed on the four layouts, the hand-off of the bus-error change with its 12 changed masks and the grade's
comparison with r58 included. Its 1.00 GHz final DEFs equal r66's, and the grade's equals r58's by SHA-256. Its
--record renewed runs/signoff.csv for the three 1.00 GHz configurations and left the grade's rows as they were.
The excerpt is r67_signoff.txt.

r68 to r72 build the derivative with 128x64 SRAMs (run record Derivative with 128x64 SRAMs). r68 was a scratch
layout of the draft RTL that ran before the review's commit (10c9db9), which the job asked every run to follow;
of its figures only its first placement's 952 spares entered a goal (placed instances).
 r69 to r72 ran from commits that have the review's commit as
an ancestor.

r73 (commit e6af6d5) is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder, from
20:01 to 21:44 UTC, make exit 2. It built the five layouts from nothing, the base first and the other four side by
side. The SHA-256 of the three 1.00 GHz final DEFs begin with the same eight hex digits as r67's, which is all that
was noted of r67's (cnc 5e3822fc..., cnc_bypass d81621c1..., cnc_bus_error 0e52022b...), and the grade's equals r58's
in full (a5d79e05...). The full values are in the excerpt. The derivative's (48ae162b...) is recorded here for the
first time, so it is not compared with r71's, and its sign-off figures equal r71's and r72's. The five sign-offs then
ran side by side at three cores each, with their peak memory over the machine's 47 GB: the kernel's out-of-memory
killer ended a router process of cnc_bypass's routing-rules check (exit -9, so the check failed) and cnc_ram128x64's
sign-off itself. cnc (29 checks), cnc_bus_error (30) and cnc_1100mhz (30) gave SIGNOFF PASS with the release bars,
and every own check passed on all five layouts. r74 ran cnc_bypass's ``signoff-config`` again alone on r73's build,
and r75 the derivative's and then lef-pins once r74 had ended. Both gave SIGNOFF PASS with the release bars (30
checks) and every own check passed. The excerpt of all three is r73_signoff.txt.

r76 to r84 lay out and sign off release 1.6's repaired configurations (run record Repair of the bus reset's first
cycle and of pairs in flight at a new alignment). Each sign-off ran alone apart from the CI runs beside it, at 8
to 14 cores. Four give SIGNOFF PASS with ``--record`` and cnc_ram128x64_repair misses its placed-instance goal; the
excerpt is r84_signoff.txt, with the SHA-256 of the five final DEFs.

r86 to r92 sign off the repaired configurations again after two changes to their layout flow (run record Repair
of the bus reset's first cycle and of pairs in flight at a new alignment, The derivative's placed-instance goal).
r86 and r87 ran on the first change alone; r87's hold miss on a lane path led to the second. A sign-off of
cnc_bypass_repair that started after r87 was stopped three minutes in and has no row. r88 to r92 ran one after
another on the layouts of 50904d3, each alone on the machine, at 14 cores. All five give SIGNOFF PASS with
``--record``; the excerpt is r92_signoff.txt, with the SHA-256 of the five final DEFs.
