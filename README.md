# cnc: clipping-noise canceller

`cnc` removes the part of a full-duplex radio's transmit clipping noise that leaks into the uplink sub-band. It
keeps a history of the transmit signal before and after crest-factor reduction in sixteen 256x32 SRAMs, takes
their difference as the noise, decimates noise and four DDR receive lanes to 61.44 Msps, and subtracts an
adaptive per-antenna prediction of the leaked noise. It is one flat block on ASAP7 at 1.00 GHz with an AHB-Lite
slave and a scan shift mode, delivered as a hard block with its hand-off views.

![layout](runs/layout.png)

**State.** Each release is named by its commit, since a clone carries no tags (the tag is given beside it).

- Release 1.0 (commit 0451983, tag v1.0): signed off in runs r27 and r28.
- Release 1.1 (commit 9390f77, tag v1.1): signed off in runs r37 and r39.
- Release 1.2 (commit 2f5bee9, tag v1.2): `make signoff` from a clean checkout gave SIGNOFF PASS for
  signoff/cnc.toml (29 checks) and signoff/cnc_bypass.toml (30 checks), with every own script passing, in run r47;
  the release bars passed in runs r45 and r46.
- Release 1.3 (commit 41b07ff, tag v1.3): the 1.10 GHz speed grade beside release 1.2, built from the
  same checkout. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit 5361b57 (run r54) gave
  SIGNOFF PASS with the release bars for cnc (29 checks) and cnc_bypass (30 checks), their final DEFs still
  release 1.2's, and every own script passed on all three layouts. The grade's `signoff run
  signoff/cnc_1100mhz.toml --release` on r54's build at commit 55ece39 (run r56) gave SIGNOFF PASS with 30 checks.
  The release commit differs from 5361b57 only in the grade's configuration and in records, none of which the
  1.00 GHz configurations read. make ended r54 with status 2, because its own sign-off of the grade was stopped
  when a change to the grade's bench list was pulled into its checkout; r55 and r56 are the grade's release runs
  on that build (r55 failed on that change, r56 passed).
- Release 1.3.1 (commit b473046, tag v1.3.1): release 1.3 with the grade's lanes run of seed 2 in its
  design file (commit 45dfd77) and CI in three chains (commit daa5a58). `make signoff SIGNOFF_FLAGS=--release`
  from a clean checkout of commit 6214c8d, uninterrupted (run r58, make exit 0), gave SIGNOFF PASS with the
  release bars for cnc (29 checks), cnc_bypass (30 checks) and cnc_1100mhz (30 checks), every own script passing
  on all three layouts; the three final DEFs equal release 1.3's (r51, r54) by SHA-256. The release commit
  differs from 6214c8d only in records.
- signoff/pending is empty: no configuration has an open item.

## 1.10 GHz speed grade

The grade is release 1.1's function, the released RTL with the bypass patch, implemented afresh with core_clk at
0.909 ns in the functional mode, for an SoC whose core clock runs faster. Every other clock and budget, the
outline, keep-out, pins and pin order are release 1.2's, so the SoC floorplan takes either grade (doc/spec.rst,
Speed grades). One checkout builds both: `make GRADE=1100mhz finish` (or any target) builds the grade in
build/grade_1100mhz from its design file (design_1100mhz.json), constraints (constraints/cnc_1100mhz_*.sdc, the
period set once in constraints/cnc_1100mhz.tcl) and configuration (signoff/cnc_1100mhz.toml), with the shared flow
scripts; the 1.00 GHz build still gives release 1.2's final DEFs byte for byte. The measurement, goals, plan,
review and runs are in runs/grade_1100mhz.rst, and the review's findings in doc/design_review.rst.

The grade's testbench is the released one (tb/, unchanged) with the bypass patch and the grade's own patch,
grades/1100mhz_bench.patch, applied in the grade's build folder. The released testbench assumes a 1.00 GHz core
clock in four ways, each of which fails a run at 0.909 ns: its transmit rate (4000 samples each 4069 core edges),
its core reset length, its edge count from an unrounded first edge, and a leakage lag taken from the transmit
count at each lane sample, which alternates by one sample with the clocks' phase and kept the convergence run from
converging (runs/grade_1100mhz.rst, Bench at 0.909 ns). The patch corrects the four and changes no check or
criterion; the grade's configuration adds one lanes run (seed 2), which catches a mutant that the twelve runs let
through at 0.909 ns (see the open items below).

