Hand-off views: read-back
=========================

``make handoff`` writes every view from the final database and reads each one back the way a parent would read it:
``flow/readback_block.tcl`` links the abstract and the timing view in a parent (``flow/readback_top.v``, one session
a corner), ``flow/readback_keepout.tcl`` places a macro of the parent in the keep-out, and
``flow/readback_timing.tcl`` times the netlist, constraints and parasitics without the layout database (one session
a mode and corner). The views were first written and read back on the layout of r22, where the read-back found the
faults listed under Views of r22, and then on the layout of r25.

Views of r25
------------

``make finish handoff picture`` was run after r25 on the committed flow, whose layout scripts, constraints and
checks have not changed since the read-back went in (commit d7c1f67). The layout steps rebuilt the layout of r25
(commit 0e373ad). ``8_final.def``, the final netlist, the SS and FF parasitics and both clock tables are byte for
byte those of r25, the GDS differs only in its date stamps, and the ECO stage found nothing to repair
(``7_eco is 7_route``). ``make handoff`` then wrote and read back every view, each session on 4 threads, in under
2 minutes. No read-back failed.

What was read
~~~~~~~~~~~~~

At each corner the parent linked the abstract and the timing view. Among its lines the SS session printed these,
and the FF and TT sessions gave the same abstract and arc counts with their own slacks::

    readback: abstract 231.552 x 144.720 um, class BLOCK
    readback: obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 RVTN RVTP SLVTN SLVTP, M1 to M7 each 31469.5 um2 (die less the keep-out)
    readback: supply pin VDD, 27 shapes on M9
    readback: supply pin VSS, 26 shapes on M9
    readback: 295 signal pins, 72 north M5, 115 south M5, 35 east M4, 73 west M4
    readback: arcs of cnc_ss/cnc by kind: width 6, period 6, min clock tree path 6, max clock tree path 6, setup 283, hold 272, Reg Clk to Q 164
    readback: 259 data pins checked against their clocks, 6 clock pins with insertion delay
    readback: transmit input min path through u_cnc/tx_pre_data[0], slack -20.5 ps
    readback: lane input max path through u_cnc/rx_data0[0], slack 239.8 ps
    readback: lane input min path through u_cnc/rx_data0[0], slack 289.9 ps

The abstract reads as it did on r22's views. The lane pin was driven to the specification's window against
``rx_fclk0``. The block's checks at the pin are 60.2 ps of setup and 10.1 ps of hold at SS (zero transition), so
both edges meet with more than 230 ps to spare. The transmit input launched by a parent register without a clock
tree misses hold by 20.5 ps at SS, 35.6 ps at TT and 43.9 ps at FF, which is expected while the parent's tree is
not balanced to the block.

In the keep-out, the stand-in that reaches 1 um into the block was refused and the one 1 um from the block was
taken::

    [WARNING DPL-9520] Macro and fixed cell overlap check failed (1).
     u_cnc overlaps keepout_macro
    readback: 8.36 x 42.00 um macro at (37.296, 0.740) in the keep-out beside the block
    readback: keep-out taken by a macro of the parent

The netlist, SDC and SPEF gave the slack of the session that wrote the SDC from the layout database in all 42 path
groups (seven in each mode and corner). 49 drivers have no parasitics, none of them with loads. The layout's own
report after routing and ECO, on the routed parasitics before fill, gives the same worst slacks to within 0.2 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup, read-back and writing session (ps)
     - worst hold, read-back and writing session (ps)
     - layout after ECO, setup / hold (ps)
   * - func, SS
     - +14.29
     - +16.93
     - +14.4 / +16.9
   * - func, TT
     - +167.08
     - +12.14
     -
   * - func, FF
     - +178.60
     - +6.83
     - +178.7 / +6.8
   * - shift, SS
     - +469.73
     - +16.93
     -
   * - shift, TT
     - +631.64
     - +12.14
     -
   * - shift, FF
     - +716.97
     - +6.83
     -

As in r24, the sign-off's own timing gives other figures on the same layout, +19.9 ps of setup for func at SS and
+6.2 ps of hold at FF in r25. The views are checked against the layout session, not against the sign-off.

``cnc.v`` holds 65,419 instances (65,403 standard cells and the 16 SRAMs) and ``cnc_pg.v`` 164,305, the
difference being the 98,886 fill, decap and tap cells. The lane table, ``lane_report.txt``, passed on every lane
and is kept beside this record.

.. list-table::
   :header-rows: 1

   * - item
     - views of r22
     - views of r25
   * - worst setup, func, SS
     - +15.23 ps
     - +14.29 ps
   * - worst hold, func, FF
     - +5.55 ps
     - +6.83 ps
   * - lane pin at SS, setup / hold slack in the parent
     - 227.1 / 299.5 ps
     - 239.8 / 289.9 ps
   * - transmit hold from a parent register without a tree, SS
     - -31.6 ps
     - -20.5 ps
   * - drivers without parasitics, none loaded
     - 44
     - 49
   * - ``cnc.v`` instances
     - 66,301
     - 65,419
   * - ``cnc_pg.v`` instances
     - 165,577
     - 164,305

