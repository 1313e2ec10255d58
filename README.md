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

![1.00 GHz bus-error configuration of release 1.6 with its 52 spare clusters marked (r81)](runs/layout_repair_bus_error.png)

## Targets and results

The table gives release 1.6's repaired configurations, each signed off with `--record` at commit 3956e40 (r78 for
the grade, at 44f21a3) and judged by every own script in the same run (run record Repair of the bus reset's first
cycle and of pairs in flight at a new alignment). Release 1.5's configurations were signed off with the release
bars in r73, r74 and r75 at commit e6af6d5, and their figures are in the release history, section Release 1.5.

| target | bound | cnc_repair | cnc_bypass_repair | cnc_bus_error_repair | cnc_1100mhz_repair, 0.909 ns | cnc_ram128x64_repair |
|---|---|---|---|---|---|---|
| setup at SS, func, 5% OCV / hold at FF | slack >= 0 / at least +6.2 ps (goal) | +20.6 / +6.8 ps (r83) | +23.8 / +7.2 ps (r84) | +19.3 / +8.1 ps (r81) | +14.0 / +8.0 ps (r78) | +20.5 / +7.0 ps (r82) |
| core_clk skew, then insertion, at SS / FF | at most 80 ps, 350 ps | 63.6 / 41.7 ps, 282.3 / 162.9 ps (r83) | 43.4 / 30.6 ps, 284.4 / 168.5 ps (r84) | 54.5 / 41.0 ps, 269.4 / 159.2 ps (r81) | 48.2 / 31.7 ps, 281.6 / 162.3 ps (r78) | 68.2 / 46.0 ps, 290.9 / 169.9 ps (r82) |
| transmit and residual port registers from the mean, SS and FF | within 40 ps | -12.3 to +18.2 ps (r83) | -13.4 to +14.7 ps (r84) | -18.8 to +15.0 ps (r81) | -17.8 to +12.8 ps (r78) | -15.1 to +31.7 ps (r82) |
| lane clock minus data, every bit, SS and FF | within +/-120 ps | -44.1 to -0.2 ps (r83) | -45.8 to +0.5 ps (r84) | -43.7 to +1.5 ps (r81) | -51.6 to +0.5 ps (r78) | -46.1 to -3.1 ps (r82) |
| lane insertion, worst lane at SS | under 350 ps | 149.1 ps (r83) | 141.9 ps (r84) | 148.1 ps (r81) | 142.5 ps (r78) | 146.6 ps (r82) |
| SLVT share | under 25%, at most 8.2% at 1.00 GHz | 5.42% (r83) | 6.02% (r84) | 4.98% (r81) | 7.84% (r78) | 5.02% (r82) |
| spare cells, share of the cell area, farthest cell | at most 1%, every cell within 30 um | 833 in 49 clusters, 0.87%, 27.3 um (r83) | 850 in 50 clusters, 0.89%, 27.9 um (r84) | 884 in 52 clusters, 0.93%, 28.9 um (r81) | none (r78) | 850 in 50 clusters, 0.83%, 27.6 um (r82) |
| power at TT with the workload | at most 92.2 mW (1.00 GHz), 100.9 mW (grade), goal 57.0 mW (derivative) | 91.87 mW (r83) | 91.95 mW (r84) | 91.74 mW (r81) | 98.33 mW (r78) | 55.48 mW (r82) |
| static drop, worst rail | under 3% | 1.26% (r83) | 0.83% (r84) | 1.07% (r81) | 1.08% (r78) | 1.23% (r82) |
| die area, with ports, pins, pin order and outline frozen as release 1.4 | at most 33,510.3 um2, frozen items unchanged | 33,510.2 um2, unchanged (r83) | 33,510.2 um2, unchanged (r84) | 33,510.2 um2, unchanged (r81) | 33,510.2 um2, unchanged (r78) | 33,510.2 um2, unchanged (r82) |
| residual rate | at least 245.0 Msps | 245.82 Msps (r83) | 245.82 Msps (r84) | 245.82 Msps (r81) | 245.82 Msps (r78) | 245.82 Msps (r82) |
| synthesized cells / placed instances, spares included | at most 100,000 / 63,600 (base), 63,800 (bypass, bus error), 68,400 (grade), 67,800 (derivative) | 56,434 / 63,053 (r83) | 55,738 / 62,736 (r84) | 55,074 / 61,684 (r81) | 56,888 / 62,886 (r78) | 59,852 / 68,038 (r82) |
| coverage of lines / branches, mutants of the draw / control | 90%, 85% / 70% | 98.1% / 97.1%, 90% / 85% (r83) | 98.2% / 97.1%, 90% / 85% (r84) | 98.2% / 97.1%, 90% / 90% (r81) | 98.2% / 97.1%, 90% / 85% (r78) | 98.2% / 97.2%, 90% / 85% (r82) |
| sign-off | SIGNOFF PASS | 29 checks (r83, with --record) | 29 checks (r84, with --record) | 29 checks (r81, with --record) | 29 checks (r78, with --record) | FAIL, placed-instance goal missed, 28 checks passed (r82, with --record) |
| own scripts (floorplan, scan and spares, SLVT, skew and insertion, lanes, port registers, equivalence, scan shift, four-state), hand-off views written and read back | pass | pass (r83) | pass (r84) | pass (r81) | pass (r78) | pass (r82) |

