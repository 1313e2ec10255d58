r24: whole sign-off from a clean checkout (baseline)
====================================================

``make signoff`` ran from a fresh clone of commit dff2acc, with build/ linked to an empty cache folder and the
sign-off command pinned to 8 cores. The layout came out identical to r22 (same placement, tree and routing), so
every figure equals r22's. Verdict::

    SIGNOFF OPEN cnc (not signed off): 26 passed; open: mutants, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

The three open checks, each on the pending list:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - clocks slew/func/TT and slew/shift/TT
     - 70.132 ps at ``u_leak.g_bank[2].u_bank.coefficient[131]$_SDFF_PP0_/CLK``, 138 of 16,399 pins over
     - 60 ps
   * - mutants all
     - 80% (24 of 30 caught, 1 set aside)
     - 85%
   * - record
     - no runs/signoff.csv
     - a record file

Passing figures worth keeping: setup +24.0 ps (func, SS), hold +4.4 ps (func, FF), power 92.3 mW at TT, static
drop 2.75% (19.3 mV, VSS), DRC 0 judged markers, LVS pass, coverage 98.1% lines and 97.1% branches, die
33,510.2 um2 (goal at most 33,510.3), 66,285 placed instances, residual rate 245.82 Msps.

The project's own checks, run by the same target, all passed: floorplan check on the final database, SLVT 7.8%
(5,149 of 66,285), core_clk skew 49.0 / 30.2 ps and insertion 271.7 / 153.9 ps at SS / FF, transmit and residual
port registers within -9.2 to +6.1 ps of the mean, lane insertion 129.5 to 134.4 ps at SS, clock minus data
-42.1 to +3.6 ps on every lane bit at SS and FF, final netlist equivalent to the RTL (scan_en = 0), 13 scan
chains shifted, four-state check on 925 residuals.
