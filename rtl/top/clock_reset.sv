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

  // pll: 25 MHz in, vco 750 MHz, 125 MHz on clkop, 93.75 MHz on clkos
  logic clk_op;
  logic clk_os;
  logic lock;

  // pll outputs that the image does not use
  /* verilator lint_off UNUSEDSIGNAL */
  logic clk_os2;
  logic clk_os3;
  logic lock_internal;
  logic clk_refout;
  logic clk_feedback_internal;
  /* verilator lint_on UNUSEDSIGNAL */

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "93.75" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (5),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (8),
    .CLKOS_CPHASE    (7),
    .CLKOS_FPHASE    (0)
  ) pll (
    .CLKI         (clk_ref),
    .CLKFB        (clk_op),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_op),
    .CLKOS        (clk_os),
    .CLKOS2       (clk_os2),
    .CLKOS3       (clk_os3),
    .LOCK         (lock),
    .INTLOCK      (lock_internal),
    .REFCLK       (clk_refout),
    .CLKINTFB     (clk_feedback_internal)
  );

  assign clk_tx   = clk_op;
  assign clk_core = clk_os;
  assign pll_lock = lock;
  assign rst_board = ~rst_board_n;

  // board and pll resets
  logic rst_pll;
  logic rst_core_early;
  logic rst_core_base;
  logic rst_tx_base;

  assign rst_pll = rst_board | ~lock;

  reset_bridge #(
    .STAGES (2)
  ) core_bridge (
    .clk     (clk_core),
    .rst_in  (rst_pll),
    .rst_out (rst_core_early)
  );

  // last stage of the core bridge
  always_ff @(posedge clk_core or posedge rst_pll) begin
    if (rst_pll) rst_core_base <= 1'b1;
    else         rst_core_base <= rst_core_early;
  end

  reset_bridge tx_bridge (
    .clk     (clk_tx),
    .rst_in  (rst_pll),
    .rst_out (rst_tx_base)
  );

  // soft core reset stretch
  // the stretch counter is outside the core reset, since the request comes from
  // a register that the core reset itself clears
  logic [4:0] stretch;

  always_ff @(posedge clk_core) begin
    if (rst_core_base)       stretch <= '0;
    else if (core_reset_req) stretch <= 5'd31;
    else if (stretch != 0)   stretch <= stretch - 5'd1;
  end

  // A copy of the last bridge stage takes the soft reset at its input, so rst_core
  // leaves a flop with no gate behind it on its way across the die. Board and pll
  // resets set it without a clock, so a stopped pll still shows reset.
  always_ff @(posedge clk_core or posedge rst_pll) begin
    if (rst_pll) rst_core <= 1'b1;
    else         rst_core <= rst_core_early | core_reset_req | (stretch != 0);
  end

  assign rst_tx = rst_tx_base;

endmodule