The released flow closes the grade's timing without grade-specific settings beyond the frozen outline and an 8 ps
hold margin in the ECO stage: after placement 207 endpoints miss 0.909 ns by up to 56.3 ps, mostly in the
decimators and the multipliers' product stage, and repair after the tree (sizing and SLVT where the paths need it)
closes them.

![1.10 GHz grade, r50](runs/layout_1100mhz.png)

| target | bound | release 1.2 (r44, commit 1cd7d3f) | 1.10 GHz grade (r53, commit 5913010; r56, commit 55ece39; r58, commit 6214c8d, equal figures) | state of the grade |
|---|---|---|---|---|
| core_clk period, func | 1.000 / 0.909 ns | 1.000 ns | 0.909 ns | |
| setup at SS, func | slack >= 0 | +20.0 ps | +17.0 ps | met |
| hold at FF | at least +6.2 ps (goal) | +7.7 ps | +8.1 ps | met |
| core_clk skew at SS / FF | at most 80 ps | 50.4 / 35.0 ps | 51.1 / 31.4 ps (own script) | met |
| core_clk insertion at SS / FF | at most 350 ps | 273.6 / 155.8 ps | 267.3 / 155.8 ps (own script) | met |
| lane clock minus data, every bit, SS and FF | +/-120 ps | -51.1 to -5.8 ps | -44.2 to -0.3 ps (own script) | met |
| lane insertion, worst lane at SS | under 350 ps | 142.3 ps | 146.2 ps (own script) | met |
| transmit and residual port registers from the mean, SS and FF | within 40 ps | -8.5 to +10.3 ps (r41) | -11.3 to +14.5 ps (own script) | met |
| SLVT share | under 25% (grade), 8.2% (1.2 goal) | 5.8% | 9.06% (own script) | met |
| placed instances | at most 68,400 (grade goal) | 62,224 | 62,629 | met |
| power at TT with the workload | at most 100.9 mW (grade goal) | 91.7 mW | 98.5 mW (r53; 98.7 mW in r50 with the released testbench's leakage data) | met |
| static drop, worst rail | under 3% | 1.00% | 1.69% (VSS) | met |
| frozen ports, pins, pin order, outline against release 1.2 | unchanged | | unchanged | met |
| DRC, LVS, electrical, equivalence, crossings, rtl, goals (sign-off) | pass | pass | pass | met |
| own scripts: floorplan and scan, SLVT, skew and insertion, lanes, port registers, equivalence, scan shift, four-state | pass | pass | pass (r50 layout; r58) | met |
| hand-off views, written and read back | pass | pass | pass | met |
| bench at the grade's period | pass | pass (1.00 GHz) | every run passes with the grade's testbench (r53, r56, r58: 20 items; r55: 21) | met |
| coverage, lines / branches | 90% | 98.1% / 97.1% (1.0) | 97.8% / 96.8% (r53) | met |
| mutants, draw / control | 85% / 70% | 90% / 85% (1.0) | 86.7% / 85.0% (r53, r56: seven survivors); 90.0% / 85.0% (r55; r57 at commit 45dfd77 and r58: six) | met |
| gate simulation | pass | pass | pass, 24 items (r53, r58) | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks (r53) and 30 with the release bars (r56, r58) | met |
| release bars (`--release`) | SIGNOFF PASS | SIGNOFF PASS (r45; r54 at 5361b57) | SIGNOFF PASS, 30 checks (r56, commit 55ece39; r58, commit 6214c8d, in one `make signoff` with both 1.00 GHz configurations; r55 failed one design item) | met |

Open or reported for the grade (not failing):
- The released testbench (tb/) at 0.909 ns still fails four runs (offsets, core_reset, all_resets seed 7,
  convergence; r51) for the reasons above. The grade signs off with its own patched testbench; the released one
  is not run at 0.909 ns by any target.
- The released testbench's leakage lag alternates at 1.0 ns too, on the seeds and antennas whose clock phases
  fall that way: over seeds 1 to 12 at 1.0 ns its convergence run's residual power fell at least 3.47 times (the
  criterion is 3), with a worst late power of 113,071 against 47,710 with the grade's patch. It passes, and tb/
  stays as released.
