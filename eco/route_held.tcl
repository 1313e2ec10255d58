# Routing of an ECO's changed nets, with every other net held as special wire

source flow/setup.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_def $::env(ECO_PATCH_DEF)
set block [ord::get_db_block]

set handle [open $::env(ECO_PATCH_NETS)]
set changed [split [string trim [read $handle]] \n]
close $handle

# Held nets
# Each shape of a net's wire becomes a special box, so the router routes round it and never moves
# it. The database has to come from the DEF for this, since one read from the stage's own database
# stops on the conversion.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "route_held: $held nets held, [llength $changed] to route"

set_routing_layers -signal [join $signal_layers -]
global_route
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $::env(ECO_ROUTED_DEF).drc
set handle [open $::env(ECO_ROUTED_DEF).drc]
set violations [string trim [read $handle]]
close $handle
if {$violations ne ""} { error "route_held: routing violations left, see $::env(ECO_ROUTED_DEF).drc" }
puts "route_held: no routing violation left"
write_def $::env(ECO_ROUTED_DEF)
