// reset part of clock_reset before the soft reset moved into the last bridge
// stage, kept as the reference of the equivalence proof
module clock_reset_ref (
  input  logic clk_core,
  input  logic clk_tx,
  input  logic lock,
  input  logic rst_board_n,
  input  logic core_reset_req,

  output logic rst_board,
  output logic rst_core,
  output logic rst_tx
);

  assign rst_board = ~rst_board_n;

  // board and pll resets
  logic rst_core_base;
  logic rst_tx_base;

  reset_bridge_ref core_bridge (
    .clk     (clk_core),
    .rst_in  (rst_board | ~lock),
    .rst_out (rst_core_base)
  );

  reset_bridge_ref tx_bridge (
    .clk     (clk_tx),
    .rst_in  (rst_board | ~lock),
    .rst_out (rst_tx_base)
  );

  // soft core reset stretch
  logic [4:0] stretch;

  always_ff @(posedge clk_core) begin
    if (rst_core_base)       stretch <= '0;
    else if (core_reset_req) stretch <= 5'd31;
    else if (stretch != 0)   stretch <= stretch - 5'd1;
  end

  logic rst_soft;

  always_ff @(posedge clk_core) begin
    rst_soft <= core_reset_req | (stretch != 0);
  end

  assign rst_core = rst_core_base | rst_soft;

  assign rst_tx = rst_tx_base;

endmodule

module reset_bridge_ref #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= '1;
    else        chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst_out = chain[STAGES-1];

endmodule
