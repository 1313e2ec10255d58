r25: clock leaves at their flops
================================

r24 failed the clock-pin slew at TT on the gated leaves of the leakage filter's coefficient banks::

    fail slew/func/TT: 70.132 ps (at most 60), u_leak.g_bank[2].u_bank.coefficient[131]$_SDFF_PP0_/CLK; 138 of 16399 pins over

The worst leaf net, ``clknet_leaf_0__016934_``, was driven by a BUFx12 at (211.1, 44.4) um while its 40 flops
stood between y = 1.5 and 15.3 um, with 102 um of routed wire. The tree builder keeps its buffers out of the
regions, so each leaf of a region's flops is placed on the region's edge. The tree script then moved every such
leaf buffer into its flops' group, and the legalizer took it to the nearest row inside the region, the top row
of south_logic: 179 of the 623 clock buffers stood in the rows between y = 44.0 and 45.5 um. The same row held
the worst point of both supplies (VSS 19.3 mV at (188.1, 44.8) um, VDD 8.6 mV at (146.2, 44.6) um), while
elsewhere neither rail dropped more than 6 mV. r16 had passed with the same tree script; its database was not kept,
so how its leaves stood was not checked. The first check of the clock slew in the flow itself showed that
the flow's own figure after routing matched the sign-off's (69.2 against 70.1 ps) once the extracted wires were
read into the timer.

The tree script now moves each joined leaf buffer to the centre of its flops before legalization, and the flow
reports the clock-pin slew at TT after the tree and after routing. r25 is the whole ``make signoff`` from a clean
checkout of commit 0e373ad::

    SIGNOFF FAIL cnc (not signed off): 26 passed; failed: clocks; open: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults
            fail pending/slew/func/TT: nothing fails under the pending row cnc:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row cnc:clocks:slew/shift/TT: remove the row

The clocks check failed only on its two pending rows, which no longer fail and are now removed.

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - r25
   * - worst clock-pin slew at TT (sign-off)
     - 70.1 ps, 138 pins over 60
     - 36.0 ps
   * - static drop VDD / VSS (sign-off)
     - 1.235% / 2.75%
     - 0.94% / 1.11%
   * - setup, func, SS (sign-off)
     - +24.0 ps
     - +19.9 ps
   * - hold, func, FF (sign-off)
     - +4.4 ps
     - +6.2 ps
   * - core_clk skew SS / FF (own script)
     - 49.0 / 30.2 ps
     - 52.0 / 31.6 ps
   * - core_clk insertion SS / FF (own script)
     - 271.7 / 153.9 ps
     - 274.2 / 154.2 ps
   * - lane clock minus data, every bit, SS and FF (own script)
     - -42.1 to +3.6 ps
     - -34.1 to +7.3 ps
   * - placed instances (sign-off)
     - 66,285
     - 65,403
   * - SLVT share (own script)
     - 7.8%
     - 8.2%
   * - power at TT (sign-off)
     - 92.3 mW
     - 92.2 mW

Setup lost 4.1 ps: the leaves now stand among their flops, the trunk nets to them are longer, and the tree's
balance moved by a few ps (the sign-off's own skew figure went from 70.7 to 77.2 ps, which is not judged; the
project's own core_clk skew is 52.0 ps against 80). Hold gained 1.8 ps at FF, and the layout has 882 fewer
instances. Every own check of the target passed: floorplan, SLVT, core clock, lanes (every bit at SS and FF),
final equivalence, scan shift through 13 chains, four-state check on 925 residuals. The mutants and record checks
stay open as before.
