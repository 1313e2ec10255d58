# cnc: clipping-noise canceller

`cnc` removes the part of a full-duplex radio's transmit clipping noise that leaks into the uplink sub-band. The
noise is the difference of the transmit signal before and after crest-factor reduction, kept in sixteen 256x32
SRAMs. Noise and four DDR receive lanes are decimated to 61.44 Msps, and an adaptive per-antenna prediction of the
leak is subtracted from each receive stream. The block is one flat ASAP7 macro with an AHB-Lite slave, a scan shift
mode and hand-off views, in two grades with one outline and pin order: 1.00 GHz (cnc, its cancellation bypass ECO
cnc_bypass, and cnc_bus_error, the ERROR response for unmapped and read-only bus accesses made in metal only on
release 1.4's spare cells) and 1.10 GHz (cnc_1100mhz). cnc_ram128x64 is a drop-in derivative of the 1.00 GHz part
with 128x64 history SRAMs, two samples a word, whose macro clocks are gated. Design documents are in doc/, run
records in runs/.

![1.00 GHz base of release 1.4 with its 45 spare clusters marked (r66)](runs/layout.png)

The [bus-error change](runs/layout_eco_bus_error.png) marks its 11 spares (the release history, section Release 1.4),
and [the derivative](runs/layout_ram128x64.png) (r71) its 50 spare clusters.

## Targets and results

Release 1.5 was signed off with the release bars in r73 (cnc, cnc_bus_error, cnc_1100mhz), r74 (cnc_bypass) and
r75 (cnc_ram128x64), all at commit e6af6d5, on layouts that equal r67's and r58's (the release history, Release
1.5). The 1.00 GHz figures are r67's and r73's, which agree. The grade's skew and lane figures are r49's (commit
e8a7b1d), its power and drop r53's (5913010), and the same again in r73. cnc_ram128x64 is the derivative with
128x64 SRAMs (the specification, section Derivative with 128x64 SRAMs): its layout figures are r71's (commit
7219516), and r75 gave the same on the same DEF.

