diff -ruN a/rtl/cnc.sv b/rtl/cnc.sv
--- a/rtl/cnc.sv
+++ b/rtl/cnc.sv
@@ -158,6 +158,7 @@
   logic [1:0]  set_ant;
   logic [15:0] set_index;
   logic        set_first;
+  logic [1:0]  set_generation;
   logic [31:0] set_rx;
   logic        aligned;
   logic        ev_frame_mismatch;
@@ -178,6 +179,7 @@
     .set_ant           (set_ant),
     .set_index         (set_index),
     .set_first         (set_first),
+    .set_generation    (set_generation),
     .set_rx            (set_rx),
     .aligned           (aligned),
     .ev_frame_mismatch (ev_frame_mismatch),
@@ -201,6 +203,7 @@
   logic [16:0]      noise_q;
   logic [31:0]      noise_rx;
   logic             noise_update_ok;
+  logic [1:0]       noise_generation;
   logic [3:0][31:0] load;
   logic [3:0][31:0] base;
   logic [3:0]       ev_overrun;
@@ -225,11 +228,13 @@
     .set_ant         (set_ant),
     .set_index       (set_index),
     .set_first       (set_first),
+    .set_generation  (set_generation),
     .set_rx          (set_rx),
     .out_valid       (noise_valid),
     .out_ant         (noise_ant),
     .out_phase       (noise_phase),
     .out_first       (noise_first),
+    .out_generation  (noise_generation),
     .out_noise_i     (noise_i),
     .out_noise_q     (noise_q),
     .out_rx          (noise_rx),
@@ -246,13 +251,15 @@
   logic [16:0] dec_noise_i;
   logic [16:0] dec_noise_q;
   logic        dec_noise_update_ok;
+  logic [1:0]  dec_noise_generation;
   logic        dec_rx_valid;
   logic [1:0]  dec_rx_ant;
   logic [15:0] dec_rx_i;
   logic [15:0] dec_rx_q;
 
   cnc_decimator #(
-    .WIDTH (17)
+    .WIDTH     (17),
+    .TAG_WIDTH (3)
   ) u_noise_dec (
     .clk       (core_clk),
     .rst_n     (core_rst_n_s),
@@ -263,13 +270,13 @@
     .in_first  (noise_first),
     .in_i      (noise_i),
     .in_q      (noise_q),
-    .in_tag    (noise_update_ok),
+    .in_tag    ({noise_generation, noise_update_ok}),
     .out_valid (dec_noise_valid),
     .out_ant   (dec_noise_ant),
     .out_first (dec_noise_first),
     .out_i     (dec_noise_i),
     .out_q     (dec_noise_q),
-    .out_tag   (dec_noise_update_ok)
+    .out_tag   ({dec_noise_generation, dec_noise_update_ok})
   );
 
   // The receive decimator carries no tag, and its own out_first and out_tag are left
@@ -311,10 +318,12 @@
     .scan_en         (scan_en),
     .set_tick        (set_tick),
     .align_tick      (align_tick),
+    .generation      (set_generation),
     .noise_valid     (dec_noise_valid),
     .noise_ant       (dec_noise_ant),
     .noise_first     (dec_noise_first),
     .noise_update_ok (dec_noise_update_ok),
+    .pair_generation (dec_noise_generation),
     .noise_i         (dec_noise_i),
     .noise_q         (dec_noise_q),
     .rx_valid        (dec_rx_valid),
diff -ruN a/rtl/cnc_bus_slave.sv b/rtl/cnc_bus_slave.sv
--- a/rtl/cnc_bus_slave.sv
+++ b/rtl/cnc_bus_slave.sv
@@ -1,7 +1,8 @@
 // AHB-Lite slave and register file of the bus bridge. The address phase is captured under the raw
 // hresetn, and a transfer taken while the synchronized reset is still low waits with hreadyout low
