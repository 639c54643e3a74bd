module lane_probe
  import dedup_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        issue_enable,
  input  logic        take_enable,
  input  logic        retire,
  input  logic        flush,

  input  logic        sig_valid,
  input  logic [63:0] sig,
  input  logic        sig_stored,

  output logic        probe_valid,
  output probe_t      probe,
  input  logic        probe_credit,
  output logic        accepted,

  input  logic        result_valid,
  input  result_t     result,
  output logic        matched,
  output logic        matched_hit,
  output logic        matched_stored
);

  localparam int MAX_OUTSTANDING = 15;

  // signatures waiting for the table
  logic [64:0] waiting [16];
  logic [4:0]  waiting_write;
  logic [4:0]  waiting_read;
  logic        waiting_empty;

  // probe register
  logic        held;
  logic [63:0] held_sig;
  logic        held_stored;

  // outstanding probes, oldest first
  logic [SEQ_BITS-1:0] seq;
  logic [3:0]          outstanding;
  logic [3:0]          stale;
  logic [15:0]         outstanding_stored;
  logic [3:0]          stored_write;
  logic [3:0]          stored_read;

  logic push;
  logic load;
  logic taken;

  assign waiting_empty = waiting_write == waiting_read;
  assign push          = sig_valid && take_enable;

  // Credits count the free places in this lane's edge queue at the table.
  // The credit and the result come back through two registers each, so the
  // placer can set one beside the table and one beside the lane and the
  // route across the die carries no logic.
  logic [1:0] credits;
  logic       credit_route;
  logic       credit_in;

  assign accepted = held && issue_enable && outstanding < 4'(MAX_OUTSTANDING) && credits != 2'd0;
  assign load     = !held || accepted;

  always_ff @(posedge clk) begin
    probe <= '{sig: held_sig, seq: seq};
    if (rst) begin
      probe_valid  <= 1'b0;
      credit_route <= 1'b0;
      credit_in    <= 1'b0;
      credits      <= 2'(EDGE_DEPTH);
    end else begin
      probe_valid  <= accepted;
      credit_route <= probe_credit;
      credit_in    <= credit_route;
      credits     <= credits - 2'(accepted) + 2'(credit_in);
    end
  end

  // result registers on the way in
  logic    result_route_valid;
  logic    result_in_valid;
  // the eviction field is the table's business
  /* verilator lint_off UNUSEDSIGNAL */
  result_t result_route;
  result_t result_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // The second register loads only this lane's results. The eight lanes'
  // copies then have different enables, so synthesis keeps one per lane
  // instead of merging them into one register that feeds every lane.
  always_ff @(posedge clk) begin
    result_route <= result;
    if (result_route_valid && result_route.lane == LANE_BITS'(LANE)) result_in <= result_route;
    if (rst) begin
      result_route_valid <= 1'b0;
      result_in_valid    <= 1'b0;
    end else begin
      result_route_valid <= result_valid;
      result_in_valid    <= result_route_valid && result_route.lane == LANE_BITS'(LANE);
    end
  end

  always_ff @(posedge clk) begin
    if (push && !(load && waiting_empty)) begin
      waiting[waiting_write[3:0]] <= {sig_stored, sig};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      held          <= 1'b0;
      waiting_write <= 5'd0;
      waiting_read  <= 5'd0;
    end else begin
      if (push && !(load && waiting_empty)) waiting_write <= waiting_write + 5'd1;

      if (load) begin
        if (!waiting_empty) begin
          held         <= 1'b1;
          waiting_read <= waiting_read + 5'd1;
        end else begin
          held <= push;
        end
      end
    end

    if (load) begin
      if (!waiting_empty) begin
        {held_stored, held_sig} <= waiting[waiting_read[3:0]];
      end else begin
        {held_stored, held_sig} <= {sig_stored, sig};
      end
    end
  end

  // results return in issue order, and oldest_seq is seq - outstanding
  logic [SEQ_BITS-1:0] oldest_seq;

  assign taken = result_in_valid && outstanding != 4'd0
              && result_in.seq == oldest_seq;

  assign matched        = taken && stale == 4'd0;
  assign matched_hit    = result_in.hit;
  assign matched_stored = outstanding_stored[stored_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      seq          <= '0;
      oldest_seq   <= '0;
      outstanding  <= 4'd0;
      stale        <= 4'd0;
      stored_write <= 4'd0;
      stored_read  <= 4'd0;
    end else begin
      if (accepted) begin
        seq          <= seq + 1'b1;
        stored_write <= stored_write + 4'd1;
      end
      outstanding <= outstanding + 4'(accepted) - 4'(taken);
      if (taken) oldest_seq <= oldest_seq + 1'b1;

      if (retire) begin
        // every probe still out belongs to frames the reset discards
        stale       <= outstanding - 4'(taken);
        stored_read <= stored_write;
      end else if (taken) begin
        if (stale != 4'd0) begin
          stale <= stale - 4'd1;
        end else begin
          stored_read <= stored_read + 4'd1;
        end
      end
    end

    if (accepted) outstanding_stored[stored_write] <= held_stored;
  end

endmodule
