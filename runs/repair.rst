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

Release 1.5's figures are r73's to r75's (release history, Release 1.5). The excerpt of the repaired
configurations' runs is r84_signoff.txt.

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
     - r83
     - +20.6 / +6.8
     - 91.87
     - 56,434 / 63,053
     - 833 in 49 clusters, 0.87%, 27.3 um
   * - cnc_bypass, release 1.5
     - r74
     - +19.8 / +7.3
     - 91.89
     - 57,044 (incremental) / 63,169
     - 765 in 45 clusters
   * - cnc_bypass_repair
     - r84
     - +23.8 / +7.2
     - 91.95
     - 55,738 / 62,736
     - 850 in 50 clusters, 0.89%, 27.9 um
   * - cnc_bus_error, release 1.5
     - r73
     - +19.8 / +7.3
     - 91.89
     - 57,019 (incremental) / 63,169
     - 765 in 45 clusters, 11 used
   * - cnc_bus_error_repair
     - r81
     - +19.3 / +8.1
     - 91.74
     - 55,074 / 61,684
     - 884 in 52 clusters, 0.93%, 28.9 um
   * - cnc_ram128x64, release 1.5
     - r75
     - +27.2 / +6.9
     - 55.42
     - 59,730 / 67,327
     - 850 in 50 clusters, 27.7 um
   * - cnc_ram128x64_repair
     - r82
     - +20.5 / +7.0
     - 55.48
     - 59,852 / 68,038
     - 850 in 50 clusters, 0.83%, 27.6 um
   * - cnc_1100mhz, release 1.5
     - r73
     - +17.0 / +8.1
     - 98.51
     - 56,078 / 62,629
     - none
   * - cnc_1100mhz_repair
     - r78
     - +14.0 / +8.0
     - 98.33
     - 56,888 / 62,886
     - none

The derivative's placed-instance goal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r82 placed 68,038 instances against the goal of 67,800 that release 1.5's derivative met with 67,327 (r71). The
repair adds about 120 synthesized cells (59,852 against 59,730). The rest of the 711 is layout growth: 1,172
SRAM-input hold cells against 1,004, with core_clk skew at SS of 68.2 ps against 55.9 ps, and 121 cells that
the ECO stage added. The tree and routing stages inserted 1,980 hold buffers and 1,065 other repair buffers,
against 1,591 and 626 in release 1.5's derivative as rebuilt in r73, and the routing stage's hold repair started
from a worst slack of -30.5 ps on an SRAM write-data input, against -11.6 ps. The tree's
timing at the SRAM clock pins and the hold repair around the SRAMs are the limit. One attempt has missed the goal, and
the goal stands.

What was not run or is open
---------------------------

- The unit benches of tests/unit test the units of rtl/ as released. The repair changes the ports of the
  histories, the decimator, the leakage filter and the release buffer; the unit benches of the histories and
  the filter were run on the repaired units only in scratch copies with their port lists adapted, and the
  project's copies are unchanged.
- The repaired configurations' final DEFs are recorded in the excerpt, not compared with any earlier layout,
  since each is a new layout.
