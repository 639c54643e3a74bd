module tool_tx_port
  import dedup_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_core,
  input  logic       clk_tx,
  input  logic       rst_tx,
  input  logic       tx_hold,

  input  logic       word_valid,
  input  fifo_word_t word,
  output logic       word_ready,
  output logic       link_up,

  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd,
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd
);
endmodule
