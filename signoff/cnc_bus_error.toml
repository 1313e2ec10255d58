# Release 1.4: stray bus accesses get the ERROR response, changed in metal only on the spare cells of the
# base, on top of release 1.1's bypass ECO. Apart from the patched sources, the ECO layout and the frozen
# table with its goals, every entry is the release configuration's (signoff/cnc.toml), and the limits are the
# same locked file.
include = "signoff/cnc.limits.toml"
design = "eco/design_bus_error.json"

# The bypass runs and the two bus-error runs at both seeds run beside the design's bench list. The bursts run
# of seed 2 moved here from that list, which holds at most 12 runs, to make room for bus_error_all (both
# bus-error tests in one run), because at a release the mutant and coverage checks count the design's list
# alone.
[[extra_bench]]
top = "cnc_tb"
files = ["build/eco_bus_error/src/tb/cnc_model.sv", "build/eco_bus_error/src/tb/cnc_tb_tests.sv", "build/eco_bus_error/src/tb/cnc_tb.sv"]
inc = ["build/eco_bus_error/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=bursts +seed=2", "+test=bypass", "+test=bypass_sweep", "+test=bypass_resets", "+test=bus_error",
            "+test=bus_error +seed=5", "+test=bus_error_resets", "+test=bus_error_resets +seed=3"]

# The synthesised netlist is the incremental synthesis of the patched RTL: the bypass ECO's incremental
# netlist with the changed cones of the patched RTL's own netlist grafted in (scripts/graft_cones.py), itself
# proved equal to the patched RTL by the project's check (make ECO=bus_error equivalence-incremental).
[files]
synth = "build/eco_bus_error/synth/cnc_incremental.v"
def = "build/eco_bus_error/layout/8_final.def"
gds = "build/eco_bus_error/layout/cnc.gds"

# Against the bypass ECO's final database of release 1.4: a metal-only change, so every cell and fill cell
# stays where it is, and the layers above the signal routing (V7 to M9, the power grid) are untouched.
[frozen]
start = "build/eco/layout/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]

# Goals of the change, from its estimate (run record: ECO record: bus ERROR): no cell added, removed,
# resized or moved, and 27 nets routed again at most, for 11 spares used (11 new outputs, the patch
# point, 11 taps and the ties of two clusters). The base's goals hold as for the bypass ECO.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 27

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
# hresetn is released on an hclk edge by the fabric and counts as a bus input.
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

# hresetn is released on an hclk edge and used directly by the slave's address phase; only its path into
# the core domain crosses.
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bus_rst_sync.stage1_q"]
reason = "the bus reset reaches the core only through its two-flop reset synchronizer"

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
