Release history
===============

This document holds the story of every release of the clipping-noise canceller, newest first, with its tables,
its open items and the runs that signed it off. Every run named here has a row in the run table (Runs) and, where
it decided something, a record in runs/.

Each release is named by its commit, because a clone carries no tags. The tag is given beside it.

Release 1.6 (in progress)
-------------------------

Release 1.6 repairs two faults that every configuration of release 1.5 and earlier has, and lays each
configuration out again with the repair (``REPAIR=1``; the sign-off configurations cnc_repair, cnc_bypass_repair,
cnc_bus_error_repair, cnc_1100mhz_repair and cnc_ram128x64_repair, with the same limits and the same frozen ports,
pins, pin order and outline as release 1.4's base).

- A bus reset that falls during a refused transfer's ERROR, or between hclk edges, left ``hreadyout`` low and
  ``hresp`` high until the next edge, because the outputs came straight from flops that take ``hresetn`` as a
  synchronous reset. From release 1.6 the outputs are gated by ``hresetn`` (specification, Resets), and the
  crossing list names the four flops that it reaches directly.
- A frame error followed by a new alignment one or two sets later released the old alignment's last group of
  pairs as the new one's first residuals, and their coefficient updates spoilt later residuals. From release 1.6
  a two-bit alignment generation travels with every set, and the release buffer drops a pair of an earlier one.

The repair is eco/repair.patch (and eco/repair_bus_error.patch for the bus-error bench), applied by make to a copy
of rtl/ and tb/ after each configuration's own patches. It is no ECO: a change of the sequential logic needs new
flops and a new layout. The ECO scripts of releases 1.1 and 1.4 (eco/bypass.tcl, eco/bus_error.tcl) stay in the
tree for the configurations that they build and are not used by a repaired one. A repaired base covers every
open site with spares (49 to 52 clusters of 17 cells) after the first repaired bus-error layout put 13 hold buffers
beyond 30 um of a spare type, and each lane's region gets one cluster at its centre, since the cover otherwise
took lane 0's region over its density budget.

The repaired layouts also repair hold differently. Their routing stage repairs hold on placement estimates, since
the global routes' estimate clocked two of the derivative's SRAMs 35 to 40 ps late and padded their inputs far
beyond need, and the ECO stage finishes hold on extracted parasitics. That stage takes the lane clocks with 5 ps
more hold uncertainty, because sign-off reads the lanes' FIFO paths up to 4.9 ps below the flow's extraction
(floorplan notes, SRAM clock schedule). The derivative then meets its placed-instance goal, which its first
repaired layout (r82) missed by 238, and each configuration has 249 to 758 fewer instances than in r78 to r84.

Not yet released. The repaired configurations' sign-offs ran with ``--record`` (run record Repair of the bus
reset's first cycle and of pairs in flight at a new alignment), and no release run of 1.6 has run. At commit
50904d3, cnc_ram128x64_repair (r88), cnc_repair (r89), cnc_bypass_repair (r90), cnc_bus_error_repair (r91) and
cnc_1100mhz_repair (r92) gave SIGNOFF PASS, and every own check passed. The unit benches run on the repaired units
(``make unit``, verification notes, Unit benches). CI runs the repaired configurations and the unit benches, and
passed all 18 parts at commit e0188b6 alone on the machine (r93, 13.0 minutes).

Open
~~~~

- No ``make signoff SIGNOFF_FLAGS=--release`` of the five repaired configurations has run.
- Mutants 8 and 107 of the draw (the release buffer's entry 5 clock, bit 3 of its read pointer's increment)
  survive in the repaired configurations too (verification notes, Known limits).
- Hold at sign-off lies nearer its goal of +6.2 ps than in r78 to r84: +6.4 ps on the grade (r92, where r78 had
  +8.0) and +7.0 to +7.5 ps on the others. The ECO stage's margins were not raised, since every configuration
  meets the goal.
- The README is 103 lines, against about 100 asked.

Release 1.5
-----------

Release 1.5 is commit 92d310b (tag v1.5), signed off in r73, r74 and r75 at commit e6af6d5, whose
configurations, sources and flow it keeps.

Release 1.5 adds the derivative ``cnc_ram128x64``, the 1.00 GHz part as release 1.4 ships it with its sixteen
history SRAMs taken from the kit's 128x64 macro, two samples a word, and each macro's clock gated in its SRAM
wrapper (specification and floorplan notes, Derivative with 128x64 SRAMs). It is a drop-in: release 1.4's
ports, pins, pin order, outline and M9 straps, and the same value at every output port in every functional
cycle of the bench. It also closes two items that release 1.4 left open: the bus-error runs now stand in that
configuration's design list, so they count for mutants at the release bars, and the bench tests the four
gaps that 1.4 listed. CI runs the bus-error bench and the derivative.

The plans were reviewed (design review, Derivative with 128x64 SRAMs, commit 10c9db9) before the first derivative
RTL commit (dc352aa). r72, the sign-off with ``--record`` on r71's layout at commit ace5428, gave SIGNOFF PASS with
29 checks and wrote the derivative's rows of runs/signoff.csv.

The release run r73, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of e6af6d5, built all five layouts
from nothing. The 1.00 GHz DEFs match r67's (by the eight hex digits noted of them) and the grade's equals r58's by
SHA-256. cnc, cnc_bus_error and cnc_1100mhz gave SIGNOFF PASS with the release bars. The five sign-offs side by side
needed more than the machine's 47 GB, and the out-of-memory killer ended a router process of cnc_bypass's routing
check and the derivative's whole sign-off. Each was run again alone on r73's build, r74 for cnc_bypass and r75 for
cnc_ram128x64, and both gave SIGNOFF PASS with the release bars. Every own check passed on every layout: the
floorplan, scan and spare checks, SLVT, core_clk skew and insertion, lanes, equivalence, scan shift, four-state, the
ECOs' incremental netlists, the changed masks, the grade's unchanged DEF, and the derivative's straps, SRAM-input
hold cells (0.86 an input), SRAM activity (0.99 accesses and edges a written sample), port traces (equal to
cnc_bus_error's on 20 runs) and abstract pins (297 equal).

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - checks
     - setup SS / hold FF (ps)
     - power (mW)
     - placed
     - lines / branches, mutants
   * - cnc
     - r73
     - 29
     - +19.8 / +7.3
     - 91.87
     - 63,029
     - 98.1% / 97.1%, 90% / 85%
   * - cnc_bypass
     - r74
     - 30
     - +19.8 / +7.3
     - 91.89
     - 63,169
     - 97.8% / 96.8%, 90% / 85%
   * - cnc_bus_error
     - r73
     - 30
     - +19.8 / +7.3
     - 91.89
     - 63,169
     - 98.1% / 97.1%, 90% / 85%
   * - cnc_1100mhz
     - r73
     - 30
     - +17.0 / +8.1
     - 98.51
     - 62,629
     - 97.8% / 96.8%, 90% / 85%
   * - cnc_ram128x64
     - r75
     - 30
     - +27.2 / +6.9
     - 55.42
     - 67,327
     - 98.2% / 97.2%, 90% / 85%

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

CI gains the bus-error configuration's bench and the derivative's placement (with its floorplan check,
equivalence and early sign-off) and bench, 20 parts in all. From a clean clone of commit c38f89c with an empty
HOME, alone on the machine, six chains with the benches at four cores passed all 20 parts in 23.4 minutes, over
the 20-minute budget, with the 1.00 GHz bench and the bypass bench one after the other in the longest chain.
Eight chains with every bench at three cores passed in 25.1 minutes (commit f9edf82), since the machine's cores
were the limit. CI then left the bypass ECO's bench and the grade's bench and early sign-off to ``make signoff``:
six chains of 17 parts, every bench at four cores, passed in 22.5 minutes (commit 8dd94dd), with the bus-error
and derivative benches running alone for their last 11 minutes. With those two benches at six
cores and the others at three, a clean clone of commit 767f415 with an empty HOME, alone on the machine, passed
all 17 parts in 15.2 minutes.

Open
~~~~

- ``make signoff`` runs the five sign-offs side by side, and on this machine (47 GB) they run out of memory. The
  release run needed two configurations run again alone (r74, r75).
- r67's final DEFs were noted by the first eight hex digits of their SHA-256 only, so r73 matches them to that
  length. r73_signoff.txt holds the full values of all five.
- r68, a scratch layout of the draft RTL, ran before the review's commit, which the job asked every run to
  follow.
- One mutant of the derivative's history survives (the held word's overwrite term with ``word_write``
  inverted); no run can see it, since a held word is overwritten only 512 samples after its fetch, beyond the
  read window (run record Derivative with 128x64 SRAMs).
- The frozen check takes ports, pins, pin order and outline from release 1.4's DEF; the M9 straps are compared
  by an own check (``make DERIVATIVE=ram128x64 strap-check``), since the check's layer comparison would take in
  the vias under them, which follow the macros.
- The latency case that the trace comparison is seen to fail on delays the residuals in a wrapper around an
  unchanged ``cnc``, not inside the history.
- The derivative's SRAM views are typical only, as the 256x32's are.
- The README is 131 lines, against about 100 asked: the targets table with five columns and one line for each
  of the 33 open items take most of it.
- The derivative's history unit test (tests/unit/hist128) runs by its own script, not in CI or ``make signoff``.

Release 1.4
-----------

Release 1.4 is commit 4c1683e (tag v1.4).
Release 1.4 gives the 1.00 GHz part a base with spare cells and makes the first change on it in metal only: a read
or write of an unmapped word and a write to LOAD, BASE or POWER get the two-cycle ERROR response and have no
effect (interface description, Bus transfers). The speed grade is release 1.3.1's, unchanged.

The base holds 765 spares in 45 clusters of 17 cells (NAND2, NOR2, NAND3, NOR3, AOI21, OAI21, AOI22, XNOR2, two
inverters, a buffer, a delay cell, a scan flop on core_clk and two ties), 87.3 um2 or 0.80% of the cell area,
placed by query after global placement so that every standard cell lies within 30 um of a spare of each type
(28.0 um at most). They are there because a metal-only change can add no cell. The spares are counted apart from
the design's size, and r67's base has 62,264 placed instances without them and 63,029 with them. Inputs
are tied through each cluster's own tie cells, outputs are open, every spare is fixed and dont_touch, and the
spare flops hang on the leaf of their nearest core_clk flop and sit on the scan chains (floorplan notes, Spare
cells). Seven runs (r59 to r65) found and fixed the cover, the spare flops' clock, the ECO stage's hold margin and
hold repair on scan_en's own paths, which had hidden its tree from the bypass ECO (run record Base with spare
cells). The review's findings are in the design review, section Spare cells and the metal-only bus-error change
(release 1.4). The bypass ECO runs unchanged on the new base.

