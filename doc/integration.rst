Clipping-noise canceller: integration notes
============================================

``cnc`` is delivered as one hard block on ASAP7. Its outline is 231.552 x 144.720 um, less a keep-out from (0, 0)
to (46.656, 43.740) um at the south-west corner that holds no cell, wire, via or pin and is left for the
converter's sampling-clock PLL. Signals use M2 to M7 and enter on M4 (west and east edges) or M5 (north and south
edges). The supplies use M8 and M9, and the block's VDD and VSS pins are its M9 straps. The floorplan and the clock
trees are described in the floorplan notes, and the ports and registers in the interface description.

Unless a figure names another run, it comes from the layout of run r25 (releases 1.0 and 1.1) and from the
hand-off views written from it, as read back in the run record "Hand-off views: read-back" under Views of r25.
Release 1.2 has a new layout of the same design with the same outline, pins, grid and lane trees (the run record
"Area recovery"). The committed flow builds the 1.2 layout, and its figures are given beside r25's, marked
release 1.2 (r41 layout). They cover the clock arrivals and the timing views' tree paths, the lanes, the port
budgets and the slack inside the block, the scan chains, and the supplies, drop and power. The timing figures come
from the layout of r41 and from the views that ``make handoff`` writes from it and reads back, taken the same way
as r25's.

Views
-----

``make handoff`` writes every view into ``build/handoff`` from the final database and then reads each one back.
Timing views come from one session a corner, because a session that holds several corners gives the fast view the
slow corner's clock-to-output delays.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``cnc.gds``
     - filled and merged layout, standard cells as instances of the platform's cells, the 16 SRAMs as an empty cell
       ``fakeram7_256x32`` whose layout the parent must supply
   * - ``cnc.lef``
     - abstract: every signal pin on its edge and layer, the M9 supply pins, obstructions on M1 to M7 and the
       implant layers over the die less the keep-out, and the real M8 shapes (SRAM straps and via-stack pads)
   * - ``cnc_overlap.lef``
     - the same abstract with the outline on an OVERLAP layer, for a parent that places into the keep-out
   * - ``cnc_ss.lib``, ``cnc_ff.lib``, ``cnc_tt.lib``
     - timing views, functional mode with ``scan_en`` low
   * - ``cnc.v``
     - scan-inserted netlist without supply pins, and without fill, decap and tap cells, which have no timing view
   * - ``cnc_pg.v``
     - scan-inserted netlist with VDD and VSS on every instance, physical cells included, for the parent's LVS
   * - ``cnc_ss.spef``, ``cnc_ff.spef``, ``cnc_tt.spef``
     - extracted parasitics (ASAP7 has one set of rules, so all three hold the same figures)
   * - ``cnc_func.sdc``, ``cnc_shift.sdc``
     - constraints of both modes, written flat after the tree, readable without any other file
   * - ``lane_report.txt``
     - insertion of each lane clock, and clock minus data at every capture flop, at SS and FF
   * - ``8_final.def``
     - final DEF, for a parent that places the block from DEF

The timing views are written from a copy of the constraints without ``set_driving_cell``. With the slow corner's
driver in the view, every input arc would carry its delay, and the parent would count it a second time behind its
own driver. The writer leaves out path exceptions given with ``-through`` or ``-to``, which include the bounds on
the clock-domain crossings. These lie inside the block, except for the 2.8 ns bound from ``hresetn`` into the
core's reset synchronizer, so the views check ``hresetn`` against core_clk as an ordinary input, which is tighter
than the block.

The flat SDC gives each port delay against a register near its clock's mean arrival (``-reference_pin``), which is
how the port budgets count from the mean. Its ``set_driving_cell`` lines name only the cell (``BUFx4_ASAP7_75t_R``),
so they read at any corner. The netlist, the SDC and the SPEF of one corner, read into a timer without the layout
database, give the same worst slack in every path group as the layout session at SS, TT and FF, in both modes.

Using the keep-out
~~~~~~~~~~~~~~~~~~

