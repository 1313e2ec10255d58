# cnc: clipping-noise canceller

`cnc` removes the part of a full-duplex radio's transmit clipping noise that leaks into the uplink sub-band. It
keeps a history of the transmit signal before and after crest-factor reduction in sixteen 256x32 SRAMs, takes
their difference as the noise, decimates noise and four DDR receive lanes to 61.44 Msps, and subtracts an
adaptive per-antenna prediction of the leaked noise. It is one flat block on ASAP7 at 1.00 GHz with an AHB-Lite
slave and a scan shift mode, delivered as a hard block with its hand-off views.

![layout](runs/layout.png)

**State: releases 1.0, 1.1 and 1.2 signed off.** Release 1.2 (main): `make signoff` on a clean checkout gives
SIGNOFF PASS for signoff/cnc.toml (29 checks) and signoff/cnc_bypass.toml (30 checks), with the goals of the area
recovery met and every own script passing on both layouts (run r47, commit 2f5bee9, exit 0; first in r44 at 1cd7d3f, where the
then new scan balance verdict failed on the ECO layout by design until 0380c27), and the release bars pass for both
(runs r45 and r46). Release 1.0 was signed off in r27 and r28,
release 1.1 in r37 and r39 (tag v1.1). signoff/pending is empty.

## Release 1.2: area recovery

Release 1.2 is the 1.1 design on a layout with fewer hold buffers: RTL, testbench, the bypass ECO and the limits
are unchanged, and so are synthesis, the floorplan, the pins, the power grid and the lane trees. The tree stage
clocks each SRAM one buffer stage earlier (about 28 ps against its launch registers at FF), within the 80 ps skew
target, and stitches every scan chain again by clock leaf once the tree stands. Hold repair may use the platform's
delay cells, and SLVT cells with 60 ps of setup to spare become LVT. The derivation is in doc/floorplan.rst (SRAM
clock schedule, Scan), the breakdown of cells and power, the trials and the runs in runs/area_recovery.rst, and the
review of the plan in doc/design_review.rst. The bypass ECO runs unchanged on the new routed database.

Release 1.1 stays buildable from its tag: `git checkout v1.1 && make signoff` rebuilds and signs off 1.0 and 1.1
from nothing.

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
written by r42 and its cnc_bypass rows by r43, both on the release 1.2 layout. signoff/pending is empty.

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
| `make ci` | the test command: sign-off's lock, design and bench checks on the released and the patched sources, the flow through placement with its constraint and supply checks, equivalence of the placed netlist with the RTL, the early sign-off run, the four-state check and a scan shift |
| `make route` | RTL to a routed database under build/ |
| `make finish` | the ECO stage after routing, then fill, supplies, the final database and the merged GDS |
| `make handoff` | the hand-off views in build/handoff/ from the final database, each read back before the target ends |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then the whole sign-off and the project's own checks |
| `make picture` | the layout picture of the final DEF |
| `make ECO=bypass finish` (or any target above) | release 1.1: the ECO on the released layout, in build/eco; `make signoff` runs both releases |
| `make bench-bypass` | sign-off's lock, design, bench, coverage and mutant checks on the patched sources |
| `make ECO=bypass equivalence-incremental` | proves the ECO's incremental netlist equal to the patched RTL |
| `make breakdown` | the layout's added cells by cause and the power by group, from the final netlist and the last sign-off run |

The hand-off views (GDS, abstracts, Liberty at SS, TT and FF, SPEF, flat SDC for both modes, netlists with and
without supply pins, the lane report) are built by `make handoff` and not committed; doc/integration.rst describes
them and runs/handoff_readback.rst records their read-back. `build/` may be a link to a cache folder; every result
is rebuilt from committed files, and each stage runs again exactly when the contents of its inputs change.
