// Output ports of cnc in every functional cycle, one line per rising edge of each port's clock
`timescale 1ns/1ps

module cnc_port_trace (
  input logic        core_clk,
  input logic        hclk,
  input logic        scan_en,
  input logic [31:0] res_data,
  input logic        res_valid,
  input logic [1:0]  res_ant,
  input logic [31:0] hrdata,
  input logic        hreadyout,
  input logic        hresp,
  input logic [12:0] scan_out
);

  int    file;
  string path;

  initial begin
    if (!$value$plusargs("trace_file=%s", path)) path = "cnc_port_trace.txt";
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "cannot open %s", path);
  end

  // Values before the edge's own updates, as a capturing flop outside the block would take them
  always @(posedge core_clk) begin
    if (scan_en == 1'b0) begin
      $fwrite(file, "%0.3f core %b %0d %h %h\n", $realtime, res_valid, res_ant, res_data, scan_out);
    end
  end

  always @(posedge hclk) begin
    if (scan_en == 1'b0) begin
      $fwrite(file, "%0.3f hclk %h %b %b\n", $realtime, hrdata, hreadyout, hresp);
    end
  end

  final $fclose(file);

endmodule

bind cnc_tb cnc_port_trace u_port_trace (
  .core_clk  (dut.core_clk),
  .hclk      (dut.hclk),
  .scan_en   (dut.scan_en),
  .res_data  (dut.res_data),
  .res_valid (dut.res_valid),
  .res_ant   (dut.res_ant),
  .hrdata    (dut.hrdata),
  .hreadyout (dut.hreadyout),
  .hresp     (dut.hresp),
  .scan_out  (dut.scan_out)
);