A LEF macro has a rectangular size, so a parent's placer takes the whole 231.552 x 144.720 um rectangle as the
block's footprint even though ``cnc.lef`` blocks no layer in the keep-out. A macro placed in the keep-out is then
reported as overlapping the block. ``cnc_overlap.lef`` also gives the outline on the OVERLAP layer, which the kit's
technology LEF holds commented out. A parent that enables that layer and reads this abstract can place into the
keep-out. In the read-back, an SRAM of the kit standing in for the PLL passed the placement check 1 um from the
block inside the keep-out with ``cnc_overlap.lef``, and was refused with ``cnc.lef`` when tried on the views of
r22. A parent that keeps the kit's technology file as shipped reads ``cnc.lef``, and ``cnc_overlap.lef`` only with
a warning on the unknown layer.

Clocks at the boundary
----------------------

The parent balances its core clock tree to the block's mean arrival, so that the DFE's transmit registers and the
uplink's residual registers meet the block's port registers, which lie within 12.6 ps of that mean at both corners
(11.8 ps in release 1.2). The figures below are late arrivals of the active edge at every register and SRAM clock
pin, with the constraints' 5% derate, from the extracted layouts of r25 and r41, one corner a session
(``make check-core-clock`` and ``make check-lanes``). The port budgets count from the register nearest each
clock's mean arrival, midway between its early and late arrival, and the hand-off SDC names that register.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers and SRAMs
     - mean (ps)
     - earliest to latest (ps)
     - timing view, min and max tree path (ps)
   * - core_clk
     - SS
     - 13,347
     - 239.3
     - 222.2 to 274.2
     - 182.7, 242.3
   * - core_clk
     - FF
     - 13,347
     - 136.6
     - 122.6 to 154.2
     - 107.1, 141.6
   * - core_clk
     - TT
     -
     -
     -
     - 134.8, 178.6
   * - core_clk, release 1.2 (r41 layout)
     - SS
     - 13,347
     - 246.5
     - 223.2 to 273.6
     - 184.2, 239.8
   * - core_clk, release 1.2 (r41 layout)
     - FF
     - 13,347
     - 140.2
     - 120.8 to 155.8
     - 106.9, 142.5
   * - core_clk, release 1.2 (r41 layout)
     - TT
     -
     -
     -
     - 136.4, 177.9
   * - hclk
     - SS
     - 660
     - 118.1
     - 114.9 to 120.7
     - 88.2, 100.1
   * - hclk
     - FF
     - 660
     - 67.5
     - 63.9 to 70.4
     - 53.8, 63.1
   * - hclk, release 1.2 (r41 layout)
     - SS
     - 660
     - 118.0
     - 114.8 to 120.6
     - 88.2, 100.1
   * - hclk, release 1.2 (r41 layout)
     - FF
     - 660
     - 67.5
     - 63.8 to 70.3
     - 53.9, 63.1
   * - rx_fclk0 to 3
     - SS
     - 602 each
     - 129.8 to 135.6
     - 56.8 to 141.8 (two branches)
     - 29.9 to 30.3, 107.1 to 109.4
   * - rx_fclk0 to 3
     - FF
     - 602 each
     - 78.4 to 81.7
     - 28.7 to 86.3 (two branches)
     - 18.4 to 18.8, 72.2 to 74.2
   * - rx_fclk0 to 3, release 1.2 (r41 layout)
     - SS
     - 602 each
     - 131.1 to 136.2
     - 57.6 to 142.3 (two branches)
     - 29.9 to 30.2, 107.6 to 110.0
   * - rx_fclk0 to 3, release 1.2 (r41 layout)
     - FF
     - 602 each
     - 79.1 to 82.2
     - 28.9 to 86.9 (two branches)
     - 18.5 to 18.7, 72.6 to 74.8

The timing view's tree paths are the delays from the clock pin to the registers at a 20 ps clock transition,
without the block's driving cell. A parent that times with the views gets the insertion from them, and one that
balances by hand uses the mean.

Each lane clock drives two branches from its pin. The capture branch is one buffer in front of the 34 capture flops
and reaches them 56.8 to 62.3 ps after the pin at SS (28.7 to 30.6 ps at FF). The FIFO branch is the lane's tree and
reaches the rest 131.9 to 141.8 ps after the pin at SS (79.1 to 86.3 ps at FF), against the 350 ps that the
specification allows. In release 1.2 (r41 layout) the capture branch takes 57.6 to 62.2 ps at SS (28.9 to 30.5 ps
at FF) and the FIFO branch 133.2 to 142.3 ps (79.7 to 86.9 ps at FF).

Receive lanes
-------------

