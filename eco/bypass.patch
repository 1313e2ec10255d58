diff -ruN a/rtl/cnc.sv b/rtl/cnc.sv
--- a/rtl/cnc.sv	2026-12-23 08:53:25.311157713 +0000
+++ b/rtl/cnc.sv	2026-12-23 08:53:25.314311199 +0000
@@ -193,6 +193,7 @@
   logic [3:0][8:0]  post_offset;
   logic [3:0][3:0]  step;
   logic [3:0]       freeze;
+  logic [3:0]       bypass;
   logic             noise_valid;
   logic [1:0]       noise_ant;
   logic [1:0]       noise_phase;
@@ -323,6 +324,7 @@
     .rx_q            (dec_rx_q),
     .step            (step),
     .freeze          (freeze),
+    .bypass          (bypass),
     .res_valid       (res_valid),
     .res_ant         (res_ant),
     .res_data        (res_data),
@@ -371,6 +373,7 @@
     .post_offset      (post_offset),
     .step             (step),
     .freeze           (freeze),
+    .bypass           (bypass),
     .events           (events),
     .aligned          (aligned),
     .load             (load),
diff -ruN a/rtl/cnc_bus_bridge.sv b/rtl/cnc_bus_bridge.sv
--- a/rtl/cnc_bus_bridge.sv	2026-12-23 08:53:25.311264493 +0000
+++ b/rtl/cnc_bus_bridge.sv	2026-12-23 08:53:25.314474204 +0000
@@ -25,6 +25,7 @@
   output logic [3:0][8:0]  post_offset,
   output logic [3:0][3:0]  step,
   output logic [3:0]       freeze,
+  output logic [3:0]       bypass,
   input  logic [7:0]       events,
   input  logic             aligned,
   input  logic [3:0][31:0] load,
@@ -59,6 +60,7 @@
   logic [9:0]       bus_cfr_delay;
   logic [3:0][3:0]  bus_step;
   logic [3:0]       bus_freeze;
+  logic [3:0]       bus_bypass;
   logic             config_write;
   logic             config_busy;
   logic [7:0]       bus_events;
@@ -87,6 +89,7 @@
     .cfr_delay    (bus_cfr_delay),
     .step         (bus_step),
     .freeze       (bus_freeze),
+    .bypass       (bus_bypass),
     .config_write (config_write),
     .config_busy  (config_busy),
     .events       (bus_events),
@@ -106,6 +109,7 @@
     .bus_cfr_delay   (bus_cfr_delay),
     .bus_step        (bus_step),
     .bus_freeze      (bus_freeze),
+    .bus_bypass      (bus_bypass),
     .config_write    (config_write),
     .config_busy     (config_busy),
     .core_clk        (core_clk),
@@ -117,7 +121,8 @@
     .pre_offset      (pre_offset),
     .post_offset     (post_offset),
     .step            (step),
-    .freeze          (freeze)
+    .freeze          (freeze),
+    .bypass          (bypass)
   );
 
   // Status from the core
diff -ruN a/rtl/cnc_bus_config_tx.sv b/rtl/cnc_bus_config_tx.sv
--- a/rtl/cnc_bus_config_tx.sv	2026-12-23 08:53:25.311299669 +0000
+++ b/rtl/cnc_bus_config_tx.sv	2026-12-23 08:53:25.314511163 +0000
@@ -10,6 +10,7 @@
   input  logic [9:0]      bus_cfr_delay,
   input  logic [3:0][3:0] bus_step,
   input  logic [3:0]      bus_freeze,
+  input  logic [3:0]      bus_bypass,
   input  logic            config_write,
   output logic            config_busy,
   input  logic            core_clk,
@@ -21,7 +22,8 @@
   output logic [3:0][8:0] pre_offset,
   output logic [3:0][8:0] post_offset,
   output logic [3:0][3:0] step,
-  output logic [3:0]      freeze
+  output logic [3:0]      freeze,
+  output logic [3:0]      bypass
 );
 
   localparam logic [3:0] STEP_RESET = 4'd10;
@@ -61,6 +63,7 @@
   logic            transfer_cfr_changed_q;
   logic [3:0][3:0] transfer_step_q;
   logic [3:0]      transfer_freeze_q;
+  logic [3:0]      transfer_bypass_q;
 
   always_ff @(posedge hclk) begin
     if (launch) begin
@@ -70,6 +73,7 @@
       transfer_cfr_changed_q <= (bus_cfr_delay != transfer_cfr_delay_q);
       transfer_step_q        <= bus_step;
       transfer_freeze_q      <= bus_freeze;
+      transfer_bypass_q      <= bus_bypass;
     end
   end
 
@@ -116,12 +120,14 @@
       post_offset <= '0;
       step        <= {4{STEP_RESET}};
       freeze      <= '0;
+      bypass      <= '0;
     end else if (apply) begin
       cfr_delay   <= transfer_cfr_delay_q;
       pre_offset  <= transfer_pre_offset_q;
       post_offset <= transfer_post_offset_q;
       step        <= transfer_step_q;
       freeze      <= transfer_freeze_q;
+      bypass      <= transfer_bypass_q;
     end
   end
 
diff -ruN a/rtl/cnc_bus_slave.sv b/rtl/cnc_bus_slave.sv
--- a/rtl/cnc_bus_slave.sv	2026-12-23 08:53:25.311336698 +0000
+++ b/rtl/cnc_bus_slave.sv	2026-12-23 08:53:25.314545868 +0000
@@ -21,6 +21,7 @@
   output logic [9:0]       cfr_delay,
   output logic [3:0][3:0]  step,
   output logic [3:0]       freeze,
