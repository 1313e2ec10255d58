# Read-back of the abstract with its outline: a macro of the parent placed in the keep-out

set platform_dir $::env(PLATFORM_DIR)
if {[info exists ::env(LAYOUT_THREADS)]} { set_thread_count $::env(LAYOUT_THREADS) }
set handoff_dir $::env(HANDOFF_DIR)
lassign $::env(HANDOFF_OUTLINE) die_width die_height keepout_width keepout_height
set failures {}

# Technology with the OVERLAP layer
# The kit's technology LEF has the layer commented out. A parent that places into the keep-out enables
# it, as this copy does.
set kit_tech [open $platform_dir/lef/asap7_tech_1x_201209.lef]
set tech [read $kit_tech]
close $kit_tech
set enabled "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP"
if {[regsub {#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP} $tech $enabled tech] != 1} {
    error "readback: the kit's technology LEF has no commented OVERLAP layer to enable"
}
file mkdir $handoff_dir/readback
set tech_copy [open $handoff_dir/readback/tech_overlap.lef w]
puts -nonewline $tech_copy $tech
close $tech_copy

# Parent
read_lef $handoff_dir/readback/tech_overlap.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $handoff_dir/cnc_overlap.lef
read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib*]] 0]
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $handoff_dir/cnc_ss.lib
read_verilog flow/readback_top.v
link_design cnc_readback_top
initialize_floorplan -die_area [list 0 0 [expr {$die_width + 20}] [expr {$die_height + 20}]] \
    -core_area [list 0 0 [expr {$die_width + 20}] [expr {$die_height + 20}]] -site asap7sc7p5t

# Placement
# The block sits at the origin, the stand-in in the north-east corner of the keep-out, 1 um from
# the block on both sides, and the parent's registers east of the block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc at {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
}
set cnc [$block findInst u_cnc]
set macro [$block findInst keepout_macro]
at $cnc 0 0
set macro_width [expr {double([[$macro getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$macro getMaster] getHeight]) / $dbu}]
set macro_x [expr {$keepout_width - $macro_width - 1}]
set macro_y [expr {$keepout_height - $macro_height - 1}]
if {$macro_x < 0 || $macro_y < 0} { error "readback: the stand-in does not fit into the keep-out" }
foreach name {tx_launch res_capture hrdata_capture} {
    set flop [$block findInst $name]
    $flop setLocation [expr {round(($die_width + 5) * $dbu)}] [expr {round(10 * $dbu)}]
    $flop setPlacementStatus PLACED
}

# A stand-in that reaches 1 um into the block must be refused, and one inside the keep-out taken.
at $macro [expr {$keepout_width - $macro_width + 1}] $macro_y
detailed_placement
if {![catch {check_placement -verbose}]} { lappend failures "a macro 1 um into the block passed the placement check" }
at $macro $macro_x $macro_y
if {[catch {check_placement -verbose} message]} {
    lappend failures "the macro inside the keep-out failed the placement check ($message)"
}
puts [format "readback: %.2f x %.2f um macro at (%.3f, %.3f) in the keep-out beside the block" \
    $macro_width $macro_height $macro_x $macro_y]

foreach failure $failures { puts "FAIL  readback keep-out: $failure" }
if {[llength $failures]} { error "readback: [llength $failures] checks failed for the keep-out" }
puts "readback: keep-out taken by a macro of the parent"
