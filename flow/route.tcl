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
repair_hold 5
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