The grade's base was released without spares and stays as release 1.3.1 built it, so a change to the grade needs
a new base. ``make GRADE=1100mhz grade-unchanged`` compares its final DEF with r58's by SHA-256, and r67 rebuilt
it exactly (a5d79e05...).

The change maps 11 gates on the spares of two clusters, routes its 26 nets in a session that holds every other
net as special wire, and changes 12 masks (M2 to M7 and V1 to V6), which a fab must make again. Every other net,
cell and fill cell is unchanged (r67, sign-off's frozen figures), as are M1, V7 to M9 and every front-end layer.
The hand-off writes the list of changed masks (``changed_masks.txt``). Its bench adds two runs at two seeds each,
which fail on the unpatched RTL and catch eleven hand-made mutants of the decode (ECO record: bus ERROR).

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 3d918ae (run r67) gave SIGNOFF PASS for
cnc (28 checks), cnc_bypass (29), cnc_bus_error (29) and cnc_1100mhz (29), with every goal met, and every own
script passed on the four layouts (make exit 0). It rebuilt the four layouts from nothing in 3 hours 56 minutes.
Its 1.00 GHz final DEFs equal r66's, and the grade's equals r58's, so the grade's figures measured on r49 to r58
hold (r49 and r50 at commit e8a7b1d, r53 at 5913010, r58 at 6214c8d). The commits after 3d918ae change only
records. The release bars were not run for release 1.4.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - cnc
     - cnc_bypass
     - cnc_bus_error
   * - placed instances, spares included
     - 63,600 (cnc), 63,800 (ECOs)
     - 63,029
     - 63,169
     - 63,169
   * - hold at FF
     - at least +6.2 ps
     - +7.3 ps
     - +7.3 ps
     - +7.3 ps
   * - power at TT
     - at most 92.2 mW
     - 91.87 mW
     - 91.89 mW
     - 91.89 mW
   * - SLVT share
     - at most 8.2%
     - 5.52%
     - 5.50%
     - 5.50%
   * - cells added / moved / nets routed again
     - 200 / 0 / 400 (bypass); 0 / 0 / 27 (bus error)
     -
     - 140 / 0 / 307
     - 0 / 0 / 26

A clean clone of commit 9e2feaf (the release 1.4 records) with an empty HOME, alone on the machine, passed all 14
parts of ``make ci`` in 13.1 minutes with the spare base, inside the 20-minute budget.

Open items
~~~~~~~~~~

Open or reported, not failing (run records Base with spare cells and ECO record: bus ERROR):

- r67 is a sign-off with ``--record``, not with the release bars, which no run of release 1.4 has met yet. At the
  release bars the extra runs do not count, so the bus-error runs would not judge the change's mutants there.
- CI does not run the bus-error configuration's bench (about 13 minutes with its mutants), and
  ``make ECO=bus_error bench`` does.
- The bus-error patch is mapped on the spare types by hand, in the stage's table (eco/bus_error.tcl), and trusted
  through the equivalence of the final netlist with the patched RTL. No tool computes the patch.
- The incremental netlist of the change takes the cones of all 156 of the slave's registers by name
  (scripts/graft_cones.py --take), since the change adds no register for its rule to find.
- The bench does not send a refused transfer that first sees hready low, an ERROR cut by a reset, a refused write
  while a configuration transfer is in flight, or SEQ bursts into unmapped words.
- The cover is built over the cells at placement. Empty row sites lie up to 31.7 um from a spare type (design
  review finding S7), so a cell that a later change puts there could miss it. The floorplan check judges every
  layout.
- The number of spares that the ECOs use (11) is a literal in the Makefile, as is the chain count of the bypass
  ECO.

Release 1.3.1
-------------

Release 1.3.1 is commit b473046 (tag v1.3.1). It is release 1.3 with the grade's lanes run of seed 2 in its
design file (commit 45dfd77) and CI in three chains (commit daa5a58).

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 6214c8d ran uninterrupted (run r58, make
exit 0) and gave SIGNOFF PASS with the release bars for cnc (29 checks), cnc_bypass (30 checks) and cnc_1100mhz
(30 checks). Every own script passed on all three layouts, and the three final DEFs equal release 1.3's (r51,
r54) by SHA-256. The release commit differs from 6214c8d only in records.

