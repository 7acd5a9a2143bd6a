// Simulation model of the ASAP7 integrated clock gate
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_enable;

  always_latch begin
    if (!CLK) begin
      open_enable = ENA | SE;
    end
  end

  assign GCLK = CLK & open_enable;

endmodule
