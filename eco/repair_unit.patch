diff -ruN a/tests/unit/aligner/tb_cnc_lane_aligner.sv b/tests/unit/aligner/tb_cnc_lane_aligner.sv
--- a/tests/unit/aligner/tb_cnc_lane_aligner.sv
+++ b/tests/unit/aligner/tb_cnc_lane_aligner.sv
@@ -32,6 +32,7 @@
   logic [1:0]            set_ant;
   logic [15:0]           set_index;
   logic                  set_first;
+  logic [1:0]            set_generation;
   logic [31:0]           set_rx;
   logic                  aligned;
   logic                  ev_frame_mismatch;
@@ -83,6 +84,7 @@
     .set_ant           (set_ant),
     .set_index         (set_index),
     .set_first         (set_first),
+    .set_generation    (set_generation),
     .set_rx            (set_rx),
     .aligned           (aligned),
     .ev_frame_mismatch (ev_frame_mismatch),
@@ -284,8 +286,8 @@
       set_g = -1;
       realign_pending = 1'b1;
     end else begin
-      if ($isunknown({set_valid, set_ant, set_first, set_index, aligned, pop, ev_frame_mismatch, ev_fifo_overflow,
-                      ev_lane_reset, ev_skew})) begin
+      if ($isunknown({set_valid, set_ant, set_first, set_generation, set_index, aligned, pop, ev_frame_mismatch,
+                      ev_fifo_overflow, ev_lane_reset, ev_skew})) begin
         fail("control output unknown");
       end
       count_mismatch = count_mismatch + ev_frame_mismatch;
diff -ruN a/tests/unit/aligner/tb_cnc_lane_aligner_rules.sv b/tests/unit/aligner/tb_cnc_lane_aligner_rules.sv
--- a/tests/unit/aligner/tb_cnc_lane_aligner_rules.sv
+++ b/tests/unit/aligner/tb_cnc_lane_aligner_rules.sv
@@ -17,6 +17,7 @@
   logic [1:0]       set_ant;
   logic [15:0]      set_index;
   logic             set_first;
+  logic [1:0]       set_generation;
   logic [31:0]      set_rx;
   logic             aligned;
   logic             ev_frame_mismatch;
@@ -37,6 +38,7 @@
     .set_ant           (set_ant),
     .set_index         (set_index),
     .set_first         (set_first),
+    .set_generation    (set_generation),
     .set_rx            (set_rx),
     .aligned           (aligned),
     .ev_frame_mismatch (ev_frame_mismatch),
@@ -83,6 +85,7 @@
   int          m_ant = 0;
   bit          m_first = 1'b0;
   logic [15:0] m_index = '0;
+  logic [1:0]  m_generation = '0;
   logic [31:0] m_words [4];
   bit          m_lane_seen = 1'b0;
   bit          m_ev_mismatch = 1'b0;
@@ -174,6 +177,7 @@
       m_ant = 0;
       m_first = m_gain;
       m_index = m_gain ? 16'd0 : m_index + 16'd1;
+      m_generation = m_gain ? m_generation + 2'd1 : m_generation;
       for (int a = 0; a < 4; a++) begin
         m_words[a] = fifo[a][0][33:2];
       end
@@ -191,6 +195,7 @@
     m_ant = 0;
     m_first = 1'b0;
     m_index = '0;
+    m_generation = '0;
     m_lane_seen = 1'b0;
     m_ev_mismatch = 1'b0;
     m_ev_overflow = 1'b0;
@@ -220,6 +225,7 @@
   int          r_ant = 0;
   bit          r_first = 1'b0;
   logic [15:0] r_index = '0;
+  logic [1:0]  r_generation = '0;
   logic [31:0] r_word = '0;
   bit          r_aligned = 1'b0;
   bit [3:0]    r_events = '0;
@@ -235,6 +241,9 @@
         fail($sformatf("set %0d/%0d first %b word %h, expected %0d/%0d %b %h", set_index, set_ant, set_first, set_rx,
                        r_index, r_ant, r_first, r_word));
       end
+      if (r_valid && set_generation !== r_generation) begin
+        fail($sformatf("set %0d/%0d generation %0d, expected %0d", set_index, set_ant, set_generation, r_generation));
+      end
     end
   end
 
@@ -253,6 +262,7 @@
       r_ant = m_ant;
       r_first = m_first;
       r_index = m_index;
