module reset_miter (
  input logic clk_ref,
  input logic rst_board_n,
  input logic core_reset_req
);

  logic clk_core;
  logic clk_tx;
  logic pll_lock;
  logic rst_board;
  logic rst_core;
  logic rst_tx;

  clock_reset dut (
    .clk_ref        (clk_ref),
    .rst_board_n    (rst_board_n),
    .core_reset_req (core_reset_req),
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .pll_lock       (pll_lock),
    .rst_board      (rst_board),
    .rst_core       (rst_core),
    .rst_tx         (rst_tx)
  );

  logic ref_rst_board;
  logic ref_rst_core;
  logic ref_rst_tx;

  clock_reset_ref reference (
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .lock           (pll_lock),
    .rst_board_n    (rst_board_n),
    .core_reset_req (core_reset_req),
    .rst_board      (ref_rst_board),
    .rst_core       (ref_rst_core),
    .rst_tx         (ref_rst_tx)
  );

  // the pll is not locked at configuration
  always @* begin
    if ($initstate) assume (!pll_lock);
  end

  always @* begin
    assert (rst_core == ref_rst_core);
    assert (rst_tx == ref_rst_tx);
    assert (rst_board == ref_rst_board);
  end

endmodule
