module share_check
  import dedup_pkg::*;
(
  input logic                 clk,
  input logic                 rst,
  input logic                 running,
  input logic [NUM_PORTS-1:0] reader_requesting,
  input logic [NUM_PORTS-1:0] req
);

`ifndef SHARE_BOUND
  `define SHARE_BOUND 8
`endif
  localparam int BOUND = `SHARE_BOUND;

  logic       started = 1'b0;
  logic [3:0] waited [NUM_PORTS];

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (rst);
  end

  // cycles in REQUEST with the request bit low, saturating
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    always_ff @(posedge clk) begin
      if (rst || !running || !reader_requesting[p] || req[p]) waited[p] <= 4'd0;
      else if (waited[p] != 4'd15) waited[p] <= waited[p] + 4'd1;
    end

    always_comb begin
      if (started && !rst) assert (waited[p] <= 4'(BOUND));
    end
  end

endmodule

bind tap_lane share_check check (
  .clk               (clk),
  .rst               (rst),
  .running           (control == RUN),
  .reader_requesting (reader_requesting),
  .req               (req)
);
