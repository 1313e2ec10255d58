Area recovery (release 1.2)
===========================

Release 1.2 is the 1.1 design, RTL and function unchanged, on a layout that removes the hold buffers that 1.1
spends on the SRAM inputs and on the scan shift paths. This record starts from a clean build of the released
layout and keeps the decisive runs of the job.

Where the released layout's cells come from
-------------------------------------------

Run r37 is ``make signoff`` on a clean checkout of 26b44a1, whose release layout is the same DEF as 1.0's.
``scripts/layout_breakdown.py`` reads its synthesized netlist, its final netlist and the per-instance power table
of its sign-off run. An added cell is one that the synthesized netlist does not have, and is sorted by the name
its stage gave it. A hold buffer is then sorted by the pins it delays, found by walking forward through hold
buffers, buffers and inverters: an SRAM input, a scan input (SI) with no SRAM behind it, or anything else.

.. list-table:: Layout cells by cause, r37
   :header-rows: 1

   * - cause
     - cells
   * - synthesized logic cells (SRAMs aside)
     - 56,682
   * - synthesized cells removed or rebuilt by repair
     - -816
   * - added: hold buffers on SRAM inputs
     - 1,785
   * - added: hold buffers on shift paths
     - 2,322
   * - added: hold buffers on other paths
     - 339
   * - added: clock-tree buffers
     - 643
   * - added: setup repair, buffers
     - 2,953
   * - added: setup repair, gates rebuilt
     - 350
   * - added: setup repair, cloned registers
     - 5
   * - added: slew, load and fan-out repair
     - 851
   * - added: port buffers
     - 289
   * - placed instances
     - 65,403

.. list-table:: Power at TT with the testbench's workload, r37 (mW)
   :header-rows: 1

   * - group
     - power
   * - SRAMs (sign-off's macro figure, with the specification's 0.8 mW estimate each)
     - 58.02
   * - clock trees (buffers and clock gates), dynamic
     - 5.16
   * - registers, dynamic
     - 17.01
   * - hold buffers, dynamic
     - 0.45
   * - other logic, dynamic
     - 11.49
   * - leakage, LVT
     - 0.010
   * - leakage, RVT
     - 0.007
   * - leakage, SLVT
     - 0.055
   * - total
     - 92.21

