// Peak picker: the metric of each completed lag, the peak per carrier and the metric port.
// One shared unit takes a lag per cycle, forms mag - ((RHO * E) >> 17) at full precision and keeps, per
// carrier, the best lag with its neighbours. After lag L-1 of a capture that was written whole, the record
// is offered on the metric port, which takes the next record once metric_ack has caught up with metric_req.
module peak_picker #(
  parameter int SEARCH_LAGS = aligner_pkg::SEARCH_LAGS
) (
  input  logic               clk_core,
  input  logic               clk_half,
  input  logic               core_reset_n,
  input  logic               half_reset_n,

  input  logic [15:0]        rho,
  input  logic               completion_valid,
  input  logic               completion_carrier,
  input  logic [4:0]         completion_lag,
  input  logic signed [40:0] completion_real,
  input  logic signed [40:0] completion_imaginary,
  input  logic [40:0]        completion_energy,
  input  logic [1:0]         capture_complete,
  input  logic [1:0][9:0]    tail_timing,
  input  logic [1:0]         tail_extended,

  output logic               metric_req,
  output logic               metric_carrier,
  output logic [4:0]         metric_lag,
  output logic [31:0]        metric_prev,
  output logic [31:0]        metric_peak,
  output logic [31:0]        metric_next,
  output logic [31:0]        metric_energy,
  output logic [9:0]         metric_timing,
  output logic               metric_ecp,
  input  logic               metric_ack
);

  localparam logic [4:0] LAST_LAG = 5'(SEARCH_LAGS - 1);

  // Magnitude stage
  logic               magnitude_valid;
  logic               magnitude_carrier;
  logic [4:0]         magnitude_lag;
  logic [40:0]        magnitude_real;
  logic [40:0]        magnitude_imaginary;
  logic [30:0]        magnitude_energy;
  logic [56:0]        weight_sum;
  logic [56:0]        weight_carry;
  logic [56:0]        weighted_product;

  // Ordered stage
  logic               ordered_valid;
  logic               ordered_carrier;
  logic [4:0]         ordered_lag;
  logic [40:0]        larger;
  logic [40:0]        smaller;
  logic [40:0]        weighted_energy;
  logic [30:0]        ordered_energy;

  // Metric stage
  logic               metric_valid;
  logic               metric_stage_carrier;
  logic [4:0]         metric_stage_lag;
  logic signed [42:0] metric_value;
  logic [30:0]        metric_stage_energy;
  logic [31:0]        metric_scaled;

  // Per-carrier peak
  logic signed [42:0] best_metric [2];
  logic [4:0]         best_lag [2];
  logic [31:0]        best_previous [2];
  logic [31:0]        best_next [2];
  logic [30:0]        best_energy [2];
  logic [31:0]        last_metric [2];
  logic [1:0]         next_pending;
  logic [1:0]         record_toggle;
  logic [1:0]         record_taken;
  logic [1:0]         record_ready;
  logic               port_carrier;

  // Magnitudes and the energy weight
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      magnitude_valid <= 1'b0;
      ordered_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      magnitude_valid <= completion_valid;
      ordered_valid <= magnitude_valid;
      metric_valid <= ordered_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    magnitude_carrier <= completion_carrier;
    magnitude_lag <= completion_lag;
    magnitude_real <= completion_real[40] ? 41'(-completion_real) : 41'(completion_real);
    magnitude_imaginary <= completion_imaginary[40] ? 41'(-completion_imaginary) : 41'(completion_imaginary);
    magnitude_energy <= completion_energy[40:10];
  end

  split_multiplier #(
    .TERMS    (1),
    .A_WIDTH  (41),
    .B_WIDTH  (16),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .WIDTH    (57)
  ) weight (
    .clk    (clk_core),
    .a      (completion_energy),
    .b      (rho),
    .addend ('0),
    .sum    (weight_sum),
    .carry  (weight_carry)
  );

  assign weighted_product = weight_sum + weight_carry;

  // Larger and smaller part, weighted energy
  always_ff @(posedge clk_core) begin
    ordered_carrier <= magnitude_carrier;
    ordered_lag <= magnitude_lag;
    ordered_energy <= magnitude_energy;
    if (magnitude_real >= magnitude_imaginary) begin
      larger <= magnitude_real;
      smaller <= magnitude_imaginary;
    end else begin
      larger <= magnitude_imaginary;
      smaller <= magnitude_real;
    end
    weighted_energy <= 41'(weighted_product >> 17);
  end

  // Metric M = mag - ((RHO * E) >> 17)
  always_ff @(posedge clk_core) begin
    metric_stage_carrier <= ordered_carrier;
    metric_stage_lag <= ordered_lag;
    metric_stage_energy <= ordered_energy;
    metric_value <= 43'(larger) + 43'(smaller >> 2) + 43'(smaller >> 3) - 43'(weighted_energy);
  end

  assign metric_scaled = metric_value[41:10];

  // Peak and neighbours
  always_ff @(posedge clk_core) begin
    if (metric_valid) begin
      if (metric_stage_lag == '0 || metric_value > best_metric[metric_stage_carrier]) begin
        best_metric[metric_stage_carrier] <= metric_value;
        best_lag[metric_stage_carrier] <= metric_stage_lag;
        best_previous[metric_stage_carrier] <= (metric_stage_lag == '0) ? '0 : last_metric[metric_stage_carrier];
        best_next[metric_stage_carrier] <= '0;
        best_energy[metric_stage_carrier] <= metric_stage_energy;
      end else if (next_pending[metric_stage_carrier]) begin
        best_next[metric_stage_carrier] <= metric_scaled;
      end
      last_metric[metric_stage_carrier] <= metric_scaled;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      next_pending <= 2'b00;
      record_toggle <= 2'b00;
    end else if (metric_valid) begin
      next_pending[metric_stage_carrier] <= (metric_stage_lag == '0) || (metric_value > best_metric[metric_stage_carrier]);
      if (metric_stage_lag == LAST_LAG && capture_complete[metric_stage_carrier]) begin
        record_toggle[metric_stage_carrier] <= !record_toggle[metric_stage_carrier];
      end
    end
  end

  // Metric port
  assign record_ready = record_toggle ^ record_taken;
  assign port_carrier = !record_ready[0];

  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      record_taken <= 2'b00;
      metric_req <= 1'b0;
      metric_carrier <= 1'b0;
      metric_lag <= '0;
      metric_prev <= '0;
      metric_peak <= '0;
      metric_next <= '0;
      metric_energy <= '0;
      metric_timing <= '0;
      metric_ecp <= 1'b0;
    end else if ((metric_ack == metric_req) && (record_ready != 2'b00)) begin
      record_taken[port_carrier] <= !record_taken[port_carrier];
      metric_req <= !metric_req;
      metric_carrier <= port_carrier;
      metric_lag <= best_lag[port_carrier];
      metric_prev <= best_previous[port_carrier];
      metric_peak <= best_metric[port_carrier][41:10];
      metric_next <= best_next[port_carrier];
      metric_energy <= {1'b0, best_energy[port_carrier]};
      metric_timing <= tail_timing[port_carrier];
      metric_ecp <= tail_extended[port_carrier];
    end
  end

endmodule
