# ECO on the routed database

source flow/setup.tcl
set started [clock seconds]
load_stage 7_route
set ::clock_tree_built 1
read_constraints
limit_fanout
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2}]

# Lane hold allowance
# Sign-off reads hold on the lanes' FIFO paths up to 5 ps below this stage's extraction, because it gives the
# wire from each lane clock pin to its FIFO branch more delay. With ECO_LANE_HOLD_EXTRA (ps), the lane clocks
# are judged and repaired here with that much more hold uncertainty than the constraints' 8 ps.
if {[info exists ::env(ECO_LANE_HOLD_EXTRA)]} {
    foreach lane {0 1 2 3} {
        set_clock_uncertainty -hold [expr {8 + $::env(ECO_LANE_HOLD_EXTRA)}] [get_clocks rx_fclk$lane]
    }
}

# Figures
# Parasitics are extracted once and read for each corner. Fan-out counts signal nets only, since
# the tree's leaves drive up to 64 pins against the repairs' bound of 24. Each count from the
# report is checked against the timer's own.
proc limit_violations {kind corner} {
    with_output_to_variable text { report_check_types -$kind -violators -scenes $corner }
    set pins {}
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line]} { lappend pins [lindex $line 0] }
    }
    return $pins
}

proc timing_figures {} {
    global platform_dir build_dir layout_corners block
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/7_eco.spef
    foreach corner $layout_corners { read_spef -corner $corner $build_dir/7_eco.spef }

    set figures [dict create]
    set clock_pins [all_registers -edge_triggered -clock_pins]
    foreach corner $layout_corners {
        dict set figures setup_$corner [sta::worst_slack -max -scene $corner]
        dict set figures setup_tns_$corner [sta::total_negative_slack -max -scene $corner]
        dict set figures hold_$corner [sta::worst_slack -min -scene $corner]
        dict set figures hold_tns_$corner [sta::total_negative_slack -min -scene $corner]
        foreach kind {max_slew max_capacitance} {
            set pins [limit_violations $kind $corner]
            dict set figures ${kind}_$corner [llength $pins]
            dict lappend figures ${kind}_pins {*}$pins
        }

        set worst 0.0
        foreach pin $clock_pins {
            with_output_to_variable text { report_slews -scenes $corner $pin }
            if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
                error "eco: no slew read at [get_full_name $pin]: $text"
            }
            set worst [expr {max($worst, $rise, $fall)}]
        }
        dict set figures clock_slew_$corner $worst
    }
    foreach {kind count} [list max_slew [sta::max_slew_violation_count] \
                              max_capacitance [sta::max_capacitance_violation_count]] {
        set found [llength [lsort -unique [dict get $figures ${kind}_pins]]]
        if {$found != $count} { error "eco: $found $kind violations read from the report, $count in the timer" }
        dict unset figures ${kind}_pins
    }

    set fanout_pins [limit_violations max_fanout [lindex $layout_corners 0]]
    if {[llength $fanout_pins] != [sta::max_fanout_violation_count]} {
        error "eco: [llength $fanout_pins] fan-out violations read from the report, [sta::max_fanout_violation_count] in the timer"
    }
    set signal 0
    foreach pin $fanout_pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: no pin $pin in the database" }
        if {[[$iterm getNet] getSigType] ne "CLOCK"} { incr signal }
    }
    dict set figures max_fanout $signal
    return $figures
}

set before [timing_figures]
dict for {name value} $before { puts [format "eco: routed %-18s %8.1f" $name $value] }

# Need for a change
set repairs [dict create]
foreach corner $layout_corners {
    if {[dict get $before setup_$corner] < 0} { dict lappend repairs setup "setup at $corner" }
    if {[dict get $before hold_$corner] < $hold_margin} { dict lappend repairs hold "hold at $corner" }
    foreach kind {max_slew max_capacitance} {
        if {[dict get $before ${kind}_$corner]} { dict lappend repairs design "$kind at $corner" }
    }
}
if {[dict get $before max_fanout]} { dict lappend repairs design max_fanout }
set reasons [join [dict values $repairs]]
if {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) && [llength $reasons]} {
    error "eco: a metal-only change can add no cell, and [join $reasons {, }] would need repair"
}

