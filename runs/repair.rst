Repair of the bus reset's first cycle and of pairs in flight at a new alignment
===============================================================================

Two faults were found on the sources of every configuration of release 1.5 (cnc, cnc_bypass, cnc_bus_error,
cnc_1100mhz and cnc_ram128x64). Both are mended in eco/repair.patch, with the bus-error bench's part in
eco/repair_bus_error.patch, and each configuration is laid out again from synthesis with the repair (``REPAIR=1``,
the default from commit ae773af). The release history, section Release 1.6, gives the change; the verification
notes give the tests.

Causes and mends
----------------

The bus slave registered ``hreadyout`` and ``hresp`` with a synchronous reset on the raw ``hresetn`` and drove the
ports straight from those flops. A reset that fell during the first cycle of a refused transfer's ERROR therefore
left ``hreadyout`` low and ``hresp`` high until the next hclk edge sampled it, while the specification and AHB-Lite
ask for ``hreadyout`` high throughout a reset. The kit has no scan flop with an asynchronous reset, so the mend
keeps the flops and gates the three outputs with ``hresetn`` (``hreadyout`` forced high, ``hresp`` and ``hrdata``
low). The constraints time the release of ``hresetn`` as a bus input and leave its fall untimed, and each
repaired configuration's crossing list names the four slave flops that take ``hresetn`` directly, with the
reason that they are reset again at every edge of a reset at least 50 ns long.

At a new alignment the filter's release buffer was flushed with the tick of set 0, but the old alignment's last
group of four decimated pairs was still in the histories' read stages and the decimators, about ten cycles from
its set's tick to the buffer write. With the frame one or two sets after a frame error, those pairs were written
after the flush and released as the new alignment's first residuals, and their coefficient updates changed later
residuals. The mend counts alignments gained in a two-bit generation in the aligner, carries it with each set
through the histories' stages and the noise decimator's tag, and lets the release buffer write a pair only if
its generation is the current one. That costs 24 flops and a two-bit compare on the buffer's write enable.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - outcome
   * - r76
     - f028677's contents, before it was committed
     - trial layouts of the five repaired configurations, RTL part of the repair only
     - all five routed and closed in the flow: setup +6.7 to +19.0 ps at SS, hold +7.1 to +8.1 ps at FF after
       the ECO stage
   * - r77
     - f028677
     - ``make REPAIR=1 ECO=bus_error signoff-config SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS (29 checks), but the own floorplan check failed: 13 hold buffers of the ECO stage near the east
       edge (x 220.9 um) lay beyond 30 um of a spare type, since the spare cover is planned over the cells at
       placement. Stopped; the layout was not kept
   * - r78
     - 44f21a3
     - ``make REPAIR=1 GRADE=1100mhz signoff-config SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS (29 checks), every own check passes
   * - r79
     - ae773af
     - CI from a clean clone with an empty HOME, beside r78
     - 16 of 17 parts passed. The repaired base's floorplan check at placement failed: lane 0's region at 60.4%
       against 60%, with three spare clusters in it
   * - r80
     - 3956e40
     - CI from a clean clone with an empty HOME, beside r81 and r82
     - 17 of 17 parts passed in 26.9 minutes, over the 20-minute budget with the sign-offs beside it
   * - r81
     - 3956e40
     - ``make REPAIR=1 ECO=bus_error signoff-config SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS (29 checks), every own check passes
   * - r82
     - 3956e40
     - the same for the derivative, then lef-pins after r84
     - SIGNOFF FAIL on one goal: 68,038 placed instances against 67,800. The 28 other checks pass, and every own
       check passes: traces equal cnc_bus_error_repair's on 20 runs, 0.99 SRAM accesses and clock edges a written
       sample, 1.00 SRAM-input hold cell an input, M9 straps as release 1.4's
   * - r83
     - 3956e40
     - the same for the base
     - SIGNOFF PASS (29 checks), every own check passes
   * - r84
     - 3956e40
     - the same for the bypass configuration, then lef-pins of r82's derivative against r83's base
     - SIGNOFF PASS (29 checks), every own check passes; the abstract's 297 pins equal the base's
   * - r86
     - 43b455e
     - the derivative's sign-off, with hold repaired on placement estimates in routing
     - 67,276 placed, every goal met; SIGNOFF FAIL only because signoff/pending still listed the goal
   * - r87
     - e69692c, on the layout of 43b455e
     - the same for the base
     - SIGNOFF FAIL on the hold goal: +5.1 ps at FF on a lane FIFO path
   * - r88 to r92
     - 50904d3
     - the five sign-offs one after another (derivative, base, bypass, bus error, grade), with the ECO stage's
       lane hold allowance, and lef-pins of r88's derivative against r89's base after r89
     - SIGNOFF PASS (29 checks) for all five, every own check passes; the abstract's 297 pins equal the base's

