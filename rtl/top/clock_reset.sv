// Clock and reset unit. The clock root divides clk_core, and every functional
// clock then passes a test clock mux. The datapath resets are asserted from
// rst_n at once and released on the first edge at which both divided clocks
// rise, one flop per domain, so all three leave reset on the same edge.
module clock_reset (
  input  logic clk_core,
  input  logic clk_ahb,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic ahb_hresetn,
  output logic core_clock,
  output logic half_clock,
  output logic quarter_clock,
  output logic bus_clock,
  output logic rst_core_n,
  output logic rst_half_n,
  output logic rst_quarter_n,
  output logic datapath_reset,
  output logic bus_reset_n
);

  logic core_root;
  logic half_root;
  logic quarter_root;
  logic aligned_next;
  logic reset_release_n;
  logic release_now;

  // Clock root
  clock_divider u_divider (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_root(core_root),
    .half_root(half_root),
    .quarter_root(quarter_root),
    .aligned_next(aligned_next)
  );

  // Test clock muxes
  clock_mux u_core_mux (
    .functional_clock(core_root),
    .test_clock(scan_clk),
    .select(test_mode),
    .clock_out(core_clock)
  );

  clock_mux u_half_mux (
    .functional_clock(half_root),
    .test_clock(scan_clk),
    .select(test_mode),
    .clock_out(half_clock)
  );

  clock_mux u_quarter_mux (
    .functional_clock(quarter_root),
    .test_clock(scan_clk),
    .select(test_mode),
    .clock_out(quarter_clock)
  );

  clock_mux u_bus_mux (
    .functional_clock(clk_ahb),
    .test_clock(scan_clk),
    .select(test_mode),
    .clock_out(bus_clock)
  );

  // Datapath reset sequencer
  reset_synchronizer u_core_reset_sync (
    .clk(core_clock),
    .reset_in_n(rst_n),
    .reset_out_n(reset_release_n)
  );

  assign release_now = reset_release_n && aligned_next;

  always_ff @(posedge core_clock) begin
    rst_core_n <= reset_release_n && (rst_core_n || release_now);
    datapath_reset <= !(reset_release_n && (rst_core_n || release_now));
  end

  always_ff @(posedge half_clock) begin
    rst_half_n <= reset_release_n && (rst_half_n || release_now);
  end

  always_ff @(posedge quarter_clock) begin
    rst_quarter_n <= reset_release_n && (rst_quarter_n || release_now);
  end

  // Register bus reset
  reset_synchronizer u_bus_reset_sync (
    .clk(bus_clock),
    .reset_in_n(ahb_hresetn),
    .reset_out_n(bus_reset_n)
  );

endmodule
