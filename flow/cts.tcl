# Clock trees, then timing repair

source flow/setup.tcl
load_stage 5_place
read_constraints

set block [ord::get_db_block]

# SRAM clocks off the tree
# The tree builder would give the 16 SRAMs a macro tree of their own, balanced apart from the
# registers. Their clock pins are taken off here and put back on the registers' tree once it stands.
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set read_flop ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] isSequential] && [$load getInst] ne $inst} { set read_flop [$load getInst]; break }
        }
        if {$read_flop ne ""} break
    }
    if {$read_flop eq ""} { error "cts: no read register found for [$inst getName]" }
    # A macro clocked through its wrapper's clock gate (the 128x64 derivative) keeps its gate, and the
    # gate's clock input leaves the tree instead.
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate_clock [[$driver getInst] findITerm CLK]
        lappend sram_gates $gate_clock $clock_pin $read_flop
        $gate_clock disconnect
        continue
    }
    lappend sram_clocks $clock_pin $read_flop
    $clock_pin disconnect
}

# Spare flops off the tree
# A spare flop stands alone in its cluster, and the builder hung such flops on leaves of 20 flops some
# way off, whose clock slew then passed the 60 ps allowed at TT. They are taken off here and put back
# on the nearest leaf once the tree stands and its leaf buffers have moved.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend spare_flops $inst
        [$inst findITerm CLK] disconnect
    }
}

# Tree
# Clock wires are estimated on M5, where the tree is routed, instead of the platform's average. The
# skew bound keeps the builder from spending skew on data paths, which the port budgets and the
# 80 ps target do not allow.
set_wire_rc -clock -layer M5
set_routing_layers -clock [join $clock_layers -] -signal [join $signal_layers -]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew $::env(CTS_MAX_SKEW)

# SRAM clocks back on the register tree
# Each SRAM gets a buffer of its own at its clock pin, fed from a net above its read registers' leaf.
# A direct tap on the leaf net put the SRAMs up to 75 ps behind the flops, because the leaf buffer
# sits among the flops and the clock pin is a long wire away. Fed from the leaf buffer's input net
# (one level up), as in release 1.1, they came 33 to 45 ps after their launch registers at FF, and
# their inputs took 1,785 hold buffers. Two levels up clocks them one buffer stage earlier, within
# the 80 ps skew target at SS (Floorplan, Clock trees).
set sram_clock_levels 2
set sram_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
foreach {clock_pin read_flop} $sram_clocks {
    set parent [[$read_flop findITerm CLK] getNet]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set parent [[[[$parent getFirstOutput] getInst] findITerm A] getNet]
    }
    set sram [$clock_pin getInst]
    set pin [$clock_pin getBBox]
    # Three microns out, beyond the column of pin registers.
    set step [expr {int(3.0 * $dbu)}]
    set x [expr {[$sram getOrient] in {MY R180} ? [$pin xMax] + $step : [$pin xMin] - $step - [$sram_buffer_master getWidth]}]
    set buffer [odb::dbInst_create $block $sram_buffer_master [$sram getName]_clock_buffer]
    $buffer setLocation $x [$pin yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$sram getName]_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
}
# A macro's own clock gate takes the buffer's place and feed.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach {gate_clock clock_pin read_flop} $sram_gates {
    set parent [[$read_flop findITerm CLK] getNet]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set parent [[[[$parent getFirstOutput] getInst] findITerm A] getNet]
    }
    set gate [$gate_clock getInst]
    # The wrapper's ICGx1 gave the macro's 25 fF clock pin 180 ps of slew, so the gate is sized up.
    $gate swapMaster $sram_gate_master
    set sram [$clock_pin getInst]
    set pin [$clock_pin getBBox]
    set step [expr {int(3.0 * $dbu)}]
    set x [expr {[$sram getOrient] in {MY R180} ? [$pin xMax] + $step : [$pin xMin] - $step - [[$gate getMaster] getWidth]}]
    $gate setLocation $x [$pin yMin]
    $gate setPlacementStatus PLACED
    $gate_clock connect $parent
}

