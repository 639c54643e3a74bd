module table_sched
  import dedup_pkg::*;
#(
  parameter int CLEAR_DRAIN = 7
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic [NUM_TAPS-1:0]                   probe_valid,
  input  probe_t [NUM_TAPS-1:0]                 probe,
  output logic [NUM_TAPS-1:0]                   probe_credit,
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

  logic                   clear_waiting;
  logic                   clear_issuing;
  logic [BUCKET_BITS-1:0] clear_index;
  logic [DRAIN_BITS-1:0]  drain;
  logic                   open;

  assign open = !rst && !clear_req && !clear_busy;

  // edge queues, one per lane
  logic [NUM_TAPS-1:0]                 head_valid;
  probe_t [NUM_TAPS-1:0]               head;
  logic [NUM_TAPS-1:0][NUM_BANKS-1:0]  head_bank;
  logic [NUM_TAPS-1:0]                 granted;

  for (genvar lane = 0; lane < NUM_TAPS; lane++) begin : edges
    table_edge u_edge (
      .clk        (clk),
      .rst        (rst),
      .push       (probe_valid[lane]),
      .data       (probe[lane]),
      .pop        (granted[lane]),
      .head_valid (head_valid[lane]),
      .head       (head[lane]),
      .head_bank  (head_bank[lane]),
      .credit     (probe_credit[lane])
    );
  end

  // An overdue sweep op blocks its bank's lanes for one grant cycle. The
  // empty slot reaches the accept register two cycles later and the op is
  // issued, so it waits at most three cycles once overdue. A clear takes
  // every slot, so an op still overdue after it blocks again.
  logic [NUM_BANKS-1:0] overdue;
  logic [NUM_BANKS-1:0] slot_coming;
  logic [NUM_TAPS-1:0]  blocked;
  logic [NUM_TAPS-1:0]  candidates;

  always_comb begin
    for (int lane = 0; lane < NUM_TAPS; lane++) begin
      blocked[lane] = |(head_bank[lane] & overdue);
    end
  end

  // a granted head leaves its queue a cycle later, so it is no candidate
  assign candidates = open ? head_valid & ~granted & ~blocked : '0;

  // Round robin, lowest candidate above the last grant, else the lowest.
  // The mask comes from the registered grant, so the choice never feeds it
  // in the same cycle.
  logic [NUM_TAPS-1:0] above_granted;
  logic [NUM_TAPS-1:0] above_last;
  logic [NUM_TAPS-1:0] priority_mask;
  logic [NUM_TAPS-1:0] upper;
  logic [NUM_TAPS-1:0] chosen;

  always_comb begin
    above_granted = '0;
    for (int lane = 1; lane < NUM_TAPS; lane++) above_granted[lane] = above_granted[lane-1] | granted[lane-1];
  end

  assign priority_mask = granted != '0 ? above_granted : above_last;
  assign upper         = candidates & priority_mask;

  always_comb begin
    logic [NUM_TAPS-1:0] below_upper;
    logic [NUM_TAPS-1:0] below_any;
    below_upper = '0;
    below_any   = '0;
    for (int lane = 1; lane < NUM_TAPS; lane++) begin
      below_upper[lane] = below_upper[lane-1] | upper[lane-1];
      below_any[lane]   = below_any[lane-1] | candidates[lane-1];
    end
    chosen = upper != '0 ? upper & ~below_upper : candidates & ~below_any;
  end

  always_ff @(posedge clk) begin
    granted <= chosen;
    if (granted != '0) above_last <= above_granted;
    if (rst) begin
      granted    <= '0;
      above_last <= '1;
    end
  end

  // accept register, the granted head taken from its queue
  logic                 accepted_valid;
  logic [LANE_BITS-1:0] accepted_lane;
  probe_t               accepted_probe;
  probe_t               offered;
  logic [LANE_BITS-1:0] offered_lane;

  always_comb begin
    offered      = '0;
    offered_lane = '0;
    for (int lane = 0; lane < NUM_TAPS; lane++) begin
      offered      |= granted[lane] ? head[lane] : '0;
      offered_lane |= granted[lane] ? LANE_BITS'(lane) : '0;
    end
  end

  always_ff @(posedge clk) begin
    accepted_valid <= granted != '0;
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

  always_ff @(posedge clk) begin
    slot_coming <= (slot_coming | overdue) & ~sweep_taken & ~{NUM_BANKS{clear_busy}};
    overdue     <= sweep_overdue & ~sweep_taken & ~(slot_coming | overdue);
    if (rst) begin
      slot_coming <= '0;
      overdue     <= '0;
    end
  end

  // Clear, one bucket of every bank per cycle. The request stops grants at
  // once, and the first clear op waits a cycle for the last granted probe
  // to pass the accept register.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy    <= 1'b1;
      clear_waiting <= 1'b0;
      clear_issuing <= 1'b1;
      clear_index   <= '0;
      drain         <= '0;
    end else if (clear_waiting) begin
      clear_waiting <= 1'b0;
      clear_issuing <= 1'b1;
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
      clear_waiting <= 1'b1;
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
  int overdue_cycles [NUM_BANKS];
  int passed_over [NUM_TAPS];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_TAPS; lane++) begin
      if (rst || chosen[lane]) passed_over[lane] <= 0;
      else if (candidates[lane]) passed_over[lane] <= passed_over[lane] + 1;
      if (!rst)
        assert (passed_over[lane] <= NUM_TAPS - 1)
          else $error("lane %0d passed over %0d times", lane, passed_over[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      overdue_cycles[bank] <= (rst || !sweep_overdue[bank] || clear_busy) ? 0 : overdue_cycles[bank] + 1;
    end

    if (!rst) begin
      assert (!(clear_issuing && accepted_valid))
        else $error("probe accepted while the clear was issuing");
      assert ($onehot0(granted))
        else $error("more than one lane granted");
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        assert (overdue_cycles[bank] <= 4)
          else $error("overdue sweep op of bank %0d waited %0d cycles", bank, overdue_cycles[bank]);
      end
    end
  end
`endif

endmodule
