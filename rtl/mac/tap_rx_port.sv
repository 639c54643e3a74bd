module tap_rx_port
  import dedup_pkg::*;
(
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,

  input  logic       clk_core,
  input  logic       rst_core,
  input  logic       lane_hold,
  output logic       word_valid,
  output fifo_word_t word,
  output logic       clk_ok
);
endmodule