# Lane capture branches
# Each lane's 34 capture flops leave the lane tree and hang on one buffer that the lane's clock pin
# drives directly, so that the clock reaches them about as fast as the data does through its port
# buffer. The rest of the lane tree is the FIFO branch. Leaf buffers left without loads go.
set capture_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach lane {0 1 2 3} {
    set port_net [[$block findBTerm rx_fclk$lane] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_lane$lane\\.(rise|fall)_(data|frame)_q" [$inst getName]]} { lappend flops $inst }
    }
    if {[llength $flops] != 34} { error "cts: lane $lane has [llength $flops] capture flops, not 34" }

    set x 0
    set y 0
    set old_leaves {}
    foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
        set clock_pin [$flop findITerm CLK]
        lappend old_leaves [$clock_pin getNet]
        $clock_pin disconnect
    }
    set branch [odb::dbNet_create $block lane${lane}_capture_clock]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $block $capture_master lane${lane}_capture_clock_buffer]
    $buffer setLocation [expr {$x / 34}] [expr {$y / 34}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $branch
    foreach flop $flops { [$flop findITerm CLK] connect $branch }
    set group [$block findGroup lane$lane]
    if {$group ne "NULL"} { $group addInst $buffer }

    set removed 0
    foreach leaf [lsort -unique $old_leaves] {
        while {$leaf ne "NULL" && [llength [$leaf getITerms]] == 1 && ![llength [$leaf getBTerms]]} {
            set driver [[lindex [$leaf getITerms] 0] getInst]
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $leaf
            incr removed
            set leaf $input
        }
    }
    puts "cts: lane $lane capture branch of 34 flops, $removed empty leaf buffers removed"
}

# Leaf buffers into their flops' regions
# The tree builder keeps its buffers out of the regions, so each leaf of a region's flops stood on the
# region's edge. Joining the group alone let the legalizer take it to the nearest row inside, which for
# the south_logic region was its top row: 179 leaf buffers in one row, leaf wires of up to 100 um
# reaching 30 um down to their flops, 70 ps of clock-pin slew at TT and the worst VSS drop of the grid
# there. A buffer that drives only clock pins of one region's cells now joins that region's group and
# moves to the centre of its flops before legalization.
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set groups {}
    set x 0
    set y 0
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} { set groups {}; break }
        set group [[$iterm getInst] getGroup]
        lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        incr sinks
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] != 1 || [lindex $groups 0] eq ""} continue
    [$block findGroup [lindex $groups 0]] addInst $inst
    $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
    incr joined
}
puts "cts: $joined leaf buffers joined their flops' regions, each at the centre of its flops"

# Spare flops back on the tree
# Each takes the clock net of its nearest core_clk flop that has no clock gate above it, so that it is
# clocked like the flops around it and counts in their skew and hold. This waits until the leaf
# buffers stand at the centres of their flops: joined before, the lane clusters' flops went to leaves
# about 50 um away, and a spare of another region kept its leaf on the region's edge. A leaf buffer
# by name alone will not do, since some of those the builder names so drive the SRAMs' clock buffers
# from two levels up (r65: a spare flop 118 ps early at SS).
if {[llength $spare_flops]} {
    set gated_nets [dict create]
    set neighbours {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} continue
        set leaf [[$inst findITerm CLK] getNet]
        if {![dict exists $gated_nets [$leaf getName]]} {
            set net $leaf
            set gated 0
            for {set depth 0} {$depth < 16 && ![llength [$net getBTerms]]} {incr depth} {
                set driver [[$net getFirstOutput] getInst]
                if {[string match ICG* [[$driver getMaster] getName]]} { set gated 1; break }
                set net [[$driver findITerm A] getNet]
            }
            set root [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : ""}]
            dict set gated_nets [$leaf getName] [expr {$gated || $root ne "core_clk"}]
        }
        if {[dict get $gated_nets [$leaf getName]]} continue
        lassign [$inst getLocation] x y
        lappend neighbours [list $x $y $leaf]
    }
    if {![llength $neighbours]} { error "cts: no ungated core_clk flop for the spare flops" }
    foreach flop $spare_flops {
        lassign [$flop getLocation] flop_x flop_y
        set nearest [lindex [lsort -integer -index 0 [lmap neighbour $neighbours {
            list [expr {abs([lindex $neighbour 0] - $flop_x) + abs([lindex $neighbour 1] - $flop_y)}] [lindex $neighbour 2]
        }]] 0]
        [$flop findITerm CLK] connect [lindex $nearest 1]
    }
    puts "cts: [llength $spare_flops] spare flops on the leaves of their nearest ungated core_clk flops"
}