The derivative's own figures in r82: its traces equal the repaired bus-error configuration's on 20 runs, 0.99 SRAM accesses and clock edges a written sample, 1.00 SRAM-input hold cell an input, M9 straps as release 1.4's, and its abstract's 297 pins as the repaired base's (after r84). The excerpt is runs/r84_signoff.txt.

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
| 1.6, the repair of the bus reset's first cycle and of pairs in flight at a new alignment (in progress) | not released | | r76 to r84 (with --record, no release run yet) |

The configurations of release 1.5 and their ECO stages (eco/bypass.tcl, eco/bus_error.tcl, eco/route_held.tcl and
the incremental netlists) stay in the tree outside the default build and CI. They run at commit 92d310b (release
1.5), and at later commits with `REPAIR=` added to any target.

## Open items

signoff/pending holds one row, cnc_ram128x64_repair's placed-instance goal (68,038 against 67,800, r82), the first
item below. The others fail no check, and the release history gives each in full. The open items of releases 1.0
to 1.4 are listed in their sections of the release history.

| open item | release history |
|---|---|
| cnc_ram128x64_repair misses its placed-instance goal: 68,038 against 67,800 (r82), with 1,172 SRAM-input hold cells against 1,004 in release 1.5 and core_clk skew of 68.2 ps at SS against 55.9 ps. Every other check passes. | Release 1.6, Open |
| No release run of the five repaired configurations has run; their sign-offs used --record. | Release 1.6, Open |
| The unit benches of tests/unit test release 1.5's units; the repaired units' changed ports are not in them. | Release 1.6, Open |
| Mutants 8 and 107 of the draw (the release buffer's entry 5 clock, bit 3 of its read pointer's increment) are judged again on the repaired design in the verification notes, section Known limits. | Release 1.6, Open |
| Every configuration of release 1.5 and earlier keeps both faults that release 1.6 repairs. | Release 1.6 |
| r67's final DEFs were noted by the first eight hex digits of their SHA-256 only, so r73 matches them to that length. | Release 1.5, Open |
| r68, a scratch layout of the derivative's draft RTL, ran before the review's commit, which every run of the job was to follow. | Release 1.5, Open |
| One mutant of the derivative's history survives (word_write inverted in the held word's overwrite term); no run can see it, since a held word is overwritten only beyond the read window. | Release 1.5, Open |
| The derivative's frozen check covers ports, pins, pin order and outline; its M9 straps are compared wire by wire by an own check (strap-check), since the check's layer comparison takes in the vias under them. | Release 1.5, Open |
| The trace comparison is seen to fail on residuals delayed by one cycle in a wrapper, not on a change inside the history. | Release 1.5, Open |
| The derivative's history unit test (tests/unit/hist128) and the other unit tests run by their own scripts, not in CI or `make signoff`. | Release 1.5, Open |
| `make breakdown` stops on any base with spare cells ("added cells of no known cause"), since it has no cause for them. | Release 1.5, Open |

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
| `make bench`, `make ECO=bus_error bench` | sign-off's lock, design, bench, coverage and mutant checks alone |

`make ci` is the test command, and .ci/run calls it. It runs 17 parts in six chains side by side: the base's
bench, the bus-error configuration's and the derivative's, each with its coverage and mutants, and the placed parts
of the base, the grade (placement, floorplan check, equivalence) and the derivative (placement, floorplan check,
equivalence, early sign-off), all repaired. A clean clone of commit 0e73bce with an empty HOME, alone on the machine, passed all 17 in 10.7 minutes against a 20-minute budget (r85). It leaves out every layout after placement, the whole
sign-offs, the bypass configuration's bench, the grade's bench and early sign-off, the derivative's comparison and
activity targets and the unit tests, which `make signoff`, their own targets or tests/unit run.

`make signoff SIGNOFF_FLAGS=--release` is the release run. Every part runs even when an earlier one fails, and the
target fails if any did. The hand-off views (GDS, abstracts, Liberty at SS, TT and FF, SPEF, flat SDC for both
modes, netlists with and without supply pins, the lane report) are not committed (the integration notes, section
Views). `build/` may be a link to a cache folder. Every result is rebuilt from committed files, and a stage runs
again exactly when its inputs change.
