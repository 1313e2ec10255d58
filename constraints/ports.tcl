# Drivers, loads and port delays by interface

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan enable
if {$cnc_mode eq "shift"} {
    # Scan shift: the tester holds scan_en high for the whole mode.
    set_case_analysis 1 [required_ports scan_en]
} elseif {![info exists scan_enable_free] || !$scan_enable_free} {
    # Functional: scan_en is held low. The layout flow sets scan_enable_free, so that repair also
    # sees the shift paths and pads their hold.
    set_case_analysis 0 [required_ports scan_en]
}

source /opt/signoff/sdc.tcl

# Transmit copies from the DFE
set transmit_inputs [required_ports {tx_pre_data* tx_pre_valid tx_pre_ant* tx_post_data* tx_post_valid tx_post_ant*}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 $transmit_inputs
set_input_delay {*}$core_outside -min 0 $transmit_inputs

# Residual to the uplink
set residual_outputs [required_ports {res_data* res_valid res_ant*}]
set_output_delay {*}$core_outside -max 450 $residual_outputs
set_output_delay {*}$core_outside -min 0 $residual_outputs

# AHB-Lite slave
# hresetn may fall at any time, and the fabric releases it on an hclk edge. Its budget times the release,
# which the slave's response flops and address phase take at that edge, like any bus input. The fall is
# asynchronous and is not timed.
set ahb_inputs [required_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [required_ports {hrdata* hreadyout hresp}]
set ahb_outside [at_mean_arrival hclk]
set_input_delay {*}$ahb_outside -max 1800 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1800 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Asynchronous resets
# core_rst_n and rx_rst_n may switch at any time and only reach reset synchronizers. The input
# delay only gives each port a launch clock, and the bound that holds is the set_max_delay below.
set_input_delay {*}$core_outside 0 [required_ports core_rst_n]
set_input_delay -clock rx_fclk0 0 [required_ports rx_rst_n]
# Asynchronous input: bounded to one core period from the pin to the first synchronizer stage.
set_max_delay $core_func_period -ignore_clock_latency -from [required_ports {core_rst_n rx_rst_n}]
# Asynchronous input: the synchronizer takes either value, so hold is not checked.
set_false_path -hold -from [required_ports {core_rst_n rx_rst_n}]

# Scan ports
# Chains 0 to 7 shift on core_clk, chain 8 on hclk and chains 9 to 12 on the lane clocks. The tester
# drives and samples them at a fifth of the period.
set scan_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                 hclk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}
for {set chain 0} {$chain < 13} {incr chain} {
    set clock [lindex $scan_clocks $chain]
    switch -glob $clock {
        core_clk { set scan_delay [expr {0.2 * $core_period}] }
        hclk     { set scan_delay [expr {0.2 * $ahb_period}] }
        default  { set scan_delay [expr {0.2 * $rx_period}] }
    }
    set scan_outside [at_mean_arrival $clock]
    set_input_delay {*}$scan_outside -max $scan_delay [required_ports "scan_in\[$chain\]"]
    set_input_delay {*}$scan_outside -min 0 [required_ports "scan_in\[$chain\]"]
    set_output_delay {*}$scan_outside -max $scan_delay [required_ports "scan_out\[$chain\]"]
    set_output_delay {*}$scan_outside -min 0 [required_ports "scan_out\[$chain\]"]
}
if {$cnc_mode ne "shift"} {
    set_input_delay {*}$core_outside -max 200 [required_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [required_ports scan_en]
}
if {$cnc_mode ne "shift" && [info exists scan_enable_free] && $scan_enable_free} {
    # Layout only: scan_en is held in both sign-off modes (0 in func, 1 in shift), so its own paths
    # are never timed there. The flow leaves it free only so that the shift paths through SI are
    # timed and get hold repair. Its tree is bounded by most of the 10 ns shift period, and this
    # port bound also takes the place of the crossing bounds on the lane and bus flops.
    set_max_delay 9000 -from [required_ports scan_en]
    # A base with spare cells (from release 1.4) also leaves scan_en's own hold to sign-off's modes, which
    # never time it. Repair had put delay cells on its port net (r63, r64), behind which an ECO's search
    # for a copy of scan_en finds none.
    if {[info exists scan_enable_hold_free] && $scan_enable_hold_free} {
        set_false_path -hold -from [required_ports scan_en]
    }
}
