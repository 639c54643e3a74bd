module egress
  import dedup_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  input  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]     req,
  input  logic [NUM_TAPS-1:0][LEN_BITS-1:0]      req_bytes,
  output logic [NUM_TAPS-1:0][NUM_PORTS-1:0]     grant,
  output logic [NUM_TAPS-1:0][NUM_PORTS-1:0]     accept,
  input  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]     burst_valid,
  input  fifo_word_t [NUM_TAPS-1:0][NUM_PORTS-1:0] burst_word,

  input  logic [NUM_PORTS-1:0]                   link_up,
  input  logic [NUM_PORTS-1:0]                   tx_hold,
  output logic [NUM_PORTS-1:0]                   tx_valid,
  output fifo_word_t [NUM_PORTS-1:0]             tx_word,
  input  logic [NUM_PORTS-1:0]                   tx_ready,

  output logic [NUM_PORTS-1:0][PORT_EVENTS-1:0]  events
);
endmodule
