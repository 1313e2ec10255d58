Derivative with 128x64 SRAMs
============================

The derivative ``cnc_ram128x64`` (specification and floorplan notes, Derivative with 128x64 SRAMs) is release
1.4's function with its history SRAMs taken from the kit's 128x64 macro. Every run below names the commit it ran
from. The plans' review (design review, Derivative with 128x64 SRAMs) landed as commit 10c9db9.

Trial layout of a draft (r68)
-----------------------------

r68 was a scratch layout to try the flow's new SRAM block, run from commit b2d6673 with the history's draft RTL
(uncommitted then, and byte for byte the RTL of commit dc352aa) copied into a scratch checkout. It ran before the
review's commit, which the job asked every run to follow, so none of its figures is a result, and of them only
its first placement's spare count entered a goal (Goals, below).
Two of its faults had been found by the review as well and were fixed in commit 5f32806:

- The router stopped in pin access (DRT-0073) on 1,104 pins, every signal pin of the eight flipped pre macros,
  which stood 0.024 um off the M4 tracks (review D5).
- The wrapper's ICGx1 left 181.8 ps of clock slew at TT on the macro clock pins after the tree (review D1). With
  the gate sized to an ICGx4 LVT in the tree stage the worst was 43.5 ps after routing.

Once both were fixed, the same scratch checkout, with the block at release 1.4's width and south edge, routed with
no violation and the ECO stage took hold at FF from -2.5 to +8.3 ps with 113 buffers, setup +7.2 ps at SS. Its
floorplan check found every SRAM output read 2 um or more beyond the pin edge, which was the check counting each
SRAM as a reader of itself (fixed in commit 0cccbbb); with that fixed, the floorplan, scan, spare, SLVT (6.30%),
skew (67.0 / 41.4 ps at SS / FF) and lane checks passed.

Trial synthesis and goals (r69)
-------------------------------

r69 is synthesis alone at commit dc352aa, the first derivative RTL commit.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 base (r67)
     - derivative (r69)
   * - synthesized cells
     - 56,682
     - 59,730
   * - registers
     - 16,399
     - 17,557
   * - cell area (um2)
     - 14,622.7
     - 15,156.7
   * - SLVT at synthesis
     - 11.2%
     - 10.4%
   * - synthesis's own estimate against the 1 ns clock
     - missed by 1 ps
     - missed by 9 ps (a receive lane's input path, as in r67)

Goals
~~~~~

The goals went into signoff/cnc_ram128x64.toml at commit d5891e7, before the first layout of the derivative.

Placed instances
   r67's layout added 5,582 cells to 56,682 synthesized ones. In proportion the derivative's 59,730 get 5,882.
   Its 1,168 SRAM inputs are 496 more than the 256x32 part's 672, which at r67's 1.16 hold cells an input adds
   575. The spare plan on r68's first placement (with the block still at (112.752, 38.880) um) had 56 clusters of
   17, 952 cells. That is 67,139, and with 1% for the new placement, rounded down to the hundred, 67,800. (The
   plans on the final block have 49 clusters in r70 and 50 in r71, 833 and 850 cells.)

Hold
   At least +6.2 ps at FF, as in release 1.4.

Power at TT
   r67's 91.87 mW is 17.13 mW sequential, 11.54 mW combinational, 5.18 mW clock and 58.02 mW in the macros.
   Scaled by the registers (x 1.071) and the other cells (x 1.047), the first three give 18.34, 12.08 and 5.54 mW.
   The macros take 2.69 pJ of clock energy an edge, and one access a sample for each of the eight histories at
   245.76 Msps is 1.97 G edges a second, 5.29 mW, plus 0.8 mW for each of the 16 macros and about 1.5 mW on their
   pins, 19.6 mW. The estimate is 55.6 mW, and the goal, with 2.5% for the estimate, 57.0 mW.

SLVT
   At most 8.2%, as for the 1.00 GHz part (own check).

SRAM-input hold cells
   At most 1.31 an SRAM input, release 1.2's 882 on 672 (own check, scripts/sram_hold.py). r67's base has 781 on
   672, 1.16 an input.

SRAM activity
   At most 1.05 accesses and 1.05 macro clock edges a written sample on the workload run: half of the 256x32
   part's two accesses, plus 5%, with the gate passing no edge but an access's. These two bounds were written
   into the configuration and the Makefile at commit d75f2bc, after r70 had started and before any activity
   figure of the derivative had been read.

First layout (r70)
------------------

r70 built the derivative from nothing at commit d5891e7 (``make DERIVATIVE=ram128x64 finish handoff``, then the
sign-off command and the own checks). Layout, hand-off and read-back passed. The sign-off gave 28 checks passed
and two failed:

- frozen could not read its start, release 1.4's final DEF, because that DEF places 256x32 SRAMs that the
  derivative's libraries do not hold. A copy without them (scripts/frozen_start.py) was then read, and the check
  found 33 residual pins moved (res_data[0] from y 5.424 to 5.52 um and so on) and the M8-to-M9 vias under the
  straps changed. The residual pins end 2 um below the SRAM block's south edge, which pins.tcl took from the
  lowest macro; the derivative's lowest macros stand 1.08 um higher (the flipped pins' tracks). The edge is now
  taken on the 2.16 um grid, which gives release 1.4's 45.36 um for both parts. The vias follow the macros' grids
  and the rows under the straps, so they must differ; the straps' wires are compared by an own check instead
  (scripts/strap_check.py, which passed on r70 and fails on a strap moved by 10 nm).
