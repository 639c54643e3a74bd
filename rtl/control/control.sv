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
  output logic [NUM_TAPS-1:0][NUM_PORTS-1:0]     lane_egress,
  output logic [LEN_BITS-1:0]                    max_frame,
  output logic [15:0]                            window,
  output logic                                   clear_req,
  output logic [NUM_PORTS-1:0]                   tx_hold,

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
endmodule
