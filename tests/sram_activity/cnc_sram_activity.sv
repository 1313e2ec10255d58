// SRAM activity of the cnc testbench: clock edges and accesses at each macro, and the transmit samples
`timescale 1ns/1ps

// Bound into every SRAM macro model, on the macro's own pins
module cnc_sram_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  longint edges = 0;
  longint accesses = 0;
  longint writes = 0;

  always @(posedge clk) begin
    edges++;
    if (ce_in) begin
      accesses++;
      if (we_in) writes++;
    end
  end

  final $display("SRAM_ACTIVITY %m edges %0d accesses %0d writes %0d", edges, accesses, writes);

endmodule

// Bound into the testbench, on the ports of its cnc instance
module cnc_sample_tally (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        scan_en,
  input logic        tx_pre_valid,
  input logic [1:0]  tx_pre_ant,
  input logic        tx_post_valid,
  input logic [1:0]  tx_post_ant,
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic        hready,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [31:0] hrdata,
  input logic        hreadyout,
  input logic        hresp
);

  longint core_edges = 0;
  longint functional_edges = 0;
  longint pre_accepted [4] = '{default: 0};
  longint post_accepted [4] = '{default: 0};
  longint pre_free [4] = '{default: 0};
  longint post_free [4] = '{default: 0};

  // Two-flop copy of the core reset synchronizer. A sample counts when the synchronized reset is high
  // before the edge, so the first one after a release is the sample of the third core edge.
  logic reset_stage1 = 0;
  logic reset_stage2 = 0;

  always @(posedge core_clk) begin
    core_edges++;
    if (scan_en == 1'b0) functional_edges++;
    if (!reset_stage2) begin
      pre_free = '{default: 0};
      post_free = '{default: 0};
    end else if (scan_en == 1'b0) begin
      if (tx_pre_valid) begin
        pre_accepted[tx_pre_ant]++;
        pre_free[tx_pre_ant]++;
      end
      if (tx_post_valid) begin
        post_accepted[tx_post_ant]++;
        post_free[tx_post_ant]++;
      end
    end
    reset_stage2 <= reset_stage1;
    reset_stage1 <= core_rst_n;
  end

  // BASE reads on the bus. The last one of each antenna gives the free indices of history sample 0 since the
  // last core reset, which also clears the bus copy of BASE.
  logic [31:0] base_value [4] = '{default: 0};
  int          base_reads [4] = '{default: 0};
  int          base_changes [4] = '{default: 0};
  bit          base_pending = 0;
  logic [1:0]  base_ant = 0;

  always @(posedge hclk) begin
    if (base_pending && hreadyout) begin
      base_pending = 0;
      if (!hresp) begin
        if (base_reads[base_ant] > 0 && hrdata != base_value[base_ant]) base_changes[base_ant]++;
        base_value[base_ant] = hrdata;
        base_reads[base_ant]++;
      end
    end
    if (hresetn && hsel && hready && htrans[1] && !hwrite && hsize == 3'b010 && haddr[11:4] == 8'h06 &&
        haddr[1:0] == 2'b00) begin
      base_pending = 1;
      base_ant = haddr[3:2];
    end
  end

  final begin
    $display("SAMPLE_TALLY core_edges %0d functional_edges %0d", core_edges, functional_edges);
    for (int a = 0; a < 4; a++) begin
      $display("SAMPLE_TALLY ant %0d pre %0d post %0d free %0d %0d base %h reads %0d changes %0d", a,
               pre_accepted[a], post_accepted[a], pre_free[a], post_free[a], base_value[a], base_reads[a],
               base_changes[a]);
    end
  end

endmodule

bind cnc_tb cnc_sample_tally u_sample_tally (
  .core_clk      (dut.core_clk),
  .core_rst_n    (dut.core_rst_n),
  .scan_en       (dut.scan_en),
  .tx_pre_valid  (dut.tx_pre_valid),
  .tx_pre_ant    (dut.tx_pre_ant),
  .tx_post_valid (dut.tx_post_valid),
  .tx_post_ant   (dut.tx_post_ant),
  .hclk          (dut.hclk),
  .hresetn       (dut.hresetn),
  .hsel          (dut.hsel),
  .hready        (dut.hready),
  .haddr         (dut.haddr),
  .htrans        (dut.htrans),
  .hwrite        (dut.hwrite),
  .hsize         (dut.hsize),
  .hrdata        (dut.hrdata),
  .hreadyout     (dut.hreadyout),
  .hresp         (dut.hresp)
);
