module lane_buffer (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [31:0] write_data,

  input  logic [9:0]  read_line,
  output logic [63:0] read_data
);

  // one 1024 x 32 memory per half line, two DP16KD each
  logic [31:0] even_words [1024];
  logic [31:0] odd_words  [1024];

  always_ff @(posedge clk) begin
    if (write_enable && !write_address[0]) even_words[write_address[10:1]] <= write_data;
    if (write_enable && write_address[0]) odd_words[write_address[10:1]] <= write_data;
  end

  always_ff @(posedge clk) begin
    read_data <= {odd_words[read_line], even_words[read_line]};
  end

endmodule
