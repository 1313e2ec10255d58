Hand-off views of r22: read-back
================================

The views were written by ``make handoff`` from a copy of the finished layout of r22 (which r24 rebuilt
identically), with the layout's own steps taken as built (``make -o finish BUILD=...``) and every session on 4 cores.
Each view was then read back the way a parent would read it, by the scripts that the target now runs after
writing: ``flow/readback_block.tcl`` (abstract and timing view in a parent, ``flow/readback_top.v``, one session a
corner), ``flow/readback_keepout.tcl`` (a macro of the parent in the keep-out) and ``flow/readback_timing.tcl``
(netlist, constraints and parasitics in a timer without the layout database, one session a mode and corner). The
whole target took 2 minutes. These views are of r22 and must be written and read again on the final layout.

What the read-back found
------------------------

The abstract hid the keep-out. The keep-out is held clear of the block's own router by an obstruction on every
layer, and the abstract writer passes those on as obstructions of the block. With ``-bloat_occupied_layers`` it
also blocked every layer over the whole die, M9 over the supply pins and the unused Pad layer included. The views
script now removes the keep-out's obstructions in its own session before writing, writes M1 to M7 and the implants
as the die less the keep-out, keeps the writer's M8 shapes (SRAM straps and via-stack pads), leaves M9 to the
supply pins, and marks the six clock pins USE CLOCK. Even so, a parent's placer takes a LEF macro's whole rectangle:
an SRAM of the kit placed in the keep-out was reported as overlapping the block. A second abstract,
``cnc_overlap.lef``, gives the outline on the OVERLAP layer, which the kit's technology LEF holds commented out.
With that layer enabled, the same SRAM 1 um from the block passed the placement check, and 1 um into the block it
was refused::

    [WARNING DPL-9520] Macro and fixed cell overlap check failed (1).
     u_cnc overlaps keepout_macro
    readback: 8.36 x 42.00 um macro at (37.296, 0.740) in the keep-out beside the block
    readback: keep-out taken by a macro of the parent

The flat SDC could not be read at FF. The writer names the first corner's library in every ``set_driving_cell``,
so the FF session stopped at ``STA-0115 set_driving_cell: no library is named asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``.
The library name is now taken out after writing. The register that stands for each clock's mean arrival is now
chosen after the parasitics are read, as at sign-off, where it had been chosen on unextracted wires.

The netlist of the hand-off was the flow's ``8_final_netlist.v``, which still holds 99,276 fill, decap and tap
instances. The finish step removes those cells by their Liberty views, which they do not have, so none is removed.
The views script now writes ``cnc.v`` without them (66,301 instances) and ``cnc_pg.v`` with supply pins and every
instance (165,577). The finish step itself is unchanged.

What was read
-------------

At each corner the parent linked the abstract and the timing view and found every check it looks for::

    readback: abstract 231.552 x 144.720 um, class BLOCK
    readback: obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 RVTN RVTP SLVTN SLVTP, M1 to M7 each 31469.5 um2 (die less the keep-out)
    readback: supply pin VDD, 27 shapes on M9
    readback: supply pin VSS, 26 shapes on M9
    readback: 295 signal pins, 72 north M5, 115 south M5, 35 east M4, 73 west M4
    readback: arcs of cnc_ss/cnc by kind: width 6, period 6, min clock tree path 6, max clock tree path 6, setup 283, hold 272, Reg Clk to Q 164
    readback: 259 data pins checked against their clocks, 6 clock pins with insertion delay
    readback: lane input max path through u_cnc/rx_data0[0], slack 227.1 ps
    readback: lane input min path through u_cnc/rx_data0[0], slack 299.5 ps

The lane pin was driven to the specification's window against ``rx_fclk0`` at the parent's port. The block's checks
at the pin were 72.9 ps of setup and 0.5 ps of hold at SS (zero transition), so both edges met with more than
220 ps to spare. A transmit input launched by a parent register with no clock tree missed hold by 31.6 ps at SS,
because the block's registers sit one insertion delay behind the pin. That is expected while the parent's tree is
not balanced to the block.

The netlist, SDC and SPEF gave, in every path group, mode and corner, the slack of the session that wrote the SDC
from the layout database. 44 drivers have no parasitics, all of them without loads (unused adder carries and the
buffer on ``htrans[0]``).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ps)
     - worst hold (ps)
   * - func, SS
     - +15.23
     - +21.61
   * - func, TT
     - +159.62
     - +12.51
   * - func, FF
     - +173.15
     - +5.55
   * - shift, SS
     - +480.53
     - +21.61
   * - shift, TT
     - +636.32
     - +12.51
   * - shift, FF
     - +718.40
     - +5.55

The flow's own report after routing gives the same +15.2 ps of setup at SS and +21.6 / +5.5 ps of hold at SS / FF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - before (views of r17)
     - now (views of r22)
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
----------

Each read-back was run once on a copy of the hand-off with one defect, and each stopped with a nonzero exit:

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

Not checked
-----------

The GDS and the DEF are copies of the layout's own files and were not read back. ``cnc_pg.v`` was linked once by
hand against the kit's LEFs (165,577 instances, no supply pin open), and no committed read-back covers it. The
timing views were read only by the layout tool that wrote them, and no other timer. The sign-off command was not
run on these views.
