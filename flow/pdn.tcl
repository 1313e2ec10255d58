# Power grid

source flow/setup.tcl
load_stage 2_pins

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# Core grid
# Followpin rails on M1 and M2 and straps on M9, joined by via stacks from the rails straight to
# M9. The block's supply pins are the M9 straps. Signals keep M2 to M7.
#
# The M9 pitch of 8.64 um is below the 12.5 um of rows in each SRAM channel, so every channel's
# rails meet at least one strap of each net.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 3.52 -pitch 8.64 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
# The V8 cuts of the stack need 0.114 um pitch and the V6 cuts 0.078 um, so the stack takes the
# wider of the two. Six columns keep the M7 pads at 0.602 um, under the 0.64 um maximum width of
# M7, where seven would spread them to the full strap.
# The kit's default M5-M6 rule allows a single cut, which left V5 at about half of each stack's
# resistance. Without it the V5 level is an array of the fixed VIA56, six cuts like the rest, and
# its M5 and M6 pads of 0.616 um stay clear of M5.W.3 and under the 0.64 um of M6.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 6 -dont_use_vias {M6_M5}

# SRAM grid
# The SRAMs' supply pins are horizontal M4 bars. M5 straps cross them, and M8 straps over each
# SRAM cross both the M5 and the core's M9 straps. M8 stays off the standard-cell rows, where it
# would run along the rails and cut their stacks to M9.
define_pdn_grid -name sram -macro -cells $sram_macro -voltage_domains CORE -halo {0.864 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram -layer M8 -width 0.8 -spacing 1.36 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
# Cut pitch 0.078 um for the V6 cuts of this stack, or they stand too close. Eight rows keep the
# M6 pads at 0.6 um, under the 0.64 um maximum width of M6.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
# Cut pitch 0.114 um between M8 and M9, or the via arrays break the deck's cut spacing.
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

save_stage 3_pdn