Spare cover
~~~~~~~~~~~

r77's failure is the open item of release 1.4 (design review finding S7) come true: the cover reached every
cell at placement, and a cell that a later stage put on an empty site could miss it. A repaired base now plans
the cover over every open site of the core (commit 44f21a3, ``SPARE_COVER=core``). The first try of that left the
repaired base's lane 0 region over its density budget (r79). The cells-only cover did the same on the repaired
netlist, so the cause was the placement of cover points inside the tightly packed lane regions: the cover put
three clusters into lane 0 and none into lane 1. Each lane's region now gets one cluster at its centre, which
reaches every corner of it, and no other cover point lies in a lane (commit 3956e40). Lanes 0 to 3 then read 59.6,
59.6, 59.6 and 59.7% on the repaired base. Builds without ``SPARE_COVER`` place exactly as before: the release
1.4 base rebuilt after both commits has the same final DEF (SHA-256 5e3822fc...).

Results
-------

Release 1.5's figures are r73's to r75's (release history, Release 1.5). The repaired configurations' figures
are those of r88 to r92, whose excerpt is r92_signoff.txt (that of r78 and r81 to r84 is r84_signoff.txt).

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - setup SS / hold FF (ps)
     - power (mW)
     - synthesized / placed
     - spares
   * - cnc, release 1.5
     - r73
     - +19.8 / +7.3
     - 91.87
     - 56,682 / 63,029
     - 765 in 45 clusters, 28.0 um
   * - cnc_repair
     - r89
     - +21.5 / +7.5
     - 91.88
     - 56,434 / 62,737
     - 833 in 49 clusters, 0.87%, 27.3 um
   * - cnc_bypass, release 1.5
     - r74
     - +19.8 / +7.3
     - 91.89
     - 57,044 (incremental) / 63,169
     - 765 in 45 clusters
   * - cnc_bypass_repair
     - r90
     - +25.5 / +7.2
     - 91.95
     - 55,738 / 62,419
     - 850 in 50 clusters, 0.89%, 27.9 um
   * - cnc_bus_error, release 1.5
     - r73
     - +19.8 / +7.3
     - 91.89
     - 57,019 (incremental) / 63,169
     - 765 in 45 clusters, 11 used
   * - cnc_bus_error_repair
     - r91
     - +19.0 / +7.0
     - 91.74
     - 55,074 / 61,389
     - 884 in 52 clusters, 0.93%, 28.9 um
   * - cnc_ram128x64, release 1.5
     - r75
     - +27.2 / +6.9
     - 55.42
     - 59,730 / 67,327
     - 850 in 50 clusters, 27.7 um
   * - cnc_ram128x64_repair
     - r88
     - +20.0 / +7.1
     - 55.48
     - 59,852 / 67,280
     - 850 in 50 clusters, 0.83%, 27.6 um
   * - cnc_1100mhz, release 1.5
     - r73
     - +17.0 / +8.1
     - 98.51
     - 56,078 / 62,629
     - none
   * - cnc_1100mhz_repair
     - r92
     - +14.0 / +6.4
     - 98.36
     - 56,888 / 62,637
     - none

The derivative's placed-instance goal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r82 placed 68,038 instances against the goal of 67,800 that release 1.5's derivative met with 67,327 (r75). The
repair adds about 140 synthesized cells (59,852 against 59,714). We rebuilt release 1.5's derivative, whose final
DEF is r73's and r75's (SHA-256 48ae162b...), and compared the two layouts by cause with ``make breakdown``'s
script. The hold cells made most of the difference: 1,172 on SRAM inputs against 1,004, and 190 on the D inputs of
the tx_pre histories' held-word registers (``u_pre.held_q``) against none.

The 73 inputs of each of antenna 3's two bank-0 SRAMs took 219 and 210 hold cells, up to six on one input, and
after routing they held with 41 to 58 ps of slack at FF, where the target is 5 ps. The routing stage had repaired
them on the global routes' estimate:

.. code-block:: none

   path to u_hist.g_ant[3].u_pre.u_bank0.u_ram/wd_in[61] at FF   global-route estimate   extracted (8_final)
   tap buffer clkbuf_3_2_0 output to the clock gate's GCLK                76.1 ps               47.0 ps
   SRAM clock pin arrival                                               195.9 ps              149.4 ps
   hold slack                                             -30.5 ps, one hold cell   +57.7 ps, six hold cells