- record: runs/signoff.csv had no row for the derivative yet.

The own-check loop stopped at sram-hold, because scripts/sram_hold.py had not been committed. Run by hand on r70's
netlist it gave 843 hold cells on 1,168 SRAM inputs, 0.72 an input. Every other own check passed.

Layout with release 1.4's pins (r71) and the recorded run (r72)
---------------------------------------------------------------

r71 built the derivative from nothing at commit 7219516 with the pins fixed. Its sign-off passed 29 checks, the
frozen one included (ports, pins, pin order and outline against release 1.4), and failed only record. r72 is the
sign-off with ``--record`` at commit ace5428, on r71's layout copied into a fresh checkout (every layout stage up
to date, since only the bench lists and the testbench had changed), with the bus-error configuration's new bench
lists. It gave SIGNOFF PASS with 29 checks (record not applicable on a recording run), the same layout figures
as r71 and the same coverage and mutant figures, and wrote the derivative's rows of runs/signoff.csv. Its
excerpt is r72_signoff.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - r70
     - r71
   * - setup at SS (sign-off)
     - 0 or more
     - +13.7 ps
     - +27.2 ps
   * - hold at FF (sign-off)
     - at least +6.2 ps
     - +8.1 ps
     - +6.9 ps
   * - placed instances, spares included
     - at most 67,800
     - 67,490
     - 67,327
   * - power at TT, workload (macros)
     - at most 57.0 mW
     - 55.73 mW (20.09)
     - 55.42 mW (20.09)
   * - static drop, worst rail
     - under 3%
     - 1.08%
     - 1.08%
   * - SLVT (own check)
     - at most 8.2%
     - 6.30%
     - 5.38%
   * - SRAM-input hold cells an input (own check)
     - at most 1.31
     - 0.72 (843 on 1,168)
     - 0.86 (1,004 on 1,168)
   * - core_clk skew at SS / FF, insertion at SS (own check)
     - 80 ps, 350 ps
     - 67.0 / 41.4 ps, 282.9 ps
     - 55.9 / 42.5 ps, 263.8 ps
   * - transmit and residual registers from the mean
     - within 40 ps
     -
     - -10.3 to +22.5 ps
   * - spare clusters, farthest cell from a spare type
     - every cell within 30 um
     - 49 (833 cells), 28.0 um
     - 50 (850 cells), 27.7 um
   * - lines / branches, mutants all / control
     - 90% / 85% lines and branches, 85% / 70% mutants
     - 98.2% / 97.2%, 90% / 85%
     - 98.2% / 97.2%, 90% / 85%

In r70 the mutants drawn in the derivative's history were caught except one: ``word_write`` inverted in the held
word's overwrite term (cnc_history.sv line 108). It clears the held flag in cycles without a write to the held
word and keeps it in the cycle of one. A held word is only ever overwritten 512 samples after its fetch, so a
read that it could serve wrongly lies beyond the 510-sample window, where the noise is zero; and a flag cleared
too often only costs a macro read. No bench run can see it, and it stands with the base's survivors.

Every own check passed on r71 (floorplan, scan and spares; SLVT; core_clk skew, insertion and port registers;
lanes; equivalence of the final netlist; scan shift through 13 chains; four-state; M9 straps; SRAM-input hold),
except the activity and comparison targets, which stopped at once because their call of the bus-error sources
kept the derivative's setting (fixed in commit 3aeb5c3, and run again below).

Congestion at the pin edges (r71): 13 of the global router's 80 congested gcells lie in the SRAM block, 10 of
them 1 to 3 tracks over capacity, all within 2.6 um of a bank-1 pin edge (x 144.8 and 210.3 um) around the
boundary between the two group rows. Detailed routing left no violation, and the floorplan check finds every SRAM
output read within 5 um of its pin edge.

The layout picture is runs/layout_ram128x64.png (r71; the marks are one cell of each spare cluster).