-// until that reset ends. Reads return the values that the registers take at the edge that loads the
-// read data, so the data of a write completing at that edge is forwarded into the read.
+// until that reset ends. While hresetn is low, gates on it hold hreadyout high, hresp low and hrdata
+// at zero. Reads return the values that the registers take at the edge that loads the read data, so
+// the data of a write completing at that edge is forwarded into the read.
 module cnc_bus_slave (
   input  logic             hclk,
   input  logic             hresetn,
@@ -87,7 +88,8 @@
 
   // Response
   // A transfer taken while the synchronized reset is low holds hreadyout low until the reset has
-  // ended, because the registers cannot take or give its data before then.
+  // ended, because the registers cannot take or give its data before then. While hresetn is low,
+  // the response at the ports comes from hresetn itself rather than from these flops.
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       hreadyout_q <= 1'b1;
@@ -233,8 +235,12 @@
     end
   end
 
-  assign hrdata    = hrdata_q;
-  assign hreadyout = hreadyout_q;
-  assign hresp     = hresp_q;
+  // Outputs
+  // hresetn can fall between edges, so hreadyout_q, hresp_q, hrdata_q and data_phase_q may be
+  // unsettled for a cycle. We force the outputs from hresetn itself meanwhile, and the flops are
+  // reset again at every edge of the reset, which lasts at least 50 ns.
+  assign hrdata    = hrdata_q & {32{hresetn}};
+  assign hreadyout = hreadyout_q | ~hresetn;
+  assign hresp     = hresp_q & hresetn;
 
 endmodule
diff -ruN a/rtl/cnc_decimator.sv b/rtl/cnc_decimator.sv
--- a/rtl/cnc_decimator.sv
+++ b/rtl/cnc_decimator.sv
@@ -3,7 +3,8 @@
 // phase-3 input of every set of four completes one output per antenna. The partial sums live in one
 // register bank per antenna, and only the bank of the antenna being accumulated gets a clock edge.
 module cnc_decimator #(
-  parameter int WIDTH = 17
+  parameter int WIDTH = 17,
+  parameter int TAG_WIDTH = 1
 ) (
   input  logic                    clk,
   input  logic                    rst_n,
@@ -14,13 +15,13 @@
   input  logic                    in_first,
   input  logic signed [WIDTH-1:0] in_i,
   input  logic signed [WIDTH-1:0] in_q,
-  input  logic                    in_tag,
+  input  logic [TAG_WIDTH-1:0]    in_tag,
   output logic                    out_valid,
   output logic [1:0]              out_ant,
   output logic                    out_first,
   output logic signed [WIDTH-1:0] out_i,
   output logic signed [WIDTH-1:0] out_q,
-  output logic                    out_tag
+  output logic [TAG_WIDTH-1:0]    out_tag
 );
 
   // input capture
@@ -28,7 +29,7 @@
   logic [1:0]              capture_ant;
   logic [1:0]              capture_phase;
   logic                    capture_first;
-  logic                    capture_tag;
+  logic [TAG_WIDTH-1:0]    capture_tag;
   logic signed [WIDTH-1:0] capture_i;
   logic signed [WIDTH-1:0] capture_q;
 
@@ -38,7 +39,7 @@
       capture_ant <= '0;
       capture_phase <= '0;
       capture_first <= 1'b0;
-      capture_tag <= 1'b0;
+      capture_tag <= '0;
     end else begin
       capture_valid <= in_valid;
       capture_ant <= in_ant;
@@ -54,17 +55,17 @@
   end
 
   // product and accumulate stage control
-  logic       product_valid;
-  logic [1:0] product_ant;
-  logic [1:0] product_phase;
-  logic       product_first;
-  logic       product_tag;
-  logic       acc_valid;
-  logic [1:0] acc_ant;
-  logic [1:0] acc_phase;
-  logic       acc_first;
-  logic       acc_tag;
-  logic [3:0] bank_write;
+  logic                 product_valid;
+  logic [1:0]           product_ant;
+  logic [1:0]           product_phase;
+  logic                 product_first;
+  logic [TAG_WIDTH-1:0] product_tag;
+  logic                 acc_valid;
+  logic [1:0]           acc_ant;
+  logic [1:0]           acc_phase;
+  logic                 acc_first;
+  logic [TAG_WIDTH-1:0] acc_tag;
+  logic [3:0]           bank_write;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -72,12 +73,12 @@
       product_ant <= '0;
       product_phase <= '0;
       product_first <= 1'b0;
-      product_tag <= 1'b0;
+      product_tag <= '0;
       acc_valid <= 1'b0;
       acc_ant <= '0;
       acc_phase <= '0;
       acc_first <= 1'b0;
-      acc_tag <= 1'b0;
+      acc_tag <= '0;
       bank_write <= '0;
     end else begin
       product_valid <= capture_valid;
@@ -160,7 +161,7 @@
       out_valid <= 1'b0;
       out_ant <= '0;
       out_first <= 1'b0;
-      out_tag <= 1'b0;
+      out_tag <= '0;
     end else begin
       out_valid <= complete;
       out_ant <= acc_ant;
diff -ruN a/rtl/cnc_histories.sv b/rtl/cnc_histories.sv
--- a/rtl/cnc_histories.sv
+++ b/rtl/cnc_histories.sv
@@ -24,11 +24,13 @@
   input  logic [1:0]        set_ant,
   input  logic [15:0]       set_index,
   input  logic              set_first,
+  input  logic [1:0]        set_generation,
   input  logic [31:0]       set_rx,
   output logic              out_valid,
   output logic [1:0]        out_ant,
   output logic [1:0]        out_phase,
   output logic              out_first,
+  output logic [1:0]        out_generation,
   output logic [16:0]       out_noise_i,
   output logic [16:0]       out_noise_q,
   output logic [31:0]       out_rx,
@@ -135,6 +137,7 @@
   logic [1:0]  stage0_ant;
   logic [15:0] stage0_index;
   logic        stage0_first;
+  logic [1:0]  stage0_generation;
   logic [31:0] stage0_rx;
   logic        loaded_set;
   logic [15:0] post_count_set;
