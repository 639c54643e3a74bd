`timescale 1ns / 1ps

// four-state check: every output is known after the board reset and after a core
// reset, and a register and a counter read back known values
module tb_control_unknown;
  import dedup_pkg::*;

  integer passed = 0;
  integer failed = 0;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg rst_board;
  reg qspi_sck = 1'b0;
  reg qspi_cs_n;
  reg [3:0] master_out = 4'h0;
  reg master_oe = 1'b0;
  wire [3:0] qspi_io_out;
  wire [3:0] qspi_io_oe;
  wire [3:0] qspi_bus = master_oe ? master_out : qspi_io_oe[0] ? qspi_io_out : 4'hF;

  wire mdc;
  wire mdio_out;
  wire mdio_oe;
  wire [1:0] phy_reset;
  wire irq;
  wire core_reset_req;
  wire [NUM_TAPS-1:0] lane_enable;
  wire [NUM_TAPS-1:0] lane_reset;
  wire [NUM_TAPS-1:0][MASK_BITS-1:0] lane_mask;
  wire [NUM_TAPS-1:0][NUM_PORTS-1:0] lane_egress;
  wire [LEN_BITS-1:0] max_frame;
  wire [15:0] window;
  wire clear_req;
  wire [NUM_PORTS-1:0] tx_hold;
  wire [NUM_PORTS-1:0][1:0] link_source;
  wire [NUM_PORTS-1:0] polled_link;

  reg [NUM_TAPS-1:0][LANE_EVENTS-1:0] lane_events = '0;
  reg [NUM_PORTS-1:0][PORT_EVENTS-1:0] port_events = '0;
  reg [TABLE_EVENTS-1:0] table_events = '0;

  always #5.333 clk = ~clk;

  // reset controller: core reset follows the board reset and the soft request
  integer stretch = 0;
  always @(posedge clk) begin
    if (rst_board !== 1'b0)  stretch <= 40;
    else if (core_reset_req) stretch <= 40;
    else if (stretch != 0)   stretch <= stretch - 1;
    rst <= rst_board !== 1'b0 || core_reset_req || stretch != 0;
  end

  // a few events so that counter 0 is not zero
  always @(posedge clk) lane_events[0][0] <= !rst && ($random & 1);

  control dut (
    .clk            (clk),
    .rst            (rst),
    .rst_board      (rst_board),
    .qspi_sck       (qspi_sck),
    .qspi_cs_n      (qspi_cs_n),
    .qspi_io_in     (qspi_bus),
    .qspi_io_out    (qspi_io_out),
    .qspi_io_oe     (qspi_io_oe),
    .mdc            (mdc),
    .mdio_in        (mdio_oe ? mdio_out : 1'b1),
    .mdio_out       (mdio_out),
    .mdio_oe        (mdio_oe),
    .phy_reset      (phy_reset),
    .irq            (irq),
    .core_reset_req (core_reset_req),
    .lane_enable    (lane_enable),
    .lane_reset     (lane_reset),
    .lane_mask      (lane_mask),
    .lane_egress    (lane_egress),
    .max_frame      (max_frame),
    .window         (window),
    .clear_req      (clear_req),
    .tx_hold        (tx_hold),
    .link_source    (link_source),
    .polled_link    (polled_link),
    .pll_lock       (1'b1),
    .tap_clk_ok     (8'hFF),
    .lane_in_reset  (8'h00),
    .link_up        (2'b11),
    .clear_busy     (1'b0),
    .now_us         (16'h0042),
    .lane_events    (lane_events),
    .port_events    (port_events),
    .table_events   (table_events)
  );

  task check(input condition, input [8*64-1:0] name);
    begin
      if (condition === 1'b1) passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL %0t: %0s", $time, name);
      end
    end
  endtask

  task check_outputs(input [8*64-1:0] when);
    begin
      check(^{qspi_io_oe, mdc, mdio_oe, phy_reset, irq, core_reset_req, lane_enable,
              lane_reset, lane_mask, lane_egress, max_frame, window, clear_req,
              tx_hold, link_source, polled_link} !== 1'bx, when);
    end
  endtask

  reg [3:0] sampled [0:23];

  task frame(input [7:0] command, input [15:0] address, input [31:0] data,
             input integer master_clocks);
    reg [55:0] nibbles;
    integer clock;
    begin
      nibbles    = {command, address, data};
      qspi_cs_n  = 1'b0;
      master_oe  = 1'b1;
      master_out = nibbles[55:52];
      #20;
      for (clock = 0; clock < 24; clock = clock + 1) begin
        sampled[clock] = qspi_bus;
        qspi_sck = 1'b1;
        #20;
        qspi_sck = 1'b0;
        if (clock + 1 < master_clocks) begin
          nibbles    = nibbles << 4;
          master_out = nibbles[55:52];
        end else begin
          master_oe = 1'b0;
        end
        #20;
      end
      qspi_cs_n = 1'b1;
      #100;
    end
  endtask

  reg [7:0]  status;
  reg [31:0] data;

  // the pins are unknown at time zero and the board reset is asserted after it, so
  // that the asynchronous resets see an edge
  initial begin
    #1;
    rst_board = 1'b1;
    qspi_cs_n = 1'b1;
    #300 rst_board = 1'b0;
    wait (!rst);
    #200;
    check_outputs("outputs known after board reset");

    frame(QSPI_CMD_READ, REG_ID, 32'h0, 6);
    status = {sampled[14], sampled[15]};
    data   = {sampled[16], sampled[17], sampled[18], sampled[19],
              sampled[20], sampled[21], sampled[22], sampled[23]};
    check(status === ST_OK && data === ID_VALUE, "ID read");

    frame(QSPI_CMD_READ, REG_COUNTER_BASE, 32'h0, 6);
    status = {sampled[14], sampled[15]};
    data   = {sampled[16], sampled[17], sampled[18], sampled[19],
              sampled[20], sampled[21], sampled[22], sampled[23]};
    check(status === ST_OK && ^data !== 1'bx, "counter read known in the first pass");

    frame(QSPI_CMD_WRITE, REG_RESET, 32'h8000_0000, 14);
    check({sampled[22], sampled[23]} === ST_OK, "core reset write acknowledged");
    wait (!rst);
    #200;
    check_outputs("outputs known after core reset");

    #5000;
    frame(QSPI_CMD_READ, REG_COUNTER_BASE + 16'd1, 32'h0, 6);
    frame(QSPI_CMD_READ, REG_COUNTER_BASE, 32'h0, 6);
    status = {sampled[14], sampled[15]};
    data   = {sampled[16], sampled[17], sampled[18], sampled[19],
              sampled[20], sampled[21], sampled[22], sampled[23]};
    check(status === ST_OK && ^data !== 1'bx && data != 0, "counter read known after a full pass");
    check_outputs("outputs known at the end");

    $display("control unknown: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
