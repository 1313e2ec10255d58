# Setup misses at SS by class of path
# For one stage (PATHS_STAGE, 5_place by default), every core_clk endpoint that misses its required time at
# SS is put in a class by its endpoint and startpoint. Each class gets its count, worst and total negative
# slack, and on its worst path the logic depth, the cells by threshold flavour and the slack that the same
# path would have with each of its cells swapped to its SLVT twin (the swap is undone before the next).
# The table goes to the stage's folder as <stage>_path_classes.txt.

source flow/setup.tcl
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "5_place"}]
load_stage $stage
if {$stage ne "5_place"} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
}
read_constraints
if {$stage ne "5_place"} { set_wire_rc -clock -layer M5 }
if {$stage in {5_place 6_cts}} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}

# Classes, first match wins: name, startpoint patterns, endpoint patterns (globs on the full pin or port
# name). The coefficient class holds the paths from the coefficient and noise rings (the banks) into the
# multipliers and updates, and the loop stages every other path that ends in the leakage filter.
set classes {
    sram_read       {*u_ram/*}              *
    sram_inputs     *                       {*u_ram/*}
    transmit_inputs {tx_*}                  *
    residual_out    *                       {res_*}
    bus             *                       {u_ahb.* hrdata* hreadyout hresp}
    coefficients    {u_leak.g_bank*}        {u_leak.*}
    loop_stages     *                       {u_leak.*}
    histories       *                       {u_hist.*}
    decimators      *                       {u_noise_dec.* u_rx_dec.*}
    power_meter     *                       {u_power.*}
    lane_fifo_read  *                       {u_lane*.u_fifo.* u_aligner.*}
    other           *                       *
}

proc matches {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

proc path_class {start end} {
    foreach {class start_patterns end_patterns} $::classes {
        if {[matches $start $start_patterns] && [matches $end $end_patterns]} { return $class }
    }
    return other
}

# Cells of a path: its launching register, if any, and every cell up to the endpoint's, which is left out
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [get_name [get_property $pin instance]]
        if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
    }
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
        set cells [lsearch -all -inline -not -exact $cells [get_name [get_property $end instance]]]
    }
    return $cells
}

proc flavour {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> f]} { return $f }
    return macro
}

# Every core_clk endpoint's worst path; the misses are those with negative slack.
set paths [find_timing_paths -path_delay max -scenes ss -path_group core_clk -group_path_count 1000000 \
    -endpoint_path_count 1]
if {![llength $paths]} { error "path_classes: no core_clk path found" }
set count [dict create]
set total [dict create]
set worst [dict create]
set misses 0
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set class [path_class $start $end]
    set slack [get_property $path slack]
    if {![dict exists $count $class]} { dict set count $class 0; dict set total $class 0.0 }
    if {$slack < 0} {
        dict incr count $class
        dict set total $class [expr {[dict get $total $class] + $slack}]
        incr misses
    }
    if {![dict exists $worst $class] || $slack < [get_property [dict get $worst $class] slack]} {
        dict set worst $class $path
    }
}

set out [open $build_dir/${stage}_path_classes.txt w]
proc line {text} { puts $text; puts $::out $text }
line "Setup of core_clk at SS after $stage, by class: misses, their total, and the worst path of the class"
line "(ps; depth in cells; L/R/SL cells on the worst path; its slack with every cell on it swapped to SLVT)"
line [format "%-16s %6s %8s %10s %6s %-10s %9s  %s" class misses worst TNS depth L/R/SL "SLVT" "worst path"]
set swaps 0
foreach {class -  -} $classes {
    if {![dict exists $worst $class]} {
        line [format "%-16s %6s %8s %10s" $class - - -]
        continue
    }
    set path [dict get $worst $class]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set cells [path_cells $path]
    set tally [dict create L 0 R 0 SL 0 macro 0]
    set swapped {}
    foreach name $cells {
        set inst [get_cells $name]
        set master [get_name [get_property $inst liberty_cell]]
        set f [flavour $master]
        dict incr tally $f
        if {$f eq "L" || $f eq "R"} {
            set twin [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]
            if {[llength [get_lib_cells */$twin]]} {
                lappend swapped $inst $master
                replace_cell $inst [lindex [get_lib_cells */$twin] 0]
            }
        }
    }
    set after [find_timing_paths -path_delay max -scenes ss -from [get_property $path startpoint] \
        -to [get_property $path endpoint] -group_path_count 1]
    set swapped_slack [expr {[llength $after] ? [format %.1f [get_property [lindex $after 0] slack]] : "-"}]
    foreach {inst master} $swapped { replace_cell $inst [lindex [get_lib_cells */$master] 0] }
    incr swaps [expr {[llength $swapped] / 2}]
    # Depth counts the cells between the launching register (or port) and the endpoint.
    set depth [expr {[llength $cells] - ([get_property [get_property $path startpoint] is_port] ? 0 : 1)}]
    line [format "%-16s %6d %8.1f %10.1f %6d %-10s %9s  %s -> %s" $class [dict get $count $class] \
        [get_property $path slack] [dict get $total $class] $depth \
        "[dict get $tally L]/[dict get $tally R]/[dict get $tally SL]" $swapped_slack $start $end]
}
line [format "%d of %d endpoints miss; %d cells swapped to SLVT one worst path at a time and back" $misses [llength $paths] $swaps]
close $out
