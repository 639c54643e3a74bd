module jolof_top (
  input  logic       clk_ref,
  input  logic       rst_board_n,

  input  logic [7:0] tap_rxc,
  input  logic [7:0] tap_rx_ctl,
  input  logic [7:0][3:0] tap_rxd,

  output logic [1:0] tool_txc,
  output logic [1:0] tool_tx_ctl,
  output logic [1:0][3:0] tool_txd,
  input  logic [1:0] tool_rxc,
  input  logic [1:0] tool_rx_ctl,
  input  logic [1:0][3:0] tool_rxd,

  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io,
  output logic       irq_n,

  output logic       mdc,
  inout  wire        mdio,
  output logic [1:0] phy_rst_n,
  output logic [3:0] led
);
endmodule
