# Read-back of the hand-off netlist, constraints and parasitics at one corner, as a parent's timer reads them

source flow/setup.tcl
if {[info exists ::env(LAYOUT_THREADS)]} { set_thread_count $::env(LAYOUT_THREADS) }
if {[llength $layout_corners] != 1} { error "readback: load exactly one corner (LAYOUT_CORNERS), not '$layout_corners'" }
set corner [lindex $layout_corners 0]
set mode $::env(SDC_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set failures {}

# Netlist, constraints and parasitics
# Nothing of the project's constraint files or the sign-off installation is loaded here, so the
# written file must stand on its own.
set sdc_file $handoff_dir/cnc_$mode.sdc
set sdc [open $sdc_file]
set sources [regexp -all -line {^\s*source\s} [read $sdc]]
close $sdc
if {$sources} { lappend failures "$sdc_file sources $sources other files" }
read_verilog $handoff_dir/cnc.v
link_design cnc
read_sdc $sdc_file
read_spef $handoff_dir/cnc_$corner.spef

# Parasitics on every net
# Drivers of nets without loads, such as unused adder carries, have no wire and so no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    lappend failures "no annotation counts in the report"
    set unannotated unknown
}
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {![llength $net]} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend loaded $name }
}
puts "readback: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
    lappend failures "[llength $loaded] loaded drivers without full parasitics, for one [lindex $loaded 0]"
}

# Constraint coverage
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
if {[string trim $unconstrained] ne ""} {
    puts [string trim $unconstrained]
    lappend failures "check_setup: [lindex [split [string trim $unconstrained] \n] 0]"
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts "readback: clocks $clocks"
if {$clocks ne [lsort {core_clk hclk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}]} { lappend failures "clocks are $clocks" }

# Worst slack by path group against the writing session's
# Both sides print two decimals, so any difference means a different analysis.
proc group_slack {group delay corner} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -path_group [list $group] -group_path_count 1]
    if {![llength $paths]} { return none }
    format %.2f [get_property [lindex $paths 0] slack]
}
set slack_file [open $handoff_dir/cnc_$mode.slack]
set compared 0
foreach line [split [read $slack_file] \n] {
    if {[llength $line] != 5 || [lindex $line 0] ne $mode || [lindex $line 1] ne $corner} continue
    lassign $line - - group flow_setup flow_hold
    set setup [group_slack $group max $corner]
    set hold [group_slack $group min $corner]
    puts "readback: $mode at $corner, group $group: setup $setup ps, hold $hold ps (writing session $flow_setup, $flow_hold)"
    if {$setup ne $flow_setup || $hold ne $flow_hold} {
        lappend failures "$group differs from the writing session:\
            setup $setup against $flow_setup, hold $hold against $flow_hold"
    }
    incr compared
}
close $slack_file
set groups [expr {[llength [all_clocks]] + 1}]
if {$compared != $groups} { lappend failures "$compared path groups compared, not $groups" }
puts [format "readback: %s at %s, worst setup %.2f ps, worst hold %.2f ps" \
    $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Port budgets as built: the worst slack of each interface's paths from or to its ports
foreach {interface side patterns} {
    transmit from {tx_pre_* tx_post_*}
    residual to {res_*}
    "bus inputs" from {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}
    "bus outputs" to {hrdata* hreadyout hresp}
    lanes from {rx_data* rx_frame*}
    resets from {core_rst_n rx_rst_n}
    "scan inputs" from {scan_in*}
    "scan outputs" to {scan_out*}
} {
    set ports [get_ports $patterns]
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1]
        lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts "readback: $mode at $corner, $interface ([llength $ports] ports): setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
}

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

foreach failure $failures { puts "FAIL  readback $mode $corner: $failure" }
if {[llength $failures]} { error "readback: [llength $failures] checks failed for $mode at $corner" }
puts "readback: $mode at $corner read back"
