module dedup_table
  import dedup_pkg::*;
#(
  parameter int OUT_STAGES     = 2,
  parameter int BACK_STAGES    = 2,
  parameter int SWEEP_INTERVAL = 1500,
  parameter int SWEEP_PATIENCE = 64
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic [NUM_TAPS-1:0]     probe_valid,
  input  probe_t [NUM_TAPS-1:0]   probe,
  output logic [NUM_TAPS-1:0]     probe_credit,
  output logic                    result_valid,
  output result_t                 result,

  input  logic [15:0]             window,
  input  logic                    clear_req,
  output logic                    clear_busy,
  output logic [15:0]             now_us,

  output logic [TABLE_EVENTS-1:0] events
);

  localparam int USER_BITS = LANE_BITS + SEQ_BITS;
  localparam int OP_BITS   = 2 + BUCKET_BITS + TAG_BITS + USER_BITS;

  typedef struct packed {
    logic                 probe;
    logic                 sweep;
    logic [USER_BITS-1:0] user;
    logic                 hit;
    evict_t               evict;
    logic [2:0]           retired;
  } back_t;

  // edges from the issue register to the ram write of the last clear op:
  // the distance stages, the bank input register and four bank edges
  localparam int CLEAR_DRAIN = OUT_STAGES + 5;

  time_base u_time_base (
    .clk    (clk),
    .rst    (rst),
    .now_us (now_us)
  );

  logic [NUM_BANKS-1:0]   sweep_pending;
  logic [NUM_BANKS-1:0]   sweep_overdue;
  logic [NUM_BANKS-1:0]   sweep_taken;
  logic [BUCKET_BITS-1:0] sweep_bucket;

  table_sweeper #(
    .INTERVAL (SWEEP_INTERVAL),
    .PATIENCE (SWEEP_PATIENCE)
  ) u_sweeper (
    .clk     (clk),
    .rst     (rst),
    .pause   (clear_busy),
    .taken   (sweep_taken),
    .pending (sweep_pending),
    .overdue (sweep_overdue),
    .bucket  (sweep_bucket)
  );

  logic                                  probe_taken;
  logic [NUM_BANKS-1:0]                  issue_valid;
  logic [NUM_BANKS-1:0]                  issue_sweep;
  logic [NUM_BANKS-1:0]                  issue_clear;
  logic [NUM_BANKS-1:0][BUCKET_BITS-1:0] issue_bucket;
  logic [TAG_BITS-1:0]                   issue_tag;
  logic [USER_BITS-1:0]                  issue_user;

  // The clear request comes from the register file across the die, so it is
  // registered here and the clear starts one cycle later, to keep that route
  // out of the grant logic.
  logic clear_request;

  always_ff @(posedge clk) clear_request <= clear_req;

  table_sched #(
    .CLEAR_DRAIN (CLEAR_DRAIN)
  ) u_sched (
    .clk           (clk),
    .rst           (rst),
    .probe_valid   (probe_valid),
    .probe         (probe),
    .probe_credit  (probe_credit),
    .probe_taken   (probe_taken),
    .clear_req     (clear_request),
    .clear_busy    (clear_busy),
    .sweep_pending (sweep_pending),
    .sweep_overdue (sweep_overdue),
    .sweep_bucket  (sweep_bucket),
    .sweep_taken   (sweep_taken),
    .issue_valid   (issue_valid),
    .issue_sweep   (issue_sweep),
    .issue_clear   (issue_clear),
    .issue_bucket  (issue_bucket),
    .issue_tag     (issue_tag),
    .issue_user    (issue_user)
  );

  // Time and window reach every bank input register with the delay of the
  // probe path, so a probe sees the values of the cycle it was accepted in.
  logic [15:0] time_line   [OUT_STAGES + 2];
  logic [15:0] window_line [OUT_STAGES + 2];

  always_ff @(posedge clk) begin
    time_line[0]   <= now_us;
    window_line[0] <= window;
    for (int stage = 1; stage < OUT_STAGES + 2; stage++) begin
      time_line[stage]   <= time_line[stage-1];
      window_line[stage] <= window_line[stage-1];
    end
  end

  logic [NUM_BANKS-1:0] back_valid;
  back_t                back [NUM_BANKS];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic                   op_valid;
    logic                   op_sweep;
    logic                   op_clear;
    logic [BUCKET_BITS-1:0] op_bucket;
    logic [TAG_BITS-1:0]    op_tag;
    logic [USER_BITS-1:0]   op_user;

    table_pipe #(
      .WIDTH  (OP_BITS),
      .STAGES (OUT_STAGES)
    ) u_out (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (issue_valid[bank]),
      .in_data   ({issue_sweep[bank], issue_clear[bank], issue_bucket[bank], issue_tag, issue_user}),
      .out_valid (op_valid),
      .out_data  ({op_sweep, op_clear, op_bucket, op_tag, op_user})
    );

    back_t done;

    table_bank #(
      .USER_BITS (USER_BITS)
    ) u_bank (
      .clk          (clk),
      .rst          (rst),
      .op_valid     (op_valid),
      .op_sweep     (op_sweep),
      .op_clear     (op_clear),
      .op_bucket    (op_bucket),
      .op_tag       (op_tag),
      .op_user      (op_user),
      .now          (time_line[OUT_STAGES + 1]),
      .window       (window_line[OUT_STAGES + 1]),
      .result_valid (done.probe),
      .result_user  (done.user),
      .result_hit   (done.hit),
      .result_evict (done.evict),
      .sweep_valid  (done.sweep),
      .retired      (done.retired)
    );

    table_pipe #(
      .WIDTH  ($bits(back_t)),
      .STAGES (BACK_STAGES)
    ) u_back (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (done.probe || done.sweep),
      .in_data   (done),
      .out_valid (back_valid[bank]),
      .out_data  (back[bank])
    );
  end

  // return path, one probe result per cycle at most
  logic [NUM_BANKS-1:0] back_probe;
  back_t                merged;
  logic [5:0]           retire_sum;

  always_comb begin
    merged     = '0;
    retire_sum = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      back_probe[bank] = back_valid[bank] && back[bank].probe;
      merged          |= back_probe[bank] ? back[bank] : '0;
      retire_sum      += (back_valid[bank] && back[bank].sweep) ? 6'(back[bank].retired) : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    result_valid              <= |back_probe;
    result                    <= '{lane: merged.user[USER_BITS-1 -: LANE_BITS], seq: merged.user[SEQ_BITS-1:0],
                                   hit: merged.hit, evict: merged.evict};
    events[CNT_LIVE_EVICT]    <= |back_probe && merged.evict == EV_LIVE;
    events[CNT_EXPIRED_EVICT] <= |back_probe && merged.evict == EV_EXPIRED;
    events[CNT_PROBES]        <= probe_taken;
    if (rst) begin
      result_valid              <= 1'b0;
      events[CNT_LIVE_EVICT]    <= 1'b0;
      events[CNT_EXPIRED_EVICT] <= 1'b0;
      events[CNT_PROBES]        <= 1'b0;
    end
  end

  // A cycle can retire up to 32 ways and the counter takes one event per
  // cycle, so retirements wait in a pending count.
  localparam int PENDING_BITS = $clog2(NUM_BANKS * WAYS * (1 << BUCKET_BITS) + 1);

  logic [PENDING_BITS-1:0] retire_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_pending      <= '0;
      events[CNT_RETIRED] <= 1'b0;
    end else begin
      events[CNT_RETIRED] <= retire_pending != '0;
      retire_pending      <= retire_pending + PENDING_BITS'(retire_sum) - PENDING_BITS'(retire_pending != '0);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(back_probe))
        else $error("two results met on the return path: %b", back_probe);
      assert (retire_pending <= PENDING_BITS'(NUM_BANKS * WAYS * (1 << BUCKET_BITS)))
        else $error("retirement count overflow");
    end
  end
`endif

endmodule
