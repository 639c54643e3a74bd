module dedup_table
  import dedup_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic [NUM_TAPS-1:0]     probe_valid,
  input  probe_t [NUM_TAPS-1:0]   probe,
  output logic [NUM_TAPS-1:0]     probe_ready,
  output logic                    result_valid,
  output result_t                 result,

  input  logic [15:0]             window,
  input  logic                    clear_req,
  output logic                    clear_busy,
  output logic [15:0]             now_us,

  output logic [TABLE_EVENTS-1:0] events
);
endmodule
