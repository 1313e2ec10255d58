# Functional ECO: cancellation bypass per antenna, on the released routed database
#
# The logic follows the patched RTL (eco/bypass.patch) gate by gate. Every existing signal is found by its
# register's or port's name, and the new registers take the names that synthesis gives the patched RTL, so
# that the equivalence check pairs them. Existing cells keep their places and masters. The result is written
# as 7_route of the ECO's build folder, so that the release's ECO and finish stages run on it unchanged.

source flow/setup.tcl
set started [clock seconds]
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set flavour L

# Start state
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
    dict set start_nets [$net getName] [lsort $terms]
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental

# Registers by name
# Synthesis names a register NAME$_KIND_, with its brackets escaped; both are left out here.
set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} base
    dict set registers $base $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "eco: no register $name" }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Signals
# A signal is a net and whether it carries the value or its complement. A register gives its QN net,
# inverted. Buffers and inverters that already follow a net give copies of it, so a new load takes the
# copy nearest to where it is placed, of the polarity it needs, and never a port's own net.
proc register_signal {name} { list [pin_net [register $name] QN] 1 }

proc port_signal {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    list [$bterm getNet] 0
}

# A buffer whose output reaches a scan input is a delay on the shift path, not a copy to read from.
proc shift_path {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return 1 }
    }
    return 0
}

proc copies {net inverted} {
    set found [list [list $net $inverted]]
    set queue [list [list $net $inverted]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current polarity
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set kind [$master getName]
            if {[string match BUF* $kind]} {
                set flip 0
            } elseif {[string match INV* $kind]} {
                set flip 1
            } else {
                continue
            }
            set output [pin_net [$iterm getInst] Y]
            if {[shift_path $output]} continue
            set entry [list $output [expr {$polarity ^ $flip}]]
            lappend found $entry
            lappend queue $entry
        }
    }
    return $found
}

set new_cells {}
set cell_count 0
set part_cells [dict create]

# Each new cell has a home, the start cell it serves, and joins the home's region group, since the placer
# keeps a region closed to cells outside its group.
set homes [dict create]

proc home_of {inst} {
    while {[dict exists $::homes $inst]} { set inst [dict get $::homes $inst] }
    return $inst
}

proc add_cell {kind name home} {
    global db block flavour new_cells cell_count
    set master [$db findMaster ${kind}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} { error "eco: no cell ${kind}_ASAP7_75t_$flavour" }
    if {$name eq ""} { set name "eco_bypass_[incr cell_count]" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "eco: could not create $name" }
    lappend new_cells $inst
    dict incr ::part_cells $::part
    dict set ::homes $inst $home
    set group [[home_of $home] getGroup]
    if {$group ne "NULL"} { $group addInst $inst }
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco: could not create net $name" }
    return $net
}

# The net of a signal with the wanted polarity (0 the value, 1 its complement), nearest to the cell that
# will read it and below the repairs' fan-out bound. Where no copy fits, a buffer or an inverter is added
# on the nearest copy that has room.
set fanout_limit 24

proc loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}

proc nearest_copy {signal polarities near} {
    lassign $signal net inverted
    set best ""
    set best_distance 0
    foreach entry [copies $net $inverted] {
        lassign $entry candidate polarity
        if {[lsearch $polarities $polarity] < 0 || [llength [$candidate getBTerms]]} continue
        if {[loads $candidate] >= $::fanout_limit} continue
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [location [$driver getInst]] x y
        set distance [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $entry
            set best_distance $distance
        }
    }
    return $best
}

proc net_of {signal want home} {
    set near [location [home_of $home]]
    set best [nearest_copy $signal [list $want] $near]
    if {$best ne ""} { return [lindex $best 0] }
    set source [nearest_copy $signal {0 1} $near]
    if {$source eq ""} { error "eco: no copy of [[lindex $signal 0] getName] has room for another load" }
    lassign $source source_net polarity
    set driver [add_cell [expr {$polarity == $want ? "BUFx2" : "INVx1"}] "" $home]
    [$driver findITerm A] connect $source_net
    set output [new_net "[$driver getName]_y"]
    [$driver findITerm Y] connect $output
    return $output
}

