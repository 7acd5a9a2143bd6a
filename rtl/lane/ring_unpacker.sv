// Ring unpacker: read responses back into the resampler taps and the capture replay.
// Window words queue per carrier, and the taps of each output are shifted in by the advance of the
// resampler position. A window read is kept only while queued and outstanding words leave room, so the
// queue cannot overflow at any bank latency, and the data of other reads is dropped by its tag. At each
// reload the queue is flushed and the fetch moves ahead of the new position. The replay sample is read one
// stage ahead, with the carrier of the input sample, and registered for the correlator.
module ring_unpacker #(
  parameter int WINDOW_LEAD = 16
) (
  input  logic                 clk_core,
  input  logic                 clk_half,
  input  logic                 core_reset_n,
  input  logic                 half_reset_n,
  input  logic                 scan_en,

  input  logic                 ring_rd_valid,
  input  logic                 ring_rd_carrier,
  input  logic [1:0]           ring_rd_tag,
  input  logic                 ring_rsp_valid,
  input  logic                 ring_rsp_carrier,
  input  logic                 ring_rsp_cap,
  input  logic [63:0]          ring_rsp_win_data,
  input  logic [63:0]          ring_rsp_cap_data,

  input  logic                 fetch_advance,
  input  logic                 fetch_carrier,
  output logic [1:0][7:0]      fetch_word,
  output logic [1:0][1:0]      fetch_tag,

  input  logic                 position_valid,
  input  logic                 position_carrier,
  input  logic                 position_reload,
  input  logic [8:0]           position,
  input  logic                 tap_carrier,
  output logic [3:0][31:0]     window_taps,

  input  logic                 replay_select_carrier,
  input  logic                 replay_select_half,
  input  logic                 replay_carrier,
  input  logic                 replay_pop,
  input  logic                 replay_flush,
  output logic [31:0]          replay_sample
);

  localparam int QUEUE_DEPTH = 6;
  localparam logic [8:0] LEAD = 9'(WINDOW_LEAD);

  // Read tags in request order, {kept, generation}, clk_half
  logic [1:0]  tag_fifo [2][4];
  logic [1:0]  tag_write [2];
  logic [1:0]  tag_read [2];
  logic        response_toggle;
  logic        response_carrier;
  logic        response_cap;
  logic [1:0]  response_tag;
  logic [63:0] response_window;
  logic [63:0] response_capture;

  // Queues and taps, clk_core
  logic        response_seen;
  logic        response_new;
  logic [1:0]  fetch_generation;
  logic [1:0]  fetch_keep;
  logic [63:0] window_words [2][QUEUE_DEPTH];
  logic [2:0]  window_write [2];
  logic [2:0]  window_read [2];
  logic [2:0]  window_count [2];
  logic [2:0]  window_in_flight [2];
  logic        window_half [2];
  logic [31:0] taps [2][4];
  logic [8:0]  tap_position [2];
  logic [63:0] replay_words [2][QUEUE_DEPTH];
  logic [2:0]  replay_write [2];
  logic [2:0]  replay_read [2];

  // Tap update of the current output
  logic        carrier;
  logic [8:0]  advance;
  logic [3:0]  available;
  logic [1:0]  wanted;
  logic [1:0]  shift;
  logic [63:0] head_word;
  logic [31:0] next_low;
  logic [31:0] first_sample;
  logic [31:0] second_sample;
  logic [1:0]  consumed;
  logic        word_popped;
  logic [7:0]  reload_word;
  logic        window_push;
  logic        window_flush;
  logic        replay_push;

  function automatic logic [2:0] next_entry(input logic [2:0] entry);
    return (entry == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : entry + 3'd1;
  endfunction

  // Responses, clk_half
  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      for (int c = 0; c < 2; c++) begin
        tag_write[c] <= '0;
        tag_read[c] <= '0;
      end
      response_toggle <= 1'b0;
      response_carrier <= 1'b0;
      response_cap <= 1'b0;
      response_tag <= '0;
    end else begin
      if (ring_rd_valid) begin
        tag_write[ring_rd_carrier] <= tag_write[ring_rd_carrier] + 2'd1;
      end
      if (ring_rsp_valid) begin
        tag_read[ring_rsp_carrier] <= tag_read[ring_rsp_carrier] + 2'd1;
        response_toggle <= !response_toggle;
        response_carrier <= ring_rsp_carrier;
        response_cap <= ring_rsp_cap;
        response_tag <= tag_fifo[ring_rsp_carrier][tag_read[ring_rsp_carrier]];
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (ring_rd_valid) begin
      tag_fifo[ring_rd_carrier][tag_write[ring_rd_carrier]] <= ring_rd_tag;
    end
    if (ring_rsp_valid) begin
      response_window <= ring_rsp_win_data;
      response_capture <= ring_rsp_cap_data;
    end
  end

  // Window fetch
  for (genvar c = 0; c < 2; c++) begin : fetch_tags
    assign fetch_keep[c] = ({1'b0, window_count[c]} + {1'b0, window_in_flight[c]}) < 4'(QUEUE_DEPTH);
    assign fetch_tag[c] = {fetch_keep[c], fetch_generation[c]};
  end

  // Tap shift
  always_comb begin
    carrier = position_carrier;
    advance = position + 9'd2 - tap_position[carrier];
    available = {window_count[carrier], 1'b0} - {3'b000, window_half[carrier]};
    if (advance[8] || advance == '0) begin
      wanted = 2'd0;
    end else if (advance == 9'd1) begin
      wanted = 2'd1;
    end else begin
      wanted = 2'd2;
    end
    shift = (available < {2'b00, wanted}) ? available[1:0] : wanted;
    head_word = window_words[carrier][window_read[carrier]];
    next_low = window_words[carrier][next_entry(window_read[carrier])][31:0];
    first_sample = window_half[carrier] ? head_word[63:32] : head_word[31:0];
    second_sample = window_half[carrier] ? next_low : head_word[63:32];
    consumed = {1'b0, window_half[carrier]} + shift;
    word_popped = consumed[1];
    reload_word = 8'((position + LEAD) >> 1);
  end

  assign response_new = response_toggle != response_seen;
  assign window_flush = position_valid && position_reload;
  assign window_push = response_new && response_tag[1] && (response_tag[0] == fetch_generation[response_carrier])
                       && !(window_flush && (carrier == response_carrier));
  assign replay_push = response_new && response_cap
                       && !(replay_flush && (replay_carrier == response_carrier));

  // Queue pointers, fetch pointer and tap positions
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      response_seen <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        fetch_word[c] <= '0;
        fetch_generation[c] <= 1'b0;
        window_write[c] <= '0;
        window_read[c] <= '0;
        window_count[c] <= '0;
        window_in_flight[c] <= '0;
        window_half[c] <= 1'b0;
        tap_position[c] <= '0;
        replay_write[c] <= '0;
        replay_read[c] <= '0;
      end
    end else begin
      response_seen <= response_toggle;

      if (fetch_advance && fetch_keep[fetch_carrier]) begin
        fetch_word[fetch_carrier] <= fetch_word[fetch_carrier] + 8'd1;
      end
      if (window_push) begin
        window_write[response_carrier] <= next_entry(window_write[response_carrier]);
      end
      for (int c = 0; c < 2; c++) begin
        window_count[c] <= window_count[c]
                           + {2'b00, window_push && response_carrier == 1'(c)}
                           - {2'b00, position_valid && carrier == 1'(c) && word_popped};
        window_in_flight[c] <= window_in_flight[c]
                               + {2'b00, fetch_advance && fetch_carrier == 1'(c) && fetch_keep[c]}
                               - {2'b00, window_push && response_carrier == 1'(c)};
      end

      if (window_flush) begin
        fetch_word[carrier] <= reload_word;
        fetch_generation[carrier] <= !fetch_generation[carrier];
        window_read[carrier] <= window_write[carrier];
        window_count[carrier] <= '0;
        window_in_flight[carrier] <= '0;
        window_half[carrier] <= 1'b0;
        tap_position[carrier] <= {reload_word, 1'b0} - 9'd1;
      end else if (position_valid) begin
        window_read[carrier] <= word_popped ? next_entry(window_read[carrier]) : window_read[carrier];
        window_half[carrier] <= consumed[0];
        tap_position[carrier] <= tap_position[carrier] + {7'd0, shift};
      end

      if (replay_push) begin
        replay_write[response_carrier] <= next_entry(replay_write[response_carrier]);
      end
      if (replay_flush) begin
        replay_read[replay_carrier] <= replay_write[replay_carrier];
      end else if (replay_pop) begin
        replay_read[replay_carrier] <= next_entry(replay_read[replay_carrier]);
      end
    end
  end

  // Queue storage and taps, each register group behind its own clock gate
  for (genvar c = 0; c < 2; c++) begin : carrier_storage
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : entries
      logic        window_clock;
      logic        replay_clock;
      logic [63:0] window_entry;
      logic [63:0] replay_entry;

      clock_gate window_gate (
        .clk         (clk_core),
        .enable      (window_push && (response_carrier == 1'(c)) && (window_write[c] == 3'(e))),
        .test_enable (scan_en),
        .gated_clk   (window_clock)
      );

      clock_gate replay_gate (
        .clk         (clk_core),
        .enable      (replay_push && (response_carrier == 1'(c)) && (replay_write[c] == 3'(e))),
        .test_enable (scan_en),
        .gated_clk   (replay_clock)
      );

      always_ff @(posedge window_clock) begin
        window_entry <= response_window;
      end

      always_ff @(posedge replay_clock) begin
        replay_entry <= response_capture;
      end

      assign window_words[c][e] = window_entry;
      assign replay_words[c][e] = replay_entry;
    end

    logic        tap_clock;
    logic [31:0] tap_registers [4];

    clock_gate tap_gate (
      .clk         (clk_core),
      .enable      (position_valid && !position_reload && (carrier == 1'(c)) && (shift != 2'd0)),
      .test_enable (scan_en),
      .gated_clk   (tap_clock)
    );

    always_ff @(posedge tap_clock) begin
      tap_registers[0] <= (shift == 2'd1) ? tap_registers[1] : tap_registers[2];
      tap_registers[1] <= (shift == 2'd1) ? tap_registers[2] : tap_registers[3];
      tap_registers[2] <= (shift == 2'd1) ? tap_registers[3] : first_sample;
      tap_registers[3] <= (shift == 2'd1) ? first_sample : second_sample;
    end

    for (genvar t = 0; t < 4; t++) begin : tap_outputs
      assign taps[c][t] = tap_registers[t];
    end
  end

  assign window_taps = {taps[tap_carrier][3], taps[tap_carrier][2], taps[tap_carrier][1], taps[tap_carrier][0]};

  // Replay sample, selected a stage early with the carrier of the input sample. The read pointer of that
  // carrier last moved with its previous sample, which is at least one stage further on.
  always_ff @(posedge clk_core) begin
    if (replay_select_half) begin
      replay_sample <= replay_words[replay_select_carrier][replay_read[replay_select_carrier]][63:32];
    end else begin
      replay_sample <= replay_words[replay_select_carrier][replay_read[replay_select_carrier]][31:0];
    end
  end

endmodule
