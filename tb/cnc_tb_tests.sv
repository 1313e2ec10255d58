// Runs of the cnc testbench, included in module cnc_tb

// The body is empty when the file is compiled on its own.
`ifdef CNC_TB_BODY

  // Bursts: the chosen antenna's lead wanders inside [low, high] samples
  bit burst_on;
  int burst_ant;
  int burst_low;
  int burst_high;

  initial begin
    burst_on = 0;
    burst_ant = 0;
    burst_low = 0;
    burst_high = 0;
    wait (settings_ready);
    forever begin
      #(80.0);
      for (int a = 0; a < 4; a++) ant_lead[a] = 0;
      if (burst_on) ant_lead[burst_ant] = test_range(burst_low, burst_high);
    end
  end

  task automatic write_adapt(int a, int step, bit freeze);
    bus_write(ADDR_ADAPT + 12'(4 * a), {23'd0, freeze, 4'd0, 4'(step)});
  endtask

  task automatic write_offsets(int a, int pre_offset, int post_offset);
    bus_write(ADDR_PRE_OFFSET + 12'(4 * a), pre_offset);
    bus_write(ADDR_POST_OFFSET + 12'(4 * a), post_offset);
  endtask

  task automatic restore_configuration();
    configure(default_pre, default_post, stream_delay, default_step, default_freeze);
  endtask

  // Recovery after a reset
  task automatic check_recovered(string where);
    wait_configured(where);
    check_base_now(where);
    expect_status(4'b0000, 4'b1111, 3'b010, 3'b111, where);
  endtask

  task automatic start_checked(int delay_cycles, bit with_leakage);
    start_run(delay_cycles, with_leakage);
    poll_on = 1;
    collecting = 1;
  endtask

  // 1. workload
  task automatic test_workload();
    real    from_ns;
    int     from_count;
    real    rate;
    start_checked(50, 1);
    align("workload");
    run_for(2000.0);
    from_ns = $realtime;
    from_count = residuals.size();
    run_for(11000.0);
    rate = real'(residuals.size() - from_count) / (($realtime - from_ns) / 1000.0);
    $display("FIGURE residual_msps %0.2f", rate);
    if (rate < 245.0) fail($sformatf("residual rate %0.2f Msps below 245.0", rate));
  endtask

  // 2. convergence on a synthetic leakage path
  localparam int WRAP_NEAR = 65536 - 600;

  bit check_convergence;

  task automatic test_convergence();
    leakage_gain = '{'{5700, -3300}, '{2400, 1800}};
    uplink_level = 400;
    for (int a = 0; a < 4; a++) default_step[a] = 4;
    start_checked(50, 1);

    // Antenna 0 takes every transmit slot until its histories are about 600 samples short of
    // the wrap of their 16-bit counts, so its reads cross the wrap early in the alignment. Past
    // it, only the saturated fill count keeps them filled.
    pump_ant = 0;
    pump_on = 1;
    while (pre_log[0].size() - epochs[epochs.size() - 1].first_pre[0] < WRAP_NEAR) run_for(100.0);
    pump_on = 0;
    align("convergence");
    run_for(16000.0);
    check_convergence = 1;
  endtask

  function automatic void convergence_result();
    segment seg;
    if (!check_convergence) return;
    seg = segments[0];
    for (int a = 0; a < 4; a++) begin
      real early;
      real late;
      int  size;
      size = seg.expected[a].size();
      early = 0.0;
      late = 0.0;
      if (size < 400) begin
        fail($sformatf("convergence: only %0d outputs of ant %0d", size, a));
        continue;
      end
      for (int m = 30; m < 94; m++) early += power_of(seg.expected[a][m]);
      for (int m = size - 64; m < size; m++) late += power_of(seg.expected[a][m]);
      $display("convergence ant %0d: mean residual power %0.0f early, %0.0f late", a, early / 64.0, late / 64.0);
      if (late * 3.0 > early) fail($sformatf("convergence: ant %0d residual power fell only from %0.0f to %0.0f",
                                             a, early / 64.0, late / 64.0));
    end
  endfunction

  function automatic real power_of(int word);
    real i;
    real q;
    i = real'(upper_half(word));
    q = real'(lower_half(word));
    return i * i + q * q;
  endfunction

  // 3. core reset alone at several phases of the transmit streams. Both streams carry samples in
  // the last cycle of each reset and the first cycle after it, and the bench counts free indices
  // from exactly that first cycle. Lane 2 flags the last sample dropped in the first reset and the
  // first sample written after the second, which alone must set SKEW. A write follows in hclk cycle
  // k after the release of reset k, with a value the core must end on.
  task automatic test_core_reset();
    real fractions [4];
    fractions = '{0.15, 0.4, 0.65, 0.9};
    start_checked(50, 1);
    align("core reset, first");
    run_for(1500.0);
    for (int k = 0; k < 4; k++) begin
      logic [31:0] value;
      int          ahead;
      real         release_ns;
      ahead = stream_delay + 24 + k + test_range(0, 3);
      release_ns = edge_time(core_edge + ahead + longint'($ceil(RESET_NS / period_ns))) + fractions[k] * period_ns;
      while (near_edge(release_ns)) begin
        fractions[k] += 0.02;
        release_ns += 0.02 * period_ns;
      end
      if (k < 2) begin
        frame_found[2] = -1;
        frame_time[2] = lane_edge_after(2, release_ns, k + 1) - 0.5;
      end
      core_reset(fractions[k], ahead, 1, 1);
      repeat (k) @(posedge hclk);
      default_post[1] = 3 + k;
      bus_write(ADDR_POST_OFFSET + 12'd4, default_post[1]);
      bus_read(ADDR_PRE_OFFSET, value);
      wait_configured("core reset");
      expect_status((k == 1) ? 4'b1000 : 4'b0000, 4'b1111, 3'b010, 3'b111, "core reset");
      align("core reset");
      run_for(1500.0);
    end
  endtask

  // 4. bus reset alone in mid-traffic, with a write or read in the first cycle after it
  task automatic test_bus_reset();
    start_checked(50, 1);
    align("bus reset, first");
    run_for(1500.0);
    for (int k = 0; k < 3; k++) begin
      bus_request_t  first [$];
      bus_response_t answers [$];
      logic [31:0]   value;
      run_for(real'(test_range(0, 40)));
      if (k == 0) begin
        bus_request_t during [$];
        during.push_back(request(1, ADDR_PRE_OFFSET, 32'd77));
        during.push_back(request(0, ADDR_ADAPT));
        during.push_back(request(1, ADDR_ADAPT + 12'd4, 32'h0000_0105));
        during.push_back(request(1, ADDR_CFR_DELAY, 32'd12));
        first.push_back(request(0, ADDR_ADAPT + 12'd8));
        bus_reset(first, answers, during);
        for (int a = 0; a < 4; a++) begin
          bus_read(ADDR_PRE_OFFSET + 12'(4 * a), value);
          bus_read(ADDR_POST_OFFSET + 12'(4 * a), value);
          bus_read(ADDR_ADAPT + 12'(4 * a), value);
        end
        bus_read(ADDR_CFR_DELAY, value);
      end else begin
        first.push_back(request(1, ADDR_CFR_DELAY, stream_delay));
        first.push_back(request(0, ADDR_CFR_DELAY));
        bus_reset(first, answers);
      end
      expect_status(4'b0000, 4'b1111, 3'b000, 3'b000, "bus reset");
      restore_configuration();
      wait_configured("bus reset");
      expect_status(4'b0000, 4'b1111, 3'b010, 3'b111, "bus reset, configured");
      align("bus reset");
      run_for(1500.0);
    end

    // hresetn asserted every 1.1 ns from the data phase of a write until past its transfer and a
    // round trip of the status handshake, with the core running on
    poll_on = 0;
    run_for(200.0);
    for (int c = 0; c < 16; c++) begin
      bus_request_t  none [$];
      bus_response_t answers [$];
      real           address_edge;
      address_edge = hclk_edge_after($realtime + 20.0);
      fork
        bus_reset(none, answers, none, address_edge + 6.3 + 1.1 * real'(c));
        begin
          #(address_edge - 1.0 - $realtime);
          write_adapt(c % 4, 4 + c % 5, 0);
        end
      join
      restore_configuration();
      check_recovered("bus reset in a transfer");
    end
    poll_on = 1;
    align("bus reset, after the sweep");
    run_for(800.0);
  endtask

  // 5. lane reset alone in mid-traffic. The first pass flags the first sample that each lane
  // writes after its reset, the second the last sample that it drops in it, and in the third lane 2
  // loses its frame inside its reset. Then the reset is asserted in each core cycle of lane 0's
  // write-to-read crossing, again with the frame on the first sample written after it.
  task automatic test_lane_reset();
    start_checked(50, 1);
    align("lane reset, first");
    run_for(1000.0);
    for (int k = 0; k < 3; k++) begin
      logic [31:0] value;
      case (k)
        0: lane_reset(real'(test_range(0, 4068)) / 1000.0, 2);
        1: lane_reset(real'(test_range(0, 4068)) / 1000.0, 1);
        default: begin
          fork
            lane_reset(real'(test_range(0, 4068)) / 1000.0, 2, 4'b1011);
            begin
              #(RESET_NS - 6.0);
              frame_found[2] = -1;
              frame_time[2] = $realtime + 1.2;
            end
          join
        end
      endcase
      bus_read(ADDR_STATUS, value);
      #(8 * LANE_PERIOD);
      case (k)
        0: begin
          open_first_frames();
          repeat (40) @(posedge hclk);
          expect_status(4'b0100, 4'b1111, 3'b011, 3'b011, "lane reset");
        end
        1: begin
          repeat (40) @(posedge hclk);
          expect_status(4'b0100, 4'b1111, 3'b010, 3'b011, "lane reset, frames inside it");
          align("lane reset, after frames inside it");
        end
        default: begin
          repeat (40) @(posedge hclk);
          expect_status(4'b1100, 4'b1111, 3'b010, 3'b011, "lane reset, lane 2 misses its frame");
          run_for(200.0);
          align("lane reset, next frame");
        end
      endcase
      run_for(1000.0);
    end

    for (int c = 0; c < 6; c++) begin
      real write_ns;
      write_ns = lane_edge_after(0, $realtime + 10.0, 1);
      lane_reset(write_ns - $realtime + 0.1 + 0.8 * real'(c), 2);
      #(8 * LANE_PERIOD);
      open_first_frames();
      repeat (40) @(posedge hclk);
      expect_status(4'b0100, 4'b1111, 3'b011, 3'b011, "lane reset in a FIFO crossing");
      run_for(400.0);
    end
  endtask

  function automatic void open_first_frames();
    segment seg;
    for (int a = 0; a < 4; a++) begin
      if (frame_found[a] < 0) begin
        fail($sformatf("lane %0d never sent its frame", a));
        return;
      end
    end
    seg = new();
    for (int a = 0; a < 4; a++) seg.first_sample[a] = frame_found[a];
    open_from_frame(seg);
  endfunction

  // 6. all resets together at minimum length from a random start, then resets in each cycle of a
  // configuration transfer
  task automatic test_all_resets();
    real start_wait;
    start_wait = real'(test_range(0, 40000)) / 1000.0;
    #(start_wait);
    start_checked(50, 1);
    align("all resets, first");
    run_for(800.0);
    for (int k = 0; k < 2; k++) begin
      longint ahead;
      ahead = stream_delay + 24;
      fork
        core_reset(real'(test_range(0, 999)) / 1000.0, int'(ahead));
        begin
          bus_request_t  none [$];
          bus_response_t answers [$];
          #(real'(ahead) * period_ns + real'(test_range(0, 8000)) / 1000.0 - 4.0);
          bus_reset(none, answers);
        end
        begin
          #(real'(ahead) * period_ns + real'(test_range(0, 8000)) / 1000.0);
          lane_reset(0.0);
        end
      join
      restore_configuration();
      wait_configured("all resets");
      clear_status();
      align("all resets");
      run_for(800.0);
    end

    for (int k = 0; k < 16; k++) begin
      int a;
      int cycles;
      a = k % 4;
      cycles = k / 2;
      if (k % 2 == 0) begin
        bus_request_t  none [$];
        bus_response_t answers [$];
        bus_write(ADDR_PRE_OFFSET + 12'(4 * a), 20 + k);
        repeat (cycles) @(posedge hclk);
        bus_reset(none, answers);
        // the core must end on the reset values
        wait_configured("bus reset during a transfer");
        clear_status();
        align("bus reset during a transfer");
        run_for(400.0);
        restore_configuration();
        wait_configured("restore");
        run_for(400.0);
      end else begin
        longint assert_edge;
        real    assert_ns;
        assert_edge = core_edge + stream_delay + 40;
        assert_ns = edge_time(assert_edge) + 0.5 * period_ns;
        fork
          core_reset(0.5, int'(assert_edge - core_edge));
          begin
            #(assert_ns - $realtime - 4.0 * real'(cycles) - 10.0);
            bus_write(ADDR_POST_OFFSET + 12'(4 * a), 10 + k);
          end
        join
        wait_configured("core reset during a transfer");
        clear_status();
        align("core reset during a transfer");
        run_for(400.0);
      end
    end

    // A core reset in each core cycle from the data phase of a write until well after its transfer
    // has landed. This also falls in every cycle of the status handshake, whose round trip is
    // shorter, and of every lane FIFO's pointer crossing.
    poll_on = 0;
    run_for(200.0);
    for (int c = 0; c < 32; c++) begin
      real    address_edge;
      real    target;
      longint reset_edge;
      real    fraction;
      address_edge = hclk_edge_after($realtime + 20.0);
      // the data phase ends at address_edge + 8; the reset starts from 2 ns before that
      target = address_edge + 6.3 + real'(c) * period_ns;
      reset_edge = edge_at(target);
      fraction = (target - edge_time(reset_edge)) / period_ns;
      if (fraction < 0.05) fraction = 0.05;
      if (fraction > 0.95) fraction = 0.95;
      fork
        core_reset(fraction, int'(reset_edge - core_edge), 1);
        begin
          #(address_edge - 1.0 - $realtime);
          write_adapt(c % 4, 4 + c % 5, 0);
        end
      join
      check_recovered("core reset in a transfer");
    end
    poll_on = 1;
    align("all resets, after the core reset sweep");
    run_for(800.0);
  endtask

  // 7. offsets and step changes in flight, at both ends of the range and beyond, during bursts
  task automatic test_offsets();
    logic [31:0] value;
    start_checked(4, 1);
    burst_ant = 1;
    burst_low = -7;
    burst_high = 3;
    burst_on = 1;
    align("offsets");
    run_for(2600.0);
    write_offsets(0, 480, 480);
    write_offsets(2, 0, 0);
    run_for(900.0);
    write_offsets(1, 481, 511);
    bus_read(ADDR_PRE_OFFSET + 12'd4, value);
    bus_read(ADDR_POST_OFFSET + 12'd4, value);
    write_adapt(0, 4, 0);
    run_for(900.0);
    write_offsets(3, 300, 296);
    write_adapt(2, 12, 0);
    write_offsets(0, 0, 480);
    run_for(900.0);
    write_offsets(1, 0, 0);
    write_adapt(0, 8, 0);
    write_offsets(0, 7, 7);
    run_for(900.0);
    expect_status(4'b0000, 4'b1111, 3'b011, 3'b111, "offsets");
  endtask

  // 8. one-antenna bursts and idle cycles, then an overrun from a transmit stall, then a core
  // reset with cfr_delay 400
  task automatic test_bursts();
    for (int a = 0; a < 4; a++) begin
      default_pre[a] = 3;
      default_post[a] = 3;
    end
    idle_chance = 3;
    start_checked(400, 1);
    burst_low = -7;
    burst_high = 7;
    burst_on = 1;
    align("bursts");
    for (int k = 0; k < 4; k++) begin
      burst_ant = k;
      run_for(700.0);
    end
    burst_on = 0;
    idle_chance = 0;
    run_for(200.0);
    clear_status();
    tx_enable = 0;
    run_for(1000.0);
    tx_enable = 1;
    run_for(1500.0);
    expect_status(4'b0000, 4'b1111, 3'b011, 3'b111, "overrun");
    idle_chance = 3;
    burst_on = 1;
    core_reset(0.3);
    wait_configured("bursts, core reset");
    clear_status();
    align("bursts, core reset");
    for (int k = 0; k < 4; k++) begin
      burst_ant = 3 - k;
      run_for(600.0);
    end
  endtask

  // 9. bus corner cases
  task automatic test_bus();
    bus_request_t  items [$];
    bus_response_t answers [$];
    logic [31:0]   value;
    logic [31:0]   previous_value;
    logic [11:0]   writable [$];
    logic [11:0]   read_only [$];
    logic [11:0]   unmapped [$];
    int            collisions;

    start_checked(50, 0);
    for (int a = 0; a < 4; a++) begin
      writable.push_back(ADDR_PRE_OFFSET + 12'(4 * a));
      writable.push_back(ADDR_POST_OFFSET + 12'(4 * a));
      writable.push_back(ADDR_ADAPT + 12'(4 * a));
      read_only.push_back(ADDR_LOAD + 12'(4 * a));
      read_only.push_back(ADDR_BASE + 12'(4 * a));
      read_only.push_back(ADDR_POWER + 12'(4 * a));
    end
    writable.push_back(ADDR_CFR_DELAY);
    unmapped = '{12'h024, 12'h028, 12'h02C, 12'h044, 12'h048, 12'h04C, 12'h080, 12'h100, 12'h7FC, 12'hFFC};

    // every register written and read back
    foreach (writable[k]) begin
      logic [31:0] data;
      data = next_test();
      if (writable[k] < ADDR_CFR_DELAY) data = {23'd0, data[8:0]};
      if (writable[k] == ADDR_CFR_DELAY) data = {data[31:10], 10'(stream_delay)};
      bus_write(writable[k], data);
      bus_read(writable[k], value);
    end

    // a read in the transfer right after a write to the same register
    foreach (writable[k]) begin
      logic [31:0] data;
      data = next_test();
      if (writable[k] < ADDR_CFR_DELAY) data = {23'd0, 9'(test_range(400, 511))};
      if (writable[k] == ADDR_CFR_DELAY) data = {data[31:10], 10'(stream_delay)};
      items.delete();
      items.push_back(request(1, writable[k], data));
      items.push_back(request(0, writable[k]));
      bus_acquire();
      bus_run(items, answers);
      bus_release();
    end

    // STATUS: a lane reset sets LANE_RESET, and a read right after the clearing write sees it clear
    lane_reset(1.0);
    repeat (20) @(posedge hclk);
    read_status(value);
    if (!value[BIT_LANE_RESET]) fail("LANE_RESET not set by rx_rst_n");
    items.delete();
    items.push_back(request(1, ADDR_STATUS, 32'h0007_0004));
    items.push_back(request(0, ADDR_STATUS));
    bus_acquire();
    bus_run(items, answers);
    bus_release();
    if (answers[1].data[BIT_LANE_RESET]) fail("STATUS read right after the clearing write still shows LANE_RESET");
    if (answers[1].data[BIT_CONFIGURED] !== 1'b1) fail("CONFIGURED changed by a write of STATUS");
    status_clear_ns = answers[0].done_ns;
    status_checks.push_back('{clear_ns: status_clear_ns, read_ns: answers[1].done_ns, value: answers[1].data});

    // LANE_RESET arriving in a stream of clearing writes and reads that alternate every cycle. A
    // read after a write takes STATUS in the cycle in which that write clears it, so it shows only
    // an event that arrives in that cycle, and only if the event wins. An event that arrives in the
    // other cycles is cleared by the next write, as it should be.
    collisions = 0;
    for (int trial = 0; trial < 8; trial++) begin
      items.delete();
      for (int k = 0; k < 28; k++) begin
        if ((k + trial) % 2 == 0) items.push_back(request(1, ADDR_STATUS, 32'h0000_00FF));
        else items.push_back(request(0, ADDR_STATUS));
      end
      fork
        begin
          bus_acquire();
          bus_run(items, answers);
          bus_release();
        end
        lane_reset(6.0 + 0.53 * real'(trial));
      join
      foreach (answers[r]) begin
        if (r > 0 && !items[r].write && answers[r].data[BIT_LANE_RESET]) collisions++;
      end
      status_clear_ns = $realtime;
      clear_status();
    end
    $display("LANE_RESET shown in the cycle of a clearing write in %0d of 8 trials", collisions);
    if (collisions < 2) fail($sformatf("LANE_RESET shown by a read in the cycle of a clearing write in %0d of 8 trials",
                                       collisions));

    // read-only and unmapped addresses
    foreach (read_only[k]) begin
      bus_read(read_only[k], previous_value);
      bus_write(read_only[k], ~previous_value);
      bus_read(read_only[k], value);
      if (value !== previous_value) fail($sformatf("write changed read-only %03h from %h to %h", read_only[k], previous_value, value));
    end
    foreach (unmapped[k]) begin
      bus_write(unmapped[k], next_test());
      bus_read(unmapped[k], value);
    end

    // ERROR responses, with a transfer right behind each
    items.delete();
    items.push_back('{write: 1, addr: ADDR_PRE_OFFSET, data: 32'd77, size: 3'b000, trans: 2'b10, select: 1, hold: 0});
    items.push_back(request(0, ADDR_PRE_OFFSET));
    items.push_back('{write: 0, addr: ADDR_POST_OFFSET, data: 0, size: 3'b001, trans: 2'b10, select: 1, hold: 0});
    items.push_back('{write: 1, addr: ADDR_CFR_DELAY + 12'd2, data: 32'd5, size: 3'b010, trans: 2'b10, select: 1, hold: 0});
    items.push_back(request(0, ADDR_CFR_DELAY));
    items.push_back('{write: 0, addr: ADDR_STATUS + 12'd1, data: 0, size: 3'b010, trans: 2'b11, select: 1, hold: 0});
    items.push_back('{write: 1, addr: ADDR_ADAPT, data: 32'd3, size: 3'b011, trans: 2'b10, select: 1, hold: 0});
    items.push_back(request(0, ADDR_ADAPT));
    bus_acquire();
    bus_run(items, answers);
    bus_release();

    // IDLE, BUSY, unselected and held transfers
    items.delete();
    items.push_back('{write: 1, addr: ADDR_PRE_OFFSET + 12'd4, data: 32'd99, size: 3'b010, trans: 2'b00, select: 1, hold: 0});
    items.push_back('{write: 1, addr: ADDR_PRE_OFFSET + 12'd4, data: 32'd98, size: 3'b010, trans: 2'b01, select: 1, hold: 0});
    items.push_back('{write: 1, addr: ADDR_PRE_OFFSET + 12'd4, data: 32'd97, size: 3'b010, trans: 2'b10, select: 0, hold: 0});
    items.push_back(request(0, ADDR_PRE_OFFSET + 12'd4));
    items.push_back('{write: 1, addr: ADDR_POST_OFFSET + 12'd8, data: 32'd123, size: 3'b010, trans: 2'b10, select: 1, hold: 1});
    items.push_back(request(0, ADDR_POST_OFFSET + 12'd8));
    bus_acquire();
    bus_run(items, answers);
    bus_release();

    // all eight offsets back to back, twice, then the applied configuration checked by behaviour
    for (int pass = 0; pass < 2; pass++) begin
      items.delete();
      for (int a = 0; a < 4; a++) begin
        items.push_back(request(1, ADDR_PRE_OFFSET + 12'(4 * a), 32'(test_range(0, 40))));
        items.push_back(request(1, ADDR_POST_OFFSET + 12'(4 * a), 32'(test_range(0, 40))));
      end
      bus_acquire();
      bus_run(items, answers);
      bus_release();
    end
    // CFR_DELAY written again 0 to 5 cycles behind a first write, while the transfer of the first
    // is in flight. The second value must follow in a transfer of its own, and only then does BASE
    // pair the streams.
    for (int gap = 0; gap < 6; gap++) begin
      items.delete();
      items.push_back(request(1, ADDR_CFR_DELAY, stream_delay + 7));
      for (int w = 0; w < gap; w++) items.push_back('{write: 0, addr: ADDR_STATUS, data: 0, size: 3'b010, trans: 2'b00, select: 1, hold: 0});
      items.push_back(request(1, ADDR_CFR_DELAY, stream_delay));
      bus_acquire();
      bus_run(items, answers);
      bus_release();
      wait_configured("CFR_DELAY written twice");
      check_base_now($sformatf("CFR_DELAY written twice, %0d cycles apart", gap + 1));
    end
    for (int a = 0; a < 4; a++) begin
      write_adapt(a, 6, 0);
      default_pre[a] = int'(register_model[ADDR_PRE_OFFSET + 12'(4 * a)]);
      default_post[a] = int'(register_model[ADDR_POST_OFFSET + 12'(4 * a)]);
    end
    bus_write(ADDR_CFR_DELAY, stream_delay);
    wait_configured("bus");
    clear_status();
    poll_on = 1;
    collecting = 1;
    align("bus");
    run_for(1500.0);

    // a write and a read in the first cycle after hresetn
    begin
      bus_request_t first [$];
      poll_on = 0;
      first.push_back(request(1, ADDR_PRE_OFFSET + 12'd12, 32'd33));
      first.push_back(request(0, ADDR_PRE_OFFSET + 12'd12));
      bus_reset(first, answers);
      restore_configuration();
      wait_configured("bus, after hresetn");
      poll_on = 1;
      align("bus, after hresetn");
      run_for(1000.0);
    end
  endtask

  // 10. lane skew, frame loss, torn samples, skew beyond the allowance and FIFO overflow
  task automatic test_lanes();
    bit three [4];
    int lost_set;
    lane_skew = '{0, 2, 1, 0};
    start_checked(50, 1);
    align("lanes");
    run_for(1000.0);

    // frame lost on lane 3 while aligned
    three = '{1, 1, 1, 0};
    send_frame(three);
    lost_set = frame_found[0] - open_segment.first_sample[0];
    close_segment(lane_log[0][frame_found[0]].rise_ns + 20.0, lost_set);
    repeat (30) @(posedge hclk);
    expect_status(4'b0001, 4'b1111, 3'b010, 3'b011, "frame loss");

    // lane 0 ahead of the others by nine samples, in DISCARD
    lane_skew = '{0, 9, 9, 9};
    send_frame('{1, 1, 1, 1});
    lane_skew = '{0, 2, 1, 0};
    run_for(200.0);
    expect_status(4'b1000, 4'b1111, 3'b010, 3'b011, "skew beyond the allowance");
    align("lanes, after skew");
    run_for(800.0);

    // torn sample on lane 1 while aligned
    torn_found[1] = -1;
    torn_rising[1] = 1;
    torn_time[1] = $realtime + 30.0;
    #(30.0 + 3 * LANE_PERIOD);
    lost_set = torn_found[1] - open_segment.first_sample[1];
    close_segment(lane_log[1][torn_found[1]].rise_ns + 20.0, lost_set);
    repeat (30) @(posedge hclk);
    expect_status(4'b0001, 4'b1111, 3'b010, 3'b011, "torn sample");
    align("lanes, after torn sample");
    run_for(800.0);

    // torn on the falling edge, in DISCARD it is dropped like any unflagged sample
    torn_found[2] = -1;
    torn_rising[2] = 0;
    torn_time[2] = $realtime + 30.0;
    #(30.0 + 3 * LANE_PERIOD);
    lost_set = torn_found[2] - open_segment.first_sample[2];
    close_segment(lane_log[2][torn_found[2]].rise_ns + 20.0, lost_set);
    repeat (30) @(posedge hclk);
    expect_status(4'b0001, 4'b1111, 3'b010, 3'b011, "torn sample, falling edge");
    align("lanes, after second torn sample");
    run_for(800.0);

    // lane 3 clock stopped for 25 periods
    lane_stopped[3] = 1;
    close_segment($realtime + 10.0);
    #(25 * LANE_PERIOD);
    lane_stopped[3] = 0;
    run_for(200.0);
    expect_status(4'b0010, 4'b1111, 3'b010, 3'b011, "FIFO overflow");

    // From here lane 1 leads, and fills behind a stopped lane 3 until the overflow. Its write side
    // then sees a read pointer two lane clocks old, so it holds 13 samples when it writes the 14th
    // after the last set, which carries lane 1's frame alone and must set SKEW. Eight passes put
    // every residue of the read pointer modulo 8 under that write.
    lane_skew = '{2, 0, 2, 2};
    align("lanes, after overflow");
    run_for(1000.0);
    for (int pass = 0; pass < 8; pass++) begin
      int  last3;
      int  stop_index;
      int  last1;
      real stop_rise;
      int  sets;
      run_for(150.0);
      last3 = lane_log[3].size() - 1;
      stop_index = last3 + 3;
      last1 = open_segment.first_sample[1] + (stop_index - 1 - open_segment.first_sample[3]);
      while (last1 % 8 != pass) begin
        stop_index++;
        last1++;
      end
      sets = stop_index - open_segment.first_sample[3];
      stop_rise = lane_log[3][last3].rise_ns + real'(stop_index - last3) * LANE_PERIOD;
      frame_found[1] = -1;
      frame_time[1] = lane_log[1][lane_log[1].size() - 1].rise_ns
                      + real'(last1 + 14 - (lane_log[1].size() - 1)) * LANE_PERIOD - 0.5;
      #(stop_rise + 0.5 - $realtime);
      lane_stopped[3] = 1;
      close_segment($realtime + 10.0, sets);
      #(32 * LANE_PERIOD);
      lane_stopped[3] = 0;
      run_for(100.0);
      if (frame_found[1] != last1 + 14) fail($sformatf("lane 1 flagged sample %0d, not %0d", frame_found[1], last1 + 14));
      expect_status(4'b1010, 4'b1111, 3'b010, 3'b011, $sformatf("FIFO overflow behind lane 1, pass %0d", pass));
      align("lanes, lane 1 leads");
    end
    run_for(500.0);
  endtask

  // 11. freeze, step and cfr_delay changes in flight, and a half-filled history pair after a reset
  task automatic test_freeze();
    start_checked(50, 1);
    align("freeze");
    run_for(2000.0);
    write_adapt(1, 6, 1);
    run_for(700.0);
    write_adapt(1, 6, 0);
    write_adapt(2, 9, 1);
    run_for(700.0);
    write_adapt(2, 5, 0);
    bus_write(ADDR_CFR_DELAY, 30);
    run_for(1200.0);
    bus_write(ADDR_CFR_DELAY, stream_delay);
    run_for(1200.0);
    write_offsets(3, 45, 0);
    default_pre[3] = 45;
    default_post[3] = 0;

    // Antenna 2 frozen from the reset keeps zero coefficients, so a receive input at negative full
    // scale gives residuals of -32768 on both components and a second window of exactly 2^31.
    write_adapt(2, 5, 1);
    default_step[2] = 5;
    default_freeze[2] = 1;
    core_reset(0.7);
    full_scale[2] = 1;
    wait_configured("freeze, core reset");
    clear_status();
    align("freeze, core reset");
    run_for(9000.0);
    check_full_scale_power = 1;
  endtask

  bit check_full_scale_power;

  function automatic void full_scale_power_result();
    bit seen;
    if (!check_full_scale_power) return;
    seen = 0;
    foreach (power_polls[2][p]) if (power_polls[2][p].value == 32'h8000_0000) seen = 1;
    if (!seen) fail("POWER[2] never read 80000000 with antenna 2 frozen at negative full scale");
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "convergence": test_convergence();
      "core_reset": test_core_reset();
      "bus_reset": test_bus_reset();
      "lane_reset": test_lane_reset();
      "all_resets": test_all_resets();
      "offsets": test_offsets();
      "bursts": test_bursts();
      "bus": test_bus();
      "lanes": test_lanes();
      "freeze": test_freeze();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

`endif
