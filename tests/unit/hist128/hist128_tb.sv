// Unit testbench of the 128x64 history beside the 256x32 history, both driven with the same random stimulus
module hist128_tb;

  // run options
  int unsigned cycles = 2000000;
  int unsigned seed = 1;
  string       profile = "random";
  int unsigned offset = 40;

  // clock and inputs
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        stop = 1'b0;
  logic        write_valid = 1'b0;
  logic [31:0] write_data = '0;
  logic        read_valid = 1'b0;
  logic [8:0]  read_address = '0;
  logic [7:0]  retry_row = '0;

  always #1 clk = !clk;

  // The 256x32 history drives its retry from the read's address a cycle later, as the histories unit does.
  always_ff @(posedge clk) begin
    retry_row <= read_address[8:1];
  end

  // both histories
  logic [15:0] count_256x32;
  logic [15:0] count_128x64;
  logic        saturated_256x32;
  logic        saturated_128x64;
  logic [31:0] data_256x32;
  logic [31:0] data_128x64;

  cnc_history u_256x32 (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .stop            (stop),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .retry_row       (retry_row),
    .count           (count_256x32),
    .count_saturated (saturated_256x32),
    .read_data       (data_256x32)
  );

  cnc_history u_128x64 (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .stop            (stop),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .retry_row       (retry_row),
    .count           (count_128x64),
    .count_saturated (saturated_128x64),
    .read_data       (data_128x64)
  );

  // macro accesses
  // Each access is counted at its macro's own clock edge. The 128x64 macros run on gated clocks, so an edge
  // that finds ce low is counted too, as a fault of the gate.
  longint unsigned accesses_256x32 = 0;
  longint unsigned accesses_128x64 = 0;
  longint unsigned idle_edges_128x64 = 0;

  always @(posedge u_256x32.u_bank0.u_ram.clk) begin
    if (u_256x32.u_bank0.u_ram.ce_in) accesses_256x32++;
  end

  always @(posedge u_256x32.u_bank1.u_ram.clk) begin
    if (u_256x32.u_bank1.u_ram.ce_in) accesses_256x32++;
  end

  always @(posedge u_128x64.u_bank0.u_ram.clk) begin
    if (u_128x64.u_bank0.u_ram.ce_in) accesses_128x64++;
    else idle_edges_128x64++;
  end

  always @(posedge u_128x64.u_bank1.u_ram.clk) begin
    if (u_128x64.u_bank1.u_ram.ce_in) accesses_128x64++;
    else idle_edges_128x64++;
  end

  // random numbers
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return next_random() % limit;
  endfunction

  // reference history
  // The count, the saturation flag and every sample written are kept by history index, so each compared read
  // can also be checked against the sample that it asks for.
  logic        model_enabled = 1'b0;
  logic [15:0] model_count = '0;
  logic        model_saturated = 1'b0;
  int unsigned model_written = 0;
  logic [31:0] model_samples [65536];

  // reads in flight, by issue cycle modulo 8
  typedef struct {
    bit          compared;
    bit          reset_seen;
    logic [15:0] sample;
    logic [31:0] expected;
    int unsigned distance;
    int unsigned source;
    bit          retried_256x32;
    bit          same_word;
    bit          sequential;
  } read_record_t;

  read_record_t records [8];

  // statistics
  longint unsigned cycle = 0;
  longint unsigned reads = 0;
  longint unsigned compared = 0;
  longint unsigned sequential_compared = 0;
  longint unsigned start_reads = 0;
  longint unsigned reset_reads = 0;
  longint unsigned pair_reads = 0;
  longint unsigned held_reads = 0;
  longint unsigned macro_reads = 0;
  longint unsigned retried_reads = 0;
  longint unsigned retried_256x32 = 0;
  longint unsigned same_word_reads = 0;
  longint unsigned accepted = 0;
  longint unsigned starts = 0;
  longint unsigned stops = 0;
  longint unsigned resets = 0;
  int unsigned     longest_history = 0;
  int unsigned     distance_histogram [6];
  int unsigned     data_mismatches = 0;
  int unsigned     model_mismatches = 0;
  int unsigned     count_mismatches = 0;

  // stimulus state
  int unsigned reset_left = 10;
  int unsigned start_wait = 3;
  int unsigned mode = 1;
  int unsigned mode_left = 0;
  int unsigned write_phase = 0;
  int unsigned read_phase = 0;
  int unsigned since_read = 100;
  int unsigned read_gap = 4;
  int unsigned sequential_left = 0;
  logic [15:0] last_sample = '0;
  bit          last_sequential = 1'b0;

  localparam int unsigned RATE = 24576;   // samples per cycle of one antenna, in units of 1e-5
  localparam int unsigned UNIT = 100000;

  function automatic bit quiet(longint unsigned n);
    return n >= 100000 && n < 500000;
  endfunction

  // distance of a jump read
  function automatic int jump_distance();
    int unsigned pick = below(100);
    if (pick < 12) return 1;
    if (pick < 18) return 2;
    if (pick < 22) return 3;
    if (pick < 25) return 0;
    if (pick < 28) return -1 - int'(below(3));
    if (pick < 55) return 4 + int'(below(37));
    if (pick < 80) return 41 + int'(below(460));
    if (pick < 90) return 501 + int'(below(15));
    if (pick < 95) return 2 + int'(below(1100));
    return int'(below(65536));
  endfunction

  function automatic int unsigned histogram_bin(int unsigned distance);
    if (distance == 1) return 0;
    if (distance <= 3) return 1;
    if (distance <= 40) return 2;
    if (distance <= 500) return 3;
    if (distance <= 509) return 4;
    return 5;
  endfunction

  // one cycle
  // The block runs at each rising edge, sees the cycle that ends there and drives the next one.
  always @(posedge clk) begin
    int unsigned slot;
    int unsigned due;
    logic [15:0] count_next;
    logic        next_reset;
    logic        next_start;
    logic        next_stop;
    logic        next_write;
    logic        next_read;
    logic [15:0] sample;
    int unsigned pick;

    // counts
    if (count_256x32 !== count_128x64 || saturated_256x32 !== saturated_128x64 || count_128x64 !== model_count ||
        saturated_128x64 !== model_saturated) begin
      if (count_mismatches < 10) begin
        $display("cycle %0d: count %0d/%0d saturated %0d/%0d (256x32/128x64), model %0d/%0d", cycle,
                 count_256x32, count_128x64, saturated_256x32, saturated_128x64, model_count, model_saturated);
      end
      count_mismatches++;
    end

    // read issued in this cycle
    slot = int'(cycle % 8);
    records[slot].compared = 1'b0;
    if (read_valid) begin
      logic [15:0] distance;
      reads++;
      distance = count_128x64 - last_sample;
      records[slot].sample     = last_sample;
      records[slot].expected   = model_samples[last_sample];
      records[slot].distance   = int'(distance);
      records[slot].reset_seen = !rst_n;
      if (start || stop) begin
        start_reads++;
      end else if (distance >= 1 && distance <= 510 && int'(distance) <= ((model_written < 1023) ? model_written : 1023)) begin
        records[slot].compared       = 1'b1;
        records[slot].source         = u_128x64.pair_read ? 0 : !u_128x64.fetch ? 1 : u_128x64.conflict ? 3 : 2;
        records[slot].retried_256x32 = u_256x32.conflict;
        records[slot].same_word      = u_128x64.word_write && last_sample[8:1] == count_128x64[8:1];
        records[slot].sequential     = last_sequential;
      end
    end

    for (int k = 0; k < 8; k++) begin
      if (!rst_n) records[k].reset_seen = 1'b1;
    end

    // read due in this cycle
    due = int'((cycle + 4) % 8);
    if (cycle >= 4 && records[due].compared && records[due].reset_seen) begin
      reset_reads++;
    end
    if (cycle >= 4 && records[due].compared && !records[due].reset_seen) begin
      compared++;
      case (records[due].source)
        0: pair_reads++;
        1: held_reads++;
        2: macro_reads++;
        default: retried_reads++;
      endcase
      retried_256x32      += records[due].retried_256x32;
      same_word_reads     += records[due].same_word;
      sequential_compared += records[due].sequential;
      distance_histogram[histogram_bin(records[due].distance)]++;
      if (data_256x32 !== data_128x64) begin
        if (data_mismatches < 10) begin
          $display("cycle %0d: read of sample %0d (d = %0d): 256x32 %08h, 128x64 %08h, written %08h", cycle,
                   records[due].sample, records[due].distance, data_256x32, data_128x64, records[due].expected);
        end
        data_mismatches++;
      end
      if (data_256x32 !== records[due].expected || data_128x64 !== records[due].expected) begin
        model_mismatches++;
      end
    end

    // reference history
    if (!rst_n) begin
      model_enabled   = 1'b0;
      model_count     = '0;
      model_saturated = 1'b0;
      model_written   = 0;
    end else begin
      if (write_valid && model_enabled) begin
        accepted++;
        model_samples[model_count] = write_data;
      end
      if (start || stop) begin
        model_enabled   = start;
        model_count     = '0;
        model_saturated = 1'b0;
        model_written   = 0;
      end else begin
        if (|model_count[15:10]) model_saturated = 1'b1;
        if (write_valid && model_enabled) begin
          model_count++;
          model_written++;
          if (model_written > longest_history) longest_history = model_written;
        end
      end
    end
    count_next = model_count;

    // next cycle's control
    next_reset = 1'b0;
    next_start = 1'b0;
    next_stop  = 1'b0;
    if (reset_left > 0) begin
      next_reset = 1'b1;
      reset_left--;
    end else if (start_wait > 0) begin
      start_wait--;
      next_start = (start_wait == 0);
    end else if (profile == "random" && !quiet(cycle)) begin
      pick = below(1000000);
      if (pick < 160) begin
        next_start = 1'b1;
      end else if (pick < 230) begin
        next_stop  = 1'b1;
        start_wait = 1 + below(300);
      end else if (pick < 270) begin
        next_reset = 1'b1;
        reset_left = below(60);
        start_wait = 1 + below(100);
      end
    end
    if (next_reset) begin
      if (rst_n) resets++;
    end
    starts += next_start;
    stops  += next_stop;

    // next cycle's write
    if (mode_left == 0) begin
      pick      = below(100);
      mode      = (pick < 8) ? 0 : (pick < 38) ? 1 : (pick < 53) ? 2 : (pick < 73) ? 3 : (pick < 88) ? 4 : 5;
      mode_left = 10 + below(600);
    end
    mode_left--;
    if (profile == "steady") begin
      mode = 1;
    end
    write_phase += RATE;
    case (mode)
      0: next_write = 1'b0;
      1: next_write = (write_phase >= UNIT);
      2: next_write = 1'b1;
      3: next_write = below(2) == 0;
      4: next_write = below(8) == 0;
      default: next_write = cycle[0];
    endcase
    if (write_phase >= UNIT) write_phase -= UNIT;

    // next cycle's read
    // Steady reads step one sample a read from offset behind the newest sample, at a set rate just below the
    // write rate, so that their phase against the writes drifts as the lanes' does. Random reads come four or
    // more cycles apart, in sequential runs after a jump.
    since_read++;
    next_read = 1'b0;
    sample    = last_sample;
    if (profile == "steady") begin
      read_phase += RATE - 1;
      if (read_phase >= UNIT && since_read >= 4) begin
        read_phase -= UNIT;
        next_read = !next_reset;
        if (sequential_left == 0 || count_next < 16'(offset)) begin
          sample          = count_next - 16'(offset);
          sequential_left = 1000000;
          last_sequential = 1'b0;
        end else begin
          sample          = last_sample + 16'd1;
          last_sequential = 1'b1;
        end
      end
    end else if (since_read >= read_gap && !next_reset) begin
      pick      = below(100);
      next_read = 1'b1;
      read_gap  = (pick < 50) ? 4 : (pick < 75) ? 5 : 6 + below(15);
      if (sequential_left > 0) begin
        sequential_left--;
        sample          = last_sample + 16'd1;
        last_sequential = 1'b1;
      end else begin
        sample          = count_next - 16'(jump_distance());
        sequential_left = below(40);
        last_sequential = 1'b0;
      end
    end
    if (next_read) begin
      since_read  = 0;
      last_sample = sample;
    end

    rst_n        <= !next_reset;
    start        <= next_start;
    stop         <= next_stop;
    write_valid  <= next_write;
    write_data   <= next_random();
    read_valid   <= next_read;
    read_address <= sample[8:0];

    cycle++;
    if (cycle == longint'(cycles)) begin
      finish_run();
    end
  end

  // summary
  task automatic finish_run();
    bit failed;
    failed = (data_mismatches != 0) || (model_mismatches != 0) || (count_mismatches != 0) || (idle_edges_128x64 != 0);
    $display("hist128 %s seed %0d: %0d cycles, %0d starts, %0d stops, %0d resets, longest history %0d samples",
             profile, seed, cycle, starts, stops, resets, longest_history);
    $display("  reads %0d, compared %0d (%0d sequential), not compared: issued at a start or stop %0d, cut by a reset %0d",
             reads, compared, sequential_compared, start_reads, reset_reads);
    $display("  128x64 sources: pairing register %0d, held word %0d, macro %0d, macro retried %0d", pair_reads,
             held_reads, macro_reads, retried_reads);
    $display("  256x32 retried %0d, reads in the cycle of a write to their word %0d", retried_256x32, same_word_reads);
    $display("  distance 1: %0d, 2-3: %0d, 4-40: %0d, 41-500: %0d, 501-509: %0d, 510: %0d", distance_histogram[0],
             distance_histogram[1], distance_histogram[2], distance_histogram[3], distance_histogram[4],
             distance_histogram[5]);
    $display("  samples written %0d, macro accesses 256x32 %0d (%0.3f a sample), 128x64 %0d (%0.3f a sample)",
             accepted, accesses_256x32, real'(accesses_256x32) / real'(accepted), accesses_128x64,
             real'(accesses_128x64) / real'(accepted));
    $display("  mismatches: data %0d, against the written samples %0d, counts %0d, gated edges with ce low %0d",
             data_mismatches, model_mismatches, count_mismatches, idle_edges_128x64);
    if (profile == "random") begin
      if (pair_reads == 0 || held_reads == 0 || macro_reads == 0 || retried_reads == 0 || retried_256x32 == 0 ||
          same_word_reads == 0 || sequential_compared == 0 || start_reads == 0 || resets == 0 || stops == 0 ||
          longest_history < 65536 + 1024 || distance_histogram[5] == 0) begin
        $display("  a case of the plan was not reached");
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("HIST128 FAIL");
    end else begin
      $display("HIST128 PASS");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("profile=%s", profile));
    void'($value$plusargs("offset=%d", offset));
    random_state = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
    if ($bits(u_256x32.u_bank0.u_ram.rd_out) != 32 || $bits(u_128x64.u_bank0.u_ram.rd_out) != 64) begin
      $display("HIST128 FAIL: the histories are not bound to their own sources");
      $finish;
    end
  end

endmodule

// Each history comes from its own library, because both keep the module names of the release.
config hist128_config;
  design work.hist128_tb;
  default liblist work shared;
  instance hist128_tb.u_256x32 liblist ram256x32 shared;
  instance hist128_tb.u_128x64 liblist ram128x64 shared;
endconfig
