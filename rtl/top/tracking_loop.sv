// Tracking loop for the 16 carriers. Metric records are taken round robin from
// the eight lanes, at most one every other clk_quarter cycle, so that the
// divider and the multiplier each serve two cycles of one record. The record
// is registered as it is taken, and the pipeline then forms the parabola
// terms, divides in two passes, builds the measured start,
// updates the carrier's tau and nu over two cycles and computes the phase
// step for the lane's update port. Register writes use the update's second
// cycle and win over an update of the same carrier in that cycle.
module tracking_loop (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_enable,

  input  logic [7:0]       metric_req,
  input  logic [7:0]       metric_carrier,
  input  logic [7:0][4:0]  metric_lag,
  input  logic [7:0][31:0] metric_prev,
  input  logic [7:0][31:0] metric_peak,
  input  logic [7:0][31:0] metric_next,
  input  logic [7:0][31:0] metric_energy,
  input  logic [7:0][9:0]  metric_timing,
  input  logic [7:0]       metric_ecp,
  output logic [7:0]       metric_ack,

  output logic [7:0]       update_req,
  output logic [7:0]       update_carrier,
  output logic [7:0][9:0]  update_timing,
  output logic [7:0][23:0] update_phase,
  output logic [7:0][23:0] update_step,

  input  logic [31:0]      energy_threshold,
  input  logic [15:0]      proportional_gain,
  input  logic [15:0]      integral_gain,

  input  logic             register_request,
  input  logic             register_write,
  input  logic [3:0]       register_carrier,
  input  logic [1:0]       register_select,
  input  logic [31:0]      register_write_data,
  output logic             register_done,
  output logic [31:0]      register_read_data,
  output logic [15:0]      limit_status,
  input  logic [15:0]      limit_clear
);

  localparam int SEARCH_LAGS = aligner_pkg::SEARCH_LAGS;
  localparam int HALF_LAGS = SEARCH_LAGS / 2;
  localparam logic signed [13:0] TIMING_HIGH = 14'(aligner_pkg::TIMING_LIMIT);
  localparam logic signed [13:0] TIMING_LOW = -14'(aligner_pkg::TIMING_LIMIT);
  localparam logic [1:0] SELECT_TIMING_INT = 2'd0;
  localparam logic [1:0] SELECT_TIMING_FRAC = 2'd1;
  localparam logic [1:0] SELECT_OFFSET = 2'd2;
  localparam logic [1:0] SELECT_LAST_PEAK = 2'd3;

  // Accept edge to the edge at which update_req toggles. With at most one
  // quarter cycle from the presenting clk_half edge to the accept edge and
  // half a quarter cycle for the lane to take the update, a record needs
  // 1 + 1 + 7 + 0.5 = 9.5 of the 10 clk_quarter cycles allowed, the second
  // cycle being the one in which the request is sampled.
  localparam int RESULT_DEPTH = 7;

  // Drift limit of one sample per symbol, in 2^-24 sample. It keeps the
  // resampler's drift inside one window below a sample, which is what the
  // lane's window queue can follow.
  localparam logic signed [37:0] OFFSET_HIGH = 38'sd16777216;
  localparam logic signed [37:0] OFFSET_LOW = -38'sd16777216;

  // Timing clamp: returns {clamped, T, mu}
  function automatic logic [34:0] clamp_timing(input logic signed [37:0] target);
    logic signed [13:0] whole;
    whole = target[37:24];
    if (whole > TIMING_HIGH) begin
      return {1'b1, TIMING_HIGH[9:0], 24'd0};
    end else if (whole < TIMING_LOW) begin
      return {1'b1, TIMING_LOW[9:0], 24'd0};
    end
    return {1'b0, target[33:0]};
  endfunction

  // Offset clamp
  function automatic logic [31:0] clamp_offset(input logic signed [37:0] value);
    if (value > OFFSET_HIGH) begin
      return OFFSET_HIGH[31:0];
    end else if (value < OFFSET_LOW) begin
      return OFFSET_LOW[31:0];
    end
    return value[31:0];
  endfunction

  // One restoring division step: returns {quotient bit, remainder}
  function automatic logic [34:0] divide_step(input logic [33:0] remainder, input logic [33:0] divisor);
    logic [34:0] shifted;
    shifted = {remainder, 1'b0};
    if (shifted >= {1'b0, divisor}) begin
      return {1'b1, 34'(shifted - {1'b0, divisor})};
    end
    return {1'b0, shifted[33:0]};
  endfunction

  // Carrier state
  logic [15:0][9:0]  timing_state;
  logic [15:0][23:0] phase_state;
  logic [15:0][31:0] offset_state;
  logic [15:0][4:0]  peak_lag;
  logic [15:0][3:0]  peak_flags;
  logic [15:0][15:0] update_count;

  // Arbitration
  logic [7:0] request_seen;
  logic [7:0] pending;
  logic       accept;
  logic [2:0] grant_lane;
  logic [7:0] grant;
  logic [2:0] last_lane;

  // Selected record
  logic        record_valid;
  logic [3:0]  record_carrier;
  logic [4:0]  record_lag;
  logic [31:0] record_prev;
  logic [31:0] record_peak;
  logic [31:0] record_next;
  logic [31:0] record_energy;
  logic [9:0]  record_timing;
  logic        record_ecp;

  // Parabola terms
  logic signed [33:0] denominator;
  logic signed [32:0] numerator;
  logic signed [10:0] measured_whole;
  logic [32:0] numerator_magnitude;
  logic [33:0] denominator_magnitude;
  logic        prepare_valid;
  logic [3:0]  prepare_carrier;
  logic [4:0]  prepare_lag;
  logic [3:0]  prepare_flags;
  logic        prepare_negative;
  logic signed [33:0] prepare_denominator;
  logic signed [32:0] prepare_numerator;
  logic [10:0] prepare_measured;

  // Division, one six-step unit used in two passes
  logic [33:0] divide_remainder;
  logic [33:0] divide_divisor;
  logic [33:0] divide_remainder_next;
  logic [5:0]  divide_quotient_next;
  logic        first_valid;
  logic [3:0]  first_carrier;
  logic [4:0]  first_lag;
  logic [3:0]  first_flags;
  logic        first_saturate;
  logic        first_negative;
  logic [33:0] first_remainder;
  logic [33:0] first_divisor;
  logic [5:0]  first_quotient;
  logic [10:0] first_measured;
  logic        second_valid;
  logic [3:0]  second_carrier;
  logic [4:0]  second_lag;
  logic [3:0]  second_flags;
  logic        second_saturate;
  logic        second_negative;
  logic [10:0] second_quotient;
  logic [10:0] second_measured;

  // Measured start
  logic [11:0] delta_magnitude;
  logic signed [12:0] delta;
  logic        measure_valid;
  logic [3:0]  measure_carrier;
  logic [4:0]  measure_lag;
  logic [3:0]  measure_flags;
  logic signed [34:0] measure_start;
  logic signed [33:0] measure_tau;
  logic signed [31:0] measure_offset;

  // Read-modify-write over two cycles, sharing one multiplier
  logic signed [35:0] error;
  logic [15:0] multiplier_gain;
  logic signed [35:0] multiplier_input;
  logic signed [52:0] product;
  logic        apply_valid;
  logic [3:0]  apply_carrier;
  logic [4:0]  apply_lag;
  logic [3:0]  apply_flags;
  logic signed [33:0] apply_tau;
  logic signed [31:0] apply_offset;
  logic signed [35:0] apply_error;
  logic signed [36:0] apply_proportional;
  logic        record_updates;
  logic signed [37:0] tau_sum;
  logic signed [37:0] offset_sum;
  logic [31:0] offset_update;
  logic [34:0] update_clamp;
  logic        write_field;
  logic        write_allowed;
  logic        write_enable;
  logic        update_enable;
  logic [9:0]  written_timing;
  logic [23:0] written_phase;
  logic signed [37:0] written_target;
  logic [34:0] written_clamp;
  logic [31:0] written_offset;
  logic [15:0] limit_set;
  logic        state_write;
  logic [3:0]  state_carrier;
  logic [9:0]  state_timing;
  logic [23:0] state_phase;
  logic [31:0] state_offset;
  logic [9:0]  state_timing_in;
  logic [23:0] state_phase_in;
  logic [31:0] state_offset_in;
  logic [4:0]  peak_lag_in;
  logic [3:0]  peak_flags_in;
  logic [15:0] update_count_in;

  // Message to the lane
  logic        message_valid;
  logic [2:0]  message_lane;
  logic        message_carrier;
  logic [9:0]  message_timing;
  logic [23:0] message_phase;
  logic signed [31:0] message_offset;
  logic signed [45:0] step_product;
  logic        finish_valid;
  logic [2:0]  finish_lane;

  // Round robin over the lanes' metric ports
  // The requests are sampled first, because the arbiter's grant selects
  // about 150 record bits and the lanes' pins lie up to half the die away.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_seen <= '0;
    end else begin
      request_seen <= metric_req;
    end
  end

  assign pending = request_seen ^ metric_ack;

  // A record is taken at most every other cycle
  always_comb begin
    accept = 1'b0;
    grant_lane = last_lane;
    for (int offset = 1; offset <= 8; offset++) begin
      if (!accept && !record_valid && pending[3'(last_lane + 3'(offset))]) begin
        accept = 1'b1;
        grant_lane = 3'(last_lane + 3'(offset));
      end
    end
    grant = accept ? (8'b1 << grant_lane) : 8'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      metric_ack <= '0;
      last_lane <= '0;
    end else begin
      metric_ack <= metric_ack ^ grant;
      if (accept) begin
        last_lane <= grant_lane;
      end
    end
  end

  // The lane holds its record until the acknowledge, so the record is taken
  // from the port at the accept edge, with nothing computed on the way in.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    record_carrier <= {grant_lane, metric_carrier[grant_lane]};
    record_lag <= metric_lag[grant_lane];
    record_prev <= metric_prev[grant_lane];
    record_peak <= metric_peak[grant_lane];
    record_next <= metric_next[grant_lane];
    record_energy <= metric_energy[grant_lane];
    record_timing <= metric_timing[grant_lane];
    record_ecp <= metric_ecp[grant_lane];
  end

  // Parabola terms, flags and the integer part of the measured start
  assign denominator = 34'(signed'(record_prev)) - (34'(signed'(record_peak)) <<< 1) + 34'(signed'(record_next));
  assign numerator = 33'(signed'(record_prev)) - 33'(signed'(record_next));
  assign measured_whole = 11'(signed'(record_timing)) + 11'(record_lag) - 11'(HALF_LAGS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prepare_valid <= 1'b0;
    end else begin
      prepare_valid <= record_valid;
    end
  end

  // Flags in LAST_PEAK order: low energy, extended prefix, den >= 0, edge
  always_ff @(posedge clk) begin
    prepare_carrier <= record_carrier;
    prepare_lag <= record_lag;
    prepare_flags[3] <= record_energy < energy_threshold;
    prepare_flags[2] <= record_ecp;
    prepare_flags[1] <= !denominator[33];
    prepare_flags[0] <= (record_lag == 5'd0) || (record_lag == 5'(SEARCH_LAGS - 1));
    prepare_denominator <= denominator;
    prepare_numerator <= numerator;
    prepare_negative <= !numerator[32];
    prepare_measured <= measured_whole;
  end

  // Division: pass one takes quotient bits 11 to 6 from the parabola terms and
  // pass two bits 5 to 0 from the first pass. The twelfth bit is dropped, which
  // leaves num / (2 den) truncated to 12 fraction bits.
  assign numerator_magnitude = prepare_numerator[32] ? 33'(-prepare_numerator) : 33'(prepare_numerator);
  assign denominator_magnitude = 34'(-prepare_denominator);
  assign divide_remainder = prepare_valid ? {1'b0, numerator_magnitude} : first_remainder;
  assign divide_divisor = prepare_valid ? denominator_magnitude : first_divisor;

  always_comb begin
    logic [34:0] step_result;
    divide_remainder_next = divide_remainder;
    divide_quotient_next = '0;
    for (int step = 0; step < 6; step++) begin
      step_result = divide_step(divide_remainder_next, divide_divisor);
      divide_remainder_next = step_result[33:0];
      divide_quotient_next[5 - step] = step_result[34];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= prepare_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_carrier <= prepare_carrier;
    first_lag <= prepare_lag;
    first_flags <= prepare_flags;
    first_saturate <= {1'b0, numerator_magnitude} >= denominator_magnitude;
    first_negative <= prepare_negative;
    first_remainder <= divide_remainder_next;
    first_divisor <= denominator_magnitude;
    first_quotient <= divide_quotient_next;
    first_measured <= prepare_measured;

    second_carrier <= first_carrier;
    second_lag <= first_lag;
    second_flags <= first_flags;
    second_saturate <= first_saturate;
    second_negative <= first_negative;
    second_quotient <= {first_quotient, divide_quotient_next[5:1]};
    second_measured <= first_measured;
  end

  // Delta in Q12 and the measured start. An edge peak has one neighbour, so
  // it is taken at its own lag.
  assign delta_magnitude = second_saturate ? 12'd2048 : {1'b0, second_quotient};

  always_comb begin
    if (second_flags[1] || second_flags[0]) begin
      delta = '0;
    end else if (second_negative) begin
      delta = -13'(delta_magnitude);
    end else begin
      delta = 13'(delta_magnitude);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      measure_valid <= 1'b0;
    end else begin
      measure_valid <= second_valid;
    end
  end

  // A state write in this cycle is forwarded to the operands, so that the
  // update starts from the written value.
  always_ff @(posedge clk) begin
    measure_carrier <= second_carrier;
    measure_lag <= second_lag;
    measure_flags <= second_flags;
    measure_start <= {second_measured, 24'd0} + (35'(delta) <<< 12);
    if (state_write && state_carrier == second_carrier) begin
      measure_tau <= {state_timing, state_phase};
      measure_offset <= state_offset;
    end else begin
      measure_tau <= {timing_state[second_carrier], phase_state[second_carrier]};
      measure_offset <= offset_state[second_carrier];
    end
  end

  // Loop update: KP * e in the first cycle, KI * e and the sums in the second
  assign error = 36'(measure_start) - 36'(measure_tau);
  assign multiplier_gain = apply_valid ? integral_gain : proportional_gain;
  assign multiplier_input = apply_valid ? apply_error : error;
  assign product = signed'({1'b0, multiplier_gain}) * 53'(multiplier_input);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= measure_valid;
    end
  end

  always_ff @(posedge clk) begin
    apply_carrier <= measure_carrier;
    apply_lag <= measure_lag;
    apply_flags <= measure_flags;
    apply_tau <= measure_tau;
    apply_offset <= measure_offset;
    apply_error <= error;
    apply_proportional <= 37'(product >>> 16);
  end

  assign record_updates = apply_valid && !apply_flags[3] && !apply_flags[2];
  assign tau_sum = 38'(apply_tau) + 38'(apply_offset) + 38'(apply_proportional);
  assign offset_sum = 38'(apply_offset) + 38'(product >>> 16);
  assign offset_update = clamp_offset(offset_sum);
  assign update_clamp = clamp_timing(tau_sum);

  // Register write. It waits while a record is in the first cycle of its
  // update, and while the second cycle belongs to another carrier.
  assign write_field = register_request && register_write && (register_select != SELECT_LAST_PEAK);
  assign write_allowed = !measure_valid && (!record_updates || (apply_carrier == register_carrier));
  assign write_enable = write_field && write_allowed;
  assign update_enable = record_updates && !(write_enable && (apply_carrier == register_carrier));
  assign register_done = register_request && (!write_field || write_allowed);

  always_comb begin
    written_timing = timing_state[register_carrier];
    written_phase = phase_state[register_carrier];
    case (register_select)
      SELECT_TIMING_INT: written_timing = register_write_data[9:0];
      SELECT_TIMING_FRAC: written_phase = register_write_data[23:0];
      default: ;
    endcase
  end

  assign written_target = 38'(signed'({written_timing, written_phase}));
  assign written_clamp = clamp_timing(written_target);
  assign written_offset = (register_select == SELECT_OFFSET) ? clamp_offset(38'(signed'(register_write_data)))
                                                             : offset_state[register_carrier];

  always_comb begin
    case (register_select)
      SELECT_TIMING_INT: register_read_data = {22'd0, timing_state[register_carrier]};
      SELECT_TIMING_FRAC: register_read_data = {8'd0, phase_state[register_carrier]};
      SELECT_OFFSET: register_read_data = offset_state[register_carrier];
      default: register_read_data = {update_count[register_carrier], 4'd0, peak_flags[register_carrier], 3'd0, peak_lag[register_carrier]};
    endcase
  end

  // Carrier state: one write per cycle, from the register port or the loop
  assign state_write = write_enable || update_enable;
  assign state_carrier = write_enable ? register_carrier : apply_carrier;
  assign state_timing = write_enable ? written_clamp[33:24] : update_clamp[33:24];
  assign state_phase = write_enable ? written_clamp[23:0] : update_clamp[23:0];
  assign state_offset = write_enable ? written_offset : offset_update;

  // Reset goes through the shared buses, with every carrier's clock open
  assign state_timing_in = reset_n ? state_timing : '0;
  assign state_phase_in = reset_n ? state_phase : '0;
  assign state_offset_in = reset_n ? state_offset : '0;
  assign peak_lag_in = reset_n ? apply_lag : '0;
  assign peak_flags_in = reset_n ? apply_flags : '0;
  assign update_count_in = reset_n ? update_count[apply_carrier] + 16'(update_enable) : '0;

  // Each carrier's state and LAST_PEAK are clocked only when written
  for (genvar carrier = 0; carrier < 16; carrier++) begin : g_carrier
    logic state_clock;
    logic peak_clock;

    clock_gate u_state_gate (
      .clk(clk),
      .enable(!reset_n || (state_write && state_carrier == 4'(carrier))),
      .test_enable(scan_enable),
      .gated_clk(state_clock)
    );

    clock_gate u_peak_gate (
      .clk(clk),
      .enable(!reset_n || (apply_valid && apply_carrier == 4'(carrier))),
      .test_enable(scan_enable),
      .gated_clk(peak_clock)
    );

    logic [9:0]  timing;
    logic [23:0] phase;
    logic [31:0] offset;
    logic [4:0]  lag;
    logic [3:0]  flags;
    logic [15:0] count;

    always_ff @(posedge state_clock) begin
      timing <= state_timing_in;
      phase <= state_phase_in;
      offset <= state_offset_in;
    end

    always_ff @(posedge peak_clock) begin
      lag <= peak_lag_in;
      flags <= peak_flags_in;
      count <= update_count_in;
    end

    assign timing_state[carrier] = timing;
    assign phase_state[carrier] = phase;
    assign offset_state[carrier] = offset;
    assign peak_lag[carrier] = lag;
    assign peak_flags[carrier] = flags;
    assign update_count[carrier] = count;
  end

  // LIMIT_STATUS: a clamp in the same cycle wins over the clear
  always_comb begin
    limit_set = '0;
    if (update_enable && update_clamp[34]) begin
      limit_set[apply_carrier] = 1'b1;
    end
    if (write_enable && written_clamp[34]) begin
      limit_set[register_carrier] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      limit_status <= '0;
    end else begin
      limit_status <= (limit_status & ~limit_clear) | limit_set;
    end
  end

  // Message to the lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      message_valid <= 1'b0;
      finish_valid <= 1'b0;
    end else begin
      message_valid <= state_write;
      finish_valid <= apply_valid;
    end
  end

  always_ff @(posedge clk) begin
    finish_lane <= apply_carrier[3:1];
    message_lane <= state_carrier[3:1];
    message_carrier <= state_carrier[0];
    message_timing <= state_timing;
    message_phase <= state_phase;
    message_offset <= state_offset;
  end

  // step = (nu * 15308) >>> 26, with 15308 = 2^14 - 2^10 - 2^5 - 2^4 - 2^2
  assign step_product = (46'(message_offset) <<< 14) - (46'(message_offset) <<< 10)
                        - (46'(message_offset) <<< 5) - (46'(message_offset) <<< 4)
                        - (46'(message_offset) <<< 2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_req <= '0;
    end else if (message_valid) begin
      update_req[message_lane] <= !update_req[message_lane];
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_update
    logic update_clock;

    clock_gate u_update_gate (
      .clk(clk),
      .enable(message_valid && message_lane == 3'(lane)),
      .test_enable(scan_enable),
      .gated_clk(update_clock)
    );

    logic        carrier;
    logic [9:0]  timing;
    logic [23:0] phase;
    logic [23:0] step;

    always_ff @(posedge update_clock) begin
      carrier <= message_carrier;
      timing <= message_timing;
      phase <= message_phase;
      step <= 24'(step_product >>> 26);
    end

    assign update_carrier[lane] = carrier;
    assign update_timing[lane] = timing;
    assign update_phase[lane] = phase;
    assign update_step[lane] = step;
  end

  // The checks start once a reset has been seen, because before that the
  // state is arbitrary. The flag has no load but the checks, so synthesis
  // removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Latency: every record leaves the pipeline RESULT_DEPTH cycles after it is
  // accepted, and a record that meets no other is accepted when first seen.
  for (genvar lane = 0; lane < 8; lane++) begin : g_latency
    record_result_depth: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      !$past(grant[lane], RESULT_DEPTH) || (finish_valid && finish_lane == 3'(lane)));
    record_accept_first: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      !(pending[lane] && (pending & ~(8'b1 << lane)) == 8'b0 && !record_valid) || grant[lane]);
  end

endmodule
