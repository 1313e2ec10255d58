# Floorplan: outline, keep-out, SRAM block, regions and taps

source flow/setup.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_macro.lef
read_verilog $::env(SYNTH_NETLIST)
link_design cnc
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Area to place
# Flops that the scan swap will replace are counted at their scan twin's size.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_twin $inst]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    if {[$master isSequential]} { incr flop_count }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Growth in layout
# Hold buffers on the SRAM inputs (16 SRAMs x 42 inputs x about 5), hold repair of the shift paths
# (about 0.3 a flop) and the clock trees (about 700 buffers), each at the size of a BUFx2.
set buffer_area [master_area [$db findMaster BUFx2_ASAP7_75t_R]]
set growth_cells [expr {3400 + 0.3 * $flop_count + 700}]
set growth_area [expr {$growth_cells * $buffer_area}]
set placed_area [expr {$cell_area + $growth_area + $macro_area}]

# Outline
# A 1.6:1 rectangle whose core, less the south-west keep-out (20% of the width by 30% of the
# height), holds the placed area at 54%. The width is found by bisection because the core margin
# and the keep-out both scale with it.
set utilization 0.54
set aspect 1.6
set margin 1.08
set x_grid 0.432
set y_grid 2.16
proc free_core_area {width} {
    global aspect margin
    set height [expr {$width / $aspect}]
    set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
    set keepout [expr {(0.2 * $width - $margin) * (0.3 * $height - $margin)}]
    expr {$core - $keepout}
}
set low 10.0
set high 2000.0
while {$high - $low > 0.01} {
    set middle [expr {($low + $high) / 2}]
    if {[free_core_area $middle] * $utilization < $placed_area} { set low $middle } else { set high $middle }
}
set die_width [expr {ceil($high / $x_grid) * $x_grid}]
set die_height [expr {ceil($die_width / $aspect / $y_grid) * $y_grid}]
set keepout_width [expr {ceil(0.2 * $die_width / $x_grid) * $x_grid}]
set keepout_height [expr {ceil(0.3 * $die_height / 0.54) * 0.54}]

