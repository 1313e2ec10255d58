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
