# Release 1.1's function (the cancellation bypass) with the repair (eco/repair.patch), laid out afresh from
# synthesis rather than as an ECO. Apart from the sources, the layout, the frozen table and the bus reset's port
# budget and crossings, every entry is the bypass configuration's (signoff/cnc_bypass.toml), and the limits are
# the same locked file.
include = "signoff/cnc.limits.toml"
design = "eco/design_repair_bypass.json"

# The bypass tests run beside the design's twelve runs, and so does the bursts run of seed 2, whose place in that
# list the realign run takes.
[[extra_bench]]
top = "cnc_tb"
files = ["build/repair_bypass/src/tb/cnc_model.sv", "build/repair_bypass/src/tb/cnc_tb_tests.sv", "build/repair_bypass/src/tb/cnc_tb.sv"]
inc = ["build/repair_bypass/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=bursts +seed=2", "+test=bypass", "+test=bypass_sweep", "+test=bypass_resets"]

[files]
synth = "build/repair_bypass/synth/cnc.v"
def = "build/repair_bypass/layout/8_final.def"
gds = "build/repair_bypass/layout/cnc.gds"

# A new layout of the repaired sources, frozen against the 1.00 GHz base of release 1.4 like the grade: the SoC
# floorplan takes it in place of that part.
[frozen]
start = "build/layout/8_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Goals of the bypass configuration, release 1.4 (run record: Base with spare cells, Goals): the base's bound
# on placed instances plus 200; hold and power as for the base.
[[goal]]
figure = "placed_cells"
max = 63800

[[goal]]
figure = "hold_slack_ns"
min = 0.0062

[[goal]]
figure = "power_mw"
max = 92.2

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cnc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cnc_shift.sdc"]

# SRAM macros of the kit
[[macro]]
name = "fakeram7_256x32"

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Receive capture flops are timed at the pins
[[timing.offset]]
name = ["u_lane*.rise_data_q*", "u_lane*.rise_frame_q*", "u_lane*.fall_data_q*", "u_lane*.fall_frame_q*"]
reason = "the receive lanes are constrained against the forwarded clock at the pin, and their capture flops sit on their own tree branches"

# Port budgets that the specification's table leaves out
# hresetn may fall at any time and rises on an hclk edge. The bounds time its rise as a bus input, which the
# slave's address phase and its response flops take at that edge. Its fall is untimed: the slave's outputs
# follow it through gates at once, and the crossings below cover the flops that it reaches.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.8]

# The tester drives and samples the chains at a fifth of the period.
[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 20]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 20]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = ["rx_data*", "rx_frame*"]
modes = ["shift"]
input_ns = [0.300, 1.7345]

[[timing.port]]
name = ["tx_pre_*", "tx_post_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# AHB-Lite's htrans[0] only tells NONSEQ from SEQ and BUSY from IDLE, which a zero-wait slave treats alike.
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave answers NONSEQ and SEQ alike, and IDLE and BUSY alike, so only htrans[1] is read"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_config.acknowledge_q", "u_ahb.u_config.request_q", "u_ahb.u_status.acknowledge_q", "u_ahb.u_status.request_q", "u_lane*.u_fifo.rd_gray_q", "u_lane*.u_fifo.wr_gray_q"]
reason = "toggle requests and acknowledges of the two handshakes, and Gray-coded FIFO pointers, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
reason = "each asynchronous reset port reaches only the two-flop reset synchronizers of the domains it clears"

# hresetn is asserted asynchronously. It reaches the core and the bus registers through two-flop reset
# synchronizers, and the slave's data-phase and response flops directly.
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bus_rst_sync.stage1_q", "u_ahb.u_hrst_sync.stage1_q"]
reason = "the bus reset reaches the core and the bus registers only through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.u_slave.data_phase_q", "u_ahb.u_slave.hreadyout_q", "u_ahb.u_slave.hresp_q", "u_ahb.u_slave.hrdata_q"]
reason = "synchronous reset of the slave's data-phase and response flops, which must take the rise on its hclk edge (timed by the port budget); a fall between edges can leave them unsettled for one cycle, while the outputs are forced from hresetn through gates, and every edge of the reset, at least 50 ns long, resets them again"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_fifo.storage_q"]
reason = "FIFO words in the write domain, read at the read pointer only when the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_config.transfer_*"]
reason = "configuration transfer register, held from the request toggle until the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_status.transfer_*"]
reason = "status transfer register, held from the request toggle until the synchronized acknowledge"
