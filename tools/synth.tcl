# Synthesis of cnc for the layout flow

set platform_dir $::env(PLATFORM_DIR)
set output_dir $::env(SYNTH_DIR)
set_thread_count 8

# Libraries at SS
# LVT comes first, so it gives the units and is the default flavour. RVT and SLVT follow, and the
# SRAM's Liberty (in ns) comes last so that it does not set the units.
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty $platform_dir/lib/NLDM/[expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_256x32"}].lib

# Cells barred from the netlist
# Flops without a scan twin (DFFHQx4, DFFLQx4) are barred so that the scan swap finds one for every
# register. Scan flops themselves only arrive with the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*}

# Registers as written
# Registers stay by name, also where they are constant or equal to another, so that the sign-off's
# register check can follow them, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT share
# The leakiest twin counts this much larger, which keeps SLVT well under a quarter of the instances.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The inner stages guide the equivalence check and leave the netlist as it is. An ECO's synthesis builds
# the operators as the release's did (SYNTH_LIKE, that run's choices), so that the ECO netlist, which keeps
# the release's gates, can be proved against it.
set like_options {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} { set like_options [list -like $::env(SYNTH_LIKE)] }
# Effort: medium unless the build names another (a speed grade's synthesis runs at high effort).
set effort [expr {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne "" ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $output_dir/stages {*}$like_options
report_choices > $output_dir/choices.txt
report_results
report_cell_usage -flat > $output_dir/cell_usage.rpt
write_netlist $output_dir/cnc.v

# Share of each threshold flavour, by instance
set counts [dict create L 0 R 0 SL 0]
set netlist [open $output_dir/cnc.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*\S+_ASAP7_75t_(L|R|SL)\s} $line -> flavour]} { dict incr counts $flavour }
}
close $netlist
set total 0
dict for {flavour count} $counts { incr total $count }
set report [open $output_dir/flavours.rpt w]
dict for {flavour count} $counts {
    puts $report [format "%-4s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $report
puts "flavours: [dict get $counts SL] of $total instances are SLVT"
