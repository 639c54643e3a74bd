module grant_check
  import dedup_pkg::*;
(
  input logic                                    clk,
  input logic                                    rst,

  input logic [NUM_TAPS-1:0][NUM_PORTS-1:0]      req,
  input logic [NUM_TAPS-1:0][NUM_PORTS-1:0]      req_wait,
  input logic [NUM_TAPS-1:0][8:0]                req_last,
  input logic [NUM_TAPS-1:0][NUM_PORTS-1:0]      burst_valid,
  input fifo_word_t [NUM_TAPS-1:0][NUM_PORTS-1:0] burst_word,

  input logic [NUM_PORTS-1:0]                    link_up,
  input logic [NUM_PORTS-1:0]                    tx_hold,
  input logic [NUM_PORTS-1:0]                    tx_ready,
  input logic [NUM_PORTS-1:0]                    tx_sent,
  input logic [NUM_PORTS-1:0]                    tx_cut,
  input logic [NUM_PORTS-1:0]                    tx_abort,
  input logic [NUM_TAPS-1:0][NUM_PORTS-1:0]      lane_offered,
  input logic [NUM_TAPS-1:0][NUM_PORTS-1:0]      lane_reset_drop
);

  localparam int BOUND = NUM_TAPS - 1;

  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]  grant;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]  accept;
  logic [NUM_PORTS-1:0]                tx_valid;
  fifo_word_t [NUM_PORTS-1:0]          tx_word;
  logic [NUM_PORTS-1:0][PORT_EVENTS-1:0] events;

  egress dut (
    .clk             (clk),
    .rst             (rst),
    .req             (req),
    .req_wait        (req_wait),
    .req_last        (req_last),
    .grant           (grant),
    .accept          (accept),
    .burst_valid     (burst_valid),
    .burst_word      (burst_word),
    .link_up         (link_up),
    .tx_hold         (tx_hold),
    .tx_valid        (tx_valid),
    .tx_word         (tx_word),
    .tx_ready        (tx_ready),
    .tx_sent         (tx_sent),
    .tx_cut          (tx_cut),
    .tx_abort        (tx_abort),
    .lane_offered    (lane_offered),
    .lane_reset_drop (lane_reset_drop),
    .events          (events)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (rst);
  end

  // lane side, registered as the egress does on arrival
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0] wait_seen;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0] req_seen;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0] req_decided;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0] grant_arrived;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0] grant_taken;

  always_ff @(posedge clk) begin
    req_decided <= req_seen;

    if (rst) begin
      wait_seen     <= '0;
      req_seen      <= '0;
      grant_arrived <= '0;
      grant_taken   <= '0;
    end else begin
      wait_seen     <= req_wait;
      req_seen      <= req;
      grant_arrived <= grant;
      grant_taken   <= grant_arrived;
    end
  end

  for (genvar lane = 0; lane < NUM_TAPS; lane++) begin : lanes
    for (genvar port = 0; port < NUM_PORTS; port++) begin : ports

      // lane protocol
      // The reader leaves REQUEST on the grant that it registers on arrival,
      // so its wait is low two cycles after the grant. A wait may also fall
      // in any other cycle, which covers the lane leaving RUN.
      logic [3:0] low;

      always_ff @(posedge clk) begin
        if (rst || !req_wait[lane][port] || req[lane][port]) low <= '0;
        else if (low != 4'd15) low <= low + 4'd1;
      end

      always_comb begin
        if (!rst) begin
          assume (!req[lane][port] || req_wait[lane][port]);
          assume (!req_wait[lane][port] || req[lane][port] || low < 4'd8);
          assume (!grant_taken[lane][port] || !req_wait[lane][port]);
        end
      end

      // grants to other lanes while the registered wait stays set
      logic       others;
      logic [3:0] passed;

      always_comb begin
        others = 1'b0;
        for (int other = 0; other < NUM_TAPS; other++) begin
          if (other != lane) others = others | grant[other][port];
        end
      end

      always_ff @(posedge clk) begin
        if (rst || !wait_seen[lane][port] || grant[lane][port]) passed <= '0;
        else if (others && passed != 4'd15) passed <= passed + 4'd1;
      end

      // Counted over the cycles that the lane's own req_wait is set, two grants
      // decided before the egress saw the wait and one after the lane's own
      // refusal also fall in it.
      logic [3:0] spanned;

      always_ff @(posedge clk) begin
        if (rst || !req_wait[lane][port]) spanned <= '0;
        else if (others && spanned != 4'd15) spanned <= spanned + 4'd1;
      end

      // a grant answers a wait, so the wait must fall before the next one
      logic answered;

      always_ff @(posedge clk) begin
        if (rst) answered <= 1'b0;
        else     answered <= grant[lane][port] || (answered && wait_seen[lane][port]);
      end

      always_comb begin
        if (started) begin
          bound: assert (passed <= 4'(BOUND));
          span: assert (spanned <= 4'd9);
          requested: assert (!grant[lane][port] || req_decided[lane][port]);
          once: assert (!grant[lane][port] || !answered);
        end
      end

      // a port that chose this lane while free and granted nothing holds on it
      logic       chosen_free;
      logic       holding;
      logic [3:0] held;

      always_ff @(posedge clk) begin
        chosen_free <= !rst && !dut.ports[port].busy && dut.ports[port].chosen_mask[lane];
      end

      assign holding = chosen_free && !others && !grant[lane][port];

      always_ff @(posedge clk) begin
        if (rst || !holding) held <= '0;
        else if (held != 4'd15) held <= held + 4'd1;
      end

      always_comb begin
        if (started) hold_ends: assert (held <= 4'd8);
      end

      always_comb begin
        if (started) begin
          bound_reached: cover (passed == 4'(BOUND));
          span_reached: cover (spanned == 4'd9);
          hold_reached: cover (held == 4'd8);
        end
      end

    end
  end

endmodule