In release 1.3 the seed-2 lanes run stood among the configuration's extra runs, which the mutant check did not
count (r56, see Release 1.3). Release 1.3.1 puts the seed-2 lanes run into the design's list and the default-seed
one among the extra runs. r57 (commit 45dfd77) and r58 caught mutant 17, and six survivors remain (90.0% of the
draw, 85.0% of the control draw).

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` is the test command. It runs sign-off's lock, design and bench checks on the released and the patched
sources, the flow through placement with its constraint and supply checks, equivalence of the placed netlist with
the RTL, the early sign-off run, the four-state check and a scan shift. For the 1.10 GHz grade it runs, beside
them, placement, its checks, equivalence, the early sign-off run and its bench.

CI runs three chains side by side (the 1.00 GHz benches, the 1.00 GHz layout parts and the grade's parts). It
takes the grade through placement with its floorplan and scan checks, equivalence, the early sign-off and its bench
with coverage and mutants, and leaves out the grade's layout after placement and its whole sign-off. With two
chains, a clean clone of commit 269e988 took 21.2 minutes alone on the machine, over the 20-minute budget. With
three, clean clones with an empty HOME, alone on the machine, passed all 14 parts in 14.6 minutes (commit daa5a58)
and 15.3 minutes (commit d1a02c8), inside the budget. The grade's bench ends last. Beside a whole sign-off CI takes
longer (24.2 minutes beside r53, with two chains, over the 20-minute budget). The run record 1.10 GHz speed grade,
section CI, gives the earlier CI runs.

Release 1.3: 1.10 GHz speed grade
---------------------------------

Release 1.3 is commit 41b07ff (tag v1.3), the 1.10 GHz speed grade beside release 1.2, built from the same
checkout. ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 5361b57 (run r54) gave SIGNOFF
PASS with the release bars for cnc (29 checks) and cnc_bypass (30 checks), their final DEFs still release 1.2's,
and every own script passed on all three layouts. The grade's ``signoff run signoff/cnc_1100mhz.toml --release``
on r54's build at commit 55ece39 (run r56) gave SIGNOFF PASS with 30 checks. The release commit differs from
5361b57 only in the grade's configuration and in records, none of which the 1.00 GHz configurations read.

make ended r54 with status 2, because its own sign-off of the grade was stopped when a change to the grade's bench
list was pulled into its checkout. r55 and r56 are the grade's release runs on that build. r55 failed on that
change, and r56 passed.

The grade
~~~~~~~~~

The grade is release 1.1's function, the released RTL with the bypass patch, implemented afresh with core_clk at
0.909 ns in the functional mode, for an SoC whose core clock runs faster. Every other clock and budget, the
outline, keep-out, pins and pin order are release 1.2's, so the SoC floorplan takes either grade (the
specification, section Speed grades). One checkout builds both. ``make GRADE=1100mhz finish`` (or any target)
builds the grade in build/grade_1100mhz from its design file (design_1100mhz.json), constraints
(constraints/cnc_1100mhz_*.sdc, the period set once in constraints/cnc_1100mhz.tcl) and configuration
(signoff/cnc_1100mhz.toml), with the same flow scripts as the 1.00 GHz part. The 1.00 GHz build still gives release
1.2's final DEFs byte for byte. The measurement, goals, plan, review and runs are in the run record 1.10 GHz speed
grade, and the review's findings in the design review, section 1.10 GHz speed grade.

The grade's testbench is the released one (tb/, unchanged) with the bypass patch and the grade's own patch,
grades/1100mhz_bench.patch, applied in the grade's build folder. The released testbench assumes a 1.00 GHz core
clock in four ways, each of which fails a run at 0.909 ns. These are its transmit rate (4000 samples each 4069
core edges), its core reset length, its edge count from an unrounded first edge, and a leakage lag taken from the
transmit count at each lane sample. The lag alternates by one sample with the clocks' phase and kept the
convergence run from converging (the run record 1.10 GHz speed grade, section Bench at 0.909 ns). The patch
corrects the four and changes no check or criterion. The grade's configuration adds one lanes run (seed 2), which
catches a mutant that the twelve runs let through at 0.909 ns (see the open items below).

The released flow closes the grade's timing without grade-specific settings beyond the frozen outline and an 8 ps
hold margin in the ECO stage. After placement 207 endpoints miss 0.909 ns by up to 56.3 ps, mostly in the
decimators and the multipliers' product stage, and repair after the tree (sizing and SLVT where the paths need it)
closes them.

.. image:: ../runs/layout_1100mhz.png
   :alt: 1.10 GHz grade, r50

.. list-table:: Release 1.2 against the 1.10 GHz grade
   :header-rows: 1

   * - target
     - bound
     - release 1.2 (r44, commit 1cd7d3f)
     - 1.10 GHz grade (r53, commit 5913010; r56, commit 55ece39; r58, commit 6214c8d, equal figures)
     - state of the grade
   * - core_clk period, func
     - 1.000 / 0.909 ns
     - 1.000 ns
     - 0.909 ns
     -
   * - setup at SS, func
     - slack >= 0
     - +20.0 ps
     - +17.0 ps
     - met
   * - hold at FF
     - at least +6.2 ps (goal)
     - +7.7 ps
     - +8.1 ps
     - met
   * - core_clk skew at SS / FF
     - at most 80 ps
     - 50.4 / 35.0 ps
     - 51.1 / 31.4 ps (own script)
     - met
   * - core_clk insertion at SS / FF
     - at most 350 ps
     - 273.6 / 155.8 ps
     - 267.3 / 155.8 ps (own script)
     - met
   * - lane clock minus data, every bit, SS and FF
     - +/-120 ps
     - -51.1 to -5.8 ps
     - -44.2 to -0.3 ps (own script)
     - met
   * - lane insertion, worst lane at SS
     - under 350 ps
     - 142.3 ps
     - 146.2 ps (own script)
     - met
   * - transmit and residual port registers from the mean, SS and FF
     - within 40 ps
     - -8.5 to +10.3 ps (r41, transmit registers at SS)
     - -11.3 to +14.5 ps (own script)
     - met
   * - SLVT share
     - under 25% (grade), 8.2% (1.2 goal)
     - 5.8%
     - 9.06% (own script)
     - met
   * - placed instances
     - at most 68,400 (grade goal)
     - 62,224
     - 62,629
     - met
   * - power at TT with the workload
     - at most 100.9 mW (grade goal)
     - 91.7 mW
     - 98.5 mW (r53; 98.7 mW in r50 with the released testbench's leakage data)
     - met
   * - static drop, worst rail
     - under 3%
     - 1.00%
     - 1.69% (VSS)
     - met
   * - frozen ports, pins, pin order, outline against release 1.2
     - unchanged
     -
     - unchanged
     - met
   * - DRC, LVS, electrical, equivalence, crossings, rtl, goals (sign-off)
     - pass
     - pass
     - pass
     - met
   * - own scripts: floorplan and scan, SLVT, skew and insertion, lanes, port registers, equivalence, scan shift, four-state
     - pass
     - pass
     - pass (r50 layout; r58)
     - met
   * - hand-off views, written and read back
     - pass
     - pass
     - pass
     - met
   * - bench at the grade's period
     - pass
     - pass (1.00 GHz)
     - every run passes with the grade's testbench (r53, r56, r58: 20 items; r55: 21)
     - met
   * - coverage, lines / branches
     - 90%
     - 98.1% / 97.1% (1.0)
     - 97.8% / 96.8% (r53)
     - met
   * - mutants, draw / control
     - 85% / 70%
     - 90% / 85% (1.0)
     - 86.7% / 85.0% (r53, r56: seven survivors); 90.0% / 85.0% (r55; r57 at commit 45dfd77 and r58: six)
     - met
   * - gate simulation
     - pass
     - pass
     - pass, 24 items (r53, r58)
     - met
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks (r53) and 30 with the release bars (r56, r58)
     - met
   * - release bars (``--release``)
     - SIGNOFF PASS
     - SIGNOFF PASS (r45; r54 at 5361b57)
     - SIGNOFF PASS, 30 checks (r56, commit 55ece39; r58, commit 6214c8d, in one ``make signoff`` with both 1.00 GHz configurations; r55 failed one design item)
     - met

Open items
~~~~~~~~~~

Open or reported for the grade (not failing):

- The released testbench (tb/) at 0.909 ns still fails four runs (offsets, core_reset, all_resets seed 7,
  convergence, r51) for the reasons above. The grade signs off with its own patched testbench, and the released
  one is not run at 0.909 ns by any target.
- The released testbench's leakage lag alternates at 1.0 ns too, on the seeds and antennas whose clock phases
  fall that way. Over seeds 1 to 12 at 1.0 ns its convergence run's residual power fell at least 3.47 times (the
  criterion is 3), with a worst late power of 113,071 against 47,710 with the grade's patch. It passes, and tb/
  stays as released.
- In release 1.3 (r56) seven mutants survive the grade's mutant check, where cnc_bypass has six at 1.0 ns. The
  six are those of the verification notes, section Known limits. The seventh (mutant 17, a reset value of lane
  1's read-pointer synchronizer) is caught by a lanes run with seed 2. The design file's list holds at most 12
  runs, so in release 1.3 that run stood in the configuration's extra runs, which sign-off's bench runs but its
  mutant check did not count in r56 (86.7% of the draw). That check appears to draw on the design file's list
  alone. Release 1.3.1 puts the seed-2 lanes run into the design's list and the default-seed one among the extra
  runs, and r57 and r58 caught mutant 17 (six survivors).
- The bench needs a 100 fs precision at 0.909 ns (set in the grade's design file and configuration), because the
  testbench's own 1 ps rounds its half period.
- Release 1.2's SRAM clock tap (two tree levels up) lands at a different point of the grade's tree, so the SRAMs
  are clocked about 9 ps later against their launch registers at FF than in release 1.2. The grade's hold goal is
  held by the ECO stage's 8 ps margin (review finding G2, the design review, section 1.10 GHz speed grade), and a
  tap chosen by measured arrival is left open.
- The multipliers' product stage is the limit of the grade's setup. After placement it misses by 56.3 ps, and by
  48.9 ps even with every cell on it SLVT. Repair after the tree closes it, and the 12-cycle loop leaves no stage
  to add.
- CI leaves out the grade's layout after placement and its whole sign-off. Beside a whole sign-off it takes
  longer, 24.2 minutes beside r53 with two chains, over the 20-minute budget (see Release 1.3.1, section
  Continuous integration).

Release 1.2: area recovery
--------------------------

Release 1.2 is commit 2f5bee9 (tag v1.2). ``make signoff`` from a clean checkout gave SIGNOFF PASS for
signoff/cnc.toml (29 checks) and signoff/cnc_bypass.toml (30 checks), with every own script passing, in run r47.
The release bars passed in runs r45 and r46.

Release 1.2 is the 1.1 design on a layout with fewer hold buffers. RTL, testbench, the bypass ECO and the limits
are unchanged, and so are synthesis, the floorplan, the pins, the power grid and the lane trees. The tree stage
clocks each SRAM one buffer stage earlier (about 28 ps against its launch registers at FF), within the 80 ps skew
target, and stitches every scan chain again by clock leaf once the tree stands. Hold repair may use the
platform's delay cells, and SLVT cells with 60 ps of setup to spare become LVT. The derivation is in the floorplan
and clocking as built (sections SRAM clock schedule and Scan), the breakdown of cells and power, the trials and
the runs in the run record Area recovery (release 1.2), and the review of the plan in the design review, section
Area recovery (release 1.2). The bypass ECO runs unchanged on the new routed database.

Release 1.1 stays buildable from its commit. ``git checkout 9390f77 && make signoff`` (tag v1.1) rebuilds and
signs off 1.0 and 1.1 from nothing.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - target
     - bound
     - 1.1 (r37, commit 26b44a1)
     - 1.2 (r44, commit 1cd7d3f; the same layout as r41)
     - state of 1.2
   * - placed instances
     - at most 62,322 (goal of 1.2)
     - 65,403
     - 62,224
     - met
   * - hold buffers: SRAM inputs / shift paths / other
     - reported
     - 1,785 / 2,322 / 339
     - 882 / 141 / 400
     - reported
   * - hold at FF
     - at least +6.2 ps (goal of 1.2)
     - +6.2 ps
     - +7.7 ps
     - met
   * - power at TT
     - at most 92.2 mW (goal of 1.2)
     - 92.2 mW
     - 91.7 mW
     - met
   * - SLVT share
     - at most 8.2% (goal of 1.2, own script)
     - 8.2%
     - 5.8%
     - met
   * - setup at SS, func
     - slack >= 0
     - +19.9 ps
     - +20.0 ps
     - met
   * - core_clk skew / insertion at SS
     - 80 / 350 ps
     - 52.0 / 274.2 ps
     - 50.4 / 273.6 ps (own script)
     - met
   * - core_clk skew / insertion at FF
     - 80 / 350 ps
     - 31.6 / 154.2 ps
     - 35.0 / 155.8 ps (own script)
     - met
   * - lane clock minus data, every bit, SS and FF
     - +/-120 ps
     - -34.1 to +7.3 ps
     - -51.1 to -5.8 ps (own script)
     - met
   * - lane insertion, worst lane at SS
     - under 350 ps
     - 141.8 ps
     - 142.3 ps (own script)
     - met
   * - static drop, worst rail
     - under 3%
     - 1.11%
     - 1.00%
     - met
   * - ECO on the layout: cells added / moved / nets routed again
     - at most 200 / 0 / 400
     - 140 / 0 / 307
     - 140 / 0 / 305 (r43)
     - met
   * - own scripts on both layouts (floorplan and scan, SLVT, skew and insertion, lanes, port registers, equivalence, scan shift, four-state)
     - pass
     - pass
     - pass (r44; the scan check at 0380c27)
     - met
   * - hand-off views of both layouts, written and read back (``make handoff``)
     - pass
     - pass
     - pass (r44)
     - met
   * - sign-off, cnc
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks (r44)
     - met
   * - sign-off, cnc_bypass
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (r44)
     - met
   * - release bars (``--release``), cnc / cnc_bypass
     - SIGNOFF PASS
     - SIGNOFF PASS (r28) / SIGNOFF PASS, 30 checks (r39)
     - SIGNOFF PASS, 29 checks (r45) / SIGNOFF PASS, 30 checks (r46)
     - met

Open items
~~~~~~~~~~

Open or reported, not failing:

- The SRAM clock offset stops at one buffer stage, about 28 ps at FF against the 53 ps that would clear every
  SRAM input. A tap one level up already slows the registers that share the tapped net by 13 ps at SS, and a
  stronger tap left under 10 ps of the 80 ps skew at SS. 882 SRAM-input hold cells remain, 460 of them added on
  the global routes, whose SRAM clock wires come out later than their placement estimate.
- The placed count lies 98 instances under its goal of 62,322.
- Setup repair's 2,884 buffers and 517 rebuilt gates are the largest cause left and were not worked on.
- The SLVT recovery also turned the lanes' port buffers LVT, so the lane data arrives about 14 ps later at SS.
  Every bit stays inside +/-120 ps.
- Hold repair uses the platform's delay cells (HB1xp67 to HB4xp67), which the layout otherwise keeps out with
  the other xp cells. They routed with no violation.
- The SLVT recovery takes swapped cells back for at most five rounds and does not fail if one is still under its
  30 ps floor after them. In r41 none was taken back in the first round. The leaf grouping in flow/cts.tcl keeps
  an unused variable (dbu in leaf_groups).
- The integration notes give r41's clock arrivals, drop, power and scan table for 1.2. Their timing-view tree
  paths, lane setup and hold at the pins and interface slacks are still r25's (1.0) and were not re-read.

Release 1.1: cancellation bypass
--------------------------------

Release 1.1 is commit 9390f77 (tag v1.1), signed off in runs r37 and r39.

ADAPT[a] bit 9, BYPASS, sends antenna a's decimated receive samples out as its residuals while the filter keeps
adapting, so POWER[a] gives the receive power and the cancellation depth (the interface, section Cancellation
bypass (from release 1.1)). It goes in as a functional ECO. eco/bypass.patch changes RTL, model and testbench in
copies under build/eco/src, and eco/bypass.tcl adds 140 cells to the released routed database by queries on
register and port names, with no start cell moved. rtl/ and tb/ stay as released, and ``make`` still rebuilds the
1.0 database exactly. The ECO is signed off against an incremental synthesis of the patched RTL, which is the
release's synthesized netlist with the changed cones of the patched RTL's netlist grafted in
(scripts/graft_cones.py). The project's own check proves it equal to the patched RTL. The record is the ECO
record, cancellation bypass (release 1.1).

.. image:: ../runs/layout_eco_bypass.png
   :alt: ECO on the release 1.2 layout (r41), signal layers hidden, added cells marked

.. list-table:: Release 1.0 against the ECO of release 1.1
   :header-rows: 1

   * - target
     - bound
     - release 1.0 (r27, commit 9998fe6)
     - ECO 1.1 (r37, commit 26b44a1)
     - state of 1.1
   * - cells added
     - at most 200 (goal, from an estimate of 161)
     -
     - 140
     - met
   * - start cells moved
     - 0 (goal)
     -
     - 0
     - met
   * - nets routed again
     - at most 400 (goal)
     -
     - 307
     - met
   * - frozen: ports, pins, pin order, outline, placement
     - unchanged
     -
     - unchanged
     - met
   * - setup at SS, func
     - slack >= 0
     - +19.9 ps
     - +19.9 ps
     - met
   * - hold at FF
     - slack >= 0
     - +6.2 ps
     - +6.2 ps
     - met
   * - core_clk skew / insertion at SS
     - 80 / 350 ps
     - 52.0 / 274.2 ps
     - 52.0 / 274.2 ps (own script)
     - met
   * - lane clock minus data, every bit, SS and FF
     - +/-120 ps
     - -34.1 to +7.3 ps
     - -34.1 to +7.3 ps (own script)
     - met
   * - static drop, worst rail
     - under 3%
     - 1.11%
     - 1.11%
     - met
   * - power at TT
     - reported
     - 92.2 mW
     - 92.2 mW
     - reported
   * - placed instances
     - reported
     - 65,403
     - 65,543
     - reported
   * - synthesized cells
     - at most 1.5 times the plan
     - 56,682
     - 57,044 (incremental netlist)
     - met
   * - bench, coverage, mutants
     - pass, 90%, 85% / 70%
     - pass, 98.1% / 97.1%, 90% / 85%
     - pass (15 runs), 98.1% / 97.1%, 90% / 85%
     - met
   * - equivalence, sign-off's equiv
     - proved
     - proved
     - proved, 16,413 registers
     - met
   * - equivalence, own script: final netlist and incremental netlist against the patched RTL
     - equivalent
     - equivalent
     - both equivalent
     - met
   * - scan shift, four-state check
     - pass
     - pass
     - pass (chains 1, 5 and 8 longer)
     - met
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - met
   * - release bars (``--release``)
     - SIGNOFF PASS
     - SIGNOFF PASS (r28)
     - SIGNOFF PASS, 30 checks (r39)
     - met

Closed in release 1.1 is the sign-off's equiv check on the ECO netlist, which left 66 multiplier registers
undecided in r29 to r34 after three attempts (the patched RTL's own netlist, synthesis built like the release's
operator choices, patience 3). The fourth attempt signs the ECO off against an incremental synthesis of the
patched RTL, and every register is proved (the ECO record, cancellation bypass, section Equivalence by incremental
synthesis (fourth attempt)).

Open items
~~~~~~~~~~

Open or reported, not failing:

- The bench places a BYPASS change at its exact residual from its own model of the configuration handshake.
  Transfers launched within about 12 ns of a reset are not placed exactly and fall back to a search, which still
  checks every residual bit for bit (the verification notes, section Release 1.1: cancellation bypass).
- Not observable at the ports and so not tested: the core reset clearing the applied BYPASS, and the BYPASS
  transfer register reloading in every hclk cycle.
- The incremental netlist picks its changed cones by a rule (a cone that reaches a new register). It is trusted
  only through its own proof against the patched RTL, which ``make signoff`` runs.
- The ECO stage has added cells only, and removing start cells is untried.
- The ECO's layout picture hides the signal layers so that the marked cells show.

Release 1.0
-----------

Release 1.0 is commit 0451983 (tag v1.0), signed off in runs r27 and r28.

The RTL is frozen at commit 409c308 (the last change to rtl/). Later RTL changes need a reason from a report, a
review or a failing test. The frozen outline is a die of 231.552 x 144.720 um (33,510 um2) with the south-west
keep-out from (0, 0) to (46.656, 43.740) um, held by the specification's limits as a goal on the die area.

Every figure below comes from the whole run r27, ``make signoff`` from a clean checkout of commit 9998fe6, with the
sign-off command's figures and the project's own scripts on the same layout. These are release 1.0's figures (1.1
has the same layout). Release 1.2's are in its own table above. The layout picture of the README was drawn from
the 1.2 layout's final DEF (r41) until release 1.4, whose base with spares (r66) it shows now.

.. list-table:: Release 1.0, run r27
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
     - state
   * - setup at SS, 5% OCV, both modes
     - slack >= 0 at 1.00 GHz
     - +19.9 ps (func, SS)
     - sign-off
     - met
   * - hold at SS and FF
     - slack >= 0
     - +6.2 ps (func, FF)
     - sign-off
     - met
   * - residual rate
     - at least 245.0 Msps
     - 245.82 Msps
     - sign-off bench
     - met
   * - synthesized cells
     - about 48,000 planned, at most 100,000
     - 56,682 at TAPS = 8
     - sign-off
     - reported, 18% over plan
   * - placed instances
     - about 50,000
     - 65,403
     - sign-off
     - reported, TAPS at its lowest value
   * - die area
     - at most 33,510.3 um2
     - 33,510.2 um2 (231.552 x 144.720 um)
     - sign-off goal
     - met
   * - core_clk skew at SS / FF
     - at most 80 ps
     - 52.0 / 31.6 ps
     - own script
     - met
   * - core_clk insertion at SS / FF
     - at most 350 ps
     - 274.2 / 154.2 ps
     - own script
     - met
   * - transmit and residual port registers
     - within 40 ps of the mean
     - -12.6 to +9.9 ps
     - own script
     - met
   * - lane clock minus data, every bit and edge, SS and FF
     - within +/-120 ps
     - -34.1 to +7.3 ps
     - own script
     - met
   * - lane insertion
     - under 350 ps
     - 141.8 ps at SS (worst lane)
     - own script
     - met
   * - clock-pin slew at TT
     - at most 60 ps (sign-off)
     - 36.0 ps
     - sign-off
     - met
   * - SLVT share
     - under 25% of instances
     - 8.2%
     - own script
     - met
   * - utilization over core less keep-out
     - 54% at the first synthesis
     - 54.7% final
     - own script
     - met
   * - static IR drop per rail
     - under 3%
     - VDD 0.94%, VSS 1.11%
     - sign-off
     - met
   * - power at TT with the testbench's workload
     - reported
     - 92.2 mW (58.0 mW of it the SRAM estimate)
     - sign-off
     - reported
   * - DRC, LVS
     - no marker beyond a stock block's
     - pass
     - sign-off
     - met
   * - coverage
     - 90% of lines and branches
     - 98.1% / 97.1%
     - sign-off
     - met
   * - mutants
     - 85% of 30, 70% of 20
     - 90% / 85%
     - sign-off
     - met
   * - scan shift
     - every chain
     - 13 chains, 16,285 flops
     - own script
     - met
   * - equivalence, final netlist against the RTL
     - equivalent
     - equivalent (scan_en low)
     - own script
     - met
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - sign-off
     - met

The design is flat, so flat timing across a hierarchy does not apply. The SRAM model has a typical view only, so
SRAM timing and power are estimates (10% derate, 0.8 mW per SRAM).

Open items
~~~~~~~~~~

Open or reported, not failing:

- Placed instances are 65,403 against the plan's about 50,000 (62,224 from release 1.2), with TAPS at its lowest
  value (8). The count is reported, not padded or cut.
- Six mutants survive (three of each draw). The verification notes, section Known limits, give for each the bound
  in the design that keeps it from any output.
- The SRAM views are typical only, so SRAM timing and power are estimates (10% derate, 0.8 mW per SRAM).
- ASAP7 has no LVS deck. The sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
- Hold at FF is +6.2 ps inside the block in releases 1.0 and 1.1 (+7.7 ps from release 1.2), and a parent that
  times the block flat can read a few ps less.

The sign-off record
-------------------

Every check of the sign-off command and every own check passes on one layout, from a clean checkout, for each
configuration. The record file runs/signoff.csv holds the main figures that later runs are judged against. Its cnc
rows were written by r42 and its cnc_bypass rows by r43, both on the release 1.2 layout, and its cnc_1100mhz rows
by r50 on the grade's layout, with the power row renewed by r53 on the grade's testbench. signoff/pending is
empty, so no configuration has an open item.
