ECO record: bus ERROR for unmapped and read-only accesses (release 1.4)
======================================================================

From release 1.4 a read or write of an unmapped word and a write to a read-only register get the two-cycle ERROR
response and have no effect (interface description, Bus transfers). The change goes in with metal only, on the
spare cells of the release 1.4 base, on top of the bypass ECO. The RTL, model and testbench change is
``eco/bus_error.patch``, which make applies after ``eco/bypass.patch`` to copies under
``build/eco_bus_error/src``. The layout change is the scripted stage ``eco/bus_error.tcl`` on the bypass ECO's
final database, fill included. ``make ECO=bus_error finish`` builds it in ``build/eco_bus_error``, and
``signoff/cnc_bus_error.toml`` signs it off against the bypass ECO's final DEF.

Estimate
--------

The estimate was made before the first ECO run, from the patched RTL and the r59 trial base.

In the RTL the change widens one address-phase condition of the slave, ``unsupported``, which already selects the
ERROR response and blocks every effect of the transfer. Synthesis of the released RTL builds that condition as one
OR5 gate of the five port bits (``hsize[1]`` through an inverter), whose output feeds the accept, response and
read-start logic. The patch ORs the new terms into that gate's output, so every effect follows without another
change. The patched RTL's own synthesis differs from the release's only in the slave's logic. Its incremental
netlist, against which the layout is proved, takes the cones of the slave's 156 registers from the patched
synthesis (761 gates copied, 786 swept). That netlist serves the proof and says nothing of the layout's gate count.

On the spare types the new terms take 11 gates.

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - function
   * - n1
     - NOR3x1
     - ``haddr[11:9]`` all zero
   * - n2
     - NOR2x1
     - ``haddr[8:7]`` all zero
   * - same
     - XNOR2x1
     - ``haddr[6] == haddr[5]``
   * - index
     - NOR2x1
     - ``haddr[3:2]`` zero
   * - hole
     - NOR3x1
     - ``haddr[4]`` low, ``haddr[6] != haddr[5]`` and ``haddr[3:2]`` nonzero, so 0x024 to 0x02C or 0x044 to 0x04C
   * - write
     - NAND2x1
     - not (``hwrite`` and ``haddr[6]``)
   * - low
     - NOR2x1
     - ``haddr[5:4]`` zero
   * - kept
     - NOR2x1
     - neither the old condition nor a hole
   * - ok_n
     - OAI21x1
     - not (``haddr[11:9]`` zero and no read-only write)
   * - ok
     - INVx1
     - ``haddr[11:9]`` zero and no read-only write
   * - out
     - NAND3x1
     - the new condition, driving the old condition's three loads

That takes two clusters (four NOR2, two NOR3), and the script picks, for each gate, the nearest unused spare of
its type to the centre of the port buffers of ``haddr[11:2]`` and ``hwrite``, which stand on the south edge
beside the keep-out. The plan's bus-slave cluster and the cover clusters of the bus region lie within about
20 um of them.

The goals follow from this: no cell added, removed, resized or moved, 11 spares used (the floorplan check), and at
most 27 nets routed again. Those are the 11 new outputs, the patch point, the nets of the ten address taps and
``hwrite``, and at most four tie nets of the two clusters.

Every new path from ``haddr`` and ``hwrite`` passes at least two spare gates before it joins the old condition's
loads, and the old paths through the OR5 gain two gates. The r59 trial read hold at FF through the new output at
+82.3 ps and setup at SS at +785.8 ps, so no delay cell is needed, and the HB4xp67 spares stay unused.

Routing
-------

The router moves neighbouring wires to make way, so only the changed nets may be routed while every other net
keeps its wiring. The stage writes the patched design as DEF, and a session of its own (``eco/route_held.tcl``)
reads it, turns every other net's wire into special wire shape by shape, and routes the changed nets. Their
wiring is then written into the stage's database with the wire encoder. The r59 trial routed the 26 changed
nets in 25 s with no violation, and its DEF differed from the base's in exactly those 26 nets, with every
component and special net unchanged.

Testbench
---------

