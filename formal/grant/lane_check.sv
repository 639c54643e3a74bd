module lane_check
  import dedup_pkg::*;
(
  input logic                 clk,
  input logic                 rst,
  input logic [NUM_PORTS-1:0] req,
  input logic [NUM_PORTS-1:0] req_wait,
  input logic [NUM_PORTS-1:0] grant
);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (rst);
  end

  // the egress side, as the egress bench proves it
  logic [NUM_PORTS-1:0] req_seen;
  logic [NUM_PORTS-1:0] req_decided;
  logic [NUM_PORTS-1:0] grant_arrived;
  logic [NUM_PORTS-1:0] grant_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen      <= '0;
      req_decided   <= '0;
      grant_arrived <= '0;
      grant_taken   <= '0;
    end else begin
      req_seen      <= req;
      req_decided   <= req_seen;
      grant_arrived <= grant;
      grant_taken   <= grant_arrived;
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : ports
    logic [3:0] low;

    always_ff @(posedge clk) begin
      if (rst || !req_wait[port] || req[port]) low <= '0;
      else if (low != 4'd15) low <= low + 4'd1;
    end

    always_comb begin
      assume (!grant[port] || req_decided[port]);

      if (started && !rst) begin
        wait_covers: assert (!req[port] || req_wait[port]);
        wait_ends: assert (!grant_taken[port] || !req_wait[port]);
        low_bound: assert (low <= 4'd8);
      end
    end
  end

endmodule

bind tap_lane lane_check check (
  .clk      (clk),
  .rst      (rst),
  .req      (req),
  .req_wait (req_wait),
  .grant    (grant)
);