+      r_generation = m_generation;
       r_word = m_words[m_ant];
       r_aligned = m_aligned;
       for (int a = 0; a < 4; a++) begin
diff -ruN a/tests/unit/bus/cnc_bus_bridge_tb.sv b/tests/unit/bus/cnc_bus_bridge_tb.sv
--- a/tests/unit/bus/cnc_bus_bridge_tb.sv
+++ b/tests/unit/bus/cnc_bus_bridge_tb.sv
@@ -801,6 +801,39 @@
       check_all_registers(bus_reset ? "after a bus reset" : "after a core reset");
     end
 
+    // hresetn falling between edges in the data phase of a refused write and of a read. The response
+    // must be ready, OKAY and zero from the fall on, before any edge has seen it.
+    for (int kind = 0; kind < 2; kind++) begin
+      string where;
+      where = (kind == 0) ? "a refused byte write" : "a read";
+      bus_write(ADDR_PRE_OFFSET, 32'd123);
+      hsel   = 1'b1;
+      htrans = TRANS_NONSEQ;
+      hwrite = (kind == 0);
+      hsize  = (kind == 0) ? 3'b000 : SIZE_WORD;
+      haddr  = ADDR_PRE_OFFSET;
+      @(posedge hclk);
+      #1.0;
+      hsel   = 1'b0;
+      htrans = TRANS_IDLE;
+      hresetn = 1'b0;
+      #0.1;
+      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0) begin
+        fail($sformatf("hresetn fell in the data phase of %s: hreadyout %b hresp %b hrdata 0x%08h before the next edge",
+                       where, hreadyout, hresp, hrdata));
+      end
+      #(60.0 + 0.001 * ($urandom % 20000));
+      @(negedge hclk);
+      hresetn = 1'b1;
+      model_reset();
+      first_waits = 2;
+      queue_read(ADDR_PRE_OFFSET);
+      bus_run();
+      wait_config_applied("after a bus reset in a data phase");
+      wait_hclk(20);
+      check_all_registers("after a bus reset in a data phase");
+    end
+
     $display("cnc_bus_bridge_tb: %0d errors, %0d history starts, %0d configurations applied", errors,
              starts, applied);
     if (errors == 0) begin
diff -ruN a/tests/unit/decim/decimator_bench.sv b/tests/unit/decim/decimator_bench.sv
--- a/tests/unit/decim/decimator_bench.sv
+++ b/tests/unit/decim/decimator_bench.sv
@@ -1,6 +1,7 @@
 // Stimulus and bit-exact check for one decimator width
 module decimator_bench #(
   parameter int WIDTH = 17,
+  parameter int TAG_WIDTH = 1,
   parameter int SETS = 20000
 ) (
   input  logic clk,
@@ -25,16 +26,17 @@
   logic                    in_first;
   logic signed [WIDTH-1:0] in_i;
   logic signed [WIDTH-1:0] in_q;
-  logic                    in_tag;
+  logic [TAG_WIDTH-1:0]    in_tag;
   logic                    out_valid;
   logic [1:0]              out_ant;
   logic                    out_first;
   logic signed [WIDTH-1:0] out_i;
   logic signed [WIDTH-1:0] out_q;
-  logic                    out_tag;
+  logic [TAG_WIDTH-1:0]    out_tag;
 
   cnc_decimator #(
-    .WIDTH (WIDTH)
+    .WIDTH     (WIDTH),
+    .TAG_WIDTH (TAG_WIDTH)
   ) dut (
     .clk       (clk),
     .rst_n     (rst_n),
@@ -59,12 +61,12 @@
   longint history_q [4][$];
 
   typedef struct {
-    int          due;
-    logic [1:0]  ant;
-    logic        first;
-    logic        tag;
-    longint      i;
-    longint      q;
+    int                   due;
+    logic [1:0]           ant;
+    logic                 first;
+    logic [TAG_WIDTH-1:0] tag;
+    longint               i;
+    longint               q;
   } expected_t;
 
   expected_t expected [$];
@@ -108,7 +110,7 @@
 
   // check at the falling edge, then drive the next cycle
   task automatic step(input logic valid, input logic [1:0] ant, input logic [1:0] phase, input logic first,
-                      input longint i, input longint q, input logic tag);
+                      input longint i, input longint q, input logic [TAG_WIDTH-1:0] tag);
     @(negedge clk);
     cycle++;
     if ($isunknown({out_valid, out_ant, out_first, out_tag})) begin