# Frozen outline
# A speed grade keeps the released die and keep-out (FLOORPLAN_OUTLINE: die width and height, keep-out
# width and height in um), so that the SoC floorplan takes either grade. Its own synthesized area would
# give a slightly different die.
if {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) ne ""} {
    puts [format "floorplan: the synthesized area gives a die of %.3f x %.3f um; the frozen outline stands" \
        $die_width $die_height]
    lassign $::env(FLOORPLAN_OUTLINE) die_width die_height keepout_width keepout_height
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2 (%d flops after scan), growth %.1f um2 (%d cells), SRAMs %.1f um2" \
    $cell_area $flop_count $growth_area [expr {round($growth_cells)}] $macro_area]
puts [format "floorplan: die %.3f x %.3f um, keep-out %.3f x %.3f um" \
    $die_width $die_height $keepout_width $keepout_height]

# Keep-out
# Rows are cut back to its east edge, a hard placement blockage covers it, and every routing and
# cut layer gets an obstruction, so no cell, wire, via or pin can enter.
proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
set keepout_box [list 0 0 [um $keepout_width] [um $keepout_height]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > [lindex $keepout_box 3]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set first_x [expr {int(ceil(double([lindex $keepout_box 2] - [$box xMin]) / $site_width)) * $site_width + [$box xMin]}]
    set sites [expr {([$box xMax] - $first_x) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $first_x $y $orient HORIZONTAL $sites $site_width
}
odb::dbBlockage_create $block {*}$keepout_box
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$keepout_box
    }
}

# SRAM block
if {$sram_macro eq "fakeram7_256x32"} {
    # Four antenna groups side by side against the north-east corner, under a strip for the transmit
    # input registers. In each group the post banks sit above the pre banks, and the left column is
    # mirrored so that both columns face the channel between them with their pins.
    #
    # The channel holds each SRAM's 74 pin registers, about five hold buffers on each of its 42
    # inputs and the group's history control: about 4 x 74 x 0.36 + 4 x 42 x 5 x 0.09 + 100, or
    # 280 um2. A channel of 14.3 um leaves 12.5 um of rows over the group's 85 um, so that fills a
    # quarter of it and leaves room for the subtraction and for repair. Groups and banks stand about
    # two halos apart, so no row is left between them, and the post banks stay on the row grid.
    set sram_width 8.36
    set sram_height 42.0
    set halo_x 0.864
    set halo_y 0.54
    set channel_width 14.256
    set group_gap [expr {2 * $halo_x}]
    set north_strip 10.8
    set east_space 0.0
    set bank1_offset [expr {ceil(($sram_width + $channel_width) / $x_grid) * $x_grid}]
    set group_step [expr {ceil(($bank1_offset + $sram_width + $group_gap) / $x_grid) * $x_grid}]
    set bank_pitch [expr {ceil(($sram_height + 2 * $halo_y) / $y_grid) * $y_grid}]
    set block_width [expr {3 * $group_step + $bank1_offset + $sram_width}]
    set block_height [expr {$bank_pitch + $sram_height}]
    set block_x [expr {floor(($die_width - $margin - $east_space - $block_width) / $x_grid) * $x_grid}]
    set block_top [expr {floor(($die_height - $margin - $north_strip) / $y_grid) * $y_grid}]
    set block_y [expr {floor(($block_top - $block_height) / $y_grid) * $y_grid}]
} else {
    # The 128x64 derivative (floorplan notes, Derivative with 128x64 SRAMs). Its antenna groups stand two
    # by two, antennas 0 and 1 above 2 and 3, each two macros wide with a channel between them and two
    # tall, post above pre. The pre macros are flipped upright, so that their read pins face the post
    # macros' across the row boundary. The block keeps release 1.4's width and south edge, so the regions
    # around it and the pins above and beside it stay where they were, and the channels take the width
    # that the narrower macro pair leaves.
    set sram_width 16.72
    set sram_height 21.6
    set halo_x 0.864
    set halo_y 0.54
    set released_width 131.048
    set block_y 45.36
    set group_gap [expr {2 * $halo_x}]
    set bank1_offset [expr {floor((($released_width - $group_gap) / 2 - $sram_width) / $x_grid) * $x_grid}]
    set group_width [expr {$bank1_offset + $sram_width}]
    set channel_width [expr {$bank1_offset - $sram_width}]
    set group_step [expr {ceil(($group_width + $group_gap) / $x_grid) * $x_grid}]
    # A flipped macro's pins lie on the M4 tracks only on odd multiples of 1.08 um, where the rows and
    # tracks meet, so each pre macro stands 1.08 um above its group's base and its post macro two halos
    # above it, rounded to the grid.
    set flip_rise 1.08
    set bank_pitch [expr {ceil(($flip_rise + $sram_height + 2 * $halo_y) / $y_grid) * $y_grid}]
    set group_rise [expr {ceil(($bank_pitch + $sram_height) / $y_grid) * $y_grid}]
    set block_width [expr {$group_step + $group_width}]
    set block_height [expr {$group_rise + $bank_pitch + $sram_height}]
    set block_x [expr {floor(($die_width - $margin - $block_width) / $x_grid) * $x_grid}]
}
puts [format "floorplan: SRAM block %.3f x %.3f um at (%.3f, %.3f)" $block_width $block_height $block_x $block_y]

set sram_pattern {u_hist[./]g_ant\\?\[([0-3])\\?\][./]u_(pre|post)[./]u_bank([01])[./]u_ram$}
set sram_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp $sram_pattern [$inst getName] -> antenna stream bank]} {
        error "floorplan: macro [$inst getName] is not an SRAM of the histories"
    }
    if {$sram_macro eq "fakeram7_256x32"} {
        set x [expr {$block_x + $antenna * $group_step}]
        set y [expr {$stream eq "post" ? $block_y + $bank_pitch : $block_y}]
        set orient [expr {$bank == 1 ? "R0" : "MY"}]
    } else {
        set x [expr {$block_x + ($antenna % 2) * $group_step}]
        set y [expr {$block_y + ($antenna < 2 ? $group_rise : 0) + ($stream eq "post" ? $bank_pitch : $flip_rise)}]
        set orient [dict get {pre,0 R180 pre,1 MX post,0 MY post,1 R0} $stream,$bank]
    }
    if {$bank == 1} {
        set x [expr {$x + $bank1_offset}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr sram_count
}
if {$sram_count != 16} { error "floorplan: found $sram_count SRAMs, expected 16" }

# Taps
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Short rows in the channels can come out of tapcell without a tap, so each row piece that has
# none gets one at its west end here.
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set box [$inst getBBox]
    lappend tapped [list [$box xMin] [$box yMin] [$box xMax]]
}
set tap_width [[$db findMaster $tap_master] getWidth]
set added_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach tap $tapped {
        lassign $tap x y x_end
        if {$y == [$box yMin] && $x >= [$box xMin] && $x_end <= [$box xMax]} { set found 1; break }
    }
    if {$found || [$box xMax] - [$box xMin] < $tap_width} continue
    set tap [odb::dbInst_create $block [$db findMaster $tap_master] TAP_channel_$added_taps]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added_taps
}
puts "floorplan: $added_taps taps added in short rows"

# Regions
# Only registers keep their module's name after flat synthesis, so each unit's logic is found as
# the fan-in cone of its registers, up to other registers, macros and ports. A cell in the cones of
# two units stays free. The placer closes a region to every cell outside its group, so each box is
# sized from its group's area at 50%, which repair brings to about 55%, and the rest of the die
# stays open for free cells, port buffers and clock trees.
set region_fill 0.50
proc unit_cells {prefixes clock} {
    set seeds {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        if {$clock ne "" && [clock_source [[$inst findITerm CLK] getNet]] ne $clock} continue
        foreach prefix $prefixes {
            if {[string match $prefix.* [$inst getName]]} { lappend seeds $inst; break }
        }
    }
    set found [dict create]
    foreach inst $seeds { dict set found $inst 1 }
    set queue $seeds
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[dict exists $found $source] || [$master isSequential] || [$master isBlock]} continue
                dict set found $source 1
                lappend next $source
            }
        }
        set queue $next
    }
    dict keys $found
}