# Gates
proc gate {kind inputs home} {
    set inst [add_cell $kind "" $home]
    foreach {pin signal} $inputs {
        if {[llength $signal] == 2} {
            [$inst findITerm $pin] connect [net_of $signal 0 $inst]
        } else {
            [$inst findITerm $pin] connect $signal
        }
    }
    set output [new_net "[$inst getName]_y"]
    [$inst findITerm Y] connect $output
    return [list $output 0]
}

proc complement {signal} { list [lindex $signal 0] [expr {![lindex $signal 1]}] }

# New registers
# Each takes the master and clock net of a neighbouring register of the same clock, the nearest branch of
# the scan enable's tree with room, and joins that register's scan chain just ahead of the flop that
# follows it.
proc new_register {name reference} {
    global block
    set reference_inst [register $reference]
    set master_name [[$reference_inst getMaster] getName]
    if {![string match SDF* $master_name]} { error "eco: $reference is not a scan flop ($master_name)" }
    regexp {^([A-Za-z0-9]+)_ASAP7} $master_name -> kind
    set saved $::flavour
    regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> ::flavour
    set inst [add_cell $kind [string map {[ \\[ ] \\]} $name] $reference_inst]
    set ::flavour $saved
    [$inst findITerm CLK] connect [pin_net $reference_inst CLK]
    [$inst findITerm SE] connect [net_of [port_signal scan_en] 0 $inst]
    set output [new_net "eco_bypass_[incr ::cell_count]_qn"]
    [$inst findITerm QN] connect $output
    lappend ::chain_joins [list $inst $reference_inst]
    return $inst
}

proc set_d {inst signal} {
    [$inst findITerm D] connect [net_of $signal 0 $inst]
}

proc value_of {inst} { list [pin_net $inst QN] 1 }

# Bus registers
# bypass_q[a] is written with ADAPT[a] from hwdata[9] and cleared by the synchronized bus reset, like
# freeze_q[a]. The write decode is that of the released slave, built again from its data-phase registers.
set part "bus registers"
set slave u_ahb.u_slave
set bus_registers [dict create]
foreach a {0 1 2 3} {
    dict set bus_registers $a [new_register "$slave.bypass_q\[$a\]\$_DFF_P_" "$slave.freeze_q\[$a\]"]
}
set slave_home [register "$slave.freeze_q\[0\]"]

set phase [register_signal $slave.data_phase_q]
set writing [register_signal $slave.data_write_q]
set ready [register_signal $slave.hreadyout_q]
set mapped [register_signal $slave.data_mapped_q]
foreach bit {0 1 2 3 4} { set word($bit) [register_signal "$slave.data_word_q\[$bit\]"] }
set bus_reset [register_signal u_ahb.u_hrst_sync.stage2_q]
set hwdata9 [port_signal "hwdata\[9\]"]

set write_mapped [gate NOR4xp25 [list A [complement $phase] B [complement $writing] C [complement $ready] \
    D [complement $mapped]] $slave_home]
set adapt_group [gate AND3x1 [list A [complement $word(4)] B $word(3) C $word(2)] $slave_home]
set adapt_write_any [gate AND2x2 [list A $write_mapped B $adapt_group] $slave_home]
foreach a {0 1 2 3} {
    set low [expr {$a & 1 ? $word(0) : [complement $word(0)]}]
    set high [expr {$a & 2 ? $word(1) : [complement $word(1)]}]
    set word_index($a) [gate AND2x2 [list A $high B $low] $slave_home]
    set adapt_write($a) [gate AND2x2 [list A $adapt_write_any B $word_index($a)] $slave_home]
}

# bypass_next[a] = adapt_write ? hwdata[9] : bypass_q; the register takes it under the reset.
foreach a {0 1 2 3} {
    set inst [dict get $bus_registers $a]
    set keep [gate NOR2xp33 [list A $adapt_write($a) B [list [pin_net $inst QN] 0]] $slave_home]
    set bypass_next($a) [gate AO21x1 [list A1 $adapt_write($a) A2 $hwdata9 B $keep] $slave_home]
    set_d $inst [gate AND2x2 [list A $bypass_next($a) B $bus_reset] $inst]
}

