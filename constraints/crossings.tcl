# Clock domain crossings

# Every crossing goes through a two-stage synchronizer or a Gray-coded FIFO pointer. The bound of one
# core period keeps the wire from the launch flop to the first stage short, and hold is not checked
# because the synchronizer takes either value.
set crossing_pairs {}
foreach lane {0 1 2 3} {
    lappend crossing_pairs [list rx_fclk$lane core_clk] [list core_clk rx_fclk$lane]
}
lappend crossing_pairs {hclk core_clk} {core_clk hclk}

foreach pair $crossing_pairs {
    lassign $pair launch capture
    # Crossing: bounded to one core period, no hold check (see above).
    set_max_delay $core_func_period -ignore_clock_latency -from [required_clocks $launch] -to [required_clocks $capture]
    # Crossing: the synchronizer takes either value.
    set_false_path -hold -from [required_clocks $launch] -to [required_clocks $capture]
}

# hresetn is an hclk input that arrives 1800 ps after the edge and also reaches the core's reset
# synchronizer. Its bound is that arrival plus the one core period of every other crossing.
set_max_delay [expr {1800 + $core_func_period}] -ignore_clock_latency -from [required_ports hresetn] -to [required_clocks core_clk]
