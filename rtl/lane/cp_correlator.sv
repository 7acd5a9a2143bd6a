// Cyclic prefix correlator: one complex product and energy term per tail sample, and the lag sums.
// The energy term is formed as |t - s|^2 + 2 z_re, which equals |t|^2 + |s|^2 and needs two squarers.
// The product of a tail sample with its capture sample is the same for every lag, so each carrier keeps
// running sums R of P_re, P_im and E over its tail, and lag k is R(k + 287) - R(k - 1). The start values
// R(k - 1) of lags 0 to L-1 are taken at i = 0 to L-1 and needed again in the same order at i = 287 to
// 286 + L, so they wait in a shift chain per carrier that is clocked only in those cycles.
// Each sum is added as a low half of 16 bits and, one stage later, a high half with the carry.
module cp_correlator #(
  parameter int SEARCH_LAGS = aligner_pkg::SEARCH_LAGS
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               control_valid,
  input  logic               control_carrier,
  input  logic               tail_sample,
  input  logic [8:0]         tail_index,
  input  logic [31:0]        tail_data,
  input  logic [31:0]        capture_data,

  output logic               completion_valid,
  output logic               completion_carrier,
  output logic [4:0]         completion_lag,
  output logic signed [40:0] completion_real,
  output logic signed [40:0] completion_imaginary,
  output logic [40:0]        completion_energy
);

  localparam int WINDOW = aligner_pkg::NORMAL_PREFIX;
  localparam int START_WIDTH = 32 + $clog2(SEARCH_LAGS);
  localparam int START_HIGH_WIDTH = START_WIDTH - 16;

  // Pair register
  logic               pair_valid;
  logic               pair_carrier;
  logic [8:0]         pair_index;
  logic [15:0]        tail_i;
  logic [15:0]        tail_q;
  logic [15:0]        capture_i;
  logic [15:0]        capture_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic [15:0]        reverse_i;
  logic [15:0]        reverse_q;
  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;

  // Products in carry-save form
  logic               partial_valid;
  logic               partial_carrier;
  logic [8:0]         partial_index;
  logic [32:0]        real_sum;
  logic [32:0]        real_carry;
  logic [32:0]        imaginary_sum;
  logic [32:0]        imaginary_carry;
  logic [32:0]        distance_sum;
  logic [32:0]        distance_carry;

  // Pair terms: z_re, z_im and |t - s|^2
  logic               term_valid;
  logic               term_carrier;
  logic [8:0]         term_index;
  logic [32:0]        term_real;
  logic [32:0]        term_imaginary;
  logic [32:0]        term_distance;

  // Low halves of the running sums
  logic               first_pair;
  logic               lag_starting;
  logic               lag_ending;
  logic [2:0][15:0]   low_addend;
  logic [2:0][15:0]   low_extra;

  // High halves
  logic               high_valid;
  logic               high_carrier;
  logic               high_first;
  logic               high_chain;
  logic [17:0]        high_term_real;
  logic [16:0]        high_term_imaginary;
  logic [16:0]        high_term_distance;
  logic [2:0][24:0]   high_addend;
  logic [2:0][24:0]   high_extra;

  // Lag sums R(k + 287) - R(k - 1)
  logic               end_valid;
  logic               end_carrier;
  logic [4:0]         end_lag;
  logic               difference_valid;
  logic               difference_carrier;
  logic [4:0]         difference_lag;
  logic [2:0][40:0]   lag_sum;

  // Pipeline control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
      pair_carrier <= 1'b0;
      pair_index <= '0;
      partial_valid <= 1'b0;
      partial_carrier <= 1'b0;
      partial_index <= '0;
      term_valid <= 1'b0;
      term_carrier <= 1'b0;
      term_index <= '0;
      high_valid <= 1'b0;
      high_carrier <= 1'b0;
      high_first <= 1'b0;
      high_chain <= 1'b0;
    end else begin
      pair_valid <= control_valid && tail_sample;
      pair_carrier <= control_carrier;
      pair_index <= tail_index;
      partial_valid <= pair_valid;
      partial_carrier <= pair_carrier;
      partial_index <= pair_index;
      term_valid <= partial_valid;
      term_carrier <= partial_carrier;
      term_index <= partial_index;
      high_valid <= term_valid;
      high_carrier <= term_carrier;
      high_first <= first_pair;
      high_chain <= lag_starting || lag_ending;
    end
  end

  // Pair register with |t - s| per component
  always_comb begin
    difference_i = 17'(signed'(tail_data[31:16])) - 17'(signed'(capture_data[31:16]));
    difference_q = 17'(signed'(tail_data[15:0])) - 17'(signed'(capture_data[15:0]));
    reverse_i = capture_data[31:16] - tail_data[31:16];
    reverse_q = capture_data[15:0] - tail_data[15:0];
  end

  always_ff @(posedge clk) begin
    tail_i <= tail_data[31:16];
    tail_q <= tail_data[15:0];
    capture_i <= capture_data[31:16];
    capture_q <= capture_data[15:0];
    magnitude_i <= difference_i[16] ? reverse_i : difference_i[15:0];
    magnitude_q <= difference_q[16] ? reverse_q : difference_q[15:0];
  end

  // z_re = t.I s.I + t.Q s.Q
  split_multiplier #(
    .TERMS   (2),
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (33)
  ) multiply_real (
    .clk    (clk),
    .a      ({tail_q, tail_i}),
    .b      ({capture_q, capture_i}),
    .addend ('0),
    .sum    (real_sum),
    .carry  (real_carry)
  );

  // z_im = t.Q s.I - t.I s.Q, taken as t.Q s.I + (~t.I) s.Q + s.Q
  split_multiplier #(
    .TERMS   (2),
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (33)
  ) multiply_imaginary (
    .clk    (clk),
    .a      ({~tail_i, tail_q}),
    .b      ({capture_q, capture_i}),
    .addend (33'(signed'(capture_q))),
    .sum    (imaginary_sum),
    .carry  (imaginary_carry)
  );

  // |t - s|^2
  split_multiplier #(
    .TERMS    (2),
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .WIDTH    (33)
  ) square_distance (
    .clk    (clk),
    .a      ({magnitude_q, magnitude_i}),
    .b      ({magnitude_q, magnitude_i}),
    .addend ('0),
    .sum    (distance_sum),
    .carry  (distance_carry)
  );

  // Pair terms, exact in 33 bits; the energy term is |t - s|^2 + 2 z_re, added into the sums
  always_ff @(posedge clk) begin
    term_real <= real_sum + real_carry;
    term_imaginary <= imaginary_sum + imaginary_carry;
    term_distance <= distance_sum + distance_carry;
  end

  // Lag starts and ends of the pair at the low accumulation stage
  assign first_pair = term_index == '0;
  assign lag_starting = term_index < 9'(SEARCH_LAGS);
  assign lag_ending = (term_index >= 9'(WINDOW - 1)) && (term_index <= 9'(WINDOW - 2 + SEARCH_LAGS));

  assign low_addend = {term_distance[15:0], term_imaginary[15:0], term_real[15:0]};
  assign low_extra = {term_real[14:0], 1'b0, 16'd0, 16'd0};

  // High parts of the terms, one stage later
  always_ff @(posedge clk) begin
    high_term_real <= term_real[32:15];
    high_term_imaginary <= term_imaginary[32:16];
    high_term_distance <= term_distance[32:16];
  end

  assign high_addend = {25'(high_term_distance), 25'(signed'(high_term_imaginary)), 25'(signed'(high_term_real[17:1]))};
  assign high_extra = {25'(signed'(high_term_real)), 25'd0, 25'd0};

  // Lag ends
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_valid <= 1'b0;
      end_carrier <= 1'b0;
      end_lag <= '0;
      difference_valid <= 1'b0;
      difference_carrier <= 1'b0;
      difference_lag <= '0;
      completion_valid <= 1'b0;
      completion_carrier <= 1'b0;
      completion_lag <= '0;
    end else begin
      end_valid <= term_valid && lag_ending;
      if (term_valid && lag_ending) begin
        end_carrier <= term_carrier;
        end_lag <= 5'(term_index - 9'(WINDOW - 1));
      end
      difference_valid <= end_valid;
      difference_carrier <= end_carrier;
      difference_lag <= end_lag;
      completion_valid <= difference_valid;
      completion_carrier <= difference_carrier;
      completion_lag <= difference_lag;
    end
  end

  // Clock gates of the sums and the start chains, per carrier
  logic [1:0]         low_clock;
  logic [1:0]         high_clock;
  logic [1:0]         low_chain_clock;
  logic [1:0]         high_chain_clock;

  for (genvar c = 0; c < 2; c++) begin : gates
    clock_gate low_gate (
      .clk         (clk),
      .enable      (term_valid && (term_carrier == 1'(c))),
      .test_enable (scan_en),
      .gated_clk   (low_clock[c])
    );

    clock_gate high_gate (
      .clk         (clk),
      .enable      (high_valid && (high_carrier == 1'(c))),
      .test_enable (scan_en),
      .gated_clk   (high_clock[c])
    );

    // R(k - 1) enters at the tail of a chain at i = k and leaves at its head at i = k + 287
    clock_gate low_chain_gate (
      .clk         (clk),
      .enable      (term_valid && (term_carrier == 1'(c)) && (lag_starting || lag_ending)),
      .test_enable (scan_en),
      .gated_clk   (low_chain_clock[c])
    );

    clock_gate high_chain_gate (
      .clk         (clk),
      .enable      (high_valid && (high_carrier == 1'(c)) && high_chain),
      .test_enable (scan_en),
      .gated_clk   (high_chain_clock[c])
    );
  end

  // Running sums of z_re, z_im and e. A carrier takes at most every other pair, so both halves of its sums
  // are settled before its next pair reaches them. The lag sums and start values are split the same way.
  for (genvar k = 0; k < 3; k++) begin : sums
    localparam bit START_SIGNED = k != 2;

    logic [15:0]                 running_low [2];
    logic [24:0]                 running_high [2];
    logic [15:0]                 start_low [2];
    logic [START_HIGH_WIDTH-1:0] start_high [2];
    logic [17:0]                 low_total;
    logic [1:0]                  low_carry;
    logic [24:0]                 high_total;
    logic [15:0]                 end_start_low;
    logic [START_HIGH_WIDTH-1:0] end_start_high;
    logic [16:0]                 low_difference;
    logic [24:0]                 start_extended;

    assign low_total = (first_pair ? 18'd0 : 18'(running_low[term_carrier])) + 18'(low_addend[k]) + 18'(low_extra[k]);
    assign high_total = (high_first ? 25'd0 : running_high[high_carrier]) + high_addend[k] + high_extra[k]
                        + 25'(low_carry);

    always_ff @(posedge clk) begin
      low_carry <= low_total[17:16];
    end

    for (genvar c = 0; c < 2; c++) begin : carriers
      logic [15:0]                 sum_low;
      logic [24:0]                 sum_high;
      logic [15:0]                 chain_low [SEARCH_LAGS];
      logic [START_HIGH_WIDTH-1:0] chain_high [SEARCH_LAGS];

      always_ff @(posedge low_clock[c]) begin
        sum_low <= low_total[15:0];
      end

      always_ff @(posedge high_clock[c]) begin
        sum_high <= high_total;
      end

      assign running_low[c] = sum_low;
      assign running_high[c] = sum_high;

      always_ff @(posedge low_chain_clock[c]) begin
        for (int s = 0; s < SEARCH_LAGS - 1; s++) begin
          chain_low[s] <= chain_low[s + 1];
        end
        chain_low[SEARCH_LAGS - 1] <= first_pair ? '0 : sum_low;
      end

      always_ff @(posedge high_chain_clock[c]) begin
        for (int s = 0; s < SEARCH_LAGS - 1; s++) begin
          chain_high[s] <= chain_high[s + 1];
        end
        chain_high[SEARCH_LAGS - 1] <= high_first ? '0 : START_HIGH_WIDTH'(sum_high);
      end

      assign start_low[c] = chain_low[0];
      assign start_high[c] = chain_high[0];
    end

    // Low half of the lag sum, then the high half with the borrow
    always_ff @(posedge clk) begin
      end_start_low <= start_low[term_carrier];
      end_start_high <= start_high[high_carrier];
      low_difference <= {1'b0, running_low[end_carrier]} - {1'b0, end_start_low};
    end

    assign start_extended = START_SIGNED ? 25'(signed'(end_start_high)) : 25'(end_start_high);

    always_ff @(posedge clk) begin
      lag_sum[k] <= {running_high[difference_carrier] - start_extended - 25'(low_difference[16]), low_difference[15:0]};
    end
  end

  assign completion_real = lag_sum[0];
  assign completion_imaginary = lag_sum[1];
  assign completion_energy = lag_sum[2];

endmodule