| target | bound | cnc, 1.000 ns | cnc_bypass | cnc_bus_error | cnc_1100mhz, 0.909 ns | cnc_ram128x64 |
|---|---|---|---|---|---|---|
| setup at SS, func, 5% OCV / hold at FF | slack >= 0 / at least +6.2 ps (goal) | +19.8 / +7.3 ps (r67) | +19.8 / +7.3 ps (r67) | +19.8 / +7.3 ps (r67) | +17.0 / +8.1 ps (r53) | +27.2 / +6.9 ps (r71) |
| core_clk skew, then insertion, at SS / FF | at most 80 ps, 350 ps | 53.5 / 39.5 ps, 277.5 / 163.2 ps (r67) | 53.5 / 39.6 ps, 277.5 / 163.3 ps (r67) | 53.5 / 39.6 ps, 277.5 / 163.3 ps (r67) | 51.1 / 31.4 ps, 267.3 / 155.8 ps (r49) | 55.9 / 42.5 ps, 263.8 / 156.1 ps (r71) |
| transmit and residual port registers from the mean, SS and FF | within 40 ps | -10.2 to +24.2 ps (r67) | -10.2 to +24.3 ps (r67) | -10.2 to +24.3 ps (r67) | -11.3 to +14.5 ps (r49) | -10.3 to +22.5 ps (r71) |
| lane clock minus data, every bit, SS and FF | within +/-120 ps | -42.9 to +0.5 ps (r67) | -42.9 to +0.5 ps (r67) | -42.9 to +0.5 ps (r67) | -44.2 to -0.3 ps (r49) | -42.3 to +4.3 ps (r71) |
| lane insertion, worst lane at SS | under 350 ps | 140.6 ps (r67) | 140.6 ps (r67) | 140.6 ps (r67) | 146.2 ps (r49) | 146.7 ps (r71) |
| SLVT share | under 25%, at most 8.2% at 1.00 GHz | 5.52% (r67) | 5.50% (r67) | 5.50% (r67) | 9.06% (r58) | 5.38% (r71) |
| spare cells, share of the cell area, spares used | at most 1%, every cell within 30 um | 765, 0.80%, 28.0 um (r67) | 0 used (r67) | 11 used (r67) | none | 850 in 50 clusters, 27.7 um (r71) |
| ECO cells added / moved / nets routed again | bypass 200 / 0 / 400; bus error 0 / 0 / 27, none removed or resized | | 140 / 0 / 307 (r67) | 0 / 0 / 26, 0 removed, 0 resized (r67) | |  |
| power at TT with the workload | at most 92.2 mW (1.00 GHz) and 100.9 mW (grade) | 91.87 mW (r67) | 91.89 mW (r67) | 91.89 mW (r67) | 98.5 mW (r53) | 55.42 mW, goal 57.0 (r71) |
| static drop, worst rail | under 3% | 0.98% (r67) | 0.98% (r67) | 0.98% (r67) | 1.69%, VSS (r53) | 1.08% (r71) |
| die area, with ports, pins, pin order and outline frozen | at most 33,510.3 um2, frozen items unchanged | 33,510.2 um2 (r67) | unchanged (r67) | unchanged, base layers and V7 to M9 too (r67) | unchanged (r58) | 33,510.2 um2, ports, pins, pin order and outline as release 1.4, M9 wires unchanged (r71) |
| residual rate | at least 245.0 Msps | 245.82 Msps (r67) | 245.82 Msps (r67) | 245.82 Msps (r67) | 245.82 Msps (r50) | 245.82 Msps (r71) |
| synthesized cells / placed instances, spares included | at most 100,000 / 63,600 (cnc), 63,800 (ECOs), 68,400 (grade) | 56,682 / 63,029 (r67) | 57,044, incremental / 63,169 (r67) | 57,019, incremental / 63,169 (r67) | 56,078 (r50) / 62,629 (r58) | 59,730 / 67,327, goal 67,800 (r69, r71) |
| coverage of lines / branches, mutants of the draw / control | 90%, 85% / 70% | 98.1% / 97.1%, 90% / 85% (r67) | 98.1% / 97.1%, 90% / 85% (r67) | 98.1% / 97.1%, 90% / 85% (r67) | 97.8% / 96.8% (r53), 90.0% / 85.0% (r58) | 98.2% / 97.2%, 90% / 85% (r72) |
| sign-off | SIGNOFF PASS | 29 checks with the release bars (r73) | 30 with the release bars (r74) | 30 with the release bars (r73) | 30 with the release bars (r73) | 30 with the release bars (r75) |
| own scripts (floorplan, scan and spares, SLVT, skew and insertion, lanes, port registers, equivalence, scan shift, four-state) and hand-off views, written and read back | pass | pass (r67) | pass, with the incremental netlist's proof (r67) | pass, with the incremental netlist's proof and the changed masks (r67) | pass, and its DEF equal to r58's (r67) | pass, with the traces equal to cnc_bus_error's on 20 runs, 0.99 SRAM accesses and edges a sample (1.98 and 8.30 in 1.4), 0.86 SRAM-input hold cells an input (r71, 89eb255) |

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
| 1.5, the derivative with 128x64 SRAMs | the commit "Release 1.5" | v1.5 | r73, r74 and r75 (all at e6af6d5, with the release bars) |

## Open items

signoff/pending is empty. These items fail no check, and the release history gives each in full.

