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
