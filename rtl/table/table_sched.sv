module table_sched
  import dedup_pkg::*;
#(
  parameter int CLEAR_DRAIN = 7
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic [NUM_TAPS-1:0]                   probe_valid,
  input  probe_t [NUM_TAPS-1:0]                 probe,
  output logic [NUM_TAPS-1:0]                   probe_ready,
  output logic                                  probe_taken,

  input  logic                                  clear_req,
  output logic                                  clear_busy,

  input  logic [NUM_BANKS-1:0]                  sweep_pending,
  input  logic [NUM_BANKS-1:0]                  sweep_overdue,
  input  logic [BUCKET_BITS-1:0]                sweep_bucket,
  output logic [NUM_BANKS-1:0]                  sweep_taken,

  output logic [NUM_BANKS-1:0]                  issue_valid,
  output logic [NUM_BANKS-1:0]                  issue_sweep,
  output logic [NUM_BANKS-1:0]                  issue_clear,
  output logic [NUM_BANKS-1:0][BUCKET_BITS-1:0] issue_bucket,
  output logic [TAG_BITS-1:0]                   issue_tag,
  output logic [LANE_BITS+SEQ_BITS-1:0]         issue_user
);

  localparam int DRAIN_BITS = $clog2(CLEAR_DRAIN + 1);

  logic                   clear_issuing;
  logic [BUCKET_BITS-1:0] clear_index;
  logic [DRAIN_BITS-1:0]  drain;

  // ready is registered, so it never depends on this cycle's probe_valid
  logic [NUM_TAPS-1:0]  ready;
  logic [LANE_BITS-1:0] last_lane;
  logic [NUM_BANKS-1:0] held_back;
  logic                 open;

  assign open        = !rst && !clear_req && !clear_busy;
  assign probe_ready = open ? ready : '0;

  // accept register
  logic                 accepted_valid;
  logic [LANE_BITS-1:0] accepted_lane;
  probe_t               accepted_probe;
  probe_t               offered;
  logic [LANE_BITS-1:0] offered_lane;

  always_comb begin
    offered      = '0;
    offered_lane = '0;
    for (int lane = 0; lane < NUM_TAPS; lane++) begin
      offered      |= ready[lane] ? probe[lane] : '0;
      offered_lane |= ready[lane] ? LANE_BITS'(lane) : '0;
    end
  end

  always_ff @(posedge clk) begin
    accepted_valid <= |(probe_valid & probe_ready);
    accepted_lane  <= offered_lane;
    accepted_probe <= offered;
    if (rst) accepted_valid <= 1'b0;
  end

  assign probe_taken = accepted_valid;

  // sweep ops take every bank the accepted probe leaves free
  logic [NUM_BANKS-1:0] probe_bank;

  always_comb begin
    probe_bank = '0;
    probe_bank[sig_bank(accepted_probe.sig)] = accepted_valid;
  end

  assign sweep_taken = clear_busy ? '0 : sweep_pending & ~probe_bank;

  // Round robin, starting after the last lane served. A lane that holds
  // ready in this cycle is no candidate for the next, so the decision uses
  // a probe that stays offered; a lane on its own gets every other cycle.
  logic [NUM_TAPS-1:0]  candidates;
  logic                 found;
  logic [LANE_BITS-1:0] chosen;
  logic [2:0]           chosen_bank;
  logic                 hold;

  assign candidates = probe_valid & ~ready;

  always_comb begin
    found  = 1'b0;
    chosen = last_lane;
    for (int step = 1; step <= NUM_TAPS; step++) begin
      if (!found && candidates[last_lane + LANE_BITS'(step)]) begin
        found  = 1'b1;
        chosen = last_lane + LANE_BITS'(step);
      end
    end
  end

  // An overdue sweep op holds back the probe for its bank once. Nothing is
  // then accepted for that bank in the next cycle, so the sweep op is
  // issued one cycle later at the latest and the probe goes after it.
  assign chosen_bank = sig_bank(probe[chosen].sig);
  assign hold        = sweep_overdue[chosen_bank] && !sweep_taken[chosen_bank] && !held_back[chosen_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      ready     <= '0;
      last_lane <= LANE_BITS'(NUM_TAPS - 1);
      held_back <= '0;
    end else begin
      ready     <= '0;
      held_back <= '0;
      if (found && !clear_req && !clear_busy) begin
        if (hold) begin
          held_back[chosen_bank] <= 1'b1;
        end else begin
          ready[chosen] <= 1'b1;
          last_lane     <= chosen;
        end
      end
    end
  end

  // clear, one bucket of every bank per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy    <= 1'b1;
      clear_issuing <= 1'b1;
      clear_index   <= '0;
      drain         <= '0;
    end else if (clear_issuing) begin
      clear_index <= clear_index + 1'b1;
      if (&clear_index) begin
        clear_issuing <= 1'b0;
        drain         <= DRAIN_BITS'(CLEAR_DRAIN);
      end
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
      if (drain == DRAIN_BITS'(1)) clear_busy <= 1'b0;
    end else if (clear_req) begin
      clear_busy    <= 1'b1;
      clear_issuing <= 1'b1;
      clear_index   <= '0;
    end
  end

  // issue registers
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      issue_valid[bank]  <= clear_issuing || probe_bank[bank] || sweep_taken[bank];
      issue_clear[bank]  <= clear_issuing;
      issue_sweep[bank]  <= !clear_issuing && !probe_bank[bank];
      issue_bucket[bank] <= clear_issuing    ? clear_index :
                            probe_bank[bank] ? sig_bucket(accepted_probe.sig) : sweep_bucket;
    end
    issue_tag  <= sig_tag(accepted_probe.sig);
    issue_user <= {accepted_lane, accepted_probe.seq};
    if (rst) issue_valid <= '0;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(clear_issuing && accepted_valid))
        else $error("probe accepted while the clear was issuing");
      assert ($onehot0(ready))
        else $error("probe_ready given to more than one lane");
    end
  end
`endif

endmodule
