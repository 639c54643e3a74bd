`timescale 1ps/1ps
module tb_loss;
  import dedup_pkg::*;

  localparam real CORE_PERIOD = 10666.667;
  localparam real RX_PERIOD   = 8000.0;

  logic clk_core = 0;
  initial begin
    real next_edge;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + CORE_PERIOD / 2.0;
      #(next_edge - $realtime) clk_core = ~clk_core;
    end
  end

  typedef struct {
    bit         dv;
    logic [7:0] data;
    int         stop_ps;
  } symbol_t;

  symbol_t    symbols[$];
  logic       rxc    = 0;
  logic       rx_ctl = 0;
  logic [3:0] rxd    = 0;

  initial begin
    real     edge_time;
    symbol_t symbol;
    edge_time = 0.0;
    forever begin
      if (symbols.size() != 0) symbol = symbols.pop_front();
      else                     symbol = '{dv: 1'b0, data: 8'h00, stop_ps: 0};
      if (symbol.stop_ps != 0) begin
        #(symbol.stop_ps);
        edge_time = $realtime;
      end else begin
        rxd    = symbol.data[3:0];
        rx_ctl = symbol.dv;
        edge_time = edge_time + RX_PERIOD / 4.0;
        #(edge_time - $realtime) rxc = 1'b1;
        edge_time = edge_time + RX_PERIOD / 4.0;
        #(edge_time - $realtime);
        rxd    = symbol.data[7:4];
        rx_ctl = symbol.dv;
        edge_time = edge_time + RX_PERIOD / 4.0;
        #(edge_time - $realtime) rxc = 1'b0;
        edge_time = edge_time + RX_PERIOD / 4.0;
        #(edge_time - $realtime);
      end
    end
  end

  function automatic void push_idle(int count);
    for (int i = 0; i < count; i++) symbols.push_back('{dv: 1'b0, data: 8'h00, stop_ps: 0});
  endfunction

  function automatic void push_byte(logic [7:0] value);
    symbols.push_back('{dv: 1'b1, data: value, stop_ps: 0});
  endfunction

  logic       rst_core = 1;
  logic       lane_hold;
  logic       word_valid;
  fifo_word_t word;
  logic       clk_ok;
  logic [1:0] unwritten_starts;

  tap_rx_port rx (
    .rxc (rxc), .rx_ctl (rx_ctl), .rxd (rxd),
    .clk_core (clk_core), .rst_core (rst_core), .lane_hold (lane_hold),
    .word_valid (word_valid), .word (word), .clk_ok (clk_ok),
    .unwritten_starts (unwritten_starts)
  );

  logic [LANE_EVENTS-1:0] events;
  logic                   in_reset;
  logic                   probe_valid;
  probe_t                 probe;
  logic [NUM_PORTS-1:0]   req, req_wait, burst_valid, port_offered, port_reset_drop;
  logic [8:0]             req_last;
  fifo_word_t [NUM_PORTS-1:0] burst_word;
  blank_t [NUM_BLANKS-1:0] blank;
  assign blank = '0;

  tap_lane #(.LANE(0)) lane (
    .clk (clk_core), .rst (rst_core),
    .enable (1'b1), .soft_reset (1'b0), .mask ('0), .blank (blank),
    .egress_map ('0), .max_frame (11'd1518), .in_reset (in_reset),
    .word_valid (word_valid), .word (word), .clk_ok (clk_ok),
    .unwritten_starts (unwritten_starts), .lane_hold (lane_hold),
    .probe_valid (probe_valid), .probe (probe), .probe_credit (1'b1),
    .result_valid (1'b0), .result ('0),
    .req (req), .req_wait (req_wait), .req_last (req_last),
    .grant ('0), .accept ('0), .burst_valid (burst_valid), .burst_word (burst_word),
    .events (events), .port_offered (port_offered), .port_reset_drop (port_reset_drop)
  );

  // event counts
  int counts[LANE_EVENTS];
  always @(posedge clk_core) if (!rst_core) for (int i = 0; i < LANE_EVENTS; i++) if (events[i]) counts[i]++;

  // first-word writes of the lone SFD, and the sampling edge behind each loss
  realtime core_edges[$];
  realtime a_written;
  realtime sample_edge;
  int      lost;
  bit      a_tracking;

  always @(posedge clk_core) begin
    core_edges.push_back($realtime);
    if (core_edges.size() > 8) void'(core_edges.pop_front());
  end

  always @(posedge clk_core) begin
    #1;
    if (lane.clock_lost) begin
      // the count in use was taken by the synchronizer two edges back
      sample_edge = core_edges[core_edges.size() - 3];
      lost        = lane.lost_starts;
    end
  end

  always @(posedge rxc) begin
    if (a_tracking && rx.fifo_write && rx.fifo_word.kind == WT_ERR && rx.fifo_word.data[2:0] == ERR_SHORT) begin
      a_written  = $realtime;
      a_tracking = 0;
    end
  end

  int failures = 0;
  int checks   = 0;
  int cases    = 0;
  int misses   = 0;

  task automatic pair_case(int stop_ps, int idle_after);
    int base[LANE_EVENTS];
    int delta[LANE_EVENTS];
    int total;
    rst_core = 1;
    repeat (8) @(posedge clk_core);
    rst_core = 0;
    push_idle(200);
    wait (symbols.size() == 0);
    wait (clk_ok);
    repeat (10) @(posedge clk_core);
    base      = counts;
    a_written   = 0;
    sample_edge = 0;
    lost        = -1;
    a_tracking  = 1;

    symbols.push_back('{dv: 1'b0, data: 8'h00, stop_ps: stop_ps});
    push_idle(idle_after);
    push_byte(8'hD5);
    push_idle(1);
    for (int i = 0; i < 7; i++) push_byte(8'h55);
    push_byte(8'hD5);
    for (int i = 0; i < 60; i++) push_byte(8'(i * 37 + 5));
    push_idle(400);
    wait (symbols.size() == 0);
    repeat (40) @(posedge clk_core);
    foreach (delta[i]) delta[i] = counts[i] - base[i];
    cases++;
    checks++;
    if (lost >= 0 && a_written != 0 && a_written < sample_edge - 100) begin
      // the lone SFD's error word was written before the count was sampled
      if (delta[CNT_RUNT] != 1) begin
        failures++;
        if (failures <= 60)
          $display("FAIL stop %0d ps idle %0d: ERR_SHORT written %0.1f ns, count sampled %0.1f ns (%0d unwritten), RUNT %0d PARTIAL %0d HELD %0d FCS %0d LOSS %0d",
                   stop_ps, idle_after, a_written / 1000.0, sample_edge / 1000.0, lost,
                   delta[CNT_RUNT], delta[CNT_PARTIAL], delta[CNT_HELD_DROP], delta[CNT_FCS_ERROR],
                   delta[CNT_CLOCK_LOSS]);
      end
    end else if (lost < 0) begin
      misses++;
    end
    total = delta[CNT_RUNT] + delta[CNT_PARTIAL] + delta[CNT_HELD_DROP] + delta[CNT_FCS_ERROR] + delta[CNT_RX_GOOD];
    checks++;
    if (delta[CNT_CLOCK_LOSS] == 1 && total != 2) begin
      failures++;
      $display("FAIL stop %0d ps idle %0d: %0d outcomes for two bursts", stop_ps, idle_after, total);
    end
  endtask

  task automatic random_case(int seed_case);
    int base[LANE_EVENTS];
    int total;
    int bursts;
    int stop_ps;
    int n;
    bursts = 0;
    rst_core = 1;
    repeat (8) @(posedge clk_core);
    rst_core = 0;
    push_idle(200);
    wait (symbols.size() == 0);
    wait (clk_ok);
    repeat (10) @(posedge clk_core);
    base = counts;
    // random short bursts, a short stop among them, then more bursts and a frame
    n = $urandom_range(4, 30);
    for (int b = 0; b < n; b++) begin
      int len = $urandom_range(1, 5);
      for (int i = 0; i < len; i++) push_byte(i == len - 1 ? 8'hD5 : 8'h55);
      bursts++;
      push_idle($urandom_range(1, 3));
    end
    stop_ps = $urandom_range(60000, 320000);
    symbols.push_back('{dv: 1'b0, data: 8'h00, stop_ps: stop_ps});
    n = $urandom_range(4, 40);
    for (int b = 0; b < n; b++) begin
      int len = $urandom_range(1, 5);
      for (int i = 0; i < len; i++) push_byte(i == len - 1 ? 8'hD5 : 8'h55);
      bursts++;
      push_idle($urandom_range(1, 3));
    end
    push_idle(300);
    for (int i = 0; i < 7; i++) push_byte(8'h55);
    push_byte(8'hD5);
    for (int i = 0; i < 60; i++) push_byte(8'(i * 37 + 5));
    bursts++;
    push_idle(400);
    wait (symbols.size() == 0);
    repeat (60) @(posedge clk_core);
    total = 0;
    foreach (base[i]) if (i != CNT_CLOCK_LOSS) total += counts[i] - base[i];
    cases++;
    checks++;
    if (total != bursts || lane.owed != 0) begin
      failures++;
      if (failures <= 8)
        $display("FAIL case %0d stop %0d ps: %0d bursts, %0d outcomes, owed %0d, loss %0d, RUNT %0d PARTIAL %0d HELD %0d RXERR %0d FCS %0d",
                 seed_case, stop_ps, bursts, total, lane.owed, counts[CNT_CLOCK_LOSS] - base[CNT_CLOCK_LOSS],
                 counts[CNT_RUNT] - base[CNT_RUNT], counts[CNT_PARTIAL] - base[CNT_PARTIAL],
                 counts[CNT_HELD_DROP] - base[CNT_HELD_DROP], counts[CNT_RX_ERROR] - base[CNT_RX_ERROR],
                 counts[CNT_FCS_ERROR] - base[CNT_FCS_ERROR]);
    end
  endtask

  initial begin
    // a lone SFD one idle byte ahead of a frame, across a short stop
    for (int stop = 200000; stop < 232000; stop += 1000)
      for (int idle = 0; idle < 36; idle++)
        pair_case(stop, idle);
    $display("pair: %0d cases, %0d without a loss", cases, misses);

    // random short bursts across a short stop
    cases = 0;
    for (int c = 0; c < 3000; c++) random_case(c);
    $display("random: %0d cases", cases);

    $display("loss: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end
endmodule
