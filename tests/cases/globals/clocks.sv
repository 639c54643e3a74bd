module clock_domain #(
  parameter bit BLOCK_RAM = 0,
  parameter int WIDTH     = 8
) (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic [WIDTH-1:0] shift;
  logic [7:0]       memory [BLOCK_RAM ? 1024 : 16];
  logic [3:0]       address;
  logic [7:0]       read;

  always_ff @(posedge clk) begin
    shift           <= {shift[WIDTH-2:0], d};
    address         <= address + 1'b1;
    memory[address] <= shift[7:0];
  end

  if (BLOCK_RAM) begin : block
    always_ff @(posedge clk) read <= memory[address + 4'd3];
  end else begin : distributed
    assign read = memory[address + 4'd3];
  end

  always_ff @(posedge clk) q <= ^read ^ ^shift;
endmodule

// two large clocks with block rams and nine small ones, as in jolof_top; with
// TAP_BLOCK_RAM set the nine use block rams too and cannot all fit
module clocks #(
  parameter bit TAP_BLOCK_RAM = 0
) (
  input  logic [10:0] clk,
  input  logic [10:0] d,
  output logic [10:0] q
);
  clock_domain #(.BLOCK_RAM(1), .WIDTH(400)) core (.clk(clk[0]), .d(d[0]), .q(q[0]));
  clock_domain #(.BLOCK_RAM(1), .WIDTH(300)) transmit (.clk(clk[1]), .d(d[1]), .q(q[1]));

  for (genvar index = 2; index < 11; index++) begin : light
    clock_domain #(.BLOCK_RAM(TAP_BLOCK_RAM), .WIDTH(40)) domain (.clk(clk[index]), .d(d[index]), .q(q[index]));
  end
endmodule
