Clipping-noise canceller: floorplan and clocking as built
=========================================================

The block is one flat level on ASAP7. Data enters from the north (transmit copies) and the west (receive lanes)
and leaves at the east (residual), so the SRAM histories sit against the north-east corner, the lanes and
decimators fill the west and the leakage filter the south. The scripts in ``flow/`` find every SRAM, pin and unit
by query, so the figures below follow from the netlist and change with it. Unless a figure names another run, it
is that of the final layout of r25.

Outline
-------

The die is sized from the synthesized cell area after the scan swap, plus the growth that layout adds, at 54%
utilization over the core less the keep-out.

.. list-table::
   :header-rows: 1

   * - term
     - figure
   * - standard cells, each flop counted at its scan twin's size (15,833 flops)
     - 9,926.7 um2
   * - growth: 3,400 SRAM hold buffers, 0.3 a flop for shift hold repair, 700 clock buffers, each at BUFx2 size
     - 8,850 cells, 645.2 um2
   * - 16 SRAMs
     - 5,617.9 um2
   * - placed area
     - 16,189.8 um2

With a core margin of 1.08 um on each side and a width ``W`` in um, the free core is ``(W - 2.16) (W / 1.6 - 2.16)`` less the keep-out
``(0.2 W - 1.08) (0.3 W / 1.6 - 1.08)``. Holding the placed area at 54% of it gives ``W`` = 228.54 um, which
rounds up to the 0.432 um site pair grid as 228.960 um. The height rounds up to the 2.16 um grid of the grid
straps as 144.720 um, so the aspect ratio is 1.582. The keep-out is 45.792 x 43.740 um (20% of the width and 30%
of the height, rounded up to the site and row grids). The free core is then 30,425 um2, the floorplan starts at
53.2%, and the final layout stands at 54.6% (cells, taps and SRAMs, without fill).

These figures are those of the first floorplans (r03 to r17). The outline frozen at RTL freeze is the one of the
layouts from r19 on, read from their DEF: a die of 231.552 x 144.720 um (33,510 um2, 1.6:1) with the keep-out from
(0, 0) to (46.656, 43.740) um. On it the final layout of r25 stands at 54.7% over the core less the keep-out.

SRAM block
----------

Each antenna's four SRAMs form a 2x2 group, post banks above pre banks. Bank 0 is mirrored, so both columns face
the channel between them with their pins. The sizes follow from the SRAM (8.36 x 42.0 um) and its halo
(0.864 x 0.54 um):

.. list-table::
   :header-rows: 1

   * - measure
     - figure
     - derivation
   * - channel between the columns
     - 14.536 um, 12.81 um of rows
     - 14.256 um asked for, rounded up to the site pair grid, less a halo on each side
   * - step between groups
     - 33.264 um
     - two banks, the channel and two halos (1.728 um gap)
   * - step between pre and post banks
     - 43.200 um
     - SRAM height plus two halos, rounded up to the 2.16 um grid (1.2 um gap)
   * - SRAM block
     - 131.048 x 85.200 um at (96.768, 45.360)
     - against the east core edge, under a 13.08 um strip for the transmit input registers

The channel needs about 280 um2 for each SRAM's 74 pin registers, five hold buffers on each of its 42 inputs and
the history control, which fills about a quarter of its rows and leaves room for the subtraction and for repair.
The first register behind every SRAM output stands within 5 um of the SRAM's pin edge (all 512 of them in r67's
final layout; the check's earlier figure of 1,024 counted each SRAM once an output as a reader of itself). These registers are held FIRM while the later stages legalize, since the tree and the hold
buffers crowding the channels had pushed single ones 5.7 um away. Each SRAM's clock pin has a buffer of its own
3 um into the channel, beyond that column of registers.

Regions
-------

Only registers keep their unit's name after flat synthesis, so each unit is the fan-in cone of its registers, and
each region is sized for its cone at 50%, which repair brings to about 55 to 60%.

