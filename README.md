# cnc: clipping-noise canceller

`cnc` removes the part of a full-duplex radio's transmit clipping noise that leaks into the uplink sub-band. It
keeps a history of the transmit signal before and after crest-factor reduction in sixteen 256x32 SRAMs, takes
their difference as the noise, decimates noise and four DDR receive lanes to 61.44 Msps, and subtracts an
adaptive per-antenna prediction of the leaked noise. It is one flat block on ASAP7 at 1.00 GHz with an AHB-Lite
slave and scan. The specification, interface, floorplan and review table are in doc/.

![layout](runs/layout.png)

**State: not signed off.** The open items are listed below and in signoff/pending.

## Targets and results

Every figure below comes from the whole run r25: `make signoff` from a clean checkout of commit 0e373ad, with the
sign-off command's figures and the project's own scripts on the same layout. Records are in runs/.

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
| lane clock minus data, every bit, SS and FF | within +/-120 ps | -34.1 to +7.3 ps | own script | met |
| lane insertion | under 350 ps | 141.8 ps at SS (worst lane) | own script | met |
| clock-pin slew at TT | at most 60 ps (sign-off) | 36.0 ps | sign-off | met (70.1 ps in r24) |
| SLVT share | under 25% of instances | 8.2% | own script | met |
| static IR drop per rail | under 3% | VDD 0.94%, VSS 1.11% | sign-off | met (VSS 2.75% in r24) |
| power at TT with the testbench's workload | reported | 92.2 mW (58.0 mW in the SRAM estimate) | sign-off | reported |
| DRC, LVS | no marker beyond a stock block's | pass | sign-off | met |
| coverage | 90% of lines and branches | 98.1% / 97.1% | sign-off | met |
| mutants | 85% of 30, 70% of 20 | 80.0% / 85.0% | sign-off | open (all draw) |
| scan shift | every chain | 13 chains, 16,285 flops | own script | met |
| sign-off | SIGNOFF PASS | FAIL: clocks (stale pending rows, since removed); open: mutants, record | sign-off | open |

The design is flat, so flat timing across a hierarchy does not apply. The SRAM model has a typical view only, so
SRAM timing and power are estimates (10% derate, 0.8 mW per SRAM). The picture above is of the r25 layout.

## RTL freeze and outline

The RTL is frozen at commit 409c308 (the last change to rtl/). Later RTL changes need a reason from a report, a
review or a failing test. The frozen outline is a die of 231.552 x 144.720 um (33,510 um2) with the south-west
keep-out from (0, 0) to (46.656, 43.740) um.

## Open items

- Mutants: 24 of 30 caught in the first draw (85% needed). The survivors left change only a fixed latency, a
  reset value that nothing reads, or states that the specification makes unreachable; they stay listed.
- The sign-off's record file runs/signoff.csv was written by r26 on the r25 layout; the record check passes.

## Building and testing

The tools the project needs are the synthesis, layout, simulation and equivalence tools named in tools/README.rst,
OpenROAD and KLayout, Verilator, and the machine's `signoff` command, which is the project's sign-off. Only its
verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, the flow through placement with its constraint and supply checks, equivalence of the placed netlist with the RTL, the early sign-off run and the floorplan check |
| `make route` | RTL to a routed database under build/ |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.