# Read data bit 9
# ADAPT reads BYPASS in bit 9, forwarded from the write as the other bits are. The released bit 9 reads zero
# for ADAPT, so the new term is added to it with an OR at the register's D pin. The read select is that of the
# released slave: the waited transfer's registers, or else the address phase's ports.
set part "read data bit 9"
set read_register [register "$slave.hrdata_q\[9\]"]
set read_home $read_register
set hresetn [port_signal hresetn]
set read_waited [gate AND4x1 [list A $phase B [complement $ready] C [complement $writing] D $bus_reset] $read_home]
set request [gate AND5x1 [list A [port_signal hsel] B [port_signal hready] C [port_signal "htrans\[1\]"] \
    D [port_signal "hsize\[1\]"] E $bus_reset] $read_home]
set unsupported_or_write [gate NOR5xp2 [list A [port_signal "hsize\[2\]"] B [port_signal "hsize\[0\]"] \
    C [port_signal "haddr\[1\]"] D [port_signal "haddr\[0\]"] E [port_signal hwrite]] $read_home]
set read_start [gate AND2x2 [list A $request B $unsupported_or_write] $read_home]

set low_block [gate NOR5xp2 [list A [port_signal "haddr\[11\]"] B [port_signal "haddr\[10\]"] \
    C [port_signal "haddr\[9\]"] D [port_signal "haddr\[8\]"] E [port_signal "haddr\[7\]"]] $read_home]
set address_adapt [gate AND4x1 [list A $low_block B [complement [port_signal "haddr\[6\]"]] \
    C [port_signal "haddr\[5\]"] D [port_signal "haddr\[4\]"]] $read_home]
set waited_adapt [gate AND2x2 [list A $adapt_group B $mapped] $read_home]

foreach a {0 1 2 3} {
    set low [expr {$a & 1 ? [port_signal "haddr\[2\]"] : [complement [port_signal "haddr\[2\]"]]}]
    set high [expr {$a & 2 ? [port_signal "haddr\[3\]"] : [complement [port_signal "haddr\[3\]"]]}]
    set address_index($a) [gate AND2x2 [list A $high B $low] $read_home]
}
set waited_low [gate AO22x1 [list A1 $word_index(0) A2 $bypass_next(0) B1 $word_index(1) B2 $bypass_next(1)] $read_home]
set waited_high [gate AO22x1 [list A1 $word_index(2) A2 $bypass_next(2) B1 $word_index(3) B2 $bypass_next(3)] $read_home]
set waited_bypass [gate OR2x2 [list A $waited_low B $waited_high] $read_home]
set address_low [gate AO22x1 [list A1 $address_index(0) A2 $bypass_next(0) B1 $address_index(1) B2 $bypass_next(1)] $read_home]
set address_high [gate AO22x1 [list A1 $address_index(2) A2 $bypass_next(2) B1 $address_index(3) B2 $bypass_next(3)] $read_home]
set address_bypass [gate OR2x2 [list A $address_low B $address_high] $read_home]

set waited_term [gate AND4x1 [list A $read_waited B $waited_adapt C $waited_bypass D $hresetn] $read_home]
set address_term [gate AND5x1 [list A $read_start B [complement $read_waited] C $address_adapt \
    D $address_bypass E $hresetn] $read_home]
set read_bit [gate OR3x1 [list A [list [pin_net $read_register D] 0] B $waited_term C $address_term] $read_home]
[$read_register findITerm D] disconnect
[$read_register findITerm D] connect [lindex $read_bit 0]

# Configuration transfer
# The transfer register takes the bus value at launch, and the core's applied register takes the transfer
# at apply and clears with the core reset, as for freeze.
set part "configuration transfer"
set config u_ahb.u_config
set launch_home [register "$config.transfer_freeze_q\[0\]"]
set request_q [register_signal $config.request_q]
set acknowledge_s [register_signal $config.u_sync_config_ack.stage2_q]
set pending [register_signal $config.pending_q]
set handshake_busy [gate XOR2xp5 [list A [complement $request_q] B [complement $acknowledge_s]] $launch_home]
set launch [gate NOR2xp33 [list A $handshake_busy B [complement $pending]] $launch_home]

set apply_home [register "$config.freeze\[0\]"]
set request_s [register_signal $config.u_sync_config_req.stage2_q]
set acknowledge_q [register_signal $config.acknowledge_q]
set apply [gate XOR2xp5 [list A [complement $request_s] B [complement $acknowledge_q]] $apply_home]
set core_reset_n [register_signal u_core_rst_sync.stage2_q]