# Scan chains again, by clock leaf
# The chains were stitched by location before the tree existed, so neighbours sat on leaves of
# different arrival and the shift paths between them needed hold buffers. Each clock's flops are now
# grouped by leaf net, the groups ordered by the snake through their centres and each group's flops by
# location, so that most steps of a chain stay on one leaf. The core_clk order is cut into eight
# chains of the released lengths, west to east by leaf; hclk and each lane keep a chain of their own,
# a lane's falling-edge flops first. The ports' buffers stay at both ends of every chain.
proc leaf_groups {flops} {
    set members [dict create]
    foreach inst $flops { dict lappend members [[$inst findITerm CLK] getNet] $inst }
    set groups {}
    dict for {leaf insts} $members {
        set x 0
        set y 0
        foreach inst $insts {
            lassign [$inst getLocation] flop_x flop_y
            incr x $flop_x
            incr y $flop_y
        }
        lappend groups [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}] $insts]
    }
    return $groups
}

proc leaf_order {groups} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach group $groups {
        lassign $group x y insts
        set band [expr {int($y / (10.0 * $dbu))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $insts]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[snake [lindex $entry 2] 2.16]
    }
    return $order
}

set scan_groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
    dict lappend scan_groups [clock_source [[$inst findITerm CLK] getNet]],$edge $inst
}
if {[dict exists $scan_groups core_clk,L]} { error "cts: falling-edge flops on core_clk" }

set core_order {}
foreach group [lsort -integer -index 0 [leaf_groups [dict get $scan_groups core_clk,H]]] {
    lappend core_order {*}[lindex $group 2]
}
set slice [expr {int(ceil([llength $core_order] / 8.0))}]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set part [lrange $core_order [expr {$chain * $slice}] [expr {($chain + 1) * $slice - 1}]]
    lappend chains [leaf_order [leaf_groups $part]]
}
lappend chains [leaf_order [leaf_groups [dict get $scan_groups hclk,H]]]
foreach lane {0 1 2 3} {
    set falling [expr {[dict exists $scan_groups rx_fclk$lane,L] ? [dict get $scan_groups rx_fclk$lane,L] : {}}]
    lappend chains [concat [leaf_order [leaf_groups $falling]] \
        [leaf_order [leaf_groups [dict get $scan_groups rx_fclk$lane,H]]]]
}
set grouped 0
dict for {key insts} $scan_groups { incr grouped [llength $insts] }
if {$grouped != [llength [join $chains]]} { error "cts: scan flops on clocks other than the chains' own" }

# Ends of each chain: the net that the scan_in port's buffer drives, and the pin that takes the
# last QN toward scan_out.
proc chain_head {chain} {
    set net [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set next [[[$iterm getInst] findITerm Y] getNet] }
        }
        if {$next eq ""} break
        set net $next
    }
    error "cts: no scan input behind scan_in\[$chain\]"
}

proc chain_tail {chain} {
    set bterm [[ord::get_db_block] findBTerm scan_out\[$chain\]]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] findITerm A]
    }
    return $bterm
}

set ends {}
for {set chain 0} {$chain < 13} {incr chain} { lappend ends [list [chain_head $chain] [chain_tail $chain]] }
foreach inst [join $chains] { [$inst findITerm SI] disconnect }
foreach flops $chains ends_of_chain $ends {
    lassign $ends_of_chain previous tail
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    $tail disconnect
    $tail connect $previous
}

# Buffers that served only the old order are left without loads and go.
set removed 0
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set swept 1
    }
}
puts "cts: [llength $chains] chains stitched again by leaf ([join [lmap flops $chains { llength $flops }] {, }] flops), $removed unloaded buffers removed"

# Constraints after the tree
# The port budgets count from the registers' mean clock arrival, which only exists now.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
limit_fanout
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair
# Hold is repaired at both corners, with the SRAMs clocked early and the chains stitched by leaf,
# so that only the paths still short get delay cells.
set read_register_masters [dict create]
foreach reader [sram_read_registers] { dict set read_register_masters [$reader getName] [[$reader getMaster] getName] }
repair_timing -setup
repair_hold 5

# Slew and load
# Repair after placement can leave a buffer of the scan_en tree in a region far from its flops, and
# sign-off's extraction gave such nets about 40% more slew than the estimate here (600 ps against a
# limit of 320 on SE pins), hence the margins.
repair_design -slew_margin 30 -cap_margin 20
hold_sram_registers FIRM $read_register_masters
detailed_placement
hold_sram_registers PLACED
check_placement -verbose

# Spare flops
# The tree builder stops on a dont_touch flop, so the spare flops are kept only once they are leaves.
foreach inst [$block getInsts] {
    if {[string match ${::spare_prefix}* [$inst getName]]} { $inst setDoNotTouch 1 }
}

report_clock_skew
save_stage 6_cts
