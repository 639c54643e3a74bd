module clock_reset (
  input  logic clk_ref,
  input  logic rst_board_n,
  input  logic core_reset_req,

  output logic clk_core,
  output logic clk_tx,
  output logic pll_lock,
  output logic rst_board,
  output logic rst_core,
  output logic rst_tx
);
endmodule
