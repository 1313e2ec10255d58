# Read-back of the block's abstract and timing view at one corner, in a parent that instantiates cnc

set platform_dir $::env(PLATFORM_DIR)
if {[info exists ::env(LAYOUT_THREADS)]} { set_thread_count $::env(LAYOUT_THREADS) }
set corner $::env(LAYOUT_CORNERS)
if {[llength $corner] != 1} { error "readback: name exactly one corner (LAYOUT_CORNERS), not '$corner'" }
set handoff_dir $::env(HANDOFF_DIR)
lassign $::env(HANDOFF_OUTLINE) die_width die_height keepout_width keepout_height
set failures {}
proc fail {text} { lappend ::failures $text }

# Parent
# Its own registers are RVT flops of the kit, so only that library is read beside the block's view,
# and an SRAM of the kit stands in for the macro of the keep-out.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $handoff_dir/cnc.lef
read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_[string toupper $corner]_nldm_2*.lib*]] 0]
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $handoff_dir/cnc_$corner.lib
read_verilog flow/readback_top.v
link_design cnc_readback_top

# Outline
set master [[ord::get_db] findMaster cnc]
if {$master eq "NULL"} { error "readback: the abstract holds no macro cnc" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set width [um [$master getWidth]]
set height [um [$master getHeight]]
puts [format "readback: abstract %.3f x %.3f um, class %s" $width $height [$master getType]]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    fail [format "outline %.3f x %.3f um, not %.3f x %.3f" $width $height $die_width $die_height]
}

# Keep-out
# Nothing of the block may cover the keep-out, on any layer, so the parent can use it.
proc in_keepout {box} {
    expr {[um [$box xMin]] < $::keepout_width && [um [$box yMin]] < $::keepout_height}
}
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[in_keepout $box]} { fail "obstruction on $layer reaches into the keep-out" }
    dict set covered $layer [expr {([dict exists $covered $layer] ? [dict get $covered $layer] : 0.0)
        + [um [$box getDX]] * [um [$box getDY]]}]
}
set open_area [expr {$die_width * $die_height - $keepout_width * $keepout_height}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set area [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
    if {abs($area - $open_area) > 0.01} {
        fail [format "obstructions on %s cover %.1f um2, not the die less the keep-out (%.1f um2)" $layer $area $open_area]
    }
}
puts [format "readback: obstructions on %s, M1 to M7 each %.1f um2 (die less the keep-out)" \
    [join [dict keys $covered] " "] $open_area]

# Pins
# Every signal pin is one shape on an edge, on M4 at the west and east edges and M5 at the north and
# south edges, and outside the keep-out. The supply pins are on M9 alone.
set lef_pins {}
set by_edge {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne "M9"} { fail "$name has a shape on [[$box getTechLayer] getName]" }
            if {[in_keepout $box]} { fail "$name reaches into the keep-out" }
        }
        puts "readback: supply pin $name, [llength $boxes] shapes on M9"
        continue
    }
    lappend lef_pins $name
    if {[llength $boxes] != 1} { fail "$name has [llength $boxes] shapes"; continue }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set edge ""
    if {[$box xMin] == 0} { set edge west }
    if {[$box xMax] == [$master getWidth]} { set edge east }
    if {[$box yMin] == 0} { set edge south }
    if {[$box yMax] == [$master getHeight]} { set edge north }
    set wanted [expr {$edge in {west east} ? "M4" : "M5"}]
    if {$edge eq ""} {
        fail "$name lies on no edge"
    } elseif {$layer ne $wanted} {
        fail "$name is on $layer at the $edge edge"
    }
    if {[in_keepout $box]} { fail "$name lies in the keep-out" }
    dict incr by_edge "$edge $layer"
}
puts "readback: [llength $lef_pins] signal pins, [join [lmap {key count} $by_edge { format "%d %s" $count $key }] {, }]"

# Timing view
set library_cell [get_lib_cells cnc_$corner/cnc]
set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $library_cell] { get_property $pin name }]]
set lib_pins [lsearch -all -inline -not -regexp $lib_pins {^(VDD|VSS)$}]
foreach pin $lib_pins { if {$pin ni $lef_pins} { fail "$pin is in the timing view but not in the abstract" } }
foreach pin $lef_pins { if {$pin ni $lib_pins} { fail "$pin is in the abstract but not in the timing view" } }

