# Floorplan and scan check on a placed or finished design

source flow/setup.tcl
set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_place.odb"}]
read_db $checked_db
set checked_stage [file rootname [file tail $checked_db]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} { incr ::failures }
}
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
# Fill and decap cells of the finish stage count neither for utilization nor for density.
proc fill_cell {inst} { regexp {^(FILLER|DECAP)} [[$inst getMaster] getName] }

# Outline and keep-out
set die [$block getDieArea]
set die_width [microns [$die getDX]]
set die_height [microns [$die getDY]]
verdict [expr {abs($die_width / $die_height - 1.6) < 0.02}] \
    [format "outline %.3f x %.3f um, aspect %.3f (1.6)" $die_width $die_height [expr {$die_width / $die_height}]]
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} { set keepout $box }
}
verdict [expr {$keepout ne ""}] "keep-out blockage at the south-west corner"
set keepout_width [microns [$keepout getDX]]
set keepout_height [microns [$keepout getDY]]
verdict [expr {$keepout_width >= 0.2 * $die_width && $keepout_width < 0.2 * $die_width + 0.5 &&
               $keepout_height >= 0.3 * $die_height && $keepout_height < 0.3 * $die_height + 0.6}] \
    [format "keep-out %.3f x %.3f um (20%% x 30%%)" $keepout_width $keepout_height]

proc overlaps {box other} {
    expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}
}
set intruders 0
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout]} { incr intruders }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { if {[overlaps $box $keepout]} { incr intruders } }
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] { if {[overlaps $box $keepout]} { incr intruders } }
    }
}
verdict [expr {$intruders == 0}] "keep-out holds no cell, pin or supply wire ($intruders found)"
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$keepout xMin] && [$box yMax] == [$keepout yMax] && [$box xMax] == [$keepout xMax]} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
set unblocked {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $blocked_layers} { lappend unblocked [$layer getName] }
}
verdict [expr {![llength $unblocked]}] "keep-out blocks every routing and cut layer (open: $unblocked)"

# Utilization
set core [$block getCoreArea]
set placed 0.0
foreach inst [$block getInsts] {
    if {[fill_cell $inst]} continue
    set box [$inst getBBox]
    set placed [expr {$placed + double([$box getDX]) * [$box getDY]}]
}
set free [expr {double([$core getDX]) * [$core getDY] -
                double(min([$keepout xMax], [$core xMax]) - [$core xMin]) * (min([$keepout yMax], [$core yMax]) - [$core yMin])}]
set utilization [expr {100 * $placed / $free}]
# Sized for 54% at synthesis; repair and scan add a few points by placement.
verdict [expr {$utilization >= 50 && $utilization <= 60}] \
    [format "utilization over the core less the keep-out %.1f%% (50 to 60)" $utilization]

