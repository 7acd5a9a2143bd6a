// Self-checking top-level testbench of symbol_aligner

`timescale 1ns/1ps

module symbol_aligner_tb;
  import aligner_tb_pkg::*;

  // Design ports
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic [7:0] rx_valid = '0;
  logic [7:0] rx_carrier = '0;
  logic [7:0] rx_sop = '0;
  logic [7:0] rx_ecp = '0;
  logic [255:0] rx_data = '0;
  logic [7:0] fft_valid;
  logic [7:0] fft_carrier;
  logic [7:0] fft_sop;
  logic [7:0] fft_ecp;
  logic [255:0] fft_data;
  logic clk_ahb = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [77:0] scan_in = '0;
  logic [77:0] scan_out;

  // Bus HREADY: the HREADYOUT of the slave that owns the data phase. No slave
  // owns one after a reset, and another slave's wait state is hready_hold.
  logic hready_hold = 1'b0;
  logic own_data_phase = 1'b0;
  assign ahb_hready = own_data_phase ? ahb_hreadyout : ~hready_hold;

  always @(posedge clk_ahb or negedge ahb_hresetn) begin
    if (!ahb_hresetn) own_data_phase <= 1'b0;
    else if (ahb_hready) own_data_phase <= ahb_hsel;
  end

  symbol_aligner dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_carrier(rx_carrier),
    .rx_sop(rx_sop),
    .rx_ecp(rx_ecp),
    .rx_data(rx_data),
    .fft_valid(fft_valid),
    .fft_carrier(fft_carrier),
    .fft_sop(fft_sop),
    .fft_ecp(fft_ecp),
    .fft_data(fft_data),
    .clk_ahb(clk_ahb),
    .ahb_hresetn(ahb_hresetn),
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
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control and error count
  string test_name = "workload";
  int seed_argument = -1;
  real period_ns = 0.941;
  int errors = 0;
  int max_messages = 40;
  bit trace_bus = 1'b0;
  int reads_checked = 0;
  int samples_checked = 0;
  int windows_seen = 0;
  bit monitors_on = 1'b0;
  bit ahb_monitor_on = 1'b0;
  bit streaming = 1'b0;
  bit scan_running = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= max_messages)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  // Clocks
  real core_high = 0.470;
  real core_low = 0.471;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high = $floor(period_ns * 500.0) / 1000.0;
    core_low = period_ns - core_high;
    forever begin
      #(core_low) clk_core = 1'b1;
      #(core_high) clk_core = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #2.0 clk_ahb = ~clk_ahb;
  end

  initial begin
    forever begin
      if (scan_running) #5.0 scan_clk = ~scan_clk;
      else @(scan_running);
    end
  end

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // Case file
  logic [31:0] case_mem [CASE_WORDS];
  logic [15:0] sine_mem [4096];
  int lags;
  logic [31:0] stream_seed;
  longint pre;
  longint stream_length;
  int gap_permille;
  logic [31:0] ecp_mask;
  int symbol_count;
  int symbols;
  int action_count;
  int action_offset;
  int window_count;
  int window_offset;
  int alternative_offset;
  int carrier_offset;

  function automatic logic [31:0] word(int index);
    return case_mem[index];
  endfunction

  function automatic int symbol_ecp(int s);
    if (s < 0 || s > 31) return 0;
    return int'(ecp_mask[s]);
  endfunction

  function automatic int symbol_cp(int s);
    return symbol_ecp(s) ? CP_EXTENDED : CP_NORMAL;
  endfunction

  longint symbol_start [MAX_SYMBOLS + 2];

  function automatic longint start_of(int s);
    if (s < 0) return pre + longint'(s) * (BODY + CP_NORMAL);
    return symbol_start[s];
  endfunction

  // Carrier stimulus parameters
  int mode [16];
  int tone_count [16];
  int amp_shift [16];
  int repeat_content [16];
  longint tau0 [16];
  longint drift [16];
  longint dc_value [16];
  longint bump_position [16];
  longint bump_delta [16];
  logic [31:0] missing_mask [16];
  int extra_symbol [16];
  longint extra_index [16];

  // Windows
  int window_carrier [];
  longint window_sop [];
  int window_cp [];
  int window_extended [];
  bit window_required [];
  bit window_check [];
  longint window_timing [];
  longint window_phase [];
  longint window_step [];
  int window_received [];

  int window_first [16];
  int window_last [16];

  task automatic load_case();
    string path;
    path = {"tests/cases/", test_name, ".hex"};
    foreach (case_mem[i]) case_mem[i] = '0;
    $readmemh(path, case_mem);
    $readmemh("tests/cases/sine_table.hex", sine_mem);
    if (case_mem[0] != CASE_MAGIC) begin
      fail({"cannot read case file ", path});
      finish_run();
    end
    lags = int'(word(1));
    if (lags != SEARCH_LAGS)
      fail($sformatf("case file made for %0d search lags, the design has %0d", lags, SEARCH_LAGS));
    stream_seed = word(2);
    pre = longint'(word(3));
    stream_length = longint'(word(4));
    gap_permille = int'(word(5));
    ecp_mask = word(6);
    symbol_count = int'(word(7));
    action_count = int'(word(8));
    action_offset = int'(word(9));
    window_count = int'(word(10));
    window_offset = int'(word(11));
    alternative_offset = int'(word(12));
    carrier_offset = int'(word(13));
    symbols = int'(word(14));
    if (seed_argument >= 0 && 32'(seed_argument) != stream_seed)
      fail($sformatf("+seed=%0d does not match the case file seed %0d", seed_argument, stream_seed));
    symbol_start[0] = pre;
    for (int s = 1; s < MAX_SYMBOLS + 2; s++)
      symbol_start[s] = symbol_start[s - 1] + BODY + symbol_cp(s - 1);
    for (int q = 0; q < 16; q++) begin
      int base;
      base = carrier_offset + q * CARRIER_WORDS;
      mode[q] = int'(word(base));
      tone_count[q] = int'(word(base + 1));
      amp_shift[q] = int'(word(base + 2));
      repeat_content[q] = int'(word(base + 3));
      tau0[q] = sign_extend(word(base + 4));
      drift[q] = sign_extend(word(base + 5));
      dc_value[q] = sign_extend(word(base + 6));
      bump_position[q] = sign_extend(word(base + 7));
      bump_delta[q] = sign_extend(word(base + 8));
      missing_mask[q] = word(base + 9);
      extra_symbol[q] = int'(sign_extend(word(base + 10)));
      extra_index[q] = sign_extend(word(base + 11));
    end
    window_carrier = new[window_count];
    window_sop = new[window_count];
    window_cp = new[window_count];
    window_extended = new[window_count];
    window_required = new[window_count];
    window_check = new[window_count];
    window_timing = new[window_count];
    window_phase = new[window_count];
    window_step = new[window_count];
    window_received = new[window_count];
    for (int q = 0; q < 16; q++) begin
      window_first[q] = window_count;
      window_last[q] = -1;
    end
    for (int e = 0; e < window_count; e++) begin
      int base;
      logic [31:0] flags;
      base = window_offset + e * WINDOW_WORDS;
      flags = word(base + 2);
      window_carrier[e] = int'(word(base));
      window_sop[e] = longint'(word(base + 1));
      window_cp[e] = int'(flags[15:0]);
      window_extended[e] = int'(flags[16]);
      window_required[e] = flags[17];
      window_check[e] = flags[18];
      window_timing[e] = sign_extend(word(base + 3));
      window_phase[e] = longint'(word(base + 4));
      window_step[e] = sign_extend(word(base + 5));
      window_received[e] = -1;
      if (e < window_first[window_carrier[e]]) window_first[window_carrier[e]] = e;
      window_last[window_carrier[e]] = e;
    end
  endtask

  // Stimulus
  longint sample_index [16];
  int true_symbol [16];
  int nominal_symbol [16];
  int tone_symbol [16];
  int tone_bin [16][8];
  longint tone_amplitude [16][8];
  logic [31:0] tone_theta [16][8];
  logic [31:0] ring [16][4096];
  logic [31:0] gap_state = 32'h1;
  bit next_carrier [8];
  bit last_carrier [8];
  int inject_stage [8];
  bit inject_sop [8];
  int inject_idle [8];
  int inject_carrier [8];
  longint figure_start_cycle [8];
  longint figure_end_cycle [8];

  initial begin
    for (int q = 0; q < 16; q++) begin
      sample_index[q] = 0;
      true_symbol[q] = -1;
      nominal_symbol[q] = -1;
      tone_symbol[q] = -1000;
      foreach (ring[q][i]) ring[q][i] = '0;
    end
    for (int l = 0; l < 8; l++) begin
      next_carrier[l] = 1'b0;
      last_carrier[l] = 1'b1;
      inject_stage[l] = 0;
      inject_sop[l] = 1'b0;
      inject_idle[l] = 0;
      inject_carrier[l] = -1;
      figure_start_cycle[l] = -1;
      figure_end_cycle[l] = -1;
    end
  end

  function automatic longint true_start(int q, int s);
    return start_of(s) * 4096 + tau0[q] + longint'(s) * drift[q];
  endfunction

  function automatic void load_tones(int q, int s);
    logic [31:0] state;
    int content;
    content = repeat_content[q] ? 0 : s;
    state = lfsr_next(symbol_state(stream_seed, q, content));
    for (int k = 0; k < tone_count[q]; k++) begin
      state = lfsr_next(state);
      tone_bin[q][k] = int'((state >> 4) & 32'h7FF) - 1024;
      tone_amplitude[q][k] = longint'((1024 + ((state >> 20) & 32'h7FF)) >> amp_shift[q]);
      state = lfsr_next(state);
      tone_theta[q][k] = state;
    end
    tone_symbol[q] = s;
  endfunction

  function automatic logic [31:0] make_sample(int q, longint n);
    longint value_i, value_q, body, product;
    logic [31:0] phase;
    int index;
    while (n >= start_of(nominal_symbol[q] + 1)) nominal_symbol[q]++;
    if (mode[q] == MODE_ZERO) return '0;
    if (mode[q] == MODE_SQUARE) begin
      value_i = n[1] ? -dc_value[q] : dc_value[q];
      return {saturate16(value_i), saturate16(-value_i)};
    end
    if (mode[q] == MODE_DC) begin
      value_i = dc_value[q];
      if (bump_delta[q] != 0 && bump_position[q] >= 0 && nominal_symbol[q] >= 0
          && n == start_of(nominal_symbol[q]) + bump_position[q])
        value_i += bump_delta[q];
      return {saturate16(value_i), 16'h0000};
    end
    while (n * 4096 >= true_start(q, true_symbol[q] + 1)) true_symbol[q]++;
    if (tone_symbol[q] != true_symbol[q]) load_tones(q, true_symbol[q]);
    body = n * 4096 - true_start(q, true_symbol[q]) - longint'(symbol_cp(true_symbol[q])) * 4096;
    value_i = 0;
    value_q = 0;
    for (int k = 0; k < tone_count[q]; k++) begin
      product = longint'(tone_bin[q][k]) * body * 256;
      phase = tone_theta[q][k] + product[31:0];
      index = int'(phase[31:20]);
      value_i += (tone_amplitude[q][k] * longint'(signed'(sine_mem[(index + 1024) & 4095]))) >>> 15;
      value_q += (tone_amplitude[q][k] * longint'(signed'(sine_mem[index]))) >>> 15;
    end
    return {saturate16(value_i), saturate16(value_q)};
  endfunction

  function automatic bit sop_at(int q, longint n, output bit ecp);
    ecp = 1'b0;
    if (extra_symbol[q] >= 0 && n == start_of(extra_symbol[q]) + extra_index[q]) return 1'b1;
    if (nominal_symbol[q] >= 0 && nominal_symbol[q] < symbol_count && n == start_of(nominal_symbol[q])) begin
      if (nominal_symbol[q] < 32 && missing_mask[q][nominal_symbol[q]]) return 1'b0;
      ecp = bit'(symbol_ecp(nominal_symbol[q]));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Inputs change on the falling edge, half a cycle before the design samples them
  always @(negedge clk_core) begin
    bit present;
    present = 1'b1;
    if (gap_permille > 0) begin
      gap_state = lfsr_next(gap_state);
      present = (gap_state & 32'h3FF) >= 32'((gap_permille * 1024) / 1000);
    end
    for (int l = 0; l < 8; l++) begin
      int c, q;
      logic [31:0] sample;
      bit sop, ecp;
      rx_valid[l] = 1'b0;
      rx_carrier[l] = 1'($urandom);
      rx_sop[l] = 1'($urandom);
      rx_ecp[l] = 1'($urandom);
      rx_data[32 * l +: 32] = $urandom;
      if (!streaming) continue;
      // A repeat of a chosen carrier waits until that carrier's sample has gone ahead
      if (inject_stage[l] == 1 && (inject_carrier[l] < 0 || inject_carrier[l] == int'(last_carrier[l]))) begin
        // Repeated carrier: dropped by the lane, so the carrier streams go on unchanged.
        // Idle cycles ahead of it must not hide the repeat.
        if (inject_idle[l] > 0) begin
          inject_idle[l]--;
          continue;
        end
        rx_valid[l] = 1'b1;
        rx_carrier[l] = last_carrier[l];
        rx_sop[l] = inject_sop[l];
        inject_stage[l] = 0;
        continue;
      end
      // At stage 2 the sample ahead of the repeated one is presented whatever the gaps
      if (!present && inject_stage[l] != 2) continue;
      c = int'(next_carrier[l]);
      q = 2 * l + c;
      if (sample_index[q] >= stream_length) continue;
      sample = make_sample(q, sample_index[q]);
      sop = sop_at(q, sample_index[q], ecp);
      ring[q][sample_index[q] & 4095] = sample;
      rx_valid[l] = 1'b1;
      rx_carrier[l] = 1'(c);
      rx_sop[l] = sop;
      rx_ecp[l] = sop ? ecp : 1'($urandom);
      rx_data[32 * l +: 32] = sample;
      if (c == 0 && sample_index[q] == pre) figure_start_cycle[l] = core_cycle;
      if (c == 1 && sample_index[q] == start_of(symbols) - 1) figure_end_cycle[l] = core_cycle;
      sample_index[q]++;
      if (inject_stage[l] == 2) inject_stage[l] = 1;
      last_carrier[l] = 1'(c);
      next_carrier[l] = ~next_carrier[l];
    end
  end

  // FFT port monitor
  int active_window [16];
  longint window_position [16];
  int next_window [16];
  longint delivered [8];
  int quiet_cycles = 0;

  initial begin
    for (int q = 0; q < 16; q++) begin
      active_window[q] = -1;
      window_position[q] = 0;
      next_window[q] = 0;
    end
    for (int l = 0; l < 8; l++) delivered[l] = 0;
  end

  function automatic logic [31:0] expected_sample(int e, longint b);
    longint j, total, offset, m, r, newest;
    int q;
    logic [31:0] taps [4];
    q = window_carrier[e];
    j = window_cp[e] + b;
    total = (window_timing[e] <<< 24) + window_phase[e] + (j - LOAD_INDEX) * window_step[e];
    offset = total >>> 24;
    m = (total & 64'hFF_FFFF) >>> 8;
    r = window_sop[e] + j + offset;
    newest = sample_index[q] - 1;
    if (r - 1 < 0 || r + 2 > newest || r - 1 <= newest - 4096) begin
      fail($sformatf("carrier %0d window at %0d output %0d needs input %0d..%0d, presented up to %0d",
                     q, window_sop[e], j, r - 1, r + 2, newest));
      return 'x;
    end
    for (int t = 0; t < 4; t++) taps[t] = ring[q][(r - 1 + t) & 4095];
    return {cubic(sign_extend({{16{taps[0][31]}}, taps[0][31:16]}), sign_extend({{16{taps[1][31]}}, taps[1][31:16]}),
                  sign_extend({{16{taps[2][31]}}, taps[2][31:16]}), sign_extend({{16{taps[3][31]}}, taps[3][31:16]}), m),
            cubic(sign_extend({{16{taps[0][15]}}, taps[0][15:0]}), sign_extend({{16{taps[1][15]}}, taps[1][15:0]}),
                  sign_extend({{16{taps[2][15]}}, taps[2][15:0]}), sign_extend({{16{taps[3][15]}}, taps[3][15:0]}), m)};
  endfunction

  function automatic void close_window(int q, string reason);
    int e;
    e = active_window[q];
    if (e >= 0 && window_position[q] < BODY && window_required[e])
      fail($sformatf("carrier %0d window at %0d %s after %0d samples", q, window_sop[e], reason, window_position[q]));
    active_window[q] = -1;
  endfunction

  function automatic void start_window(int q, bit ecp);
    longint now, earliest, latest;
    int e;
    now = sample_index[q];
    close_window(q, "cut short by a new window");
    e = next_window[q] > window_first[q] ? next_window[q] : window_first[q];
    while (e <= window_last[q]) begin
      earliest = window_sop[e] + DELAY + window_cp[e] - START_EARLY;
      latest = window_sop[e] + DELAY + window_cp[e] + START_LATE;
      if (now < earliest) break;
      if (now <= latest) begin
        if (ecp != 1'(window_extended[e]))
          fail($sformatf("carrier %0d window at %0d: fft_ecp %0d, expected %0d", q, window_sop[e], ecp,
                         window_extended[e]));
        active_window[q] = e;
        window_position[q] = 0;
        window_received[e] = 0;
        next_window[q] = e + 1;
        windows_seen++;
        return;
      end
      if (window_required[e] && window_received[e] < 0)
        fail($sformatf("carrier %0d window at %0d did not start by input %0d", q, window_sop[e], latest));
      e++;
    end
    fail($sformatf("carrier %0d unexpected window start at input sample %0d", q, now));
    next_window[q] = e;
  endfunction

  // Edges counted from the rst_n fall, which may share a time step with an edge
  realtime reset_fall_time = 0.0;
  int reset_edges = 0;
  bit reset_reported = 1'b0;

  always @(posedge clk_core) begin
    bit draining, held;
    if (!rst_n && $realtime > reset_fall_time && reset_edges < 4) reset_edges++;
    if (!rst_n) quiet_cycles <= 10;
    else if (quiet_cycles > 0) quiet_cycles <= quiet_cycles - 1;
    // The lanes see the reset three edges late, so windows may go on until then
    draining = !rst_n && reset_edges < 4;
    held = (!rst_n && !draining) || (rst_n && quiet_cycles > 0);
    if (monitors_on) begin
      for (int l = 0; l < 8; l++) begin
        logic [31:0] data, expected;
        int q, e;
        data = fft_data[32 * l +: 32];
        if (!fft_valid[l]) begin
          if (data != 0 || fft_sop[l] || fft_ecp[l])
            fail($sformatf("lane %0d idle with data %08h sop %0d ecp %0d", l, data, fft_sop[l], fft_ecp[l]));
          continue;
        end
        if (draining) continue;
        if (held) begin
          if (!reset_reported)
            fail($sformatf("fft_valid %02h at the clk_core edge %0d after rst_n fell (rst_n %0d)", fft_valid,
                           reset_edges, rst_n));
          reset_reported = 1'b1;
          continue;
        end
        q = 2 * l + int'(fft_carrier[l]);
        if (fft_ecp[l] && !fft_sop[l])
          fail($sformatf("lane %0d fft_ecp without fft_sop", l));
        if (fft_sop[l]) start_window(q, fft_ecp[l]);
        e = active_window[q];
        if (e < 0) begin
          fail($sformatf("carrier %0d sample outside a window", q));
          continue;
        end
        if (window_check[e]) begin
          expected = expected_sample(e, window_position[q]);
          samples_checked++;
          if (data !== expected)
            fail($sformatf("carrier %0d window at %0d sample %0d: %08h, expected %08h (T %0d mu %06h step %0d)",
                           q, window_sop[e], window_position[q], data, expected, window_timing[e],
                           window_phase[e], window_step[e]));
        end
        window_position[q]++;
        window_received[e]++;
        if (window_sop[e] >= pre && window_sop[e] < start_of(symbols))
          delivered[l] += (window_position[q] == 1) ? longint'(window_cp[e]) + 1 : 1;
        if (window_position[q] == BODY) active_window[q] = -1;
      end
    end
  end

  task automatic cut_windows();
    for (int q = 0; q < 16; q++) active_window[q] = -1;
  endtask

  // A CONTROL write reaches the lanes within 4 clk_quarter cycles, 16 clk_core cycles, and an output
  // leaves the FFT port 14 clk_core cycles after its input sample is accepted (interface specification,
  // Register bus, and Resampler and framer). Two cycles more cover the write's alignment to
  // the lanes' clocks. By then a carrier whose enable bit the write cleared has sent the last sample of
  // its window in flight, so the monitor ends that window there, and any later sample of the carrier
  // must open a new window with fft_sop. A write that sets the bit again in the meantime may come
  // before the lane has seen it cleared, and then the window stays open.
  localparam int DISABLE_CYCLES = 4 * 4 + 14 + 2;
  longint enable_written [16] = '{default: -1};

  task automatic control_written(logic [31:0] value);
    for (int q = 0; q < 16; q++)
      if (value[q]) enable_written[q] = core_cycle;
    fork
      begin
        automatic logic [15:0] cleared = ~value[15:0];
        automatic longint written = core_cycle;
        repeat (DISABLE_CYCLES) @(posedge clk_core);
        for (int q = 0; q < 16; q++)
          if (cleared[q] && enable_written[q] < written) close_window(q, "cut short by disabling its carrier");
      end
    join_none
  endtask

  // Bus master; signals change half a nanosecond after the clk_ahb edge
  localparam real AHB_DRIVE = 0.5;
  localparam real AHB_SAMPLE = 3.2;
  localparam int STATUS_OKAY = 0;
  localparam int STATUS_ERROR = 1;
  localparam int STATUS_RESET = 2;
  localparam int STATUS_TIMEOUT = 3;

  task automatic ahb_cycle();
    @(posedge clk_ahb);
    #(AHB_DRIVE);
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = 12'($urandom);
  endtask

  task automatic ahb_access(input logic [11:0] address, input bit write, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data, output int status,
                            input logic [1:0] trans = HTRANS_NONSEQ);
    bit ready, response, bus_reset;
    int waits;
    read_data = '0;
    ahb_hsel = 1'b1;
    ahb_htrans = trans;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    do begin
      #(AHB_SAMPLE);
      ready = ahb_hready;
      bus_reset = !ahb_hresetn;
      ahb_cycle();
      if (!ready) waits++;
      if (waits > 200) begin
        fail($sformatf("bus transfer to %03h not taken after 200 cycles", address));
        break;
      end
    end while (!ready && !bus_reset);
    ahb_idle();
    ahb_hwdata = write ? write_data : $urandom;
    waits = 0;
    forever begin
      #(AHB_SAMPLE);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      bus_reset = bus_reset || !ahb_hresetn;
      ahb_cycle();
      if (bus_reset) begin
        status = STATUS_RESET;
        break;
      end
      if (ready) begin
        status = response ? STATUS_ERROR : STATUS_OKAY;
        break;
      end
      if (++waits > 200) begin
        fail($sformatf("bus access to %03h still waiting after 200 cycles", address));
        status = STATUS_TIMEOUT;
        break;
      end
    end
    ahb_hwdata = $urandom;
    if (write && status == STATUS_OKAY && address == REG_CONTROL) control_written(write_data);
    if (trace_bus)
      $display("[%0t] bus %s %03h size %0d data %08h status %0d waits %0d", $time, write ? "write" : "read",
               address, size, write ? write_data : read_data, status, waits);
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    int status;
    ahb_access(address, 1'b1, 3'd2, data, unused, status);
    if (status != STATUS_OKAY)
      fail($sformatf("write of %08h to %03h ended with status %0d", data, address, status));
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data);
    int status;
    ahb_access(address, 1'b0, 3'd2, '0, data, status);
    if (status != STATUS_OKAY)
      fail($sformatf("read of %03h ended with status %0d", address, status));
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    bus_read(address, value);
    reads_checked++;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read of %03h: %08h, expected %08h under mask %08h", address, value, expected, mask));
  endtask

  task automatic expect_error(logic [11:0] address, bit write, logic [2:0] size = 3'd2);
    logic [31:0] unused;
    int status;
    ahb_access(address, write, size, $urandom, unused, status);
    if (status != STATUS_ERROR)
      fail($sformatf("%s of %03h size %0d ended with status %0d, expected ERROR", write ? "write" : "read",
                     address, size, status));
  endtask

  // Bus protocol monitor, sampled just before each clk_ahb edge
  bit data_phase = 1'b0;
  bit error_first = 1'b0;
  int data_phase_cycles = 0;

  always @(posedge clk_ahb) begin
    #(AHB_DRIVE + AHB_SAMPLE);
    if (!ahb_hresetn) begin
      if (ahb_monitor_on && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("bus reset: hreadyout %0d hresp %0d", ahb_hreadyout, ahb_hresp));
      data_phase = 1'b0;
      error_first = 1'b0;
    end else if (ahb_monitor_on) begin
      if (data_phase) begin
        data_phase_cycles++;
        if (error_first) begin
          if (!ahb_hresp || !ahb_hreadyout)
            fail($sformatf("second ERROR cycle: hreadyout %0d hresp %0d", ahb_hreadyout, ahb_hresp));
          error_first = 1'b0;
        end else if (ahb_hresp && ahb_hreadyout) begin
          fail("one-cycle ERROR response");
        end else if (ahb_hresp) begin
          error_first = 1'b1;
        end
        if (ahb_hreadyout) data_phase = 1'b0;
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("idle bus: hreadyout %0d hresp %0d", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        data_phase = 1'b1;
        data_phase_cycles = 0;
      end
    end else begin
      data_phase = 1'b0;
      error_first = 1'b0;
    end
  end

  // Scenario actions
  function automatic longint now_sample();
    return sample_index[0];
  endfunction

  task automatic wait_sample(longint target);
    while (now_sample() < target && streaming) @(posedge clk_ahb);
    ahb_cycle();
  endtask

  task automatic wait_ahb_cycles(int count);
    repeat (count) ahb_cycle();
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Settled tracking, checked against the true start and drift rather than the model
  longint track_offset_sum [16];
  int track_reads [16];

  initial begin
    for (int q = 0; q < 16; q++) begin
      track_offset_sum[q] = 0;
      track_reads[q] = 0;
    end
  end

  function automatic bit tracked(int q);
    longint half;
    half = longint'(SEARCH_LAGS / 2) * 4096;
    return tau0[q] >= -half && tau0[q] < half && drift[q] >= -TRACK_DRIFT && drift[q] <= TRACK_DRIFT;
  endfunction

  function automatic void check_tracking(int q, longint time_sample, logic [31:0] values [4]);
    int s;
    longint estimate, truth;
    if (!tracked(q)) return;
    s = 0;
    while (start_of(s + 1) <= time_sample) s++;
    if (s < TRACK_SETTLED) return;
    estimate = (sign_extend({{22{values[0][9]}}, values[0][9:0]}) <<< 24) + longint'(values[1][23:0]);
    truth = (tau0[q] + longint'(s) * drift[q]) <<< 12;
    if (estimate - truth > TRACK_TIMING || truth - estimate > TRACK_TIMING)
      fail($sformatf("carrier %0d symbol %0d: estimate %0.3f, true start %0.3f", q, s, real'(estimate) / 16777216.0,
                     real'(truth) / 16777216.0));
    track_offset_sum[q] += sign_extend(values[2]);
    track_reads[q]++;
  endfunction

  function automatic void check_tracking_offsets();
    int checked;
    longint mean;
    checked = 0;
    for (int q = 0; q < 16; q++) begin
      if (!tracked(q)) continue;
      checked++;
      if (track_reads[q] == 0) begin
        fail($sformatf("carrier %0d: no state read after symbol %0d", q, TRACK_SETTLED));
        continue;
      end
      mean = track_offset_sum[q] / track_reads[q];
      if (mean - (drift[q] <<< 12) > TRACK_OFFSET || (drift[q] <<< 12) - mean > TRACK_OFFSET)
        fail($sformatf("carrier %0d: mean OFFSET %0.4f over %0d reads, drift %0.4f", q, real'(mean) / 16777216.0,
                       track_reads[q], real'(drift[q]) / 4096.0));
    end
    if (checked == 0) fail("no carrier starts inside the search window");
  endfunction

  task automatic check_state(int action_base);
    int q, count, first;
    logic [31:0] values [4];
    logic [31:0] masks [4];
    bit matched;
    q = int'(word(action_base + 4));
    count = int'(word(action_base + 8));
    first = int'(word(action_base + 9));
    for (int k = 0; k < 4; k++) begin
      bus_read(REG_TIMING_INT + 12'(16 * q + 4 * k), values[k]);
      masks[k] = word(action_base + 10 + k);
    end
    reads_checked += 4;
    matched = 1'b0;
    for (int a = 0; a < count && !matched; a++) begin
      matched = 1'b1;
      for (int k = 0; k < 4; k++)
        if ((values[k] & masks[k]) != (word(alternative_offset + 4 * (first + a) + k) & masks[k]))
          matched = 1'b0;
    end
    if (!matched) begin
      fail($sformatf("carrier %0d state T %03h mu %06h nu %08h peak %08h matches none of %0d permitted",
                     q, values[0], values[1], values[2], values[3], count));
      for (int a = 0; a < count && a < 4; a++)
        $display("        permitted T %03h mu %06h nu %08h peak %08h under masks %08h %08h %08h %08h",
                 word(alternative_offset + 4 * (first + a)), word(alternative_offset + 4 * (first + a) + 1),
                 word(alternative_offset + 4 * (first + a) + 2), word(alternative_offset + 4 * (first + a) + 3),
                 masks[0], masks[1], masks[2], masks[3]);
    end
    if (test_name == "tracking") check_tracking(q, sign_extend(word(action_base)), values);
  endtask

  task automatic run_action(int index);
    int base, kind;
    longint time_sample;
    logic [31:0] address, data, extra;
    base = action_offset + index * ACTION_WORDS;
    time_sample = sign_extend(word(base));
    kind = int'(word(base + 1));
    address = word(base + 2);
    data = word(base + 3);
    extra = word(base + 4);
    if (time_sample >= 0) begin
      wait_sample(time_sample);
      if (now_sample() - time_sample > longint'(word(base + 5)))
        fail($sformatf("action %0d (kind %0d) started at sample %0d, %0d late", index, kind, now_sample(),
                       now_sample() - time_sample));
    end
    case (kind)
      ACT_WRITE: bus_write(address[11:0], data);
      ACT_READ: check_read(address[11:0], word(base + 6), word(base + 7));
      ACT_STATE: check_state(base);
      ACT_BURST: begin
        do bus_write(address[11:0], data);
        while (now_sample() < longint'(extra));
      end
      ACT_ALTERNATION: begin
        inject_sop[extra] = data[0];
        inject_idle[extra] = int'(data[15:8]);
        inject_carrier[extra] = data[1] ? int'(data[2]) : -1;
        inject_stage[extra] = 1;
      end
      ACT_RESET_CORE: reset_datapath_in_traffic(int'(data), int'(extra));
      ACT_RESET_AHB: reset_bus_in_traffic(int'(data));
      ACT_RESET_BOTH: reset_both_in_traffic(int'(data), int'(extra));
      ACT_PROCEDURE: begin
        if (extra == PROC_REGISTERS) register_procedure();
        else if (extra == PROC_ERRORS) error_procedure();
        else if (extra == PROC_BUS_RELEASE) bus_release_procedure();
        else if (extra == PROC_BUS_CUT) bus_cut_procedure();
        else fail($sformatf("unknown procedure %0d", extra));
      end
      default: fail($sformatf("unknown action kind %0d", kind));
    endcase
  endtask

  // Resets
  task automatic assert_datapath_reset();
    reset_fall_time = $realtime;
    reset_edges = 0;
    reset_reported = 1'b0;
    rst_n = 1'b0;
    cut_windows();
  endtask

  task automatic pulse_datapath_reset(int cycles, output realtime fall, output realtime rise);
    assert_datapath_reset();
    fall = $realtime;
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    rise = $realtime;
  endtask

  // A repeated carrier right after the datapath reset. The sample ahead of it is
  // presented 10 clk_core cycles after rst_n rises, so the lane must take both and
  // flag the second.
  int reset_inject_lane = NO_LANE;

  always @(posedge rst_n) begin
    int lane;
    lane = reset_inject_lane;
    reset_inject_lane = NO_LANE;
    if (lane < 8) begin
      repeat (10) @(posedge clk_core);
      inject_sop[lane] = 1'b0;
      inject_idle[lane] = 0;
      inject_carrier[lane] = -1;
      inject_stage[lane] = 2;
    end
  end

  task automatic check_after_datapath_reset(realtime rise, int lane);
    logic [31:0] value;
    int status;
    // First cycle after the reset: served or ERROR, never a wrong value
    ahb_access(REG_KP, 1'b0, 3'd2, '0, value, status);
    if (status == STATUS_OKAY && value != 32'h2000)
      fail($sformatf("KP read in the first cycle after the datapath reset: %08h", value));
    if (status != STATUS_OKAY && status != STATUS_ERROR)
      fail($sformatf("first access after the datapath reset ended with status %0d", status));
    while ($realtime < rise + 6 * 4.0 + 4.0) ahb_cycle();
    check_read(REG_RESET_STATUS, 32'h0);
    check_read(REG_KP, 32'h2000);
    check_read(REG_CONTROL, 32'h0);
    check_read(REG_RHO, 32'h8000);
    check_read(REG_LANE_STATUS, lane < 8 ? 32'h1 << (16 + lane) : 32'h0);
  endtask

  task automatic reset_datapath_in_traffic(int cycle, int lane);
    realtime fall, rise, finished;
    logic [31:0] value;
    int status;
    reset_inject_lane = lane;
    if (cycle == RESET_PLAIN) begin
      // A long reset, so that the bus sees it
      fork
        pulse_datapath_reset(96, fall, rise);
        begin
          wait_ahb_cycles(6);
          check_read(REG_RESET_STATUS, 32'h1);
          expect_error(REG_CONTROL, 1'b0);
          expect_error(REG_KP, 1'b1);
          check_read(REG_ID, ID_VALUE);
        end
      join
      ahb_cycle();
    end else if (cycle >= RESET_EARLY) begin
      // The transfer starts while the reset crosses into the bus clock
      fork
        pulse_datapath_reset(32, fall, rise);
        begin
          wait_ahb_cycles(cycle - RESET_EARLY);
          ahb_access(REG_KP, 1'b1, 3'd2, 32'h0000_3000, value, status);
          finished = $realtime;
        end
      join
      if (status != STATUS_OKAY && status != STATUS_ERROR)
        fail($sformatf("access %0d cycles after the datapath reset ended with status %0d", cycle - RESET_EARLY,
                       status));
      if (finished > fall + (cycle - RESET_EARLY + 9) * 4.0)
        fail($sformatf("access after the datapath reset (%0d cycles) ended %0.1f ns after it", cycle - RESET_EARLY,
                       finished - fall));
      ahb_cycle();
    end else begin
      fork
        begin
          ahb_access(REG_KP, 1'b1, 3'd2, 32'h0000_3000, value, status);
          finished = $realtime;
        end
        begin
          // Lengths of 32 to 35 cycles release the reset at every divider phase
          wait_ahb_cycles(cycle);
          pulse_datapath_reset(32 + cycle % 4, fall, rise);
        end
      join
      if (status != STATUS_OKAY && status != STATUS_ERROR)
        fail($sformatf("access with the datapath reset at cycle %0d ended with status %0d", cycle, status));
      if (finished > fall + 9 * 4.0)
        fail($sformatf("access waiting at the datapath reset (cycle %0d) ended %0.1f ns after it", cycle,
                       finished - fall));
      ahb_cycle();
    end
    check_after_datapath_reset(rise, lane);
  endtask

  task automatic reset_bus_in_traffic(int cycle);
    logic [31:0] original, rho, value, changed;
    int status;
    bus_read(REG_ENERGY_THRESHOLD, original);
    bus_read(REG_RHO, rho);
    // The reference model does not see this write, so the changed threshold must
    // stay below the energy of every record, down to the run's noise-floor carriers
    changed = original ^ 32'h0000_0002;
    if (cycle == RESET_PLAIN) begin
      ahb_hresetn = 1'b0;
      // A transfer presented during the reset must do nothing
      ahb_access(REG_RHO, 1'b1, 3'd2, rho ^ 32'h0000_1357, value, status);
      wait_ahb_cycles(7);
      ahb_hresetn = 1'b1;
    end else begin
      fork
        ahb_access(REG_ENERGY_THRESHOLD, 1'b1, 3'd2, changed, value, status);
        begin
          wait_ahb_cycles(cycle);
          ahb_hresetn = 1'b0;
          wait_ahb_cycles(8);
          ahb_hresetn = 1'b1;
        end
      join
    end
    // The master leaves its reset at the next clk_ahb edge, and its first transfer is served
    ahb_cycle();
    if (cycle == RESET_PLAIN || cycle[0]) begin
      check_read(REG_ID, ID_VALUE);
    end else if (cycle[1]) begin
      bus_write(REG_ENERGY_THRESHOLD, original);
      changed = original;
    end else begin
      bus_read(REG_ENERGY_THRESHOLD, value);
      if (value != original && value != changed)
        fail($sformatf("ENERGY_THRESHOLD read in the first cycle after a bus reset: %08h", value));
    end
    wait_ahb_cycles(6);
    bus_read(REG_ENERGY_THRESHOLD, value);
    if (value != original && (cycle == RESET_PLAIN || value != changed))
      fail($sformatf("ENERGY_THRESHOLD %08h after a bus reset at cycle %0d, expected %08h or %08h", value, cycle,
                     original, changed));
    // An access cut by the reset is never repeated later
    bus_write(REG_ENERGY_THRESHOLD, original);
    check_read(REG_ENERGY_THRESHOLD, original);
    wait_ahb_cycles(40);
    check_read(REG_ENERGY_THRESHOLD, original);
    check_read(REG_RHO, rho);
  endtask

  task automatic reset_both_in_traffic(int cycle, int lane);
    realtime fall, rise, finished;
    logic [31:0] value;
    int status;
    reset_inject_lane = lane;
    if (cycle == RESET_TEST_MODE) begin
      monitors_on = 1'b0;
      ahb_monitor_on = 1'b0;
      scan_running = 1'b1;
      test_mode = 1'b1;
      repeat (40) begin
        @(negedge scan_clk);
        scan_en = 1'($urandom);
        scan_in = {14'($urandom), $urandom, $urandom};
      end
      @(negedge scan_clk);
      scan_en = 1'b0;
      test_mode = 1'b0;
      repeat (4) @(negedge scan_clk);
      scan_running = 1'b0;
      ahb_cycle();
      cycle = RESET_PLAIN;
    end
    if (cycle == RESET_PLAIN) begin
      fork
        pulse_datapath_reset(32, fall, rise);
        begin
          ahb_hresetn = 1'b0;
          wait_ahb_cycles(8);
          ahb_hresetn = 1'b1;
        end
      join
    end else begin
      fork
        begin
          ahb_access(REG_KI, 1'b1, 3'd2, 32'h0000_0123, value, status);
          finished = $realtime;
        end
        begin
          wait_ahb_cycles(cycle);
          fork
            pulse_datapath_reset(32 + cycle % 4, fall, rise);
            begin
              ahb_hresetn = 1'b0;
              wait_ahb_cycles(8);
              ahb_hresetn = 1'b1;
            end
          join
        end
      join
      if (finished > fall + 9 * 4.0)
        fail($sformatf("access at both resets (cycle %0d) ended %0.1f ns after them", cycle, finished - fall));
    end
    @(negedge clk_core);
    monitors_on = 1'b1;
    ahb_monitor_on = 1'b1;
    ahb_cycle();
    check_after_datapath_reset(rise, lane);
  endtask

  // Register procedures; both leave every register as they found it
  task automatic pattern_test(logic [11:0] address, logic [31:0] mask,
                              logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A});
    logic [31:0] saved;
    bus_read(address, saved);
    foreach (patterns[i]) begin
      bus_write(address, patterns[i]);
      check_read(address, patterns[i] & mask);
    end
    bus_write(address, saved);
    check_read(address, saved);
  endtask

  task automatic read_only_test(logic [11:0] address);
    logic [31:0] original;
    bus_read(address, original);
    bus_write(address, ~original);
    check_read(address, original);
  endtask

  task automatic register_procedure();
    logic [31:0] control;
    check_read(REG_ID, ID_VALUE);
    check_read(REG_RESET_STATUS, 32'h0);
    pattern_test(REG_RHO, 32'h0000_FFFF);
    pattern_test(REG_KP, 32'h0000_FFFF);
    pattern_test(REG_KI, 32'h0000_FFFF);
    pattern_test(REG_ENERGY_THRESHOLD, 32'hFFFF_FFFF);
    read_only_test(REG_ID);
    read_only_test(REG_RESET_STATUS);
    read_only_test(REG_LANE_STATUS);
    for (int q = 0; q < 16; q += 5)
      read_only_test(REG_LAST_PEAK + 12'(16 * q));
    bus_read(REG_CONTROL, control);
    if (!control[15]) begin
      pattern_test(REG_TIMING_FRAC + 12'(16 * 15), 32'h00FF_FFFF);
      carrier_limit_test(15);
    end
  endtask

  // Timing and offset writes at and beyond their limits, on a disabled carrier
  task automatic carrier_limit_test(int q);
    logic [11:0] timing_address, phase_address, offset_address;
    logic [31:0] timing, phase, offset, limit, expected;
    logic [31:0] timings [7] = '{32'hFFFF_FFFF, 32'hFFFF_FC00, 32'h0000_00E0, 32'hA5A5_A720,
                                 32'h0000_00E1, 32'hFFFF_FF1F, 32'h0000_01FF};
    logic [31:0] offsets [6] = '{32'hFFFF_FFFF, 32'h0100_0000, 32'hFEFF_FFFF, 32'hA5A5_A5A5,
                                 32'h5A5A_5A5A, 32'hFF00_0000};
    logic [31:0] bit_mask;
    timing_address = REG_TIMING_INT + 12'(16 * q);
    phase_address = REG_TIMING_FRAC + 12'(16 * q);
    offset_address = REG_OFFSET + 12'(16 * q);
    bit_mask = 32'h1 << q;
    bus_read(timing_address, timing);
    bus_read(phase_address, phase);
    bus_read(offset_address, offset);
    bus_read(REG_LIMIT_STATUS, limit);
    bus_write(phase_address, 32'h0012_3456);
    foreach (timings[i]) begin
      expected = timing_written(timings[i]);
      bus_write(timing_address, timings[i]);
      check_read(timing_address, expected);
      if (expected[9:0] != timings[i][9:0]) begin
        // A clamped write leaves mu at zero and sets the limit bit
        check_read(phase_address, 32'h0);
        check_read(REG_LIMIT_STATUS, bit_mask, bit_mask);
        bus_write(REG_LIMIT_STATUS, bit_mask);
        bus_write(phase_address, 32'h0012_3456);
      end
    end
    check_read(REG_LIMIT_STATUS, 32'h0, bit_mask);
    foreach (offsets[i]) begin
      bus_write(offset_address, offsets[i]);
      check_read(offset_address, offset_written(offsets[i]));
    end
    check_read(REG_LIMIT_STATUS, 32'h0, bit_mask);
    if (limit & bit_mask) bus_write(timing_address, 32'h0000_0200);
    bus_write(timing_address, timing);
    bus_write(phase_address, phase);
    bus_write(offset_address, offset);
    check_read(REG_LIMIT_STATUS, limit, bit_mask);
  endtask

  task automatic error_procedure();
    logic [11:0] unmapped [8] = '{12'h008, 12'h00C, 12'h02C, 12'h030, 12'h0FC, 12'h200, 12'h7FC, 12'hFFC};
    logic [31:0] rho, value;
    bit ready;
    bus_read(REG_RHO, rho);
    foreach (unmapped[i]) begin
      expect_error(unmapped[i], 1'b0);
      expect_error(unmapped[i], 1'b1);
    end
    expect_error(REG_RHO, 1'b1, 3'd0);
    expect_error(REG_RHO, 1'b1, 3'd1);
    expect_error(REG_RHO, 1'b1, 3'd3);
    expect_error(REG_RHO, 1'b0, 3'd1);
    expect_error(REG_ID, 1'b0, 3'd0);
    expect_error(REG_RHO + 12'd1, 1'b1);
    expect_error(REG_RHO + 12'd2, 1'b0);
    expect_error(REG_TIMING_INT + 12'd3, 1'b1);
    check_read(REG_RHO, rho);

    // Transfers that this slave must ignore
    ahb_hsel = 1'b1;
    ahb_haddr = REG_RHO;
    ahb_hwrite = 1'b1;
    ahb_htrans = HTRANS_IDLE;
    ahb_cycle();
    ahb_hwdata = ~rho;
    ahb_htrans = HTRANS_BUSY;
    ahb_cycle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_cycle();
    ahb_hsel = 1'b1;
    hready_hold = 1'b1;
    wait_ahb_cycles(2);
    ahb_idle();
    hready_hold = 1'b0;
    ahb_cycle();
    check_read(REG_RHO, rho);

    // Back-to-back transfers: write, then read in the write's data phase
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = REG_RHO;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_cycle();
    ahb_hwdata = rho ^ 32'h0000_00FF;
    ahb_htrans = HTRANS_SEQ;
    ahb_hwrite = 1'b0;
    do begin
      #(AHB_SAMPLE);
      ready = ahb_hreadyout;
      if (ahb_hresp) fail("ERROR on a pipelined RHO write");
      ahb_cycle();
    end while (!ready);
    ahb_idle();
    do begin
      #(AHB_SAMPLE);
      ready = ahb_hreadyout;
      value = ahb_hrdata;
      if (ahb_hresp) fail("ERROR on a pipelined RHO read");
      ahb_cycle();
    end while (!ready);
    reads_checked++;
    if (value != (rho ^ 32'h0000_00FF))
      fail($sformatf("pipelined RHO read %08h, expected %08h", value, rho ^ 32'h0000_00FF));
    bus_write(REG_RHO, rho);
    check_read(REG_RHO, rho);
  endtask

  // Transfers at the end of a bus reset. The master leaves its reset at the first
  // clk_ahb edge after ahb_hresetn rises and starts a transfer in the next cycle,
  // whose address phase the slave samples while its own synchronized reset is
  // still low. The last four rounds also present an IDLE to this slave in the
  // cycle in which ahb_hresetn rises.
  task automatic bus_release_procedure();
    logic [31:0] saved, expected, value, written;
    int status;
    bus_read(REG_KP, saved);
    for (int round = 0; round < 8; round++) begin
      expected = 32'h0000_1000 + 32'(round);
      bus_write(REG_KP, expected);
      check_read(REG_KP, expected);
      // ahb_hrdata now holds ID, so a read that is not served shows
      check_read(REG_ID, ID_VALUE);
      ahb_idle();
      ahb_hresetn = 1'b0;
      wait_ahb_cycles(9);
      ahb_hresetn = 1'b1;
      if (round >= 4) begin
        ahb_hsel = 1'b1;
        ahb_haddr = REG_KP;
        ahb_hwrite = 1'b1;
      end
      ahb_cycle();
      written = 32'h0000_3000 + 32'(round);
      case (round % 4)
        0: begin
          ahb_access(REG_KP, 1'b1, 3'd2, written, value, status);
          expected = written;
        end
        1: ahb_access(REG_KP, 1'b0, 3'd2, '0, value, status);
        2: ahb_access(REG_ID, 1'b0, 3'd2, '0, value, status);
        default: ahb_access(REG_KP, 1'b1, 3'd0, written, value, status);
      endcase
      reads_checked++;
      if (round % 4 == 3) begin
        if (status != STATUS_ERROR)
          fail($sformatf("bus release round %0d: byte write to KP ended with status %0d, expected ERROR", round,
                         status));
      end else if (status != STATUS_OKAY) begin
        fail($sformatf("bus release round %0d: first transfer ended with status %0d", round, status));
      end else if (round % 4 == 1 && value != expected) begin
        fail($sformatf("bus release round %0d: KP read %08h, expected %08h", round, value, expected));
      end else if (round % 4 == 2 && value != ID_VALUE) begin
        fail($sformatf("bus release round %0d: ID read %08h", round, value));
      end
      bus_read(REG_KP, value);
      reads_checked++;
      if (value != expected)
        fail($sformatf("bus release round %0d: KP %08h after the first transfer, expected %08h", round, value,
                       expected));
    end
    bus_write(REG_KP, saved);
    check_read(REG_KP, saved);
  endtask

  // Datapath accesses cut by a bus reset. Every writable register holds a known
  // value, the reset falls 0 to 47 clk_core cycles after the access's address
  // phase, and the master presents transfers to other registers while it is
  // low. The cut access must be done at its own address or not at all.
  localparam int CUT_REGISTERS = 5 + 3 * 16;
  localparam logic [11:0] CUT_WRITE_ADDRESS = REG_TIMING_FRAC + 12'(16 * 6);
  localparam logic [31:0] CUT_WRITE_DATA = 32'h00A3_CBAD;
  localparam logic [11:0] CUT_READ_ADDRESS = REG_OFFSET + 12'(16 * 5);
  bit cut_release = 1'b0;

  // CONTROL, RHO, ENERGY_THRESHOLD, KP, KI, then TIMING_INT, TIMING_FRAC and OFFSET of each carrier
  function automatic logic [11:0] cut_address(int index);
    if (index < 5) return REG_CONTROL + 12'(4 * index);
    return REG_TIMING_INT + 12'(16 * ((index - 5) / 3) + 4 * ((index - 5) % 3));
  endfunction

  function automatic logic [31:0] cut_value(logic [11:0] address);
    logic [31:0] q;
    q = 32'(address[7:4]);
    case (address)
      REG_CONTROL: return 32'h0000_5A5A;
      REG_RHO: return 32'h0000_9ABC;
      REG_ENERGY_THRESHOLD: return 32'h00C0_FFEE;
      REG_KP: return 32'h0000_2468;
      REG_KI: return 32'h0000_0135;
      default: ;
    endcase
    case (address[3:0])
      4'h0: return q;
      4'h4: return 32'h1000 * q + 32'h5;
      default: return 32'h100 * q + 32'h7;
    endcase
  endfunction

  task automatic bus_cut_procedure();
    logic [11:0] decoys [4] = '{12'h114, 12'h138, REG_CONTROL, REG_KI};
    bit decoy_write [4] = '{1'b1, 1'b1, 1'b1, 1'b0};
    logic [31:0] saved [CUT_REGISTERS];
    logic [31:0] limit, lane, value, held;
    logic [11:0] address;
    int status, decoy, cut, done;
    bit write;
    for (int i = 0; i < CUT_REGISTERS; i++) bus_read(cut_address(i), saved[i]);
    bus_read(REG_LIMIT_STATUS, limit);
    bus_read(REG_LANE_STATUS, lane);
    for (int i = 0; i < CUT_REGISTERS; i++) bus_write(cut_address(i), cut_value(cut_address(i)));
    cut = 0;
    done = 0;
    for (int round = 0; round < 96; round++) begin
      write = round % 2 == 0;
      address = write ? CUT_WRITE_ADDRESS : CUT_READ_ADDRESS;
      held = cut_value(address);
      // The first transfer in the reset is a write to another register
      decoy = (round / 2) % 3;
      fork
        begin
          ahb_access(address, write, 3'd2, CUT_WRITE_DATA, value, status);
          while (!cut_release) begin
            if (ahb_hresetn) begin
              ahb_idle();
            end else begin
              ahb_hsel = 1'b1;
              ahb_htrans = HTRANS_NONSEQ;
              ahb_haddr = decoys[decoy % 4];
              ahb_hwrite = decoy_write[decoy % 4];
              ahb_hwdata = $urandom;
              decoy++;
            end
            ahb_cycle();
          end
          ahb_idle();
        end
        begin
          @(posedge clk_ahb);
          repeat (round / 2) @(posedge clk_core);
          ahb_hresetn = 1'b0;
          repeat (9) @(posedge clk_ahb);
          cut_release = 1'b1;
          #(AHB_DRIVE);
          ahb_hresetn = 1'b1;
        end
      join
      cut_release = 1'b0;
      // Clear of the first cycles after the release, which the release procedure covers
      wait_ahb_cycles(3);
      if (status == STATUS_RESET) cut++;
      else if (status != STATUS_OKAY)
        fail($sformatf("bus cut round %0d: access to %03h ended with status %0d", round, address, status));
      else if (!write && value != held)
        fail($sformatf("bus cut round %0d: read of %03h %08h, expected %08h", round, address, value, held));
      bus_read(address, value);
      reads_checked++;
      if (write && value == (CUT_WRITE_DATA & 32'h00FF_FFFF)) begin
        if (status == STATUS_RESET) done++;
        bus_write(address, held);
      end else if (value != held || (write && status == STATUS_OKAY)) begin
        fail($sformatf("bus cut round %0d (%0d clk_core cycles): %03h reads %08h after a %s", round, round / 2,
                       address, value, write ? "write" : "read"));
      end
      foreach (decoys[i]) begin
        bus_read(decoys[i], value);
        reads_checked++;
        if (value != cut_value(decoys[i])) begin
          fail($sformatf("bus cut round %0d (%0d clk_core cycles): %03h reads %08h, expected %08h", round, round / 2,
                         decoys[i], value, cut_value(decoys[i])));
          bus_write(decoys[i], cut_value(decoys[i]));
        end
      end
    end
    $display("bus cut: %0d of 96 accesses cut, %0d of the cut writes done", cut, done);
    for (int i = 0; i < CUT_REGISTERS; i++) check_read(cut_address(i), cut_value(cut_address(i)));
    check_read(REG_LIMIT_STATUS, limit);
    check_read(REG_LANE_STATUS, lane);
    for (int i = 0; i < CUT_REGISTERS; i++) bus_write(cut_address(i), saved[i]);
  endtask

  // Start of a run
  task automatic initial_reset();
    realtime fall, rise;
    // The clock divider is only cleared when it sees the reset fall, so rst_n
    // starts high for a few cycles as a four-state simulation needs
    ahb_hresetn = 1'b0;
    ahb_idle();
    wait_core_cycles(6);
    assert_datapath_reset();
    if (test_name == "reset_datapath") begin
      // Bus first, then the datapath alone
      wait_ahb_cycles(8);
      ahb_hresetn = 1'b1;
      rst_n = 1'b1;
      wait_ahb_cycles(4);
      @(negedge clk_core);
      pulse_datapath_reset(32, fall, rise);
    end else if (test_name == "reset_ahb") begin
      pulse_datapath_reset(32, fall, rise);
      ahb_cycle();
      ahb_hresetn = 1'b0;
      wait_ahb_cycles(8);
      ahb_hresetn = 1'b1;
    end else begin
      fork
        pulse_datapath_reset(32, fall, rise);
        begin
          ahb_cycle();
          wait_ahb_cycles(8);
          ahb_hresetn = 1'b1;
        end
      join
    end
    wait_core_cycles(12);
    monitors_on = 1'b1;
    ahb_monitor_on = 1'b1;
    ahb_cycle();
    wait_ahb_cycles(6);
    check_read(REG_ID, ID_VALUE);
    check_read(REG_RESET_STATUS, 32'h0);
    check_read(REG_CONTROL, 32'h0);
    check_read(REG_RHO, 32'h8000);
    check_read(REG_ENERGY_THRESHOLD, 32'h0);
    check_read(REG_KP, 32'h2000);
    check_read(REG_KI, 32'h0400);
    check_read(REG_LIMIT_STATUS, 32'h0);
    check_read(REG_LANE_STATUS, 32'h0);
    for (int q = 0; q < 16; q += 3) begin
      check_read(REG_TIMING_INT + 12'(16 * q), 32'h0);
      check_read(REG_TIMING_FRAC + 12'(16 * q), 32'h0);
      check_read(REG_OFFSET + 12'(16 * q), 32'h0);
      check_read(REG_LAST_PEAK + 12'(16 * q), 32'h0);
    end
  endtask

  task automatic finish_run();
    if (test_name == "workload") begin
      real lowest, figure;
      lowest = 1.0e9;
      for (int l = 0; l < 8; l++) begin
        if (figure_start_cycle[l] < 0 || figure_end_cycle[l] < figure_start_cycle[l]) begin
          fail($sformatf("lane %0d: no measurement interval", l));
          figure = 0.0;
        end else begin
          figure = real'(delivered[l]) / real'(figure_end_cycle[l] - figure_start_cycle[l] + 1);
        end
        if (figure < lowest) lowest = figure;
      end
      $display("FIGURE lane_samples_per_cycle %0.6f", lowest);
    end
    if (test_name == "tracking") check_tracking_offsets();
    $display("%0d windows seen, %0d window samples and %0d register reads checked", windows_seen,
             samples_checked, reads_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endtask

  realtime watchdog_ns = 2.0e6;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  initial begin
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_argument));
    void'($value$plusargs("messages=%d", max_messages));
    trace_bus = $test$plusargs("trace_bus");
    $display("symbol_aligner_tb: test %s, clk_core period %0.3f ns", test_name, period_ns);
    load_case();
    watchdog_ns = real'(stream_length) * 2.0 * period_ns * 1.6 + 60000.0;
    initial_reset();

    first = 0;
    while (first < action_count && sign_extend(word(action_offset + first * ACTION_WORDS)) < 0) begin
      run_action(first);
      first++;
    end
    @(negedge clk_core);
    streaming = 1'b1;
    for (int a = first; a < action_count; a++) run_action(a);

    while (sample_index[0] < stream_length || sample_index[15] < stream_length) @(posedge clk_ahb);
    streaming = 1'b0;
    wait_core_cycles(2 * (DELAY + CP_EXTENDED + 200));
    for (int e = 0; e < window_count; e++)
      if (window_required[e] && window_received[e] != BODY)
        fail($sformatf("carrier %0d window at %0d: %0d of %0d samples", window_carrier[e], window_sop[e],
                       window_received[e] < 0 ? 0 : window_received[e], BODY));
    finish_run();
  end

endmodule
