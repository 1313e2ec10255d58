r34: make signoff from a clean checkout, releases 1.0 and 1.1
=============================================================

``make signoff`` ran in a fresh clone of commit 8f8467f with an empty build folder, 60 minutes on 8 cores. It
rebuilt the 1.0 database, signed it off with signoff/cnc.toml, ran every own script on it, then applied the
bypass ECO to that database, built its views, signed it off with signoff/cnc_bypass.toml and ran every own
script on the ECO layout. Both final DEFs are byte for byte those of the runs r27 (1.0) and r33 (ECO).
The make target ended with no failed part::

    SIGNOFF PASS cnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN cnc_bypass (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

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
     - all passed
     - all passed
   * - every lane bit at SS and FF
     - all passed
     - all passed
   * - equivalence of the final netlist with its RTL
     - equal
     - equal (patched RTL)
   * - scan shift, 13 chains
     - pass
     - pass
   * - four-state check
     - 925 residuals, pass
     - 925 residuals, pass

ECO figures: cells added 140, cells moved 0, nets rerouted 307 (goals 200, 0, 400), setup +19.9 ps at SS,
hold +6.2 ps at FF, static drop 1.11%, power 92.2 mW. The one open item is the sign-off's equiv on the ECO
netlist (signoff/pending, runs/eco_bypass.rst). Because of it, ``signoff run signoff/cnc_bypass.toml
--release`` was not run: the release bars allow nothing open.
