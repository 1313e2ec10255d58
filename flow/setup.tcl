# Libraries, corners and settings shared by every stage

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set_thread_count 8

# SRAM macro of the histories: the 256x32, or a derivative's (SRAM_MACRO)
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_256x32"}]

# Corners
# Setup is judged at SS and hold at SS and FF, each with 5% OCV from the constraints. Reports and
# timing views that must not mix corners load one of them alone (LAYOUT_CORNERS).
set layout_corners [expr {[info exists ::env(LAYOUT_CORNERS)] ? $::env(LAYOUT_CORNERS) : {ss ff}}]
define_corners {*}$layout_corners
foreach corner $layout_corners {
    set process [string toupper $corner]
    # The platform ships a second release of the RVT FF simple cells (250407) beside the first, so
    # only the 2021 and 2022 releases are read.
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner \
                [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2[12]*.lib*]] 0]
        }
    }
    # The SRAM has one typical view, which serves both corners under a 10% derate.
    read_liberty -corner $corner $platform_dir/lib/NLDM/$sram_macro.lib
}

# Cells kept out of the layout
# Flops without a scan twin stay out, as in synthesis, and so do the platform's xp and x1p cells.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# Stage database
proc load_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    write_verilog $build_dir/$name.v
}

# Constraints of a mode
# The 1.00 GHz grade's by default; a speed grade's build names its own (SDC_PREFIX, such as cnc_1100mhz).
proc mode_sdc {mode} {
    set prefix [expr {[info exists ::env(SDC_PREFIX)] ? $::env(SDC_PREFIX) : "cnc"}]
    return constraints/${prefix}_$mode.sdc
}

# Constraints and wires
# The flow reads the functional constraints with scan_en free, so that repair also sees the
# shift paths and pads their hold.
proc read_constraints {} {
    global platform_dir
    set ::scan_enable_free 1
    set ::scan_enable_hold_free [expr {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)}]
    read_sdc [mode_sdc func]
    source $platform_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the drop analysis of the grid. These
    # are the extraction rules' figures.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::layout_dont_use
}

# Fan-out bound of the repairs
# scan_en and the resets fan out to every flop. The bound gives them buffer trees at placement and
# keeps later repairs from merging their branches again. The tree builder never sees it, since its
# leaves drive up to 64 pins.
proc limit_fanout {} { set_max_fanout 24 [current_design] }

# Scan twins
# A rising-edge DFFHQN becomes SDFH and a falling-edge DFFLQN becomes SDFL of the same drive and
# flavour. Synchronizer stages and reset synchronizers keep their plain flops and stay off the chains.
proc scan_twin {inst} {
    set name [$inst getName]
    if {[string match *u_sync*stage* $name] || [string match *u_*rst_sync* $name]} { return "" }
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> edge drive flavour]} {
        return ""
    }
    return SDF${edge}x${drive}_ASAP7_75t_$flavour
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Spare cells
# Each cluster's cells: master, count, and the tie of its inputs. NAND-like inputs are tied high and
# the rest low, so that a NAND3 or an AOI serves as a smaller gate with its unused inputs left on the
# tie. The flop's SE and SI join scan_en and its chain, and its clock pin the leaf of its nearest
# ungated core_clk flop once the tree stands (flow/cts.tcl).
set spare_prefix spare_
set spare_mix {
    INVx1_ASAP7_75t_R   2 low
    BUFx2_ASAP7_75t_R   1 low
    HB4xp67_ASAP7_75t_R 1 low
    NAND2x1_ASAP7_75t_R 2 high
    NOR2x1_ASAP7_75t_R  2 low
    NAND3x1_ASAP7_75t_R 1 high
    NOR3x1_ASAP7_75t_R  1 low
    AOI21x1_ASAP7_75t_R 1 high
    OAI21x1_ASAP7_75t_R 1 low
    AOI22x1_ASAP7_75t_R 1 high
    XNOR2x1_ASAP7_75t_R 1 low
    SDFHx1_ASAP7_75t_R  1 low
}

# Routing layers
# Signals and clocks stay on M2 to M7, and M8 and M9 carry only the supplies.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_top_layer M9

# Clock of a register
# The clock port behind a clock pin's net, through buffers and clock gates; empty if none.
proc clock_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        # Through a buffer, or through a clock gate's CLK pin.
        set gate_clock [[$driver getInst] findITerm CLK]
        if {$gate_clock ne "NULL"} {
            set net [$gate_clock getNet]
            continue
        }
        set next ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

# SRAM read registers held in place
# The flops behind the SRAM outputs are put at the pins during placement. Later legalizations, with
# the tree and the hold buffers crowding the channels, pushed single ones more than 5 um away, so
# they are held FIRM around each legalization after placement. One that repair has made wider than
# it was placed (a master other than the one in the given dictionary) could overlap its row's end
# cap if held, so it is left to the legalizer, which moves it by its growth.
proc sram_read_registers {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set reader [$load getInst]
                if {$reader ne $inst && [[$reader getMaster] isSequential]} { lappend registers $reader }
            }
        }
    }
    return $registers
}

proc hold_sram_registers {status {placed_masters {}}} {
    foreach reader [sram_read_registers] {
        set name [$reader getName]
        if {$status eq "FIRM" && [dict exists $placed_masters $name] &&
            [dict get $placed_masters $name] ne [[$reader getMaster] getName]} continue
        $reader setPlacementStatus $status
    }
}

# Scan order
# Flops ordered by location in bands 5 um tall, walked east and west in turn.
proc snake {flops {band_um 5.0}} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_um * [[ord::get_db_block] getDbUnitsPerMicron]))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Net of an output pin, made if the pin has none
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# Threshold recovery
# An SLVT cell whose every output keeps more than the given setup slack becomes the LVT cell of
# the same function and size, which has the same footprint and pins, so nothing moves. A swapped cell
# that the others' swaps leave under the floor goes back, until none does.
proc recover_threshold {slack_ps floor_ps} {
    set db [ord::get_db]
    set swapped {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} lvt_name]} continue
        if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} continue
        set lvt [$db findMaster $lvt_name]
        if {$lvt eq "NULL" || [output_slack $inst] < $slack_ps} continue
        lappend swapped [list $inst $name]
        $inst swapMaster $lvt
    }
    set restored 0
    for {set round 0} {$round < 5} {incr round} {
        set kept {}
        set back 0
        foreach entry $swapped {
            lassign $entry inst name
            if {[output_slack $inst] < $floor_ps} {
                $inst swapMaster [$db findMaster $name]
                incr back
            } else {
                lappend kept $entry
            }
        }
        set swapped $kept
        incr restored $back
        if {!$back} break
    }
    # The take-back stops after five rounds. Cells still under the floor then stay LVT, and the count is
    # printed, so that the later repairs and sign-off's slack judge them.
    set under 0
    foreach entry $swapped {
        if {[output_slack [lindex $entry 0]] < $floor_ps} { incr under }
    }
    puts "threshold recovery: [llength $swapped] SLVT cells now LVT ($restored taken back, $under still under the $floor_ps ps floor), setup WNS at SS [format %.1f [sta::worst_slack -max -scene ss]] ps"
}

# Worst setup slack over a cell's outputs and the loaded corners, in ps
proc output_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {$slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# Hold repair
# The platform's delay cells (HB1xp67 to HB4xp67) are kept out of the layout with the other xp cells,
# except for hold repair, where one of them does the work of two to four buffers.
proc repair_hold {margin_ps} {
    unset_dont_use {HB*}
    repair_timing -hold -hold_margin $margin_ps
    set_dont_use {HB*}
}
