// First stage of a two-stage multiplier: a times each half of b, registered
module split_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit B_SIGNED = 1'b1
) (
  input  logic                                     clk,
  input  logic signed [A_WIDTH-1:0]                a,
  input  logic        [B_WIDTH-1:0]                b,
  output logic signed [A_WIDTH+B_WIDTH-B_WIDTH/2-1:0] high,
  output logic signed [A_WIDTH+B_WIDTH/2-1:0]      low
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [HIGH_WIDTH:0] b_high;
  logic signed [LOW_WIDTH:0]  b_low;

  assign b_high = {B_SIGNED && b[B_WIDTH-1], b[B_WIDTH-1:LOW_WIDTH]};
  assign b_low = {1'b0, b[LOW_WIDTH-1:0]};

  // The product is (high <<< LOW_WIDTH) + low
  always_ff @(posedge clk) begin
    high <= a * b_high;
    low <= a * b_low;
  end

endmodule
