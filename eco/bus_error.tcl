# Release 1.4: ERROR response for unmapped and read-only accesses, in metal only on the spare cells

source flow/setup.tcl
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port behind a net
# Back through buffers and inverters to a port, with the count of inversions; empty if the net has
# another driver.
proc port_behind {net} {
    set inverted 0
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverted] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|HB|INV)} [$master getName] -> kind]} { return "" }
        if {$kind eq "INV"} { set inverted [expr {!$inverted}] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Patch point
# The slave refuses a transfer whose hsize is not a word or whose haddr[1:0] is not zero. Synthesis
# builds that condition as one OR of the five port bits (hsize[1] inverted), and the change ORs the
# new conditions into its output. The gate is found by its inputs, and the bypass ECO's own copy of
# the address check, which has another function, is passed over by its name.
set checked {hsize[0] 0 hsize[1] 1 hsize[2] 0 haddr[0] 0 haddr[1] 0}
set found {}
foreach inst [$block getInsts] {
    if {![string match OR5x* [[$inst getMaster] getName]] || [string match eco_* [$inst getName]]} continue
    set ports {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend ports {*}[port_behind [$iterm getNet]]
    }
    if {[lsort -stride 2 $ports] eq [lsort -stride 2 $checked]} { lappend found $inst }
}
if {[llength $found] != 1} { error "bus_error: [llength $found] gates check hsize and haddr\[1:0\]: [lmap inst $found { $inst getName }]" }
set check_gate [lindex $found 0]
set unsupported [[$check_gate findITerm Y] getNet]
set unsupported_loads [lsearch -all -inline -not -exact [$unsupported getITerms] [$check_gate findITerm Y]]
puts "bus_error: patch point [$unsupported getName], driven by [$check_gate getName], [llength $unsupported_loads] loads"

# Taps
# Each address bit and hwrite is read after its port buffer, the net that the slave's logic reads.
proc tap {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { lappend buffers [$iterm getInst] }
    }
    if {[llength $buffers] != 1} { error "bus_error: $port has [llength $buffers] port buffers" }
    return [[[lindex $buffers 0] findITerm Y] getNet]
}
set signals [dict create u $unsupported w [tap hwrite]]
for {set bit 2} {$bit <= 11} {incr bit} { dict set signals a$bit [tap haddr\[$bit\]] }

# Patch
# Mapped by hand on the spare types: the new output is unsupported | unmapped | hole | read_only,
# with unmapped = |haddr[11:7], hole = haddr[6:4] in {010, 100} with haddr[3:2] nonzero, and
# read_only = hwrite & haddr[6] & (haddr[5] | haddr[4]). Each gate: name, master, pin to signal.
# Gates take their spares in this order, so those on the old condition's path (kept, out) come first
# and stay in the nearest cluster, and the decode of haddr[5:2] goes farther if one must.
set patch {
    kept  NOR2x1_ASAP7_75t_R  {A u B hole}
    out   NAND3x1_ASAP7_75t_R {A kept B n2 C ok}
    n1    NOR3x1_ASAP7_75t_R  {A a11 B a10 C a9}
    n2    NOR2x1_ASAP7_75t_R  {A a8 B a7}
    same  XNOR2x1_ASAP7_75t_R {A a6 B a5}
    write NAND2x1_ASAP7_75t_R {A w B a6}
    ok_n  OAI21x1_ASAP7_75t_R {A1 write A2 low B n1}
    ok    INVx1_ASAP7_75t_R   {A ok_n}
    hole  NOR3x1_ASAP7_75t_R  {A a4 B same C index}
    index NOR2x1_ASAP7_75t_R  {A a3 B a2}
    low   NOR2x1_ASAP7_75t_R  {A a5 B a4}
}

# Spares
# Clusters are taken nearest first, by the distance of their centre from the centre of the taps'
# drivers, and each gate takes the first unused spare of its master in that order. A gate thus goes
# to a farther cluster only when the nearer ones have none left, which keeps the tie nets that the
# change reroutes to the fewest clusters.
set sum_x 0.0
set sum_y 0.0
foreach net [dict values $signals] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [dict size $signals]}]
set centre_y [expr {$sum_y / [dict size $signals]}]
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> cluster] || [[$inst getMaster] isSequential]} continue
    dict lappend clusters $cluster $inst
}
set ordered {}
dict for {cluster insts} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set distance [expr {abs($sum_x / [llength $insts] - $centre_x) + abs($sum_y / [llength $insts] - $centre_y)}]
    lappend ordered [list $distance $cluster]
}
set free {}
foreach entry [lsort -real -index 0 $ordered] {
    foreach inst [dict get $clusters [lindex $entry 1]] {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] eq "NULL"} { lappend free $inst }
    }
}
set used {}
foreach {gate master pins} $patch {
    set position [lsearch -exact [lmap inst $free { [$inst getMaster] getName }] $master]
    if {$position < 0} { error "bus_error: no spare $master left for $gate" }
    dict set used $gate [lindex $free $position]
    set free [lreplace $free $position $position]
}

