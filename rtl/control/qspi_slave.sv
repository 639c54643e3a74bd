module qspi_slave
  import dedup_pkg::*;
(
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic        rst_board,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic [3:0]  io_oe,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,

  input  logic        response_toggle,
  input  bus_status_t response_status,
  input  logic [31:0] response_data,
  input  logic        core_in_reset
);

  localparam logic [4:0] READ_ISSUE   = 5'd5;
  localparam logic [4:0] WRITE_ISSUE  = 5'd13;
  localparam logic [4:0] READ_STATUS  = 5'd14;
  localparam logic [4:0] WRITE_STATUS = 5'd22;
  localparam logic [4:0] LAST_CLOCK   = 5'd24;

  // board reset, released by the second sck edge
  // The gated clock only runs in a transaction, so the release happens during the
  // first command byte after the board reset. The toggle and seen flops are not
  // written before the sixth rising edge, so that transaction is served normally.
  logic rst_sck;

  control_sync #(.RESET_VALUE(1'b1)) reset_release (
    .clk (qspi_sck),
    .rst (rst_board),
    .d   (1'b0),
    .q   (rst_sck)
  );

  // core acknowledge and reset level
  logic response_sync;
  logic in_reset_sync;

  control_sync acknowledge_sync (
    .clk (qspi_sck),
    .rst (rst_board),
    .d   (response_toggle),
    .q   (response_sync)
  );

  control_sync #(.RESET_VALUE(1'b1)) reset_level_sync (
    .clk (qspi_sck),
    .rst (rst_board),
    .d   (core_in_reset),
    .q   (in_reset_sync)
  );

  // transaction cut by the board reset
  // Set by the board reset and cleared by the next CS_N fall after it, so the
  // clocks left of a cut transaction, or of one that began during the reset,
  // decode as nothing. It is released as CS_N falls, so the master's CS_N to
  // SCK setup times it, as it does the CS_N clear.
  logic stale_session;

  always_ff @(negedge qspi_cs_n or posedge rst_board) begin
    if (rst_board) stale_session <= 1'b1;
    else           stale_session <= 1'b0;
  end

  // transaction state, cleared while cs_n is high
  // CS_N is an asynchronous clear. Its release is timed by the master's CS_N to
  // SCK setup, while SCK is low.
  logic       session_reset;
  logic [4:0] count;
  logic [7:0] command;
  logic [15:0] address;
  logic [27:0] data_shift;

  assign session_reset = qspi_cs_n | rst_board | stale_session;

  always_ff @(posedge qspi_sck or posedge session_reset) begin
    if (session_reset) begin
      count      <= '0;
      command    <= '0;
      address    <= '0;
      data_shift <= '0;
    end else begin
      if (count != LAST_CLOCK) count <= count + 5'd1;

      if (count < 5'd2)       command    <= {command[3:0], io_in};
      else if (count < 5'd6)  address    <= {address[11:0], io_in};
      else if (count < 5'd14) data_shift <= {data_shift[23:0], io_in};
    end
  end

  logic is_read;
  logic is_write;
  logic issue_read;
  logic issue_write;

  assign is_read     = command == QSPI_CMD_READ;
  assign is_write    = command == QSPI_CMD_WRITE;
  assign issue_read  = is_read && count == READ_ISSUE;
  assign issue_write = is_write && count == WRITE_ISSUE;

  // request toggle and bundle, kept across cs_n
  always_ff @(posedge qspi_sck or posedge rst_sck) begin
    if (rst_sck) begin
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else if (issue_read) begin
      request_toggle  <= ~request_toggle;
      request_write   <= 1'b0;
      request_address <= {address[11:0], io_in};
    end else if (issue_write) begin
      request_toggle  <= ~request_toggle;
      request_write   <= 1'b1;
      request_address <= address;
      request_data    <= {data_shift, io_in};
    end
  end

  // seen flop for the acknowledge
  // It is loaded from the synchronized acknowledge at every request, which covers
  // the board reset too, and drops the acknowledge of an abandoned request.
  logic acknowledge_seen;

  always_ff @(posedge qspi_sck or posedge rst_sck) begin
    if (rst_sck)                         acknowledge_seen <= 1'b0;
    else if (issue_read || issue_write)  acknowledge_seen <= response_sync;
  end

  // status and data
  logic        acknowledged;
  logic [7:0]  status;
  logic [31:0] read_data;

  assign acknowledged = response_sync != acknowledge_seen;

  always_comb begin
    read_data = '0;
    if (!is_read && !is_write) begin
      status    = ST_COMMAND;
      read_data = {4{ST_COMMAND}};
    end else if (acknowledged) begin
      case (response_status)
        BUS_OK:      status = ST_OK;
        BUS_RANGE:   status = ST_RANGE;
        default:     status = ST_ADDRESS;
      endcase
      if (is_read && response_status == BUS_OK) read_data = response_data;
    end else if (in_reset_sync) begin
      status = ST_IN_RESET;
    end else begin
      status = ST_TIMEOUT;
    end
  end

  // output shift on falling sck
  // An unknown command drives its status in every byte until CS_N rises, so a
  // master that framed it either way reads ST_COMMAND.
  logic [39:0] out_shift;
  logic        drive;
  logic        load;

  assign load = is_write ? count == WRITE_STATUS : count == READ_STATUS;

  always_ff @(negedge qspi_sck or posedge session_reset) begin
    if (session_reset) begin
      out_shift <= '0;
      drive     <= 1'b0;
    end else if (load) begin
      out_shift <= {status, read_data};
      drive     <= 1'b1;
    end else begin
      out_shift <= {out_shift[35:0], out_shift[39:36]};
      if (count == LAST_CLOCK && (is_read || is_write)) drive <= 1'b0;
    end
  end

  assign io_out = out_shift[39:36];
  assign io_oe  = {4{drive}};

endmodule
