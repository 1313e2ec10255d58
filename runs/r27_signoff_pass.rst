r27: SIGNOFF PASS from a clean checkout
=======================================

``make signoff`` ran from a fresh clone of commit 9998fe6, with build/ linked to an empty cache folder and the
sign-off command on 8 cores. It rebuilt everything from the RTL: synthesis, the layout stages, the ECO stage
(nothing to repair, so the routed database passed unchanged), finish, the GDS and the hand-off views with their
read-back, then ran the whole sign-off and the project's own checks. The layout is identical to r25's (same DEF).
The verdict::

    SIGNOFF PASS cnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The items that were open in r24 now pass::

    PASS  clocks       40 of 40 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (baseline)
     - r27
   * - setup, func, SS (sign-off)
     - +24.0 ps
     - +19.9 ps
   * - hold, func, FF (sign-off)
     - +4.4 ps
     - +6.2 ps
   * - clock-pin slew at TT (sign-off)
     - 70.1 ps
     - 36.0 ps
   * - static drop VDD / VSS (sign-off)
     - 1.235% / 2.75%
     - 0.94% / 1.11%
   * - mutants, all / control draw (sign-off)
     - 80% / 85%
     - 90% / 85%
   * - coverage, lines / branches (sign-off)
     - 98.1% / 97.1%
     - 98.1% / 97.1%
   * - bench simulation time (sign-off)
     - 2.7 s
     - 5.6 s
   * - power at TT (sign-off)
     - 92.3 mW
     - 92.2 mW
   * - placed instances (sign-off)
     - 66,285
     - 65,403

The project's own checks, run by the same target, all passed: floorplan check on the final database (utilization
54.7%), SLVT 8.2% (5,357 of 65,403), core_clk skew 52.0 / 31.6 ps and insertion 274.2 / 154.2 ps at SS / FF,
transmit and residual port registers from -12.6 to +9.9 ps of the mean, lane insertion 136.2 to 141.8 ps at SS and
83.1 to 86.3 ps at FF, clock minus data from -34.1 to +7.3 ps on every bit and both edges of every lane at SS and
FF (budget +/-120 ps), final netlist equivalent to the RTL with scan_en low, 13 scan chains shifted (16,285 flops),
and the four-state check on 925 residuals.

Setup margin went from +24.0 to +19.9 ps when the leaf buffers moved to their flops (r25); hold gained 1.8 ps at
FF. Three mutants of the all draw and three of the control draw still survive; doc/verification.rst gives the
bound that keeps each unreachable. The hand-off views of this layout were read back by ``make handoff`` inside this
run (runs/handoff_readback.rst).
