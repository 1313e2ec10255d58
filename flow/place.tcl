# Placement: global placement, scan stitching, repair and legalization

source flow/setup.tcl
load_stage 4_scan
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global placement
global_placement -density 0.62 -timing_driven

# Registers at pins
# The flops behind each SRAM output, and those that drive its inputs (with the inverter that
# synthesis may put behind a QN), move to the SRAM's pin edge. Each lane's capture flops move to
# their data pins. Legalization then puts them on rows.
proc sequential {inst} { expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} }
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        # Data pins only: the clock and any other wide net are left to the placer.
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} continue
        set pin [$iterm getBBox]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        # An input may come from a flop's QN through one inverter, which moves with it.
        set near {}
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {[sequential $cell]} { lappend near $cell; continue }
            if {![$other isOutputSignal] || ![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} continue
            foreach input [$cell getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set source [[$input getNet] getFirstOutput]
                if {$source ne "NULL" && [sequential [$source getInst]]} { lappend near $cell [$source getInst] }
            }
        }
        foreach cell $near {
            set width [[$cell getMaster] getWidth]
            set x [expr {$mirrored ? [$pin xMax] + $dbu / 2 : [$pin xMin] - $dbu / 2 - $width}]
            $cell setLocation [expr {int($x)}] [expr {int($y)}]
            incr moved
        }
    }
}
foreach bterm [$block getBTerms] {
    if {![regexp {^rx_(data|frame)[0-3]} [$bterm getName]]} continue
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[sequential [$iterm getInst]]} {
            [$iterm getInst] setLocation [expr {[[$block getCoreArea] xMin] + $dbu / 2}] [expr {int($y)}]
            incr moved
        }
    }
}
puts "place: $moved cells moved to their pins"

# Spare cells
# Only a base that is to take metal-only changes gets them (floorplan notes, Spare cells). They are
# placed once the registers stand at their pins, and before the chains are stitched.
set spare_cells [expr {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)}]
if {$spare_cells} { source flow/spares.tcl }

# Scan chains
# Flops are grouped by clock and edge, and each group is ordered by location (snake). Chains 0 to 7
# split the core_clk flops into eight slices from west to east, chain 8 takes hclk and chains 9 to 12
# take one lane each, its falling-edge flops first. This order serves until the clock tree is built,
# when the tree stage stitches every chain again by leaf.
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { error "scan: no clock port found for [$inst getName]" }
    dict lappend groups $clock,$edge $inst
}

set chains {}
if {[dict exists $groups core_clk,L]} { error "scan: falling-edge flops on core_clk" }
set core_flops [lmap entry [lsort -integer -index 0 [lmap inst [dict get $groups core_clk,H] {
    list [lindex [$inst getLocation] 0] $inst
}]] { lindex $entry 1 }]
set slice [expr {int(ceil([llength $core_flops] / 8.0))}]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend chains [snake [lrange $core_flops [expr {$chain * $slice}] [expr {($chain + 1) * $slice - 1}]]]
}
lappend chains [snake [dict get $groups hclk,H]]
foreach lane {0 1 2 3} {
    set falling [expr {[dict exists $groups rx_fclk$lane,L] ? [dict get $groups rx_fclk$lane,L] : {}}]
    lappend chains [concat [snake $falling] [snake [dict get $groups rx_fclk$lane,H]]]
}
set stitched 0
foreach key [dict keys $groups] { incr stitched [llength [dict get $groups $key]] }
if {$stitched != [llength [join $chains]]} { error "scan: flops on clocks other than the chains' own" }

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set chain 0
foreach flops $chains {
    set previous [port_net scan_in\[$chain\]]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    # scan_out is tied low in the RTL. The tie cell goes, and the port takes the chain's last QN.
    set bterm [$block findBTerm scan_out\[$chain\]]
    set tied [$bterm getNet]
    $bterm disconnect
    if {$tied ne "NULL"} {
        if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
    $bterm connect $previous
    puts "scan: chain $chain has [llength $flops] flops"
    incr chain
}

# Port buffers
estimate_parasitics -placement
buffer_ports

# A port that the logic never reads (htrans[0], for one) gets a buffer of its own, kept by
# dont_touch. With no load, the port would count as an unconstrained endpoint once its delay has a
# reference pin, and it would lack the buffer that every switching port needs.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    if {[llength [$net getITerms]] > 0} continue
    # Plain names for the buffer and its net. A bracket in them does not survive the parasitics
    # file, whose reader then rejects the whole file at power analysis.
    set plain [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] unread_$plain]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [odb::dbNet_create $block unread_${plain}_out]
    $buffer setDoNotTouch 1
    puts "place: [$bterm getName] is read by nothing and gets a buffer of its own"
}

# Repair
limit_fanout
repair_design

# Legalization
detailed_placement
if {$spare_cells} {
    foreach inst [$block getInsts] {
        if {[string match ${::spare_prefix}* [$inst getName]]} { $inst setPlacementStatus FIRM }
    }
}
check_placement -verbose

save_stage 5_place
