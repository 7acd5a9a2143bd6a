// Symbol aligner top level: eight lane partitions with their banks and bank
// controllers, the tracking loop, the register file and the clock root.
module symbol_aligner (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [7:0]   rx_valid,
  input  logic [7:0]   rx_carrier,
  input  logic [7:0]   rx_sop,
  input  logic [7:0]   rx_ecp,
  input  logic [255:0] rx_data,
  output logic [7:0]   fft_valid,
  output logic [7:0]   fft_carrier,
  output logic [7:0]   fft_sop,
  output logic [7:0]   fft_ecp,
  output logic [255:0] fft_data,

  input  logic         clk_ahb,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  // Bits 77:72 belong to the top's own chains, which are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [77:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [77:0]  scan_out
);

  // Clocks and resets
  logic core_clock;
  logic half_clock;
  logic quarter_clock;
  logic bus_clock;
  logic rst_core_n;
  logic rst_half_n;
  logic rst_quarter_n;
  logic datapath_reset;
  logic bus_reset_n;

  // Metric and update ports of all lanes
  logic [7:0]       metric_req;
  logic [7:0]       metric_carrier;
  logic [7:0][4:0]  metric_lag;
  logic [7:0][31:0] metric_prev;
  logic [7:0][31:0] metric_peak;
  logic [7:0][31:0] metric_next;
  logic [7:0][31:0] metric_energy;
  logic [7:0][9:0]  metric_timing;
  logic [7:0]       metric_ecp;
  logic [7:0]       metric_ack;
  logic [7:0]       update_req;
  logic [7:0]       update_carrier;
  logic [7:0][9:0]  update_timing;
  logic [7:0][23:0] update_phase;
  logic [7:0][23:0] update_step;

  // Configuration and status
  logic [15:0] carrier_enable;
  logic [15:0] rho;
  logic [31:0] energy_threshold;
  logic [15:0] proportional_gain;
  logic [15:0] integral_gain;
  logic [15:0] capture_complete;
  logic [7:0]  alternation_error;
  logic [15:0] limit_status;
  logic [15:0] limit_clear;

  // Register port of the loop
  logic        loop_request;
  logic        loop_write;
  logic [3:0]  loop_carrier;
  logic [1:0]  loop_select;
  logic [31:0] loop_write_data;
  logic        loop_done;
  logic [31:0] loop_read_data;

  clock_reset u_clock_reset (
    .clk_core(clk_core),
    .clk_ahb(clk_ahb),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .ahb_hresetn(ahb_hresetn),
    .core_clock(core_clock),
    .half_clock(half_clock),
    .quarter_clock(quarter_clock),
    .bus_clock(bus_clock),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .datapath_reset(datapath_reset),
    .bus_reset_n(bus_reset_n)
  );

  // Lanes, bank controllers and banks
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic             ring_wr_valid;
    logic             ring_wr_carrier;
    logic [7:0]       ring_wr_win_addr;
    logic             ring_wr_cap;
    logic [7:0]       ring_wr_cap_addr;
    logic [63:0]      ring_wr_data;
    logic             ring_rd_valid;
    logic             ring_rd_carrier;
    logic [7:0]       ring_rd_win_addr;
    logic             ring_rd_cap;
    logic [7:0]       ring_rd_cap_addr;
    logic             ring_rsp_valid;
    logic             ring_rsp_carrier;
    logic             ring_rsp_cap;
    logic [63:0]      ring_rsp_win_data;
    logic [63:0]      ring_rsp_cap_data;
    logic [3:0]       bank_enable;
    logic [3:0]       bank_write;
    logic [3:0][7:0]  bank_address;
    logic [3:0][63:0] bank_write_data;
    logic [3:0][63:0] bank_read_data;

    aligner_lane u_lane (
      .clk_core(core_clock),
      .clk_half(half_clock),
      .rst_core_n(rst_core_n),
      .rst_half_n(rst_half_n),
      .rx_valid(rx_valid[lane]),
      .rx_carrier(rx_carrier[lane]),
      .rx_sop(rx_sop[lane]),
      .rx_ecp(rx_ecp[lane]),
      .rx_data(rx_data[32 * lane +: 32]),
      .fft_valid(fft_valid[lane]),
      .fft_carrier(fft_carrier[lane]),
      .fft_sop(fft_sop[lane]),
      .fft_ecp(fft_ecp[lane]),
      .fft_data(fft_data[32 * lane +: 32]),
      .ring_wr_valid(ring_wr_valid),
      .ring_wr_carrier(ring_wr_carrier),
      .ring_wr_win_addr(ring_wr_win_addr),
      .ring_wr_cap(ring_wr_cap),
      .ring_wr_cap_addr(ring_wr_cap_addr),
      .ring_wr_data(ring_wr_data),
      .ring_rd_valid(ring_rd_valid),
      .ring_rd_carrier(ring_rd_carrier),
      .ring_rd_win_addr(ring_rd_win_addr),
      .ring_rd_cap(ring_rd_cap),
      .ring_rd_cap_addr(ring_rd_cap_addr),
      .ring_rsp_valid(ring_rsp_valid),
      .ring_rsp_carrier(ring_rsp_carrier),
      .ring_rsp_cap(ring_rsp_cap),
      .ring_rsp_win_data(ring_rsp_win_data),
      .ring_rsp_cap_data(ring_rsp_cap_data),
      .metric_req(metric_req[lane]),
      .metric_carrier(metric_carrier[lane]),
      .metric_lag(metric_lag[lane]),
      .metric_prev(metric_prev[lane]),
      .metric_peak(metric_peak[lane]),
      .metric_next(metric_next[lane]),
      .metric_energy(metric_energy[lane]),
      .metric_timing(metric_timing[lane]),
      .metric_ecp(metric_ecp[lane]),
      .metric_ack(metric_ack[lane]),
      .update_req(update_req[lane]),
      .update_carrier(update_carrier[lane]),
      .update_timing(update_timing[lane]),
      .update_phase(update_phase[lane]),
      .update_step(update_step[lane]),
      .cfg_enable(carrier_enable[2 * lane +: 2]),
      .cfg_rho(rho),
      .status_capture_complete(capture_complete[2 * lane +: 2]),
      .status_alternation(alternation_error[lane]),
      .scan_en(scan_en),
      .scan_in(scan_in[9 * lane +: 9]),
      .scan_out(scan_out[9 * lane +: 9])
    );

    bank_ctrl u_bank_ctrl (
      .clk(half_clock),
      .reset_n(rst_half_n),
      .scan_enable(scan_en),
      .ring_wr_valid(ring_wr_valid),
      .ring_wr_carrier(ring_wr_carrier),
      .ring_wr_win_addr(ring_wr_win_addr),
      .ring_wr_cap(ring_wr_cap),
      .ring_wr_cap_addr(ring_wr_cap_addr),
      .ring_wr_data(ring_wr_data),
      .ring_rd_valid(ring_rd_valid),
      .ring_rd_carrier(ring_rd_carrier),
      .ring_rd_win_addr(ring_rd_win_addr),
      .ring_rd_cap(ring_rd_cap),
      .ring_rd_cap_addr(ring_rd_cap_addr),
      .ring_rsp_valid(ring_rsp_valid),
      .ring_rsp_carrier(ring_rsp_carrier),
      .ring_rsp_cap(ring_rsp_cap),
      .ring_rsp_win_data(ring_rsp_win_data),
      .ring_rsp_cap_data(ring_rsp_cap_data),
      .bank_enable(bank_enable),
      .bank_write(bank_write),
      .bank_address(bank_address),
      .bank_write_data(bank_write_data),
      .bank_read_data(bank_read_data)
    );

    // Banks 0 and 1 are carrier 0's window and capture, 2 and 3 carrier 1's
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      bank_ram u_bank (
        .clk(half_clock),
        .enable(bank_enable[bank]),
        .write(bank_write[bank]),
        .address(bank_address[bank]),
        .write_data(bank_write_data[bank]),
        .read_data(bank_read_data[bank])
      );
    end
  end

  assign scan_out[77:72] = '0;

  // Tracking loop
  tracking_loop u_tracking_loop (
    .clk(quarter_clock),
    .reset_n(rst_quarter_n),
    .scan_enable(scan_en),
    .metric_req(metric_req),
    .metric_carrier(metric_carrier),
    .metric_lag(metric_lag),
    .metric_prev(metric_prev),
    .metric_peak(metric_peak),
    .metric_next(metric_next),
    .metric_energy(metric_energy),
    .metric_timing(metric_timing),
    .metric_ecp(metric_ecp),
    .metric_ack(metric_ack),
    .update_req(update_req),
    .update_carrier(update_carrier),
    .update_timing(update_timing),
    .update_phase(update_phase),
    .update_step(update_step),
    .energy_threshold(energy_threshold),
    .proportional_gain(proportional_gain),
    .integral_gain(integral_gain),
    .register_request(loop_request),
    .register_write(loop_write),
    .register_carrier(loop_carrier),
    .register_select(loop_select),
    .register_write_data(loop_write_data),
    .register_done(loop_done),
    .register_read_data(loop_read_data),
    .limit_status(limit_status),
    .limit_clear(limit_clear)
  );

  // Register file
  ahb_regs u_ahb_regs (
    .bus_clock(bus_clock),
    .bus_reset_n(bus_reset_n),
    .datapath_reset(datapath_reset),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .quarter_clock(quarter_clock),
    .quarter_reset_n(rst_quarter_n),
    .carrier_enable(carrier_enable),
    .rho(rho),
    .energy_threshold(energy_threshold),
    .proportional_gain(proportional_gain),
    .integral_gain(integral_gain),
    .capture_complete(capture_complete),
    .alternation_error(alternation_error),
    .limit_status(limit_status),
    .limit_clear(limit_clear),
    .loop_request(loop_request),
    .loop_write(loop_write),
    .loop_carrier(loop_carrier),
    .loop_select(loop_select),
    .loop_write_data(loop_write_data),
    .loop_done(loop_done),
    .loop_read_data(loop_read_data)
  );

endmodule