@@ -146,15 +149,17 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      stage0_valid <= 1'b0;
-      stage0_ant   <= '0;
-      stage0_index <= '0;
-      stage0_first <= 1'b0;
-    end else begin
-      stage0_valid <= set_valid;
-      stage0_ant   <= set_ant;
-      stage0_index <= set_index;
-      stage0_first <= set_first;
+      stage0_valid      <= 1'b0;
+      stage0_ant        <= '0;
+      stage0_index      <= '0;
+      stage0_first      <= 1'b0;
+      stage0_generation <= '0;
+    end else begin
+      stage0_valid      <= set_valid;
+      stage0_ant        <= set_ant;
+      stage0_index      <= set_index;
+      stage0_first      <= set_first;
+      stage0_generation <= set_generation;
     end
   end
 
@@ -175,6 +180,7 @@
   logic [1:0]  stage1_ant;
   logic [1:0]  stage1_phase;
   logic        stage1_first;
+  logic [1:0]  stage1_generation;
   logic [31:0] stage1_rx;
   logic        stage1_live;
   logic [15:0] stage1_index;
@@ -186,17 +192,19 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      stage1_valid <= 1'b0;
-      stage1_ant   <= '0;
-      stage1_phase <= '0;
-      stage1_first <= 1'b0;
-      stage1_live  <= 1'b0;
-    end else begin
-      stage1_valid <= stage0_valid;
-      stage1_ant   <= stage0_ant;
-      stage1_phase <= stage0_index[1:0];
-      stage1_first <= stage0_first;
-      stage1_live  <= read_now;
+      stage1_valid      <= 1'b0;
+      stage1_ant        <= '0;
+      stage1_phase      <= '0;
+      stage1_first      <= 1'b0;
+      stage1_generation <= '0;
+      stage1_live       <= 1'b0;
+    end else begin
+      stage1_valid      <= stage0_valid;
+      stage1_ant        <= stage0_ant;
+      stage1_phase      <= stage0_index[1:0];
+      stage1_first      <= stage0_first;
+      stage1_generation <= stage0_generation;
+      stage1_live       <= read_now;
     end
   end
 
@@ -219,6 +227,7 @@
   logic [1:0]  stage2_ant;
   logic [1:0]  stage2_phase;
   logic        stage2_first;
+  logic [1:0]  stage2_generation;
   logic [31:0] stage2_rx;
   logic        stage2_live;
   logic [15:0] stage2_pre_address;
@@ -233,17 +242,19 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      stage2_valid <= 1'b0;
-      stage2_ant   <= '0;
-      stage2_phase <= '0;
-      stage2_first <= 1'b0;
-      stage2_live  <= 1'b0;
-    end else begin
-      stage2_valid <= stage1_valid;
-      stage2_ant   <= stage1_ant;
-      stage2_phase <= stage1_phase;
-      stage2_first <= stage1_first;
-      stage2_live  <= live1;
+      stage2_valid      <= 1'b0;
+      stage2_ant        <= '0;
+      stage2_phase      <= '0;
+      stage2_first      <= 1'b0;
+      stage2_generation <= '0;
+      stage2_live       <= 1'b0;
+    end else begin
+      stage2_valid      <= stage1_valid;
+      stage2_ant        <= stage1_ant;
+      stage2_phase      <= stage1_phase;
+      stage2_first      <= stage1_first;
+      stage2_generation <= stage1_generation;
+      stage2_live       <= live1;
     end
   end
 
@@ -268,6 +279,7 @@
   logic [1:0]  stage3_ant;
   logic [1:0]  stage3_phase;
   logic        stage3_first;
+  logic [1:0]  stage3_generation;
   logic [31:0] stage3_rx;
   logic        stage3_live;
   logic [15:0] stage3_pre_distance;
@@ -280,17 +292,19 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      stage3_valid <= 1'b0;
-      stage3_ant   <= '0;
-      stage3_phase <= '0;
-      stage3_first <= 1'b0;
-      stage3_live  <= 1'b0;
-    end else begin
-      stage3_valid <= stage2_valid;
-      stage3_ant   <= stage2_ant;
-      stage3_phase <= stage2_phase;
-      stage3_first <= stage2_first;
-      stage3_live  <= live2;
+      stage3_valid      <= 1'b0;
+      stage3_ant        <= '0;
+      stage3_phase      <= '0;
+      stage3_first      <= 1'b0;
+      stage3_generation <= '0;
+      stage3_live       <= 1'b0;
+    end else begin
+      stage3_valid      <= stage2_valid;
+      stage3_ant        <= stage2_ant;
+      stage3_phase      <= stage2_phase;
+      stage3_first      <= stage2_first;
+      stage3_generation <= stage2_generation;
+      stage3_live       <= live2;
     end
   end
 
@@ -326,22 +340,25 @@
   logic [1:0]  stage4_ant;
   logic [1:0]  stage4_phase;
   logic        stage4_first;
+  logic [1:0]  stage4_generation;
   logic [31:0] stage4_rx;
   logic        stage4_noise_ok;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      stage4_valid    <= 1'b0;
