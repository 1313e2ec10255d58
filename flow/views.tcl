# Timing view of the block at one corner, and from the slow session the abstracts and netlists

source flow/setup.tcl
if {[info exists ::env(LAYOUT_THREADS)]} { set_thread_count $::env(LAYOUT_THREADS) }
if {[llength $layout_corners] != 1} { error "views: load exactly one corner (LAYOUT_CORNERS), not '$layout_corners'" }
set corner [lindex $layout_corners 0]
set handoff_dir $::env(HANDOFF_DIR)
load_stage 8_final
set block [ord::get_db_block]

# Constraints
# The functional mode with scan_en held low, as at sign-off, from a copy of the constraints without
# their set_driving_cell lines. Otherwise every arc of the view would carry the slow driver's delay,
# which the parent then counts a second time behind its own driver.
set ::clock_tree_built 1
read_sdc [file join $::env(VIEW_SDC_DIR) [file tail [mode_sdc func]]]
source $platform_dir/setRC.tcl
read_spef $build_dir/8_final_$corner.spef

# Timing view
write_timing_model -corner $corner -library_name cnc_$corner $handoff_dir/cnc_$corner.lib
puts "views: wrote $handoff_dir/cnc_$corner.lib"

# Abstract and netlists, from the slow session alone
if {$corner eq "ss"} {
    # Keep-out
    # The keep-out is held clear of the block's own router by an obstruction on every layer and a
    # placement blockage. The abstract writer would pass those on as obstructions of the block and hide
    # the keep-out from the parent, so they are removed in this session before it runs.
    set keepout {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
    foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
    set keepout [lsort -unique $keepout]
    if {[llength $keepout] != 1} { error "views: expected one keep-out box, found [llength $keepout]: $keepout" }
    lassign [lindex $keepout 0] keepout_x0 keepout_y0 keepout_x1 keepout_y1
    set die [$block getDieArea]
    if {$keepout_x0 != [$die xMin] || $keepout_y0 != [$die yMin]} {
        error "views: the keep-out is not at the south-west corner"
    }

    # Abstract
    # Signal layers and implants are written as the die less the keep-out. M8 keeps the writer's merged
    # shapes, the SRAM straps and the pads of the grid's via stacks, so the parent can route between
    # them. M9 holds nothing but the supply pins, which stay pins without an obstruction over them.
    set raw_lef $handoff_dir/cnc_writer.lef
    write_abstract_lef $raw_lef
    set input [open $raw_lef]
    set lines [split [read $input] \n]
    close $input
    file delete $raw_lef

    set obs_start [lsearch -regexp $lines {^\s*OBS\s*$}]
    set obs_end [lsearch -start $obs_start -regexp $lines {^\s*END\s*$}]
    if {$obs_start < 0 || $obs_end < 0} { error "views: no OBS section in the abstract" }
    # The writer marks every pin as a signal, so the clock ports get USE CLOCK here.
    set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
    set written {}
    set supply_m9 {}
    set layer ""
    set pin ""
    set index 0
    foreach line $lines {
        set in_obs [expr {$index > $obs_start && $index < $obs_end}]
        regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin
        if {$pin in $clock_ports && [regexp {^(\s*)USE\s+SIGNAL\s*;} $line -> indent]} {
            lset lines $index "${indent}USE CLOCK ;"
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            if {$in_obs && ![dict exists $written $layer]} { dict set written $layer {} }
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            if {$in_obs} {
                dict lappend written $layer [list $x0 $y0 $x1 $y1]
            } elseif {$layer eq "M9"} {
                lappend supply_m9 [list $x0 $y0 $x1 $y1]
            }
        } elseif {$in_obs && [string trim $line] ne ""} {
            error "views: unexpected line in the abstract's obstructions: $line"
        }
        incr index
    }
    set marked [llength [lsearch -all $lines {*USE CLOCK ;}]]
    if {$marked != [llength $clock_ports]} {
        error "views: $marked of [llength $clock_ports] clock pins marked in the abstract"
    }

    set dbu [$block getDbUnitsPerMicron]
    proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
    set outside_keepout [list \
        [list [um $keepout_x1] [um [$die yMin]] [um [$die xMax]] [um $keepout_y1]] \
        [list [um [$die xMin]] [um $keepout_y1] [um [$die xMax]] [um [$die yMax]]]]
    set m8_rects [expr {[dict exists $written M8] ? [dict get $written M8] : {}}]
    foreach rect $m8_rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 < [um $keepout_x1] && $y0 < [um $keepout_y1] && $x1 > [um $keepout_x0] && $y1 > [um $keepout_y0]} {
            error "views: M8 shape $rect reaches into the keep-out"
        }
    }
    foreach rect [expr {[dict exists $written M9] ? [dict get $written M9] : {}}] {
        lassign $rect x0 y0 x1 y1
        set covered 0
        foreach pin $supply_m9 {
            lassign $pin px0 py0 px1 py1
            if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} { set covered 1; break }
        }
        if {!$covered} { error "views: M9 shape $rect is not part of a supply pin" }
    }

    set obs {"  OBS"}
    foreach layer [lsort [dict keys $written]] {
        switch -glob $layer {
            M9 continue
            M8 { set rects $m8_rects }
            default { set rects $outside_keepout }
        }
        lappend obs "    LAYER $layer ;"
        foreach rect $rects { lappend obs "      RECT  [join $rect { }] ;" }
    }
    set output [open $handoff_dir/cnc.lef w]
    puts $output [join [concat [lrange $lines 0 [expr {$obs_start - 1}]] $obs [lrange $lines $obs_end end]] \n]
    close $output
    puts "views: wrote $handoff_dir/cnc.lef, keep-out ([um $keepout_x0], [um $keepout_y0])\
        to ([um $keepout_x1], [um $keepout_y1]) left open"

    # A parent's placer takes the block's whole rectangle unless the outline is given on an OVERLAP
    # layer. The kit's technology LEF has that layer commented out, so the outline goes into a second
    # abstract, for parents that enable it. The plain one reads with the kit's file as shipped.
    set outline [list "    LAYER OVERLAP ;"]
    foreach rect $outside_keepout { lappend outline "      RECT  [join $rect { }] ;" }
    set output [open $handoff_dir/cnc_overlap.lef w]
    puts $output [join [concat [lrange $lines 0 $obs_start] $outline [lrange $obs 1 end] [lrange $lines $obs_end end]] \n]
    close $output
    puts "views: wrote $handoff_dir/cnc_overlap.lef with the outline on OVERLAP"

    # Netlists
    # The one with supply pins keeps every instance, taps, decaps and fill included, for a parent's LVS.
    # The one without them leaves out those physical cells, which have no timing view.
    write_verilog -include_pwr_gnd $handoff_dir/cnc_pg.v
    set removed 0
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    write_verilog $handoff_dir/cnc.v
    puts "views: wrote $handoff_dir/cnc_pg.v and $handoff_dir/cnc.v, the latter without $removed physical cells"
}
