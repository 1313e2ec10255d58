Run record: base with spare cells (release 1.4)
===============================================

Release 1.4 gives the 1.00 GHz part a base with spare cells, so that a late change can be made in metal alone.
The plan, its derivation and the checks are in the floorplan notes (Spare cells). This record holds the goals
that were set before the first layout with spares, and the runs.

Goals
-----

The goals were written into ``signoff/cnc.toml`` and ``signoff/cnc_bypass.toml`` before the first layout with
spares. The specification's limits are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derivation
   * - placed instances, cnc
     - at most 63,600
     - release 1.2's 62,224, plus the 846 spares of the first plan (47 clusters of 18 cells on the placed
       layout of r58), plus 1% of 62,224 (622) for the changed placement, is 63,692, rounded down to the
       hundred. The revised plan has 816 spares (48 clusters of 17 cells), which gives 63,662 and the same bound
   * - placed instances, cnc_bypass
     - at most 63,800
     - the base's bound plus the 200 cells that the bypass ECO may add (its own goal)
   * - hold slack at FF
     - at least +6.2 ps
     - release 1.1's goal, for both
   * - power at TT
     - at most 92.2 mW
     - release 1.1's figure. Spares add only leakage and the spare flops' clock pins, about 0.3% of the
       core_clk flops
   * - SLVT share
     - at most 8.2%
     - release 1.2's, judged by the project's own SLVT check
   * - spare area
     - at most 1% of the standard-cell area
     - the floorplan and scan check

The bypass ECO runs unchanged on the new base and keeps its release 1.1 goals: at most 200 cells added, none
moved, at most 400 nets routed again. The placed-instance figures are reported with and without spares.

Runs
----

Each run below built the 1.00 GHz base with spares from the commit named, with the design's synthesis unchanged,
and the later ones the bypass and bus-error changes on it. Figures are the flow's own, at SS for setup and at FF
for hold after the ECO stage, and the clock-pin slew is at TT.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - spares
     - what it showed
   * - r59
     - 1277833
     - 41 clusters, 738 cells, 81.9 um2
     - The first plan, on bins alone and placed straight after global placement, left 33 cells beyond 30 um
       once placed (a port buffer at 156.8, 143.5 um, and registers moved to the SRAM pins at 221.0, 125.4 um).
       The tree builder hung spare flops on far leaves: 69.0 ps of clock-pin slew after the tree, 80 pins over
       60 ps. Hold at FF +3.1 ps passed the stage's 2 ps margin. The bus-error stage, tried on this base,
       routed its 26 nets in 25 s with nothing else changed.
   * - r60
     - d5b8087
     - 44 clusters, 748 cells, 85.3 um2
     - Pins counted and cells measured exactly: 4 cells still at up to 30.8 um, registers that the stage moves
       to the SRAM pins after the spares were placed. Stopped in the tree stage.
   * - r61
     - 0d82492
     - 45 clusters, 765 cells, 87.3 um2
     - Spares placed after the registers move: the placement check passes (farthest cell 28.0 um). Two spare
       flops on leaves of 20 flops some way off gave 65.7 ps after the tree, 23 pins over 60 ps. Stopped in
       routing.
   * - r62
     - 635b32a
     - as r61
     - Spare flops off the tree builder, joined to their nearest leaf after it: the lane clusters' flops went to
       leaves about 50 um away (87.8 ps after the tree, 53.2 ps after routing; design review S2). Hold +7.4 ps,
       setup +13.6 ps. The bypass ECO ran (140 cells, 0 moved, 281 nets). The first bus-error runs took three
       clusters and 27 nets, then two clusters and 26 nets with the clusters taken nearest first (S3).
   * - r63
     - ee7a80d
     - as r61
     - Spare flops joined after the leaf buffers moved: 43.4 ps after routing, as release 1.2. The routed hold at
       FF was -4.4 ps on one shift path, and a 7 ps margin in the ECO stage added 152 hold buffers. The bypass
       ECO stopped: earlier repairs had put two delay cells on scan_en's port net, for scan_en's own hold
       paths, which sign-off never times, and its search for a copy of scan_en passes only buffers and
       inverters.
   * - r64
     - fe88137
     - as r61
     - The stage's 2 ps margin left hold at +5.9 ps, under the 6.2 ps goal, and the bypass ECO stopped as in r63.
   * - r65
     - 4d429c8
     - as r61
     - scan_en's own hold paths out of the flow's repair, and a 7 ps margin in the ECO stage: hold +7.1 ps after
       135 hold buffers, setup +10.1 ps, 62,389 cells with 765 spares aside, 43.4 ps of clock-pin slew. The
       bypass ECO added 140 cells, moved none and routed 281 nets again, and the bus-error stage used 11 spares
       of two clusters and routed 26 nets, with hold +79.1 ps at FF through the new output.
   * - r67
     - 3d918ae
     - as r61
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, with the final DEFs of the base and both
       changes equal to r66's: SIGNOFF PASS for cnc (28 checks) with placed instances 63,029 (62,264 without
       spares, goal 63,600), hold +7.3 ps at FF (goal 6.2), setup +19.8 ps, power 91.87 mW (goal 92.2) and
       SLVT 5.52% (8.2%). The floorplan check passes with 45 clusters, 765 spares, 0.80% of the cell area and
       every cell within 28.0 um of each type; core_clk skew is 53.5 / 39.5 ps at SS / FF. The bypass ECO added
       140 cells, moved none and routed 307 nets again (sign-off's figures), inside its release 1.1 goals.
