module control
  import dedup_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   rst_board,

  input  logic                                   qspi_sck,
  input  logic                                   qspi_cs_n,
  input  logic [3:0]                             qspi_io_in,
  output logic [3:0]                             qspi_io_out,
  output logic [3:0]                             qspi_io_oe,

  output logic                                   mdc,
  input  logic                                   mdio_in,
  output logic                                   mdio_out,
  output logic                                   mdio_oe,
  output logic [1:0]                             phy_reset,
  output logic                                   irq,

  output logic                                   core_reset_req,
  output logic [NUM_TAPS-1:0]                    lane_enable,
  output logic [NUM_TAPS-1:0]                    lane_reset,
  output logic [NUM_TAPS-1:0][MASK_BITS-1:0]     lane_mask,
  output blank_t [NUM_TAPS-1:0][NUM_BLANKS-1:0]  lane_blank,
  output logic [NUM_TAPS-1:0][NUM_PORTS-1:0]     lane_egress,
  output logic [LEN_BITS-1:0]                    max_frame,
  output logic [15:0]                            window,
  output logic                                   clear_req,
  output logic [NUM_PORTS-1:0]                   tx_hold,
  output logic [NUM_PORTS-1:0][1:0]              link_source,
  output logic [NUM_PORTS-1:0]                   polled_link,

  input  logic                                   pll_lock,
  input  logic [NUM_TAPS-1:0]                    tap_clk_ok,
  input  logic [NUM_TAPS-1:0]                    lane_in_reset,
  input  logic [NUM_PORTS-1:0]                   link_up,
  input  logic                                   clear_busy,
  input  logic [15:0]                            now_us,

  input  logic [NUM_TAPS-1:0][LANE_EVENTS-1:0]   lane_events,
  input  logic [NUM_PORTS-1:0][PORT_EVENTS-1:0]  port_events,
  input  logic [TABLE_EVENTS-1:0]                table_events
);

  // qspi clock domain
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        response_toggle;
  bus_status_t response_status;
  logic [31:0] response_data;
  logic        in_reset;

  qspi_slave slave (
    .qspi_sck        (qspi_sck),
    .qspi_cs_n       (qspi_cs_n),
    .rst_board       (rst_board),
    .io_in           (qspi_io_in),
    .io_out          (qspi_io_out),
    .io_oe           (qspi_io_oe),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_toggle (response_toggle),
    .response_status (response_status),
    .response_data   (response_data),
    .core_in_reset   (in_reset)
  );

  // registers
  logic        counter_read;
  logic [7:0]  counter_index;
  logic        counter_done;
  logic [47:0] counter_value;
  logic        mdio_start;
  logic        mdio_read;
  logic [4:0]  mdio_phy;
  logic [4:0]  mdio_register;
  logic [15:0] mdio_data;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;

  logic [NUM_PORTS-1:0][4:0] tool_phy;
  logic                      link_write;

  reg_file registers (
    .clk             (clk),
    .rst             (rst),
    .rst_board       (rst_board),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_toggle (response_toggle),
    .response_status (response_status),
    .response_data   (response_data),
    .in_reset        (in_reset),
    .counter_read    (counter_read),
    .counter_index   (counter_index),
    .counter_done    (counter_done),
    .counter_value   (counter_value),
    .mdio_start      (mdio_start),
    .mdio_read       (mdio_read),
    .mdio_phy        (mdio_phy),
    .mdio_register   (mdio_register),
    .mdio_data       (mdio_data),
    .mdio_busy       (mdio_busy),
    .mdio_read_data  (mdio_read_data),
    .phy_reset       (phy_reset),
    .irq             (irq),
    .core_reset_req  (core_reset_req),
    .lane_enable     (lane_enable),
    .lane_reset      (lane_reset),
    .lane_mask       (lane_mask),
    .lane_blank      (lane_blank),
    .lane_egress     (lane_egress),
    .max_frame       (max_frame),
    .window          (window),
    .clear_req       (clear_req),
    .tx_hold         (tx_hold),
    .link_source     (link_source),
    .tool_phy        (tool_phy),
    .link_write      (link_write),
    .pll_lock        (pll_lock),
    .tap_clk_ok      (tap_clk_ok),
    .lane_in_reset   (lane_in_reset),
    .link_up         (link_up),
    .clear_busy      (clear_busy),
    .now_us          (now_us)
  );

  // statistics
  stats_counters statistics (
    .clk          (clk),
    .rst          (rst),
    .lane_events  (lane_events),
    .port_events  (port_events),
    .table_events (table_events),
    .read_start   (counter_read),
    .read_index   (counter_index),
    .read_done    (counter_done),
    .read_value   (counter_value)
  );

  // mdio, shared by host commands and the link poll
  logic        bus_start;
  logic        bus_read;
  logic [4:0]  bus_phy;
  logic [4:0]  bus_register;
  logic [15:0] bus_data;
  logic        bus_busy;
  logic [15:0] bus_read_data;

  link_poller poller (
    .clk            (clk),
    .rst            (rst),
    .link_source    (link_source),
    .tool_phy       (tool_phy),
    .config_written (link_write),
    .polled_link    (polled_link),
    .host_start     (mdio_start),
    .host_read      (mdio_read),
    .host_phy       (mdio_phy),
    .host_register  (mdio_register),
    .host_data      (mdio_data),
    .host_busy      (mdio_busy),
    .host_read_data (mdio_read_data),
    .mdio_start     (bus_start),
    .mdio_read      (bus_read),
    .mdio_phy       (bus_phy),
    .mdio_register  (bus_register),
    .mdio_data      (bus_data),
    .mdio_busy      (bus_busy),
    .mdio_read_data (bus_read_data)
  );

  // board reset in the core clock, for the mdio master alone
  logic rst_mdio;

  control_sync #(.RESET_VALUE(1'b1)) mdio_release (
    .clk (clk),
    .rst (rst_board),
    .d   (1'b0),
    .q   (rst_mdio)
  );

  mdio_master management (
    .clk        (clk),
    .rst        (rst_mdio),
    .hold       (rst),
    .start      (bus_start),
    .read       (bus_read),
    .phy        (bus_phy),
    .register   (bus_register),
    .write_data (bus_data),
    .busy       (bus_busy),
    .read_data  (bus_read_data),
    .mdc        (mdc),
    .mdio_in    (mdio_in),
    .mdio_out   (mdio_out),
    .mdio_oe    (mdio_oe)
  );

endmodule