- In release 1.3 (r56) seven mutants survive the grade's mutant check where cnc_bypass has six at 1.0 ns; the
  six are those of doc/verification.rst. The seventh (mutant 17, a reset value of lane 1's read-pointer
  synchronizer) is caught by a lanes run with seed 2. The design file's list holds at most 12 runs, so in release
  1.3 that run stood in the configuration's extra runs, which sign-off's bench runs but its mutant check did not
  count in r56 (86.7% of the draw): that check appears to draw on the design file's list alone. Release 1.3.1
  puts the seed-2 lanes run into the design's list and the default-seed one among the extra runs; r57 and r58
  caught 17 (six survivors).
- The bench needs a 100 fs precision at 0.909 ns (set in the grade's design file and configuration), since the
  testbench's own 1 ps rounds its half period.
- Release 1.2's SRAM clock tap (two tree levels up) lands at a different point of the grade's tree, so the SRAMs
  are clocked about 9 ps later against their launch registers at FF than in release 1.2; the grade's hold goal is
  held by the ECO stage's 8 ps margin (review finding G2).
- The multipliers' product stage is the limit of the grade's setup: after placement it misses by 56.3 ps, and by
  48.9 ps even with every cell on it SLVT; repair after the tree closes it, and the 12-cycle loop leaves no stage
  to add.
- CI runs three chains side by side (the 1.00 GHz benches, the 1.00 GHz layout parts and the grade's parts), and
  takes the grade through placement with its floorplan and scan checks, equivalence, the early sign-off and its
  bench with coverage and mutants; it leaves out the grade's layout after placement and its whole sign-off. With
  two chains, a clean clone of commit 269e988 took 21.2 minutes alone on the machine, over the 20-minute budget.
  With three, clean clones with an empty HOME, alone on the machine, passed all 14 parts in 14.6 minutes (commit
  daa5a58) and 15.3 minutes (commit d1a02c8), inside the budget; the grade's bench ends last. Beside a whole
  sign-off it takes longer (24.2 minutes beside r53, with two chains).

## Release 1.2: area recovery

Release 1.2 is the 1.1 design on a layout with fewer hold buffers: RTL, testbench, the bypass ECO and the limits
are unchanged, and so are synthesis, the floorplan, the pins, the power grid and the lane trees. The tree stage
clocks each SRAM one buffer stage earlier (about 28 ps against its launch registers at FF), within the 80 ps skew
target, and stitches every scan chain again by clock leaf once the tree stands. Hold repair may use the platform's
delay cells, and SLVT cells with 60 ps of setup to spare become LVT. The derivation is in doc/floorplan.rst (SRAM
clock schedule, Scan), the breakdown of cells and power, the trials and the runs in runs/area_recovery.rst, and the
review of the plan in doc/design_review.rst. The bypass ECO runs unchanged on the new routed database.

Release 1.1 stays buildable from its commit: `git checkout 9390f77 && make signoff` (tag v1.1) rebuilds and signs
off 1.0 and 1.1 from nothing.

| target | bound | 1.1 (r37, commit 26b44a1) | 1.2 (r44, commit 1cd7d3f; the same layout as r41) | state of 1.2 |
|---|---|---|---|---|
| placed instances | at most 62,322 (goal of 1.2) | 65,403 | 62,224 | met |
| hold buffers: SRAM inputs / shift paths / other | reported | 1,785 / 2,322 / 339 | 882 / 141 / 400 | reported |
| hold at FF | at least +6.2 ps (goal of 1.2) | +6.2 ps | +7.7 ps | met |
| power at TT | at most 92.2 mW (goal of 1.2) | 92.2 mW | 91.7 mW | met |
| SLVT share | at most 8.2% (goal of 1.2, own script) | 8.2% | 5.8% | met |
| setup at SS, func | slack >= 0 | +19.9 ps | +20.0 ps | met |
| core_clk skew / insertion at SS | 80 / 350 ps | 52.0 / 274.2 ps | 50.4 / 273.6 ps (own script) | met |
| core_clk skew / insertion at FF | 80 / 350 ps | 31.6 / 154.2 ps | 35.0 / 155.8 ps (own script) | met |
| lane clock minus data, every bit, SS and FF | +/-120 ps | -34.1 to +7.3 ps | -51.1 to -5.8 ps (own script) | met |
| lane insertion, worst lane at SS | under 350 ps | 141.8 ps | 142.3 ps (own script) | met |
| static drop, worst rail | under 3% | 1.11% | 1.00% | met |
| ECO on the layout: cells added / moved / nets routed again | at most 200 / 0 / 400 | 140 / 0 / 307 | 140 / 0 / 305 (r43) | met |
| own scripts on both layouts (floorplan and scan, SLVT, skew and insertion, lanes, port registers, equivalence, scan shift, four-state) | pass | pass | pass (r44; the scan check at 0380c27) | met |
| hand-off views of both layouts, written and read back (`make handoff`) | pass | pass | pass (r44) | met |
| sign-off, cnc | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks (r44) | met |
| sign-off, cnc_bypass | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks (r44) | met |
| release bars (`--release`), cnc / cnc_bypass | SIGNOFF PASS | SIGNOFF PASS (r28) / SIGNOFF PASS, 30 checks (r39) | SIGNOFF PASS, 29 checks (r45) / SIGNOFF PASS, 30 checks (r46) | met |

## Release 1.1: cancellation bypass

ADAPT[a] bit 9, BYPASS, sends antenna a's decimated receive samples out as its residuals while the filter keeps
adapting, so POWER[a] gives the receive power and the cancellation depth (doc/interface.rst, Cancellation bypass).
It goes in as a functional ECO: eco/bypass.patch changes RTL, model and testbench in copies under build/eco/src,
and eco/bypass.tcl adds 140 cells to the released routed database by queries on register and port names, with no
start cell moved. rtl/ and tb/ stay as released, and `make` still rebuilds the 1.0 database exactly. The ECO is
signed off against an incremental synthesis of the patched RTL: the release's synthesized netlist with the changed
cones of the patched RTL's netlist grafted in (scripts/graft_cones.py), which the project's own check proves equal
to the patched RTL. The record is runs/eco_bypass.rst.

![ECO on the release 1.2 layout (r41), signal layers hidden, added cells marked](runs/layout_eco_bypass.png)

| target | bound | release 1.0 (r27, commit 9998fe6) | ECO 1.1 (r37, commit 26b44a1) | state of 1.1 |
|---|---|---|---|---|
| cells added | at most 200 (goal, from an estimate of 161) | | 140 | met |
| start cells moved | 0 (goal) | | 0 | met |
| nets routed again | at most 400 (goal) | | 307 | met |
| frozen: ports, pins, pin order, outline, placement | unchanged | | unchanged | met |
| setup at SS, func | slack >= 0 | +19.9 ps | +19.9 ps | met |
| hold at FF | slack >= 0 | +6.2 ps | +6.2 ps | met |
| core_clk skew / insertion at SS | 80 / 350 ps | 52.0 / 274.2 ps | 52.0 / 274.2 ps (own script) | met |
| lane clock minus data, every bit, SS and FF | +/-120 ps | -34.1 to +7.3 ps | -34.1 to +7.3 ps (own script) | met |
| static drop, worst rail | under 3% | 1.11% | 1.11% | met |
| power at TT | reported | 92.2 mW | 92.2 mW | reported |
| placed instances | reported | 65,403 | 65,543 | reported |
| synthesized cells | at most 1.5 times the plan | 56,682 | 57,044 (incremental netlist) | met |
| bench, coverage, mutants | pass, 90%, 85% / 70% | pass, 98.1% / 97.1%, 90% / 85% | pass (15 runs), 98.1% / 97.1%, 90% / 85% | met |
| equivalence, sign-off's equiv | proved | proved | proved, 16,413 registers | met |
| equivalence, own script: final netlist and incremental netlist against the patched RTL | equivalent | equivalent | both equivalent | met |
| scan shift, four-state check | pass | pass | pass (chains 1, 5 and 8 longer) | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 30 checks | met |
| release bars (`--release`) | SIGNOFF PASS | SIGNOFF PASS (r28) | SIGNOFF PASS, 30 checks (r39) | met |

## Targets and results

Every figure below comes from the whole run r27: `make signoff` from a clean checkout of commit 9998fe6, with the
sign-off command's figures and the project's own scripts on the same layout. These are release 1.0's
figures (1.1 has the same layout); release 1.2's are in its own table above, and the picture at the top is
drawn from the 1.2 layout's final DEF (r41). Records are in runs/.

| target | specification | measured | source | state |
|---|---|---|---|---|
| setup at SS, 5% OCV, both modes | slack >= 0 at 1.00 GHz | +19.9 ps (func, SS) | sign-off | met |
| hold at SS and FF | slack >= 0 | +6.2 ps (func, FF) | sign-off | met |
| residual rate | at least 245.0 Msps | 245.82 Msps | sign-off bench | met |
| synthesized cells | about 48,000 planned, at most 100,000 | 56,682 at TAPS = 8 | sign-off | reported, 18% over plan |
| placed instances | about 50,000 | 65,403 | sign-off | reported, TAPS at its lowest value |
| die area | at most 33,510.3 um2 | 33,510.2 um2 (231.552 x 144.720 um) | sign-off goal | met |
| core_clk skew at SS / FF | at most 80 ps | 52.0 / 31.6 ps | own script | met |
| core_clk insertion at SS / FF | at most 350 ps | 274.2 / 154.2 ps | own script | met |
| transmit and residual port registers | within 40 ps of the mean | -12.6 to +9.9 ps | own script | met |
| lane clock minus data, every bit and edge, SS and FF | within +/-120 ps | -34.1 to +7.3 ps | own script | met |
| lane insertion | under 350 ps | 141.8 ps at SS (worst lane) | own script | met |
| clock-pin slew at TT | at most 60 ps (sign-off) | 36.0 ps | sign-off | met |
| SLVT share | under 25% of instances | 8.2% | own script | met |
| utilization over core less keep-out | 54% at the first synthesis | 54.7% final | own script | met |
| static IR drop per rail | under 3% | VDD 0.94%, VSS 1.11% | sign-off | met |
| power at TT with the testbench's workload | reported | 92.2 mW (58.0 mW of it the SRAM estimate) | sign-off | reported |
| DRC, LVS | no marker beyond a stock block's | pass | sign-off | met |
| coverage | 90% of lines and branches | 98.1% / 97.1% | sign-off | met |
| mutants | 85% of 30, 70% of 20 | 90% / 85% | sign-off | met |
| scan shift | every chain | 13 chains, 16,285 flops | own script | met |
| equivalence, final netlist against the RTL | equivalent | equivalent (scan_en low) | own script | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | sign-off | met |

The design is flat, so flat timing across a hierarchy does not apply. The SRAM model has a typical view only, so
SRAM timing and power are estimates (10% derate, 0.8 mW per SRAM).

## Closed and open

Closed: every check of the sign-off command and every own check passes on one layout, from a clean checkout.
The record file runs/signoff.csv holds the main figures that later runs are judged against; its cnc rows were
written by r42 and its cnc_bypass rows by r43, both on the release 1.2 layout, and its cnc_1100mhz rows by r50 on
the grade's layout, with the power row renewed by r53 on the grade's testbench. signoff/pending is empty.

Closed in release 1.1: the sign-off's equiv check on the ECO netlist, which left 66 multiplier registers
undecided in r29 to r34 after three attempts (the patched RTL's own netlist, synthesis built like the release's
operator choices, patience 3). The fourth attempt signs the ECO off against an incremental synthesis of the
patched RTL, and every register is proved (runs/eco_bypass.rst).

Open or reported, not failing (release 1.0):
- Placed instances are 65,403 against the plan's about 50,000, with TAPS at its lowest value (8); the count is
  reported, not padded or cut.
- Six mutants survive (three of each draw); doc/verification.rst gives for each the bound in the design that keeps
  it from any output.
- The SRAM views are typical only, so SRAM timing and power are estimates.
- ASAP7 has no LVS deck: the sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
- Hold at FF is +6.2 ps inside the block; a parent that times the block flat can read a few ps less.

Open or reported, not failing (release 1.1):
- The bench places a BYPASS change at its exact residual from its own model of the configuration handshake;
  transfers launched within about 12 ns of a reset are not placed exactly and fall back to a search, which still
  checks every residual bit for bit (doc/verification.rst, Release 1.1).
- Not observable at the ports and so not tested: the core reset clearing the applied BYPASS, and the BYPASS
  transfer register reloading in every hclk cycle.
- The incremental netlist picks its changed cones by a rule (a cone that reaches a new register); it is trusted
  only through its own proof against the patched RTL, which make signoff runs.
- The ECO stage has added cells only; removing start cells is untried.
- The ECO's layout picture hides the signal layers so that the marked cells show.

Open or reported, not failing (release 1.2):
- The SRAM clock offset stops at one buffer stage, about 28 ps at FF against the 53 ps that would clear every
  SRAM input, because a tap one level up already slows the registers that share the tapped net by 13 ps at SS and
  a stronger tap left under 10 ps of the 80 ps skew at SS; 882 SRAM-input hold cells remain, 460 of them added on
  the global routes, whose SRAM clock wires come out later than their placement estimate.
- The placed count lies 98 instances under its goal of 62,322.
- Setup repair's 2,884 buffers and 517 rebuilt gates are the largest cause left and were not worked on.
- The SLVT recovery also turned the lanes' port buffers LVT, so the lane data arrives about 14 ps later at SS;
  every bit stays inside +/-120 ps.
- Hold repair uses the platform's delay cells (HB1xp67 to HB4xp67), which the layout otherwise keeps out with
  the other xp cells; they routed with no violation.
- The SLVT recovery takes swapped cells back for at most five rounds and does not fail if one is still under its
  30 ps floor after them; in r41 none was taken back in the first round. The leaf grouping in flow/cts.tcl keeps
  an unused variable (dbu in leaf_groups).
- The integration notes give r41's clock arrivals, drop, power and scan table for 1.2; their timing-view tree
  paths, lane setup and hold at the pins and interface slacks are still r25's (1.0) and were not re-read.

## RTL freeze and outline

The RTL is frozen at commit 409c308 (the last change to rtl/). Later RTL changes need a reason from a report, a
review or a failing test. The frozen outline is a die of 231.552 x 144.720 um (33,510 um2) with the south-west
keep-out from (0, 0) to (46.656, 43.740) um, held by the specification's limits as a goal on the die area.

## Documents

| document | contents |
|---|---|
| doc/spec.rst | the specification: arithmetic, schedule, registers' meaning, physical targets |
| doc/interface.rst | ports, bus transfers, registers, latency, resets and first transfers, where requests meet |
| doc/floorplan.rst | floorplan, power grid and clock trees as built |
| doc/verification.rst | testbench, reference model, runs, coverage and the mutants left |
| doc/design_review.rst | the review's findings and the test or run that covers each |
| doc/integration.rst | what an integrator needs: views, clocks at the boundary, port budgets, resets, scan, supplies |
| doc/lane_pins.rst | order and position of every lane, transmit and residual pin (generated) |

## Building, testing and hand-off

The tools the project needs are the synthesis, layout, simulation and equivalence tools named in tools/README.rst
(which also gives their versions and the step each runs), OpenROAD and KLayout, Verilator, and the machine's
`signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks on the released and the patched sources, the flow through placement with its constraint and supply checks, equivalence of the placed netlist with the RTL, the early sign-off run, the four-state check and a scan shift; for the 1.10 GHz grade, beside them, placement, its checks, equivalence, the early sign-off run and its bench |
| `make route` | RTL to a routed database under build/ |
| `make finish` | the ECO stage after routing, then fill, supplies, the final database and the merged GDS |
| `make handoff` | the hand-off views in build/handoff/ from the final database, each read back before the target ends |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then the whole sign-off and the project's own checks, for release 1.2, the bypass ECO and the 1.10 GHz grade |
| `make picture` | the layout picture of the final DEF |
| `make ECO=bypass finish` (or any target above) | release 1.1: the ECO on the released layout, in build/eco; `make signoff` runs both releases |
| `make bench-bypass` | sign-off's lock, design, bench, coverage and mutant checks on the patched sources |
| `make ECO=bypass equivalence-incremental` | proves the ECO's incremental netlist equal to the patched RTL |
| `make GRADE=1100mhz finish` (or any target above) | the 1.10 GHz grade from synthesis on, in build/grade_1100mhz, after the 1.00 GHz layout whose outline it keeps |
| `make breakdown` | the layout's added cells by cause and the power by group, from the final netlist and the last sign-off run |

The hand-off views (GDS, abstracts, Liberty at SS, TT and FF, SPEF, flat SDC for both modes, netlists with and
without supply pins, the lane report) are built by `make handoff` and not committed; doc/integration.rst describes
them and runs/handoff_readback.rst records their read-back. `build/` may be a link to a cache folder; every result
is rebuilt from committed files, and each stage runs again exactly when the contents of its inputs change.
