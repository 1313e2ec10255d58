# Clipping-noise canceller with 128x64 history SRAMs: limits from the specification, every one as in the
# 1.00 GHz part, with the per-SRAM power estimate applied to the 128x64 macro

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells, twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimate, since the macro views carry none
[power]
macro_mw.fakeram7_128x64 = 0.8

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_fclk*"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# Scan shift at 100 MHz on every clock port
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_fclk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Receive lanes: center-aligned DDR, data valid 300 ps either side of each forwarded edge at the pins
[[timing.port]]
name = ["rx_data*", "rx_frame*"]
modes = ["func"]
input_ns = [0.300, 1.7345]
against = "pin"
both_edges = true

# Transmit copies from the DFE
[[timing.port]]
name = ["tx_pre_*", "tx_post_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# Residual to the uplink
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# AHB-Lite slave
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained residual rate from the testbench's workload run
[[goal]]
figure = "bench_residual_msps"
min = 245.0

# The 1.00 GHz part's frozen outline: die 231.552 x 144.720 um, 1.6:1, sized for 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 33510.3