# SRAMs
# Bank 0 is mirrored and bank 1 is not, so both face the group's channel; post banks sit above pre
# banks, and every SRAM is on the site grid, in the north-east quarter.
set sram_pattern {u_hist[./]g_ant\\?\[([0-3])\\?\][./]u_(pre|post)[./]u_bank([01])[./]u_ram$}
set srams 0
set sram_south [$die yMax]
set sram_west [$die xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set sram_south [expr {min($sram_south, [$box yMin])}]
    set sram_west [expr {min($sram_west, [$box xMin])}]
    if {![regexp $sram_pattern $name -> antenna stream bank]} {
        verdict 0 "macro $name is not a history SRAM"
        continue
    }
    incr srams
    if {$sram_macro eq "fakeram7_256x32"} {
        set expected [expr {$bank == 0 ? "MY" : "R0"}]
    } else {
        set expected [dict get {pre,0 R180 pre,1 MX post,0 MY post,1 R0} $stream,$bank]
    }
    if {[$inst getOrient] ne $expected} { verdict 0 "$name is [$inst getOrient], not $expected" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { verdict 0 "$name is not fixed" }
    if {[$box xMin] % 54 || [$box yMin] % 270} { verdict 0 "$name is off the site grid" }
    if {[microns [$box xMin]] < $die_width / 3 || [microns [$box yMin]] < $die_height / 4} {
        verdict 0 "$name lies outside the north-east block"
    }
    dict set places $antenna,$stream,$bank $box
}
verdict [expr {$srams == 16}] "16 history SRAMs found ($srams)"
set order_ok 1
for {set antenna 0} {$antenna < 4} {incr antenna} {
    foreach bank {0 1} {
        if {![dict exists $places $antenna,post,$bank] || ![dict exists $places $antenna,pre,$bank]} { set order_ok 0; continue }
        if {[[dict get $places $antenna,post,$bank] yMin] <= [[dict get $places $antenna,pre,$bank] yMin]} { set order_ok 0 }
    }
    foreach stream {pre post} {
        if {![dict exists $places $antenna,$stream,0] || ![dict exists $places $antenna,$stream,1]} continue
        if {[[dict get $places $antenna,$stream,0] xMax] >= [[dict get $places $antenna,$stream,1] xMin]} { set order_ok 0 }
    }
}
verdict $order_ok "groups: post above pre, mirrored bank 0 west of bank 1"

# Pins by edge
# Each interface on its edge and stretch; layers within M2 to M7.
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[$box getTechLayer] getRoutingLevel]
}
proc edge_of {x y} {
    global die_width die_height
    if {$x < 0.1} { return west }
    if {$x > $die_width - 0.1} { return east }
    if {$y < 0.1} { return south }
    if {$y > $die_height - 0.1} { return north }
    return inside
}
set sram_top_y [microns $sram_south]
set rules [list \
    {rx_fclk* rx_data* rx_frame* rx_rst_n} west  [list y $keepout_height $die_height] \
    {core_clk core_rst_n tx_pre_* tx_post_*} north [list x 0 $die_width] \
    {res_*} east [list y 0 $sram_top_y] \
    {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp} south \
        [list x $keepout_width [expr {$die_width / 2}]] \
    {scan_*} south [list x [expr {$die_width / 2}] $die_width]]
set misplaced {}
set placed_ports 0
foreach {patterns edge span} $rules {
    lassign $span axis low high
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
        if {!$match} continue
        incr placed_ports
        lassign [pin_place $name] x y level
        set along [expr {$axis eq "x" ? $x : $y}]
        if {[edge_of $x $y] ne $edge || $along < $low || $along > $high || $level < 2 || $level > 7} {
            lappend misplaced "$name ([edge_of $x $y] [format %.1f $along] M$level)"
        }
    }
}
verdict [expr {![llength $misplaced] && $placed_ports == [llength [$block getBTerms]] - 2}] \
    "ports on their edges, $placed_ports of [expr {[llength [$block getBTerms]] - 2}] signal ports [lrange $misplaced 0 5]"
set core_clk_x [lindex [pin_place core_clk] 0]
verdict [expr {abs($core_clk_x - $die_width / 2) < 5}] [format "core_clk at the middle of the north edge (%.1f um)" $core_clk_x]
foreach lane {0 1 2 3} {
    set clock_y [lindex [pin_place rx_fclk$lane] 1]
    set below 0
    set above 0
    foreach bterm [$block getBTerms] {
        if {![string match rx_data$lane* [$bterm getName]] && [$bterm getName] ne "rx_frame$lane"} continue
        if {[lindex [pin_place [$bterm getName]] 1] < $clock_y} { incr below } else { incr above }
    }
    verdict [expr {abs($below - $above) <= 1}] "lane $lane clock pin between its data pins ($below below, $above above)"
}

# Routing layers
verdict [expr {$signal_layers eq {M2 M7} && $clock_layers eq {M4 M7} && $supply_top_layer eq "M9"}] \
    "flow layers: signals $signal_layers, clocks $clock_layers, supplies up to $supply_top_layer"
set high_wires 0
set keepout_wires 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} { incr high_wires }
        if {[$shape xMin] < [$keepout xMax] && [$shape yMin] < [$keepout yMax]} { incr keepout_wires }
    }
}
verdict [expr {$high_wires == 0}] "no signal wire above M7 ($high_wires)"
verdict [expr {$keepout_wires == 0}] "no signal wire or via in the keep-out ($keepout_wires)"

# Regions apart
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend region_boxes [list [$region getName] $box] }
}
set overlapping {}
foreach first $region_boxes {
    foreach second $region_boxes {
        lassign $first first_name first_box
        lassign $second second_name second_box
        if {[string compare $first_name $second_name] >= 0} continue
        if {[overlaps $first_box $second_box]} { lappend overlapping "$first_name/$second_name" }
    }
}
verdict [expr {![llength $overlapping]}] "no two regions overlap ($overlapping)"