# Rewiring
# Inputs leave their ties for the signals, outputs get nets of their own, and the patch point's
# loads move to the new output.
set changed [dict create [$unsupported getName] 1]
foreach net [dict values $signals] { dict set changed [$net getName] 1 }
foreach {gate master pins} $patch {
    dict set signals $gate [odb::dbNet_create $block eco_bus_error_$gate]
}
foreach {gate master pins} $patch {
    set inst [dict get $used $gate]
    $inst setDoNotTouch 0
    foreach {pin signal} $pins {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        dict set changed [$tie getName] 1
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect [dict get $signals $signal]
    }
    [$inst findITerm Y] connect [dict get $signals $gate]
    $inst setDoNotTouch 1
    dict set changed eco_bus_error_$gate 1
    puts [format "bus_error: %-5s on %s (%s) at %.1f %.1f um" $gate [$inst getName] $master \
        {*}[lmap value [$inst getLocation] { expr {$value / double($dbu)} }]]
}
foreach iterm $unsupported_loads {
    $iterm disconnect
    $iterm connect [dict get $signals out]
}

# Wires of the changed nets
# They are routed again in a session of their own, in which every other net is held as it is.
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set patched_def $build_dir/7_patch.def
set routed_def $build_dir/7_patch_routed.def
set net_list $build_dir/7_patch_nets.txt
write_def $patched_def
set handle [open $net_list w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle
set handle [open $build_dir/7_patch_spares.txt w]
puts $handle [join [lmap inst [dict values $used] { $inst getName }] \n]
close $handle
puts "bus_error: [dict size $changed] nets to route again, [dict size $used] spares used"

set ::env(ECO_PATCH_DEF) $patched_def
set ::env(ECO_PATCH_NETS) $net_list
set ::env(ECO_ROUTED_DEF) $routed_def
exec {*}$::env(ECO_LAYOUT_CMD) eco/route_held.tcl >& $build_dir/7_route_held.log
foreach line [split [exec grep -E {^route_held:} $build_dir/7_route_held.log] \n] { puts $line }

# Routed wires
# Read from the held session's DEF and written into the changed nets with the wire encoder.
proc def_nets {file names} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text $start]
    set entries [dict create]
    foreach entry [split [string map {"\n    - " "\x01"} [string range $text $start $end]] \x01] {
        set name [lindex [split [string trim $entry]] 0]
        if {[dict exists $names $name]} { dict set entries $name $entry }
    }
    return $entries
}

proc encode_route {net entry} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set position [string first "+ ROUTED" $entry]
    if {$position < 0} { error "bus_error: [$net getName] has no routing in the held session's DEF" }
    set tokens [regexp -all -inline {\S+} [string range $entry [expr {$position + 8}] end]]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set index 0
    set count [llength $tokens]
    set last_x 0
    set last_y 0
    set new_path 1
    while {$index < $count} {
        set token [lindex $tokens $index]
        if {$token in {";" "+"}} break
        if {$token eq "NEW"} { set new_path 1; incr index; continue }
        if {$new_path} {
            set layer [$tech findLayer $token]
            if {$layer eq "NULL"} { error "bus_error: unknown layer $token in [$net getName]" }
            $encoder newPath $layer ROUTED
            set new_path 0
            incr index
            continue
        }
        if {$token eq "("} {
            set x [lindex $tokens [expr {$index + 1}]]
            set y [lindex $tokens [expr {$index + 2}]]
            set x [expr {$x eq "*" ? $last_x : $x}]
            set y [expr {$y eq "*" ? $last_y : $y}]
            set close [lsearch -start $index $tokens ")"]
            if {$close == $index + 4} {
                $encoder addPoint $x $y [lindex $tokens [expr {$index + 3}]]
            } elseif {$close == $index + 3} {
                $encoder addPoint $x $y
            } else {
                error "bus_error: point not read in [$net getName] at [lrange $tokens $index [expr {$index + 5}]]"
            }
            set last_x $x
            set last_y $y
            set index [expr {$close + 1}]
            continue
        }
        if {$token eq "RECT"} {
            $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
            incr index 7
            continue
        }
        set via [$block findVia $token]
        if {$via ne "NULL"} {
            $encoder addVia $via
        } else {
            set via [$tech findVia $token]
            if {$via eq "NULL"} { error "bus_error: unknown token $token in [$net getName]" }
            $encoder addTechVia $via
        }
        incr index
    }
    $encoder end
}

set routed [def_nets $routed_def $changed]
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![dict exists $routed $name]} { error "bus_error: $name is missing from the held session's DEF" }
    encode_route $net [dict get $routed $name]
}

# Wiring check
set faults [check_wiring]
puts "bus_error: wiring check, $faults faults"
if {$faults} { error "bus_error: $faults wiring faults" }

# Timing of the change
# Hold at FF and setup at SS through the new output, on the router's extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_route.spef
foreach corner $layout_corners { read_spef -corner $corner $build_dir/7_route.spef }
set report $build_dir/7_route_report.txt
set handle [open $report w]
puts $handle "Bus ERROR change, metal only: [dict size $used] spares used, [dict size $changed] nets routed again"
foreach {gate master pins} $patch { puts $handle [format "  %-5s %s" $gate [[dict get $used $gate] getName]] }
set through [get_pins [[dict get $used out] getName]/Y]
foreach {corner kind} {ff min ss max} {
    set path [lindex [find_timing_paths -through $through -path_delay $kind -scene $corner -group_path_count 1] 0]
    set slack [get_property $path slack]
    puts $handle [format "%s at %s through the new output: %.1f ps, to %s" \
        [expr {$kind eq "min" ? "hold" : "setup"}] [string toupper $corner] $slack [get_full_name [get_property $path endpoint]]]
}
foreach port {haddr[7] haddr[8] haddr[2] hwrite} {
    set path [lindex [find_timing_paths -from [get_ports $port] -through $through -path_delay min -scene ff -group_path_count 1] 0]
    puts $handle [format "hold at FF from %s: %.1f ps" $port [get_property $path slack]]
}
close $handle
puts [read [open $report]]

save_stage 7_route