.. list-table::
   :header-rows: 1

   * - region
     - box (um)
     - cells in the group, final
     - density after placement
     - density, after routing
   * - lane0 to lane3
     - x 1.1 to 22.7, bands of 24.9 um from y 44.0
     - 1,657 to 1,680 each
     - 59.1%
     - 60.6 to 60.9%
   * - west_logic (aligner, receive decimator)
     - x 22.7 to 58.5, y 44.0 to 143.6
     - 11,551
     - 56.8%
     - 58.6%
   * - noise_dec
     - x 64.8 to 98.5, y 45.4 to 143.6
     - 11,047
     - 56.9%
     - 60.3%
   * - ahb
     - x 46.7 to 74.7, y 1.1 to 44.0
     - 4,316
     - 57.7%
     - 58.3%
   * - south_logic (leakage filter, power meter)
     - x 104.8 to 230.5, y 1.1 to 44.8
     - 19,519
     - 56.9%
     - 58.2%

Over the whole west region (above the keep-out, west of the SRAMs) the density is 55.3% after placement and 57.8%
after routing, and over the southern strip 50.9% and 52.0%. No two regions overlap. The bus slave's region stops
at the bottom of the west region (y = 44.0 um), since a cell in the rows that two regions share breaks the fence
of the one whose group it is not in. The floorplan check judges the regions against 60% after
placement and only prints them later, since the tree and hold repair add two to four points.

Pins
----

Each lane has a band of 24.975 um on the west edge above the keep-out, lane 0 lowest, with its 18 pins at a pitch
of 0.576 um (9.8 um) in the middle of the band and the forwarded clock in the middle of the pins. ``rx_rst_n`` is
2 um below the top core edge. The core clock and reset sit at the middle of the north edge, ``tx_pre_*`` to the
west of them and ``tx_post_*`` to the east, over the SRAM block. The residual leaves the east edge below the SRAMs,
the AHB pins start 2 um east of the keep-out at a pitch of 0.384 um, and the scan pins take the south edge from 70%
of the width to 4 um short of the east core edge. West and east pins are on M4, north and south pins on M5. The
exact order of the lane and transmit pins is in the integration notes.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch
   * - M1, M2
     - followpin rails on every row
     - 0.018 um, 0.54 um (VDD and VSS alternate every 0.27 um row)
   * - M9
     - core straps and the block's supply pins, joined to the M2 rails by via stacks (cut pitch 0.114 um)
     - 0.8 um, 8.64 um for each net, VSS 4.32 um from VDD
   * - M5
     - over each SRAM, across its M4 supply bars
     - 0.12 um, 2.16 um
   * - M8
     - over each SRAM, joining its M5 straps to the core's M9 straps
     - 0.8 um, 4.32 um

The M9 pitch of 8.64 um is below the 12.81 um of rows in each channel, so every channel's rails meet at least one
strap of each net. Signals use M2 to M7 only. Each via stack from the rails to M9 is six cuts wide on every level,
V5 included, and its M5 to M7 pads stay under the DRC deck's 640 nm maximum width of M6 and M7.

M8 carries supply over the SRAMs only. In the standard-cell rows M8 runs in the same direction as the rails, so an
M8 strap of one net would cover the stacks that the rails of the other net need to reach M9, and it would sit in
parallel with M9, which is already fed along its whole length as the block's supply pins. The drop is made in the
M1 and M2 rails and the lower cuts between two stacks, which M8 cannot shorten. The measured drop (below) leaves
two thirds of the limit unused, so the core keeps M9 alone.

