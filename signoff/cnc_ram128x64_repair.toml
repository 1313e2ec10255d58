# The derivative with 128x64 history SRAMs with the repair (eco/repair.patch and eco/repair_bus_error.patch),
# laid out afresh. Apart from the sources, the layout and the bus reset's port budget and crossings, every entry
# is the derivative's configuration's (signoff/cnc_ram128x64.toml), and the limits are its locked file.
include = "signoff/cnc_ram128x64.limits.toml"
design = "eco/design_repair_ram128x64.json"

# The bench lists are the repaired bus-error configuration's: the same twelve runs in the design file and the same
# extra runs beside them.
[[extra_bench]]
top = "cnc_tb"
files = ["build/repair_ram128x64/src/tb/cnc_model.sv", "build/repair_ram128x64/src/tb/cnc_tb_tests.sv", "build/repair_ram128x64/src/tb/cnc_tb.sv"]
inc = ["build/repair_ram128x64/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=bursts +seed=2", "+test=lanes", "+test=bypass", "+test=bypass_sweep", "+test=bypass_resets", "+test=bus_error",
            "+test=bus_error +seed=5", "+test=bus_error_resets", "+test=bus_error_resets +seed=3"]

[files]
synth = "build/repair_ram128x64/synth/cnc.v"
def = "build/repair_ram128x64/layout/8_final.def"
gds = "build/repair_ram128x64/layout/cnc.gds"

# A drop-in for release 1.4's part: its ports, pin shapes, pin order and outline are those of release 1.4's
# final layout, read from a copy of that DEF without its 256x32 SRAMs (scripts/frozen_start.py), which the
# derivative's libraries do not hold. The M9 straps, the abstract's supply pins, stay too, and the own check
# make DERIVATIVE=ram128x64 strap-check compares their wires: the layer's comparison here would also take in
# the M8-to-M9 vias under them, which follow the macros' grids and the rows below and so must differ.
[frozen]
start = "build/repair_ram128x64/frozen_start.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in for the 1.00 GHz part: the SoC's floorplan and pins must not change"

# Goals, from the trial synthesis r69 (run record: Derivative with 128x64 SRAMs, Goals), written before the
# derivative's first layout. Placed instances: its 59,730 synthesized cells with release 1.4's layout growth
# (r67: 5,582 on 56,682) in proportion, 575 hold cells for the 496 more SRAM inputs at r67's 1.16 an input and
# the 952 spares of the trial placement's plan, plus 1%, rounded down to the hundred. Hold as in release 1.4.
# Power: r67's groups scaled by the derivative's registers and logic, and the macros at one access a sample a
# history (Liberty clock energy at that rate plus the specification's 0.8 mW a macro), 55.6 mW, plus 2.5%. The
# own scripts judge the rest: SLVT at most 8.2% (check-slvt), SRAM-input hold cells at most release 1.2's 1.31
# an input (sram-hold), and on the workload at most 1.05 SRAM accesses and 1.05 SRAM clock edges a written
# sample, half the 256x32 part's two accesses plus 5%, with no edge but an access's (sram-activity).
[[goal]]
figure = "placed_cells"
max = 67800

[[goal]]
figure = "hold_slack_ns"
min = 0.0062

[[goal]]
figure = "power_mw"
max = 57.0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cnc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cnc_shift.sdc"]

# SRAM macros of the kit. The kit ships no simulation model of the 128x64, so the derivative's own stands in.
[[macro]]
name = "fakeram7_128x64"
model = "ram128x64/models/fakeram7_128x64.sv"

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
