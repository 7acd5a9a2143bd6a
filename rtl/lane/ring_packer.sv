// Ring packer: two samples of one carrier per word, written and read back in lockstep.
// Every completed word gives one write and one read request. Carrier 0 is issued in even clk_half cycles
// and carrier 1 in odd ones, so each carrier issues at most once in two cycles and a word is always taken
// before the carrier completes its next one.
module ring_packer (
  input  logic            clk_core,
  input  logic            clk_half,
  input  logic            core_reset_n,
  input  logic            half_reset_n,

  input  logic            control_valid,
  input  logic            control_carrier,
  input  logic [31:0]     control_data,
  input  logic [8:0]      control_address,
  input  logic            capture_write,
  input  logic [7:0]      capture_write_address,
  input  logic            replay_read,
  input  logic [7:0]      replay_read_address,
  input  logic [1:0][7:0] fetch_word,
  input  logic [1:0][1:0] fetch_tag,
  output logic            fetch_advance,

  output logic            ring_wr_valid,
  output logic            ring_wr_carrier,
  output logic [7:0]      ring_wr_win_addr,
  output logic            ring_wr_cap,
  output logic [7:0]      ring_wr_cap_addr,
  output logic [63:0]     ring_wr_data,
  output logic            ring_rd_valid,
  output logic            ring_rd_carrier,
  output logic [7:0]      ring_rd_win_addr,
  output logic            ring_rd_cap,
  output logic [7:0]      ring_rd_cap_addr,
  output logic [1:0]      ring_rd_tag
);

  logic [31:0] low_sample [2];
  logic [63:0] pending_data [2];
  logic [7:0]  pending_window_address [2];
  logic        pending_capture [2];
  logic [7:0]  pending_capture_address [2];
  logic [7:0]  pending_read_address [2];
  logic        pending_read_capture [2];
  logic [7:0]  pending_read_capture_address [2];
  logic [1:0]  pending_tag [2];
  logic [1:0]  pending_toggle;
  logic [1:0]  taken_toggle;
  logic        slot_carrier;
  logic        slot_ready;

  assign fetch_advance = control_valid && control_address[0];

  // Word assembly
  always_ff @(posedge clk_core) begin
    if (control_valid && !control_address[0]) begin
      low_sample[control_carrier] <= control_data;
    end
    if (fetch_advance) begin
      pending_data[control_carrier] <= {control_data, low_sample[control_carrier]};
      pending_window_address[control_carrier] <= control_address[8:1];
      pending_capture[control_carrier] <= capture_write;
      pending_capture_address[control_carrier] <= capture_write_address;
      pending_read_address[control_carrier] <= fetch_word[control_carrier];
      pending_read_capture[control_carrier] <= replay_read;
      pending_read_capture_address[control_carrier] <= replay_read_address;
      pending_tag[control_carrier] <= fetch_tag[control_carrier];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      pending_toggle <= 2'b00;
    end else if (fetch_advance) begin
      pending_toggle[control_carrier] <= !pending_toggle[control_carrier];
    end
  end

  // Ring ports
  assign slot_ready = pending_toggle[slot_carrier] != taken_toggle[slot_carrier];

  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      slot_carrier <= 1'b0;
      taken_toggle <= 2'b00;
      ring_wr_valid <= 1'b0;
      ring_wr_carrier <= 1'b0;
      ring_wr_win_addr <= '0;
      ring_wr_cap <= 1'b0;
      ring_wr_cap_addr <= '0;
      ring_wr_data <= '0;
      ring_rd_valid <= 1'b0;
      ring_rd_carrier <= 1'b0;
      ring_rd_win_addr <= '0;
      ring_rd_cap <= 1'b0;
      ring_rd_cap_addr <= '0;
      ring_rd_tag <= '0;
    end else begin
      slot_carrier <= !slot_carrier;
      ring_wr_valid <= slot_ready;
      ring_rd_valid <= slot_ready;
      if (slot_ready) begin
        taken_toggle[slot_carrier] <= !taken_toggle[slot_carrier];
        ring_wr_carrier <= slot_carrier;
        ring_wr_win_addr <= pending_window_address[slot_carrier];
        ring_wr_cap <= pending_capture[slot_carrier];
        ring_wr_cap_addr <= pending_capture_address[slot_carrier];
        ring_wr_data <= pending_data[slot_carrier];
        ring_rd_carrier <= slot_carrier;
        ring_rd_win_addr <= pending_read_address[slot_carrier];
        ring_rd_cap <= pending_read_capture[slot_carrier];
        ring_rd_cap_addr <= pending_read_capture_address[slot_carrier];
        ring_rd_tag <= pending_tag[slot_carrier];
      end
    end
  end

endmodule