# Arcs of the view, by the pin they end at: from pin, kind and edge of the from pin
with_output_to_variable report { report_lib_cell cnc_$corner/cnc }
set arcs {}
set to ""
set role ""
foreach line [split $report \n] {
    if {[regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
        set role ""
        continue
    }
    if {$to eq ""} continue
    if {$role eq ""} {
        regexp {^  (\S.*)$} $line -> role
    } elseif {[regexp {^  ([\^v]) -> [\^v]$} $line -> edge]} {
        dict lappend arcs $to [list $from $role [expr {$edge eq "^" ? "rise" : "fall"}]]
        set to ""
    }
}
proc has_arc {pin from role edge} {
    if {![dict exists $::arcs $pin]} { return 0 }
    expr {[list $from $role $edge] in [dict get $::arcs $pin]}
}
set kinds {}
dict for {pin list} $arcs { foreach arc $list { dict incr kinds [lindex $arc 1] } }
puts "readback: arcs of cnc_$corner/cnc by kind: [join [lmap {kind count} $kinds { format "%s %d" $kind $count }] {, }]"

# Clock pins carry the tree's insertion delay.
set clock_pins {core_clk hclk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}
foreach clock $clock_pins {
    foreach role {{min clock tree path} {max clock tree path}} {
        if {![has_arc $clock $clock $role rise]} { fail "$clock has no $role" }
    }
}

# Inputs are checked against their clock, the lane pins on both edges of their forwarded clock.
set inputs [list core_clk {tx_pre_* tx_post_*} rise \
                 hclk {hsel haddr* htrans[1] hwrite hsize* hwdata* hready hresetn} rise]
foreach lane {0 1 2 3} { lappend inputs rx_fclk$lane [list rx_data$lane* rx_frame$lane] {rise fall} }
set checked 0
foreach {clock patterns edges} $inputs {
    foreach pattern $patterns {
        # Names without a star are taken whole, since their brackets are no glob.
        set match [expr {[string match {*\**} $pattern] ? "-glob" : "-exact"}]
        set pins [lsearch -all -inline $match $lib_pins $pattern]
        if {![llength $pins]} { fail "no pin matches $pattern" }
        foreach pin $pins {
            foreach role {setup hold} {
                foreach edge $edges {
                    if {![has_arc $pin $clock $role $edge]} { fail "$pin has no $role check on the $edge edge of $clock" }
                }
            }
            incr checked
        }
    }
}

# Outputs come from a register of their clock.
set outputs {core_clk {res_*} hclk {hrdata* hreadyout hresp}}
foreach {clock patterns} $outputs {
    foreach pattern $patterns {
        foreach pin [lsearch -all -inline -glob $lib_pins $pattern] {
            if {![has_arc $pin $clock {Reg Clk to Q} rise]} { fail "$pin has no clock-to-output arc from $clock" }
            incr checked
        }
    }
}
puts "readback: $checked data pins checked against their clocks, [llength $clock_pins] clock pins with insertion delay"

# Paths through the block
# The parent's clocks come from its ports without a tree of their own, so the core_clk paths show the
# block's insertion delay uncompensated. The lane pin is driven to the specification's window, data
# valid 300 ps either side of each forwarded edge, and must meet both checks at the pin.
# The core period is the grade's (CORE_PERIOD_PS), 1000 ps unless the make file names another.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name rx_fclk0 -period 4069 [get_ports rx_fclk0]
set_propagated_clock [all_clocks]
set lane_bit [get_ports {rx_data0[0]}]
set_input_delay -clock rx_fclk0 -max [expr {4069 / 2.0 - 300}] $lane_bit
set_input_delay -clock rx_fclk0 -min 300 $lane_bit
set_input_delay -clock rx_fclk0 -clock_fall -add_delay -max [expr {4069 / 2.0 - 300}] $lane_bit
set_input_delay -clock rx_fclk0 -clock_fall -add_delay -min 300 $lane_bit

foreach {label through} {
    "transmit input" u_cnc/tx_pre_data[0]
    "residual output" u_cnc/res_data[0]
    "bus output" u_cnc/hrdata[0]
    "lane input" u_cnc/rx_data0[0]
} {
    foreach delay {max min} {
        set paths [find_timing_paths -through [get_pins $through] -path_delay $delay -group_path_count 1]
        if {![llength $paths]} { fail "no $delay path through $through"; continue }
        set slack [get_property [lindex $paths 0] slack]
        puts [format "readback: %s %s path through %s, slack %.1f ps" $label $delay $through $slack]
        if {$label eq "lane input" && $slack < 0} {
            fail "the lane pin misses the specification's window ($delay, $slack ps)"
        }
    }
}
report_checks -through [get_pins {u_cnc/rx_data0[0]}] -path_delay min_max -format full_clock -digits 1
report_checks -through [get_pins {u_cnc/res_data[0]}] -path_delay max -format full_clock -digits 1

foreach failure $failures { puts "FAIL  readback $corner: $failure" }
if {[llength $failures]} { error "readback: [llength $failures] checks failed for the block's views at $corner" }
puts "readback: abstract and timing view at $corner read back"
