`timescale 1ps / 1ps

// simulation only: one fixed delay whatever the mode, not a silicon figure
module DELAYG #(
  /* verilator lint_off UNUSEDPARAM */
  // kept for the cell library's parameter names
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  A,
  output Z
);

  localparam integer DELAY_PS = 500;

  assign #(DELAY_PS) Z = A;

endmodule