The lanes take the west edge above the keep-out, lane 0 lowest, each in a band of its own. Each lane's forwarded
clock sits in the middle of its pins, with data bits 0 to 7 below it and bits 8 to 15 and the frame bit above. The
table at the end of these notes is generated from the final DEF by ``scripts/pin_table.py`` when ``make handoff``
runs, and gives the edge, layer, place and order of every receive, transmit and residual pin.

The capture flops are timed against the forwarded clock at the pin. The converter holds its data to the window of
the specification (valid 300 ps either side of each edge of ``rx_fclkN``), which the constraints give as input
delays of 1734.5 ps (max) and 300 ps (min) on both edges. Inside the block, the clock arrival at each capture flop
minus its data arrival stays within the +/-120 ps of the specification on every bit and both edges, and every lane
clock reaches its last register within the 350 ps that the specification allows:

.. list-table::
   :header-rows: 1

   * - lane
     - clock minus data at SS, every bit (ps)
     - clock minus data at FF, every bit (ps)
     - insertion at SS / FF (ps)
   * - 0
     - -28.7 to +5.9
     - -18.4 to -0.1
     - 136.2 / 83.1
   * - 1
     - -34.1 to +6.6
     - -21.1 to -1.0
     - 141.8 / 86.3
   * - 2
     - -25.5 to +5.9
     - -17.2 to -0.7
     - 138.9 / 84.9
   * - 3
     - -27.2 to +7.3
     - -18.1 to -0.5
     - 139.3 / 84.3
   * - 0, release 1.2 (r41 layout)
     - -51.1 to -7.5
     - -27.3 to -6.2
     - 137.6 / 84.0
   * - 1, release 1.2 (r41 layout)
     - -51.0 to -8.5
     - -28.5 to -8.3
     - 142.3 / 86.9
   * - 2, release 1.2 (r41 layout)
     - -50.7 to -5.8
     - -27.2 to -5.9
     - 139.0 / 84.8
   * - 3, release 1.2 (r41 layout)
     - -47.9 to -6.7
     - -26.8 to -6.8
     - 140.2 / 84.9

The timing views give each lane pin a setup and a hold check:

.. list-table::
   :header-rows: 1

   * - corner
     - setup at the pin, worst bit (ps)
     - hold at the pin, worst bit (ps)
     - release 1.2 (r41 layout), setup at the pin, worst bit (ps)
     - release 1.2 (r41 layout), hold at the pin, worst bit (ps)
   * - SS
     - 71.5
     - 24.7
     - 91.5
     - 7.9
   * - FF
     - 40.3
     - 12.0
     - 48.8
     - 5.3
   * - TT
     - 50.6
     - 14.6
     - 63.8
     - 2.9

Setup and hold are the timing views' checks against the forwarded clock's edge at the pin, at 20 ps transitions on
clock and data. Of the 300 ps either side, they leave at least 228.5 ps of setup and 275.3 ps of hold at SS
(208.5 ps and 292.1 ps in release 1.2), before the parent's own uncertainty. The full table per lane, bit and
edge is ``lane_report.txt`` in the hand-off, and ``make check-lanes`` writes the same table for the layout.

Port budgets as built
---------------------

