# Clocks for both modes

# Functional core period (ps). A speed grade's constraints set cnc_core_func_period before they source
# these; the 1.00 GHz grade takes the default. The crossing and reset bounds of one core period follow it
# in both modes.
set core_func_period [expr {[info exists cnc_core_func_period] ? $cnc_core_func_period : 1000}]

if {$cnc_mode eq "shift"} {
    set core_period 10000
    set rx_period 10000
    set ahb_period 10000
} else {
    set core_period $core_func_period
    set rx_period 4069
    set ahb_period 4000
}

# Core clock
create_clock -name core_clk -period $core_period [required_ports core_clk]
set_clock_uncertainty -setup 30 [required_clocks core_clk]
set_clock_uncertainty -hold 8 [required_clocks core_clk]

# Receive lane clocks, forwarded with the data
foreach lane {0 1 2 3} {
    create_clock -name rx_fclk$lane -period $rx_period -waveform [list 0 [expr {$rx_period / 2.0}]] \
        [required_ports rx_fclk$lane]
    set_clock_uncertainty -setup 80 [required_clocks rx_fclk$lane]
    set_clock_uncertainty -hold 8 [required_clocks rx_fclk$lane]
}

# Bus clock
create_clock -name hclk -period $ahb_period [required_ports hclk]
set_clock_uncertainty -setup 100 [required_clocks hclk]
set_clock_uncertainty -hold 8 [required_clocks hclk]

# Built tree
if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}