-      stage4_ant      <= '0;
-      stage4_phase    <= '0;
-      stage4_first    <= 1'b0;
-      stage4_noise_ok <= 1'b0;
-    end else begin
-      stage4_valid    <= stage3_valid;
-      stage4_ant      <= stage3_ant;
-      stage4_phase    <= stage3_phase;
-      stage4_first    <= stage3_first;
-      stage4_noise_ok <= noise_ok;
+      stage4_valid      <= 1'b0;
+      stage4_ant        <= '0;
+      stage4_phase      <= '0;
+      stage4_first      <= 1'b0;
+      stage4_generation <= '0;
+      stage4_noise_ok   <= 1'b0;
+    end else begin
+      stage4_valid      <= stage3_valid;
+      stage4_ant        <= stage3_ant;
+      stage4_phase      <= stage3_phase;
+      stage4_first      <= stage3_first;
+      stage4_generation <= stage3_generation;
+      stage4_noise_ok   <= noise_ok;
     end
   end
 
@@ -354,6 +371,7 @@
   logic [1:0]  stage5_ant;
   logic [1:0]  stage5_phase;
   logic        stage5_first;
+  logic [1:0]  stage5_generation;
   logic [31:0] stage5_rx;
   logic        stage5_noise_ok;
   logic [3:0]  stage5_noise_select;
@@ -364,17 +382,19 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      stage5_valid    <= 1'b0;
-      stage5_ant      <= '0;
-      stage5_phase    <= '0;
-      stage5_first    <= 1'b0;
-      stage5_noise_ok <= 1'b0;
-    end else begin
-      stage5_valid    <= stage4_valid;
-      stage5_ant      <= stage4_ant;
-      stage5_phase    <= stage4_phase;
-      stage5_first    <= stage4_first;
-      stage5_noise_ok <= stage4_noise_ok;
+      stage5_valid      <= 1'b0;
+      stage5_ant        <= '0;
+      stage5_phase      <= '0;
+      stage5_first      <= 1'b0;
+      stage5_generation <= '0;
+      stage5_noise_ok   <= 1'b0;
+    end else begin
+      stage5_valid      <= stage4_valid;
+      stage5_ant        <= stage4_ant;
+      stage5_phase      <= stage4_phase;
+      stage5_first      <= stage4_first;
+      stage5_generation <= stage4_generation;
+      stage5_noise_ok   <= stage4_noise_ok;
     end
   end
 
@@ -403,17 +423,19 @@
   // output registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      out_valid     <= 1'b0;
-      out_ant       <= '0;
-      out_phase     <= '0;
-      out_first     <= 1'b0;
-      out_update_ok <= 1'b0;
-    end else begin
-      out_valid     <= stage5_valid;
-      out_ant       <= stage5_ant;
-      out_phase     <= stage5_phase;
-      out_first     <= stage5_first;
-      out_update_ok <= stage5_valid & (run_next == RUN_WIDTH'(THRESHOLD));
+      out_valid      <= 1'b0;
+      out_ant        <= '0;
+      out_phase      <= '0;
+      out_first      <= 1'b0;
+      out_generation <= '0;
+      out_update_ok  <= 1'b0;
+    end else begin
+      out_valid      <= stage5_valid;
+      out_ant        <= stage5_ant;
+      out_phase      <= stage5_phase;
+      out_first      <= stage5_first;
+      out_generation <= stage5_generation;
+      out_update_ok  <= stage5_valid & (run_next == RUN_WIDTH'(THRESHOLD));
     end
   end
 
diff -ruN a/rtl/cnc_lane_aligner.sv b/rtl/cnc_lane_aligner.sv
--- a/rtl/cnc_lane_aligner.sv
+++ b/rtl/cnc_lane_aligner.sv
@@ -16,6 +16,7 @@
   output logic [1:0]       set_ant,
   output logic [15:0]      set_index,
   output logic             set_first,
+  output logic [1:0]       set_generation,
   output logic [31:0]      set_rx,
   output logic             aligned,
   output logic             ev_frame_mismatch,
@@ -45,6 +46,7 @@
   logic        set_valid_q;
   logic [1:0]  set_ant_q;
   logic        set_first_q;
+  logic [1:0]  set_generation_q;
   logic [15:0] set_index_q;
   logic [31:0] set_rx_q;
   logic [2:0][31:0] waiting_q;
@@ -104,16 +106,21 @@
     end
   end
 
+  // The generation counts the alignments gained and travels with each set, so that the filter can drop the
+  // pairs of an earlier alignment still in flight. Gains are at least four cycles apart and a set's last pair
+  // reaches the filter 14 cycles after its tick, so at most three gains pass a pair and two bits are enough.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       set_valid_q <= 1'b0;
       set_ant_q <= 2'd0;
       set_first_q <= 1'b0;
+      set_generation_q <= 2'd0;
       set_index_q <= 16'd0;
     end else if (start_set) begin
       set_valid_q <= 1'b1;
       set_ant_q <= 2'd0;
       set_first_q <= !aligned_q;
+      set_generation_q <= aligned_q ? set_generation_q : set_generation_q + 2'd1;
       set_index_q <= aligned_q ? set_index_q + 16'd1 : 16'd0;
     end else if (set_valid_q) begin
       set_valid_q <= set_ant_q != 2'd3;
@@ -155,6 +162,7 @@
   assign set_ant = set_ant_q;
   assign set_index = set_index_q;
   assign set_first = set_first_q;
+  assign set_generation = set_generation_q;
   assign set_rx = set_rx_q;
   assign aligned = aligned_q;
   assign ev_frame_mismatch = ev_frame_mismatch_q;
diff -ruN a/rtl/cnc_leak_release.sv b/rtl/cnc_leak_release.sv
--- a/rtl/cnc_leak_release.sv
+++ b/rtl/cnc_leak_release.sv
@@ -7,6 +7,8 @@
   input  logic             scan_en,
   input  logic             write,
   input  logic [WIDTH-1:0] write_data,
+  input  logic [1:0]       write_generation,
+  input  logic [1:0]       generation,
   input  logic             set_tick,
   input  logic             flush,
   output logic             start,
@@ -18,6 +20,7 @@
   logic       empty;
   logic       full;
   logic       take;
+  logic       accept;
 
   logic [7:0][WIDTH-1:0] entry;
 
@@ -25,6 +28,12 @@
   assign full = write_pointer == {~read_pointer[3], read_pointer[2:0]};
   assign take = set_tick && !empty && !flush;
 
+  // Stale pairs
+  // A pair is written only if its set belongs to the current alignment. When alignment is gained again right
+  // after a loss, the last pairs of the old one are still in the histories and decimators, up to 14 cycles
+  // after their set's tick, and reach the buffer after the flush below.
+  assign accept = write && write_generation == generation;
+
   // Entries
   // Each entry is written once in eight pairs, so it sits behind its own clock gate instead of a hold mux.
   for (genvar e = 0; e < 8; e++) begin : g_entry
@@ -33,7 +42,7 @@
 
     cnc_clock_gate u_gate (
       .clk         (clk),
-      .enable      (write && write_pointer[2:0] == e),
+      .enable      (accept && write_pointer[2:0] == e),
       .test_enable (scan_en),
       .gclk        (entry_clk)
     );
@@ -52,10 +61,10 @@
       read_pointer <= '0;
       start <= 1'b0;
     end else begin
-      if (write) begin
+      if (accept) begin
         write_pointer <= write_pointer + 4'd1;
       end
-      // Pairs left over from before a loss of alignment are dropped when it is gained again.
+      // Pairs already in the buffer when alignment is gained again are dropped.
       if (flush) begin
         read_pointer <= write_pointer;
       end else if (take) begin
@@ -74,6 +83,6 @@
 
   // Eight entries hold two groups of four, which covers a latency of up to 16 cycles from the
   // tick of a group's last set to its first pair, also when the sets stall behind it.
-  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write |-> !full);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept |-> !full);
 
 endmodule
