// Clock root. A free-running two-bit counter on the incoming clk_core makes
// clk_half and clk_quarter from its inverted bits, so both divided clocks rise
// when the counter wraps from 3 to 0. It is cleared to 3 (both clocks low) for
// one cycle when a datapath reset is first seen and for as long as test_mode
// is high, both through synchronizers on this clock, so the release is a timed
// synchronous clear. Every flop here is clocked ahead of the clock muxes and
// stays out of the scan chains.
module clock_divider (
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_root,
  output logic half_root,
  output logic quarter_root,
  output logic aligned_next
);

  logic test_mode_seen;
  logic reset_seen;
  logic reset_seen_previous;
  logic divider_clear;
  logic [1:0] count;

  // Clear requests
  synchronizer u_test_mode_sync (
    .clk(clk_core),
    .clear(1'b0),
    .data_in(test_mode),
    .data_out(test_mode_seen)
  );

  synchronizer u_reset_sync (
    .clk(clk_core),
    .clear(1'b0),
    .data_in(!rst_n),
    .data_out(reset_seen)
  );

  always_ff @(posedge clk_core) begin
    reset_seen_previous <= reset_seen;
  end

  assign divider_clear = test_mode_seen || (reset_seen && !reset_seen_previous);

  // Divider, whose inverted bits come straight from the flops' QN pins. The
  // counter takes a blocking assignment so that the divided clocks move in the
  // same simulation step as clk_core, before any flop's new value is visible;
  // nothing but the output stage may read it. The phase flag for the reset
  // sequencer is a separate flop with an ordinary nonblocking assignment.
  /* verilator lint_off BLKSEQ */
  always_ff @(posedge clk_core) begin
    if (divider_clear) begin
      count = 2'b11;
    end else begin
      count = count + 2'b01;
    end
    aligned_next <= count == 2'b11;
  end
  /* verilator lint_on BLKSEQ */

  // Output stage, the same cell for all three clocks
  clock_buffer u_core_buffer (
    .clock_in(clk_core),
    .clock_out(core_root)
  );

  clock_buffer u_half_buffer (
    .clock_in(!count[0]),
    .clock_out(half_root)
  );

  clock_buffer u_quarter_buffer (
    .clock_in(!count[1]),
    .clock_out(quarter_root)
  );

endmodule
