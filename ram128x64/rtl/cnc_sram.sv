// Replaces rtl/cnc_sram.sv in the 128x64 derivative: one 128x64 macro behind its own clock gate
module cnc_sram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic sram_clk;

  // The macro holds no scan state, so its gate takes no test enable.
  cnc_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .gclk        (sram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (sram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