Each budget is counted from the mean arrival of the port's clock, except on the lanes. The slack is the worst of
the interface's ports in the functional mode, from the hand-off netlist, constraints and parasitics of r25, and
for release 1.2 from those of the r41 layout.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget outside the block
     - setup slack SS / FF (ps)
     - hold slack SS / FF (ps)
     - release 1.2 (r41 layout), setup slack SS / FF (ps)
     - release 1.2 (r41 layout), hold slack SS / FF (ps)
   * - ``tx_pre_*``, ``tx_post_*`` (70)
     - core_clk
     - input delay 400 ps max, 0 min
     - 296.9 / 437.8
     - 39.6 / 13.0
     - 295.6 / 438.9
     - 42.5 / 16.6
   * - ``res_*`` (35)
     - core_clk
     - output delay 450 ps max, 0 min
     - 137.6 / 326.6
     - 173.9 / 78.4
     - 141.5 / 331.4
     - 185.1 / 81.8
   * - AHB inputs (53)
     - hclk
     - input delay 1.8 ns max, 0 min
     - 772.6 / 886.2
     - 49.1 / 14.4
     - 768.8 / 885.0
     - 49.3 / 14.5
   * - AHB outputs (34)
     - hclk
     - output delay 1.8 ns max, 0 min
     - 1848.5 / 1984.9
     - 146.8 / 61.2
     - 1848.7 / 1984.9
     - 151.4 / 63.0
   * - ``rx_data*``, ``rx_frame*`` (68)
     - rx_fclkN at the pin
     - input delay 1734.5 ps max, 300 ps min, both edges
     - 152.7 / 181.9
     - 264.7 / 279.7
     - 123.7 / 170.8
     - 283.8 / 286.5
   * - ``core_rst_n``, ``rx_rst_n``
     - none
     - 1 ns from the pin to the first synchronizer stage
     - 469.7 / 717.0
     - not checked
     - 506.7 / 738.3
     - not checked
   * - ``scan_in*`` (13)
     - chain's clock
     - input delay 20% of the period max, 0 min
     - 402.3 / 599.3
     - 35.0 / 11.5
     - 424.7 / 612.4
     - 66.7 / 24.6
   * - ``scan_out*`` (13)
     - chain's clock
     - output delay 20% of the period max, 0 min
     - 346.0 / 561.1
     - 192.8 / 85.5
     - 340.0 / 550.6
     - 138.9 / 64.4

The AHB inputs include ``hresetn``, whose worst setup is its 2.8 ns bound into the core's reset synchronizer. In
the shift mode (every clock at 10 ns) the functional ports keep their budgets, and the lane pins count from the
lane clock's mean arrival like every other port. The worst slack inside the block is +14.3 ps of setup at SS and
+6.8 ps of hold at FF, both in the core_clk domain. In release 1.2 they are +11.5 ps and +7.8 ps, again both in
core_clk.

The timing views describe the same ports as the parent sees them. Read into a parent whose clocks come from its own
ports without a tree, a transmit input launched by a parent register missed hold by 20.5 ps at SS and 43.9 ps at
FF (4.3 ps and 33.2 ps with the views of release 1.2), because the block's registers sit one insertion delay behind
the pin. A parent that balances its tree to the block's mean arrival does not see this.

Resets
------

The three reset ports are active low. ``core_rst_n`` and ``rx_rst_n`` may switch at any time, and ``hresetn`` may
fall at any time and is released by the fabric on an hclk edge. Each is synchronized into every domain that it
clears by two flops of that domain, so entry into reset and release are both synchronous there. The exception is
the slave's data-phase and response flops, which take ``hresetn`` itself so that a transfer in the first cycle
after the release is captured. From release 1.6 the slave's outputs follow ``hresetn`` through gates from the
moment it falls, and a flop that the fall leaves unsettled is reset again at the next edge. The minimum length of each reset, with every
clock running, is given under Resets and first transfers in the interface description. Each may be asserted alone,
with the other domains running:

.. list-table::
   :header-rows: 1

   * - port
     - clears
     - what the rest of the block does
   * - ``core_rst_n``
     - the core_clk domain, the write side of the four lane FIFOs, and the bus side of both handshakes
     - The bus keeps its registers and answers transfers, and sends the whole configuration again once the core
       leaves reset. ``res_valid`` stays low until the core is configured and aligned again. LOAD, BASE and POWER
       read zero.
   * - ``hresetn``
     - the hclk domain (registers to their reset values, sticky status to zero), ``configured`` and the core side
       of both handshakes
     - With ``configured`` low the aligner returns to DISCARD and ``res_valid`` stays low. The bus sends its
       configuration, now the reset values, once it leaves reset, and the histories start again when
       ``configured`` rises.
   * - ``rx_rst_n``
     - the four lane domains (capture and FIFO write side) and the read side of the four FIFOs
     - The aligner drops alignment and sets LANE_RESET, and ``res_valid`` stays low. The core aligns again at the
       next common frame after the release.

The behaviour in and after reset is given in full under Resets in the specification. In the constraints,
``core_rst_n`` and ``rx_rst_n`` are bounded to 1 ns from the pin to the first synchronizer stage, with no hold
check. The release of ``hresetn`` is timed as an ordinary bus input, since the fabric makes it on an hclk edge,
and its fall is not timed.

Scan
----

