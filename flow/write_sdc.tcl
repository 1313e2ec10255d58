# Constraints of one mode written out flat, with the tree's mean arrivals as they stand

source flow/setup.tcl
if {[info exists ::env(LAYOUT_THREADS)]} { set_thread_count $::env(LAYOUT_THREADS) }
set mode $::env(SDC_MODE)
set handoff_dir $::env(HANDOFF_DIR)
load_stage 8_final

# Parasitics come before the constraints, so that the register that stands for each clock's mean
# arrival in the port delays is chosen on the extracted tree, as at sign-off.
source $platform_dir/setRC.tcl
foreach corner $layout_corners {
    read_spef -corner $corner $build_dir/8_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]

write_sdc -digits 4 $handoff_dir/cnc_$mode.sdc

# The writer names the first corner's library in every set_driving_cell, which a session at another
# corner cannot find. Without the name, the reader takes the cell from whatever library it loaded.
set sdc [open $handoff_dir/cnc_$mode.sdc]
set text [read $sdc]
close $sdc
set drivers [regexp -all -line {^set_driving_cell } $text]
set named [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
if {$named != $drivers} { error "write_sdc: $named of $drivers set_driving_cell lines had a library to take out" }
set sdc [open $handoff_dir/cnc_$mode.sdc w]
puts -nonewline $sdc $text
close $sdc
puts "write_sdc: wrote $handoff_dir/cnc_$mode.sdc, $drivers drivers without a library name"

# Worst slack by path group in this session, which the read-back of the written file must repeat
proc group_slack {group delay corner} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -path_group [list $group] -group_path_count 1]
    if {![llength $paths]} { return none }
    format %.2f [get_property [lindex $paths 0] slack]
}
set slack_file [open $handoff_dir/cnc_$mode.slack w]
foreach corner $layout_corners {
    foreach group [concat [lsort [lmap clock [all_clocks] { get_name $clock }]] {{path delay}}] {
        set setup [group_slack $group max $corner]
        set hold [group_slack $group min $corner]
        puts $slack_file [list $mode $corner $group $setup $hold]
        puts "write_sdc: $mode at $corner, group $group: setup $setup ps, hold $hold ps"
    }
}
close $slack_file
