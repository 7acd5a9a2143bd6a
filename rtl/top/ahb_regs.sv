// AHB-Lite register file. ID and RESET_STATUS answer on the bus clock; every
// other register lives on clk_quarter and is reached by a toggle request and
// acknowledge through synchronizers, with address and data held on the bus
// side until the acknowledge returns. Either reset clears both ends of that
// handshake, and a datapath access while the datapath is in reset ends with
// ERROR instead of waiting.
module ahb_regs (
  input  logic        bus_clock,
  input  logic        bus_reset_n,
  input  logic        datapath_reset,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // SEQ and NONSEQ are served alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        quarter_clock,
  input  logic        quarter_reset_n,
  output logic [15:0] carrier_enable,
  output logic [15:0] rho,
  output logic [31:0] energy_threshold,
  output logic [15:0] proportional_gain,
  output logic [15:0] integral_gain,
  input  logic [15:0] capture_complete,
  input  logic [7:0]  alternation_error,
  input  logic [15:0] limit_status,
  output logic [15:0] limit_clear,
  output logic        loop_request,
  output logic        loop_write,
  output logic [3:0]  loop_carrier,
  output logic [1:0]  loop_select,
  output logic [31:0] loop_write_data,
  input  logic        loop_done,
  input  logic [31:0] loop_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5341_0100;

  // Word addresses of the control block (byte address / 4)
  localparam logic [3:0] WORD_CONTROL = 4'd4;
  localparam logic [3:0] WORD_RHO = 4'd5;
  localparam logic [3:0] WORD_ENERGY_THRESHOLD = 4'd6;
  localparam logic [3:0] WORD_KP = 4'd7;
  localparam logic [3:0] WORD_KI = 4'd8;
  localparam logic [3:0] WORD_LIMIT_STATUS = 4'd9;
  localparam logic [3:0] WORD_LANE_STATUS = 4'd10;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_LOCAL,
    BUS_REQUEST,
    BUS_WAIT,
    BUS_DONE,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_state_t;

  bus_state_t  bus_state;
  bus_state_t  address_state;
  logic        waiting;
  logic        error_response;
  logic        datapath_reset_seen;
  logic        transfer;
  logic        size_error;
  logic        bus_register;
  logic        control_register;
  logic        carrier_register;
  logic        bus_handshake_clear;
  logic        request_start;
  logic        request_toggle;
  logic [6:0]  transfer_address;
  logic        transfer_write;
  logic [6:0]  request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge_sync;
  logic        acknowledge_seen;

  logic        bus_reset_seen;
  logic        handshake_clear;
  logic        request_sync;
  logic        request_seen;
  logic        acknowledge_toggle;
  logic        pending;
  logic        local_access;
  logic        complete;
  logic [3:0]  local_word;
  logic [31:0] local_read_data;
  logic [31:0] response_data;
  logic [23:0] lane_status;

  // Bus side: transfer decode
  synchronizer u_datapath_reset_sync (
    .clk(bus_clock),
    .clear(1'b0),
    .data_in(datapath_reset),
    .data_out(datapath_reset_seen)
  );

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_error = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00);
  assign bus_register = ahb_haddr[11:3] == '0;
  assign control_register = (ahb_haddr[11:6] == '0)
                            && (ahb_haddr[5:2] >= WORD_CONTROL)
                            && (ahb_haddr[5:2] <= WORD_LANE_STATUS);
  assign carrier_register = ahb_haddr[11:8] == 4'h1;

  always_comb begin
    if (!transfer) begin
      address_state = BUS_IDLE;
    end else if (size_error) begin
      address_state = BUS_ERROR_FIRST;
    end else if (bus_register) begin
      address_state = BUS_LOCAL;
    end else if ((control_register || carrier_register) && !datapath_reset_seen) begin
      address_state = BUS_REQUEST;
    end else begin
      address_state = BUS_ERROR_FIRST;
    end
  end

  // The address phase is decoded in the synchronized bus reset too. The master
  // starts its first transfer once it sees ahb_hresetn high, and the edge that
  // samples it is the one that releases bus_reset_n, so that transfer must be
  // taken. A state decoded earlier in the reset is dropped at the next edge,
  // and its wait and ERROR outputs are masked until then.
  always_ff @(posedge bus_clock) begin
    if (!bus_reset_n) begin
      bus_state <= address_state;
    end else begin
      case (bus_state)
        BUS_REQUEST: begin
          if (datapath_reset_seen) begin
            bus_state <= BUS_ERROR_FIRST;
          end else begin
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (datapath_reset_seen) begin
            bus_state <= BUS_ERROR_FIRST;
          end else if (acknowledge_seen == request_toggle) begin
            bus_state <= BUS_DONE;
          end
        end
        BUS_ERROR_FIRST: begin
          bus_state <= BUS_ERROR_SECOND;
        end
        default: begin
          bus_state <= address_state;
        end
      endcase
    end
  end

  // Bus response
  assign waiting = bus_reset_n
                   && ((bus_state == BUS_REQUEST) || (bus_state == BUS_WAIT) || (bus_state == BUS_ERROR_FIRST));
  assign error_response = (bus_state == BUS_ERROR_FIRST) || (bus_state == BUS_ERROR_SECOND);
  assign ahb_hreadyout = !waiting;
  assign ahb_hresp = bus_reset_n && error_response;

  // Address and data phase registers
  always_ff @(posedge bus_clock) begin
    if (!waiting) begin
      if (transfer && bus_register) begin
        ahb_hrdata <= ahb_haddr[2] ? {31'b0, datapath_reset_seen} : ID_VALUE;
      end
      if (transfer) begin
        transfer_address <= ahb_haddr[8:2];
        transfer_write <= ahb_hwrite;
      end
    end
    if (bus_state == BUS_WAIT && acknowledge_seen == request_toggle) begin
      ahb_hrdata <= response_data;
    end
  end

  // Bus side: request toggle and acknowledge. The acknowledge takes one stage
  // more than the reset status, so that a reset always wins over a cleared
  // acknowledge seen in the same cycle.
  assign bus_handshake_clear = !bus_reset_n || datapath_reset_seen;
  assign request_start = !bus_handshake_clear && (bus_state == BUS_REQUEST);

  always_ff @(posedge bus_clock) begin
    if (bus_handshake_clear) begin
      request_toggle <= 1'b0;
    end else if (request_start) begin
      request_toggle <= !request_toggle;
    end
  end

  // The quarter side reads the request until its own end of the handshake is
  // cleared, up to two clk_quarter edges after a bus reset, so the request is
  // loaded only with the toggle and never by a transfer seen in the reset.
  always_ff @(posedge bus_clock) begin
    if (request_start) begin
      request_address <= transfer_address;
      request_write <= transfer_write;
      request_write_data <= ahb_hwdata;
    end
  end

  synchronizer u_acknowledge_sync (
    .clk(bus_clock),
    .clear(bus_handshake_clear),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_sync)
  );

  always_ff @(posedge bus_clock) begin
    if (bus_handshake_clear) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  // Quarter side: request. The request takes one stage more than the bus
  // reset status, for the same reason as the acknowledge.
  synchronizer u_bus_reset_sync (
    .clk(quarter_clock),
    .clear(1'b0),
    .data_in(!bus_reset_n),
    .data_out(bus_reset_seen)
  );

  assign handshake_clear = !quarter_reset_n || bus_reset_seen;

  synchronizer u_request_sync (
    .clk(quarter_clock),
    .clear(handshake_clear),
    .data_in(request_toggle),
    .data_out(request_sync)
  );

  always_ff @(posedge quarter_clock) begin
    if (handshake_clear) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign pending = !handshake_clear && (request_seen != acknowledge_toggle);
  assign local_access = !request_address[6];
  assign local_word = request_address[3:0];
  assign loop_request = pending && !local_access;
  assign loop_write = request_write;
  assign loop_carrier = request_address[5:2];
  assign loop_select = request_address[1:0];
  assign loop_write_data = request_write_data;
  assign complete = (pending && local_access) || (loop_request && loop_done);

  always_ff @(posedge quarter_clock) begin
    if (handshake_clear) begin
      acknowledge_toggle <= 1'b0;
    end else if (complete) begin
      acknowledge_toggle <= request_seen;
    end
  end

  // Quarter side: registers
  always_ff @(posedge quarter_clock) begin
    if (!quarter_reset_n) begin
      carrier_enable <= '0;
      rho <= 16'h8000;
      energy_threshold <= '0;
      proportional_gain <= 16'h2000;
      integral_gain <= 16'h0400;
    end else if (pending && local_access && request_write) begin
      case (local_word)
        WORD_CONTROL: carrier_enable <= request_write_data[15:0];
        WORD_RHO: rho <= request_write_data[15:0];
        WORD_ENERGY_THRESHOLD: energy_threshold <= request_write_data;
        WORD_KP: proportional_gain <= request_write_data[15:0];
        WORD_KI: integral_gain <= request_write_data[15:0];
        default: ;
      endcase
    end
  end

  assign limit_clear = (pending && local_access && request_write && local_word == WORD_LIMIT_STATUS)
                       ? request_write_data[15:0] : '0;

  always_ff @(posedge quarter_clock) begin
    if (!quarter_reset_n) begin
      lane_status <= '0;
    end else begin
      lane_status <= {alternation_error, capture_complete};
    end
  end

  always_comb begin
    case (local_word)
      WORD_CONTROL: local_read_data = {16'b0, carrier_enable};
      WORD_RHO: local_read_data = {16'b0, rho};
      WORD_ENERGY_THRESHOLD: local_read_data = energy_threshold;
      WORD_KP: local_read_data = {16'b0, proportional_gain};
      WORD_KI: local_read_data = {16'b0, integral_gain};
      WORD_LIMIT_STATUS: local_read_data = {16'b0, limit_status};
      WORD_LANE_STATUS: local_read_data = {8'b0, lane_status};
      default: local_read_data = '0;
    endcase
  end

  always_ff @(posedge quarter_clock) begin
    if (complete) begin
      response_data <= local_access ? local_read_data : loop_read_data;
    end
  end

endmodule
