Area recovery (release 1.2)
===========================

Release 1.2 is the 1.1 design, RTL and function unchanged, on a layout that removes the hold buffers that 1.1
spends on the SRAM inputs and on the scan shift paths. This record starts from a clean build of the released
layout and keeps the decisive runs of the job.

Where the released layout's cells come from
-------------------------------------------

Run r37 is ``make signoff`` on a clean checkout of 26b44a1, whose release layout is the same DEF as 1.0's.
``scripts/layout_breakdown.py`` reads its synthesized netlist, its final netlist and the per-instance power table
of its sign-off run. An added cell is one that the synthesized netlist does not have, and is sorted by the name
its stage gave it. A hold buffer is then sorted by the pins it delays, found by walking forward through hold
buffers, buffers and inverters: an SRAM input, a scan input (SI) with no SRAM behind it, or anything else.

.. list-table:: Layout cells by cause, r37
   :header-rows: 1

   * - cause
     - cells
   * - synthesized logic cells (SRAMs aside)
     - 56,682
   * - synthesized cells removed or rebuilt by repair
     - -816
   * - added: hold buffers on SRAM inputs
     - 1,785
   * - added: hold buffers on shift paths
     - 2,322
   * - added: hold buffers on other paths
     - 339
   * - added: clock-tree buffers
     - 643
   * - added: setup repair, buffers
     - 2,953
   * - added: setup repair, gates rebuilt
     - 350
   * - added: setup repair, cloned registers
     - 5
   * - added: slew, load and fan-out repair
     - 851
   * - added: port buffers
     - 289
   * - placed instances
     - 65,403

.. list-table:: Power at TT with the testbench's workload, r37 (mW)
   :header-rows: 1

   * - group
     - power
   * - SRAMs (sign-off's macro figure, with the specification's 0.8 mW estimate each)
     - 58.02
   * - clock trees (buffers and clock gates), dynamic
     - 5.16
   * - registers, dynamic
     - 17.01
   * - hold buffers, dynamic
     - 0.45
   * - other logic, dynamic
     - 11.49
   * - leakage, LVT
     - 0.010
   * - leakage, RVT
     - 0.007
   * - leakage, SLVT
     - 0.055
   * - total
     - 92.21

The two causes that the specification's growth terms name are smaller than planned. The SRAM inputs carry 1,785
hold buffers (2.7 an input, against the plan's five) and the shift paths 2,322 (0.14 a flop, against 0.3), 4,107
together against the plan's 8,100. The largest single cause is setup repair, 2,953 buffers, and the power is
dominated by the SRAMs and the registers, so hold buffers are worth cells, not power.

Goals
-----

Written into ``signoff/cnc.toml`` as goals of the sign-off. The limits file is unchanged.

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - derivation
   * - placed instances
     - at most 62,322
     - 4,107 SRAM-input and shift-path hold buffers are fewer than the plan's 8,100, so the bound is 65,403 less
       three quarters of 4,107
   * - hold slack at FF (worst of every mode and corner)
     - at least +6.2 ps
     - release 1.1, r37
   * - power at TT
     - at most 92.2 mW
     - release 1.1, r37
   * - SLVT share
     - at most 8.2%
     - release 1.1, r37, by the project's own SLVT check

Plan
----

SRAM clock schedule
~~~~~~~~~~~~~~~~~~~

Each SRAM's clock pin has a buffer of its own, fed from the net that drives its read registers' leaf buffer. On
r37 that puts the SRAMs late, not balanced: their clock arrives 146 to 154 ps after the port at FF, against
122.6 to 151.0 ps for the core_clk registers, and 32.8 to 44.9 ps after the early arrival of the registers that
launch into them. The hold check at an SRAM input at FF is

    launch clock + clock-to-output + inverter >= SRAM clock + 8 ps uncertainty + 50 ps hold - pessimism removed

with a clock-to-output of 37 to 44 ps for SDFHx1 at FF and about 14 ps for the inverter behind QN. Removing the
hold buffers' delay from each of the 672 input paths of r37 leaves hold slacks of -48.1 ps at worst and -28.7 ps on
average at FF (+6.9 ps average at SS). An offset of 53 ps at FF would clear every input with 5 ps to spare, 40 ps
all but 137 of them.

The offset is bounded by the core_clk skew target. The own skew check counts the SRAM clock pins, and the
registers alone spread from 222.2 to 260.8 ps at SS. An SRAM may therefore arrive no earlier than 180.8 ps at SS,
and with 8 ps kept for the new tree's scatter no earlier than about 189 ps, which is 72 ps ahead of the earliest
SRAM of r37. Tree delays scale by about 1.8 from FF to SS, so this is about 40 ps at FF. The SRAM input setup
slack at SS does not bound it: on r37 it is 490 ps at worst, with the hold buffers in the path. The
specification's 55 ps for the SRAM inputs is the macro's 50 ps setup time with the 10% derate of its typical
view, not a slack.

The flow therefore moves each SRAM's clock buffer one level up its read registers' branch, to the net that drives
the leaf buffer's parent, which is one buffer stage (26 ps at FF, 48 to 60 ps at SS on r37) earlier, and measures
the result at the tree stage against both bounds before routing. Hold repair then pads only the inputs that the
offset leaves short. The SRAM read path (access, bank select, capture) gains the same offset as setup.

Scan order
~~~~~~~~~~

The chains are stitched after the first global placement, before the tree exists, so neighbours on a chain sit
on leaves of different arrival. A shift path between two flops of one leaf has about +20 ps of hold at FF with no
buffer (clock-to-output 37 to 44 ps, SI hold 6 to 8 ps, 8 ps uncertainty, and the common clock path removed). After
the tree is built the flow stitches every chain again: each clock's flops are grouped by leaf buffer, each group
is ordered by location, the groups are ordered along a path through their centres, and the core_clk sequence is
cut into eight equal chains as before. Chain membership by clock and edge, the lanes' falling-edge flops first,
the 13 chains and their lengths stay as released, and hold repair then pads only the leaf-to-leaf steps that are
still short.

Left as released
~~~~~~~~~~~~~~~~

Synthesis, the floorplan, the pins, the power grid, the lane trees and their capture branches, and the port
registers' placement are not changed. Setup repair's 2,953 buffers are the largest other cause. They follow from
the 1.0 GHz paths after placement and are left for now, since the two hold causes reach the goal on their own.

The bypass ECO (eco/bypass.tcl) finds every existing signal by register or port name, reads copies only through
buffers that do not reach a scan input, and puts its new flops on their reference register's chain after walking
past the shift path's hold buffers. It is run unchanged on the new routed database.