# Density per region
# Budget 55% after placement, with 5 points for the spread of the placer. Later stages add clock
# and repair buffers, so there the figures are only printed.
set placed_stage [string match *5_place* [file tail $checked_db]]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set used 0.0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [fill_cell $inst]} continue
            set cell [$inst getBBox]
            set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set used [expr {$used + double([$cell getDX]) * [$cell getDY]}]
            }
        }
        set density [expr {100 * $used / [$box getDX] / [$box getDY]}]
        set text [format "region %s density %.1f%% (60 after placement)" [$region getName] $density]
        if {$placed_stage} { verdict [expr {$density <= 60}] $text } else { puts "info  $text" }
    }
}

# SRAM read registers
# The first flop after each SRAM output stands within 5 um of the SRAM's pin edge.
set far 0
set read_flops 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set reader [$load getInst]
            if {$reader eq $inst || ![[$reader getMaster] isSequential]} continue
            incr read_flops
            set reader_box [$reader getBBox]
            set reader_x [expr {([$reader_box xMin] + [$reader_box xMax]) / 2}]
            if {abs($reader_x - $pin_x) > 5 * $dbu} { incr far }
        }
    }
}
verdict [expr {$far == 0}] "SRAM outputs read by flops at the pins ($far of $read_flops beyond 5 um)"

# Scan chains
# Each chain runs from scan_in[N] through SI and QN to scan_out[N], within one clock and edge, with
# a lane's falling-edge flops first. No synchronizer stage is on a chain, and every scan flop is on
# exactly one.
proc chain_clock {inst} { clock_source [[$inst findITerm CLK] getNet] }
proc buffered_loads {net} {
    # The pins and ports that a net reaches directly or through buffers and inverter pairs that
    # repair may have added, as pairs of kind and object.
    set loads {}
    set queue [list $net]
    for {set depth 0} {$depth < 16 && [llength $queue]} {incr depth} {
        set next {}
        foreach current $queue {
            foreach bterm [$current getBTerms] { lappend loads port $bterm }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                    foreach out [[$iterm getInst] getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] } }
                } else {
                    lappend loads pin $iterm
                }
            }
        }
        set queue $next
    }
    return $loads
}
proc next_scan_flop {net} {
    foreach {kind load} [buffered_loads $net] {
        if {$kind eq "pin" && [[$load getMTerm] getName] eq "SI"} { return [$load getInst] }
    }
    return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set on_chains 0
set lengths {}
set leaf_runs 0
set chain_leaves 0
set chain_faults {}
set expected_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                     hclk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}
for {set chain 0} {$chain < 13} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set seen_rising 0
    set last ""
    set leaves {}
    while {$net ne "NULL"} {
        set flop [next_scan_flop $net]
        if {$flop eq ""} break
        set last $flop
        incr length
        set leaf [list [[$flop findITerm CLK] getNet] [string range [[$flop getMaster] getName] 0 3]]
        if {[lindex $leaves end] ne $leaf} { lappend leaves $leaf }
        set name [$flop getName]
        if {[string match *u_sync*stage* $name] || [string match *rst_sync* $name]} { lappend chain_faults "$chain: synchronizer $name" }
        if {[chain_clock $flop] ne [lindex $expected_clocks $chain]} { lappend chain_faults "$chain: $name on [chain_clock $flop]" }
        set rising [string match SDFH* [[$flop getMaster] getName]]
        if {$seen_rising && !$rising} { lappend chain_faults "$chain: falling-edge $name after rising-edge flops" }
        if {$rising} { set seen_rising 1 }
        set net [[$flop findITerm QN] getNet]
        if {$length > 100000} break
    }
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set reaches [expr {$last ne "" && [list port $out_bterm] in [lmap {kind load} [buffered_loads [[$last findITerm QN] getNet]] { list $kind $load }]}]
    if {!$reaches} { lappend chain_faults "$chain: does not reach scan_out\[$chain\]" }
    incr on_chains $length
    lappend lengths $length
    incr leaf_runs [llength $leaves]
    incr chain_leaves [llength [lsort -unique $leaves]]
    puts "      chain $chain: $length flops, [llength $leaves] runs of one clock leaf"
}
verdict [expr {![llength $chain_faults] && $on_chains == $scan_flops}] \
    "13 chains hold all $scan_flops scan flops ($on_chains stitched) [lrange $chain_faults 0 4]"

