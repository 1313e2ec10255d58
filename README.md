# cnc: clipping-noise canceller

`cnc` removes the part of a full-duplex radio's transmit clipping noise that leaks into the uplink sub-band. The
noise is the difference of the transmit signal before and after crest-factor reduction, kept in sixteen 256x32
SRAMs. Noise and four DDR receive lanes are decimated to 61.44 Msps, and an adaptive per-antenna prediction of the
leak is subtracted from each receive stream. The block is one flat ASAP7 macro with an AHB-Lite slave, a scan shift
mode and hand-off views, with one outline and pin order in five configurations: the 1.00 GHz base (cnc), its
cancellation bypass (cnc_bypass), the ERROR response for unmapped and read-only bus accesses on top of it
(cnc_bus_error), the 1.10 GHz grade (cnc_1100mhz), and a drop-in derivative with 128x64 history SRAMs, two samples
a word, whose macro clocks are gated (cnc_ram128x64). Release 1.6 lays each of them out again with the repair of
two faults of release 1.5 (the release history, section Release 1.6), as cnc_repair, cnc_bypass_repair,
cnc_bus_error_repair, cnc_1100mhz_repair and cnc_ram128x64_repair. Design documents are in doc/, run records in
runs/.

![1.00 GHz bus-error configuration of release 1.6 with its 52 spare clusters marked (r91)](runs/layout_repair_bus_error.png)

## Targets and results

The table gives release 1.6's repaired configurations, each laid out at commit 50904d3, signed off with `--record`
in r88 to r92 and judged by every own script in the same run (run record Repair of the bus reset's first cycle and
of pairs in flight at a new alignment). Release 1.5's configurations were signed off with the release
bars in r73, r74 and r75 at commit e6af6d5, and their figures are in the release history, section Release 1.5.

| target | bound | cnc_repair | cnc_bypass_repair | cnc_bus_error_repair | cnc_1100mhz_repair, 0.909 ns | cnc_ram128x64_repair |
|---|---|---|---|---|---|---|
| setup at SS, func, 5% OCV / hold at FF | slack >= 0 / at least +6.2 ps (goal) | +21.5 / +7.5 ps (r89) | +25.5 / +7.2 ps (r90) | +19.0 / +7.0 ps (r91) | +14.0 / +6.4 ps (r92) | +20.0 / +7.1 ps (r88) |
| core_clk skew, then insertion, at SS / FF | at most 80 ps, 350 ps | 62.5 / 40.6 ps, 282.0 / 162.4 ps (r89) | 43.0 / 29.9 ps, 283.7 / 167.8 ps (r90) | 54.5 / 40.4 ps, 269.2 / 158.4 ps (r91) | 48.2 / 31.8 ps, 282.2 / 162.8 ps (r92) | 68.3 / 46.2 ps, 290.5 / 169.7 ps (r88) |
| transmit and residual port registers from the mean, SS and FF | within 40 ps | -12.1 to +19.3 ps (r89) | -13.8 to +14.6 ps (r90) | -18.9 to +16.2 ps (r91) | -16.9 to +14.8 ps (r92) | -15.2 to +31.3 ps (r88) |
| lane clock minus data, every bit, SS and FF | within +/-120 ps | -45.2 to +2.2 ps (r89) | -43.2 to +1.4 ps (r90) | -44.2 to -0.3 ps (r91) | -48.4 to -1.1 ps (r92) | -41.7 to +0.1 ps (r88) |
| lane insertion, worst lane at SS | under 350 ps | 149.0 ps (r89) | 143.2 ps (r90) | 148.0 ps (r91) | 142.5 ps (r92) | 145.9 ps (r88) |
| SLVT share | under 25%, at most 8.2% at 1.00 GHz | 5.46% (r89) | 6.05% (r90) | 5.00% (r91) | 7.87% (r92) | 5.07% (r88) |
| spare cells, share of the cell area, farthest cell | at most 1%, every cell within 30 um | 833 in 49 clusters, 0.87%, 27.3 um (r89) | 850 in 50 clusters, 0.89%, 27.9 um (r90) | 884 in 52 clusters, 0.93%, 28.9 um (r91) | none (r92) | 850 in 50 clusters, 0.83%, 27.6 um (r88) |
| power at TT with the workload | at most 92.2 mW (1.00 GHz), 100.9 mW (grade), goal 57.0 mW (derivative) | 91.88 mW (r89) | 91.95 mW (r90) | 91.74 mW (r91) | 98.36 mW (r92) | 55.48 mW (r88) |
| static drop, worst rail | under 3% | 1.20% (r89) | 0.83% (r90) | 1.08% (r91) | 1.08% (r92) | 1.25% (r88) |
| die area, with ports, pins, pin order and outline frozen as release 1.4 | at most 33,510.3 um2, frozen items unchanged | 33,510.2 um2, unchanged (r89) | 33,510.2 um2, unchanged (r90) | 33,510.2 um2, unchanged (r91) | 33,510.2 um2, unchanged (r92) | 33,510.2 um2, unchanged (r88) |
| residual rate | at least 245.0 Msps | 245.82 Msps (r89) | 245.82 Msps (r90) | 245.82 Msps (r91) | 245.82 Msps (r92) | 245.82 Msps (r88) |
| synthesized cells / placed instances, spares included | at most 100,000 / 63,600 (base), 63,800 (bypass, bus error), 68,400 (grade), 67,800 (derivative) | 56,434 / 62,737 (r89) | 55,738 / 62,419 (r90) | 55,074 / 61,389 (r91) | 56,888 / 62,637 (r92) | 59,852 / 67,280 (r88) |
| coverage of lines / branches, mutants of the draw / control | 90%, 85% / 70% | 98.1% / 97.1%, 90% / 85% (r89) | 98.2% / 97.1%, 90% / 85% (r90) | 98.2% / 97.1%, 90% / 90% (r91) | 98.2% / 97.1%, 90% / 85% (r92) | 98.2% / 97.2%, 90% / 85% (r88) |
| sign-off | SIGNOFF PASS | 29 checks (r89, with --record) | 29 checks (r90, with --record) | 29 checks (r91, with --record) | 29 checks (r92, with --record) | 29 checks (r88, with --record) |
| own scripts (floorplan, scan and spares, SLVT, skew and insertion, lanes, port registers, equivalence, scan shift, four-state), hand-off views written and read back | pass | pass (r89) | pass (r90) | pass (r91) | pass (r92) | pass (r88) |

