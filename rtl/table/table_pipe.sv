module table_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  if (STAGES == 0) begin : g_wire
    assign out_valid = in_valid;
    assign out_data  = in_data;
  end else begin : g_stages
    logic             valid [STAGES];
    logic [WIDTH-1:0] data  [STAGES];

    // Data moves only with its valid flag. The eight banks' pipes then load
    // on different enables, which keeps synthesis from merging their
    // identical copies of the tag into one register that feeds every bank.
    always_ff @(posedge clk) begin
      valid[0] <= in_valid;
      if (in_valid) data[0] <= in_data;
      for (int stage = 1; stage < STAGES; stage++) begin
        valid[stage] <= valid[stage-1];
        if (valid[stage-1]) data[stage] <= data[stage-1];
      end
      if (rst) valid <= '{default: 1'b0};
    end

    assign out_valid = valid[STAGES-1];
    assign out_data  = data[STAGES-1];
  end

endmodule