foreach a {0 1 2 3} {
    set transfer($a) [new_register "$config.transfer_bypass_q\[$a\]\$_DFFE_PP_" "$config.transfer_freeze_q\[$a\]"]
    set near $transfer($a)
    set_d $transfer($a) [gate AOI22xp5 [list A1 $launch A2 [complement [value_of [dict get $bus_registers $a]]] \
        B1 [complement $launch] B2 [complement [value_of $transfer($a)]]] $near]
}
foreach a {0 1 2 3} {
    set applied($a) [new_register "$config.bypass\[$a\]\$_SDFFE_PP0P_" "$config.freeze\[$a\]"]
    set near $applied($a)
    set next [gate AOI22xp5 [list A1 $apply A2 [complement [value_of $transfer($a)]] \
        B1 [complement $apply] B2 [complement [value_of $applied($a)]]] $near]
    set_d $applied($a) [gate AND2x2 [list A $next B $core_reset_n] $near]
}

# Leakage filter
# config_bypass_q takes bypass[start_ant] in cycle 0 with STEP and FREEZE, and pending_bypass follows it
# at pipe[3]. start_ant is encoded from bank 0's one-hot select, start_data[79:76] at TAPS = 8, exactly as
# the RTL encodes it, so that the next state matches in every state and not only in reachable ones.
set part "filter select"
set leak u_leak
set config_bypass [new_register "$leak.config_bypass_q\$_DFFE_PP_" "$leak.config_step_q\[0\]"]
set pending_bypass [new_register "$leak.pending_bypass\$_DFFE_PP_" "$leak.pending_step\[0\]"]
set select_home $config_bypass

set start [register_signal $leak.u_release.start]
foreach a {0 1 2 3} { set bank($a) [register_signal "$leak.u_release.start_data\[[expr {76 + $a}]\]"] }
set ant1 [gate OR2x2 [list A $bank(3) B $bank(2)] $select_home]
set ant0 [gate OR2x2 [list A $bank(3) B $bank(1)] $select_home]
set cleared_low [gate AO22x1 [list A1 $ant0 A2 [complement [value_of $applied(1)]] \
    B1 [complement $ant0] B2 [complement [value_of $applied(0)]]] $select_home]
set cleared_high [gate AO22x1 [list A1 $ant0 A2 [complement [value_of $applied(3)]] \
    B1 [complement $ant0] B2 [complement [value_of $applied(2)]]] $select_home]
set cleared [gate AO22x1 [list A1 $ant1 A2 $cleared_high B1 [complement $ant1] B2 $cleared_low] $select_home]
set_d $config_bypass [gate AOI22xp5 [list A1 $start A2 $cleared B1 [complement $start] \
    B2 [complement [value_of $config_bypass]]] $select_home]

set pipe3 [register_signal "$leak.pipe\[3\]"]
set_d $pending_bypass [gate AOI22xp5 [list A1 $pipe3 A2 [complement [value_of $config_bypass]] \
    B1 [complement $pipe3] B2 [complement [value_of $pending_bypass]]] $pending_bypass]

# Residual register
# res_data takes {pending_rx_re, pending_rx_im} for a bypassed output. The released D logic already holds
# the reset and pipe[7], so it passes through an AO22 whose other half is the receive bit gated by the
# same two terms. Each half of the word has its own pair of select buffers, 16 loads each.
set part "residual register"
set pipe7 [register_signal "$leak.pipe\[7\]"]
set output_home [register "$leak.res_data\[0\]"]
set bypass_output [gate NOR3xp33 [list A [complement [value_of $pending_bypass]] B [complement $pipe7] \
    C [complement $core_reset_n]] $output_home]
foreach half {im re} low {0 16} {
    set near [register "$leak.res_data\[[expr {$low + 8}]\]"]
    set take_rx($half) [gate BUFx2 [list A $bypass_output] $near]
    set take_residual($half) [gate BUFx2 [list A [complement [value_of $pending_bypass]]] $near]
}
foreach half {im re} low {0 16} {
    for {set bit 0} {$bit < 16} {incr bit} {
        set output [register "$leak.res_data\[[expr {$low + $bit}]\]"]
        set near $output
        set receive [register_signal "$leak.pending_rx_$half\[$bit\]"]
        set old_d [list [pin_net $output D] 0]
        set new_d [gate AO22x1 [list A1 $old_d A2 [lindex $take_residual($half) 0] \
            B1 $receive B2 [lindex $take_rx($half) 0]] $near]
        [$output findITerm D] disconnect
        [$output findITerm D] connect [lindex $new_d 0]
    }
}