# Balance and leaf order
# The eight core_clk chains are slices of one order, so they differ by less than eight flops, plus
# whatever flops an ECO has joined to them (CHAIN_ECO_FLOPS). After the tree, each leaf's flops of one
# edge stand together on a chain, so a chain has one run of each leaf and edge it holds.
set eco_flops [expr {[info exists ::env(CHAIN_ECO_FLOPS)] ? $::env(CHAIN_ECO_FLOPS) : 0}]
set core_lengths [lrange $lengths 0 7]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict [expr {$spread < 8 + $eco_flops}] \
    "core_clk chains balanced ($spread flops between the longest and the shortest, under [expr {8 + $eco_flops}])"
if {$checked_stage ne "5_place"} {
    verdict [expr {$leaf_runs == $chain_leaves}] \
        "every clock leaf's flops of one edge consecutive on their chains ($leaf_runs runs of $chain_leaves leaves and edges)"
}

# scan_en tree
set largest 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set largest [expr {max($largest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach out [[$iterm getInst] getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] } }
    }
}
verdict [expr {$largest <= 25}] "scan_en drives a buffer tree (largest fan-out $largest, 25)"

# Spare cells
# Judged where the base has them (SPARE_CELLS). A spare counts as used once its output drives a net,
# and the cover is judged over all spares, used ones included, since it is a property of the base.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
    set spares [dict create]
    set spare_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [fill_cell $inst] || [string match TAPCELL* [$master getName]]} continue
        set cell_area [expr {$cell_area + [master_area $master]}]
        if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> cluster]} {
            dict lappend spares $cluster $inst
            set spare_area [expr {$spare_area + [master_area $master]}]
        }
    }
    set clusters [dict size $spares]

    # Count by type
    set missing {}
    foreach cluster [dict keys $spares] {
        set expected [list TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R]
        foreach {master count tie} $spare_mix { lappend expected {*}[lrepeat $count $master] }
        set found [lsort [lmap inst [dict get $spares $cluster] { [$inst getMaster] getName }]]
        if {$found ne [lsort $expected]} { lappend missing $cluster }
    }
    set per_cluster [expr {2 + [tcl::mathop::+ {*}[lmap {master count tie} $spare_mix { set count }]]}]
    verdict [expr {$clusters > 0 && ![llength $missing]}] \
        "spare cells: $clusters clusters of $per_cluster cells, [expr {$clusters * $per_cluster}] in all, each of the planned mix (short: [lrange $missing 0 4])"

    # Area share
    set share [expr {100.0 * $spare_area / $cell_area}]
    verdict [expr {$share <= 1.0}] [format "spare area %.1f um2, %.2f%% of %.0f um2 of standard cells (1%%)" $spare_area $share $cell_area]

    # Placement and dont_touch
    # The spare flops are kept only once they hang on the tree.
    set loose {}
    foreach cluster [dict keys $spares] {
        foreach inst [dict get $spares $cluster] {
            set kept [expr {[$inst isDoNotTouch] || ($checked_stage eq "5_place" && [[$inst getMaster] isSequential])}]
            if {[$inst getPlacementStatus] ni {FIRM LOCKED} || !$kept} { lappend loose [$inst getName] }
        }
    }
    verdict [expr {![llength $loose]}] "every spare fixed and dont_touch (not: [lrange $loose 0 4])"

    # Tie-offs
    # An unused spare has its output open and every input on its own cluster's tie of the planned level;
    # the flop has its D tied low, its clock from core_clk and its SE on the scan_en tree. A used one
    # has no input left floating. Each tie drives only its own cluster's spares.
    set tie_faults {}
    set used {}
    foreach cluster [dict keys $spares] {
        set levels [dict create]
        foreach {master count tie} $spare_mix { dict set levels $master $tie }
        foreach inst [dict get $spares $cluster] {
            set master [[$inst getMaster] getName]
            if {[regexp {^TIE(HI|LO)} $master -> level]} {
                set net [[$inst findITerm [expr {$level eq "HI" ? "H" : "L"}]] getNet]
                if {$net eq "NULL" || [$net getName] ne "${spare_prefix}${cluster}_[expr {$level eq "HI" ? "high" : "low"}]"} {
                    lappend tie_faults "[$inst getName] drives no tie net of its cluster"
                    continue
                }
                foreach iterm [$net getITerms] {
                    set load [$iterm getInst]
                    if {$load ne $inst && ![string match ${spare_prefix}${cluster}_* [$load getName]]} {
                        lappend tie_faults "[$net getName] reaches [$load getName]"
                    }
                }
                continue
            }
            if {![dict exists $levels $master]} {
                lappend tie_faults "[$inst getName] is a $master, not of the mix"
                continue
            }
            set is_used [expr {![[$inst getMaster] isSequential] && [[$inst findITerm Y] getNet] ne "NULL"}]
            set tie_net ${spare_prefix}${cluster}_[dict get $levels $master]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend tie_faults "[$inst getName]/$pin floating"
                } elseif {$pin eq "CLK"} {
                    if {[clock_source $net] ne "core_clk"} { lappend tie_faults "[$inst getName]/CLK not on core_clk" }
                    for {set depth 0} {$depth < 16 && ![llength [$net getBTerms]]} {incr depth} {
                        set driver [[$net getFirstOutput] getInst]
                        if {[string match ICG* [[$driver getMaster] getName]]} { lappend tie_faults "[$inst getName]/CLK behind a clock gate"; break }
                        set net [[$driver findITerm A] getNet]
                    }
                } elseif {$pin in {SE SI}} {
                } elseif {$pin eq "D" && [$net getName] ne $tie_net} {
                    set is_used 1
                } elseif {!$is_used && [$net getName] ne $tie_net} {
                    lappend tie_faults "[$inst getName]/$pin on [$net getName], not $tie_net"
                }
            }
            if {$is_used} { lappend used [$inst getName] }
        }
    }
    verdict [expr {![llength $tie_faults]}] \
        "every unused spare tied off within its cluster (faults: [lrange $tie_faults 0 4])"
    set expected_used [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : 0}]
    verdict [expr {[llength $used] == $expected_used}] "[llength $used] spares used by ECOs ($expected_used expected: [lrange $used 0 11])"

    # Cover
    # Every standard cell within 30 um, Manhattan between centres, of a spare of each type. Clusters
    # out of reach of a cell are skipped by their extent.
    set reach [expr {30.0 * $dbu}]
    set centres {}
    foreach cluster [dict keys $spares] {
        set cells {}
        set extent 0
        set anchor [lindex [dict get $spares $cluster] 0]
        set anchor_x [expr {([[$anchor getBBox] xMin] + [[$anchor getBBox] xMax]) / 2}]
        set anchor_y [expr {([[$anchor getBBox] yMin] + [[$anchor getBBox] yMax]) / 2}]
        foreach inst [dict get $spares $cluster] {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set extent [expr {max($extent, abs($x - $anchor_x) + abs($y - $anchor_y))}]
            set type [[$inst getMaster] getName]
            if {![string match TIE* $type]} { lappend cells $type $x $y }
        }
        lappend centres [list $anchor_x $anchor_y $extent $cells]
    }
    set types [lsort -unique [lmap {master count tie} $spare_mix { set master }]]
    set uncovered 0
    set far_cells {}
    set worst 0.0
    set worst_cell ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [fill_cell $inst] || [string match TAPCELL* [$master getName]]} continue
        if {[string match ${spare_prefix}* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest [dict create]
        foreach centre $centres {
            lassign $centre anchor_x anchor_y extent cells
            if {abs($x - $anchor_x) + abs($y - $anchor_y) > $reach + $extent} continue
            foreach {type spare_x spare_y} $cells {
                set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
                if {![dict exists $nearest $type] || $distance < [dict get $nearest $type]} { dict set nearest $type $distance }
            }
        }
        set farthest 0
        foreach type $types {
            set distance [expr {[dict exists $nearest $type] ? [dict get $nearest $type] : 1e12}]
            set farthest [expr {max($farthest, $distance)}]
        }
        if {$farthest > $reach} {
            incr uncovered
            if {[llength $far_cells] < 5} { lappend far_cells [format "%s at %.1f %.1f" [$inst getName] [microns $x] [microns $y]] }
        }
        if {$farthest > $worst} { set worst $farthest; set worst_cell [$inst getName] }
    }
    set farthest_text [expr {$worst > 1e11 ? "a type out of reach" : [format "farthest %.1f um" [microns $worst]]}]
    verdict [expr {$uncovered == 0}] "every standard cell within 30 um of a spare of each type ($uncovered not, $farthest_text at $worst_cell; [join $far_cells {, }])"
}

if {$failures} {
    puts "check_floorplan: $failures checks failed on $checked_db"
    exit 1
}
puts "check_floorplan: all checks passed on $checked_db"
