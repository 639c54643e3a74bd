module tap_lane
  import dedup_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   enable,
  input  logic                   soft_reset,
  input  logic [MASK_BITS-1:0]   mask,
  input  logic [NUM_PORTS-1:0]   egress_map,
  input  logic [LEN_BITS-1:0]    max_frame,
  output logic                   in_reset,

  input  logic                   word_valid,
  input  fifo_word_t             word,
  input  logic                   clk_ok,
  output logic                   lane_hold,

  output logic                   probe_valid,
  output probe_t                 probe,
  input  logic                   probe_ready,
  input  logic                   result_valid,
  input  result_t                result,

  output logic [NUM_PORTS-1:0]   req,
  output logic [LEN_BITS-1:0]    req_bytes,
  input  logic [NUM_PORTS-1:0]   grant,
  input  logic [NUM_PORTS-1:0]   accept,
  output logic [NUM_PORTS-1:0]   burst_valid,
  output fifo_word_t [NUM_PORTS-1:0] burst_word,

  output logic [LANE_EVENTS-1:0] events
);
endmodule
