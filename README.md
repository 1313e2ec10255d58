# cnc: clipping-noise canceller

`cnc` removes the part of a full-duplex radio's transmit clipping noise that leaks into the uplink sub-band. It
keeps the transmit signal before and after crest-factor reduction in sixteen 256x32 SRAMs and takes their
difference as the noise. Noise and four DDR receive lanes are decimated to 61.44 Msps, and an adaptive
per-antenna prediction of the leaked noise is subtracted from each receive stream. It is one flat ASAP7 hard block
with an AHB-Lite slave, a scan shift mode and hand-off views, in two grades with one outline and pin order: the
1.00 GHz part (cnc, and its cancellation bypass ECO, cnc_bypass) and the 1.10 GHz speed grade (cnc_1100mhz).
From release 1.4 the 1.00 GHz base carries spare cells for late changes in metal alone, and the first such change,
the ERROR response for unmapped and read-only bus accesses, is cnc_bus_error.

doc/ holds the specification, the interface, the floorplan and clocking as built, the verification notes, the
design review, the integration notes, the lane pin table and the release history. runs/ holds the run records.

![1.00 GHz base of release 1.4 with its 45 spare clusters marked (r66)](runs/layout.png)

## Release 1.4: spare cells and a metal-only change

The 1.00 GHz base of release 1.4 holds 765 spare cells in 45 clusters of 17 (NAND2, NOR2, NAND3, NOR3, AOI21,
OAI21, AOI22, XNOR2, two inverters, a buffer, a delay cell, a scan flop on core_clk and two ties), 87.3 um2 or
0.80% of the standard-cell area, with every cell within 28.0 um of a spare of each type (r67). They are there so
that a late change can be made in metal only, since such a change can add no cell. The spares are counted apart
from the design's size: the base has 62,264 placed instances without them and 63,029 with them (r67). The plan
and its derivation are in the floorplan notes (Spare cells), the goals and runs in the run record Base with spare
cells, and the review's findings in the design review. The grade's base was released without spares and stays as
release 1.3.1 built it, so a change to the grade needs a new base. `make GRADE=1100mhz grade-unchanged` compares
its final DEF with r58's by SHA-256, and r67 rebuilt it exactly (a5d79e05...).

