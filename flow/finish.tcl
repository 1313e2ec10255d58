# Finish: fill, supplies and the final database

source flow/setup.tcl
load_stage 7_eco

set block [ord::get_db_block]

# Fill
# Decap cells first, then plain fillers for the gaps, each of the flavour whose implant they abut.
# Signals start on M2, so the decaps' M1 shapes meet no routed wire.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose

# Every site of every row is covered
set gaps 0
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set covered [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict incr covered [$box yMin] [$box getDX]
}
dict for {y spans} $rows {
    set width 0
    foreach span $spans { incr width [expr {[lindex $span 1] - [lindex $span 0]}] }
    set used [expr {[dict exists $covered $y] ? [dict get $covered $y] : 0}]
    if {$used != $width} { incr gaps }
}
set taps 0
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { incr taps }
}
puts "finish: [dict size $rows] row lines, $gaps not filled exactly, $taps taps"
if {$gaps} { error "finish: $gaps row lines are not filled exactly" }

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach supply {VDD VSS} { check_power_grid -net $supply }

save_stage 8_final

# Netlist without fill, decap and tap cells, for simulation, equivalence and the hand-off
set physical [get_lib_cells -quiet {*/FILLER* */DECAP* */TAPCELL*}]
write_verilog -remove_cells $physical $build_dir/8_final_netlist.v