With the testbench's workload the static drop is 0.94% on VDD and 1.11% on VSS in r25, against the 3% limit. In
r22 and r24 it was 1.235% and 2.75%, with both worst points in the rows at y = 44.5 to 44.8 um, where 179 of the
clock tree's leaf buffers stood in one row along the top edge of the south_logic region (see Clock trees). Away
from that row the two supplies dropped alike, by 6 mV at most. With the buffers spread over their flops the worst
VSS point is at (153.3, 45.4) um and the worst VDD point at (109.1, 74.8) um. VSS keeps a slightly higher figure
because the core has 26 VSS straps against 27 of VDD: the pair pitch of 8.64 um fits 26.5 times into the core's
width, so the east edge's last 6.9 um has a VDD strap only.

Clock trees
-----------

core_clk has one tree from its north pin, a BUFx12 root and LVT buffers, built with a skew bound of 40 ps (the
builder's own figure, with its reserve for routing). Without the bound the builder spends skew on data paths, which
the port budgets do not allow. The SRAM clock pins are taken off before the tree and join it afterwards, each
through a BUFx4 of its own, 3 um from the pin. Tapping the leaf net directly left the SRAMs up to 75 ps behind the
flops' mean arrival.

SRAM clock schedule
~~~~~~~~~~~~~~~~~~~

We clock the SRAMs earlier than the registers that write them, so that their inputs need little hold padding. At
FF an SRAM input holds when

    launch clock + clock-to-output + inverter >= SRAM clock + 8 ps uncertainty + 50 ps hold - common path

SDFHx1's clock-to-output at FF is 37 to 44 ps and the inverter behind QN about 14 ps, so with the SRAM clocked
exactly with its launch registers an input has about +7 ps on average and -12 ps at worst, before any buffer. In
release 1.1 each SRAM's buffer was fed from the input net of its read registers' leaf buffer, which clocked the
SRAM 33 to 45 ps after its launch registers at FF (early launch against late capture). The inputs were then 28.7 ps
short on average and 48.1 ps at worst, and took 1,785 hold buffers. Clearing all of them with 5 ps to spare needs
the SRAM clock about 53 ps earlier at FF.

The offset is bounded by the skew target, not by setup. The own skew check counts the SRAM clock pins, and the
registers alone spread from 222.2 to 260.8 ps at SS in 1.1, so an SRAM may arrive no earlier than about 181 ps at
SS, 72 ps ahead of 1.1's earliest SRAM with 8 ps kept for scatter. Tree delays grow by about 1.8 from FF to SS, so
this is about 40 ps at FF. The SRAM input setup slack at SS was 490 ps at worst in 1.1 and is no bound. (The
specification's 55 ps of setup for these inputs is a planning figure, not a measured slack.)

The flow feeds each SRAM's buffer one level higher, from the input net of the buffer that drives the leaf buffer,
which is one buffer stage earlier. At the tree stage of r41 this clocks the SRAMs 1 ps before to 18 ps after their
launch registers at FF (mean 10 ps after), 28 ps earlier than 1.1. Placing the buffer at the SRAM's pin keeps the
SRAMs together. Other placements were measured at the tree stage and dropped. Beside the driving buffer, the
SRAMs whose driver stands far from the channel came up to 40 ps later than the rest. Halfway between, the SRAMs
spread as widely. A BUFx6f or BUFx12 at the pin clocked them 5 to 12 ps earlier still at FF but slowed the registers
that share the tapped net, through its longer wire, to a skew of 79 ps at SS. Two levels higher put the skew at
112 ps. The wire to the pin also slows the registers on the tapped net by 13 ps at SS (the latest register moves
from 284.6 to 297.7 ps), which the skew budget absorbs. The read access into the capture registers gains the
offset as setup. The bank select runs in the next cycle from those registers and gains nothing.

The SRAM tap wires are long, and the global routes' estimate makes them slower than they are. In the repaired
derivative's first layout (r82) eight macro clock gates hung on one upper net of the tree, up to 97 um from its
buffer, and after global routing the estimate clocked two of those SRAMs 35 to 40 ps later at FF than extraction
of the routed layout did. Hold repair on that estimate gave their inputs up to six hold cells each and left them 41 to 58 ps of hold
slack. The repaired layouts (``REPAIR=1``) therefore repair hold in the routing stage on placement estimates,
which were 15 ps late there, and the ECO stage finishes hold on extracted parasitics with its 7 ps margin. That
stage takes the lane clocks with 5 ps more hold uncertainty, since sign-off reads hold on the lanes' FIFO paths up
to 4.9 ps below the stage's own extraction, a gap that the global-route padding had hidden. The derivative's
SRAM-input hold cells fell from 1,172 to 869 and its placed instances from 68,038 to 67,280, and the other four
repaired configurations lost 249 to 317 instances each (run record Repair of the bus reset's first cycle and of
pairs in flight at a new alignment). The layouts of earlier releases keep the global-route estimate and the
constraints' lane uncertainty, so that they rebuild as released.

Each lane has two branches from its pin. After the tree is built, the 34 capture flops leave the lane tree and hang
on one BUFx6f that the clock pin drives directly, so that the clock reaches them about as fast as the data reaches
their D pins through the port buffer. The rest of the lane tree is the FIFO branch. The hclk tree is local to the bus slave, with
5.8 ps of spread at SS in r25.

The tree builder keeps its buffers out of the regions, whose groups they do not belong to, so every leaf buffer of
a region's flops is first placed on the region's edge. Every leaf buffer that drives clock pins of one region's
cells alone therefore joins that region's group and is moved to the centre of its flops before legalization.
Joining alone is not enough: the legalizer then takes the buffer to the nearest row inside the region, which for
the south_logic region was its top row. In r22 and r24, 179 leaf buffers stood in the rows between y = 44.0 and
45.5 um, with leaf wires of up to 100 um reaching 30 um down to the leakage filter's coefficient banks. That gave
70.1 ps of clock-pin slew at TT against the sign-off's 60 ps, and the worst drop of both supplies in that row.
With the buffers at their flops the worst clock-pin slew at TT is 43.4 ps after routing on the same placement.
The flow reports this slew after the tree and after routing (the files ``6_cts_clock_slew.txt`` and
``7_route_clock_slew.txt`` of the layout folder).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - SS
     - FF
   * - core_clk skew at the registers and SRAMs
     - 80 ps
     - 52.0 ps
     - 31.6 ps
   * - core_clk insertion
     - 350 ps
     - 274.2 ps
     - 154.2 ps
   * - transmit and residual registers from the mean arrival
     - 40 ps
     - -12.6 to +9.9 ps
     - -8.8 to +3.7 ps
   * - lane insertion (worst lane)
     - under 350 ps
     - 141.8 ps
     - 86.3 ps
   * - lane clock minus data at the capture flops (worst bit)
     - +/-120 ps
     - -34.1 to +7.3 ps
     - -21.1 to -0.1 ps

These are late arrivals with the 5% derate on the extracted final layout, one corner a session, as
``make check-core-clock`` and ``make check-lanes`` measure them. A clock gate's own clock pin is not counted as a
register, while the flops behind it are.

Scan
----

The 16,285 scan flops form 13 chains: chains 0 to 6 hold 1,661 core_clk flops each and chain 7 holds 1,654,
chain 8 the 652 hclk flops and chains 9 to 12 the 588 flops of one lane each, falling-edge flops first. They are
stitched by location after the first global placement, which serves the placed checks, and stitched again once
the clock tree stands. A shift path between two flops of one leaf has about +20 ps of hold at FF with no buffer
(clock-to-output 37 to 44 ps against an SI hold of 6 to 8 ps and 8 ps of uncertainty, the common clock path
removed), while neighbours on leaves of different arrival needed 2,322 hold buffers in release 1.1.

The tree stage groups each clock's flops by leaf net. The core_clk groups are taken west to east by their centres
and cut into the eight chains, so that a leaf can be split only at a cut. Within a chain the groups follow a snake
through their centres in bands 10 um tall, and each group's flops a snake in bands 2.16 um (eight rows) tall. The ports' buffers
stay at both ends of every chain, and buffers that served only the old order are removed. The scan check then
finds one run of each leaf and edge on every chain, and the eight core_clk chains within 8 flops of each other.

Spare cells
-----------

From release 1.4 the 1.00 GHz base carries spare cells, so that a late change can be made in metal alone on a
committed base. A metal-only change can add no cell, so the spares must hold every gate that a change is likely
to need, including the buffers and delay cells that would otherwise come from slew and hold repair. The speed
grade's base was released without spares and stays so, and a change to the grade needs a new base.

Each cluster holds the cells below, all RVT, whose inputs are tied through the cluster's own TIEHI and TIELO cells
and whose outputs are left open. Inputs of the NAND-like cells go to the high tie and all others to the low tie,
so that a NAND3 or an AOI can serve as a smaller gate with its spare inputs left on the tie.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - for
   * - NAND2x1, NOR2x1
     - 2 each
     - address and field decode, enables, the OR and AND of a widened condition
   * - NAND3x1, NOR3x1
     - 1 each
     - three-term decode, such as a 5-bit zero compare with a NOR2 and a NAND2
   * - AOI21x1, OAI21x1, AOI22x1
     - 1 each
     - a mux bit or a qualified set or clear in one cell
   * - XNOR2x1
     - 1
     - an equality compare bit
   * - INVx1
     - 2
     - polarity of any of the above
   * - BUFx2
     - 1
     - a long or loaded new net, since repair cannot add a buffer afterwards, or a short delay
       (about 15 ps at FF)
   * - HB4xp67
     - 1
     - hold delay on a new short path (about 40 ps at FF, light load, 20 ps input slew)
   * - SDFHx1 on core_clk
     - 1
     - a new register or a state bit, D tied low
   * - TIEHIx1, TIELOx1
     - 1 each
     - the ties

That is 17 cells and 1.94 um2 a cluster. The tree builder hung the lone spare flops on leaves some way off, whose
clock slew then passed the 60 ps allowed at TT, so they are kept off the tree while it is built. Once its leaf
buffers stand at the centres of their flops, each spare flop takes the clock net of its nearest core_clk flop
that has no clock gate above it, and it counts in the tree's skew and in the hold of its neighbours. They join
the scan chains like every other core_clk flop, with SE on scan_en. A register that a change builds from one is
then scan-tested like the rest, the chains keep their length and order when one is used, and an unused spare
still shifts, so the chain check and the shift simulation see it. The cost is a few flops more on each core_clk
chain (48 clusters give six a chain).

Clusters are placed by query after global placement, once the registers at the SRAM and lane pins have been
moved there (flow/spares.tcl). Distances are Manhattan between cell centres, since that is the least wire a
change can need. The standard cells are counted in bins of 2.16 um, with each port's pin counted as a cell,
because the port buffers are put at the pins later in the stage. Points on a 4.32 um grid outside the keep-out and at least 3 um from every SRAM are candidates, each
covering the bins within 26 um. The point that covers most uncovered cells is taken until every bin with cells is
covered, and then points whose bins the others cover as well are dropped. A bin leaves a cell up to 2 um farther
from the point than its centre, so every cell and pin is then measured from the points, and one beyond 27 um
gets the open point that reaches most such. The last 3 um of the 30 um allowed are for the cluster's own width
and for legalization. Five more clusters go to the
centres of the units where register changes land: the bus slave, the configuration and status transfers, the
lane aligner and the power meters. A cluster that falls in a region joins the region's group. Its cells are
placed side by side on two rows and legalized with the rest, then fixed, and every spare except the flop is
dont_touch from the start. The flops become dont_touch once they hang on the tree. Every spare and its tie
nets carry the prefix ``spare_`` (``spare_N_nand2_0``, ``spare_N_low``).

On the placed layout of release 1.2 (r58) the plan gives 43 clusters for the cover and 5 for the units, 816
cells and 93.1 um2. That is 0.87% of the 10,650 um2 of standard cells placed there, inside the 1% allowed, and
no cell is farther than 27.9 um from a spare of any type once the clusters are legalized. A first plan with the
bins alone, no pins and an HB1xp67 in each cluster left 33 cells beyond 30 um after placement, and a second
placed before the registers moved to the SRAM pins left 4 of them at up to 30.8 um (run record: Base with spare
cells). The stage reports and the SLVT check count the spares apart from the design's cells. Sign-off's placed
instances include them, which the base's goal allows for.

The floorplan and scan check judges the spares on every 1.00 GHz layout: the count of each type in every
cluster, the area share against 1%, every spare fixed and dont_touch, every unused spare tied within its cluster
(a spare counts as used once its output drives a net), and the 30 um cover of every standard cell by each type.
The layout picture marks the clusters.

Derivative with 128x64 SRAMs
----------------------------

The derivative ``cnc_ram128x64`` keeps release 1.4's outline, keep-out, pins, pin order and M9 straps, and its
regions west of the SRAMs and along the south edge. Only the SRAM block is derived again, for a macro of
16.72 x 21.6 um whose 138 signal pins all lie on one 21.6 um edge on M4 (the 256x32 has 75 along 42 um). This
section is the plan, as corrected by its review (design review, Derivative with 128x64 SRAMs). Figures measured
on a layout name their run.

Pin edge
~~~~~~~~

From the bottom of the edge up, the macro has ``rd_out`` (y 0.05 to 9.1 um), ``wd_in`` (9.8 to 18.9 um), the
address, ``we``, ``ce`` and, at 21.36 um, ``clk``, each on a 0.144 um pitch, that is every third M4 track. The
supply is 28 horizontal M4 bars of each net across the whole macro (the 256x32 has 55), so the SRAM grid (M5
across the bars, M8 over each macro, joined to the core's M9) carries over with the new cell name.

Every signal pin faces the logic that uses it, and the read pins of the pre and post macros face each other:

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - pin edge
     - read pins
   * - pre bank 0
     - R180
     - east
     - top
   * - pre bank 1
     - MX
     - west
     - top
   * - post bank 0
     - MY
     - east
     - bottom
   * - post bank 1
     - R0
     - west
     - bottom

In each antenna group the two bank-0 macros stand west of a channel and the two bank-1 macros east of it, the
pre macros below the post macros. The 128 read pins of an antenna's pre and post macros on each side then lie
within about 20.5 um of height around the row boundary, where the noise subtraction takes both. Write data and
address pins lie in the outer halves, toward the pairing registers, and each macro's clock pin at its outer
corner, where its clock gate stands.

A flipped macro's pins are 0.036 um above an M4 track mod 0.048 from its origin, against 0.012 upright, so the
flipped pre macros stand at odd multiples of 1.08 um, where the 0.27 um rows and the 0.048 um tracks meet
with the pins on track, and the upright post macros at multiples of 2.16 um.

Block
~~~~~

The block keeps release 1.4's place: the same south edge (45.36 um), so the bus slave's and the southern strip's
regions keep their height and the residual pins stay clear of the macros, and the same width (about 131 um from
x = 99.4 um in release 1.4), so the ``tx_pre`` and ``tx_post`` pins stay over it and the noise decimator's region
keeps its width. The narrower macro pairs leave the difference to the channels.

.. list-table::
   :header-rows: 1

   * - measure
     - figure
     - derivation
   * - channel between the columns
     - 30.80 um, 29.07 um of rows
     - half of release 1.4's 131.05 um less a group gap, less a macro, rounded down to the site pair grid, less
       a macro
   * - step between groups
     - 66.096 um
     - two macros, the channel and two halos (1.856 um gap)
   * - pre macro above its group's base
     - 1.08 um
     - the pin tracks of a flipped macro
   * - step from pre to post macro
     - 23.76 um from the group's base
     - 1.08 um, the macro and two halos, rounded up to the 2.16 um grid
   * - step between group rows
     - 45.36 um
     - the post macro's top, rounded up to the grid, with the next pre macro 1.08 um above it (two halos)
   * - SRAM block
     - 130.336 x 90.72 um at (99.792, 45.36)
     - against the east core edge, under a 7.56 um strip for the transmit input registers (13.08 um in release
       1.4), which holds their 70 flops in about a tenth of its rows

Each antenna group holds two histories, each with 128 read-data registers at the macro pins, a 64-bit held word,
32 pairing and 32 write-data registers, 18 address and enable registers and the source select, about 290 flops,
or about 354 where a copy of the pairing register and a delay register are needed, against 148 in the 256x32
part. With about 1.3 hold cells on each of the 4 x 73 inputs and 100 um2 for the control and subtraction, a group
needs about ``710 x 0.38 + 380 x 0.09 + 100 = 404`` um2. The channel's 29.07 um of rows over the group's 45.36 um
hold 1,318 um2, so the group fills about 31% of them, against a quarter in release 1.4, and the 128 read
registers on each side of a channel have about 9 um of rows next to their 20.5 um of pin edge.

Congestion to watch
~~~~~~~~~~~~~~~~~~~

Each channel faces 552 signal pins over 45.4 um of height, 12.2 pins per um against 3.5 in release 1.4's
channels, and 6.4 pins per um of one macro edge against 1.8. The pins take every third M4 track, and the
registers at the pins (within 5 um of the edge) take them onto M2 and M3, so the global-route congestion in the
first few microns from each pin edge on M2 to M4 is the figure to read at placement and global route, with the
layout picture. The noise of each group leaves its channel westward on M6 (M5 and M7 run north and south) over
the bank-0 macros toward the noise decimator, and the transmit data come down the channels from the strip.

Clocks
~~~~~~

Each macro's clock comes from its wrapper's clock gate. The tree stage takes the gates' clock inputs off the
tree before it is built, sizes each gate to an ICGx4 LVT, places it 3 um from its macro's clock pin and hangs it
on the register tree two levels above the macro's read registers' leaf, as release 1.4 does with its BUFx4, so
the SRAM clock schedule carries over with the gate's delay (about 58 ps at SS into the 25 fF clock pin) in place
of the buffer's (65 ps). Hold at the macro inputs is judged at FF as in release 1.4, on 73 inputs a macro.

As built
~~~~~~~~

In r71 the block stands at (99.792, 45.36) um, 130.336 x 90.72 um, as planned. Every SRAM output is read by a
flop within 5 um of its pin edge (1,024 registers). 13 of the global router's 80 congested gcells lie in the
block, 10 of them 1 to 3 tracks over capacity, all within 2.6 um of a bank-1 pin edge (x 144.8 and 210.3 um) near
the boundary between the two group rows, and detailed routing left no violation. The SRAM clock gates keep
core_clk's skew at 55.9 ps at SS and 42.5 ps at FF (release 1.4: 53.5 and 39.5) and its insertion at 263.8 ps at
SS, and the SRAM inputs took 1,004 hold cells on 1,168 inputs, 0.86 an input (release 1.4: 781 on 672, 1.16).
The spare plan has 50 clusters of 17 cells, the farthest cell 27.7 um from a spare of each type.

Power
~~~~~

Sign-off charges each macro its Liberty energy at its simulated activity plus the specification's 0.8 mW. In
release 1.4 that came to 58.0 mW for the sixteen macros, 3.6 mW each, of which 2.7 pJ a cycle is clock energy.
With the gates the derivative's macros see an edge in about 0.12 of the cycles, for about 1.2 mW each. In r71
sign-off gives the macros 20.09 mW of the part's 55.42 mW, 1.26 mW each, and a static drop of 1.08% (release 1.4:
0.98%). The drop did not fall with the macro current; its worst point was not analysed.
