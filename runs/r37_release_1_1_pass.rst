r37: make signoff from a clean checkout, releases 1.0 and 1.1 both signed off
=============================================================================

``make signoff`` ran in a fresh clone of commit 26b44a1 with an empty build folder, 50 minutes on 8 cores. It
rebuilt the 1.0 database, signed it off with signoff/cnc.toml and ran every own script on it, then synthesized
the patched RTL, built the ECO's incremental netlist, applied the bypass ECO to the 1.0 database, built its views,
signed it off with signoff/cnc_bypass.toml and ran every own script on the ECO layout, and the proof of the
incremental netlist against the patched RTL. Both final DEFs are byte for byte those of r34 (and so of r27 and
r33). The make target ended with no failed part (exit 0)::

    SIGNOFF PASS cnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cnc_bypass: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's equivalence check, the item that stood open in r29 to r34, now reads::

    PASS  equiv        6 of 6 items passed, 160 s

.. list-table::
   :header-rows: 1

   * - own script
     - 1.0 layout
     - ECO layout
   * - floorplan and scan check
     - all passed
     - all passed
   * - SLVT share
     - 5,357 of 65,403 (8.2%)
     - 5,357 of 65,543 (8.2%)
   * - core_clk skew and insertion, SS and FF
     - 52.0 / 274.2 ps, 31.6 / 154.2 ps
     - 52.0 / 274.2 ps, 31.6 / 154.2 ps
   * - every lane bit at SS and FF
     - -34.1 to +7.3 ps, insertion at most 141.8 ps
     - -34.1 to +7.3 ps, insertion at most 141.8 ps
   * - equivalence of the final netlist with its RTL
     - equal
     - equal (patched RTL)
   * - equivalence of the incremental netlist with the patched RTL
     -
     - equal
   * - scan shift, 13 chains
     - pass
     - pass
   * - four-state check
     - 925 residuals, pass
     - 925 residuals, pass
   * - hand-off views read back (func at SS: setup, hold; at FF: hold)
     - +14.29, +16.93, +6.83 ps
     - +14.29, +16.93, +6.83 ps

ECO figures from the sign-off's report: cells added 140, removed 0, resized 0, moved 0, nets rerouted 307 (goals
200, 0 and 400); setup +19.9 ps (func, SS), hold +6.2 ps (func, FF); static drop 1.11%; power 92.2 mW at TT;
placed instances 65,543; synthesized cells 57,044 (the incremental netlist); coverage 98.1% of lines and 97.1% of
branches; mutants 90% and 85%; router violations 0.
