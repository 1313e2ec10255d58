# SLVT share of the instances

source flow/setup.tcl
set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/8_final.odb"}]
read_db $checked_db

# Fill, decap and tap cells and the SRAMs are not counted, since they switch nothing, and neither are
# the spare cells (all RVT), which would lower the share.
set counted 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 100.0}]

# Under a quarter by the specification's leakage budget, and in the 1.00 GHz grade no more than release
# 1.1's 8.2% since the area recovery. A speed grade gives its own bound (SLVT_MAX_PCT).
set bound [expr {[info exists ::env(SLVT_MAX_PCT)] ? $::env(SLVT_MAX_PCT) : 8.2}]
set ok [expr {$counted > 0 && $share < 25.0 && $share <= $bound}]
puts [format "%s  SLVT %d of %d instances, %.2f%% (under 25%% and at most %s%%) in %s" [expr {$ok ? "pass" : "FAIL"}] \
    $slvt $counted $share $bound $checked_db]
if {!$ok} { exit 1 }
