diff -ruN a/tb/cnc_tb_tests.sv b/tb/cnc_tb_tests.sv
--- a/tb/cnc_tb_tests.sv
+++ b/tb/cnc_tb_tests.sv
@@ -2025,10 +2025,11 @@
     bus_release();
   endtask
 
-  // hresetn falls 2.3 ns into the first or the second ERROR cycle. From the next edge the slave shows its
-  // reset values, so an ERROR cut in its first cycle ends in the second with OKAY. The transfers behind it
-  // are taken with hresetn low and have no effect, and the registers read their reset values afterwards.
-  task automatic error_cut_by_hresetn(bit second, bit write);
+  // hresetn falls 2.3 ns into the first or the second ERROR cycle of an unmapped read or write or of a write
+  // of a read-only register. From the fall the slave shows its reset values, so an ERROR cut in its first
+  // cycle ends in the second with OKAY. The transfers behind it are taken with hresetn low and have no
+  // effect, and the registers read their reset values afterwards.
+  task automatic error_cut_by_hresetn(bit second, bit write, bit read_only);
     bus_request_t  items [$];
     bus_request_t  first [$];
     bus_request_t  none [$];
@@ -2040,7 +2041,8 @@
     if (second) where = "hresetn in the second ERROR cycle";
     else where = "hresetn in the first ERROR cycle";
     addr = writable_words[test_range(0, writable_words.size() - 1)];
-    items.push_back(refused_request(any_unmapped(), write));
+    if (read_only) items.push_back(refused_request(read_only_words[test_range(0, 11)], 1));
+    else items.push_back(refused_request(any_unmapped(), write));
     items.push_back(request(1, addr, sane_value(addr)));
     items.push_back(refused_request(read_only_words[test_range(0, 11)], 1));
     items.push_back(request(0, addr));
@@ -2049,10 +2051,13 @@
     first.push_back(request(1, addr, sane_value(addr)));
     first.push_back(request(0, addr));
     taken_ns = hclk_edge_after($realtime + 20.0);
+    cut_context = $sformatf(", fell 2.3 ns into cycle %0d of the ERROR response to a %s of %03h", int'(second) + 1,
+                            direction(items[0].write), items[0].addr);
     fork
       run_from(items, taken_ns, answers);
       bus_reset(first, after, none, taken_ns + (second ? BUS_PERIOD_NS : 0.0) + 2.3);
     join
+    cut_context = "";
     if (answers.size() != items.size()) begin
       fail($sformatf("%s: %0d answers to %0d transfers", where, answers.size(), items.size()));
     end else if (second && (answers[0].cut || !answers[0].error || answers[0].waits != 1)) begin
@@ -2127,11 +2132,12 @@
 
   // 16. ERROR around each reset: refused and mapped transfers while hresetn is low (OKAY, no effect), in the
   // first cycle after hresetn, core_rst_n and rx_rst_n rise, and inside the core and lane resets, when the
-  // bus keeps working, and ERROR responses met by each reset. The core ends on the bus registers, checked by
-  // traffic at the end.
+  // bus keeps working, and ERROR responses met by each reset. The bus outputs are checked from every fall of
+  // hresetn to its release. The core ends on the bus registers, checked by traffic at the end.
   task automatic bus_error_reset_steps();
     int size_waits;
 
+    watch_bus_outputs = 1;
     poll_on = 0;
     refusals_checked = 0;
     list_words();
@@ -2217,7 +2223,7 @@
     end
 
     // an ERROR cut by hresetn, and core and lane resets inside an ERROR
-    for (int k = 0; k < 4; k++) error_cut_by_hresetn(k % 2, k / 2);
+    for (int k = 0; k < 6; k++) error_cut_by_hresetn(k % 2, k >= 2, k >= 4);
     for (int k = 0; k < 4; k++) error_during_reset(k / 2, k % 2);
 
     restore_configuration();