# Cells and nets as routed
proc cell_state {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_state {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
        dict set nets [$net getName] [lsort $terms]
    }
    return $nets
}

set cells_before [cell_state]
set nets_before [net_state]

# Repair
# Sizing and buffering only, so that the netlist keeps its logic and most wires stay.
if {[llength $reasons]} {
    puts "eco: repairing for [join $reasons {, }]"
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_global_routing_layer_adjustment [join $signal_layers -] 0.25
    global_route -start_incremental
} else {
    puts "eco: nothing to repair"
}
if {[dict exists $repairs design]} { repair_design -slew_margin 10 -cap_margin 10 }

# One setup repair can leave the few ends that lie far behind the rest failing, so it runs again
# while the worst slack is negative and still gains.
if {[dict exists $repairs setup]} {
    set worst [sta::worst_slack -max]
    for {set pass 0} {$pass < 3 && $worst < 0} {incr pass} {
        repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
        set previous $worst
        set worst [sta::worst_slack -max]
        if {$worst <= $previous} break
    }
}
if {[dict exists $repairs hold]} { repair_timing -hold -hold_margin $hold_margin }

# Changes by kind
# The kind is the cell's name without drive and flavour (BUF, HB1, NAND2).
proc cell_kind {master} {
    set kind $master
    regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?)?_ASAP7} $master -> kind
    return $kind
}

set cells_after [cell_state]
set changes [dict create]
set added {}
set resized {}
foreach {name state} $cells_after {
    set master [lindex $state 0]
    if {![dict exists $cells_before $name]} {
        lappend added $name
        dict incr changes "[cell_kind $master] added"
    } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
        lappend resized $name
        dict incr changes "[cell_kind [lindex [dict get $cells_before $name] 0]] resized"
    }
}
set removed 0
foreach {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
        dict incr changes "[cell_kind [lindex $state 0]] removed"
    }
}
set changed [expr {[llength $added] + [llength $resized] + $removed}]

# Routed database kept
# With no change the routed database is copied, so that finish reads exactly what routing wrote.
if {!$changed} {
    foreach extension {odb def v} {
        file copy -force $build_dir/7_route.$extension $build_dir/7_eco.$extension
    }
    set after $before
} else {
    # Legalization
    # The repairs shift a neighbour by a site or two now and then to make room. Such cells go back
    # first. Cells that kept their master are then LOCKED for the legalization, so that only new
    # and resized cells move, and are PLACED again afterwards.
    set held {}
    set put_back 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
        lassign [dict get $cells_before $name] master location orient
        if {$master ne [[$inst getMaster] getName]} continue
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr put_back
        }
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    puts "eco: $put_back cells shifted by the repair put back"
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set moved {}
    foreach {name state} [cell_state] {
        if {![dict exists $cells_before $name]} continue
        set old [dict get $cells_before $name]
        if {[lindex $old 0] eq [lindex $state 0] && [lrange $old 1 2] ne [lrange $state 1 2]} {
            lappend moved "$name from [lrange $old 1 2] to [lrange $state 1 2]"
        }
    }
    if {[llength $moved]} {
        error "eco: [llength $moved] unchanged cells moved: [join [lrange $moved 0 4] {; }]"
    }

    # Wires to redo
    # A net is routed again if its pins changed, or if it reaches a new cell or one resized to
    # another outline or pin shape. A change of threshold alone keeps every shape, so its wires stay.
    proc footprint {master} {
        set shapes [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        return $shapes
    }

    set touched [dict create]
    foreach name $added { dict set touched $name 1 }
    set same_shape 0
    foreach name $resized {
        set old [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
        if {[footprint $old] eq [footprint [[$block findInst $name] getMaster]]} {
            incr same_shape
        } else {
            dict set touched $name 1
        }
    }
    set nets_after [net_state]
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
        if {!$redo} {
            foreach iterm [$net getITerms] {
                if {[dict exists $touched [[$iterm getInst] getName]]} { set redo 1; break }
            }
        }
        if {!$redo} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    puts "eco: $rerouted nets to route again, $same_shape cells resized in place"

    # Incremental route
    global_route -end_incremental -congestion_report_file $build_dir/7_eco_congestion.rpt
    detailed_route -output_drc $build_dir/7_eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers 1]

    # Router violations, opens and antennas
    if {![file exists $build_dir/7_eco_drc.rpt]} { error "eco: the router wrote no violation report" }
    set drc [open $build_dir/7_eco_drc.rpt]
    set drc_text [read $drc]
    close $drc
    set violations [regexp -all -line {^\s*violation type} $drc_text]
    if {$violations || [string trim $drc_text] ne ""} {
        error "eco: [expr {max($violations, 1)}] router violations left, see $build_dir/7_eco_drc.rpt"
    }
    set open_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open_nets }
    }
    if {$open_nets} { error "eco: $open_nets nets are left without wires" }
    set antenna_violations [check_antennas -report_file $build_dir/7_eco_antenna.rpt]
    if {$antenna_violations} { error "eco: $antenna_violations antenna violations" }

    save_stage 7_eco
    set after [timing_figures]
}