| open item | release history |
|---|---|
| `make signoff` runs the five sign-offs side by side, which needs more than this machine's 47 GB: in the release run the out-of-memory killer ended two of them, which ran again alone (r74, r75). | Release 1.5, Open |
| r68, a scratch layout of the derivative's draft RTL, ran before the review's commit, which every run of the job was to follow. | Release 1.5, Open |
| One mutant of the derivative's history survives (word_write inverted in the held word's overwrite term); no run can see it, since a held word is overwritten only beyond the read window. | Release 1.5, Open |
| The derivative's frozen check covers ports, pins, pin order and outline; its M9 straps are compared wire by wire by an own check (strap-check), since the check's layer comparison takes in the vias under them. | Release 1.5, Open |
| The trace comparison is seen to fail on residuals delayed by one cycle in a wrapper, not on a change inside the history. | Release 1.5, Open |
| From 1.5 CI runs the bus-error and derivative benches and leaves out the bypass ECO's bench and the grade's bench and early sign-off, which `make signoff` runs. It passed in 15.2 minutes (767f415). | Release 1.5, Continuous integration |
| The bus-error patch is mapped on the spare types by hand (the stage's table in eco/bus_error.tcl) and trusted through the equivalence of the final netlist with the patched RTL. No tool computes the patch. | Release 1.4, Open items |
| The change's incremental netlist takes the cones of all 156 of the slave's registers by name (scripts/graft_cones.py --take), since the change adds no register for its rule to find. | Release 1.4, Open items |
| The spare cover is built over the cells at placement. Empty row sites lie up to 31.7 um from a spare type (review finding S7), so a cell that a later change puts there could miss it. The floorplan check judges every layout. | Release 1.4, Open items |
| The number of spares that the ECOs use (11) is a literal in the Makefile, as is the bypass ECO's chain count. | Release 1.4, Open items |
| The grade signs off with its own patched testbench. The released tb/ fails four runs at 0.909 ns (offsets, core_reset, all_resets seed 7, convergence, r51), and no target runs it there. | Release 1.3: 1.10 GHz speed grade, Open items |
| The released testbench's leakage lag alternates at 1.0 ns too. Its convergence run passes over seeds 1 to 12 (power fell at least 3.47 times against the criterion of 3, worst late power 113,071 against 47,710 patched), and tb/ stays. | Release 1.3: 1.10 GHz speed grade, Open items |
| The mutant check appears to count only the design file's bench list (at most 12 runs). Mutant 17, caught by the seed-2 lanes run among the extra runs, survived in 1.3 (r56, 86.7% of the draw). 1.3.1 puts that run in the design's list, and six mutants survive (r57, r58). | Release 1.3: 1.10 GHz speed grade, Open items |
| The bench needs a 100 fs precision at 0.909 ns, because the testbench's own 1 ps rounds its half period. | Release 1.3: 1.10 GHz speed grade, Open items |
| Review finding G2: the SRAM clock tap lands elsewhere on the grade's tree, and the SRAMs are clocked about 9 ps later at FF than in 1.2. The ECO stage's 8 ps margin holds the hold goal, and a tap chosen by measured arrival is left open. | Release 1.3: 1.10 GHz speed grade, Open items |
| The multipliers' product stage limits the grade's setup. It misses by 56.3 ps after placement (48.9 ps with every cell on it SLVT), repair after the tree closes it, and the 12-cycle loop leaves no stage to add. | Release 1.3: 1.10 GHz speed grade, Open items |
| CI leaves out the grade's layout after placement and its whole sign-off. Beside a whole sign-off it takes longer (24.2 minutes beside r53 with two chains, over the 20-minute budget). | Release 1.3: 1.10 GHz speed grade, Open items |
| The SRAM clock offset stops at one buffer stage (about 28 ps at FF, where 53 ps would clear every SRAM input). 882 SRAM-input hold cells remain, 460 of them added on the global routes. | Release 1.2: area recovery, Open items |
| The placed count lies 98 instances under its goal of 62,322. | Release 1.2: area recovery, Open items |
| Setup repair's 2,884 buffers and 517 rebuilt gates are the largest cause left and were not worked on. | Release 1.2: area recovery, Open items |
| The SLVT recovery turned the lanes' port buffers LVT, and lane data arrives about 14 ps later at SS (within +/-120 ps). | Release 1.2: area recovery, Open items |
| Hold repair uses the delay cells HB1xp67 to HB4xp67, which are otherwise kept out with the xp cells. They routed cleanly. | Release 1.2: area recovery, Open items |
| The SLVT recovery does not fail if a cell stays under its 30 ps floor after five rounds (r41 took none back in the first round). The leaf grouping in flow/cts.tcl keeps an unused variable (dbu in leaf_groups). | Release 1.2: area recovery, Open items |
| The integration notes' timing-view tree paths, lane setup and hold at the pins and interface slacks are still r25's (1.0) and were not re-read. | Release 1.2: area recovery, Open items |
| The bench places a BYPASS change from its own model of the handshake. Transfers within about 12 ns of a reset fall back to a search that still checks every residual bit. | Release 1.1: cancellation bypass, Open items |
| Not observable at the ports and not tested: the core reset clearing the applied BYPASS, and the BYPASS transfer register reloading in every hclk cycle. | Release 1.1: cancellation bypass, Open items |
| The incremental netlist picks its changed cones by a rule and is trusted only through its own proof against the patched RTL, which `make signoff` runs. | Release 1.1: cancellation bypass, Open items |
| The ECO stage only adds cells, and removing start cells is untried. Its picture hides the signal layers. | Release 1.1: cancellation bypass, Open items |
| Placed instances exceed the plan's about 50,000 (65,403 in 1.0, 62,224 from 1.2) with TAPS at its lowest value (8). The count is reported, not padded or cut. | Release 1.0, Open items |
| Six mutants survive, three in each draw. The verification notes, section Known limits, give the bound that keeps each from any output. | Release 1.0, Open items |
| The SRAM views are typical only, so SRAM timing and power are estimates (10% derate, 0.8 mW per SRAM). | Release 1.0, Open items |
| ASAP7 has no LVS deck. The sign-off traces the GDS's metal and vias to the cells' pins and extracts no device. | Release 1.0, Open items |
| Hold at FF is +6.2 ps in 1.0 and 1.1 (+7.7 ps from 1.2). A parent timing the block flat can read a few ps less. | Release 1.0, Open items |

## Building and testing

The project needs the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also
gives their versions and the step each one runs, as well as OpenROAD, KLayout, Verilator and the machine's
`signoff` command. That command is the project's sign-off, and only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make route`, `make finish`, `make handoff` | RTL to a routed database under build/, then the ECO stage, fill, supplies, the final database and the merged GDS, then the hand-off views in build/handoff/, each read back before the target ends |
| `make signoff` | every part from a clean checkout: the 1.00 GHz base, then the other four layouts side by side, then the sign-off and own checks of all five configurations side by side, each logged in build/signoff_logs (`signoff-config` does one configuration) |
| `make picture`, `make breakdown` | the layout picture of the final DEF, and the layout's added cells by cause and the power by group |
| `ECO=bypass`, `ECO=bus_error`, `GRADE=1100mhz` or `DERIVATIVE=ram128x64` added to any target above | release 1.1's ECO on the released layout (build/eco), release 1.4's bus-error change in metal only on the bypass ECO's final database (build/eco_bus_error, whose hand-off adds the list of changed masks), the 1.10 GHz grade from synthesis on, after the 1.00 GHz layout whose outline it keeps (build/grade_1100mhz), or the derivative with 128x64 SRAMs likewise (build/ram128x64) |
| `make DERIVATIVE=ram128x64 compare`, `sram-activity`, `strap-check`, `sram-hold`, `lef-pins` | the derivative's output ports against the bus-error configuration's over its 20 runs, SRAM accesses and clock edges a sample on the workload against its goals, its M9 straps against release 1.4's, SRAM-input hold cells an input, and its abstract's pins against the base's (both hand-offs built) |
| `make bench-bypass`, `make ECO=bus_error bench` | sign-off's lock, design, bench, coverage and mutant checks on the sources with the bypass patch, or with both patches |
| `make ECO=bypass equivalence-incremental`, `make GRADE=1100mhz grade-unchanged` | proves the ECO's incremental netlist equal to the patched RTL, and compares the grade's final DEF with release 1.3.1's (r58) by SHA-256 |

`make ci` is the test command, and .ci/run calls it. It runs 17 parts in six chains side by side: the 1.00 GHz
bench, the bus-error configuration's bench and the derivative's bench, each with its coverage and mutants, and
the placed parts of the 1.00 GHz part, the grade (placement, floorplan check, equivalence) and the derivative
(placement, floorplan check, equivalence, early sign-off). A clean clone of commit 767f415 with an empty HOME, alone on the machine, passed all 17 in 15.2
minutes against a 20-minute budget. It leaves out every layout after
placement, the whole sign-offs, the bypass ECO's bench, the grade's bench and early sign-off, the derivative's
comparison and activity targets and the unit tests, all of which `make signoff`, their own targets or tests/unit run.
Earlier times are in the release history, section Release 1.5, Continuous integration.

`make signoff SIGNOFF_FLAGS=--release` is the release run (r73 took 1 hour 43 minutes for the five configurations of
release 1.5 side by side, two of which the machine's memory cut short). Every part runs even when
an earlier one fails, and the target fails if any did. `make handoff` builds the hand-off views (GDS, abstracts,
Liberty at SS, TT and FF, SPEF, flat SDC for both modes, netlists with and without supply pins, the lane report),
which are not committed (the integration notes, section Views, and the run record Hand-off views: read-back).
`build/` may be a link to a cache folder. Every result is rebuilt from committed files, and a stage runs again
exactly when its inputs change.
