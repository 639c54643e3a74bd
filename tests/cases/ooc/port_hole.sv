module port_hole (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product,
  output logic [31:0] sum
);

  logic [31:0] a_q;
  logic [31:0] b_q;

  // product is fed straight from the ports, sum from registers
  always_ff @(posedge clk) begin
    product <= (a * b) ^ (a + b);
    a_q     <= a;
    b_q     <= b;
    sum     <= a_q + b_q;
  end

endmodule