Eight of the derivative's macro clock gates hang on the tree net ``clknet_3_2_0_core_clk``, two levels above their
read registers' leaves, and the gates stand 10 to 97 um (Manhattan) from its buffer. The estimate on the global
routes put the clock pins of antenna 3's two bank-0 SRAMs, 53 and 97 um away, 35 to 40 ps later at FF than
extraction did, the placement estimate 15 ps later. The routing stage of release 1.5's derivative started hold
repair at -11.6 ps, on an SRAM input of antenna 0.

The mend (commit 43b455e) has the routing stage of a repaired layout repair hold on placement estimates and leave
what remains to the ECO stage, which repairs hold on extracted parasitics with its 7 ps margin. Builds of earlier
releases keep the global-route estimate, and release 1.4's base rebuilt afterwards has its released DEF.

r86, the derivative's sign-off on that layout, placed 67,276 instances and met every goal (hold +7.05 ps). It
failed only because signoff/pending still listed the goal, which was then emptied. r87, the base's, missed the
hold goal: +5.1 ps at FF on a lane FIFO path (``u_lane2.rise_data_q[0]`` to ``u_lane2.u_fifo.storage_q[1][18]``)
that the ECO stage's extraction read at +7.8 ps. We compared every hold endpoint under 20 ps at FF with the flow's
extraction of the same layout. Sign-off read each lane clock's endpoints 2.4 to 3.0 ps lower (median, at most
3.5 ps), core_clk's 0.4 ps lower, and the derivative's lane endpoints in r86 up to 4.9 ps lower. It gives the wire from the lane clock pin to the FIFO branch's root buffer 12.0 ps at FF
against the flow's 7.1. The global-route estimate had padded these paths enough to hide the gap. A sign-off of
cnc_bypass_repair that had started after r87 was stopped three minutes in.

The second part of the mend (commit 50904d3) has the ECO stage of a repaired layout judge and repair the lane
clocks' hold with 5 ps more uncertainty (13 ps instead of the constraints' 8). The base's worst lane hold at FF in
the flow is then +12.2 ps. Builds without ``REPAIR`` take neither part: rebuilt at 8722f62, all five configurations
of release 1.5 have r73's final DEFs (SHA-256), and ``make REPAIR= GRADE=1100mhz grade-unchanged`` passes. Flow
figures of the repaired layouts, before sign-off:

.. list-table::
   :header-rows: 1

   * - configuration
     - placed, r78 to r84
     - placed, with both parts
     - cells added by the ECO stage
     - setup at SS / hold at FF after the ECO stage (flow)
   * - cnc_repair
     - 63,053
     - 62,737
     - 96 -> 240
     - +7.8 / +7.1 -> +9.2 / +7.1 ps
   * - cnc_bypass_repair
     - 62,736
     - 62,419
     - 234 -> 404
     - +13.4 / +7.2 -> +16.4 / +7.1 ps
   * - cnc_bus_error_repair
     - 61,684
     - 61,389
     - 50 -> 324
     - +10.7 / +8.1 -> +10.6 / +7.3 ps
   * - cnc_1100mhz_repair
     - 62,886
     - 62,637
     - 83 -> 477
     - +6.7 / +8.1 -> +6.0 / +8.1 ps
   * - cnc_ram128x64_repair
     - 68,038
     - 67,280
     - 121 -> 379
     - +13.3 / +7.1 -> +13.1 / +7.1 ps

The hold figures after the ECO stage now take the lane clocks with their 5 ps allowance. The derivative's SRAM
inputs take 869 hold cells, 0.74 an input, and its layout meets the goal by 520 instances. This was the second
attempt at the goal. The hold cells on the tx_pre histories' held-word registers (87 after the mend) and core_clk's
skew of 68.3 ps at SS (55.9 ps in release 1.5) were not worked on.

What was not run or is open
---------------------------

- The repaired configurations' final DEFs are recorded in the excerpt, not compared with any earlier layout,
  since each is a new layout.
- Hold at sign-off now lies closer to the goal of +6.2 ps than in r78 to r84: +6.4 ps on the grade (r92, where
  r78 had +8.0) and +7.0 to +7.5 ps on the others. The ECO stage's margins (7 ps, 8 ps on the grade, and the
  lanes' 5 ps allowance) were not raised, since every configuration meets the goal.
- The held-word registers' hold cells and the derivative's core_clk skew were not worked on (The derivative's
  placed-instance goal, above).
- The unit benches (``make unit``) run in CI, not in ``make signoff``.