The derivative's own figures in r88: its traces equal the repaired bus-error configuration's on 20 runs, 0.99 SRAM accesses and clock edges a written sample, 0.74 SRAM-input hold cells an input, M9 straps as release 1.4's, and its abstract's 297 pins as the repaired base's (after r89). The excerpt is runs/r92_signoff.txt.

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
| 1.5, the derivative with 128x64 SRAMs | 92d310b | v1.5 | r73, r74 and r75 (all at e6af6d5, with the release bars) |
| 1.6, the repair of the bus reset's first cycle and of pairs in flight at a new alignment (in progress) | not released | | r88 to r92 (with --record, no release run yet) |

The configurations of release 1.5 and their ECO stages (eco/bypass.tcl, eco/bus_error.tcl, eco/route_held.tcl and
the incremental netlists) stay in the tree outside the default build and CI. They run at commit 92d310b (release
1.5), and at later commits with `REPAIR=` added to any target.

## Open items

signoff/pending is empty. No item below fails a check, and the release history gives each in full. The open items
of releases 1.0 to 1.5 are listed in their sections of the release history.

| open item | release history |
|---|---|
| No release run of the five repaired configurations has run; their sign-offs used --record. | Release 1.6, Open |
| Mutants 8 and 107 of the draw (the release buffer's entry 5 clock, bit 3 of its read pointer's increment) survive in the repaired configurations too (verification notes, Known limits). | Release 1.6, Open |
| Hold at sign-off lies nearer its goal of +6.2 ps than in r78 to r84: +6.4 ps on the grade (r92) and +7.0 to +7.5 ps on the others. | Release 1.6, Open |
| Every configuration of release 1.5 and earlier keeps both faults that release 1.6 repairs. | Release 1.6 |

## Building and testing

The project needs the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also
gives their versions and the step each one runs, as well as OpenROAD, KLayout, Verilator and the machine's
`signoff` command. That command is the project's sign-off, and only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make route`, `make finish`, `make handoff` | RTL to a routed database under build/, then the ECO stage, fill, supplies, the final database and the merged GDS, then the hand-off views, each read back before the target ends |
| `make signoff` | every part from a clean checkout: the layouts side by side, then the sign-off and own checks of the five configurations one after another, each logged in build/signoff_logs (`signoff-config` does one configuration) |
| `make picture`, `make breakdown` | the layout picture of the final DEF, and the layout's added cells by cause and the power by group |
| `ECO=bypass`, `ECO=bus_error`, `GRADE=1100mhz` or `DERIVATIVE=ram128x64` added to any target above | that configuration with the repair, laid out from synthesis in build/repair_NAME (the base in build/repair_base), with the 1.00 GHz base of release 1.4 built first for the frozen outline |
| `REPAIR=` added to any target | release 1.5's configuration instead: the base in build/, the ECOs on its layout (build/eco, build/eco_bus_error), the grade and the derivative in their folders |
| `make DERIVATIVE=ram128x64 compare`, `sram-activity`, `strap-check`, `sram-hold`, `lef-pins` | the derivative's output ports against the bus-error configuration's over its 20 runs, SRAM accesses and clock edges a sample, its M9 straps against release 1.4's, SRAM-input hold cells an input, and its abstract's pins against the base's |
| `make bench`, `make ECO=bus_error bench`, `make unit` | sign-off's lock, design, bench, coverage and mutant checks alone, and the unit benches of tests/unit |

`make ci` is the test command, and .ci/run calls it. It runs 18 parts in seven chains side by side: the base's
bench, the bus-error configuration's and the derivative's, each with its coverage and mutants, the placed parts of
the base, the grade (placement, floorplan check, equivalence) and the derivative (placement, floorplan check,
equivalence, early sign-off), and the unit benches, all repaired. A clean clone of commit e0188b6 with an empty
HOME, alone on the machine, passed all 18 in 13.0 minutes against a 20-minute budget (r93). It leaves out every
layout after placement, the whole sign-offs, the bypass configuration's bench, the grade's bench and early
sign-off, and the derivative's comparison and activity targets, which `make signoff` or their own targets run.

`make signoff SIGNOFF_FLAGS=--release` is the release run. Every part runs even when an earlier one fails, and the
target fails if any did. The hand-off views (GDS, abstracts, Liberty at SS, TT and FF, SPEF, flat SDC for both
modes, netlists with and without supply pins, the lane report) are not committed (the integration notes, section
Views). `build/` may be a link to a cache folder. Every result is rebuilt from committed files, and a stage runs
again exactly when its inputs change.
