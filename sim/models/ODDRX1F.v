`timescale 1ps / 1ps

// simulation only: D0 and D1 are sampled on the rising edge, D0 is driven
// for the high half of SCLK that follows and D1 for the low half
module ODDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  // kept for the cell library's parameter names
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg high;
  reg low_next;
  reg low;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      high     <= 1'b0;
      low_next <= 1'b0;
    end else begin
      high     <= D0;
      low_next <= D1;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) low <= 1'b0;
    else     low <= low_next;
  end

  assign Q = SCLK ? high : low;

endmodule
