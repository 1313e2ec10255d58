// Top-level self-checking testbench of cnc
`timescale 1ns/1ps

module cnc_tb;

  import cnc_model_pkg::*;

  localparam real LANE_HIGH_NS = 2.035;
  localparam real LANE_LOW_NS = 2.034;
  localparam real DATA_SKEW_NS = 1.017;
  localparam real BUS_PERIOD_NS = 4.0;
  localparam real RESET_NS = 50.0;
  localparam int CLIP_LEVEL = 9000;
  localparam int DRIVE_LEVEL = 15000;

  localparam logic [11:0] ADDR_PRE_OFFSET = 12'h000;
  localparam logic [11:0] ADDR_POST_OFFSET = 12'h010;
  localparam logic [11:0] ADDR_CFR_DELAY = 12'h020;
  localparam logic [11:0] ADDR_ADAPT = 12'h030;
  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [11:0] ADDR_LOAD = 12'h050;
  localparam logic [11:0] ADDR_BASE = 12'h060;
  localparam logic [11:0] ADDR_POWER = 12'h070;

  localparam int BIT_FRAME_MISMATCH = 0;
  localparam int BIT_FIFO_OVERFLOW = 1;
  localparam int BIT_LANE_RESET = 2;
  localparam int BIT_SKEW = 3;
  localparam int BIT_ALIGNED = 16;
  localparam int BIT_CONFIGURED = 17;
  localparam int BIT_BUSY = 18;

  // Ports
  logic        core_clk;
  logic        core_rst_n;
  logic        lane_clk [4];
  logic [15:0] lane_data [4];
  logic        lane_frame [4];
  logic        rx_rst_n;
  logic [31:0] tx_pre_data;
  logic        tx_pre_valid;
  logic [1:0]  tx_pre_ant;
  logic [31:0] tx_post_data;
  logic        tx_post_valid;
  logic [1:0]  tx_post_ant;
  wire  [31:0] res_data;
  wire         res_valid;
  wire  [1:0]  res_ant;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic        scan_en;
  logic [12:0] scan_in;
  wire  [12:0] scan_out;
  logic        hready_hold;

  assign hready = hreadyout & ~hready_hold;

  cnc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_fclk0      (lane_clk[0]),
    .rx_data0      (lane_data[0]),
    .rx_frame0     (lane_frame[0]),
    .rx_fclk1      (lane_clk[1]),
    .rx_data1      (lane_data[1]),
    .rx_frame1     (lane_frame[1]),
    .rx_fclk2      (lane_clk[2]),
    .rx_data2      (lane_data[2]),
    .rx_frame2     (lane_frame[2]),
    .rx_fclk3      (lane_clk[3]),
    .rx_data3      (lane_data[3]),
    .rx_frame3     (lane_frame[3]),
    .rx_rst_n      (rx_rst_n),
    .tx_pre_data   (tx_pre_data),
    .tx_pre_valid  (tx_pre_valid),
    .tx_pre_ant    (tx_pre_ant),
    .tx_post_data  (tx_post_data),
    .tx_post_valid (tx_post_valid),
    .tx_post_ant   (tx_post_ant),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ant       (res_ant),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name;
  int    seed;
  real   period_ns;
  int    taps;
  bit    settings_ready = 0;
  real   core_start_ns;
  real   lane_start_ns [4];
  real   bus_start_ns;
  cnc_reference reference;

  // Random numbers (xorshift), one stream for stimulus data and one for test decisions
  longint unsigned data_state;
  longint unsigned test_state;

  function automatic int unsigned next_data();
    data_state ^= data_state << 13;
    data_state ^= data_state >> 7;
    data_state ^= data_state << 17;
    return data_state[47:16];
  endfunction

  function automatic int unsigned next_test();
    test_state ^= test_state << 13;
    test_state ^= test_state >> 7;
    test_state ^= test_state << 17;
    return test_state[47:16];
  endfunction

  function automatic int data_range(int low, int high);
    return low + int'(next_data() % (high - low + 1));
  endfunction

  function automatic int test_range(int low, int high);
    return low + int'(next_test() % (high - low + 1));
  endfunction

  // Failures
  int    bench_errors;
  string bench_first = "";

  function automatic void fail(string text);
    bench_errors++;
    if (bench_first == "") bench_first = text;
    if (bench_errors <= 40) $display("ERROR %s at %0.3f ns: %s", test_name, $realtime, text);
  endfunction

  // ------------------------------------------------------------------------------------------
  // Clocks

  bit lane_stopped [4];

  initial begin
    core_clk = 0;
    wait (settings_ready);
    #(core_start_ns);
    forever begin
      core_clk = 1;
      #(period_ns / 2.0);
      core_clk = 0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    hclk = 0;
    wait (settings_ready);
    #(bus_start_ns);
    forever begin
      hclk = 1;
      #(BUS_PERIOD_NS / 2.0);
      hclk = 0;
      #(BUS_PERIOD_NS / 2.0);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      lane_clk[lane] = 0;
      wait (settings_ready);
      #(lane_start_ns[lane]);
      forever begin
        if (!lane_stopped[lane]) lane_clk[lane] = 1;
        #(LANE_HIGH_NS);
        lane_clk[lane] = 0;
        #(LANE_LOW_NS);
      end
    end
  end

  // ------------------------------------------------------------------------------------------
  // Transmit streams

  typedef struct {
    bit          valid;
    logic [1:0]  ant;
    logic [31:0] data;
    int          index;
  } delay_entry_t;

  longint       core_edge;
  bit           tx_enable;
  int           stream_delay;
  longint       slots_sent;
  int           ant_sent [4];
  int           ant_lead [4];
  int           idle_left;
  int           idle_chance;
  int           rotation;
  delay_entry_t delay_line [2048];
  longint       gap_low [$];
  longint       gap_high [$];
  longint       forced_edges [$];
  bit           pump_on;
  int           pump_ant;

  function automatic logic [31:0] crest_factor(logic [31:0] word);
    int i;
    int q;
    i = upper_half(word);
    q = lower_half(word);
    if (i > CLIP_LEVEL) i = CLIP_LEVEL;
    if (i < -CLIP_LEVEL) i = -CLIP_LEVEL;
    if (q > CLIP_LEVEL) q = CLIP_LEVEL;
    if (q < -CLIP_LEVEL) q = -CLIP_LEVEL;
    return {i[15:0], q[15:0]};
  endfunction

  function automatic bit in_gap(longint edge_index);
    foreach (gap_low[g]) begin
      if (edge_index >= gap_low[g] && edge_index <= gap_high[g]) return 1;
    end
    return 0;
  endfunction

  function automatic bit forced(longint edge_index);
    foreach (forced_edges[f]) if (forced_edges[f] == edge_index) return 1;
    return 0;
  endfunction

  function automatic int pick_antenna();
    real    best;
    real    need;
    int     choice;
    choice = rotation;
    best = -1.0e9;
    for (int k = 0; k < 4; k++) begin
      int a;
      a = (rotation + k) % 4;
      need = real'(slots_sent) / 4.0 + real'(ant_lead[a]) - real'(ant_sent[a]);
      if (need > best + 1.0e-9) begin
        best = need;
        choice = a;
      end
    end
    rotation = (choice + 1) % 4;
    return choice;
  endfunction

  always @(posedge core_clk) begin
    longint       capture;
    longint       due;
    delay_entry_t entry;
    delay_entry_t delayed;

    core_edge <= core_edge + 1;
    capture = core_edge + 2;
    due = (capture * 4000) / 4069;
    if (!tx_enable) slots_sent = due;
    if (idle_left > 0) idle_left--;
    else if (idle_chance > 0 && test_range(1, 1000) <= idle_chance) idle_left = test_range(1, 6);

    entry = '{valid: 0, ant: 0, data: 0, index: -1};
    // A pump gives every slot to one antenna and leaves the others' schedule as it was.
    if (pump_on) slots_sent = due;
    if (tx_enable && (slots_sent < due || forced(capture) || pump_on) && idle_left == 0 && !in_gap(capture)) begin
      int a;
      tx_record_t record;
      a = pump_on ? pump_ant : pick_antenna();
      entry.valid = 1;
      entry.ant = a[1:0];
      entry.data = {16'(data_range(-DRIVE_LEVEL, DRIVE_LEVEL)), 16'(data_range(-DRIVE_LEVEL, DRIVE_LEVEL))};
      entry.index = pre_log[a].size();
      record = '{edge_index: capture, i: upper_half(entry.data), q: lower_half(entry.data), source: -1};
      pre_log[a].push_back(record);
      if (!pump_on) begin
        slots_sent++;
        ant_sent[a]++;
      end
    end
    delay_line[capture % 2048] = entry;
    tx_pre_valid <= entry.valid;
    tx_pre_ant <= entry.valid ? entry.ant : 2'(test_range(0, 3));
    tx_pre_data <= entry.valid ? entry.data : next_data();

    delayed = delay_line[(capture - stream_delay + 2048) % 2048];
    if (capture - stream_delay < 0) delayed.valid = 0;
    if (delayed.valid) begin
      tx_record_t record;
      logic [31:0] word;
      word = crest_factor(delayed.data);
      record = '{edge_index: capture, i: upper_half(word), q: lower_half(word), source: delayed.index};
      post_log[delayed.ant].push_back(record);
      tx_post_data <= word;
      tx_post_ant <= delayed.ant;
    end else begin
      tx_post_data <= next_data();
      tx_post_ant <= 2'(test_range(0, 3));
    end
    tx_post_valid <= delayed.valid;
  end

  // ------------------------------------------------------------------------------------------
  // Receive lanes

  bit  leakage_on;
  int  leakage_lag;
  int  leakage_gain [2][2];
  int  uplink_level;
  bit  full_scale [4];
  real core_release_ns [$];
  real frame_bit_ns [$];
  real frame_time [4];
  real torn_time [4];
  bit  torn_rising [4];
  int  frame_found [4];
  int  torn_found [4];

  function automatic int clip_noise(int value);
    if (value > CLIP_LEVEL) return CLIP_LEVEL - value;
    if (value < -CLIP_LEVEL) return -CLIP_LEVEL - value;
    return 0;
  endfunction

  function automatic lane_record_t make_lane_sample(int a, real rise_ns);
    lane_record_t sample;
    longint value_i;
    longint value_q;
    value_i = data_range(-uplink_level, uplink_level);
    value_q = data_range(-uplink_level, uplink_level);
    if (leakage_on) begin
      for (int tap = 0; tap < 2; tap++) begin
        int index;
        index = pre_log[a].size() - leakage_lag - 4 * tap;
        if (index >= 0) begin
          longint noise_i;
          longint noise_q;
          noise_i = clip_noise(pre_log[a][index].i);
          noise_q = clip_noise(pre_log[a][index].q);
          value_i += (leakage_gain[tap][0] * noise_i - leakage_gain[tap][1] * noise_q) >>> 14;
          value_q += (leakage_gain[tap][0] * noise_q + leakage_gain[tap][1] * noise_i) >>> 14;
        end
      end
    end
    sample.rise_ns = rise_ns;
    sample.i = int'(saturate(value_i, 16));
    sample.q = int'(saturate(value_q, 16));
    // negative full scale on both components, so a frozen antenna's window reaches the top POWER bit
    if (full_scale[a]) begin
      sample.i = -32768;
      sample.q = -32768;
    end
    sample.frame_i = 0;
    sample.frame_q = 0;
    if (frame_time[a] > 0.0 && rise_ns >= frame_time[a]) begin
      sample.frame_i = 1;
      sample.frame_q = 1;
      frame_time[a] = 0.0;
      frame_found[a] = lane_log[a].size();
    end else if (torn_time[a] > 0.0 && rise_ns >= torn_time[a]) begin
      sample.frame_i = torn_rising[a];
      sample.frame_q = !torn_rising[a];
      torn_time[a] = 0.0;
      torn_found[a] = lane_log[a].size();
    end
    return sample;
  endfunction

  // Data changes midway between the forwarded edges. The sample for the next rising edge is made
  // after the falling edge, when its rise time is known.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_driver
    lane_record_t next_sample;
    initial begin
      lane_data[lane] = 0;
      lane_frame[lane] = 0;
      wait (settings_ready);
      next_sample = make_lane_sample(lane, lane_start_ns[lane]);
      lane_data[lane] = next_sample.i[15:0];
      lane_frame[lane] = next_sample.frame_i;
      forever begin
        @(posedge lane_clk[lane]);
        next_sample.rise_ns = $realtime;
        lane_log[lane].push_back(next_sample);
        if (next_sample.frame_i || next_sample.frame_q) frame_bit_ns.push_back($realtime);
        #(DATA_SKEW_NS);
        lane_data[lane] = next_sample.q[15:0];
        lane_frame[lane] = next_sample.frame_q;
        @(negedge lane_clk[lane]);
        #(DATA_SKEW_NS);
        next_sample = make_lane_sample(lane, $realtime + LANE_LOW_NS - DATA_SKEW_NS);
        lane_data[lane] = next_sample.i[15:0];
        lane_frame[lane] = next_sample.frame_i;
      end
    end
  end

  // ------------------------------------------------------------------------------------------
  // Residual monitor

  typedef struct {
    longint edge_index;
    int     ant;
    int     data;
  } residual_t;

  residual_t residuals [$];
  bit        monitor_on;
  bit        collecting;
  longint    last_valid_edge;
  real       quiet_from [$];
  real       quiet_to [$];

  function automatic bit must_be_quiet(real time_ns);
    foreach (quiet_from[k]) begin
      if (time_ns >= quiet_from[k] && time_ns <= quiet_to[k]) return 1;
    end
    return 0;
  endfunction

  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (res_valid === 1'b1) begin
        if (core_edge - last_valid_edge < 4) begin
          fail($sformatf("residuals %0d cycles apart", core_edge - last_valid_edge));
        end
        last_valid_edge = core_edge;
        if (must_be_quiet($realtime)) fail("res_valid high while the core is in reset");
        if ($isunknown(res_data) || $isunknown(res_ant)) fail("unknown residual");
        if (collecting) residuals.push_back('{edge_index: core_edge, ant: int'(res_ant), data: int'(res_data)});
      end else if (res_valid !== 1'b0) begin
        fail("res_valid unknown");
      end else if (res_data !== 32'd0 || res_ant !== 2'd0) begin
        fail($sformatf("res_data %h res_ant %h with res_valid low", res_data, res_ant));
      end
    end
  end

  // ------------------------------------------------------------------------------------------
  // AHB-Lite master

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    bit          hold;
  } bus_request_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    int          waits;
    real         done_ns;
  } bus_response_t;

  bit          bus_owned;
  bit          read_phase;
  bit          check_bus_zero;
  logic [31:0] register_model [logic [11:0]];
  bit          register_known [logic [11:0]];
  real         hresetn_release_ns [$];

  task automatic bus_acquire();
    while (bus_owned) @(posedge hclk);
    bus_owned = 1;
  endtask

  task automatic bus_release();
    bus_owned = 0;
  endtask

  function automatic bus_request_t request(bit write, logic [11:0] addr, logic [31:0] data = 0);
    return '{write: write, addr: addr, data: data, size: 3'b010, trans: 2'b10, select: 1, hold: 0};
  endfunction

  function automatic bit expects_error(bus_request_t item);
    return item.select && item.trans[1] && !item.hold && (item.size != 3'b010 || item.addr[1:0] != 2'b00);
  endfunction

  // Drives the requests back to back, from the next rising edge or, when already_aligned is set,
  // from the current cycle. A request with hold set sees hready low for one cycle first, as when
  // another slave is still in its data phase.
  bus_request_t  bus_batch [$];
  bus_response_t bus_answers [$];
  bit            bus_go;
  bit            bus_done;
  bit            bus_go_aligned;

  task automatic bus_run(input bus_request_t items[$], output bus_response_t responses[$],
                         input bit already_aligned = 0);
    bus_batch = items;
    bus_go_aligned = already_aligned;
    bus_done = 0;
    bus_go = 1;
    wait (bus_done);
    responses = bus_answers;
  endtask

  // The master runs as one process, so its body exists once in the compiled bench
  initial begin
    bus_go = 0;
    bus_done = 0;
    forever begin
      bus_response_t responses [$];
      wait (bus_go);
      bus_master(bus_batch, responses, bus_go_aligned);
      bus_answers = responses;
      bus_go = 0;
      bus_done = 1;
    end
  end

  task automatic bus_master(input bus_request_t items[$], output bus_response_t responses[$],
                            input bit already_aligned);
    int           next;
    bit           address_busy;
    bit           data_busy;
    bit           hold_left;
    bit           ready;
    bus_request_t address_item;
    bus_request_t data_item;
    int           waits;
    bit           error_seen;
    bit           moved;
    bit           in_reset;

    responses.delete();
    next = 0;
    address_busy = 0;
    data_busy = 0;
    hold_left = 0;
    waits = 0;
    error_seen = 0;
    in_reset = 0;
    if (!already_aligned) begin
      @(posedge hclk);
      #0.3;
    end
    while (next < items.size() || address_busy || data_busy) begin
      if (!address_busy && next < items.size()) begin
        address_item = items[next];
        next++;
        address_busy = 1;
        hold_left = address_item.hold;
      end
      hsel = address_busy ? address_item.select : 1'b0;
      haddr = address_busy ? address_item.addr : 12'(test_range(0, 4095));
      htrans = address_busy ? address_item.trans : 2'b00;
      hwrite = address_busy ? address_item.write : 1'(test_range(0, 1));
      hsize = address_busy ? address_item.size : 3'b010;
      hready_hold = address_busy && hold_left && !data_busy;
      hwdata = (data_busy && data_item.write) ? data_item.data : next_test();
      read_phase = data_busy && !data_item.write && data_item.trans[1] && data_item.select;

      @(negedge hclk);
      ready = (hreadyout === 1'b1) && !hready_hold;
      if (data_busy) begin
        if (hreadyout !== 1'b1) begin
          waits++;
          if (hresp === 1'b1) error_seen = 1;
        end else begin
          bus_response_t response;
          bit            real_transfer;
          response.data = hrdata;
          response.error = (hresp === 1'b1);
          response.waits = waits;
          response.done_ns = $realtime;
          real_transfer = data_item.trans[1] && data_item.select;
          if (expects_error(data_item)) begin
            if (!response.error || !error_seen || waits != 1) begin
              fail($sformatf("address %03h size %0d: no two-cycle ERROR response", data_item.addr, data_item.size));
            end
          end else if (response.error || error_seen) begin
            fail($sformatf("address %03h: unexpected ERROR response", data_item.addr));
          end
          if (!real_transfer && waits != 0) fail("IDLE, BUSY or unselected transfer was waited");
          if (in_reset) begin
            if (response.data !== 32'd0 || response.error || waits != 0) begin
              fail($sformatf("address %03h: transfer taken while hresetn was low answered %h after %0d wait states",
                             data_item.addr, response.data, waits));
            end
          end else begin
            if (data_item.write && real_transfer && !expects_error(data_item)) begin
              model_write(data_item.addr, data_item.data, $realtime);
            end
            if (!data_item.write && real_transfer && !expects_error(data_item)) begin
              check_read(data_item.addr, response.data);
            end
          end
          responses.push_back(response);
          data_busy = 0;
        end
      end else if (hreadyout !== 1'b1 && hresetn === 1'b1) begin
        fail("hreadyout low outside a data phase");
      end
      moved = 0;
      if (address_busy && ready) begin
        data_item = address_item;
        data_busy = 1;
        address_busy = 0;
        waits = 0;
        error_seen = 0;
        moved = 1;
      end else begin
        hold_left = 0;
      end
      @(posedge hclk);
      // the slave takes the address phase under hresetn as it is at this edge
      if (moved) in_reset = (hresetn !== 1'b1);
      #0.3;
    end
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hready_hold = 0;
    read_phase = 0;
  endtask

  task automatic bus_write(logic [11:0] addr, logic [31:0] data);
    bus_request_t  items [$];
    bus_response_t responses [$];
    bus_acquire();
    items.push_back(request(1, addr, data));
    bus_run(items, responses);
    bus_release();
  endtask

  task automatic bus_read(logic [11:0] addr, output logic [31:0] data);
    bus_request_t  items [$];
    bus_response_t responses [$];
    bus_acquire();
    items.push_back(request(0, addr));
    bus_run(items, responses);
    bus_release();
    data = responses[0].data;
  endtask

  // Register model
  function automatic bit is_writable(logic [11:0] addr);
    return addr < 12'h024 || (addr >= 12'h030 && addr < 12'h040);
  endfunction

  function automatic logic [31:0] stored_value(logic [11:0] addr, logic [31:0] data);
    if (addr < 12'h020) return (data[8:0] > 9'd480) ? 32'd480 : {23'd0, data[8:0]};
    if (addr == ADDR_CFR_DELAY) return {22'd0, data[9:0]};
    if (addr >= ADDR_ADAPT && addr < ADDR_STATUS) return {23'd0, data[8], 4'd0, data[3:0]};
    return 32'd0;
  endfunction

  typedef struct {
    real         time_ns;
    event_kind_t kind;
    int          ant;
    int          value;
  } config_write_t;

  config_write_t config_writes [$];
  real           cfr_history_ns [$];
  int            cfr_history [$];
  logic [31:0]   status_written;
  real           status_clear_ns;

  function automatic void model_write(logic [11:0] addr, logic [31:0] data, real time_ns);
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          a;
    if (addr == ADDR_STATUS) begin
      status_written = data;
      status_clear_ns = time_ns;
      return;
    end
    if (!is_writable(addr) || addr[1:0] != 0) return;
    old_value = register_model[addr];
    new_value = stored_value(addr, data);
    register_model[addr] = new_value;
    a = int'(addr[3:2]);
    if (old_value == new_value) return;
    if (addr < ADDR_POST_OFFSET) begin
      config_writes.push_back('{time_ns: time_ns, kind: EVENT_PRE_OFFSET, ant: a, value: int'(new_value)});
    end else if (addr < ADDR_CFR_DELAY) begin
      config_writes.push_back('{time_ns: time_ns, kind: EVENT_POST_OFFSET, ant: a, value: int'(new_value)});
    end else if (addr == ADDR_CFR_DELAY) begin
      config_writes.push_back('{time_ns: time_ns, kind: EVENT_START, ant: -1, value: int'(new_value)});
      cfr_history_ns.push_back(time_ns);
      cfr_history.push_back(int'(new_value));
    end else begin
      config_writes.push_back('{time_ns: time_ns, kind: EVENT_ADAPT, ant: a, value: int'(new_value)});
    end
  endfunction

  function automatic void model_reset_registers();
    for (int a = 0; a < 4; a++) begin
      register_model[ADDR_PRE_OFFSET + 12'(4 * a)] = 0;
      register_model[ADDR_POST_OFFSET + 12'(4 * a)] = 0;
      register_model[ADDR_ADAPT + 12'(4 * a)] = 32'd10;
    end
    register_model[ADDR_CFR_DELAY] = 0;
    cfr_history_ns.push_back($realtime);
    cfr_history.push_back(0);
  endfunction

  // Polled read-only registers
  typedef struct {
    real         time_ns;
    logic [31:0] value;
  } poll_t;

  poll_t load_polls [4][$];
  poll_t base_polls [4][$];
  poll_t power_polls [4][$];

  function automatic void check_read(logic [11:0] addr, logic [31:0] data);
    int a;
    a = int'(addr[3:2]);
    if ($isunknown(data)) begin
      fail($sformatf("read of %03h returned unknown bits %h", addr, data));
      return;
    end
    if (addr[1:0] != 0) return;
    if (is_writable(addr)) begin
      if (data !== register_model[addr]) begin
        fail($sformatf("read of %03h: expected %h, got %h", addr, register_model[addr], data));
      end
    end else if (addr >= ADDR_LOAD && addr < ADDR_LOAD + 16) begin
      load_polls[a].push_back('{time_ns: $realtime, value: data});
    end else if (addr >= ADDR_BASE && addr < ADDR_BASE + 16) begin
      base_polls[a].push_back('{time_ns: $realtime, value: data});
    end else if (addr >= ADDR_POWER && addr < ADDR_POWER + 16) begin
      power_polls[a].push_back('{time_ns: $realtime, value: data});
    end else if (addr == ADDR_STATUS) begin
      if ((data & ~32'h0007_00FF) != 0) fail($sformatf("STATUS reads %h, unlisted bits set", data));
    end else if (data !== 32'd0) begin
      fail($sformatf("read of unmapped %03h returned %h", addr, data));
    end
  endfunction

  bit poll_on;

  initial begin
    poll_on = 0;
    wait (settings_ready);
    forever begin
      bus_request_t  items [$];
      bus_response_t responses [$];
      wait (poll_on);
      bus_acquire();
      items.delete();
      for (int a = 0; a < 4; a++) items.push_back(request(0, ADDR_LOAD + 12'(4 * a)));
      for (int a = 0; a < 4; a++) items.push_back(request(0, ADDR_BASE + 12'(4 * a)));
      for (int a = 0; a < 4; a++) items.push_back(request(0, ADDR_POWER + 12'(4 * a)));
      bus_run(items, responses);
      bus_release();
      repeat (12) @(posedge hclk);
      #0.3;
    end
  end

  always @(negedge hclk) begin
    if (check_bus_zero && !read_phase && hrdata !== 32'd0) fail($sformatf("hrdata %h outside a read data phase", hrdata));
    if (check_bus_zero && hresetn === 1'b0 && hreadyout !== 1'b1) fail("hreadyout low while hresetn is low");
    if (check_bus_zero && hresp !== 1'b0 && hreadyout === 1'b1 && !read_phase && !bus_owned) fail("hresp high with no transfer");
  end

  // ------------------------------------------------------------------------------------------
  // Status checks

  typedef struct {
    real         clear_ns;
    real         read_ns;
    logic [31:0] value;
  } status_check_t;

  status_check_t status_checks [$];

  task automatic read_status(output logic [31:0] value);
    bus_read(ADDR_STATUS, value);
  endtask

  // Reads STATUS and compares the sticky bits 3:0 and the live bits that are given, then clears
  // the sticky bits. OVERRUN is judged at the end against the model.
  task automatic expect_status(logic [3:0] sticky, logic [3:0] sticky_care, logic [2:0] live, logic [2:0] live_care,
                               string where);
    logic [31:0] value;
    read_status(value);
    status_checks.push_back('{clear_ns: status_clear_ns, read_ns: $realtime, value: value});
    if (((value[3:0] ^ sticky) & sticky_care) != 0) begin
      fail($sformatf("%s: STATUS sticky bits %b, expected %b (mask %b)", where, value[3:0], sticky, sticky_care));
    end
    if (((value[18:16] ^ live) & live_care) != 0) begin
      fail($sformatf("%s: STATUS live bits %b, expected %b (mask %b)", where, value[18:16], live, live_care));
    end
    clear_status();
  endtask

  task automatic clear_status();
    logic [31:0] value;
    bus_write(ADDR_STATUS, 32'h0000_00FF);
    bus_read(ADDR_STATUS, value);
    status_checks.push_back('{clear_ns: status_clear_ns, read_ns: $realtime, value: value});
  endtask

  task automatic wait_configured(string where);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      repeat (4) @(posedge hclk);
      #0.3;
      read_status(value);
      tries++;
    end while ((value[BIT_BUSY] || !value[BIT_CONFIGURED]) && tries < 100);
    if (tries >= 100) fail($sformatf("%s: configuration never applied (STATUS %h)", where, value));
    // allow the status handshake to bring over LOAD, BASE and POWER
    repeat (16) @(posedge hclk);
    #0.3;
  endtask

  // ------------------------------------------------------------------------------------------
  // Segments

  segment segments [$];
  segment open_segment;
  real    lane_reset_ns [$];
  real    core_reset_ns [$];

  task automatic configure(int pre_offset [4], int post_offset [4], int cfr, int step [4], bit freeze [4]);
    for (int a = 0; a < 4; a++) begin
      bus_write(ADDR_PRE_OFFSET + 12'(4 * a), pre_offset[a]);
      bus_write(ADDR_POST_OFFSET + 12'(4 * a), post_offset[a]);
      bus_write(ADDR_ADAPT + 12'(4 * a), {23'd0, freeze[a], 4'd0, 4'(step[a])});
    end
    bus_write(ADDR_CFR_DELAY, cfr);
  endtask

  // Reads BASE, sends one frame on every lane and opens a segment from it. The lanes keep the
  // same skew for every frame of a run, because a set whose flags disagree loses alignment.
  int lane_skew [4];

  // Flags are placed from an edge of lane 0 rather than from a time, so every frame has the same
  // sample offsets between lanes whatever their phases, and a skew of 2 stays within 2 periods.
  // The guard keeps an edge that falls exactly on a threshold on a fixed side of it.
  localparam real FRAME_GUARD_NS = 0.00025;

  task automatic send_frame(bit lanes [4], real lead_ns = 40.0);
    real reference_ns;
    reference_ns = lane_edge_after(0, $realtime + lead_ns - FRAME_GUARD_NS, 1);
    for (int a = 0; a < 4; a++) begin
      frame_found[a] = -1;
      if (!lanes[a]) continue;
      if (lane_skew[a] == 0) frame_time[a] = reference_ns - FRAME_GUARD_NS;
      else frame_time[a] = reference_ns + real'(lane_skew[a] - 1) * LANE_PERIOD + FRAME_GUARD_NS;
    end
    #(lead_ns + 4 * LANE_PERIOD + 12.0);
  endtask

  task automatic align(string where, bit expect_aligned = 1);
    bit          every [4];
    logic [31:0] value;
    segment      seg;
    // POST_BASE is taken cfr_delay cycles after the start
    #(real'(register_model[ADDR_CFR_DELAY]) * period_ns + 100.0);
    for (int a = 0; a < 4; a++) begin
      bus_read(ADDR_BASE + 12'(4 * a), value);
    end
    every = '{1, 1, 1, 1};
    send_frame(every);
    seg = new();
    for (int a = 0; a < 4; a++) seg.first_sample[a] = frame_found[a];
    open_from_frame(seg);
    repeat (40) @(posedge hclk);
    #0.3;
    if (expect_aligned) expect_status(4'b0000, 4'b1111, 3'b011, 3'b011, where);
  endtask

  function automatic void open_from_frame(segment seg);
    real latest;
    latest = 0.0;
    seg.epoch = epochs.size() - 1;
    for (int a = 0; a < 4; a++) begin
      if (lane_log[a][seg.first_sample[a]].rise_ns > latest) latest = lane_log[a][seg.first_sample[a]].rise_ns;
      seg.pre_offset[a] = int'(register_model[ADDR_PRE_OFFSET + 12'(4 * a)]);
      seg.post_offset[a] = int'(register_model[ADDR_POST_OFFSET + 12'(4 * a)]);
      seg.step[a] = int'(register_model[ADDR_ADAPT + 12'(4 * a)][3:0]);
      seg.freeze[a] = register_model[ADDR_ADAPT + 12'(4 * a)][8];
    end
    seg.start_ns = latest;
    seg.end_ns = -1.0;
    seg.set_limit = -1;
    open_segment = seg;
    segments.push_back(seg);
  endfunction

  // Closes the open segment. A loss at a known set gives its set limit; otherwise every set whose
  // samples were written before end_ns may have been processed.
  function automatic void close_segment(real end_ns, int set_limit = -1);
    if (open_segment == null) return;
    open_segment.end_ns = end_ns;
    open_segment.set_limit = set_limit;
    open_segment = null;
  endfunction

  // ------------------------------------------------------------------------------------------
  // Resets

  bit lane_in_reset;

  // Core reset in mid-traffic. The release falls a fraction of a cycle after a planned edge, so the
  // synchronizer passes it at the second edge after it, and the first sample accepted is the one
  // captured at the third. Without exact, both transmit streams stay idle for the edges around the
  // release instead. With force_first, both streams carry samples at the second and third edge.
  task automatic core_reset(real fraction, int edges_ahead = -1, bit exact = 0, bit force_first = 0);
    longint assert_edge;
    longint release_edge;
    longint first_edge;
    int     length_edges;
    real    assert_ns;
    real    release_ns;
    if (edges_ahead < 0) edges_ahead = stream_delay + 24;
    if (exact && (fraction < 0.05 || fraction > 0.95)) fail($sformatf("core reset at fraction %0.3f of a cycle", fraction));
    length_edges = int'($ceil(RESET_NS / period_ns));
    assert_edge = core_edge + edges_ahead;
    release_edge = assert_edge + length_edges;
    first_edge = exact ? release_edge + 3 : release_edge + 4;
    if (!exact) begin
      gap_low.push_back(release_edge - 1);
      gap_high.push_back(release_edge + 3);
      gap_low.push_back(release_edge - 1 - stream_delay);
      gap_high.push_back(release_edge + 3 - stream_delay);
    end
    if (force_first) begin
      for (longint e = release_edge + 2; e <= release_edge + 3; e++) begin
        forced_edges.push_back(e);
        forced_edges.push_back(e - stream_delay);
      end
    end
    wait (core_edge == assert_edge);
    #(fraction * period_ns);
    assert_ns = $realtime;
    core_rst_n = 0;
    close_segment(assert_ns + 2.0);
    core_reset_ns.push_back(assert_ns);
    quiet_from.push_back(assert_ns + 3.5 * period_ns);
    #(RESET_NS);
    release_ns = $realtime;
    quiet_to.push_back(release_ns + 2.0 * period_ns);
    core_release_ns.push_back($realtime);
    core_rst_n = 1;
    epoch_due.push_back(first_edge);
  endtask

  // A new epoch counts from its first accepted edge, once the driver has logged the samples before it.
  longint epoch_due [$];

  always @(posedge core_clk) begin
    if (epoch_due.size() > 0 && core_edge >= epoch_due[0] - 1) begin
      begin_epoch(epoch_due[0]);
      void'(epoch_due.pop_front());
    end
  end

  function automatic void begin_epoch(longint first_edge);
    epoch_t epoch;
    epoch.release_edge = first_edge;
    for (int a = 0; a < 4; a++) begin
      epoch.first_pre[a] = logged_upto(0, a, first_edge - 1);
      epoch.first_post[a] = logged_upto(1, a, first_edge - 1);
    end
    epochs.push_back(epoch);
  endfunction

  // Bus reset of at least RESET_NS: asserted 2.3 ns after an hclk edge, or at assert_at, and
  // released 0.3 ns after an hclk edge. The requests in first run from the cycle in which hresetn
  // rises, those in during from the cycle in which it falls.
  task automatic bus_reset(input bus_request_t first [$], output bus_response_t answers [$],
                           input bus_request_t during [$] = {}, input real assert_at = -1.0);
    real           assert_ns;
    bus_response_t ignored [$];
    // a reset at a given time lets a transfer in progress run on into it
    if (assert_at >= 0.0) begin
      #(assert_at - $realtime);
    end else begin
      bus_acquire();
      @(posedge hclk);
      #2.3;
    end
    assert_ns = $realtime;
    hresetn = 0;
    if (assert_at >= 0.0) bus_acquire();
    close_segment(assert_ns + 10.0);
    // The first of these is taken at the first edge with hresetn low, before the slave's
    // synchronized reset has started.
    if (during.size() > 0) bus_run(during, ignored, 1);
    while ($realtime < assert_ns + RESET_NS - 0.3) @(posedge hclk);
    #0.3;
    hresetn = 1;
    hresetn_release_ns.push_back($realtime);
    model_reset_registers();
    status_clear_ns = $realtime;
    bus_run(first, answers, 1);
    bus_release();
  endtask

  // Lane reset after offset_ns, moved off any clock edge at its release. With frame_edge set, the
  // lanes in frame_mask flag the sample that rises at that edge after the release: the first
  // rx_fclk edge after it passes the release into the first synchronizer flop, so the sample of the
  // second edge is the first one written and the sample of the first edge is still dropped.
  task automatic lane_reset(real offset_ns, int frame_edge = 0, logic [3:0] frame_mask = 4'b1111);
    real assert_ns;
    while (near_edge($realtime + offset_ns + RESET_NS)) offset_ns += 0.013;
    #(offset_ns);
    assert_ns = $realtime;
    rx_rst_n = 0;
    lane_in_reset = 1;
    close_segment(assert_ns + 10.0);
    lane_reset_ns.push_back(assert_ns);
    if (frame_edge > 0) begin
      for (int a = 0; a < 4; a++) begin
        if (!frame_mask[a]) continue;
        frame_found[a] = -1;
        frame_time[a] = lane_edge_after(a, assert_ns + RESET_NS, frame_edge) - 0.5;
      end
    end
    #(RESET_NS);
    rx_rst_n = 1;
    lane_in_reset = 0;
  endtask

  // A reset released within 10 ps of a clock edge could be taken at that edge or the next one.
  function automatic bit near_edge(real time_ns);
    real phase;
    for (int a = 0; a < 4; a++) begin
      if (lane_log[a].size() == 0) continue;
      phase = time_ns - lane_log[a][lane_log[a].size() - 1].rise_ns;
      phase -= LANE_PERIOD * $floor(phase / LANE_PERIOD);
      if (phase < 0.01 || phase > LANE_PERIOD - 0.01) return 1;
    end
    phase = time_ns - core_first_edge_ns;
    phase -= period_ns * $floor(phase / period_ns);
    return phase < 0.01 || phase > period_ns - 0.01;
  endfunction

  function automatic real hclk_edge_after(real time_ns);
    return bus_start_ns + BUS_PERIOD_NS * $floor((time_ns - bus_start_ns) / BUS_PERIOD_NS + 1.0);
  endfunction

  // Rise time of a lane's count-th rising edge after release_ns
  function automatic real lane_edge_after(int a, real release_ns, int count);
    real first;
    real rise;
    first = lane_log[a][lane_log[a].size() - 1].rise_ns;
    rise = first;
    while (rise <= release_ns) rise += LANE_PERIOD;
    return rise + real'(count - 1) * LANE_PERIOD;
  endfunction

  // ------------------------------------------------------------------------------------------
  // Run start

  int default_pre [4];
  int default_post [4];
  int default_step [4];
  bit default_freeze [4];

  task automatic start_run(int delay_cycles, bit with_leakage);
    stream_delay = delay_cycles;
    leakage_on = with_leakage;
    core_rst_n = 0;
    rx_rst_n = 0;
    hresetn = 0;
    #(RESET_NS + 10.0);
    rx_rst_n = 1;
    @(posedge hclk);
    #0.3;
    hresetn = 1;
    hresetn_release_ns.push_back($realtime);
    check_bus_zero = 1;
    status_clear_ns = $realtime;
    @(posedge core_clk);
    #(0.4 * period_ns);
    // no sample may reach an edge at which the synchronized reset can still be low
    gap_low.push_back(0);
    gap_high.push_back(core_edge + 3);
    begin_epoch(core_edge + 4);
    core_release_ns.push_back($realtime);
    core_rst_n = 1;
    tx_enable = 1;
    configure(default_pre, default_post, stream_delay, default_step, default_freeze);
    wait_configured("start");
    clear_status();
  endtask

  // Waits with traffic running, so many sets pass
  task automatic run_for(real ns);
    #(ns);
  endtask

  // ------------------------------------------------------------------------------------------
  // Final checks

  function automatic void attach_events(segment seg);
    foreach (config_writes[k]) begin
      config_event ev;
      if (config_writes[k].time_ns <= seg.start_ns || config_writes[k].time_ns >= seg.end_ns) continue;
      ev = new();
      ev.time_ns = config_writes[k].time_ns;
      ev.kind = config_writes[k].kind;
      ev.ant = config_writes[k].ant;
      ev.value = config_writes[k].value;
      if (ev.kind == EVENT_START) begin
        for (int a = 0; a < 4; a++) begin
          logic [31:0] previous;
          previous = base_before(a, ev.time_ns);
          ev.base_pre[a] = 0;
          ev.base_post[a] = 0;
          foreach (base_polls[a][p]) begin
            if (base_polls[a][p].time_ns > ev.time_ns + real'(ev.value) * period_ns + 150.0
                && base_polls[a][p].value != 0 && base_polls[a][p].value != previous) begin
              ev.base_pre[a] = int'(base_polls[a][p].value[15:0]);
              ev.base_post[a] = int'(base_polls[a][p].value[31:16]);
              check_pairing(seg, a, base_polls[a][p].value, ev.value);
              break;
            end
          end
        end
      end
      seg.events.push_back(ev);
    end
  endfunction

  // Reads BASE once the start of a new history has crossed over, and checks that it pairs the two
  // streams of the running core reset epoch.
  task automatic check_base_now(string where);
    logic [31:0] value;
    #(real'(register_model[ADDR_CFR_DELAY]) * period_ns + 60.0);
    for (int a = 0; a < 4; a++) begin
      int pre_index;
      int post_index;
      bus_read(ADDR_BASE + 12'(4 * a), value);
      pre_index = epochs[epochs.size() - 1].first_pre[a] + int'(value[15:0]);
      post_index = epochs[epochs.size() - 1].first_post[a] + int'(value[31:16]);
      if (value == 0 || post_index >= post_log[a].size() || pre_index >= pre_log[a].size()) begin
        fail($sformatf("%s: BASE[%0d] reads %h", where, a, value));
      end else if (post_log[a][post_index].source != pre_index) begin
        fail($sformatf("%s: BASE[%0d] %h pairs post sample %0d (from pre %0d) with pre sample %0d", where, a, value,
                       post_index, post_log[a][post_index].source, pre_index));
      end
    end
  endtask

  function automatic logic [31:0] base_before(int a, real time_ns);
    logic [31:0] value;
    value = 0;
    foreach (base_polls[a][p]) begin
      if (base_polls[a][p].time_ns < time_ns && base_polls[a][p].value != 0) value = base_polls[a][p].value;
    end
    return value;
  endfunction

  // The post sample at POST_BASE must be the pre sample at PRE_BASE delayed through the crest-factor
  // model, whenever CFR_DELAY matches the stream's own latency.
  function automatic void check_pairing(segment seg, int a, logic [31:0] base, int cfr);
    int pre_index;
    int post_index;
    if (cfr != stream_delay) return;
    pre_index = epochs[seg.epoch].first_pre[a] + int'(base[15:0]);
    post_index = epochs[seg.epoch].first_post[a] + int'(base[31:16]);
    if (post_index >= post_log[a].size() || pre_index >= pre_log[a].size()) begin
      fail($sformatf("ant %0d: BASE %h points past the samples sent", a, base));
    end else if (post_log[a][post_index].source != pre_index) begin
      fail($sformatf("ant %0d: BASE %h pairs post sample %0d (from pre %0d) with pre sample %0d",
                     a, base, post_index, post_log[a][post_index].source, pre_index));
    end
  endfunction

  function automatic void attach_loads(segment seg);
    for (int a = 0; a < 4; a++) begin
      logic [31:0] previous;
      // a core reset clears LOAD, so a reload with the same value as before still shows as new
      previous = 0;
      foreach (load_polls[a][p]) begin
        if (load_polls[a][p].time_ns < seg.start_ns) previous = load_polls[a][p].value;
      end
      // Every alignment loads each index again, possibly with the same value as before, so the
      // value from before the alignment stays a candidate that need not be used.
      if (previous != 0) begin
        seg.load_set[a].push_back(int'(previous[31:16]));
        seg.load_count[a].push_back(int'(previous[15:0]));
        seg.load_optional[a].push_back(1);
      end
      foreach (load_polls[a][p]) begin
        logic [31:0] value;
        value = load_polls[a][p].value;
        if (load_polls[a][p].time_ns < seg.start_ns || load_polls[a][p].time_ns > seg.end_ns + 100.0) continue;
        if (value == 0 || value == previous) continue;
        previous = value;
        seg.load_set[a].push_back(int'(value[31:16]));
        seg.load_count[a].push_back(int'(value[15:0]));
        seg.load_optional[a].push_back(0);
      end
    end
  endfunction

  int order_errors;

  function automatic void gather_residuals();
    int position;
    position = 0;
    foreach (segments[s]) begin
      segment seg;
      longint first_edge;
      longint last_edge;
      int     sequence_count;
      seg = segments[s];
      first_edge = edge_at(seg.start_ns);
      last_edge = edge_at(seg.end_ns) + 300;
      if (s + 1 < segments.size() && edge_at(segments[s + 1].start_ns) < last_edge) last_edge = edge_at(segments[s + 1].start_ns);
      while (position < residuals.size() && residuals[position].edge_index < first_edge) begin
        fail($sformatf("residual of ant %0d at %0.3f ns outside any alignment", residuals[position].ant,
                       edge_time(residuals[position].edge_index)));
        position++;
      end
      sequence_count = 0;
      while (position < residuals.size() && residuals[position].edge_index <= last_edge) begin
        residual_t r;
        r = residuals[position];
        if (r.ant != sequence_count % 4 && order_errors < 5) begin
          order_errors++;
          fail($sformatf("residual %0d of a segment from ant %0d, expected ant %0d", sequence_count, r.ant,
                         sequence_count % 4));
        end
        seg.observed[r.ant].push_back(r.data);
        seg.observed_edge[r.ant].push_back(r.edge_index);
        sequence_count++;
        position++;
      end
    end
    while (position < residuals.size()) begin
      fail($sformatf("residual of ant %0d at %0.3f ns outside any alignment", residuals[position].ant,
                     edge_time(residuals[position].edge_index)));
      position++;
    end
  endfunction

  // Power windows: every POWER read must be one of the windows completed shortly before it
  typedef struct {
    longint edge_index;
    longint value;
    int     epoch;
  } window_t;

  window_t windows [4][$];

  function automatic void check_power();
    for (int a = 0; a < 4; a++) begin
      foreach (power_polls[a][p]) begin
        longint poll_edge;
        int     epoch;
        bit     allowed;
        longint latest_settled;
        poll_edge = edge_at(power_polls[a][p].time_ns);
        epoch = -1;
        foreach (epochs[e]) if (epochs[e].release_edge <= poll_edge) epoch = e;
        if (epoch < 0 || near_reset(power_polls[a][p].time_ns)) continue;
        allowed = 0;
        latest_settled = 0;
        foreach (windows[a][w]) begin
          if (windows[a][w].epoch != epoch) continue;
          if (windows[a][w].edge_index <= poll_edge - 150) latest_settled = windows[a][w].value;
          else if (windows[a][w].edge_index <= poll_edge && windows[a][w].value == power_polls[a][p].value) allowed = 1;
        end
        if (latest_settled == power_polls[a][p].value) allowed = 1;
        if (!allowed) begin
          fail($sformatf("POWER[%0d] read %0d at %0.3f ns, model's last settled window %0d", a, power_polls[a][p].value,
                         power_polls[a][p].time_ns, latest_settled));
        end
      end
    end
  endfunction

  function automatic bit near_reset(real time_ns);
    foreach (hresetn_release_ns[k]) if (time_ns >= hresetn_release_ns[k] - 60.0 && time_ns < hresetn_release_ns[k] + 150.0) return 1;
    foreach (core_reset_ns[k]) if (time_ns >= core_reset_ns[k] && time_ns < core_reset_ns[k] + RESET_NS + 150.0) return 1;
    return 0;
  endfunction

  // LOAD and POWER keep their reset value of zero after a core reset until a frame bit reaches the
  // pins. The first 150 ns after the release are left out for the status handshake.
  function automatic bit before_first_frame(real time_ns);
    real release_ns;
    release_ns = -1.0;
    foreach (core_release_ns[k]) if (core_release_ns[k] <= time_ns) release_ns = core_release_ns[k];
    if (release_ns < 0.0 || time_ns < release_ns + 150.0) return 0;
    foreach (frame_bit_ns[k]) if (frame_bit_ns[k] >= release_ns && frame_bit_ns[k] <= time_ns) return 0;
    return 1;
  endfunction

  int reset_value_reads;

  function automatic void check_reset_values();
    for (int a = 0; a < 4; a++) begin
      foreach (load_polls[a][p]) begin
        if (!before_first_frame(load_polls[a][p].time_ns)) continue;
        reset_value_reads++;
        if (load_polls[a][p].value != 0) begin
          fail($sformatf("LOAD[%0d] reads %h at %0.3f ns, after a core reset and before any frame", a,
                         load_polls[a][p].value, load_polls[a][p].time_ns));
        end
      end
      foreach (power_polls[a][p]) begin
        if (!before_first_frame(power_polls[a][p].time_ns)) continue;
        reset_value_reads++;
        if (power_polls[a][p].value != 0) begin
          fail($sformatf("POWER[%0d] reads %h at %0.3f ns, after a core reset and before any frame", a,
                         power_polls[a][p].value, power_polls[a][p].time_ns));
        end
      end
    end
    if ($test$plusargs("list_writes")) $display("%0d LOAD and POWER reads checked against zero", reset_value_reads);
  endfunction

  // OVERRUN bits against the model's out-of-window reads
  function automatic void check_overrun();
    foreach (status_checks[k]) begin
      for (int a = 0; a < 4; a++) begin
        bit certain;
        bit possible;
        longint low;
        longint high;
        low = edge_at(status_checks[k].clear_ns);
        high = edge_at(status_checks[k].read_ns);
        certain = 0;
        possible = 0;
        foreach (segments[s]) begin
          foreach (segments[s].overrun_edge[a][o]) begin
            longint at;
            at = segments[s].overrun_edge[a][o];
            if (at > low - 60 && at < high + 20) possible = 1;
            if (at > low + 60 && at < high - 80) certain = 1;
          end
        end
        if (certain && !status_checks[k].value[4 + a]) begin
          fail($sformatf("STATUS read at %0.3f ns: OVERRUN[%0d] clear after an out-of-window read", status_checks[k].read_ns, a));
        end
        if (!possible && status_checks[k].value[4 + a]) begin
          fail($sformatf("STATUS read at %0.3f ns: OVERRUN[%0d] set with no out-of-window read", status_checks[k].read_ns, a));
        end
      end
    end
  endfunction

  // Without a design the bench can still exercise the model: BASE pairs the streams and every
  // index loads at set 0.
  bit model_only;

  function automatic void invent_registers(segment seg);
    reference.prepare(seg);
    for (int a = 0; a < 4; a++) begin
      int pre_index;
      pre_index = logged_upto(0, a, edge_at(seg.start_ns)) - 60;
      seg.base_pre[a] = pre_index - epochs[seg.epoch].first_pre[a];
      seg.base_post[a] = 0;
      foreach (post_log[a][k]) begin
        if (post_log[a][k].source == pre_index) seg.base_post[a] = k - epochs[seg.epoch].first_post[a];
      end
      seg.load_set[a].delete();
      seg.load_count[a].delete();
      seg.load_optional[a].delete();
      seg.load_optional[a].push_back(0);
      seg.load_set[a].push_back(0);
      seg.load_count[a].push_back(reference.history_count(seg, 1, a, seg.arrival_edge[0] + 4, seg.base_post[a]));
    end
  endfunction

  // Residual latency: output m of antenna a is released by set 4m + 6 + a and leaves in the cycle
  // that starts RESIDUAL_EDGES core edges after that set's arrival edge, the first core edge after
  // the write of its last lane sample.
  localparam int RELEASE_SETS = 6;
  localparam int RESIDUAL_EDGES = 12;

  function automatic void check_latency(segment seg);
    int late;
    late = 0;
    for (int a = 0; a < 4; a++) begin
      foreach (seg.observed_edge[a][m]) begin
        int     j;
        longint due;
        j = RELEASE_SETS + 4 * m + a;
        if (late >= 4) return;
        if (j >= seg.set_limit) begin
          fail($sformatf("ant %0d output %0d at %0.3f ns after the last set of its alignment", a, m,
                         edge_time(seg.observed_edge[a][m])));
          late++;
          continue;
        end
        due = seg.arrival_edge[j] + RESIDUAL_EDGES;
        if (seg.observed_edge[a][m] != due) begin
          fail($sformatf("ant %0d output %0d at %0.3f ns, %0d core cycles after the arrival of set %0d instead of %0d",
                         a, m, edge_time(seg.observed_edge[a][m]), seg.observed_edge[a][m] - seg.arrival_edge[j], j,
                         RESIDUAL_EDGES));
          late++;
        end
      end
    end
  endfunction

  function automatic void final_checks();
    segment chain [$];
    if ($test$plusargs("list_writes")) begin
      foreach (config_writes[k]) $display("write at %0.1f ns: %s ant %0d value %0d", config_writes[k].time_ns,
                                           config_writes[k].kind.name(), config_writes[k].ant, config_writes[k].value);
      foreach (segments[s]) $display("alignment at %0.1f ns to %0.1f ns", segments[s].start_ns, segments[s].end_ns);
    end
    gather_residuals();
    foreach (segments[s]) begin
      segment seg;
      int     limit;
      seg = segments[s];
      for (int a = 0; a < 4; a++) begin
        logic [31:0] base;
        base = base_before(a, seg.start_ns);
        seg.base_pre[a] = int'(base[15:0]);
        seg.base_post[a] = int'(base[31:16]);
        if (base == 0) fail($sformatf("segment %0d ant %0d: no BASE read before alignment", s, a));
        check_pairing(seg, a, base, cfr_at(seg.start_ns));
      end
      limit = 0;
      while (1) begin
        bit ready;
        ready = 1;
        for (int a = 0; a < 4; a++) begin
          if (seg.first_sample[a] + limit >= lane_log[a].size()
              || lane_log[a][seg.first_sample[a] + limit].rise_ns + LANE_PERIOD > seg.end_ns) ready = 0;
        end
        if (!ready) break;
        limit++;
      end
      if (seg.set_limit < 0 || seg.set_limit > limit) seg.set_limit = limit;
      seg.minimum_outputs = 0;
      for (int m = 0; 4 * m + 11 < seg.set_limit; m++) begin
        if (lane_log[0][seg.first_sample[0] + 4 * m + 11].rise_ns < seg.end_ns - 200.0) seg.minimum_outputs = m + 1;
      end
      foreach (seg.w_re_in[a, k]) begin
        seg.w_re_in[a][k] = 0;
        seg.w_im_in[a][k] = 0;
      end
      attach_events(seg);
      attach_loads(seg);
      reference.prepare(seg);
      if (model_only) invent_registers(seg);
      else check_latency(seg);
    end

    // the segments of one core reset epoch share their coefficients
    foreach (segments[s]) begin
      chain.push_back(segments[s]);
      if (s + 1 == segments.size() || segments[s + 1].epoch != segments[s].epoch) begin
        reference.check_chain(chain);
        chain.delete();
      end
    end

    foreach (segments[s]) begin
      segment seg;
      seg = segments[s];
      for (int a = 0; a < 4; a++) begin
        foreach (seg.power[a][w]) begin
          int last;
          last = POWER_WINDOW * (w + 1) - 1;
          if (last < seg.observed[a].size()) begin
            windows[a].push_back('{edge_index: seg.observed_edge[a][last], value: seg.power[a][w], epoch: seg.epoch});
          end
        end
      end
    end
    check_power();
    check_reset_values();
    check_overrun();
  endfunction

  // CFR_DELAY as written at a time, resets included

  function automatic int cfr_at(real time_ns);
    int value;
    value = 0;
    foreach (cfr_history_ns[k]) if (cfr_history_ns[k] <= time_ns) value = cfr_history[k];
    return value;
  endfunction

  // ------------------------------------------------------------------------------------------
  // Tests

`define CNC_TB_BODY
`include "cnc_tb_tests.sv"
`undef CNC_TB_BODY

  // ------------------------------------------------------------------------------------------
  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("taps=%d", taps)) taps = 8;
    model_only = $test$plusargs("model_only");
    run_name = $sformatf("test=%s seed=%0d", test_name, seed);
    data_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    test_state = 64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) << 20);
    void'(next_data());
    void'(next_test());
    reference = new(taps);

    // reset state of the bench
    core_rst_n = 0;
    rx_rst_n = 0;
    hresetn = 0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = 0;
    hready_hold = 0;
    scan_en = 0;
    scan_in = 0;
    tx_pre_valid = 0;
    tx_pre_ant = 0;
    tx_pre_data = 0;
    tx_post_valid = 0;
    tx_post_ant = 0;
    tx_post_data = 0;
    core_edge = -1;
    tx_enable = 0;
    slots_sent = 0;
    idle_left = 0;
    idle_chance = 0;
    rotation = 0;
    pump_on = 0;
    pump_ant = 0;
    bus_owned = 0;
    read_phase = 0;
    check_bus_zero = 0;
    monitor_on = 0;
    collecting = 0;
    last_valid_edge = -100;
    lane_in_reset = 0;
    status_written = 0;
    status_clear_ns = 0.0;
    bench_errors = 0;
    order_errors = 0;
    error_count = 0;
    errors_printed = 0;
    open_segment = null;
    uplink_level = 600;
    leakage_on = 0;
    leakage_lag = 32;
    leakage_gain = '{'{4900, -2500}, '{1600, 2000}};
    for (int k = 0; k < 2048; k++) delay_line[k] = '{valid: 0, ant: 0, data: 0, index: -1};
    for (int a = 0; a < 4; a++) begin
      ant_sent[a] = 0;
      ant_lead[a] = 0;
      lane_stopped[a] = 0;
      frame_time[a] = 0.0;
      torn_time[a] = 0.0;
      torn_rising[a] = 0;
      frame_found[a] = -1;
      torn_found[a] = -1;
      lane_skew[a] = 0;
      full_scale[a] = 0;
      default_pre[a] = 2;
      default_post[a] = 2;
      default_step[a] = 6;
      default_freeze[a] = 0;
    end
    model_reset_registers();

    // clock phases from the seed
    core_start_ns = 0.5 + real'(test_range(0, 999)) / 1000.0 * period_ns;
    bus_start_ns = 0.5 + real'(test_range(0, 3999)) / 1000.0;
    for (int a = 0; a < 4; a++) lane_start_ns[a] = 0.5 + real'(test_range(0, 4068)) / 1000.0;
    core_first_edge_ns = core_start_ns;
    core_period_ns = period_ns;
    settings_ready = 1;
    #15.0;
    monitor_on = 1;

    run_test();
    collecting = 0;
    close_segment($realtime);
    poll_on = 0;
    final_checks();
    convergence_result();
    full_scale_power_result();
    if (bench_errors == 0 && error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", bench_errors + error_count,
               (bench_first != "") ? bench_first : first_error);
      $error("bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400000.0);
    $display("BENCH FAIL watchdog expired in %s", test_name);
    $error("watchdog expired");
    $finish;
  end

endmodule