# Units
# A lane's region takes only its lane-clock side, so the FIFO's read side is free to sit between
# the lanes and the aligner.
set unit_prefixes {
    lane0 {u_lane0 rx_fclk0}  lane1 {u_lane1 rx_fclk1}  lane2 {u_lane2 rx_fclk2}  lane3 {u_lane3 rx_fclk3}
    west_logic {{u_aligner u_rx_dec} {}}  noise_dec {u_noise_dec {}}
    ahb {u_ahb {}}  south_logic {{u_leak u_power} {}}
}
set owners [dict create]
dict for {unit selection} $unit_prefixes {
    foreach inst [unit_cells {*}$selection] { dict lappend owners $inst $unit }
}
set unit_members [dict create]
set unit_area [dict create]
dict for {unit prefixes} $unit_prefixes { dict set unit_members $unit {}; dict set unit_area $unit 0.0 }
dict for {inst units} $owners {
    if {[llength $units] != 1} continue
    dict lappend unit_members $units $inst
    dict set unit_area $units [expr {[dict get $unit_area $units] + [master_area [$inst getMaster]]}]
}

proc add_region {unit box} {
    global unit_members unit_area
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { um $value }]
    set group [odb::dbGroup_create $region $unit]
    foreach inst [dict get $unit_members $unit] { $group addInst $inst }
    lassign $box x0 y0 x1 y1
    puts [format "floorplan: region %s %.1f %.1f %.1f %.1f, %d cells, %.0f um2 at %.0f%%" $unit {*}$box \
        [llength [dict get $unit_members $unit]] [dict get $unit_area $unit] \
        [expr {100 * [dict get $unit_area $unit] / ($x1 - $x0) / ($y1 - $y0)}]]
}

proc depth_for {unit span} {
    global x_grid
    expr {ceil(max([dict get $::unit_area $unit] / $::region_fill / $span, 4.0) / $x_grid) * $x_grid}
}

# West: one band per lane at the edge, the aligner and receive decimator beside them, and the
# noise decimator against the SRAM block.
set west_bottom [expr {$keepout_height + 0.27}]
set west_top [expr {$die_height - $margin}]
set band_height [expr {($west_top - $west_bottom) / 4}]
set lane_depth 0.0
foreach lane {0 1 2 3} { set lane_depth [expr {max($lane_depth, [depth_for lane$lane $band_height])}] }
set lane_east [expr {$margin + $lane_depth}]
foreach lane {0 1 2 3} {
    set bottom [expr {$west_bottom + $lane * $band_height}]
    add_region lane$lane [list $margin $bottom $lane_east [expr {$bottom + $band_height}]]
}
set noise_east [expr {$block_x - $halo_x}]
set west_logic_depth [depth_for west_logic [expr {$west_top - $west_bottom}]]
set noise_depth [depth_for noise_dec [expr {$west_top - $block_y}]]
# Where the two do not fit side by side, they share the width in proportion and run denser.
set west_width [expr {$noise_east - $lane_east}]
if {$west_logic_depth + $noise_depth > $west_width} {
    set west_logic_depth [expr {floor($west_width * $west_logic_depth / ($west_logic_depth + $noise_depth) / $x_grid) * $x_grid}]
    set noise_depth [expr {$west_width - $west_logic_depth}]
    puts "floorplan: the west region is over [expr {round(100 * $region_fill)}]%"
}
set west_logic_east [expr {$lane_east + $west_logic_depth}]
add_region west_logic [list $lane_east $west_bottom $west_logic_east $west_top]
add_region noise_dec [list [expr {$noise_east - $noise_depth}] $block_y $noise_east $west_top]

# South: the bus slave just east of the keep-out, and the leakage filter and power meter at the
# east end, where the residual leaves.
set south_top [expr {$block_y - $halo_y}]
# The bus slave stops below the west region, whose bottom rows it would otherwise share. A cell in
# two regions breaks the fence of the one whose group it is not in.
set ahb_top [expr {min($south_top, $west_bottom)}]
set ahb_east [expr {$keepout_width + [depth_for ahb [expr {$ahb_top - $margin}]]}]
add_region ahb [list $keepout_width $margin $ahb_east $ahb_top]
set south_east [expr {$die_width - $margin}]
set south_west [expr {$south_east - [depth_for south_logic [expr {$south_top - $margin}]]}]
add_region south_logic [list $south_west $margin $south_east $south_top]

save_stage 1_floorplan