+  output logic [3:0]       bypass,
   output logic             config_write,
   input  logic             config_busy,
   input  logic [7:0]       events,
@@ -135,12 +136,14 @@
   logic [9:0]      cfr_delay_q;
   logic [3:0][3:0] step_q;
   logic [3:0]      freeze_q;
+  logic [3:0]      bypass_q;
   logic [7:0]      sticky_q;
   logic [3:0][8:0] pre_offset_next;
   logic [3:0][8:0] post_offset_next;
   logic [9:0]      cfr_delay_next;
   logic [3:0][3:0] step_next;
   logic [3:0]      freeze_next;
+  logic [3:0]      bypass_next;
   logic [7:0]      sticky_clear;
   logic [7:0]      sticky_next;
   logic            busy_next;
@@ -151,6 +154,7 @@
       post_offset_next[a] = post_offset_write[a] ? offset_value : post_offset_q[a];
       step_next[a]        = adapt_write[a] ? hwdata[3:0] : step_q[a];
       freeze_next[a]      = adapt_write[a] ? hwdata[8] : freeze_q[a];
+      bypass_next[a]      = adapt_write[a] ? hwdata[9] : bypass_q[a];
     end
   end
 
@@ -173,6 +177,7 @@
       cfr_delay_q   <= '0;
       step_q        <= {4{STEP_RESET}};
       freeze_q      <= '0;
+      bypass_q      <= '0;
       sticky_q      <= '0;
     end else begin
       pre_offset_q  <= pre_offset_next;
@@ -180,6 +185,7 @@
       cfr_delay_q   <= cfr_delay_next;
       step_q        <= step_next;
       freeze_q      <= freeze_next;
+      bypass_q      <= bypass_next;
       sticky_q      <= sticky_next;
     end
   end
@@ -189,6 +195,7 @@
   assign cfr_delay   = cfr_delay_q;
   assign step        = step_q;
   assign freeze      = freeze_q;
+  assign bypass      = bypass_q;
 
   // Read select
   logic        read_start;
@@ -212,7 +219,7 @@
         GROUP_PRE_OFFSET:  read_data[8:0] = pre_offset_next[read_index];
         GROUP_POST_OFFSET: read_data[8:0] = post_offset_next[read_index];
         GROUP_CFR_DELAY:   read_data[9:0] = (read_index == 2'd0) ? cfr_delay_next : 10'd0;
-        GROUP_ADAPT:       read_data[8:0] = {freeze_next[read_index], 4'd0, step_next[read_index]};
+        GROUP_ADAPT:       read_data[9:0] = {bypass_next[read_index], freeze_next[read_index], 4'd0, step_next[read_index]};
         GROUP_STATUS:      read_data = (read_index == 2'd0) ? status_next : 32'd0;
         GROUP_LOAD:        read_data = load[read_index];
         GROUP_BASE:        read_data = base[read_index];
diff -ruN a/rtl/cnc_leakage_filter.sv b/rtl/cnc_leakage_filter.sv
--- a/rtl/cnc_leakage_filter.sv	2026-12-23 08:53:25.311738170 +0000
+++ b/rtl/cnc_leakage_filter.sv	2026-12-23 08:53:25.314990511 +0000
@@ -24,6 +24,7 @@
   input  logic signed [15:0]       rx_q,
   input  logic [3:0][3:0]          step,
   input  logic [3:0]               freeze,
+  input  logic [3:0]               bypass,
   output logic                     res_valid,
   output logic [1:0]               res_ant,
   output logic [31:0]              res_data,
@@ -81,8 +82,10 @@
 
   logic                                config_enable_q;
   logic [3:0]                          config_step_q;
+  logic                                config_bypass_q;
   logic                                pending_enable;
   logic [3:0]                          pending_step;
+  logic                                pending_bypass;
   logic [1:0]                          pending_ant;
   logic                                pending_first;
   logic signed [15:0]                  pending_rx_re;
@@ -237,11 +240,12 @@
   end
 
   // Per-output settings
-  // STEP and FREEZE are taken once per output, in the cycle after its release.
+  // STEP, FREEZE and BYPASS are taken once per output, in the cycle after its release.
   always_ff @(posedge clk) begin
     if (pipe[0]) begin
       config_enable_q <= start_update_ok && !freeze[start_ant];
       config_step_q <= step[start_ant];
+      config_bypass_q <= bypass[start_ant];
     end
   end
 
@@ -249,6 +253,7 @@
     if (pipe[3]) begin
       pending_enable <= config_enable_q;
       pending_step <= config_step_q;
+      pending_bypass <= config_bypass_q;
       pending_ant <= start_ant;
       pending_first <= start_first;
       pending_rx_re <= start_rx[31:16];
@@ -296,7 +301,10 @@
     end else begin
       res_valid <= pipe[7];
       res_first <= pipe[7] && pending_first;
-      if (pipe[7]) begin
+      if (pipe[7] && pending_bypass) begin
+        res_ant <= pending_ant;
+        res_data <= {pending_rx_re, pending_rx_im};
+      end else if (pipe[7]) begin
         res_ant <= pending_ant;
         res_data <= {residual_re, residual_im};
       end else begin