diff -ruN a/rtl/cnc_leakage_filter.sv b/rtl/cnc_leakage_filter.sv
--- a/rtl/cnc_leakage_filter.sv
+++ b/rtl/cnc_leakage_filter.sv
@@ -12,10 +12,12 @@
   input  logic                     scan_en,
   input  logic                     set_tick,
   input  logic                     align_tick,
+  input  logic [1:0]               generation,
   input  logic                     noise_valid,
   input  logic [1:0]               noise_ant,
   input  logic                     noise_first,
   input  logic                     noise_update_ok,
+  input  logic [1:0]               pair_generation,
   input  logic signed [16:0]       noise_i,
   input  logic signed [16:0]       noise_q,
   input  logic                     rx_valid,
@@ -107,16 +109,18 @@
   cnc_leak_release #(
     .WIDTH (PAIR_WIDTH)
   ) u_release (
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .scan_en    (scan_en),
-    .write      (noise_valid),
-    .write_data ({{COLUMNS{pair_bank}}, {COLUMNS{noise_first ? 4'd0 : pair_bank}},
-                  noise_first, noise_update_ok, noise_i, noise_q, rx_i, rx_q}),
-    .set_tick   (set_tick),
-    .flush      (align_tick),
-    .start      (start),
-    .start_data (start_data)
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .scan_en          (scan_en),
+    .write            (noise_valid),
+    .write_data       ({{COLUMNS{pair_bank}}, {COLUMNS{noise_first ? 4'd0 : pair_bank}},
+                        noise_first, noise_update_ok, noise_i, noise_q, rx_i, rx_q}),
+    .write_generation (pair_generation),
+    .generation       (generation),
+    .set_tick         (set_tick),
+    .flush            (align_tick),
+    .start            (start),
+    .start_data       (start_data)
   );
 
   assign start_bank = start_data[PAIR_WIDTH-1 -: 4 * COLUMNS];
diff -ruN a/tb/cnc_tb.sv b/tb/cnc_tb.sv
--- a/tb/cnc_tb.sv
+++ b/tb/cnc_tb.sv
@@ -1223,6 +1223,11 @@
 
   int order_errors;
 
+  // Residuals are split between two alignments 24 core edges after the later one starts. Its own
+  // first residual leaves with its set 6, and sets are at least four edges apart, while the last
+  // residuals of an alignment lost a set or two before it still leave about ten edges after its start.
+  localparam int SPLIT_EDGES = 24;
+
   function automatic void gather_residuals();
     int position;
     position = 0;
@@ -1232,9 +1237,11 @@
       longint last_edge;
       int     sequence_count;
       seg = segments[s];
-      first_edge = edge_at(seg.start_ns);
+      first_edge = edge_at(seg.start_ns) + SPLIT_EDGES;
       last_edge = edge_at(seg.end_ns) + 300;
-      if (s + 1 < segments.size() && edge_at(segments[s + 1].start_ns) < last_edge) last_edge = edge_at(segments[s + 1].start_ns);
+      if (s + 1 < segments.size() && edge_at(segments[s + 1].start_ns) + SPLIT_EDGES < last_edge) begin
+        last_edge = edge_at(segments[s + 1].start_ns) + SPLIT_EDGES;
+      end
       while (position < residuals.size() && residuals[position].edge_index < first_edge) begin
         fail($sformatf("residual of ant %0d at %0.3f ns outside any alignment", residuals[position].ant,
                        edge_time(residuals[position].edge_index)));
diff -ruN a/tb/cnc_tb_tests.sv b/tb/cnc_tb_tests.sv
--- a/tb/cnc_tb_tests.sv
+++ b/tb/cnc_tb_tests.sv
@@ -155,8 +155,143 @@
     end
   endtask
 
-  // 4. bus reset alone in mid-traffic, with a write or read in the first cycle after it
+  // Bus outputs while hresetn is low. It can fall between hclk edges, so they are sampled every
+  // half nanosecond from the fall to the release rather than at the edges.
+  bit    watch_bus_outputs;
+  string cut_context;
+
+  function automatic int reset_cycle(real first_edge_ns);
+    if ($realtime < first_edge_ns) return 0;
+    return int'($floor(($realtime - first_edge_ns) / BUS_PERIOD_NS)) + 1;
+  endfunction
+
+  initial begin
+    watch_bus_outputs = 0;
+    cut_context = "";
+    wait (settings_ready);
+    forever begin
+      real fell_ns;
+      real first_edge_ns;
+      bit  reported;
+      @(negedge hresetn);
+      if (!watch_bus_outputs) continue;
+      fell_ns = $realtime;
+      first_edge_ns = hclk_edge_after(fell_ns);
+      reported = 0;
+      #(0.05);
+      while (hresetn === 1'b0 && !reported) begin
+        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0) begin
+          fail($sformatf("hresetn low for %0.2f ns, in hclk cycle %0d of the reset%s: hreadyout %b hresp %b hrdata %h",
+                         $realtime - fell_ns, reset_cycle(first_edge_ns), cut_context, hreadyout, hresp, hrdata));
+          reported = 1;
+        end
+        #(0.5);
+      end
+    end
+  end
+
+  // Transfers whose data phase hresetn cuts. Those with two cycles are refused with an ERROR
+  // response when the reset does not come.
+  typedef struct {
+    string       name;
+    bit          write;
+    logic [11:0] addr;
+    logic [2:0]  size;
+    int          cycles;
+  } cut_transfer_t;
+
+  // hresetn falls fall_ns after the edge that ends the address phase, and the master goes IDLE
+  // behind it. What the transfer does is free, but from the first cycle after the release every
+  // writable register must read its reset value.
+  task automatic cut_by_hresetn(cut_transfer_t item, real fall_ns);
+    bus_request_t  items [$];
+    bus_response_t answers [$];
+    real           edge_ns;
+    real           assert_ns;
+
+    // registers away from their reset values
+    bus_write(ADDR_PRE_OFFSET + 12'd8, 32'(test_range(1, 480)));
+    bus_write(ADDR_ADAPT + 12'd4, 32'h0000_0100 | 32'(test_range(0, 15)));
+
+    bus_acquire();
+    @(posedge hclk);
+    #0.3;
+    hsel = 1;
+    haddr = item.addr;
+    htrans = 2'b10;
+    hwrite = item.write;
+    hsize = item.size;
+    hready_hold = 0;
+    hwdata = next_test();
+    read_phase = 0;
+    @(posedge hclk);
+    edge_ns = $realtime;
+    assert_ns = edge_ns + fall_ns;
+    cut_context = $sformatf(", fell %0.1f ns after the edge that ends the address phase of %s", fall_ns, item.name);
+    if (fall_ns < 0.3) begin
+      #(fall_ns);
+      hresetn = 0;
+    end
+    #(edge_ns + 0.3 - $realtime);
+    hsel = 0;
+    htrans = 2'b00;
+    haddr = 12'(4 * test_range(0, 1023));
+    hwrite = 1'(test_range(0, 1));
+    hsize = 3'b010;
+    hwdata = next_test();
+    read_phase = !item.write;
+    if (fall_ns >= 0.3) begin
+      #(assert_ns - $realtime);
+      hresetn = 0;
+    end
+    close_segment(assert_ns + 10.0);
+    #(edge_ns + real'(item.cycles) * BUS_PERIOD_NS + 0.3 - $realtime);
+    read_phase = 0;
+
+    while ($realtime < assert_ns + RESET_NS - 0.3) @(posedge hclk);
+    #0.3;
+    hresetn = 1;
+    hresetn_release_ns.push_back($realtime);
+    model_reset_registers();
+    status_clear_ns = $realtime;
+    cut_context = "";
+    for (int a = 0; a < 4; a++) begin
+      items.push_back(request(0, ADDR_PRE_OFFSET + 12'(4 * a)));
+      items.push_back(request(0, ADDR_POST_OFFSET + 12'(4 * a)));
+      items.push_back(request(0, ADDR_ADAPT + 12'(4 * a)));
+    end
+    items.push_back(request(0, ADDR_CFR_DELAY));
+    bus_run(items, answers, 1);
+    bus_release();
+  endtask
+
+  // hresetn just after the edge that ends the address phase and between edges, through the data
+  // phase of refused and accepted transfers. Reads of 024 and writes of LOAD are refused from
+  // release 1.4 and accepted before it.
+  task automatic cut_transfers();
+    cut_transfer_t kinds [$];
+    real           falls [5];
+    falls = '{0.1, 1.3, 2.7, 4.1, 5.5};
+    kinds.push_back('{name: "a halfword read of 000", write: 0, addr: 12'h000, size: 3'b001, cycles: 2});
+    kinds.push_back('{name: "a byte write of 030", write: 1, addr: ADDR_ADAPT, size: 3'b000, cycles: 2});
+    kinds.push_back('{name: "a read of 002", write: 0, addr: 12'h002, size: 3'b010, cycles: 2});
+    kinds.push_back('{name: "a write of 012", write: 1, addr: 12'h012, size: 3'b010, cycles: 2});
+    kinds.push_back('{name: "a read of 024", write: 0, addr: 12'h024, size: 3'b010, cycles: 2});
+    kinds.push_back('{name: "a write of 050", write: 1, addr: ADDR_LOAD, size: 3'b010, cycles: 2});
+    kinds.push_back('{name: "a read of 034", write: 0, addr: ADDR_ADAPT + 12'd4, size: 3'b010, cycles: 1});
+    kinds.push_back('{name: "a write of 008", write: 1, addr: ADDR_PRE_OFFSET + 12'd8, size: 3'b010, cycles: 1});
+    foreach (kinds[k]) begin
+      foreach (falls[f]) begin
+        if (falls[f] < BUS_PERIOD_NS * real'(kinds[k].cycles)) cut_by_hresetn(kinds[k], falls[f]);
+      end
+    end
+  endtask
+
+  // 4. bus reset alone in mid-traffic, with a write or read in the first cycle after it, then
+  // hresetn through the data phase of refused and accepted transfers. The bus outputs are checked
+  // from every fall of hresetn to its release.
   task automatic test_bus_reset();
+    watch_bus_outputs = 1;
     start_checked(50, 1);
     align("bus reset, first");
     run_for(1500.0);
@@ -211,6 +346,11 @@
       restore_configuration();
       check_recovered("bus reset in a transfer");
     end
+
+    cut_transfers();
+    expect_status(4'b0000, 4'b1111, 3'b000, 3'b000, "bus reset in a data phase");
+    restore_configuration();
+    check_recovered("bus reset in a data phase");
     poll_on = 1;
     align("bus reset, after the sweep");
     run_for(800.0);
@@ -736,6 +876,136 @@
     run_for(500.0);
   endtask
 
+  // Loss of alignment in the set before a frame, and alignment gained again at the frame
+
+  task automatic wait_until(real time_ns);
+    if (time_ns > $realtime) #(time_ns - $realtime);
+  endtask
+
+  function automatic real sample_rise(int a, int index);
+    int last;
+    last = lane_log[a].size() - 1;
+    if (index <= last) return lane_log[a][index].rise_ns;
+    return lane_log[a][last].rise_ns + real'(index - last) * LANE_PERIOD;
+  endfunction
+
+  // Core edge at which set j of a segment is written, as the model counts it
+  function automatic longint set_arrival(segment seg, int j);
+    real latest;
+    latest = 0.0;
+    for (int a = 0; a < 4; a++) begin
+      if (sample_rise(a, seg.first_sample[a] + j) > latest) latest = sample_rise(a, seg.first_sample[a] + j);
+    end
+    return edge_at(latest + LANE_PERIOD) + 1;
+  endfunction
+
+  // In set loss of the running alignment, lane carries a sample torn on the rising edge (kind 0) or
+  // the falling edge (kind 1), or flagged on that lane alone (kind 2), and the other lanes unflagged
+  // samples. Every lane flags the sample gap sets later. Nothing may leave between the last residual
+  // released before the loss and the first of the new alignment.
+  task automatic realign_once(int lane, int kind, int phase, int gap);
+    string  kinds [3];
+    string  where;
+    segment old_seg;
+    segment new_seg;
+    int     loss;
+    int     index [4];
+    real    loss_ns;
+    real    frames_ns;
+    longint last_old;
+    longint first_new;
+
+    kinds = '{"torn on the rising edge", "torn on the falling edge", "flagged on that lane only"};
+    old_seg = open_segment;
+    loss = lane_log[0].size() - old_seg.first_sample[0] + 32;
+    while (loss % 4 != phase) loss++;
+    where = $sformatf("realign, lane %0d %s in set %0d, frame in set %0d", lane, kinds[kind], loss, loss + gap);
+
+    // The old alignment takes the LOAD reads of the 100 ns after its end, by which time the new one
+    // has loaded, so polling stops until then.
+    poll_on = 0;
+    loss_ns = 0.0;
+    frames_ns = 0.0;
+    for (int a = 0; a < 4; a++) begin
+      index[a] = old_seg.first_sample[a] + loss;
+      if (sample_rise(a, index[a]) > loss_ns) loss_ns = sample_rise(a, index[a]);
+      if (sample_rise(a, index[a] + gap) > frames_ns) frames_ns = sample_rise(a, index[a] + gap);
+      if (a == lane && kind == 2) continue;
+      frame_found[a] = -1;
+      frame_time[a] = sample_rise(a, index[a] + gap) - 0.5;
+    end
+    if (kind < 2) begin
+      torn_found[lane] = -1;
+      torn_rising[lane] = (kind == 0);
+      torn_time[lane] = sample_rise(lane, index[lane]) - 0.5;
+    end else begin
+      // The lane flags two samples, so the second is placed once the first has been made.
+      frame_found[lane] = -1;
+      frame_time[lane] = sample_rise(lane, index[lane]) - 0.5;
+      while (lane_log[lane].size() <= index[lane]) #(0.5);
+      if (frame_found[lane] != index[lane]) fail($sformatf("%s: lane %0d flagged sample %0d, not %0d", where, lane,
+                                                           frame_found[lane], index[lane]));
+      frame_found[lane] = -1;
+      frame_time[lane] = sample_rise(lane, index[lane] + gap) - 0.5;
+    end
+    wait_until(frames_ns + 1.0);
+    if (kind < 2 && torn_found[lane] != index[lane]) begin
+      fail($sformatf("%s: lane %0d tore sample %0d, not %0d", where, lane, torn_found[lane], index[lane]));
+    end
+    for (int a = 0; a < 4; a++) begin
+      if (frame_found[a] != index[a] + gap) fail($sformatf("%s: lane %0d flagged sample %0d, not %0d", where, a,
+                                                           frame_found[a], index[a] + gap));
+    end
+
+    close_segment(loss_ns + 20.0, loss);
+    new_seg = new();
+    for (int a = 0; a < 4; a++) new_seg.first_sample[a] = index[a] + gap;
+    open_from_frame(new_seg);
+
+    last_old = set_arrival(old_seg, loss - 1) + RESIDUAL_EDGES;
+    first_new = set_arrival(new_seg, RELEASE_SETS) + RESIDUAL_EDGES;
+    wait_until(edge_time(first_new) + 2.0);
+    foreach (residuals[r]) begin
+      if (residuals[r].edge_index > last_old && residuals[r].edge_index < first_new) begin
+        fail($sformatf("%s: residual of ant %0d at %0.3f ns, between the last of the old alignment at %0.3f ns %s",
+                       where, residuals[r].ant, edge_time(residuals[r].edge_index), edge_time(last_old),
+                       $sformatf("and the first of the new one at %0.3f ns", edge_time(first_new))));
+        break;
+      end
+    end
+
+    wait_until(loss_ns + 20.0 + 100.0);
+    poll_on = 1;
+    repeat (40) @(posedge hclk);
+    #0.3;
+    expect_status(4'b0001, 4'b1111, 3'b011, 3'b011, where);
+  endtask
+
+  // Every phase of the loss in the set count, the frame one and two sets after it, and the three
+  // kinds of flag, on each lane in turn. Each alignment runs long enough for its coefficient updates
+  // to start before the next loss.
+  task automatic realign_steps();
+    for (int k = 0; k < 24; k++) begin
+      realign_once(k % 4, k % 3, (k / 6) % 4, 1 + (k / 3) % 2);
+      run_for(300.0);
+    end
+  endtask
+
+  task automatic test_realign();
+    start_checked(50, 1);
+    align("realign");
+    run_for(600.0);
+    realign_steps();
+  endtask
+
+  // Run 10 and the realign steps in one. The losses start from the alignment that run 10 ends on,
+  // with lane 1 two samples ahead of the others, once it has run as long as in the realign run.
+  task automatic test_lanes_realign();
+    test_lanes();
+    run_for(100.0);
+    realign_steps();
+  endtask
+
   // 11. freeze, step and cfr_delay changes in flight, and a half-filled history pair after a reset
   task automatic test_freeze();
     start_checked(50, 1);
@@ -786,6 +1056,8 @@
       "core_reset": test_core_reset();
       "bus_reset": test_bus_reset();
       "lane_reset": test_lane_reset();
+      "realign": test_realign();
+      "lanes_realign": test_lanes_realign();
       "all_resets": test_all_resets();
       "offsets": test_offsets();
       "bursts": test_bursts();