The bus-error change (interface description, Bus transfers) uses 11 spares of two clusters and routes 26 nets
again, with every other net, cell and fill cell unchanged (r67, sign-off's frozen figures). Its GDS differs from
the bypass ECO's in 12 masks, M2 to M7 and V1 to V6, which a fab must make again. Every front-end layer, M1 and V7
to M9 are unchanged. The hand-off writes that list (`changed_masks.txt`). The run record ECO record: bus ERROR
gives the estimate, the routing method, the tests and the runs.

## Targets and results

Run r67, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 3d918ae, rebuilt the four layouts
from nothing in 3 hours 56 minutes (make exit 0) and gave SIGNOFF PASS for cnc (28 checks), cnc_bypass (29),
cnc_bus_error (29) and cnc_1100mhz (29), every goal met and every own script passing on all four layouts. Its
1.00 GHz final DEFs equal r66's, and the grade's equals r58's, so the grade's figures measured on r49 to r58 hold
(the commits are r49 and r50 e8a7b1d, r53 5913010, r58 6214c8d). The commits after 3d918ae change only records.
Each release's own tables are in the release history.

| target | bound | cnc, 1.000 ns | cnc_bypass | cnc_bus_error | cnc_1100mhz, 0.909 ns |
|---|---|---|---|---|---|
| setup at SS, func, 5% OCV | slack >= 0 | +19.8 ps (r67) | +19.8 ps (r67) | +19.8 ps (r67) | +17.0 ps (r53) |
| hold at FF | at least +6.2 ps (goal) | +7.3 ps (r67) | +7.3 ps (r67) | +7.3 ps (r67) | +8.1 ps (r53) |
| core_clk skew at SS / FF | at most 80 ps | 53.5 / 39.5 ps (r67) | 53.5 / 39.6 ps (r67) | 53.5 / 39.6 ps (r67) | 51.1 / 31.4 ps (r49) |
| core_clk insertion at SS / FF | at most 350 ps | 277.5 / 163.2 ps (r67) | 277.5 / 163.3 ps (r67) | 277.5 / 163.3 ps (r67) | 267.3 / 155.8 ps (r49) |
| transmit and residual port registers from the mean, SS and FF | within 40 ps | -10.2 to +24.2 ps (r67) | -10.2 to +24.3 ps (r67) | -10.2 to +24.3 ps (r67) | -11.3 to +14.5 ps (r49) |
| lane clock minus data, every bit, SS and FF | within +/-120 ps | -42.9 to +0.5 ps (r67) | -42.9 to +0.5 ps (r67) | -42.9 to +0.5 ps (r67) | -44.2 to -0.3 ps (r49) |
| lane insertion, worst lane at SS | under 350 ps | 140.6 ps (r67) | 140.6 ps (r67) | 140.6 ps (r67) | 146.2 ps (r49) |
| SLVT share | under 25%, at most 8.2% at 1.00 GHz | 5.52% (r67) | 5.50% (r67) | 5.50% (r67) | 9.06% (r58) |
| placed instances, spares included | at most 63,600 (cnc), 63,800 (ECOs), 68,400 (grade) | 63,029 (r67) | 63,169 (r67) | 63,169 (r67) | 62,629 (r58) |
| spare cells, share of the cell area, spares used | at most 1%, every cell within 30 um | 765, 0.80%, 28.0 um (r67) | 0 used (r67) | 11 used (r67) | none |
| ECO cells added / moved / nets routed again | bypass 200 / 0 / 400; bus error 0 / 0 / 27, none removed or resized | | 140 / 0 / 307 (r67) | 0 / 0 / 26, 0 removed, 0 resized (r67) | |
| power at TT with the workload | at most 92.2 mW (1.00 GHz) and 100.9 mW (grade) | 91.87 mW (r67) | 91.89 mW (r67) | 91.89 mW (r67) | 98.5 mW (r53) |
| static drop, worst rail | under 3% | 0.98% (r67) | 0.98% (r67) | 0.98% (r67) | 1.69%, VSS (r53) |
| die area, with ports, pins, pin order and outline frozen | at most 33,510.3 um2, frozen items unchanged | 33,510.2 um2 (r67) | unchanged (r67) | unchanged, base layers and V7 to M9 too (r67) | unchanged (r58) |
| residual rate | at least 245.0 Msps | 245.82 Msps (r67) | 245.82 Msps (r67) | 245.82 Msps (r67) | 245.82 Msps (r50) |
| synthesized cells | at most 100,000 | 56,682 (r67) | 57,044, incremental (r67) | 57,019, incremental (r67) | 56,078 (r50) |
| coverage of lines / branches, mutants of the draw / control | 90%, 85% / 70% | 98.1% / 97.1%, 90% / 85% (r67) | 98.1% / 97.1%, 90% / 85% (r67) | 98.1% / 97.1%, 90% / 85% (r67) | 97.8% / 96.8% (r53), 90.0% / 85.0% (r58) |
| sign-off | SIGNOFF PASS | 28 checks (r67) | 29 checks (r67) | 29 checks (r67) | 29 checks (r67); 30 with the release bars (r58) |
| own scripts (floorplan, scan and spares, SLVT, skew and insertion, lanes, port registers, equivalence, scan shift, four-state) | pass | pass (r67) | pass, with the incremental netlist's proof (r67) | pass, with the incremental netlist's proof (r67) | pass, and its DEF equal to r58's (r67) |
| hand-off views, written and read back | pass | pass (r67) | pass (r67) | pass, with the changed masks (r67) | pass (r67) |

## Releases

Each release is named by its commit, because a clone carries no tags. The tag is given beside it.

| release | commit | tag | signed off in |
|---|---|---|---|
| 1.0 | 0451983 | v1.0 | r27, and r28 with the release bars |
| 1.1, cancellation bypass | 9390f77 | v1.1 | r37, and r39 with the release bars |
| 1.2, area recovery | 2f5bee9 | v1.2 | r44, r45 and r46 with the release bars, and r47 at the release commit |
| 1.3, 1.10 GHz speed grade beside 1.2 | 41b07ff | v1.3 | r54 (cnc and cnc_bypass at 5361b57) and r56 (the grade at 55ece39) |
| 1.3.1, the grade's seed-2 lanes run in its design file, CI in three chains | b473046 | v1.3.1 | r58 (all three at 6214c8d) |
| 1.4, spare cells in the 1.00 GHz base and the bus-error change in metal only | 4c1683e | v1.4 | r67 (all four at 3d918ae, with --record, not the release bars) |

## Open items

signoff/pending is empty. The items below are open or reported without failing any check, and the release
history gives each in full.

Release 1.4 (run records Base with spare cells and ECO record: bus ERROR):
- r67 is a sign-off with --record, not with the release bars, which no run of release 1.4 has met yet. At the
  release bars the extra runs do not count, so the bus-error runs would not judge the change's mutants there.
- CI does not run the bus-error configuration's bench (about 13 minutes with its mutants); `make ECO=bus_error
  bench` does.
- The bus-error patch is mapped on the spare types by hand, in the stage's table (eco/bus_error.tcl), and trusted
  through the equivalence of the final netlist with the patched RTL. No tool computes the patch.
- The incremental netlist of the change takes the cones of all 156 of the slave's registers by name
  (scripts/graft_cones.py --take), since the change adds no register for its rule to find.
- The bench does not send a refused transfer that first sees hready low, an ERROR cut by a reset, a refused
  write while a configuration transfer is in flight, or SEQ bursts into unmapped words. A refused transfer in the
  first cycle after hresetn is answered at once, like a wrong size, where a mapped one waits two cycles.
- The cover is built over the cells at placement: empty row sites lie up to 31.7 um from a spare type (design
  review S7), so a cell that a later change puts there could miss it; the floorplan check judges every layout.
- The number of spares that the ECOs use (11) is a literal in the Makefile, as the chain count of the bypass ECO.

The 1.10 GHz grade (releases 1.3 and 1.3.1):
- The grade signs off with its own patched testbench. The released tb/ fails four runs at 0.909 ns (offsets,
  core_reset, all_resets seed 7, convergence, r51), and no target runs it there (the run record 1.10 GHz speed
  grade, section Bench at 0.909 ns).
- The released testbench's leakage lag alternates at 1.0 ns too. Its convergence run passes over seeds 1 to 12
  (power fell at least 3.47 times, criterion 3, worst late power 113,071 against 47,710 patched). tb/ stays.
- The mutant check appears to count only the design file's bench list (at most 12 runs). Mutant 17, caught by the
  seed-2 lanes run among the extra runs, survived in 1.3 (r56, 86.7% of the draw). 1.3.1 puts that run in the
  design's list, and six mutants survive (r57, r58).
- The bench needs a 100 fs precision at 0.909 ns, because the testbench's own 1 ps rounds its half period.
- Review finding G2: the SRAM clock tap lands elsewhere on the grade's tree, and the SRAMs are clocked about 9 ps
  later at FF than in 1.2. The ECO stage's 8 ps margin holds the hold goal, and a tap chosen by measured arrival
  is left open (the design review, section 1.10 GHz speed grade).
- The multipliers' product stage limits setup. It misses by 56.3 ps after placement (48.9 ps with every cell on
  it SLVT), repair after the tree closes it, and the 12-cycle loop leaves no stage to add.
- CI leaves out the grade's layout after placement and its whole sign-off. Beside a whole sign-off it takes
  longer (24.2 minutes beside r53 with two chains, over the 20-minute budget).

Release 1.2 (the run record Area recovery):
- The SRAM clock offset stops at one buffer stage (about 28 ps at FF, where 53 ps would clear every SRAM input).
  882 SRAM-input hold cells remain, 460 of them added on the global routes.
- The placed count lies 98 instances under its goal of 62,322.
- Setup repair's 2,884 buffers and 517 rebuilt gates are the largest cause left and were not worked on.
- The SLVT recovery turned the lanes' port buffers LVT, and lane data arrives about 14 ps later at SS (within
  +/-120 ps).
- Hold repair uses the delay cells HB1xp67 to HB4xp67, otherwise kept out with the xp cells. They routed cleanly.
- The SLVT recovery does not fail if a cell stays under its 30 ps floor after five rounds (r41 took none back in the
  first round). The leaf grouping in flow/cts.tcl keeps an unused variable (dbu in leaf_groups).
- The integration notes' timing-view tree paths, lane setup and hold at the pins and interface slacks are still
  r25's (1.0) and were not re-read.

Release 1.1 (the run record ECO record: cancellation bypass):
- The bench places a BYPASS change from its own model of the handshake. Transfers within about 12 ns of a reset
  fall back to a search that still checks every residual bit (the verification notes, section Release 1.1).
- Not observable at the ports and not tested: the core reset clearing the applied BYPASS, and the BYPASS
  transfer register reloading in every hclk cycle.
- The incremental netlist picks its changed cones by a rule and is trusted only through its own proof against
  the patched RTL, which `make signoff` runs.
- The ECO stage only adds cells, and removing start cells is untried. Its picture hides the signal layers.

Release 1.0:
- Placed instances exceed the plan's about 50,000 (65,403 in 1.0, 62,224 from 1.2) with TAPS at its lowest
  value (8). The count is reported, not padded or cut.
- Six mutants survive, three in each draw. The verification notes, section Known limits, give the bound that
  keeps each from any output.
- The SRAM views are typical only, so SRAM timing and power are estimates (10% derate, 0.8 mW per SRAM).
- ASAP7 has no LVS deck. The sign-off traces the GDS's metal and vias to the cells' pins and extracts no device.
- Hold at FF is +6.2 ps in 1.0 and 1.1 (+7.7 ps from 1.2). A parent timing the block flat can read a few ps less.

## Building and testing

The project needs the synthesis, layout, simulation and equivalence tools named in tools/README.rst (which also
gives their versions and the step each one runs), OpenROAD and KLayout, Verilator, and the machine's `signoff`
command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command (see below) |
| `make route` | RTL to a routed database under build/ |
| `make finish` | the ECO stage after routing, then fill, supplies, the final database and the merged GDS |
| `make handoff` | the hand-off views in build/handoff/ from the final database, each read back before the target ends |
| `make signoff` | every part from a clean checkout to GDS and hand-off views, then the whole sign-off and the own checks of cnc, cnc_bypass and cnc_1100mhz |
| `make picture` | the layout picture of the final DEF |
| `make ECO=bypass finish` (or any target above) | release 1.1, the ECO on the released layout, in build/eco |
| `make bench-bypass` | sign-off's lock, design, bench, coverage and mutant checks on the patched sources |
| `make ECO=bus_error finish` (or any target above) | release 1.4's bus-error change in metal only on the bypass ECO's final database, in build/eco_bus_error; its hand-off adds the list of changed masks |
| `make ECO=bus_error bench` | sign-off's lock, design, bench, coverage and mutant checks on the sources with both patches |
| `make GRADE=1100mhz grade-unchanged` | compares the grade's final DEF with release 1.3.1's (r58) by SHA-256 |
| `make ECO=bypass equivalence-incremental` | proves the ECO's incremental netlist equal to the patched RTL |
| `make GRADE=1100mhz finish` (or any target above) | the 1.10 GHz grade from synthesis on, in build/grade_1100mhz, after the 1.00 GHz layout whose outline it keeps |
| `make breakdown` | the layout's added cells by cause and the power by group, from the final netlist and the last sign-off run |

`make ci` is the test command, and .ci/run calls it. It runs 14 parts in three chains side by side (the 1.00 GHz
benches, the 1.00 GHz layout parts and the grade's parts): sign-off's lock, design and bench checks on the
released and patched sources, placement with its checks, equivalence, the early sign-off, the four-state check, a
scan shift, and the grade's bench with coverage and mutants. Clean clones with an empty HOME, alone on the
machine, passed in 14.6 minutes (commit daa5a58), 15.3 minutes (commit d1a02c8) and, with the spare base, 13.1 minutes
(commit 9e2feaf), inside the 20-minute budget.

`make signoff SIGNOFF_FLAGS=--release` is the release run (r58 took 2 hours 50 minutes). Every part runs even when
an earlier one fails, and the target fails if any did. The hand-off views (GDS, abstracts, Liberty at SS, TT and FF,
SPEF, flat SDC for both modes, netlists with and without supply pins, the lane report) are built by `make handoff`
and not committed (the integration notes, section Views, and the run record Hand-off views: read-back). `build/` may
be a link to a cache folder. Every result is rebuilt from committed files, and a stage runs again exactly when its
inputs change.