Scan flops replace the plain flops after the floorplan and are stitched by location after the first global
placement. From release 1.2 the chains are stitched again by clock leaf once the tree is built, with the same
lengths. Each chain stays inside one clock domain and one clock edge. Synchronizers and reset synchronizers stay
off the chains, and clock gates take ``scan_en`` on their test enable.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` relative to ``scan_in``
   * - 0 to 6
     - core_clk
     - 1,661
     - inverted
   * - 7
     - core_clk
     - 1,654
     - not inverted
   * - 8
     - hclk
     - 652
     - not inverted
   * - 9 to 12
     - rx_fclk0 to rx_fclk3
     - 588 (17 falling-edge, then 571 rising-edge flops)
     - not inverted

ASAP7's scan flops have only an inverted output, so whether a chain inverts depends on its length and on the
inverters that layout put between flops. The table is traced from the hand-off netlist of r25 by
``tests/scan/scan_chains.py``, and the hand-off netlist of r41 gives the same table. It changes with the layout.

To shift, the tester holds ``scan_en`` high for the whole shift mode and drives every clock port at 100 MHz. As
the shift constraints give it, the tester changes each ``scan_in`` within 2 ns (20% of the period) after the rising
edge of the chain's clock, and samples each ``scan_out`` in the last 2 ns before the next rising edge. The lane
chains start with their falling-edge flops, which take ``scan_in`` at the falling edge. A bit sent into a chain
leaves it after exactly as many edges of the head flop's clock as the chain has flops. In functional use
``scan_en`` is low, and the timing views are written that way.

Supplies, IR drop and power
---------------------------

VDD and VSS each have an M9 strap every 8.64 um, 0.8 um wide, over the whole block outside the keep-out. VSS lies
4.32 um from VDD. The abstract gives 27 VDD and 26 VSS straps as pins. M8 straps join the SRAMs' own grid to the
M9 straps and are no pins. The parent connects to the M9 straps from its own grid.

The block has one supply pair, so the same current flows in both rails. With the supplies entering at every M9
strap and the testbench's workload at TT, the figures of the sign-off's power and drop checks are:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static drop on VDD
     - 0.94%, 6.6 mV (limit 3%)
     - r25
   * - static drop on VSS
     - 1.11%, 7.8 mV (limit 3%)
     - r25
   * - power at TT
     - 92.2 mW, 132 mA in each rail at 0.70 V
     - r25
   * - of it in the 16 SRAMs
     - 58.0 mW
     - r25
   * - in sequential cells
     - 17.0 mW
     - r25
   * - in combinational cells
     - 12.0 mW
     - r25
   * - in the clock network
     - 5.2 mW
     - r25
   * - static drop on VDD, release 1.2
     - 1.00%, 7.0 mV
     - r41
   * - static drop on VSS, release 1.2
     - 0.92%, 6.4 mV
     - r41
   * - power at TT, release 1.2
     - 91.7 mW, 131 mA in each rail at 0.70 V
     - r41
   * - of it in the SRAMs / sequential / combinational / clock network, release 1.2
     - 58.0 / 17.0 / 11.5 / 5.2 mW
     - r41

By kind, 64.6 mW is internal, 12.7 mW switching and 2.1 mW leakage power (r41: 64.2, 12.6 and 2.1 mW). The remaining 12.8 mW is the 0.8 mW
taken for each SRAM, which the power check does not split by kind. The parent's own drop comes on top, so its
share of each rail must be budgeted at the parent. The worst point of each rail lies at a buffer of the core_clk
tree in an SRAM channel: VSS at (153.3, 45.4) um, at the south end of antenna 1's channel, and VDD at
(109.1, 74.8) um in antenna 0's channel. In r41 they are at (153.3, 45.4) um and (109.1, 87.2) um.

What rests on the SRAM model
----------------------------

The SRAM has a typical view only. The constraints derate it by 10% at both corners, and the power checks take
0.8 mW for each SRAM. The following are therefore estimates:

- the SRAM read path (access 218 ps typical, taken as 240 ps at SS) and every slack inside the block that passes
  through an SRAM;
- the SRAMs' power (58.0 of 92.2 mW), taken from the SRAM's Liberty and the 0.8 mW for each SRAM that
  the limits give, and through it the IR drop;
- hold into the SRAM inputs at FF.

No port arc of the timing views passes through an SRAM, since every port meets a register first. The clock
figures include the SRAM clock pins, whose arrivals depend on the SRAM model only through its pin capacitance.

.. include:: lane_pins.rst

1.10 GHz speed grade
--------------------

The 1.10 GHz grade clocks core_clk at 0.909 ns in the functional mode and every other clock as release 1.2 does.
It carries release 1.1's function with the bypass, in a layout of its own built by the same flow. Its outline,
keep-out, pins, pin order and supply grid are exactly release 1.2's, and so are its abstracts, so a parent places
either grade in the same site and the pin table above holds for both. The lane trees are built as in release 1.2,
with a root buffer and its leaves for the FIFO side and one buffer in front of the capture flops, which stands where
release 1.2 has it. The tree builder ran again on the grade's placement, though, and gave 13 to 16 leaves a lane
where release 1.2 has 14, so each lane's insertion differs from release 1.2's by up to 4.8 ps.

The figures below come from the layout of run r50 and from the views that ``make GRADE=1100mhz handoff`` writes
from it into ``build/grade_1100mhz/handoff`` and reads back, taken the same way as release 1.2's. The budgets
outside the block are those under Port budgets as built, except for the bounds of one core period. ``core_rst_n``
and ``rx_rst_n`` are bounded to 909 ps from the pin to the first synchronizer stage, and ``hresetn`` to 2.709 ns
into the core's reset synchronizer.

.. list-table:: Clock arrivals and tree paths of the 1.10 GHz grade, r50
   :header-rows: 1

   * - clock
     - corner
     - registers and SRAMs
     - mean (ps)
     - earliest to latest (ps)
     - timing view, min and max tree path (ps)
   * - core_clk
     - SS
     - 13,353
     - 242.2
     - 216.2 to 267.3
     - 177.7, 239.6
   * - core_clk
     - FF
     - 13,353
     - 138.5
     - 124.4 to 155.8
     - 108.3, 144.5
   * - core_clk
     - TT
     -
     -
     -
     - 133.4, 178.5
   * - hclk
     - SS
     - 668
     - 119.2
     - 116.7 to 121.4
     - 88.8, 100.0
   * - hclk
     - FF
     - 668
     - 68.5
     - 65.7 to 70.9
     - 55.0, 63.2
   * - rx_fclk0 to 3
     - SS
     - 602 each
     - 131.3 to 139.2
     - 57.0 to 146.2 (two branches)
     - 29.8 to 30.2, 106.9 to 114.5
   * - rx_fclk0 to 3
     - FF
     - 602 each
     - 79.0 to 86.2
     - 28.9 to 91.7 (two branches)
     - 18.4 to 18.7, 72.2 to 79.6

The bypass adds 6 registers to core_clk and 8 to hclk. The transmit and residual registers lie within 14.5 ps of
core_clk's mean arrival at both corners. The capture branch of each lane reaches its flops 57.0 to 61.3 ps after
the pin at SS (28.9 to 30.3 ps at FF), and the FIFO branch reaches the rest 132.6 to 146.2 ps after it (80.0 to
91.7 ps at FF).

.. list-table:: Receive lanes of the 1.10 GHz grade, r50
   :header-rows: 1

   * - lane
     - clock minus data at SS, every bit (ps)
     - clock minus data at FF, every bit (ps)
     - insertion at SS / FF (ps)
   * - 0
     - -44.2 to -0.9
     - -26.3 to -3.1
     - 137.5 / 83.7
   * - 1
     - -43.4 to -0.3
     - -25.9 to -3.1
     - 146.2 / 91.7
   * - 2
     - -38.7 to -0.4
     - -21.8 to -2.3
     - 141.1 / 88.7
   * - 3
     - -39.9 to -1.0
     - -23.0 to -2.7
     - 137.5 / 83.8

.. list-table:: Lane pin checks of the 1.10 GHz grade's timing views, r50
   :header-rows: 1

   * - corner
     - setup at the pin, worst bit (ps)
     - hold at the pin, worst bit (ps)
   * - SS
     - 78.2
     - 16.9
   * - FF
     - 46.4
     - 9.3
   * - TT
     - 57.2
     - 9.6

Of the 300 ps either side of the edge, the grade's lane pins leave at least 221.8 ps of setup and 283.1 ps of hold
at SS.

.. list-table:: Port budgets of the 1.10 GHz grade as built, functional mode, r50
   :header-rows: 1

   * - interface
     - setup slack SS / FF (ps)
     - hold slack SS / FF (ps)
   * - ``tx_pre_*``, ``tx_post_*`` (70)
     - 232.4 / 357.7
     - 53.7 / 14.5
   * - ``res_*`` (35)
     - 99.6 / 257.6
     - 159.8 / 74.5
   * - AHB inputs (53)
     - 652.1 / 781.7
     - 56.6 / 17.3
   * - AHB outputs (34)
     - 1830.7 / 1973.7
     - 141.4 / 60.5
   * - ``rx_data*``, ``rx_frame*`` (68)
     - 135.2 / 172.9
     - 274.9 / 283.1
   * - ``core_rst_n``, ``rx_rst_n``
     - 372.4 / 629.7
     - not checked
   * - ``scan_in*`` (13)
     - 356.5 / 542.6
     - 53.5 / 16.7
   * - ``scan_out*`` (13)
     - 238.7 / 453.6
     - 143.9 / 69.6

.. list-table:: Slack inside the block and in a parent without a tree, 1.10 GHz grade, r50
   :header-rows: 1

   * - figure
     - slack (ps)
   * - worst setup inside the block, SS (core_clk)
     - +9.4
   * - worst hold inside the block, FF (core_clk)
     - +8.2
   * - hold of a transmit input launched by a parent register, parent clocks without a tree, SS / FF / TT
     - -20.7 / -39.7 / -30.8

The grade's netlist, SDC and SPEF give the layout session's worst slack in every path group at SS, TT and FF in both
modes, as for release 1.2. These notes give no scan, drop or power figures for the grade.

Release 1.1
-----------

Release 1.1 adds BYPASS to ADAPT (interface description, Cancellation bypass) as an ECO on the 1.0 layout. Ports,
pin shapes, pin order, outline and every 1.0 cell's place are unchanged, so the 1.0 abstract and floorplan
still fit. ``make ECO=bypass handoff`` writes the 1.1 views in build/eco/handoff and reads each back as for 1.0;
their timing is the 1.0 timing within 0.1 ps at every corner (runs/eco_bypass.rst). Software written for 1.0
must write ADAPT bit 9 as zero, since 1.1 acts on it. In shift mode chains 1, 5 and 8 are longer (Scan in the
specification), so test patterns need the 1.1 netlist.

Derivative with 128x64 SRAMs
----------------------------

``cnc_ram128x64`` drops into the place of release 1.4's 1.00 GHz part. Its top module, ports, outline, pin
positions and order and M9 supply straps are release 1.4's (the sign-off command's frozen check and
``make DERIVATIVE=ram128x64 strap-check``), and its output ports give the same value as the bus-error
configuration's in every functional cycle of the bench's 20 runs (``make DERIVATIVE=ram128x64 compare``), so the
converter and DFE sides and the software see no change. ``make DERIVATIVE=ram128x64 handoff`` writes its views in
build/ram128x64/handoff and reads each back as for release 1.4. What differs for the SoC:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4 (r67)
     - derivative (r71)
   * - memories
     - 16 ``fakeram7_256x32``
     - 16 ``fakeram7_128x64``, each behind its own clock gate
   * - macro cells in the GDS
     - an empty cell ``fakeram7_256x32``, since the kit has no layout of it
     - an empty cell ``fakeram7_128x64``, likewise
   * - M8 obstructions in the abstract (straps over the SRAMs and the via stacks' pads)
     - 400 shapes, 7,392 um2
     - 261 shapes, 8,340 um2, the straps over the SRAMs following the new macros
   * - core_clk scan chains 0 to 7
     - 1,664 to 1,670 flops
     - 1,804 to 1,811 flops (the pairing registers and held words), so a shift is 141 cycles longer
   * - chains 8 to 12 (hclk and the lanes)
     - 660 and 588
     - 660 and 588
   * - SRAM accesses and macro clock edges a written sample, workload run
     - 1.98 and 8.30
     - 0.99 and 0.99

The lane figures of r71's final layout, as the lane report gives them: insertion at most 146.7 ps at SS and
89.6 ps at FF, and clock minus data on every capture flop from -42.3 to +4.3 ps at SS and from -25.8 to -0.5 ps
at FF, inside the +/-120 ps window. Test patterns need the derivative's netlist, since its chains differ.
