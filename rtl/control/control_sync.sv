module control_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  // two-flop synchronizer, asynchronous reset
  (* async_reg = "true" *) logic [1:0] chain;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) chain <= {2{RESET_VALUE}};
    else     chain <= {chain[0], d};
  end

  assign q = chain[1];

endmodule
