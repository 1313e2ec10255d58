// Parent of cnc for reading back its abstract and timing view
module cnc_readback_top (
  input         core_clk,
  input         hclk,
  input         rx_fclk0,
  input  [15:0] rx_data0,
  input         rx_frame0,
  input         tx_in,
  input  [30:0] tx_pre_rest,
  output        res_out,
  output        hrdata_out
);

  wire        tx_launch_n;
  wire        res_bit;
  wire        hrdata_bit;
  wire [30:0] res_open;
  wire [30:0] hrdata_open;

  // Transmit copy into the core clock domain
  DFFHQNx1_ASAP7_75t_R tx_launch (.CLK(core_clk), .D(tx_in), .QN(tx_launch_n));

  // Residual and bus read data out of the block
  DFFHQNx1_ASAP7_75t_R res_capture (.CLK(core_clk), .D(res_bit), .QN(res_out));
  DFFHQNx1_ASAP7_75t_R hrdata_capture (.CLK(hclk), .D(hrdata_bit), .QN(hrdata_out));

  // Stand-in for the converter's PLL
  fakeram7_256x32 keepout_macro (.clk(core_clk));

  cnc u_cnc (
    .core_clk    (core_clk),
    .hclk        (hclk),
    .rx_fclk0    (rx_fclk0),
    .rx_data0    (rx_data0),
    .rx_frame0   (rx_frame0),
    .tx_pre_data ({tx_pre_rest, tx_launch_n}),
    .res_data    ({res_open, res_bit}),
    .hrdata      ({hrdata_open, hrdata_bit})
  );

endmodule