# Report
set report [open $build_dir/7_eco_report.txt w]
proc line {text} {
    puts $text
    puts $::report $text
}

if {![llength $reasons]} {
    line "ECO after routing, hold margin $hold_margin ps: nothing to repair, 7_eco is 7_route"
} elseif {!$changed} {
    line "ECO after routing, hold margin $hold_margin ps: repairs for [join $reasons {, }] changed nothing"
} else {
    line "ECO after routing, hold margin $hold_margin ps, for [join $reasons {, }]"
}

set rows {}
foreach corner $layout_corners {
    set label [string toupper $corner]
    lappend rows "Setup WNS at $label (ps)" setup_$corner %.1f "Setup TNS at $label (ps)" setup_tns_$corner %.1f
}
foreach corner $layout_corners {
    set label [string toupper $corner]
    lappend rows "Hold WNS at $label (ps)" hold_$corner %.1f "Hold TNS at $label (ps)" hold_tns_$corner %.1f
}
foreach corner $layout_corners {
    set label [string toupper $corner]
    lappend rows "Max slew violations at $label" max_slew_$corner %d \
        "Max capacitance violations at $label" max_capacitance_$corner %d
}
lappend rows "Max fan-out violations, signal nets" max_fanout %d
foreach corner $layout_corners {
    lappend rows "Clock-pin slew at [string toupper $corner] (ps)" clock_slew_$corner %.1f
}
line [format "%-40s %10s %10s" "" routed "after ECO"]
foreach {label key format} $rows {
    line [format "%-40s %10s %10s" $label [format $format [dict get $before $key]] [format $format [dict get $after $key]]]
}

if {$changed} {
    line ""
    line [format "Cells: %d added, %d resized, %d removed; %d nets routed again, no router violations" \
        [llength $added] [llength $resized] $removed $rerouted]
    line [format "%-12s %8s %8s %8s" kind added resized removed]
    foreach kind [lsort -unique [lmap key [dict keys $changes] { lindex $key 0 }]] {
        set counts [lmap change {added resized removed} {
            expr {[dict exists $changes "$kind $change"] ? [dict get $changes "$kind $change"] : 0}
        }]
        line [format "%-12s %8d %8d %8d" $kind {*}$counts]
    }
}

# Misses left
# These stay for sign-off to judge, so they are reported and do not stop the flow.
set misses {}
foreach corner $layout_corners {
    if {[dict get $after setup_$corner] < 0} { lappend misses "setup at $corner" }
    if {[dict get $after hold_$corner] < 0} { lappend misses "hold at $corner" }
    foreach kind {max_slew max_capacitance} {
        if {[dict get $after ${kind}_$corner]} { lappend misses "$kind at $corner" }
    }
}
if {[dict get $after max_fanout]} { lappend misses max_fanout }
if {[llength $misses]} { line "Still failing: [join $misses {, }]" }
close $report
puts "eco: [expr {[clock seconds] - $started}] s"
