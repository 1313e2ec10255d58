# Global and detailed routing

source flow/setup.tcl
load_stage 6_cts
set ::clock_tree_built 1
read_constraints
limit_fanout
set_wire_rc -clock -layer M5

# Global route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_report_file $build_dir/7_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup

# SLVT cells with 60 ps of setup slack to spare become LVT, and none is left under 30 ps. Without
# this the SLVT share rises as hold buffers go, since they are not SLVT.
recover_threshold 60 30

# Hold estimate
# The global routes' estimate clocked two of the repaired derivative's SRAMs, on long tap wires, 35 to 40 ps
# later than extraction after routing did (the placement estimate 15 ps later), and hold repair on it left
# those SRAM inputs with 41 to 58 ps of hold slack in the final layout. With HOLD_ESTIMATE=placement, hold
# is repaired on placement estimates here, and the ECO stage finishes it on extracted parasitics.
if {[info exists ::env(HOLD_ESTIMATE)] && $::env(HOLD_ESTIMATE) eq "placement"} {
    estimate_parasitics -placement
    repair_hold 5
    estimate_parasitics -global_routing
} else {
    repair_hold 5
}
repair_design -slew_margin 30 -cap_margin 20

# The repair's new cells are legalized and routed globally with the rest.
hold_sram_registers FIRM
detailed_placement
hold_sram_registers PLACED
check_placement -verbose
global_route -congestion_report_file $build_dir/7_route_congestion.rpt

# Detailed route
detailed_route -output_drc $build_dir/7_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1]

# Antennas
# The platform's LEF has no antenna rules, so this finds nothing today. It runs so that a platform
# that has them cannot pass unseen.
set antenna_violations [check_antennas -report_file $build_dir/7_route_antenna.rpt]
puts "route: $antenna_violations antenna violations"
if {$antenna_violations} { error "route: $antenna_violations antenna violations" }

save_stage 7_route
