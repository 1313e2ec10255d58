diff -ruN a/rtl/cnc_bus_slave.sv b/rtl/cnc_bus_slave.sv
--- a/rtl/cnc_bus_slave.sv
+++ b/rtl/cnc_bus_slave.sv
@@ -52,8 +52,15 @@
   logic accept;
   logic reject;
 
+  // Unmapped words and writes to read-only registers are refused like a wrong size.
+  logic unmapped;
+  logic read_only;
+
   assign request     = hsel & hready & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ));
-  assign unsupported = (hsize != SIZE_WORD) | (haddr[1:0] != 2'b00);
+  assign unmapped    = (haddr[11:7] != 5'd0)
+                     | (((haddr[6:4] == GROUP_CFR_DELAY) | (haddr[6:4] == GROUP_STATUS)) & (haddr[3:2] != 2'd0));
+  assign read_only   = (haddr[6:4] == GROUP_LOAD) | (haddr[6:4] == GROUP_BASE) | (haddr[6:4] == GROUP_POWER);
+  assign unsupported = (hsize != SIZE_WORD) | (haddr[1:0] != 2'b00) | unmapped | (hwrite & read_only);
   assign accept      = request & ~unsupported;
   assign reject      = request & unsupported;
 
diff -ruN a/tb/cnc_model.sv b/tb/cnc_model.sv
--- a/tb/cnc_model.sv
+++ b/tb/cnc_model.sv
@@ -72,6 +72,21 @@
     return int'($signed(word[15:0]));
   endfunction
 
+  // Bus decode
+  function automatic bit bus_unmapped(logic [11:0] addr);
+    return addr >= 12'h080 || (addr >= 12'h024 && addr < 12'h030) || (addr >= 12'h044 && addr < 12'h050);
+  endfunction
+
+  function automatic bit bus_read_only(logic [11:0] addr);
+    return addr >= 12'h050 && addr < 12'h080;
+  endfunction
+
+  // From release 1.4 an unmapped word, or a write of LOAD, BASE or POWER, is refused with the two-cycle
+  // ERROR response, as a wrong size or alignment always was.
+  function automatic bit bus_refused(bit write, logic [11:0] addr, logic [2:0] size);
+    return size != 3'b010 || addr[1:0] != 2'b00 || bus_unmapped(addr) || (write && bus_read_only(addr));
+  endfunction
+
   // Records kept by the testbench
   typedef struct {
     longint edge_index;
diff -ruN a/tb/cnc_tb.sv b/tb/cnc_tb.sv
--- a/tb/cnc_tb.sv
+++ b/tb/cnc_tb.sv
@@ -464,7 +464,7 @@
     logic [2:0]  size;
     logic [1:0]  trans;
     bit          select;
-    bit          hold;
+    int          hold;
   } bus_request_t;
 
   typedef struct {
@@ -472,6 +472,7 @@
     bit          error;
     int          waits;
     real         done_ns;
+    bit          cut;
   } bus_response_t;
 
   bit          bus_owned;
@@ -495,12 +496,28 @@
   endfunction
 
   function automatic bit expects_error(bus_request_t item);
-    return item.select && item.trans[1] && !item.hold && (item.size != 3'b010 || item.addr[1:0] != 2'b00);
+    return item.select && item.trans[1] && bus_refused(item.write, item.addr, item.size);
+  endfunction
+
+  function automatic string direction(bit write);
+    if (write) return "write";
+    return "read";
+  endfunction
+
+  // The first transfers after hresetn rises may wait, with hresp low, until the slave has left reset
+  localparam int RELEASE_WAITS = 3;
+
+  function automatic bit just_released(real taken_ns);
+    foreach (hresetn_release_ns[k]) begin
+      if (taken_ns > hresetn_release_ns[k] && taken_ns < hresetn_release_ns[k] + 3.0 * BUS_PERIOD_NS) return 1;
+    end
+    return 0;
   endfunction
 
   // Drives the requests back to back, from the next rising edge or, when already_aligned is set,
-  // from the current cycle. A request with hold set sees hready low for one cycle first, as when
-  // another slave is still in its data phase.
+  // from the current cycle. A request with hold set sees hready low for that many cycles first, as when
+  // another slave is still in its data phase. That applies at the start of a batch and behind an
+  // unselected transfer.
   bus_request_t  bus_batch [$];
   bus_response_t bus_answers [$];
   bit            bus_go;
@@ -536,14 +553,18 @@
     int           next;
     bit           address_busy;
     bit           data_busy;
-    bit           hold_left;
+    int           hold_left;
     bit           ready;
     bus_request_t address_item;
     bus_request_t data_item;
     int           waits;
-    bit           error_seen;
+    int           error_waits;
+    bit           wait_after_error;
+    bit           refused;
+    real          taken_ns;
     bit           moved;
     bit           in_reset;
+    bit           cut;
 
     responses.delete();
     next = 0;
@@ -551,8 +572,11 @@
     data_busy = 0;
     hold_left = 0;
     waits = 0;
-    error_seen = 0;
+    error_waits = 0;
+    wait_after_error = 0;
+    taken_ns = 0.0;
     in_reset = 0;
+    cut = 0;
     if (!already_aligned) begin
       @(posedge hclk);
       #0.3;
@@ -569,16 +593,39 @@
       htrans = address_busy ? address_item.trans : 2'b00;
       hwrite = address_busy ? address_item.write : 1'(test_range(0, 1));
       hsize = address_busy ? address_item.size : 3'b010;
-      hready_hold = address_busy && hold_left && !data_busy;
+      hready_hold = address_busy && hold_left > 0 && (!data_busy || !data_item.select);
       hwdata = (data_busy && data_item.write) ? data_item.data : next_test();
       read_phase = data_busy && !data_item.write && data_item.trans[1] && data_item.select;
 
       @(negedge hclk);
       ready = (hreadyout === 1'b1) && !hready_hold;
-      if (data_busy) begin
+      if (data_busy && !data_item.select && hready_hold) begin
+        // another slave's wait state, in which this slave must stay idle
+        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
+          fail($sformatf("address %03h waiting for hready: hreadyout %b hresp %b", address_item.addr, hreadyout, hresp));
+        end
+      end else if (data_busy && cut) begin
+        // An edge with hresetn low inside the data phase ends it, with the slave back at its reset values.
+        bus_response_t response;
+        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0) begin
+          fail($sformatf("address %03h %s cut by hresetn: hreadyout %b hresp %b hrdata %h", data_item.addr,
+                         direction(data_item.write), hreadyout, hresp, hrdata));
+        end
+        response.data = hrdata;
+        response.error = (hresp === 1'b1);
+        response.waits = waits;
+        response.done_ns = $realtime;
+        response.cut = 1;
+        responses.push_back(response);
+        data_busy = 0;
+      end else if (data_busy) begin
+        // a transfer taken while hresetn is low is answered OKAY, whatever its address
+        refused = expects_error(data_item) && !in_reset;
         if (hreadyout !== 1'b1) begin
           waits++;
-          if (hresp === 1'b1) error_seen = 1;
+          if (hresp === 1'b1) error_waits++;
+          else if (error_waits > 0) wait_after_error = 1;
+          if (refused && hrdata !== 32'd0) fail($sformatf("address %03h: hrdata %h while waiting for its ERROR response", data_item.addr, hrdata));
         end else begin
           bus_response_t response;
           bit            real_transfer;
@@ -586,13 +633,17 @@
           response.error = (hresp === 1'b1);
           response.waits = waits;
           response.done_ns = $realtime;
+          response.cut = 0;
           real_transfer = data_item.trans[1] && data_item.select;
-          if (expects_error(data_item)) begin
-            if (!response.error || !error_seen || waits != 1) begin
-              fail($sformatf("address %03h size %0d: no two-cycle ERROR response", data_item.addr, data_item.size));
+          if (refused) begin
+            if (!response.error || error_waits != 1 || wait_after_error
+                || waits > (just_released(taken_ns) ? 1 + RELEASE_WAITS : 1)) begin
+              fail($sformatf("address %03h size %0d %s: no two-cycle ERROR response (%0d waits, %0d with hresp)",
+                             data_item.addr, data_item.size, direction(data_item.write), waits, error_waits));
             end
-          end else if (response.error || error_seen) begin
-            fail($sformatf("address %03h: unexpected ERROR response", data_item.addr));
+            if (response.data !== 32'd0) fail($sformatf("address %03h: hrdata %h in the second ERROR cycle", data_item.addr, response.data));
+          end else if (response.error || error_waits > 0) begin
+            fail($sformatf("address %03h %s: unexpected ERROR response", data_item.addr, direction(data_item.write)));
           end
           if (!real_transfer && waits != 0) fail("IDLE, BUSY or unselected transfer was waited");
           if (in_reset) begin
@@ -601,10 +652,10 @@
                              data_item.addr, response.data, waits));
             end
           end else begin
-            if (data_item.write && real_transfer && !expects_error(data_item)) begin
+            if (data_item.write && real_transfer && !refused) begin
               model_write(data_item.addr, data_item.data, $realtime);
             end
-            if (!data_item.write && real_transfer && !expects_error(data_item)) begin
+            if (!data_item.write && real_transfer && !refused) begin
               check_read(data_item.addr, response.data);
             end
           end
@@ -613,6 +664,8 @@
         end
       end else if (hreadyout !== 1'b1 && hresetn === 1'b1) begin
         fail("hreadyout low outside a data phase");
+      end else if (hresp !== 1'b0 && hresetn === 1'b1) begin
+        fail("hresp high outside a data phase");
       end
       moved = 0;
       if (address_busy && ready) begin
@@ -620,14 +673,23 @@
         data_busy = 1;
         address_busy = 0;
         waits = 0;
-        error_seen = 0;
+        error_waits = 0;
+        wait_after_error = 0;
         moved = 1;
+      end else if (hready_hold) begin
+        hold_left--;
       end else begin
         hold_left = 0;
       end
       @(posedge hclk);
       // the slave takes the address phase under hresetn as it is at this edge
-      if (moved) in_reset = (hresetn !== 1'b1);
+      if (moved) begin
+        in_reset = (hresetn !== 1'b1);
+        taken_ns = $realtime;
+        cut = 0;
+      end else if (data_busy && hresetn !== 1'b1) begin
+        cut = 1;
+      end
       #0.3;
     end
     hsel = 0;
@@ -791,6 +853,7 @@
   always @(negedge hclk) begin
     if (check_bus_zero && !read_phase && hrdata !== 32'd0) fail($sformatf("hrdata %h outside a read data phase", hrdata));
     if (check_bus_zero && hresetn === 1'b0 && hreadyout !== 1'b1) fail("hreadyout low while hresetn is low");
+    if (check_bus_zero && hresetn === 1'b0 && hresp !== 1'b0) fail("hresp high while hresetn is low");
     if (check_bus_zero && hresp !== 1'b0 && hreadyout === 1'b1 && !read_phase && !bus_owned) fail("hresp high with no transfer");
   end
 
diff -ruN a/tb/cnc_tb_tests.sv b/tb/cnc_tb_tests.sv
--- a/tb/cnc_tb_tests.sv
+++ b/tb/cnc_tb_tests.sv
@@ -1166,6 +1166,826 @@
     bypass_close_due = 2;
   endtask
 
+  // Refused transfers from release 1.4
+  typedef logic [11:0] word_list_t [$];
+
+  typedef struct {
+    logic [11:0] addr;
+    bit          write;
+  } access_t;
+
+  word_list_t unmapped_words;
+  word_list_t read_only_words;
+  word_list_t writable_words;
+  int         refusals_checked;
+
+  // Every unmapped class, with words whose low seven bits alias each mapped group, and a few from the seed
+  function automatic void list_words();
+    unmapped_words = '{12'h024, 12'h028, 12'h02C, 12'h044, 12'h048, 12'h04C,
+                       12'h080, 12'h084, 12'h090, 12'h0A0, 12'h0B0, 12'h0BC, 12'h0C0, 12'h0D0, 12'h0E0, 12'h0F0,
+                       12'h0FC, 12'h100, 12'h130, 12'h200, 12'h240, 12'h400, 12'h7FC, 12'h800, 12'h820, 12'h840,
+                       12'hFC0, 12'hFFC};
+    for (int k = 0; k < 6; k++) unmapped_words.push_back(12'(4 * test_range(32, 1023)));
+    read_only_words.delete();
+    writable_words.delete();
+    for (int a = 0; a < 4; a++) begin
+      read_only_words.push_back(ADDR_LOAD + 12'(4 * a));
+      read_only_words.push_back(ADDR_BASE + 12'(4 * a));
+      read_only_words.push_back(ADDR_POWER + 12'(4 * a));
+      writable_words.push_back(ADDR_PRE_OFFSET + 12'(4 * a));
+      writable_words.push_back(ADDR_POST_OFFSET + 12'(4 * a));
+      writable_words.push_back(ADDR_ADAPT + 12'(4 * a));
+    end
+    writable_words.push_back(ADDR_CFR_DELAY);
+  endfunction
+
+  function automatic word_list_t shuffled(word_list_t words);
+    for (int k = words.size() - 1; k > 0; k--) begin
+      int          j;
+      logic [11:0] held;
+      j = test_range(0, k);
+      held = words[k];
+      words[k] = words[j];
+      words[j] = held;
+    end
+    return words;
+  endfunction
+
+  function automatic word_list_t joined(word_list_t first, word_list_t second);
+    foreach (second[k]) first.push_back(second[k]);
+    return first;
+  endfunction
+
+  function automatic logic [11:0] any_unmapped();
+    return unmapped_words[test_range(0, unmapped_words.size() - 1)];
+  endfunction
+
+  // Write data that differs from the value of the mapped register aliased by the low seven bits, and all
+  // ones where that register is STATUS or read-only
+  function automatic logic [31:0] unlike(logic [11:0] addr);
+    logic [11:0] aliased;
+    logic [31:0] noise;
+    aliased = {5'd0, addr[6:0]};
+    noise = next_test();
+    if (is_writable(aliased)) return register_model[aliased] ^ {noise[31:10], 10'h3FF};
+    return 32'hFFFF_FFFF;
+  endfunction
+
+  // Small offsets, the stream's own CFR_DELAY and the BYPASS already set, so that traffic stays checkable
+  function automatic logic [31:0] sane_value(logic [11:0] addr);
+    if (addr == ADDR_CFR_DELAY) return stream_delay;
+    if (addr >= ADDR_ADAPT && addr < ADDR_STATUS) return {22'd0, register_model[addr][9], 1'b0, 4'd0, 4'(test_range(4, 8))};
+    return 32'(test_range(1, 12));
+  endfunction
+
+  function automatic bus_request_t refused_request(logic [11:0] addr, bit write);
+    return request(write, addr, write ? unlike(addr) : 32'd0);
+  endfunction
+
+  function automatic bus_request_t idle_request(logic [1:0] trans = 2'b00);
+    return '{write: 1'(test_range(0, 1)), addr: 12'(4 * test_range(0, 1023)), data: next_test(), size: 3'b010,
+             trans: trans, select: 1, hold: 0};
+  endfunction
+
+  function automatic bus_request_t mapped_read();
+    case (test_range(0, 2))
+      0: return request(0, ADDR_STATUS);
+      1: return request(0, read_only_words[test_range(0, read_only_words.size() - 1)]);
+      default: return request(0, writable_words[test_range(0, writable_words.size() - 1)]);
+    endcase
+  endfunction
+
+  function automatic bus_request_t mapped_write();
+    logic [11:0] addr;
+    if (test_range(0, 5) == 0) return request(1, ADDR_STATUS, 32'd0);
+    addr = writable_words[test_range(0, writable_words.size() - 1)];
+    return request(1, addr, sane_value(addr));
+  endfunction
+
+  // Answers against the rule, apart from the master's own checks. The first transfer may have
+  // first_waits extra wait states with hresp low, as after hresetn.
+  function automatic void check_answers(bus_request_t items [$], bus_response_t answers [$], string where,
+                                        int first_waits = 0);
+    if (answers.size() != items.size()) begin
+      fail($sformatf("%s: %0d answers to %0d transfers", where, answers.size(), items.size()));
+      return;
+    end
+    foreach (items[k]) begin
+      bit due;
+      int extra;
+      due = items[k].select && items[k].trans[1] && bus_refused(items[k].write, items[k].addr, items[k].size);
+      extra = (k == 0) ? first_waits : 0;
+      if (answers[k].error != due) begin
+        fail($sformatf("%s: %s of %03h size %0d answered %s", where, direction(items[k].write), items[k].addr,
+                       items[k].size, due ? "OKAY, not ERROR" : "ERROR, not OKAY"));
+      end else if (due) begin
+        refusals_checked++;
+        if (answers[k].waits != 1 + extra || answers[k].data !== 32'd0) begin
+          fail($sformatf("%s: ERROR for %03h after %0d wait states with hrdata %h, expected %0d and zero", where,
+                         items[k].addr, answers[k].waits, answers[k].data, 1 + extra));
+        end
+      end
+    end
+  endfunction
+
+  task automatic run_checked(bus_request_t items [$], output bus_response_t answers [$], input string where);
+    bus_acquire();
+    bus_run(items, answers);
+    bus_release();
+    check_answers(items, answers, where);
+  endtask
+
+  // A write between STATUS reads. The handshake must be idle before it, and one of the six reads after it
+  // shows BUSY exactly when the write launches a configuration transfer.
+  task automatic watch_busy(bus_request_t item, bit launches, string where);
+    bus_request_t  items [$];
+    bus_response_t answers [$];
+    bit            busy_seen;
+    items.push_back(request(0, ADDR_STATUS));
+    items.push_back(item);
+    for (int k = 0; k < 6; k++) items.push_back(request(0, ADDR_STATUS));
+    run_checked(items, answers, where);
+    if (answers.size() != items.size()) return;
+    if (answers[0].data[BIT_BUSY]) fail($sformatf("%s: handshake busy before the write of %03h", where, item.addr));
+    busy_seen = 0;
+    for (int k = 2; k < answers.size(); k++) busy_seen |= answers[k].data[BIT_BUSY];
+    if (launches && !busy_seen) fail($sformatf("%s: STATUS.BUSY never set by the write of %03h", where, item.addr));
+    if (!launches && busy_seen) fail($sformatf("%s: refused write of %03h set STATUS.BUSY", where, item.addr));
+    if (busy_seen) repeat (16) @(posedge hclk);
+  endtask
+
+  // A refused transfer during which the master changes its next address phase: IDLE in the first ERROR
+  // cycle and NONSEQ in the second, or with cancel set NONSEQ in the first and IDLE in the second, so the
+  // next transfer never happens. The outputs are checked in each cycle.
+  task automatic change_during_error(bus_request_t first, bus_request_t next, bit cancel);
+    bit okay;
+    bus_acquire();
+    @(posedge hclk);
+    #0.3;
+    hsel = 1;
+    haddr = first.addr;
+    htrans = 2'b10;
+    hwrite = first.write;
+    hsize = first.size;
+    hready_hold = 0;
+    hwdata = next_test();
+    read_phase = 0;
+    @(negedge hclk);
+    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("change in ERROR: slave not idle before %03h", first.addr));
+    @(posedge hclk);
+    #0.3;
+
+    htrans = cancel ? 2'b10 : 2'b00;
+    haddr = cancel ? next.addr : 12'(4 * test_range(0, 1023));
+    hwrite = cancel ? next.write : 1'(test_range(0, 1));
+    hsize = 3'b010;
+    hwdata = first.write ? first.data : next_test();
+    read_phase = !first.write;
+    @(negedge hclk);
+    if (hreadyout !== 1'b0 || hresp !== 1'b1 || hrdata !== 32'd0) begin
+      fail($sformatf("change in ERROR: first ERROR cycle of %03h has hreadyout %b hresp %b hrdata %h", first.addr,
+                     hreadyout, hresp, hrdata));
+    end
+    @(posedge hclk);
+    #0.3;
+
+    htrans = cancel ? 2'b00 : 2'b10;
+    haddr = cancel ? 12'(4 * test_range(0, 1023)) : next.addr;
+    hwrite = cancel ? 1'(test_range(0, 1)) : next.write;
+    @(negedge hclk);
+    if (hreadyout !== 1'b1 || hresp !== 1'b1 || hrdata !== 32'd0) begin
+      fail($sformatf("change in ERROR: second ERROR cycle of %03h has hreadyout %b hresp %b hrdata %h", first.addr,
+                     hreadyout, hresp, hrdata));
+    end
+    @(posedge hclk);
+    #0.3;
+
+    // the data of a cancelled write is driven anyway
+    hsel = 0;
+    htrans = 2'b00;
+    hwdata = next.write ? next.data : next_test();
+    read_phase = !cancel && !next.write;
+    @(negedge hclk);
+    okay = (hreadyout === 1'b1 && hresp === 1'b0);
+    if (!okay) fail($sformatf("change in ERROR: cycle after the ERROR of %03h has hreadyout %b hresp %b", first.addr,
+                              hreadyout, hresp));
+    else if (!cancel && next.write) model_write(next.addr, next.data, $realtime);
+    else if (!cancel) check_read(next.addr, hrdata);
+    @(posedge hclk);
+    #0.3;
+    read_phase = 0;
+    hwrite = 0;
+    bus_release();
+  endtask
+
+  // Refused transfers held by another slave's wait states, each the first of its batch or behind an
+  // unselected transfer, with a mapped transfer among them to compare
+  task automatic held_transfers();
+    bus_request_t  items [$];
+    bus_response_t answers [$];
+    for (int k = 0; k < 24; k++) begin
+      bus_request_t held;
+      case (k % 4)
+        0: held = refused_request(any_unmapped(), 0);
+        1: held = refused_request(any_unmapped(), 1);
+        2: held = refused_request(read_only_words[test_range(0, 11)], 1);
+        default: held = (k % 8 == 3) ? mapped_write() : mapped_read();
+      endcase
+      held.hold = 1 + (k / 4) % 3;
+      if (k % 3 == 2) held.trans = 2'b11;
+      items.delete();
+      if (k % 2 == 1) items.push_back('{write: 1'(test_range(0, 1)), addr: held.addr, data: next_test(), size: 3'b010,
+                                         trans: 2'b10, select: 0, hold: 0});
+      items.push_back(held);
+      if (k % 6 < 3) items.push_back(mapped_read());
+      else items.push_back(refused_request(any_unmapped(), 1'(k % 2)));
+      if (held.write && !bus_refused(1, held.addr, held.size)) items.push_back(request(0, held.addr));
+      run_checked(items, answers, $sformatf("held %0d cycles", held.hold));
+    end
+  endtask
+
+  // Bursts of SEQ beats with incrementing or wrapping addresses, from mapped words into unmapped ones and
+  // wholly in unmapped words. Write beats to writable words take small values, so traffic stays checkable.
+  function automatic bus_request_t beat(bit write, logic [11:0] addr, bit first);
+    bus_request_t item;
+    if (!write) item = request(0, addr);
+    else if (bus_refused(1, addr, 3'b010)) item = refused_request(addr, 1);
+    else if (addr == ADDR_STATUS) item = request(1, addr, 32'd0);
+    else item = request(1, addr, sane_value(addr));
+    item.trans = first ? 2'b10 : 2'b11;
+    return item;
+  endfunction
+
+  task automatic bursts_into_unmapped();
+    bus_request_t  items [$];
+    bus_response_t answers [$];
+    logic [11:0]   starts [10];
+    int            beats [10];
+    bit            wrapping [10];
+    starts = '{12'h018, 12'h03C, 12'h070, 12'h028, 12'h0A0, 12'h7E0, 12'hFF0, 12'h0B8, 12'h044, 12'h3C0};
+    beats = '{8, 8, 6, 4, 8, 8, 4, 8, 16, 16};
+    wrapping = '{0, 0, 0, 1, 0, 0, 0, 1, 0, 0};
+    for (int pass = 0; pass < 2; pass++) begin
+      foreach (starts[b]) begin
+        logic [11:0] base;
+        logic [11:0] span;
+        bit          write;
+        write = 1'((b + pass) % 2);
+        span = 12'(4 * beats[b]);
+        base = starts[b] & ~(span - 12'd1);
+        items.delete();
+        for (int k = 0; k < beats[b]; k++) begin
+          logic [11:0] addr;
+          addr = wrapping[b] ? (base | ((starts[b] + 12'(4 * k)) & (span - 12'd1))) : starts[b] + 12'(4 * k);
+          // a BUSY beat inside the burst names the next beat's address
+          if (k == 3 && b % 3 == 1) items.push_back('{write: write, addr: addr, data: next_test(), size: 3'b010,
+                                                       trans: 2'b01, select: 1, hold: 0});
+          items.push_back(beat(write, addr, k == 0));
+        end
+        items.push_back(mapped_read());
+        run_checked(items, answers, $sformatf("%s burst from %03h", direction(write), starts[b]));
+      end
+    end
+    foreach (writable_words[k]) begin
+      logic [31:0] value;
+      bus_read(writable_words[k], value);
+    end
+  endtask
+
+  // STATUS.BUSY read while a configuration transfer is in flight, with refused transfers between the
+  // reads, against the same reads with two IDLE cycles in place of each refused transfer. The traces must
+  // agree, so the transfer launches and completes as it would alone and no refused write adds one.
+  task automatic busy_trace(bus_request_t write, bus_request_t refused [$], bit with_refused, output bit trace [$],
+                            input string where);
+    bus_request_t  items [$];
+    bus_response_t answers [$];
+    items.push_back(request(0, ADDR_STATUS));
+    items.push_back(write);
+    foreach (refused[k]) begin
+      if (with_refused) begin
+        items.push_back(refused[k]);
+      end else begin
+        items.push_back(idle_request());
+        items.push_back(idle_request());
+      end
+      items.push_back(request(0, ADDR_STATUS));
+    end
+    for (int k = 0; k < 4; k++) items.push_back(request(0, ADDR_STATUS));
+    run_checked(items, answers, where);
+    trace.delete();
+    if (answers.size() != items.size()) return;
+    if (answers[0].data[BIT_BUSY]) fail($sformatf("%s: handshake busy before the write of %03h", where, write.addr));
+    foreach (items[k]) begin
+      if (k > 1 && items[k].addr == ADDR_STATUS && items[k].trans == 2'b10) trace.push_back(answers[k].data[BIT_BUSY]);
+    end
+    repeat (16) @(posedge hclk);
+  endtask
+
+  task automatic refused_in_flight();
+    for (int k = 0; k < 8; k++) begin
+      bus_request_t write;
+      bus_request_t refused [$];
+      bit           alone [$];
+      bit           mixed [$];
+      bit           same;
+      logic [11:0]  addr;
+      addr = writable_words[test_range(0, writable_words.size() - 1)];
+      write = request(1, addr, (k % 2 == 0) ? register_model[addr] : sane_value(addr));
+      refused.delete();
+      refused.push_back(refused_request(addr | 12'h080, 1));
+      refused.push_back(refused_request((k % 4 < 2) ? (addr | 12'h800) : read_only_words[test_range(0, 11)], 1));
+      refused.push_back(refused_request(any_unmapped(), 1'(k % 2)));
+      refused.push_back(refused_request(read_only_words[test_range(0, 11)], 1));
+      busy_trace(write, refused, 0, alone, "in flight, alone");
+      busy_trace(write, refused, 1, mixed, "in flight, with refused writes");
+      if (alone.size() == 0 || !alone[0]) fail($sformatf("in flight: write of %03h never seen busy", addr));
+      else if (alone[alone.size() - 1]) fail($sformatf("in flight: transfer for %03h still busy at the end", addr));
+      same = (mixed.size() == alone.size());
+      foreach (alone[r]) if (same && mixed[r] != alone[r]) same = 0;
+      if (!same) begin
+        string text;
+        text = "";
+        foreach (alone[r]) text = {text, $sformatf("%0d", alone[r])};
+        text = {text, " alone,"};
+        foreach (mixed[r]) text = {text, $sformatf(" %0d", mixed[r])};
+        fail($sformatf("in flight: STATUS.BUSY %s with refused writes, for the write of %03h", text, addr));
+      end
+    end
+  endtask
+
+  // A change of BYPASS aimed at an output, with refused writes behind it while its transfer is in flight:
+  // writes to aliases of the same ADAPT register that would restore the old BYPASS, a read-only write and an
+  // unmapped read. The run checks the residuals on both sides of the apply edge that the write alone gives.
+  task automatic bypass_with_refused(int a, int offset);
+    bus_request_t items [$];
+    logic [31:0]  old_word;
+    old_word = register_model[ADDR_ADAPT + 12'(4 * a)];
+    items.push_back(request(1, ADDR_ADAPT + 12'(4 * a), adapt_word(a, !old_word[9])));
+    items.push_back(request(1, 12'h0B0 + 12'(4 * a), old_word ^ 32'h0000_0103));
+    items.push_back(request(1, 12'h830 + 12'(4 * a), old_word));
+    items.push_back(refused_request(read_only_words[test_range(0, 11)], 1));
+    items.push_back(request(0, any_unmapped()));
+    items.push_back(request(1, 12'hFB0 + 12'(4 * a), old_word));
+    items.push_back(request(0, ADDR_ADAPT + 12'(4 * a)));
+    run_aimed(items, 0, a, offset);
+    refusals_checked += 5;
+  endtask
+
+  // 15. ERROR for every unmapped word class and every read-only register, read and written, with no
+  // effect on the registers, on STATUS or on the configuration handshake, and transfers right behind
+  // each, refused transfers held by hready low, SEQ bursts and refused writes behind a configuration
+  // write. Then traffic runs with refused writes to aliases of the configuration registers, so that the
+  // reference model would see any that reached the core, and with BYPASS changes aimed past them.
+  task automatic test_bus_error();
+    bus_request_t  items [$];
+    bus_response_t answers [$];
+    logic [31:0]   value;
+    access_t       accesses [$];
+    word_list_t    words;
+    int            controls;
+
+    default_pre = '{3, 6, 9, 12};
+    default_post = '{11, 8, 5, 2};
+    default_step = '{5, 7, 4, 6};
+    default_bypass = '{0, 0, 1, 0};
+    start_checked(50, 1);
+    poll_on = 0;
+    refusals_checked = 0;
+    list_words();
+
+    // mapped words answer as before
+    items.delete();
+    foreach (writable_words[k]) items.push_back(request(0, writable_words[k]));
+    foreach (read_only_words[k]) items.push_back(request(0, read_only_words[k]));
+    items.push_back(request(0, ADDR_STATUS));
+    run_checked(items, answers, "mapped reads");
+    items.delete();
+    words = shuffled(writable_words);
+    foreach (words[k]) begin
+      items.push_back(request(1, words[k], register_model[words[k]]));
+      items.push_back(request(0, words[k]));
+    end
+    run_checked(items, answers, "mapped writes");
+    repeat (16) @(posedge hclk);
+
+    // LANE_RESET set, to see that no refused write clears it
+    lane_reset(1.0);
+    repeat (20) @(posedge hclk);
+    read_status(value);
+    if (!value[BIT_LANE_RESET]) fail("bus error: LANE_RESET not set by rx_rst_n");
+
+    // every refused write, each watched on STATUS.BUSY, with an unchanged write to compare every eight
+    words = shuffled(joined(unmapped_words, read_only_words));
+    controls = 0;
+    foreach (words[k]) begin
+      if (k % 8 == 0) begin
+        logic [11:0] addr;
+        addr = writable_words[test_range(0, writable_words.size() - 1)];
+        watch_busy(request(1, addr, register_model[addr]), 1, "unchanged write");
+        controls++;
+      end
+      watch_busy(refused_request(words[k], 1), 0, "refused write");
+    end
+    foreach (writable_words[k]) bus_read(writable_words[k], value);
+    read_status(value);
+    if (!value[BIT_LANE_RESET]) fail("bus error: LANE_RESET cleared by refused writes");
+
+    // writes to STATUS are still accepted and clear, also right behind an ERROR
+    items.delete();
+    items.push_back(request(1, 12'h044, 32'hFFFF_FFFF));
+    items.push_back(request(1, 12'h0C0, 32'hFFFF_FFFF));
+    items.push_back(request(1, 12'h840, 32'hFFFF_FFFF));
+    items.push_back(request(0, ADDR_STATUS));
+    items.push_back(request(1, 12'hFC0, 32'hFFFF_FFFF));
+    items.push_back(request(1, ADDR_STATUS, 32'h0000_0004));
+    items.push_back(request(0, ADDR_STATUS));
+    run_checked(items, answers, "STATUS");
+    if (answers.size() == items.size()) begin
+      if (!answers[3].data[BIT_LANE_RESET]) fail("bus error: LANE_RESET cleared by a refused write to a STATUS alias");
+      if (answers[6].data[BIT_LANE_RESET]) fail("bus error: LANE_RESET not cleared by a write of STATUS after an ERROR");
+      status_clear_ns = answers[5].done_ns;
+      status_checks.push_back('{clear_ns: status_clear_ns, read_ns: answers[6].done_ns, value: answers[6].data});
+    end
+
+    // every unmapped word read, back to back and mixed with reads of read-only registers
+    items.delete();
+    words = shuffled(joined(unmapped_words, read_only_words));
+    foreach (words[k]) items.push_back(request(0, words[k]));
+    run_checked(items, answers, "reads");
+
+    // wrong size or alignment on unmapped and read-only words
+    items.delete();
+    foreach (unmapped_words[k]) begin
+      if (k % 4 != 0) continue;
+      items.push_back('{write: 1'(k % 8 == 0), addr: unmapped_words[k], data: next_test(), size: 3'(k % 3 == 0 ? 0 : 1),
+                        trans: 2'b10, select: 1, hold: 0});
+    end
+    items.push_back('{write: 1, addr: 12'hFFC, data: 32'hFFFF_FFFF, size: 3'b011, trans: 2'b10, select: 1, hold: 0});
+    items.push_back('{write: 0, addr: 12'h080, data: 0, size: 3'b000, trans: 2'b11, select: 1, hold: 0});
+    items.push_back('{write: 1, addr: 12'h026, data: 32'hFFFF_FFFF, size: 3'b010, trans: 2'b10, select: 1, hold: 0});
+    items.push_back('{write: 0, addr: 12'hFFE, data: 0, size: 3'b001, trans: 2'b10, select: 1, hold: 0});
+    items.push_back('{write: 1, addr: 12'h052, data: 32'hFFFF_FFFF, size: 3'b001, trans: 2'b10, select: 1, hold: 0});
+    items.push_back('{write: 0, addr: 12'h060, data: 0, size: 3'b001, trans: 2'b10, select: 1, hold: 0});
+    items.push_back('{write: 0, addr: 12'h071, data: 0, size: 3'b000, trans: 2'b10, select: 1, hold: 0});
+    items.push_back(mapped_read());
+    run_checked(items, answers, "wrong size");
+
+    // a transfer right behind each ERROR: back to back, after IDLE or BUSY, or after a second ERROR
+    accesses.delete();
+    foreach (unmapped_words[k]) begin
+      accesses.push_back('{addr: unmapped_words[k], write: 0});
+      accesses.push_back('{addr: unmapped_words[k], write: 1});
+    end
+    foreach (read_only_words[k]) accesses.push_back('{addr: read_only_words[k], write: 1});
+    for (int k = accesses.size() - 1; k > 0; k--) begin
+      int      j;
+      access_t held;
+      j = test_range(0, k);
+      held = accesses[k];
+      accesses[k] = accesses[j];
+      accesses[j] = held;
+    end
+    foreach (accesses[k]) begin
+      bus_request_t next;
+      items.delete();
+      items.push_back(refused_request(accesses[k].addr, accesses[k].write));
+      case (k % 6)
+        0: items.push_back(mapped_read());
+        1: begin
+          next = mapped_write();
+          items.push_back(next);
+          items.push_back(request(0, next.addr));
+        end
+        2: begin
+          items.push_back(idle_request());
+          items.push_back(mapped_read());
+        end
+        3: begin
+          items.push_back(idle_request());
+          next = mapped_write();
+          items.push_back(next);
+          items.push_back(request(0, next.addr));
+        end
+        4: begin
+          items.push_back(idle_request(2'b01));
+          items.push_back(mapped_read());
+        end
+        default: begin
+          items.push_back(refused_request(any_unmapped(), 1'(test_range(0, 1))));
+          next = mapped_write();
+          items.push_back(next);
+          items.push_back(refused_request(read_only_words[test_range(0, 11)], 1));
+          items.push_back(request(0, next.addr));
+        end
+      endcase
+      run_checked(items, answers, "behind an ERROR");
+    end
+
+    // the next address phase changed during the ERROR: NONSEQ only in the second cycle, or cancelled in it
+    for (int k = 0; k < 12; k++) begin
+      bus_request_t next;
+      logic [11:0]  addr;
+      bit           cancel;
+      cancel = (k >= 8);
+      if (k % 2 == 0) begin
+        next = mapped_read();
+      end else if (cancel) begin
+        addr = writable_words[test_range(0, writable_words.size() - 1)];
+        next = request(1, addr, register_model[addr] ^ 32'd1);
+      end else begin
+        next = mapped_write();
+      end
+      addr = (k % 4 == 3) ? read_only_words[test_range(0, 11)] : any_unmapped();
+      change_during_error(refused_request(addr, k % 4 == 3 || k % 3 == 0), next, cancel);
+      refusals_checked++;
+      if (next.write) bus_read(next.addr, value);
+    end
+    foreach (writable_words[k]) bus_read(writable_words[k], value);
+
+    // hready low in the address phase, SEQ bursts and refused writes while a transfer is in flight
+    held_transfers();
+    bursts_into_unmapped();
+    refused_in_flight();
+    restore_configuration();
+
+    // traffic, with refused writes to aliases of every configuration register
+    wait_configured("bus error");
+    poll_on = 1;
+    align("bus error");
+    run_for(600.0);
+    words = '{12'h0A0, 12'h820};
+    for (int a = 0; a < 4; a++) begin
+      words.push_back(12'h080 + 12'(4 * a));
+      words.push_back(12'h090 + 12'(4 * a));
+      words.push_back(12'h0B0 + 12'(4 * a));
+      words.push_back(12'h830 + 12'(4 * a));
+    end
+    words = shuffled(words);
+    foreach (words[k]) begin
+      watch_busy(refused_request(words[k], 1), 0, "refused write in traffic");
+      if (k % 6 == 5) run_for(200.0);
+    end
+    poll_on = 0;
+    for (int k = 0; k < 4; k++) begin
+      bypass_with_refused((k < 2) ? 0 : 2, k % 2);
+      run_for(150.0);
+    end
+    poll_on = 1;
+    bypass_changes_due = 4;
+    bypass_close_due = 4;
+    run_for(600.0);
+    foreach (writable_words[k]) bus_read(writable_words[k], value);
+    $display("bus error: %0d refused transfers checked, %0d unchanged writes seen busy", refusals_checked, controls);
+    if (refusals_checked < 400) fail($sformatf("bus error: only %0d refused transfers checked", refusals_checked));
+  endtask
+
+  // Runs one batch inside a core or lane reset and another from the hclk cycle in which the port rises
+  task automatic run_at_release(bus_request_t early [$], bus_request_t first [$], bit lanes,
+                                output bus_response_t answers [$], input string where);
+    bus_response_t early_answers [$];
+    real           release_ns;
+    real           start_ns;
+    if (lanes) wait (rx_rst_n === 1'b0);
+    else wait (core_rst_n === 1'b0);
+    release_ns = $realtime + RESET_NS;
+    bus_acquire();
+    bus_run(early, early_answers);
+    check_answers(early, early_answers, {where, ", inside the reset"});
+    start_ns = hclk_edge_after(release_ns) - BUS_PERIOD_NS + 0.3;
+    if (start_ns < $realtime) fail($sformatf("%s: transfers inside the reset ran until %0.3f ns", where, $realtime));
+    else #(start_ns - $realtime);
+    bus_run(first, answers, 1);
+    bus_release();
+  endtask
+
+  // Runs a batch whose first transfer is taken at the hclk edge taken_ns
+  task automatic run_from(bus_request_t items [$], real taken_ns, output bus_response_t answers [$]);
+    bus_acquire();
+    if (taken_ns - BUS_PERIOD_NS + 0.3 < $realtime) fail($sformatf("ERROR planned at %0.3f ns, already past", taken_ns));
+    else #(taken_ns - BUS_PERIOD_NS + 0.3 - $realtime);
+    bus_run(items, answers, 1);
+    bus_release();
+  endtask
+
+  // hresetn falls 2.3 ns into the first or the second ERROR cycle. From the next edge the slave shows its
+  // reset values, so an ERROR cut in its first cycle ends in the second with OKAY. The transfers behind it
+  // are taken with hresetn low and have no effect, and the registers read their reset values afterwards.
+  task automatic error_cut_by_hresetn(bit second, bit write);
+    bus_request_t  items [$];
+    bus_request_t  first [$];
+    bus_request_t  none [$];
+    bus_response_t answers [$];
+    bus_response_t after [$];
+    logic [11:0]   addr;
+    real           taken_ns;
+    string         where;
+    if (second) where = "hresetn in the second ERROR cycle";
+    else where = "hresetn in the first ERROR cycle";
+    addr = writable_words[test_range(0, writable_words.size() - 1)];
+    items.push_back(refused_request(any_unmapped(), write));
+    items.push_back(request(1, addr, sane_value(addr)));
+    items.push_back(refused_request(read_only_words[test_range(0, 11)], 1));
+    items.push_back(request(0, addr));
+    first.push_back(request(0, addr));
+    first.push_back(refused_request(addr | 12'h800, 1));
+    first.push_back(request(1, addr, sane_value(addr)));
+    first.push_back(request(0, addr));
+    taken_ns = hclk_edge_after($realtime + 20.0);
+    fork
+      run_from(items, taken_ns, answers);
+      bus_reset(first, after, none, taken_ns + (second ? BUS_PERIOD_NS : 0.0) + 2.3);
+    join
+    if (answers.size() != items.size()) begin
+      fail($sformatf("%s: %0d answers to %0d transfers", where, answers.size(), items.size()));
+    end else if (second && (answers[0].cut || !answers[0].error || answers[0].waits != 1)) begin
+      fail($sformatf("%s: ERROR of %03h not completed (cut %0d, hresp %0d, %0d waits)", where, items[0].addr,
+                     answers[0].cut, answers[0].error, answers[0].waits));
+    end else if (!second && (!answers[0].cut || answers[0].waits != 1)) begin
+      fail($sformatf("%s: ERROR of %03h not ended by the reset (cut %0d, hresp %0d, %0d waits)", where,
+                     items[0].addr, answers[0].cut, answers[0].error, answers[0].waits));
+    end else begin
+      refusals_checked++;
+    end
+    check_answers(first, after, {where, ", first cycle after it"});
+    expect_status(4'b0000, 4'b1111, 3'b000, 3'b000, where);
+    restore_configuration();
+    wait_configured(where);
+  endtask
+
+  // A core or lane reset asserted inside the first or the second ERROR cycle leaves the bus as it is: the
+  // ERROR completes in two cycles and the transfers behind it are answered as without the reset.
+  task automatic error_during_reset(bit lanes, bit second);
+    bus_request_t  items [$];
+    bus_response_t answers [$];
+    logic [11:0]   addr;
+    real           assert_ns;
+    real           taken_ns;
+    real           fraction;
+    real           asserted_ns;
+    int            ahead;
+    string         where;
+    if (lanes) where = "rx_rst_n";
+    else where = "core_rst_n";
+    if (second) where = {where, " in the second ERROR cycle"};
+    else where = {where, " in the first ERROR cycle"};
+    addr = writable_words[test_range(0, writable_words.size() - 1)];
+    items.push_back(refused_request(any_unmapped(), 1'(second)));
+    items.push_back(request(1, addr, sane_value(addr)));
+    items.push_back(refused_request(read_only_words[test_range(0, 11)], 1));
+    items.push_back(request(0, addr));
+    items.push_back(refused_request(any_unmapped(), 0));
+    items.push_back(request(0, ADDR_STATUS));
+
+    // the reset falls near the middle of its hclk cycle
+    @(negedge core_clk);
+    fraction = real'(test_range(10, 90)) / 100.0;
+    ahead = stream_delay + 24;
+    if (lanes) begin
+      assert_ns = hclk_edge_after($realtime + 60.0) + 2.0;
+    end else begin
+      for (int x = 0; x < 4; x++) begin
+        real phase;
+        assert_ns = edge_time(core_edge + stream_delay + 24 + x) + fraction * period_ns;
+        phase = assert_ns - (hclk_edge_after(assert_ns) - BUS_PERIOD_NS);
+        if (phase >= 1.5 && phase < 1.5 + period_ns) ahead = stream_delay + 24 + x;
+      end
+      assert_ns = edge_time(core_edge + ahead) + fraction * period_ns;
+    end
+    taken_ns = hclk_edge_after(assert_ns) - BUS_PERIOD_NS - (second ? BUS_PERIOD_NS : 0.0);
+    fork
+      if (lanes) lane_reset(assert_ns - $realtime);
+      else core_reset(fraction, ahead);
+      run_from(items, taken_ns, answers);
+    join
+    asserted_ns = lanes ? lane_reset_ns[lane_reset_ns.size() - 1] : core_reset_ns[core_reset_ns.size() - 1];
+    if (asserted_ns < taken_ns + (second ? BUS_PERIOD_NS : 0.0) + 0.5
+        || asserted_ns > taken_ns + (second ? 2.0 : 1.0) * BUS_PERIOD_NS - 0.5) begin
+      fail($sformatf("%s: reset at %0.3f ns, outside the cycle planned after %0.3f ns", where, asserted_ns, taken_ns));
+    end
+    check_answers(items, answers, where);
+    wait_configured(where);
+    clear_status();
+  endtask
+
+  // 16. ERROR around each reset: refused and mapped transfers while hresetn is low (OKAY, no effect), in the
+  // first cycle after hresetn, core_rst_n and rx_rst_n rise, and inside the core and lane resets, when the
+  // bus keeps working, and ERROR responses met by each reset. The core ends on the bus registers, checked by
+  // traffic at the end.
+  task automatic bus_error_reset_steps();
+    int size_waits;
+
+    poll_on = 0;
+    refusals_checked = 0;
+    list_words();
+    size_waits = 0;
+
+    // hresetn. The first transfer after it is mapped, of a wrong size, unmapped or a write of a read-only
+    // register, and each refused one must be answered as the one of a wrong size.
+    for (int k = 0; k < 5; k++) begin
+      bus_request_t  first [$];
+      bus_request_t  during [$];
+      bus_response_t answers [$];
+      logic [11:0]   addr;
+      run_for(real'(test_range(0, 40)));
+      during.push_back(request(1, 12'h0A0, 32'd7));
+      during.push_back(request(0, any_unmapped()));
+      during.push_back(request(1, read_only_words[test_range(0, 11)], 32'hFFFF_FFFF));
+      during.push_back(request(1, ADDR_PRE_OFFSET + 12'd4, 32'd77));
+      during.push_back('{write: 1, addr: any_unmapped(), data: 32'd1, size: 3'b000, trans: 2'b10, select: 1, hold: 0});
+      during.push_back(request(0, ADDR_ADAPT));
+      addr = writable_words[test_range(0, writable_words.size() - 1)];
+      case (k)
+        0: first.push_back(request(1, addr, sane_value(addr)));
+        1: first.push_back('{write: 1, addr: addr, data: 32'd5, size: 3'b001, trans: 2'b10, select: 1, hold: 0});
+        2: first.push_back(refused_request(any_unmapped(), 1));
+        3: first.push_back(refused_request(read_only_words[test_range(0, 11)], 1));
+        default: first.push_back(refused_request(any_unmapped(), 0));
+      endcase
+      first.push_back(request(0, ADDR_PRE_OFFSET + 12'd4));
+      first.push_back(refused_request(any_unmapped(), 0));
+      first.push_back(request(1, addr, sane_value(addr)));
+      first.push_back(refused_request(read_only_words[test_range(0, 11)], 1));
+      first.push_back(request(0, addr));
+      bus_reset(first, answers, during);
+      if (k == 0) begin
+        $display("bus error resets: mapped transfer in the first cycle after hresetn waited %0d cycles", answers[0].waits);
+      end else if (k == 1) begin
+        size_waits = answers[0].waits - 1;
+        $display("bus error resets: wrong size in the first cycle after hresetn waited %0d cycles", answers[0].waits);
+      end
+      check_answers(first, answers, $sformatf("hresetn %0d, first cycle", k), (k == 0) ? 0 : size_waits);
+      expect_status(4'b0000, 4'b1111, 3'b000, 3'b000, "bus error, hresetn");
+      restore_configuration();
+      wait_configured("bus error, hresetn");
+      watch_busy(refused_request(any_unmapped(), 1), 0, "after hresetn");
+      watch_busy(refused_request(read_only_words[test_range(0, 11)], 1), 0, "after hresetn");
+    end
+
+    // core_rst_n and rx_rst_n, each with the first transfer mapped once and refused once
+    for (int k = 0; k < 4; k++) begin
+      bus_request_t  early [$];
+      bus_request_t  first [$];
+      bus_response_t answers [$];
+      logic [11:0]   addr;
+      string         where;
+      addr = writable_words[test_range(0, writable_words.size() - 1)];
+      early.push_back(refused_request(any_unmapped(), 1));
+      early.push_back(request(1, addr, sane_value(addr)));
+      early.push_back(refused_request(read_only_words[test_range(0, 11)], 1));
+      early.push_back(request(0, addr));
+      if (k % 2 == 0) begin
+        first.push_back(request(1, addr, sane_value(addr)));
+        first.push_back(refused_request(any_unmapped(), 0));
+        first.push_back(request(0, addr));
+      end else begin
+        first.push_back(refused_request(any_unmapped(), 1));
+        first.push_back(request(0, addr));
+        first.push_back(refused_request(read_only_words[test_range(0, 11)], 1));
+        first.push_back(request(1, addr, sane_value(addr)));
+      end
+      if (k < 2) where = "core_rst_n";
+      else where = "rx_rst_n";
+      fork
+        begin
+          if (k < 2) core_reset(real'(test_range(100, 900)) / 1000.0);
+          else lane_reset(real'(test_range(0, 4068)) / 1000.0);
+        end
+        run_at_release(early, first, k >= 2, answers, where);
+      join
+      check_answers(first, answers, {where, ", first cycle"});
+      wait_configured(where);
+      clear_status();
+      watch_busy(refused_request(any_unmapped(), 1), 0, {"after ", where});
+    end
+
+    // an ERROR cut by hresetn, and core and lane resets inside an ERROR
+    for (int k = 0; k < 4; k++) error_cut_by_hresetn(k % 2, k / 2);
+    for (int k = 0; k < 4; k++) error_during_reset(k / 2, k % 2);
+
+    restore_configuration();
+    wait_configured("bus error resets");
+    poll_on = 1;
+    align("bus error resets");
+    run_for(800.0);
+    foreach (writable_words[k]) begin
+      logic [31:0] value;
+      bus_read(writable_words[k], value);
+    end
+    $display("bus error resets: %0d refused transfers checked", refusals_checked);
+    if (refusals_checked < 62) fail($sformatf("bus error resets: only %0d refused transfers checked", refusals_checked));
+  endtask
+
+  task automatic test_bus_error_resets();
+    start_checked(50, 1);
+    bus_error_reset_steps();
+  endtask
+
+  // 17. Runs 15 and 16 in one, with the resets after the aligned traffic of 15
+  task automatic test_bus_error_all();
+    test_bus_error();
+    bus_error_reset_steps();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -1182,6 +2002,9 @@
       "bypass": test_bypass();
       "bypass_sweep": test_bypass_sweep();
       "bypass_resets": test_bypass_resets();
+      "bus_error": test_bus_error();
+      "bus_error_resets": test_bus_error_resets();
+      "bus_error_all": test_bus_error_all();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