The two causes that the specification's growth terms name are smaller than planned. The SRAM inputs carry 1,785
hold buffers (2.7 an input, against the plan's five) and the shift paths 2,322 (0.14 a flop, against 0.3), 4,107
together against the plan's 8,100. The largest single cause is setup repair, 2,953 buffers, and the power is
dominated by the SRAMs and the registers, so hold buffers are worth cells, not power.

The script stops on anything it can't sort: given the final netlist as the synthesized one and the other way
round, it stopped with "1029 added cells of no known cause" (exit 1).

Goals
-----

Written into ``signoff/cnc.toml`` as goals of the sign-off. The limits file is unchanged.

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - derivation
   * - placed instances
     - at most 62,322
     - 4,107 SRAM-input and shift-path hold buffers are fewer than the plan's 8,100, so the bound is 65,403 less
       three quarters of 4,107
   * - hold slack at FF (worst of every mode and corner)
     - at least +6.2 ps
     - release 1.1, r37
   * - power at TT
     - at most 92.2 mW
     - release 1.1, r37
   * - SLVT share
     - at most 8.2%
     - release 1.1, r37, by the project's own SLVT check

Plan
----

SRAM clock schedule
~~~~~~~~~~~~~~~~~~~

Each SRAM's clock pin has a buffer of its own, fed from the net that drives its read registers' leaf buffer. On
r37 that puts the SRAMs late, not balanced: their clock arrives 146 to 154 ps after the port at FF, against
122.6 to 151.0 ps for the core_clk registers, and 32.8 to 44.9 ps after the early arrival of the registers that
launch into them. The hold check at an SRAM input at FF is

    launch clock + clock-to-output + inverter >= SRAM clock + 8 ps uncertainty + 50 ps hold - pessimism removed

with a clock-to-output of 37 to 44 ps for SDFHx1 at FF and about 14 ps for the inverter behind QN. Removing the
hold buffers' delay from each of the 672 input paths of r37 leaves hold slacks of -48.1 ps at worst and -28.7 ps on
average at FF (+6.9 ps average at SS). An offset of 53 ps at FF would clear every input with 5 ps to spare, 40 ps
all but 137 of them.

The offset is bounded by the core_clk skew target. The own skew check counts the SRAM clock pins, and the
registers alone spread from 222.2 to 260.8 ps at SS. An SRAM may therefore arrive no earlier than 180.8 ps at SS,
and with 8 ps kept for the new tree's scatter no earlier than about 189 ps, which is 72 ps ahead of the earliest
SRAM of r37. Tree delays scale by about 1.8 from FF to SS, so this is about 40 ps at FF. The SRAM input setup
slack at SS does not bound it: on r37 it is 490 ps at worst, with the hold buffers in the path. The
specification's 55 ps for the SRAM inputs is a planning figure, not a measured slack.

The flow therefore moves each SRAM's clock buffer one level up its read registers' branch, to the net that drives
the leaf buffer's parent, which is one buffer stage (26 ps at FF, 48 to 60 ps at SS on r37) earlier, and measures
the result at the tree stage against both bounds before routing. Hold repair then pads only the inputs that the
offset leaves short. The read access into the capture registers gains the same offset as setup; the bank select
runs a cycle later from those registers and gains nothing. (The review corrected both points, A2 and A5.)

Scan order
~~~~~~~~~~

The chains are stitched after the first global placement, before the tree exists, so neighbours on a chain sit
on leaves of different arrival. A shift path between two flops of one leaf has about +20 ps of hold at FF with no
buffer (clock-to-output 37 to 44 ps, SI hold 6 to 8 ps, 8 ps uncertainty, and the common clock path removed). After
the tree is built the flow stitches every chain again: each clock's flops are grouped by leaf buffer, each group
is ordered by location, the groups are ordered along a path through their centres, and the core_clk sequence is
cut into eight equal chains as before. Chain membership by clock and edge, the lanes' falling-edge flops first,
the 13 chains and their lengths stay as released, and hold repair then pads only the leaf-to-leaf steps that are
still short.

Left as released
~~~~~~~~~~~~~~~~

Synthesis, the floorplan, the pins, the power grid, the lane trees and their capture branches, and the port
registers' placement are not changed. Setup repair's 2,953 buffers are the largest other cause. They follow from
the 1.0 GHz paths after placement and are left for now, since the two hold causes reach the goal on their own.

The bypass ECO (eco/bypass.tcl) finds every existing signal by register or port name, reads copies only through
buffers that do not reach a scan input, and puts its new flops on their reference register's chain after walking
past the shift path's hold buffers. It is run unchanged on the new routed database.

Tree-stage trials of the SRAM clock tap
---------------------------------------

Each trial ran the tree stage from the same placement (5_place of r37, which this job leaves as released) and the
clock report at SS and FF on its database, with placement estimates. The register columns give the earliest and
latest core_clk register, the SRAM column the earliest and latest SRAM, and the skew counts both. "Hold buffers"
is what the tree stage's hold repair inserted. Trials G to L stopped before repair.

.. list-table::
   :header-rows: 1

   * - trial
     - tap, buffer, place
     - registers at SS (ps)
     - SRAMs at SS (ps)
     - skew SS / FF (ps)
     - hold buffers
   * - 1.1 (r37)
     - leaf input net, BUFx4, at the pin
     - 247.6 to 284.6
     - 292.6 to 303.0
     - 55.4 / 30.5
     - 3,259
   * - r40, r41 (kept)
     - one level up, BUFx4, at the pin
     - 247.5 to 297.8
     - 246.3 to 276.4
     - 51.5 / 36.9
     - 898 (r40), 585 with delay cells (r41)
   * - A
     - one level up, BUFx4, beside the tapped net's driver
     - 248.2 to 285.3
     - 254.0 to 328.8
     - 80.6 / 77.3
     - 2,368
   * - B
     - one level up, BUFx12, beside the driver
     - 247.6 to 288.5
     - 233.2 to 304.5
     - 71.3 / 68.6
     - 2,037
   * - C
     - one level up, BUFx12, at the pin
     - 247.5 to 302.3
     - 223.3 to 259.0
     - 79.0 / 50.6
     - 479
   * - D
     - one level up, BUFx4, halfway
     - 247.6 to 288.9
     - 246.8 to 291.9
     - 45.1 / 42.3
     - 1,468
   * - E
     - one level up, BUFx6f, at the pin
     - 247.5 to 302.7
     - 222.8 to 255.1
     - 79.9 / 53.8
     - 332
   * - F
     - one level up, BUFx8, at the pin
     - 247.6 to 299.2
     - 228.3 to 260.7
     - 70.9 / 46.7
     - 544
   * - I
     - one level up, BUFx4, beside the leaf buffer's driver
     - 247.5 to 285.3
     - 244.4 to 292.5
     - 48.1 / 45.6
     - (not repaired)
   * - J
     - as I, BUFx8
     - 247.5 to 286.7
     - 226.5 to 275.6
     - 60.2 / 45.9
     - (not repaired)
   * - K
     - two levels up, BUFx4, at the pin
     - 253.2 to 310.8
     - 198.8 to 257.9
     - 112.0 / 68.7
     - (not repaired)
   * - L
     - one level up, BUFx2, at the pin
     - 247.5 to 297.7
     - 267.4 to 295.8
     - 50.2 / 33.1
     - (not repaired)

Every tap one level up slows the registers that share the tapped net by 13 to 18 ps at SS, through the wire to the
SRAM (trial G, the 1.1 tap without repair, has its latest register at 284.6 ps, trial H, r41's tap without
repair, at 297.7 ps). Beside a driver the wire moves to the SRAM's side and the SRAMs come late and spread, since
some drivers stand far from the channel. Stronger buffers at the pin give fewer hold buffers but leave under 10 ps
of the 80 ps skew at SS before routing, which r37's routed skew (3 ps under its tree-stage figure) does not make
safe. r41 keeps BUFx4 at the pin.

r40: SRAM tap and scan order
----------------------------

The first recovery run changed only the tree stage: the SRAM tap one level up and the chains stitched again by
leaf, on the released placement (its 5_place DEF equals r37's). It ran to GDS. One fault showed first: setup repair
widened two SRAM read registers (SDFHx1 to SDFHx2) that were then held FIRM over their rows' end caps, and the
placement check stopped the stage. A read register that repair has widened is now left to the legalizer, which
moves it by its growth, and the check that every SRAM output is read within 5 um still passes.

At the route stage r40 had 62,384 placed instances, 62 over the goal. Shift-path hold buffers fell from 2,322 to
147 and SRAM-input ones from 1,785 to 918, but other hold repair rose from 339 to 515, nearly all on the transmit
inputs (176 to 260) and on the lanes' capture-to-FIFO paths (137 to 184). The transmit registers sit under the
tapped nets (review finding A1). The SLVT share was 8.4%, since the removed buffers were RVT (finding A3).

r41: delay cells for hold and SLVT recovery
-------------------------------------------

Two changes went into the next run. Hold repair may use the platform's delay cells (HB1xp67 to HB4xp67), which
the layout otherwise keeps out with the other xp cells: at the tree stage they took the hold cells from 898 to
585. The route stage, after setup repair, turns every SLVT cell whose outputs keep 60 ps of setup slack into the
LVT cell of the same footprint, and takes back any that its neighbours' swaps leave under 30 ps: 1,754 cells, none
taken back, setup at SS from 11.7 to 11.2 ps at that point.

Sign-off of r41 (``signoff run signoff/cnc.toml`` on the r41 build) passed every check but record, whose recorded
cell area (11,072 um2) the smaller layout (10,784 um2) left. All five goals passed.

.. list-table:: Release 1.1 (r37) against r41
   :header-rows: 1

   * - figure
     - r37
     - r41
   * - placed instances (goal at most 62,322)
     - 65,403
     - 62,224
   * - hold buffers: SRAM inputs / shift paths / other
     - 1,785 / 2,322 / 339
     - 882 / 141 / 400
   * - hold at FF, sign-off (goal at least +6.2 ps)
     - +6.2 ps
     - +7.7 ps
   * - setup at SS, sign-off
     - +19.9 ps
     - +20.0 ps
   * - power at TT, sign-off (goal at most 92.2 mW)
     - 92.21 mW
     - 91.73 mW
   * - SLVT share, own check (goal at most 8.2%)
     - 8.19%
     - 5.83%
   * - core_clk skew / insertion at SS, own check
     - 52.0 / 274.2 ps
     - 50.4 / 273.6 ps
   * - core_clk skew / insertion at FF, own check
     - 31.6 / 154.2 ps
     - 35.0 / 155.8 ps
   * - transmit registers from the mean at SS
     - -12.6 to +9.9 ps
     - -8.5 to +10.3 ps
   * - lane clock minus data, every bit, SS and FF
     - -34.1 to +7.3 ps
     - -51.1 to -5.8 ps
   * - lane insertion, worst lane at SS
     - 141.8 ps
     - 142.3 ps
   * - static drop, worst rail
     - 1.11%
     - 1.00%
   * - cell area, sign-off
     - 11,072 um2
     - 10,784 um2

.. list-table:: Layout cells by cause and power by group, r41 (scripts/layout_breakdown.py)
   :header-rows: 1

   * - cause or group
     - r41
   * - synthesized logic cells (SRAMs aside)
     - 56,682
   * - synthesized cells removed or rebuilt by repair
     - -1,029
   * - added: hold buffers on SRAM inputs
     - 882
   * - added: hold buffers on shift paths
     - 141
   * - added: hold buffers on other paths
     - 400
   * - added: clock-tree buffers
     - 643
   * - added: setup repair, buffers
     - 2,884
   * - added: setup repair, gates rebuilt
     - 517
   * - added: setup repair, cloned registers
     - 5
   * - added: slew, load and fan-out repair
     - 810
   * - added: port buffers
     - 289
   * - placed instances
     - 62,224
   * - power: SRAMs (mW)
     - 58.02
   * - power: clock trees, dynamic
     - 5.16
   * - power: registers, dynamic
     - 17.02
   * - power: hold buffers, dynamic
     - 0.18
   * - power: other logic, dynamic
     - 11.28
   * - leakage: LVT / RVT / SLVT
     - 0.010 / 0.007 / 0.044
   * - power: total
     - 91.73

The two hold causes now carry 1,023 buffers against 4,107, a saving of 3,084 against the 3,081 that the goal
asks, and the placed count lies 98 under the goal. Most of what is left of the SRAM-input padding comes at the
route stage: the tree stage left 422 such buffers, and repair on the global routes added 460 more, because the
routed SRAM clock wires come out later than their placement estimate. The review's estimate of 274 to 640 (A2)
brackets the result.

Other effects, read in the reports:

- The lanes' port buffers had setup slack to spare and were among the cells turned LVT (``input3590`` on
  ``rx_data0[3]`` went from BUFx3 SLVT to BUFx2 LVT), so the data reaches the capture flops about 14 ps later
  at SS. The lane trees and their capture branches are as released, and every bit stays inside +/-120 ps.
- Global routing reports 77 gcell edges over their adjusted capacity, all with free tracks (59 in r37), and
  detailed routing ends with no violation.
- The layout is repeatable: a second build of the same commit in another folder gave the same final DEF, and
  its ECO layout added 140 cells, moved none and routed 282 nets again (r37: 140, 0, 307).

The whole ``make signoff`` from a clean checkout followed as r44, with the same layouts, and the release runs as
r45 and r46 (record r44_release_1_2).
