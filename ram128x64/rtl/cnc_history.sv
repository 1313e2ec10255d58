// Replaces rtl/cnc_history.sv in the 128x64 derivative: two samples a word, read from three sources
//
// Sample C lies in half C[0] of row C[8:2] of bank C[1]. An even sample waits in the pairing register and is
// written together with the odd sample after it, so a history writes one word every second sample and
// consecutive words alternate banks. A read is served by the pairing register while its sample waits there, by
// the held word (the last word read from a macro) when it asks for that word, and by a macro otherwise. Every
// source gives its data four cycles after the request, as in the 256x32 history.
module cnc_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,           // the next cycle's sample is sample 0
  input  logic        stop,            // no writes from the next cycle until a start
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        read_valid,
  input  logic [8:0]  read_address,
  input  logic [7:0]  retry_row,       // address bits [8:1] of the same read, one cycle after read_valid
  output logic [15:0] count,
  output logic        count_saturated, // count has reached 1024 since the start
  output logic [31:0] read_data
);

  logic        enabled_q;
  logic [15:0] count_q;
  logic        saturated_q;
  logic        write_accept;
  logic        word_write;

  logic [31:0] pair_q;
  logic [31:0] write_data_q;

  logic        pair_read;
  logic        held_overwrite;
  logic        held_hit;
  logic        fetch;
  logic        conflict;
  logic        held_valid_q;
  logic [7:0]  held_word_q;

  logic [1:0]  write_bank;
  logic [1:0]  retry_bank;
  logic [1:0]  read_bank;
  logic [1:0]  bank_request;

  logic [1:0]        ce_q;
  logic [1:0]        we_q;
  logic [1:0][6:0]   address_q;
  logic [1:0][63:0]  read_word;
  logic [1:0][63:0]  pin_q;

  logic [3:0]  request_q;
  logic        request_fetch_q;
  logic        retried_q;
  logic        request_bank_q;
  logic        request_half_q;
  logic        retry;
  logic        capture;
  logic [63:0] bank_word;
  logic [63:0] held_q;
  logic [5:0]  select_q;

  // write count
  // A start clears the count at the end of its cycle, and that cycle's write still belongs to the old history.
  assign write_accept = write_valid & enabled_q;
  assign word_write   = write_accept & count_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled_q   <= 1'b0;
      count_q     <= '0;
      saturated_q <= 1'b0;
    end else if (start || stop) begin
      enabled_q   <= start;
      count_q     <= '0;
      saturated_q <= 1'b0;
    end else begin
      if (write_accept) begin
        count_q <= count_q + 16'd1;
      end
      if (|count_q[15:10]) begin
        saturated_q <= 1'b1;
      end
    end
  end

  assign count           = count_q;
  assign count_saturated = saturated_q;

  // pairing register and odd sample
  // The word leaves for the macro in the cycle after the odd sample. The pairing register can take the next even
  // sample only at the end of that cycle, so it feeds the macro's low half directly.
  always_ff @(posedge clk) begin
    if (write_accept && !count_q[0]) begin
      pair_q <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (word_write) begin
      write_data_q <= write_data;
    end
  end

  // read source
  // A count that is odd means that sample count - 1 waits in the pairing register. The held word is not used in
  // the cycle in which its word is written, because a macro read then retries and returns the new word.
  assign pair_read      = read_valid & count_q[0] & (read_address == {count_q[8:1], 1'b0});
  assign held_overwrite = word_write & (count_q[8:1] == held_word_q);
  assign held_hit       = held_valid_q & !held_overwrite & (read_address[8:1] == held_word_q);
  assign fetch          = read_valid & !pair_read & !held_hit;
  assign conflict       = fetch & word_write & (count_q[1] == read_address[1]);

  // held word address
  // A pairing-register read parks its sample in the held word's low half, so it also clears the flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else if (start || stop) begin
      held_valid_q <= 1'b0;
    end else if (fetch) begin
      held_valid_q <= 1'b1;
    end else if (held_overwrite || pair_read) begin
      held_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      held_word_q <= read_address[8:1];
    end
  end

  // bank requests, writes first
  // A retry never meets a write: the word written in the cycle before it leaves the count even.
  assign retry = request_q[0] & retried_q;

  for (genvar k = 0; k < 2; k++) begin : g_request
    assign write_bank[k]   = word_write & (count_q[1] == k[0]);
    assign retry_bank[k]   = retry & (request_bank_q == k[0]);
    assign read_bank[k]    = fetch & (read_address[1] == k[0]) & !write_bank[k];
    assign bank_request[k] = write_bank[k] | retry_bank[k] | read_bank[k];
  end

  // macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      ce_q <= bank_request;
      we_q <= write_bank;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_address
    always_ff @(posedge clk) begin
      if (write_bank[k]) begin
        address_q[k] <= count_q[8:2];
      end else if (retry_bank[k]) begin
        address_q[k] <= retry_row[7:1];
      end else if (read_bank[k]) begin
        address_q[k] <= read_address[8:2];
      end
    end
  end

  cnc_sram u_bank0 (
    .clk   (clk),
    .ce    (ce_q[0]),
    .we    (we_q[0]),
    .addr  (address_q[0]),
    .wdata ({write_data_q, pair_q}),
    .rdata (read_word[0])
  );

  cnc_sram u_bank1 (
    .clk   (clk),
    .ce    (ce_q[1]),
    .we    (we_q[1]),
    .addr  (address_q[1]),
    .wdata ({write_data_q, pair_q}),
    .rdata (read_word[1])
  );

  // macro output registers
  always_ff @(posedge clk) begin
    pin_q <= read_word;
  end

  // read tracking
  // Bit k of request_q is high k + 1 cycles after a request. The request's own registers hold until the next
  // request, at least four cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
    end else begin
      request_q <= {request_q[2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      request_fetch_q <= fetch;
      retried_q       <= conflict;
      request_bank_q  <= read_address[1];
      request_half_q  <= read_address[0];
    end
  end

  // held word
  // A fetched word reaches the pin registers three cycles after its request, or four when retried.
  assign capture   = request_fetch_q & (retried_q ? request_q[3] : request_q[2]);
  assign bank_word = request_bank_q ? pin_q[1] : pin_q[0];

  always_ff @(posedge clk) begin
    if (pair_read) begin
      held_q[31:0] <= pair_q;
    end else if (capture) begin
      held_q[31:0] <= bank_word[31:0];
    end
    if (capture) begin
      held_q[63:32] <= bank_word[63:32];
    end
  end

  // fixed-latency result
  // A retried read is taken straight from its pin registers, every other read from the held word. The select is
  // registered one-hot in the cycle before it is taken, because the noise subtraction follows it.
  always_ff @(posedge clk) begin
    select_q <= {retried_q & request_bank_q & request_half_q, retried_q & request_bank_q & !request_half_q,
                 retried_q & !request_bank_q & request_half_q, retried_q & !request_bank_q & !request_half_q,
                 !retried_q & request_half_q, !retried_q & !request_half_q};
  end

  assign read_data = ({32{select_q[0]}} & held_q[31:0])    | ({32{select_q[1]}} & held_q[63:32])
                   | ({32{select_q[2]}} & pin_q[0][31:0])  | ({32{select_q[3]}} & pin_q[0][63:32])
                   | ({32{select_q[4]}} & pin_q[1][31:0])  | ({32{select_q[5]}} & pin_q[1][63:32]);

  retry_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(retry && word_write));

  read_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_valid |-> !(|request_q[2:0]));

  start_stop : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(start && stop));

endmodule