Not checked on r25
~~~~~~~~~~~~~~~~~~

The bad inputs of r22 were not run again on these views, since the read-back scripts are unchanged. The GDS and the
DEF are copies of the layout's own files and were not read back. ``cnc_pg.v`` was counted but not linked, and no
timer other than the layout tool read the timing views. The sign-off command was not run on the views.

Views of r22
------------

The views were written from a copy of the finished layout of r22 (which r24 rebuilt identically), with the layout's
own steps taken as built, every session on 4 cores. The whole target took 2 minutes.

What the read-back found
~~~~~~~~~~~~~~~~~~~~~~~~

The abstract hid the keep-out. The keep-out is held clear of the block's own router by an obstruction on every
layer, and the abstract writer passed those on. With ``-bloat_occupied_layers`` it also blocked every layer over
the whole die, M9 over the supply pins and the unused Pad layer included. The views script now removes the
keep-out's obstructions before writing, writes M1 to M7 and the implants as the die less the keep-out, keeps the
writer's M8 shapes, leaves M9 to the supply pins, and marks the six clock pins USE CLOCK. A parent's placer still
takes a LEF macro's whole rectangle, so an SRAM of the kit placed in the keep-out was reported as overlapping the
block. ``cnc_overlap.lef`` adds the outline on the OVERLAP layer, with which the same SRAM passed 1 um from the
block and was refused 1 um into it.

The flat SDC could not be read at FF, because the writer named the first corner's library in every
``set_driving_cell`` (``STA-0115 set_driving_cell: no library is named asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``). The
library name is now taken out after writing, and the register that stands for each clock's mean arrival is chosen
after the parasitics are read.

The hand-off netlist was the flow's ``8_final_netlist.v``, with 99,276 fill, decap and tap instances that the finish
step fails to remove, since it removes cells by their Liberty views and these cells have none. The views script now
writes ``cnc.v`` without them and ``cnc_pg.v`` with supply pins and every instance. The finish step is unchanged.

The netlist, SDC and SPEF gave the writing session's slack in every path group, mode and corner, the worst being
+15.23 ps of setup (func, SS) and +5.55 ps of hold (FF). A transmit input launched by a parent register with no
clock tree missed hold by 31.6 ps at SS.

.. list-table::
   :header-rows: 1

   * - item
     - before (views of r17)
     - after (views of r22)
   * - keep-out in the abstract
     - blocked on every layer
     - open on every layer, outline also on OVERLAP
   * - M9 in the abstract
     - blocked over the whole die, pins inside
     - supply pins only
   * - flat SDC at FF
     - stops at ``set_driving_cell`` (SS library)
     - reads at SS, TT and FF
   * - netlist without supply pins
     - the flow's, fill, decap and tap cells included
     - 66,301 instances, none of them
   * - netlist with supply pins, TT views
     - none
     - ``cnc_pg.v``, ``cnc_tt.lib``, ``cnc_tt.spef``
   * - read-back
     - none
     - 3 block, 1 keep-out and 6 timing sessions

Bad inputs
~~~~~~~~~~

Each read-back was run once on a copy of r22's hand-off with one defect, and each stopped with a nonzero exit:

.. list-table::
   :header-rows: 1

   * - defect
     - read-back
     - message
   * - M3 blocked over the whole die
     - block
     - ``obstruction on M3 reaches into the keep-out``
   * - the abstract of r17
     - block
     - ``outline 228.960 x 144.720 um, not 231.552 x 144.720``
   * - ``setup_falling`` of ``rx_data1[4]`` made rising
     - block
     - ``rx_data1[4] has no setup check on the fall edge of rx_fclk1``
   * - Liberty cut off
     - block
     - ``STA-0164 ... syntax error: a string has no end``
   * - plain abstract in place of the one with the outline
     - keep-out
     - ``the macro inside the keep-out failed the placement check``
   * - one lane input delay 100 ps later
     - timing
     - ``rx_fclk2 differs from the writing session: setup 58.61 against 139.11``
   * - the constraint files in place of the flat SDC
     - timing
     - ``cnc_func.sdc sources 6 other files``, and every group's slack differs
   * - one loaded net taken out of the SPEF
     - timing
     - ``1 loaded drivers without full parasitics``
   * - SPEF cut off
     - timing
     - ``STA-1670 ... syntax error at the end of the file``

The lane table and the pin table were checked the same way. ``scripts/clock_check.py --lanes`` exited 1 with a
data arrival moved by 200 ps (``MISS`` on that row), with one capture flop's data line taken out (``missing``) and
with the FF table absent. ``scripts/pin_table.py`` exited 1 with a residual pin renamed (``Residual: 34 pins, not
35``) and with a transmit pin moved to the east edge.

On r22 too, the GDS and the DEF were not read back, ``cnc_pg.v`` was linked once by hand against the kit's LEFs
(165,577 instances, no supply pin open) with no committed read-back covering it, and the sign-off command was not
run on the views.
