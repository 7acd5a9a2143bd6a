// Cyclic prefix correlator: one complex product and energy term per tail sample, and the lag sums.
// The energy term is formed as |t - s|^2 + 2 z_re, which equals |t|^2 + |s|^2 and needs two squarers.
// The product of a tail sample with its capture sample is the same for every lag, so each carrier keeps
// running sums R of P_re, P_im and E over its tail, and lag k is R(k + 287) - R(k - 1). The start values
// R(k - 1) of lags 0 to L-1 are taken at i = 0 to L-1 and needed again in the same order at i = 287 to
// 286 + L, so they wait in a shift chain per carrier that is clocked only in those cycles.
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

  // Pair register
  logic               pair_valid;
  logic               pair_carrier;
  logic [8:0]         pair_index;
  logic signed [15:0] tail_i;
  logic signed [15:0] tail_q;
  logic signed [15:0] capture_i;
  logic signed [15:0] capture_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;

  // Partial products
  logic               partial_valid;
  logic               partial_carrier;
  logic [8:0]         partial_index;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;
  logic signed [25:0] difference_ii_high;
  logic signed [24:0] difference_ii_low;
  logic signed [25:0] difference_qq_high;
  logic signed [24:0] difference_qq_low;

  // Pair terms
  logic               term_valid;
  logic               term_carrier;
  logic [8:0]         term_index;
  logic signed [32:0] term_real;
  logic signed [32:0] term_imaginary;
  logic [32:0]        term_energy;

  // Running sums and lag starts
  logic               first_pair;
  logic               lag_starting;
  logic               lag_ending;
  logic signed [40:0] running_real [2];
  logic signed [40:0] running_imaginary [2];
  logic [40:0]        running_energy [2];
  logic signed [40:0] real_sum;
  logic signed [40:0] imaginary_sum;
  logic [40:0]        energy_sum;
  logic signed [START_WIDTH-1:0] start_real [2];
  logic signed [START_WIDTH-1:0] start_imaginary [2];
  logic [START_WIDTH-1:0]        start_energy [2];
  logic               end_valid;
  logic               end_carrier;
  logic [4:0]         end_lag;
  logic signed [START_WIDTH-1:0] end_start_real;
  logic signed [START_WIDTH-1:0] end_start_imaginary;
  logic [START_WIDTH-1:0]        end_start_energy;

  // Pair register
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
    end
  end

  always_ff @(posedge clk) begin
    tail_i <= tail_data[31:16];
    tail_q <= tail_data[15:0];
    capture_i <= capture_data[31:16];
    capture_q <= capture_data[15:0];
    difference_i <= 17'(signed'(tail_data[31:16])) - 17'(signed'(capture_data[31:16]));
    difference_q <= 17'(signed'(tail_data[15:0])) - 17'(signed'(capture_data[15:0]));
  end

  // Complex product and squares, split on the capture sample
  split_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) multiply_ii (
    .clk  (clk),
    .a    (tail_i),
    .b    (capture_i),
    .high (ii_high),
    .low  (ii_low)
  );

  split_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) multiply_qq (
    .clk  (clk),
    .a    (tail_q),
    .b    (capture_q),
    .high (qq_high),
    .low  (qq_low)
  );

  split_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) multiply_qi (
    .clk  (clk),
    .a    (tail_q),
    .b    (capture_i),
    .high (qi_high),
    .low  (qi_low)
  );

  split_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) multiply_iq (
    .clk  (clk),
    .a    (tail_i),
    .b    (capture_q),
    .high (iq_high),
    .low  (iq_low)
  );

  split_multiplier #(.A_WIDTH(17), .B_WIDTH(17)) square_difference_i (
    .clk  (clk),
    .a    (difference_i),
    .b    (difference_i),
    .high (difference_ii_high),
    .low  (difference_ii_low)
  );

  split_multiplier #(.A_WIDTH(17), .B_WIDTH(17)) square_difference_q (
    .clk  (clk),
    .a    (difference_q),
    .b    (difference_q),
    .high (difference_qq_high),
    .low  (difference_qq_low)
  );

  // Pair terms, exact in 33 bits
  always_ff @(posedge clk) begin
    term_real <= ((33'(ii_high) + 33'(qq_high)) <<< 8) + 33'(ii_low) + 33'(qq_low);
    term_imaginary <= ((33'(qi_high) - 33'(iq_high)) <<< 8) + 33'(qi_low) - 33'(iq_low);
    term_energy <= 33'(((33'(difference_ii_high) + 33'(difference_qq_high)) <<< 8)
                   + 33'(difference_ii_low) + 33'(difference_qq_low)
                   + (((33'(ii_high) + 33'(qq_high)) <<< 9) + ((33'(ii_low) + 33'(qq_low)) <<< 1)));
  end

  // Lag starts and ends of the pair at the accumulation stage
  assign first_pair = term_index == '0;
  assign lag_starting = term_index < 9'(SEARCH_LAGS);
  assign lag_ending = (term_index >= 9'(WINDOW - 1)) && (term_index <= 9'(WINDOW - 2 + SEARCH_LAGS));

  always_comb begin
    real_sum = (first_pair ? 41'sd0 : running_real[term_carrier]) + 41'(term_real);
    imaginary_sum = (first_pair ? 41'sd0 : running_imaginary[term_carrier]) + 41'(term_imaginary);
    energy_sum = (first_pair ? 41'd0 : running_energy[term_carrier]) + {8'd0, term_energy};
  end

  for (genvar c = 0; c < 2; c++) begin : carrier_sums
    logic                          sum_clock;
    logic                          chain_clock;
    logic signed [40:0]            sum_real;
    logic signed [40:0]            sum_imaginary;
    logic [40:0]                   sum_energy;
    logic signed [START_WIDTH-1:0] chain_real [SEARCH_LAGS];
    logic signed [START_WIDTH-1:0] chain_imaginary [SEARCH_LAGS];
    logic [START_WIDTH-1:0]        chain_energy [SEARCH_LAGS];

    clock_gate sum_gate (
      .clk         (clk),
      .enable      (term_valid && (term_carrier == 1'(c))),
      .test_enable (scan_en),
      .gated_clk   (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      sum_real <= real_sum;
      sum_imaginary <= imaginary_sum;
      sum_energy <= energy_sum;
    end

    assign running_real[c] = sum_real;
    assign running_imaginary[c] = sum_imaginary;
    assign running_energy[c] = sum_energy;

    // R(k - 1) enters at the tail of the chain at i = k and leaves at its head at i = k + 287
    clock_gate chain_gate (
      .clk         (clk),
      .enable      (term_valid && (term_carrier == 1'(c)) && (lag_starting || lag_ending)),
      .test_enable (scan_en),
      .gated_clk   (chain_clock)
    );

    always_ff @(posedge chain_clock) begin
      for (int k = 0; k < SEARCH_LAGS - 1; k++) begin
        chain_real[k] <= chain_real[k + 1];
        chain_imaginary[k] <= chain_imaginary[k + 1];
        chain_energy[k] <= chain_energy[k + 1];
      end
      chain_real[SEARCH_LAGS - 1] <= first_pair ? '0 : START_WIDTH'(sum_real);
      chain_imaginary[SEARCH_LAGS - 1] <= first_pair ? '0 : START_WIDTH'(sum_imaginary);
      chain_energy[SEARCH_LAGS - 1] <= first_pair ? '0 : START_WIDTH'(sum_energy);
    end

    assign start_real[c] = chain_real[0];
    assign start_imaginary[c] = chain_imaginary[0];
    assign start_energy[c] = chain_energy[0];
  end

  // Lag sum R(k + 287) - R(k - 1), one cycle after the last pair of lag k
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_valid <= 1'b0;
      end_carrier <= 1'b0;
      end_lag <= '0;
      completion_valid <= 1'b0;
      completion_carrier <= 1'b0;
      completion_lag <= '0;
    end else begin
      end_valid <= term_valid && lag_ending;
      end_carrier <= term_carrier;
      end_lag <= 5'(term_index - 9'(WINDOW - 1));
      completion_valid <= end_valid;
      completion_carrier <= end_carrier;
      completion_lag <= end_lag;
    end
  end

  always_ff @(posedge clk) begin
    end_start_real <= start_real[term_carrier];
    end_start_imaginary <= start_imaginary[term_carrier];
    end_start_energy <= start_energy[term_carrier];
    completion_real <= running_real[end_carrier] - 41'(end_start_real);
    completion_imaginary <= running_imaginary[end_carrier] - 41'(end_start_imaginary);
    completion_energy <= running_energy[end_carrier] - {{(41 - START_WIDTH){1'b0}}, end_start_energy};
  end

endmodule
