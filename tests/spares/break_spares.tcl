# Deliberate faults for the spare items of the floorplan check: one spare input leaves its tie for a
# signal net, one spare loses dont_touch, and one cluster's XNOR2 moves 40 um away.
# Run as: BUILD_DIR=... PLATFORM_DIR=... FAULT_IN=placed.odb FAULT_OUT=broken.odb <layout tool> tests/spares/break_spares.tcl

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set nand [$block findInst spare_0_nand2_0]
set signal [[[$block findBTerm scan_en] getNet] getName]
$nand setDoNotTouch 0
[[$nand findITerm A] getNet] setDoNotTouch 0
[$nand findITerm A] disconnect
[$nand findITerm A] connect [$block findNet $signal]

set xnor [$block findInst spare_1_xnor2_0]
$xnor setDoNotTouch 0
lassign [$xnor getLocation] x y
set x [expr {$x > 100 * $dbu ? $x - 40 * $dbu : $x + 40 * $dbu}]
$xnor setPlacementStatus PLACED
$xnor setLocation $x $y

write_db $::env(FAULT_OUT)
puts "break_spares: spare_0_nand2_0/A on $signal, spare_1_xnor2_0 moved 40 um and no longer dont_touch"
