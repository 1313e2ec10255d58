# Layout picture from a stage's DEF, with marks where PICTURE_MARK names cells

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/[expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_256x32"}].lef
read_def $::env(PICTURE_DEF)

# The display controls need the GUI, which does not save images here, so the supply wires are
# taken out of this session's copy instead. Otherwise the rails cover every cell.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
set options {}

# Marks
# The offscreen session can't highlight, so the marks are drawn as special wires of a net that exists
# only in this session. A mark is 4 um wide, several cells, to show at the picture's scale. The signal
# layers are hidden, since their wires would cover the marks. PICTURE_MARK is a list of name patterns.
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
    set marks [odb::dbNet_create $block picture_marks]
    $marks setSpecial
    set wire [odb::dbSWire_create $marks ROUTED]
    set layer [[$block getTech] findLayer M9]
    set half [expr {2 * [$block getDbUnitsPerMicron]}]
    set marked 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![llength [lmap pattern $::env(PICTURE_MARK) { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        odb::dbSBox_create $wire $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] STRIPE
        incr marked
    }
    puts "picture: $marked cells marked"
    if {!$marked} { error "picture: no cell matches $::env(PICTURE_MARK)" }
    foreach layer {M2 M3 M4 M5 M6 M7} { lappend options -display_option [list Layers/$layer false] }
}
save_image {*}$options -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 640}] $::env(PICTURE_PNG)
