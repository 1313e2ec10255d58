# Stage report: timing per clock at SS, utilization and density per region

source flow/setup.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "5_place"}]
load_stage $stage
if {$stage ne "5_place"} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
}
read_constraints
if {$stage eq "7_route"} {
    # Extracted once and read for each corner, so that the fast corner gets its own annotation.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/7_route.spef
    foreach corner {ss ff} { read_spef -corner $corner $build_dir/7_route.spef }
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set report_file $build_dir/${stage}_report.txt
set report [open $report_file w]
proc line {text} {
    puts $text
    puts $::report $text
}
set failures {}

# Constraint coverage
# An unconstrained endpoint or an exception that matches no path stops the flow.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
if {[string trim $unconstrained] ne ""} {
    line $unconstrained
    lappend failures "check_setup found unconstrained endpoints, unclocked registers or loops"
}
foreach pair $::crossing_pairs {
    lassign $pair launch capture
    if {![llength [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 1]]} {
        lappend failures "no path from $launch to $capture for its crossing exception"
    }
}
foreach port {core_rst_n rx_rst_n} {
    if {![llength [find_timing_paths -from [get_ports $port] -group_path_count 1]]} {
        lappend failures "no path from $port for its asynchronous bound"
    }
}

# Supplies
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
        lappend failures "$supply grid: $message"
    }
}

# Timing per clock at SS
line "Setup at SS with 5% OCV after $stage, by path group (ps)"
line [format "%-14s %10s %12s %10s" group WNS TNS failing]
foreach group [concat [lmap clock [all_clocks] { get_name $clock }] {{path delay} asynchronous}] {
    set worst [find_timing_paths -path_delay max -scenes ss -path_group [list $group] -group_path_count 1]
    if {![llength $worst]} continue
    set failing [find_timing_paths -path_delay max -scenes ss -path_group [list $group] \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
    line [format "%-14s %10.1f %12.1f %10d" $group [get_property [lindex $worst 0] slack] $total [llength $failing]]
}
line [format "Hold: worst %.1f ps at SS, %.1f ps at FF" [sta::worst_slack -min -scene ss] [sta::worst_slack -min -scene ff]]

# Utilization
# Cells, taps and macros over the core less the keep-out.
set core [$block getCoreArea]
set keepout_area 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == 0 && [$box yMin] == 0} {
        set keepout $box
        set keepout_area [expr {double(min([$box xMax], [$core xMax]) - [$core xMin]) * (min([$box yMax], [$core yMax]) - [$core yMin])}]
    }
}
set placed_area 0.0
set cell_count 0
set spare_count 0
set slvt_count 0
set sram_west [[$block getDieArea] xMax]
set sram_south [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set placed_area [expr {$placed_area + double([$box getDX]) * [$box getDY]}]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_west [expr {min($sram_west, [$box xMin])}]
        set sram_south [expr {min($sram_south, [$box yMin])}]
    } elseif {[string match ${::spare_prefix}* [$inst getName]]} {
        incr spare_count
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        incr cell_count
        if {[string match *_SL [$master getName]]} { incr slvt_count }
    }
}
set free_core [expr {double([$core getDX]) * [$core getDY] - $keepout_area}]
line [format "Cells %d (taps, SRAMs and %d spares aside), SLVT %.1f%%" $cell_count $spare_count [expr {100.0 * $slvt_count / $cell_count}]]
line [format "Utilization over the core less the keep-out: %.1f%%" [expr {100 * $placed_area / $free_core}]]

# Density per region
# Standard cells whose centre lies in each box, over the box less any SRAM in it.
proc density {box} {
    lassign $box x0 y0 x1 y1
    set used 0.0
    set blocked 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set dx [expr {min($x1, [$cell xMax]) - max($x0, [$cell xMin])}]
            set dy [expr {min($y1, [$cell yMax]) - max($y0, [$cell yMin])}]
            if {$dx > 0 && $dy > 0} { set blocked [expr {$blocked + double($dx) * $dy}] }
            continue
        }
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set used [expr {$used + double([$cell getDX]) * [$cell getDY]}]
        }
    }
    expr {100 * $used / (double($x1 - $x0) * ($y1 - $y0) - $blocked)}
}
line "Placed density by region (%)"
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        line [format "  %-12s %5.1f" [$region getName] [density $area]]
    }
}
set west [list [$core xMin] [$keepout yMax] $sram_west [$core yMax]]
set south [list [$keepout xMax] [$core yMin] [$core xMax] $sram_south]
line [format "  %-12s %5.1f" "west" [density $west]]
line [format "  %-12s %5.1f" "south" [density $south]]

close $report
if {[llength $failures]} {
    foreach failure $failures { puts "report: $failure" }
    error "report: [llength $failures] checks failed"
}
