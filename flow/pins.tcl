# Pins by interface and edge

source flow/setup.tcl
load_stage 1_floorplan
read_constraints

set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Landmarks
# The keep-out is the blockage at the origin, and the SRAM block the box round all macros.
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == 0 && [$box yMin] == 0} {
        set keepout_width [microns [$box xMax]]
        set keepout_height [microns [$box yMax]]
    }
}
set sram_x [microns [$die xMax]]
set sram_y [microns [$die yMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram_x [expr {min($sram_x, [microns [[$inst getBBox] xMin]])}]
    set sram_y [expr {min($sram_y, [microns [[$inst getBBox] yMin]])}]
}
set margin [microns [[$block getCoreArea] xMin]]

# Placement along an edge
# Ports are spread evenly from begin to end in the order given, west to east or south to north.
# West and east pins are on M4, north and south pins on M5.
proc place_along {edge begin end ports} {
    global die_width die_height
    set count [llength $ports]
    if {$count == 0} { error "pins: nothing to place on $edge from $begin" }
    set step [expr {$count > 1 ? ($end - $begin) / ($count - 1) : 0}]
    set layer [expr {$edge in {west east} ? "M4" : "M5"}]
    foreach port $ports {
        set along [expr {$begin + [lsearch -exact $ports $port] * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    }
}

proc port_names {patterns} {
    set names [lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]]
    if {![llength $names]} { error "pins: no port matches '$patterns'" }
    return $names
}

# Receive lanes, west edge above the keep-out
# One band per lane, lane 0 lowest. The forwarded clock sits in the middle of its lane's 17 data
# and frame pins, so that every bit sees about the same wire to its capture flop.
set pin_step 0.576
set band_height [expr {($die_height - $margin - $keepout_height) / 4}]
foreach lane {0 1 2 3} {
    set data [port_names rx_data$lane*]
    set ordered [concat [lrange $data 0 7] rx_fclk$lane [lrange $data 8 15] rx_frame$lane]
    set center [expr {$keepout_height + ($lane + 0.5) * $band_height}]
    set half [expr {([llength $ordered] - 1) * $pin_step / 2}]
    place_along west [expr {$center - $half}] [expr {$center + $half}] $ordered
}
place_along west [expr {$die_height - $margin - 2.0}] [expr {$die_height - $margin - 2.0}] [port_names rx_rst_n]

# Core clock and reset, middle of the north edge
set middle [expr {$die_width / 2}]
place_along north [expr {$middle - 0.48}] [expr {$middle + 0.48}] [port_names {core_rst_n core_clk}]

# Transmit copies, north edge over the SRAM block
set sram_east [expr {$die_width - $margin - 2.0}]
set tx_pre [port_names {tx_pre_data* tx_pre_valid tx_pre_ant*}]
set tx_post [port_names {tx_post_data* tx_post_valid tx_post_ant*}]
set tx_begin [expr {min($sram_x, $middle - 20.0)}]
place_along north $tx_begin [expr {$middle - 2.0}] $tx_pre
place_along north [expr {$middle + 2.0}] $sram_east $tx_post

# Residual, east edge below the SRAMs
# The block's south edge is taken on the 2.16 um grid, because the 128x64 derivative's lowest macros stand
# 1.08 um above it (floorplan notes, Derivative with 128x64 SRAMs) and its pins must be release 1.4's.
set sram_south [expr {floor($sram_y / 2.16 + 1e-6) * 2.16}]
place_along east [expr {$margin + 2.0}] [expr {$sram_south - 2.0}] [port_names {res_data* res_valid res_ant*}]

# AHB-Lite, south edge just east of the keep-out
set ahb [port_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}]
set ahb_begin [expr {$keepout_width + 2.0}]
place_along south $ahb_begin [expr {$ahb_begin + ([llength $ahb] - 1) * 0.384}] $ahb

# Scan, east part of the south edge
set scan [port_names {scan_en scan_in* scan_out*}]
place_along south [expr {0.7 * $die_width}] [expr {$die_width - $margin - 4.0}] $scan

# Every port placed
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] in {NONE UNPLACED}} { error "pins: [$bterm getName] is not placed" }
    }
    if {![llength [$bterm getBPins]]} { error "pins: [$bterm getName] has no pin" }
}

save_stage 2_pins
