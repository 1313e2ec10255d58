{
 "top": "cnc",
 "files": [
  "build/repair_ram128x64/src/rtl/cnc.sv",
  "build/repair_ram128x64/src/rtl/cnc_reset_sync.sv",
  "build/repair_ram128x64/src/rtl/cnc_sync.sv",
  "build/repair_ram128x64/src/rtl/cnc_clock_gate.sv",
  "build/repair_ram128x64/src/rtl/cnc_sram.sv",
  "build/repair_ram128x64/src/rtl/cnc_rx_lane.sv",
  "build/repair_ram128x64/src/rtl/cnc_async_fifo.sv",
  "build/repair_ram128x64/src/rtl/cnc_lane_aligner.sv",
  "build/repair_ram128x64/src/rtl/cnc_histories.sv",
  "build/repair_ram128x64/src/rtl/cnc_history.sv",
  "build/repair_ram128x64/src/rtl/cnc_decimator.sv",
  "build/repair_ram128x64/src/rtl/cnc_decim_datapath.sv",
  "build/repair_ram128x64/src/rtl/cnc_leakage_filter.sv",
  "build/repair_ram128x64/src/rtl/cnc_leak_release.sv",
  "build/repair_ram128x64/src/rtl/cnc_leak_bank.sv",
  "build/repair_ram128x64/src/rtl/cnc_leak_cmul.sv",
  "build/repair_ram128x64/src/rtl/cnc_leak_update.sv",
  "build/repair_ram128x64/src/rtl/cnc_power_meter.sv",
  "build/repair_ram128x64/src/rtl/cnc_bus_bridge.sv",
  "build/repair_ram128x64/src/rtl/cnc_bus_slave.sv",
  "build/repair_ram128x64/src/rtl/cnc_bus_config_tx.sv",
  "build/repair_ram128x64/src/rtl/cnc_bus_status_rx.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_fclk0",
   "period_ns": 4.069,
   "target_ns": 4.069
  },
  {
   "port": "rx_fclk1",
   "period_ns": 4.069,
   "target_ns": 4.069
  },
  {
   "port": "rx_fclk2",
   "period_ns": 4.069,
   "target_ns": 4.069
  },
  {
   "port": "rx_fclk3",
   "period_ns": 4.069,
   "target_ns": 4.069
  },
  {
   "port": "hclk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cnc_tb",
  "files": [
   "build/repair_ram128x64/src/tb/cnc_model.sv",
   "build/repair_ram128x64/src/tb/cnc_tb_tests.sv",
   "build/repair_ram128x64/src/tb/cnc_tb.sv"
  ],
  "inc": [
   "build/repair_ram128x64/src/tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=convergence",
   "+test=core_reset",
   "+test=bus_reset",
   "+test=lane_reset",
   "+test=all_resets +seed=7",
   "+test=offsets",
   "+test=bursts",
   "+test=bus",
   "+test=lanes_realign",
   "+test=freeze",
   "+test=bus_error_all"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "build/repair_ram128x64/src/tb/cnc_model.sv",
 "macros": [
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cnc_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_residual_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