The patch changes the model and the testbench's bus checker to the release 1.4 rule, which changes the existing
``bus`` run's expectation for read-only and unmapped words, and adds two runs. ``bus_error`` covers the 28 listed
unmapped words (among them 0x0A0, 0x800 to 0x840 and 0xFFC) and six more from the seed, and the 12 read-only
words, each by read and by write. It checks the two-cycle shape cycle by cycle with ``hrdata`` zero, reads back
every RW register and STATUS after the refused writes, watches STATUS.BUSY after each refused write (with a
write that must show BUSY every eight, so that the check can see it), and runs transfers right after an ERROR:
back to back, after IDLE and BUSY, after a second ERROR, with NONSEQ shown only in the second ERROR cycle, and
with the next transfer cancelled there. Writes to STATUS keep their OKAY and clear bits, also right after an
ERROR. ``bus_error_resets`` puts refused and mapped transfers inside and in the first cycle after five hresetn,
two core_rst_n and two rx_rst_n resets. Both run at a second seed too.

.. list-table::
   :header-rows: 1

   * - sources
     - bus_error, seeds 1 and 5
     - bus_error_resets, seeds 1 and 3
   * - patched RTL
     - pass, pass
     - pass, pass
   * - unpatched RTL (the bad input)
     - fail, fail (0x840 write answered OKAY)
     - fail, fail (0x0A0 read answered OKAY)
   * - 11 hand-made mutants of the decode (a class, a group or the write qualifier dropped, compares off by
       one, hready left out of the request)
     - all caught by both
     - all caught but one: seed 1 misses a dropped haddr[11] term, which seed 3 catches

The twelve released runs and the three bypass runs pass with the patched testbench on the patched RTL. Sign-off's
lock, design, bench, coverage and mutant checks on the patched sources (``make ECO=bus_error bench``) passed:
20 bench runs, lines 97.8% and branches 96.8% by the design's own bench, mutants 2 of 2 items. Not checked by the
bench: a refused transfer that first sees ``hready`` low, an ERROR cut short by a reset, a refused write while a
configuration transfer is in flight, SEQ bursts into unmapped words, and the core's configuration other than
through BUSY and the residuals. (For release 1.5 the first four got tests at commit ace5428, with the RTL
unchanged: the verification notes, Release 1.4: ERROR for stray bus accesses.) The patched design answers a refused transfer in the first cycle after hresetn
at once, where a mapped one waits two cycles, as the wrong-size case always did. The interface description does
not say which is right, and the bench requires the refused one to be answered as a wrong size is.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - r59 trial
     - 0b042d2
     - On the first spare base: 11 spares of clusters 18 and 3, 26 nets routed again in 25 s, DEF otherwise
       equal to the base's; hold at FF +82.3 ps through the new output
   * - r62
     - 0b042d2, ee7a80d
     - On the bypass ECO of r62: three clusters (17, 3, 36), 27 nets, the goal's bound exactly; then, with
       clusters taken nearest first, two clusters and 26 nets
   * - r65
     - 4d429c8
     - 26 nets; the DEF differs from the bypass ECO's final DEF in exactly those nets, with every component
       and special net equal; hold at FF +79.1 ps, setup at SS +808.6 ps through the new output
   * - r66
     - 78cca81
     - spare_17 (8 gates) and spare_3 (3 gates), 26 nets; hold at FF +76.5 ps and setup at SS +775.6 ps through
       the new output; the ECO stage found nothing to repair at the 6.2 ps margin. The floorplan check passes
       with 11 spares used, the equivalence check proves the final netlist equal to the patched RTL, and the
       shift simulation passes through 13 chains. Sign-off's placement, structure and frozen checks pass.
   * - r67
     - 3d918ae
     - In ``make signoff`` from a clean checkout, its final DEF equal to r66's: SIGNOFF PASS for cnc_bus_error
       (29 checks). Sign-off reads 0 cells added, removed, resized or moved and 26 nets routed again, with ports,
       pins, pin order, outline, base layers and V7 to M9 unchanged; hold +7.3 ps at FF, setup +19.8 ps, 91.89
       mW, mutants 90% / 85%, lines 98.1% and branches 97.1%. Its own scripts pass (floorplan with 11 spares
       used, SLVT, clocks, lanes, equivalence of the final and the incremental netlist with the patched RTL,
       shift, four-state), and the hand-off writes and reads back its views with the same 12 changed masks.

Masks
-----

``scripts/mask_diff.py`` compared r66's GDS with the bypass ECO's (2.5 minutes with 4 threads): 12 of 33 layers
differ, M2 to M7 and V1 to V6. Every front-end layer, M1, V7, M8, V8 and M9 are unchanged, so the change needs new
masks for those twelve only. The hand-off of ``make ECO=bus_error handoff`` writes the same list
(``changed_masks.txt``) and fails if V7, M8, V8 or M9 differs.
