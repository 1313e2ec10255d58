# Spare cells for metal-only changes, placed after global placement

# Cover radius of the plan, Manhattan from the cluster's point (um). The check allows 30 um to each
# spare, and the bins, a cluster's width and legalization take up to 6 um of that.
set spare_radius 26.0

# Units that get a cluster of their own on top of the cover, at their registers' centre
set spare_focus {
    {u_ahb.u_slave.*}
    {u_ahb.u_config.*}
    {u_ahb.u_status.*}
    {u_aligner.*}
    {u_power.*}
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {2.16 * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]

# Areas closed to clusters
# The keep-out's blockage and each SRAM with its halo, widened by a cluster's size.
set closed {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {int(3.0 * $dbu)}]
    lappend closed [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc spare_open {x y} {
    foreach box $::closed {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
    }
    return 1
}

# Standard cells by bin
set weight [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set key [expr {int(($x - [$core xMin]) / $bin)}],[expr {int(($y - [$core yMin]) / $bin)}]
    dict incr weight $key
}

# Port buffers and the lane capture flops are put at the pins only after this, so the pins count
# as cells too.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
        dict incr weight [expr {int(($x - [$core xMin]) / $bin)}],[expr {int(($y - [$core yMin]) / $bin)}]
    }
}

# Empty sites
# With SPARE_COVER=core every open bin counts as holding a cell, so that a cell that a later stage puts on an
# empty site (a hold buffer of the ECO stage, say) still has every spare type within reach. The lanes' regions
# are fenced to their own cells and packed to 60%, so each gets one cluster at its centre, which reaches every
# corner of it, and no other: the cover of the repaired base otherwise put two or three clusters into one lane
# and took it over its density budget.
set cover_core [expr {[info exists ::env(SPARE_COVER)] && $::env(SPARE_COVER) eq "core"}]
set open_bins {}
set lane_boxes {}
if {$cover_core} {
    foreach region [$block getRegions] {
        if {![string match lane* [$region getName]]} continue
        foreach box [$region getBoundaries] { lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {int([$core xMin] + ($column + 0.5) * $bin)}]
            set y [expr {int([$core yMin] + ($row + 0.5) * $bin)}]
            if {![spare_open $x $y]} continue
            if {![dict exists $weight $column,$row]} { dict set weight $column,$row 1 }
            lappend open_bins $x $y
        }
    }
}
proc in_lane {x y} {
    foreach box $::lane_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# Candidate points
# Every second bin centre that is open; each covers the bins within the radius.
set candidates {}
set reach [expr {int(ceil($spare_radius * $dbu / $bin))}]
proc bins_in_reach {column row} {
    set covers {}
    for {set dx -$::reach} {$dx <= $::reach} {incr dx} {
        for {set dy -$::reach} {$dy <= $::reach} {incr dy} {
            if {(abs($dx) + abs($dy)) * 2.16 > $::spare_radius} continue
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {[dict exists $::weight $key]} { lappend covers $key }
        }
    }
    return $covers
}
for {set column 0} {$column < $columns} {incr column 2} {
    for {set row 0} {$row < $rows} {incr row 2} {
        set x [expr {int([$core xMin] + ($column + 0.5) * $bin)}]
        set y [expr {int([$core yMin] + ($row + 0.5) * $bin)}]
        if {![spare_open $x $y] || [in_lane $x $y]} continue
        lappend candidates [list $x $y [bins_in_reach $column $row]]
    }
}

# Greedy cover
# The point that covers most uncovered cells is taken until every bin with cells is covered.
set uncovered $weight
set points {}
foreach box $lane_boxes {
    lassign $box x0 y0 x1 y1
    set column [expr {int((($x0 + $x1) / 2 - [$core xMin]) / $bin)}]
    set row [expr {int((($y0 + $y1) / 2 - [$core yMin]) / $bin)}]
    set x [expr {int([$core xMin] + ($column + 0.5) * $bin)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * $bin)}]
    set covers [bins_in_reach $column $row]
    foreach key $covers { dict unset uncovered $key }
    lappend points [list $x $y cover $covers]
}
while {[dict size $uncovered]} {
    set best -1
    set best_gain 0
    set index 0
    foreach candidate $candidates {
        set gain 0
        foreach key [lindex $candidate 2] {
            if {[dict exists $uncovered $key]} { incr gain [dict get $uncovered $key] }
        }
        if {$gain > $best_gain} { set best_gain $gain; set best $index }
        incr index
    }
    if {$best < 0} { error "spares: [dict size $uncovered] bins with cells cannot be covered" }
    lassign [lindex $candidates $best] x y covers
    foreach key $covers { dict unset uncovered $key }
    lappend points [list $x $y cover $covers]
}