@@ -118,7 +120,7 @@
     if (expected.size() != 0 && expected[0].due == cycle) begin
       if (!out_valid || out_ant !== expected[0].ant || out_first !== expected[0].first ||
           out_tag !== expected[0].tag || out_i !== WIDTH'(expected[0].i) || out_q !== WIDTH'(expected[0].q)) begin
-        $error("W%0d cycle %0d: got valid %0b ant %0d first %0b tag %0b %0d %0d, expected ant %0d first %0b tag %0b %0d %0d",
+        $error("W%0d cycle %0d: got valid %0b ant %0d first %0b tag %0d %0d %0d, expected ant %0d first %0b tag %0d %0d %0d",
                WIDTH, cycle, out_valid, out_ant, out_first, out_tag, out_i, out_q,
                expected[0].ant, expected[0].first, expected[0].tag, expected[0].i, expected[0].q);
         errors++;
@@ -161,7 +163,7 @@
 
   task automatic idle();
     step(1'b0, 2'($urandom_range(0, 3)), 2'($urandom_range(0, 3)), 1'($urandom_range(0, 1)),
-         draw(0), draw(0), 1'($urandom_range(0, 1)));
+         draw(0), draw(0), TAG_WIDTH'($urandom_range(0, (1 << TAG_WIDTH) - 1)));
   endtask
 
   initial begin
@@ -182,7 +184,7 @@
     in_first = 1'b0;
     in_i = '0;
     in_q = '0;
-    in_tag = 1'b0;
+    in_tag = '0;
     // give the two widths different streams under one seed
     void'($urandom($urandom() + WIDTH));
     @(posedge rst_n);
@@ -198,7 +200,8 @@
         restarts++;
       end
       for (int ant = 0; ant < 4; ant++) begin
-        step(1'b1, 2'(ant), 2'(index % 4), index == 0, draw(mode), draw(mode), 1'($urandom_range(0, 1)));
+        step(1'b1, 2'(ant), 2'(index % 4), index == 0, draw(mode), draw(mode),
+             TAG_WIDTH'($urandom_range(0, (1 << TAG_WIDTH) - 1)));
       end
       index++;
       gap = ($urandom_range(0, 20) == 0) ? $urandom_range(5, 30) : $urandom_range(0, 2);
diff -ruN a/tests/unit/decim/tb_decimator.sv b/tests/unit/decim/tb_decimator.sv
--- a/tests/unit/decim/tb_decimator.sv
+++ b/tests/unit/decim/tb_decimator.sv
@@ -10,7 +10,7 @@
   int   errors_noise;
   int   errors_receive;
 
-  decimator_bench #(.WIDTH(17)) noise (
+  decimator_bench #(.WIDTH(17), .TAG_WIDTH(3)) noise (
     .clk    (clk),
     .rst_n  (rst_n),
     .done   (done_noise),
diff -ruN a/tests/unit/hist/cnc_histories_tb.sv b/tests/unit/hist/cnc_histories_tb.sv
--- a/tests/unit/hist/cnc_histories_tb.sv
+++ b/tests/unit/hist/cnc_histories_tb.sv
@@ -29,11 +29,13 @@
   logic [1:0]        set_ant = '0;
   logic [15:0]       set_index = '0;
   logic              set_first = 1'b0;
+  logic [1:0]        set_generation = '0;
   logic [31:0]       set_rx = '0;
   logic              out_valid;
   logic [1:0]        out_ant;
   logic [1:0]        out_phase;
   logic              out_first;
+  logic [1:0]        out_generation;
   logic [16:0]       out_noise_i;
   logic [16:0]       out_noise_q;
   logic [31:0]       out_rx;
@@ -47,7 +49,8 @@
   cnc_histories #(.TAPS(TAPS)) dut (.*);
 
   // scenario
-  // Starts at 20 (configured rises), 5500 (cfr_delay 60) and 11000 (cfr_delay 5); a new alignment at 3030;
+  // Starts at 20 (configured rises), 5500 (cfr_delay 60) and 11000 (cfr_delay 5); a new alignment at 3030, and
+  // one at 7000 that follows the last set of the old one at once;
   // one-antenna bursts, a short idle stretch, a 300-cycle transmit stall at 8000, and three in four post samples
   // of antenna 3 dropped at random from 9000 to 10900, with offsets that make its reads overrun after every load.
   int start_cycle [3] = '{20, 5500, 11000};
@@ -124,6 +127,7 @@
   int          log_set_ant   [CYCLES + 1];
   int          log_set_index [CYCLES + 1];
   bit          log_set_first [CYCLES + 1];
+  logic [1:0]  log_set_generation [CYCLES + 1];
   logic [31:0] log_set_rx    [CYCLES + 1];
 
   // accepted samples: cumulative count through each cycle, and data by free index
@@ -181,7 +185,9 @@
   int set_step = 4;
   int set_number = 0;
   bit set_first_pending = 1'b1;
+  logic [1:0] alignments = '0;
   bit realigned = 1'b0;
+  bit realigned_again = 1'b0;
   logic [31:0] set_word;
 
   task automatic drive(int n);
@@ -292,8 +298,13 @@
         set_first_pending = 1'b1;
         realigned = 1'b1;
       end
+      if (n >= 7000 && !realigned_again) begin
+        set_first_pending = 1'b1;
+        realigned_again = 1'b1;
+      end
       if (set_first_pending) begin
         set_number = 0;
+        alignments++;
         set_first_pending = 1'b0;
       end else begin
         set_number++;
@@ -311,10 +322,12 @@
       log_set_first[n] = 1'b0;
       log_set_rx[n]    = '0;
     end
+    log_set_generation[n] = alignments;
     set_valid <= log_set_valid[n];
     set_ant   <= 2'(log_set_valid[n] ? log_set_ant[n] : 0);
     set_index <= 16'(log_set_index[n]);
     set_first <= log_set_first[n];
+    set_generation <= log_set_generation[n];
     set_rx    <= log_set_rx[n];
   endtask
 
@@ -332,6 +345,7 @@
   int          expect_ant [CYCLES + LATENCY + 8];
   int          expect_phase [CYCLES + LATENCY + 8];
   bit          expect_first [CYCLES + LATENCY + 8];
+  logic [1:0]  expect_generation [CYCLES + LATENCY + 8];
   logic [16:0] expect_noise_i [CYCLES + LATENCY + 8];
   logic [16:0] expect_noise_q [CYCLES + LATENCY + 8];
   logic [31:0] expect_rx [CYCLES + LATENCY + 8];
@@ -391,6 +405,7 @@
     expect_ant[out]   = a;
     expect_phase[out] = j % 4;
     expect_first[out] = first;
+    expect_generation[out] = log_set_generation[port];
     expect_rx[out]    = log_set_rx[port];
 
     // a start clears the flags once it is registered; sets close to it do not read
@@ -535,6 +550,10 @@
                out_phase, out_first, out_rx, expect_ant[n], expect_phase[n], expect_first[n], expect_rx[n]);
         errors++;
       end
+      if (out_generation !== expect_generation[n]) begin
+        $error("cycle %0d: antenna %0d generation %0d, expected %0d", n, out_ant, out_generation, expect_generation[n]);
+        errors++;
+      end
       if (out_noise_i !== expect_noise_i[n] || out_noise_q !== expect_noise_q[n]) begin
         $error("cycle %0d: antenna %0d noise %h %h, expected %h %h", n, out_ant, out_noise_i, out_noise_q,
                expect_noise_i[n], expect_noise_q[n]);
diff -ruN a/tests/unit/leak/tb_leakage_filter.sv b/tests/unit/leak/tb_leakage_filter.sv
--- a/tests/unit/leak/tb_leakage_filter.sv
+++ b/tests/unit/leak/tb_leakage_filter.sv
@@ -10,10 +10,13 @@
   logic             clk;
   logic             rst_n;
   logic             set_tick;
+  logic             align_tick;
+  logic [1:0]       generation;
   logic             noise_valid;
   logic [1:0]       noise_ant;
   logic             noise_first;
   logic             noise_update_ok;
+  logic [1:0]       pair_generation;
   logic signed [16:0] noise_i;
   logic signed [16:0] noise_q;
   logic             rx_valid;
@@ -34,11 +37,13 @@
     .rst_n           (rst_n),
     .scan_en         (1'b0),
     .set_tick        (set_tick),
-    .align_tick      (1'b0),
+    .align_tick      (align_tick),
+    .generation      (generation),
     .noise_valid     (noise_valid),
     .noise_ant       (noise_ant),
     .noise_first     (noise_first),
     .noise_update_ok (noise_update_ok),
+    .pair_generation (pair_generation),
     .noise_i         (noise_i),
     .noise_q         (noise_q),
     .rx_valid        (rx_valid),
@@ -72,6 +77,7 @@
     longint rx_im;
     bit     first;
     bit     update_ok;
+    int     alignment;
   } pair_t;
 
   typedef struct {
@@ -98,6 +104,10 @@
   int     saturated_residuals;
   int     saturated_coefficients;
   int     last_valid_cycle;
+  int     alignment;
+  bit     gain_pending;
+  int     flushed_pairs;
+  int     stale_pairs;
 
   function automatic longint saturate(longint value, int bits);
     longint high;
@@ -261,12 +271,14 @@
 
   task automatic drive_idle();
     set_tick <= 1'b0;
+    align_tick <= 1'b0;
     noise_valid <= 1'b0;
     rx_valid <= 1'b0;
     noise_ant <= '0;
     rx_ant <= '0;
     noise_first <= 1'b0;
     noise_update_ok <= 1'b0;
+    pair_generation <= '0;
     noise_i <= '0;
     noise_q <= '0;
     rx_i <= '0;
@@ -324,6 +336,17 @@
     end
     if (tick) begin
       set_tick <= 1'b1;
+
+      // Set 0 of a new alignment drops every pair still waiting for release.
+      if (gain_pending) begin
+        gain_pending = 1'b0;
+        align_tick <= 1'b1;
+        alignment++;
+        generation <= 2'(alignment);
+        flushed_pairs += buffer_q.size();
+        buffer_q.delete();
+      end
+
       // Settings change only with a tick, so that every output sees one setting.
       if (step_request >= 0) begin
         for (int a = 0; a < 4; a++) begin
@@ -347,6 +370,7 @@
         for (int a = 0; a < 4; a++) begin
           p.ant = a;
           p.first = (set_index / 4 == 0);
+          p.alignment = alignment;
           if (ok_run > 0) begin
             ok_run--;
             p.update_ok = 1'b1;
@@ -373,12 +397,17 @@
       rx_ant <= 2'(p.ant);
       noise_first <= p.first;
       noise_update_ok <= p.update_ok;
+      pair_generation <= 2'(p.alignment);
       noise_i <= 17'(p.noise_re);
       noise_q <= 17'(p.noise_im);
       rx_i <= 16'(p.rx_re);
       rx_q <= 16'(p.rx_im);
       arrivals.delete(cycle);
-      buffer_q.push_back(p);
+      if (p.alignment == alignment) begin
+        buffer_q.push_back(p);
+      end else begin
+        stale_pairs++;
+      end
     end
   endtask
 
@@ -399,6 +428,15 @@
     gap = 1;
   endtask
 
+  // Alignment gained again right after a group's last set, with pairs in the buffer and in flight
+  task automatic realign_gained(int idle);
+    while (set_index % 4 != 0) begin
+      run_cycle(1'b1, 0);
+    end
+    realign(idle);
+    gain_pending = 1'b1;
+  endtask
+
   task automatic apply_reset(int length);
     rst_n <= 1'b0;
     for (int c = 0; c < length; c++) begin
@@ -420,6 +458,11 @@
     saturated_residuals = 0;
     saturated_coefficients = 0;
     last_valid_cycle = -1;
+    alignment = 0;
+    gain_pending = 1'b0;
+    flushed_pairs = 0;
+    stale_pairs = 0;
+    generation = '0;
     total_sets = 0;
     ok_run = 0;
     mode = 0;
@@ -449,6 +492,12 @@
     realign(5);
     run_sets(SETS / 8, 0);
 
+    // New alignments that drop the pairs of the one before
+    for (int k = 0; k < 8; k++) begin
+      realign_gained(3 + k % 4);
+      run_sets(40, k % 2);
+    end
+
     // Full-scale noise with stalls
     mode = 1;
     run_sets(SETS / 8, 3);
@@ -481,6 +530,11 @@
       $error("only %0d residuals", outputs);
       errors++;
     end
+    if (flushed_pairs == 0 || stale_pairs == 0) begin
+      $error("new alignments dropped %0d buffered and %0d late pairs, expected some of each", flushed_pairs,
+             stale_pairs);
+      errors++;
+    end
     $display("tb_leakage_filter TAPS=%0d LATENCY=%0d: %0d residuals (%0d predictions and %0d residuals saturated, %0d coefficient saturations), %0d errors",
              TAPS, LATENCY, outputs, saturated_predictions, saturated_residuals, saturated_coefficients, errors);
     if (errors == 0) begin
