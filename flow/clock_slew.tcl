# Clock-pin slew at TT, the corner at which sign-off judges it

source flow/setup.tcl
set stage $::env(CLOCK_SLEW_STAGE)
set limit_ps 60.0
load_stage $stage
read_constraints
set_propagated_clock [all_clocks]

# Parasitics
# After routing the wires are extracted. Before it, clock nets are estimated on M5, as the tree builder sees them.
if {[string match 7_* $stage] || [string match 8_* $stage]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/${stage}_tt.spef
    read_spef $build_dir/${stage}_tt.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Register and SRAM clock pins
set slews {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "clock_slew: no slew at [get_full_name $pin]" }
    lappend slews [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
}
if {[llength $slews] < 1000} { error "clock_slew: only [llength $slews] clock pins found" }
set slews [lsort -real -decreasing -index 0 $slews]

set over {}
foreach entry $slews { if {[lindex $entry 0] > $limit_ps} { lappend over $entry } }
set report [open $build_dir/${stage}_clock_slew.txt w]
puts $report [format "Clock-pin slew at TT after %s: worst %.1f ps, %d of %d pins over %.0f ps" \
    $stage [lindex $slews 0 0] [llength $over] [llength $slews] $limit_ps]

# Worst leaf nets
set nets {}
foreach entry [lrange $slews 0 199] {
    lassign $entry slew pin net
    if {![dict exists $nets $net]} { dict set nets $net [list $slew $pin] }
}
set shown 0
foreach net [dict keys $nets] {
    if {[incr shown] > 8} break
    lassign [dict get $nets $net] slew pin
    set driver [get_full_name [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    set fanout [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
    puts $report [format "  %6.1f ps  %s  (net %s, driver %s, fanout %d)" $slew $pin $net $driver $fanout]
}
close $report