# Points whose bins the others cover as well are dropped, latest first.
set chosen [lreverse $points]
foreach point $chosen {
    set others [lsearch -all -inline -exact -not $points $point]
    set needed 0
    foreach key [lindex $point 3] {
        set held 0
        foreach other $others {
            if {$key in [lindex $other 3]} { set held 1; break }
        }
        if {!$held} { set needed 1; break }
    }
    if {!$needed} { set points $others }
}
set points [lmap point $points { lrange $point 0 2 }]

# Exact cover
# The bins leave a cell up to 2 um farther than its bin's centre, so every cell and pin is measured
# from the points as well, within 27 um, and one that is out of reach gets the open point that
# reaches most such.
set targets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    lappend targets [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend targets [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}] \
            [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    }
}
lappend targets {*}$open_bins
set limit [expr {($spare_radius + 1.0) * $dbu}]
proc spare_far {targets points limit} {
    set far {}
    foreach {x y} $targets {
        set reached 0
        foreach point $points {
            if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $limit} { set reached 1; break }
        }
        if {!$reached} { lappend far $x $y }
    }
    return $far
}
set far [spare_far $targets $points $limit]
while {[llength $far]} {
    lassign $far first_x first_y
    set best ""
    set best_gain 0
    foreach candidate $candidates {
        lassign $candidate x y
        if {abs($x - $first_x) + abs($y - $first_y) > $limit} continue
        set gain 0
        foreach {far_x far_y} $far {
            if {abs($x - $far_x) + abs($y - $far_y) <= $limit} { incr gain }
        }
        if {$gain > $best_gain} { set best_gain $gain; set best [list $x $y] }
    }
    if {$best eq ""} { error "spares: no open point within reach of [expr {$first_x / $dbu}] [expr {$first_y / $dbu}]" }
    lappend points [list {*}$best cover]
    set far [spare_far $far $points $limit]
}
set cover_clusters [llength $points]

# Focus clusters
# At the centre of each unit's registers, moved to the nearest open candidate at least 6 um from
# every other cluster.
foreach pattern $spare_focus {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || ![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} { error "spares: no registers match $pattern" }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set best ""
    set best_distance 1e30
    foreach candidate $candidates {
        lassign $candidate x y
        set crowded 0
        foreach point $points {
            if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) < 6.0 * $dbu} { set crowded 1; break }
        }
        if {$crowded} continue
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} { set best_distance $distance; set best [list $x $y] }
    }
    if {$best eq ""} { error "spares: no open point for $pattern" }
    lappend points [list {*}$best $pattern]
}

# Clusters
# Cells go side by side on two rows from the point, in their region's group where the point lies
# in a region, and the legalizer puts them on sites with the rest.
set scan_enable [$block findNet scan_en]
set core_clock [[$block findBTerm core_clk] getNet]
if {$scan_enable eq "NULL" || $core_clock eq "NULL"} { error "spares: scan_en or core_clk net missing" }
set row_height [expr {int(0.27 * $dbu)}]
set cluster 0
set spare_area 0.0
foreach point $points {
    lassign $point point_x point_y kind
    set group ""
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
                set group [$block findGroup [$region getName]]
            }
        }
    }
    set ties {}
    foreach {tie master pin} {high TIEHIx1_ASAP7_75t_R H low TIELOx1_ASAP7_75t_R L} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${spare_prefix}${cluster}_tie_$tie]
        set net [odb::dbNet_create $block ${spare_prefix}${cluster}_$tie]
        [$inst findITerm $pin] connect $net
        dict set ties $tie $net
    }
    set cells [list [$block findInst ${spare_prefix}${cluster}_tie_high] [$block findInst ${spare_prefix}${cluster}_tie_low]]
    foreach {master count tie} $spare_mix {
        regexp {^([A-Z0-9]+)x} $master -> type
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${spare_prefix}${cluster}_[string tolower $type]_$copy]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $core_clock }
                    SE { $iterm connect $scan_enable }
                    SI {}
                    default { $iterm connect [dict get $ties $tie] }
                }
            }
            lappend cells $inst
        }
    }
    set x $point_x
    set y [expr {$point_y - $point_y % $row_height}]
    set width 0
    foreach inst $cells {
        set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
        if {$width > 2.2 * $dbu} {
            set x $point_x
            set y [expr {$y + $row_height}]
            set width 0
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
        if {$group ne ""} { $group addInst $inst }
        set step [[$inst getMaster] getWidth]
        incr x $step
        incr width $step
    }
    foreach tie {high low} { [dict get $ties $tie] setDoNotTouch 1 }
    incr cluster
}
puts [format "spares: %d clusters (%d for the cover, %d for units), %d cells, %.1f um2" \
    $cluster $cover_clusters [expr {$cluster - $cover_clusters}] \
    [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] ${spare_prefix}*]] $spare_area]
