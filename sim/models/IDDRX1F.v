`timescale 1ps / 1ps

// simulation only: both samples of one clock period leave together on the
// next rising edge, Q0 from the rising edge and Q1 from the falling edge after it
module IDDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  // kept for the cell library's parameter names
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);

  reg rise;
  reg fall;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise <= 1'b0;
      Q0   <= 1'b0;
      Q1   <= 1'b0;
    end else begin
      Q0   <= rise;
      Q1   <= fall;
      rise <= D;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall <= 1'b0;
    else     fall <= D;
  end

endmodule