# Scan chains
# A new flop joins its reference register's chain ahead of the chain's next flop: it takes over the net
# that reached that flop's SI, and its QN drives that SI. The walk from the reference's QN passes the
# shift path's hold buffers.
proc chain_successor {inst} {
    set queue [list [pin_net $inst QN]]
    set seen 0
    while {[llength $queue] && $seen < 64} {
        set queue [lassign $queue net]
        incr seen
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            set kind [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $kind] || [string match HB* $kind]} { lappend queue [pin_net [$iterm getInst] Y] }
        }
    }
    return ""
}

set joined 0
foreach join $chain_joins {
    lassign $join inst reference
    set successor [chain_successor $reference]
    if {$successor eq ""} { error "eco: [$reference getName] has no following flop on its chain" }
    set shift_net [$successor getNet]
    $successor disconnect
    [$inst findITerm SI] connect $shift_net
    $successor connect [pin_net $inst QN]
    incr joined
}
puts "eco: [llength $chain_joins] new flops, $joined joined to their chains"

# Placement
# New cells start at the mean of the places they serve and are legalized with every start cell LOCKED,
# so only they move. An unplaced cell's own point comes from the cells it connects to, in a few rounds.
foreach inst $new_cells {
    lassign [location [home_of $inst]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
foreach round {1 2 3} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [location [$other getInst]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        lassign [location [home_of $inst]] x0 y0
        set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $x0) / 2}]
        set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $y0) / 2}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
    }
}

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    lappend held [list $inst [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

set moved {}
set displacement 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
    } else {
        lassign [location $inst] x y
        lassign [location [home_of $inst]] x0 y0
        set displacement [expr {max($displacement, abs($x - $x0) + abs($y - $y0))}]
    }
}
if {[llength $moved]} { error "eco: [llength $moved] start cells moved: [lrange $moved 0 4]" }
set dbu [$block getDbUnitsPerMicron]
puts [format "eco: %d cells added, none moved; largest distance from the planned point %.1f um" \
    [llength $new_cells] [expr {double($displacement) / $dbu}]]

# Wires to redo
# Every net whose pins changed loses its wires; the rest keep theirs.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set terms [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [lsort $terms]} continue
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $rerouted] nets to route"

global_route -end_incremental -congestion_report_file $build_dir/7_route_congestion.rpt
detailed_route -output_drc $build_dir/7_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1]

# Router violations, opens and antennas
if {![file exists $build_dir/7_route_drc.rpt]} { error "eco: the router wrote no violation report" }
set drc [open $build_dir/7_route_drc.rpt]
set drc_text [read $drc]
close $drc
if {[string trim $drc_text] ne ""} {
    error "eco: [regexp -all -line {^\s*violation type} $drc_text] router violations left, see $build_dir/7_route_drc.rpt"
}
set open_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open_nets }
}
if {$open_nets} { error "eco: $open_nets nets are left without wires" }
set antenna_violations [check_antennas -report_file $build_dir/7_route_antenna.rpt]
if {$antenna_violations} { error "eco: $antenna_violations antenna violations" }

save_stage 7_route

# Record
set kinds [dict create]
foreach inst $new_cells {
    set kind [[$inst getMaster] getName]
    regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?)?_ASAP7} $kind -> kind
    dict incr kinds $kind
}
set report [open $build_dir/7_route_report.txt w]
puts $report "Functional ECO (cancellation bypass) on the released routed database"
puts $report [format "Cells added %d, start cells moved 0, nets routed again %d" [llength $new_cells] [llength $rerouted]]
puts $report "By part of the change"
dict for {name count} $part_cells { puts $report [format "  %-24s %4d" $name $count] }
puts $report "By kind"
dict for {kind count} [lsort -stride 2 $kinds] { puts $report [format "  %-10s %4d" $kind $count] }
close $report
puts "eco: [expr {[clock seconds] - $started}] s"
