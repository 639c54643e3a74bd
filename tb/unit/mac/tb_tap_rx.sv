`timescale 1ps / 1ps

module tb_tap_rx;
  import dedup_pkg::*;

  `include "frames.svh"

  localparam real CORE_PERIOD = 1.0e6 / 93.75;
  localparam real RX_PERIOD   = 8000.0;

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // core clock, can be stopped
  real  core_period  = CORE_PERIOD;
  bit   core_running = 1'b1;
  logic clk_core     = 1'b0;

  initial begin
    real next_edge;
    next_edge = 0.0;
    forever begin
      if (core_running) begin
        next_edge = next_edge + core_period / 2.0;
        #(next_edge - $realtime) clk_core = ~clk_core;
      end else begin
        #1000;
        next_edge = $realtime;
      end
    end
  end

  // rgmii source: one symbol per rxc cycle, idle when the queue is empty
  typedef struct {
    bit         dv;
    bit         er;
    logic [7:0] data;
    int         stop_ns;
    bit         sfd;
  } symbol_t;

  symbol_t    symbols[$];
  real        rx_period   = RX_PERIOD;
  realtime    stop_time   = 0;
  realtime    return_time = 0;
  int         sfd_count   = 0;
  logic       rxc         = 1'b0;
  logic       rx_ctl      = 1'b0;
  logic [3:0] rxd         = '0;

  initial begin
    real     edge_time;
    symbol_t symbol;
    edge_time = 0.0;
    forever begin
      if (symbols.size() != 0) symbol = symbols.pop_front();
      else                     symbol = '{dv: 1'b0, er: 1'b0, data: 8'h00, stop_ns: 0, sfd: 1'b0};
      if (symbol.sfd) sfd_count++;

      if (symbol.stop_ns != 0) begin
        stop_time = $realtime;
        #(symbol.stop_ns * 1000);
        return_time = $realtime;
        edge_time   = $realtime;
      end else begin
        // data is centred on both clock edges, as a phy with the clock delay sends it
        rxd    = symbol.data[3:0];
        rx_ctl = symbol.dv;
        edge_time = edge_time + rx_period / 4.0;
        #(edge_time - $realtime) rxc = 1'b1;
        edge_time = edge_time + rx_period / 4.0;
        #(edge_time - $realtime);
        rxd    = symbol.data[7:4];
        rx_ctl = symbol.dv ^ symbol.er;
        edge_time = edge_time + rx_period / 4.0;
        #(edge_time - $realtime) rxc = 1'b0;
        edge_time = edge_time + rx_period / 4.0;
        #(edge_time - $realtime);
      end
    end
  end

  function automatic void push_idle(int count);
    for (int i = 0; i < count; i++) symbols.push_back('{dv: 1'b0, er: 1'b0, data: 8'h00, stop_ns: 0, sfd: 1'b0});
  endfunction

  function automatic void push_frame(frame_bytes_t bytes, int preamble = 7, int error_at = -1,
                                     logic [7:0] sfd = 8'hD5, int gap = 12);
    for (int i = 0; i < preamble; i++) symbols.push_back('{dv: 1'b1, er: 1'b0, data: 8'h55, stop_ns: 0, sfd: 1'b0});
    symbols.push_back('{dv: 1'b1, er: 1'b0, data: sfd, stop_ns: 0, sfd: 1'b1});
    foreach (bytes[i]) symbols.push_back('{dv: 1'b1, er: i == error_at, data: bytes[i], stop_ns: 0, sfd: 1'b0});
    push_idle(gap);
  endfunction

  function automatic void push_stop(int nanoseconds);
    symbols.push_back('{dv: 1'b0, er: 1'b0, data: 8'h00, stop_ns: nanoseconds, sfd: 1'b0});
  endfunction

  // device under test
  logic       rst_core  = 1'b1;
  logic       lane_hold = 1'b0;
  logic       word_valid;
  fifo_word_t word;
  logic       clk_ok;

  tap_rx_port dut (
    .rxc        (rxc),
    .rx_ctl     (rx_ctl),
    .rxd        (rxd),
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .lane_hold  (lane_hold),
    .word_valid (word_valid),
    .word       (word),
    .clk_ok     (clk_ok)
  );

  // words as the lane sees them
  // a record without a word marks a cycle of hold or reset, where the lane
  // drops its open frame
  typedef struct {
    bit         present;
    fifo_word_t word;
    bit         clock;
    bit         held;
    bit         reset;
    bit         loss;
  } record_t;

  record_t records[$];
  bit      end_seen[4];
  bit      clk_ok_fell;
  realtime clk_ok_fall_time;
  realtime clk_ok_rise_time;
  logic    clk_ok_last;

  initial begin
    clk_ok_last = 1'b0;
    forever begin
      @(posedge clk_core);
      if (clk_ok_last && !clk_ok)
        records.push_back('{present: 1'b0, word: '0, clock: 1'b0, held: lane_hold, reset: rst_core, loss: 1'b1});
      if (word_valid) begin
        records.push_back('{present: 1'b1, word: word, clock: clk_ok, held: lane_hold, reset: rst_core, loss: 1'b0});
        if (is_end(word.kind)) end_seen[word.kind[1:0]] = 1'b1;
      end else if (lane_hold || rst_core) begin
        records.push_back('{present: 1'b0, word: '0, clock: clk_ok, held: lane_hold, reset: rst_core, loss: 1'b0});
      end
      if (clk_ok_last && !clk_ok) begin
        clk_ok_fell      = 1'b1;
        clk_ok_fall_time = $realtime;
      end
      if (!clk_ok_last && clk_ok) clk_ok_rise_time = $realtime;
      clk_ok_last = clk_ok;
    end
  end

  function automatic word_list_t received_words();
    word_list_t words;
    foreach (records[i]) if (records[i].present) words.push_back(records[i].word);
    return words;
  endfunction

  // every burst of two bytes or more on the pins starts with a mark word
  function automatic word_list_t rx_words(frame_bytes_t bytes, bit good, logic [2:0] cause);
    word_list_t words;
    words.push_back('{kind: WT_MARK, data: 32'd0});
    return {words, expected_words(bytes, good, cause)};
  endfunction

  function automatic bit held_mark(fifo_word_t w);
    return w.kind == WT_MARK && w.data[MARK_HELD];
  endfunction

  function automatic bit same_words(word_list_t got, word_list_t want, string name);
    if (got.size() != want.size()) begin
      $display("  %s: %0d words, expected %0d", name, got.size(), want.size());
      return 1'b0;
    end
    foreach (want[i]) begin
      if (got[i] !== want[i]) begin
        $display("  %s: word %0d is %s, expected %s", name, i, word_text(got[i]), word_text(want[i]));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string frame_text(frame_bytes_t bytes);
    string text;
    text = "good";
    foreach (bytes[i]) text = {text, $sformatf(" %02h", bytes[i])};
    return text;
  endfunction

  // frame outcomes by the lane's counting rules: a mark or start opens a
  // frame, an end or error word closes it, a held mark counts on its own, and
  // a clock loss or a hold counts the open frame and skips its rest up to its
  // end or error word or the next mark. A core reset forgets everything.
  typedef string outcome_list_t[$];

  function automatic outcome_list_t lane_outcomes();
    outcome_list_t outcomes;
    frame_bytes_t  bytes;
    bit            open;
    bit            started;
    bit            skipping;
    bit            skip_start;
    bit            holding;
    open       = 1'b0;
    started    = 1'b0;
    skipping   = 1'b0;
    skip_start = 1'b0;
    holding    = 1'b0;
    foreach (records[i]) begin
      fifo_word_t w;
      w = records[i].word;
      if (records[i].reset) begin
        open     = 1'b0;
        started  = 1'b0;
        skipping = 1'b0;
        holding  = 1'b0;
        continue;
      end
      if ((records[i].loss || (records[i].held && !holding)) && open) begin
        outcomes.push_back(records[i].loss ? "partial" : "reset drop");
        skipping   = 1'b1;
        skip_start = started;
        open       = 1'b0;
        started    = 1'b0;
      end
      holding = records[i].held;
      if (!records[i].present) continue;
      if (skipping) begin
        if (w.kind == WT_MID || (w.kind == WT_START && !skip_start)) continue;
        skipping = 1'b0;
        if (w.kind == WT_ERR || is_end(w.kind)) continue;
      end
      if (w.kind == WT_MARK) begin
        if (open) outcomes.push_back("partial");
        open    = 1'b0;
        started = 1'b0;
        if (held_mark(w)) begin
          outcomes.push_back("held");
        end else if (holding) begin
          outcomes.push_back("reset drop");
          skipping   = 1'b1;
          skip_start = 1'b0;
        end else begin
          open = 1'b1;
        end
      end else if (holding) begin
        if (w.kind == WT_ERR) outcomes.push_back($sformatf("error %0d", w.data[2:0]));
      end else if (w.kind == WT_START) begin
        if (open && started) outcomes.push_back("partial");
        open    = 1'b1;
        started = 1'b1;
        bytes.delete();
        for (int b = 0; b < 4; b++) bytes.push_back(w.data[8*b +: 8]);
      end else if (w.kind == WT_MID) begin
        if (started) for (int b = 0; b < 4; b++) bytes.push_back(w.data[8*b +: 8]);
      end else if (is_end(w.kind)) begin
        if (started) begin
          for (int b = 0; b < int'(end_bytes(w.kind)); b++) bytes.push_back(w.data[8*b +: 8]);
          outcomes.push_back(frame_text(bytes));
        end
        open    = 1'b0;
        started = 1'b0;
      end else begin
        outcomes.push_back($sformatf("error %0d", w.data[2:0]));
        open    = 1'b0;
        started = 1'b0;
      end
    end
    if (open) outcomes.push_back("open");
    return outcomes;
  endfunction

  function automatic bit same_outcomes(outcome_list_t got, outcome_list_t want, string name);
    if (got.size() != want.size()) begin
      $display("  %s: %0d outcomes, expected %0d", name, got.size(), want.size());
      foreach (got[i]) $display("    got %0d: %.40s", i, got[i]);
      return 1'b0;
    end
    foreach (want[i]) begin
      if (got[i] != want[i]) begin
        $display("  %s: outcome %0d is %.40s, expected %.40s", name, i, got[i], want[i]);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain();
    wait (symbols.size() == 0);
    #(2 * 1000 * 1000);
  endtask

  task automatic start_capture();
    drain();
    records.delete();
    clk_ok_fell = 1'b0;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_clk_ok(string name);
    fork
      begin
        wait (clk_ok === 1'b1);
      end
      begin
        #(5 * 1000 * 1000);
      end
    join_any
    disable fork;
    check(clk_ok === 1'b1, {name, ": clk_ok set"});
  endtask

  // single frames of one length
  task automatic test_length(int length);
    frame_bytes_t bytes;
    word_list_t   want;
    start_capture();
    bytes = make_frame(length);
    want  = rx_words(bytes, 1'b1, ERR_SHORT);
    push_frame(bytes);
    drain();
    check(same_words(received_words(), want, $sformatf("length %0d", length)),
          $sformatf("frame of %0d bytes", length));
  endtask

  task automatic test_bad_fcs(int length);
    frame_bytes_t bytes;
    start_capture();
    bytes = make_frame(length, 1'b0);
    push_frame(bytes);
    drain();
    check(same_words(received_words(), rx_words(bytes, 1'b0, ERR_FCS), "bad fcs"),
          $sformatf("bad fcs, %0d bytes", length));
  endtask

  task automatic test_rx_error(int length, int error_at);
    frame_bytes_t bytes;
    start_capture();
    bytes = make_frame(length);
    push_frame(bytes, 7, error_at);
    drain();
    check(same_words(received_words(), rx_words(bytes, 1'b0, ERR_RX), "rx error"),
          $sformatf("rx_er at byte %0d of %0d", error_at, length));
  endtask

  task automatic test_preamble(int preamble);
    frame_bytes_t bytes;
    start_capture();
    bytes = make_frame(64);
    push_frame(bytes, preamble);
    drain();
    check(same_words(received_words(), rx_words(bytes, 1'b1, 0), "preamble"),
          $sformatf("preamble of %0d bytes", preamble));
  endtask

  task automatic test_bad_sfd(logic [7:0] sfd);
    frame_bytes_t bytes;
    frame_bytes_t after;
    word_list_t   want;
    start_capture();
    bytes = make_frame(64);
    after = make_frame(64);
    push_frame(bytes, 7, -1, sfd);
    push_frame(after);
    drain();
    want.push_back('{kind: WT_MARK, data: 32'd0});
    want.push_back('{kind: WT_ERR, data: 32'(ERR_RX)});
    want = {want, rx_words(after, 1'b1, 0)};
    check(same_words(received_words(), want, "bad sfd"), $sformatf("sfd %02h, then a good frame", sfd));
  endtask

  task automatic test_preamble_only();
    frame_bytes_t after;
    word_list_t   want;
    start_capture();
    after = make_frame(64);
    for (int i = 0; i < 7; i++) symbols.push_back('{dv: 1'b1, er: 1'b0, data: 8'h55, stop_ns: 0, sfd: 1'b0});
    push_idle(12);
    push_frame(after);
    drain();
    want.push_back('{kind: WT_MARK, data: 32'd0});
    want.push_back('{kind: WT_ERR, data: 32'(ERR_RX)});
    want = {want, rx_words(after, 1'b1, 0)};
    check(same_words(received_words(), want, "preamble only"), "preamble without sfd");
  endtask

  task automatic test_false_carrier();
    frame_bytes_t after;
    start_capture();
    after = make_frame(64);
    for (int i = 0; i < 20; i++) symbols.push_back('{dv: 1'b0, er: 1'b1, data: 8'h0E, stop_ns: 0, sfd: 1'b0});
    push_idle(12);
    push_frame(after);
    drain();
    check(same_words(received_words(), rx_words(after, 1'b1, 0), "false carrier"),
          "false carrier ignored");
  endtask

  // latency from the last fcs byte on the pins to the end word at the lane,
  // which the specification budgets at 48 ns in the mac and 50 ns through the fifo;
  // frames at every phase of rxc against the core clock give the worst case
  task automatic test_latency();
    realtime worst;
    realtime best;
    worst = 0;
    best  = 1.0e9;
    for (int i = 0; i < 48; i++) begin
      frame_bytes_t bytes;
      realtime      last_byte;
      realtime      latency;
      start_capture();
      #(i * 223);
      bytes = make_frame(64);
      push_frame(bytes, 7, -1, 8'hD5, 0);
      wait (symbols.size() == 0);
      last_byte = $realtime;
      wait (records.size() != 0 && records[records.size()-1].present
            && is_end(records[records.size()-1].word.kind));
      latency = $realtime - last_byte;
      if (latency > worst) worst = latency;
      if (latency < best) best = latency;
    end
    $display("receive latency: %0.1f to %0.1f ns from the last byte's rxc cycle to the end word",
             best / 1000.0, worst / 1000.0);
    check(worst <= 98.0e3, $sformatf("receive latency %0.1f ns within 98 ns", worst / 1000.0));
  endtask

  // back-to-back minimum frames, optionally with both clocks off nominal
  task automatic test_line_rate(int frames, real rx_ppm, real core_ppm, string name);
    word_list_t want;
    start_capture();
    rx_period   = RX_PERIOD * (1.0 - rx_ppm * 1.0e-6);
    core_period = CORE_PERIOD * (1.0 - core_ppm * 1.0e-6);
    core_cycles(200);
    for (int i = 0; i < frames; i++) begin
      frame_bytes_t bytes;
      bytes = make_frame(64);
      push_frame(bytes);
      want = {want, rx_words(bytes, 1'b1, 0)};
    end
    drain();
    check(!clk_ok_fell, {name, ": clk_ok held"});
    check(same_words(received_words(), want, name), {name, ": every frame"});
    rx_period   = RX_PERIOD;
    core_period = CORE_PERIOD;
    core_cycles(200);
  endtask

  // core clock stopped while a tap sends: the fifo fills and every frame is
  // still accounted for once, as a good frame or an overflow error word
  task automatic test_overflow();
    outcome_list_t want;
    outcome_list_t got;
    int            errors;
    start_capture();
    for (int i = 0; i < 10; i++) begin
      frame_bytes_t bytes;
      bytes = make_frame(1000);
      push_frame(bytes);
      want.push_back(frame_text(bytes));
    end
    #(1000 * 1000);
    core_running = 1'b0;
    #(45 * 1000 * 1000);
    core_running = 1'b1;
    drain();
    got    = lane_outcomes();
    errors = 0;
    check(got.size() == want.size(), "overflow: one outcome per frame");
    foreach (got[i]) begin
      if (i >= want.size()) break;
      if (got[i] == "error 2") errors++;
      else check(got[i] == want[i], $sformatf("overflow: frame %0d good", i));
    end
    check(errors >= 2, $sformatf("overflow: %0d frames counted as fifo overflow", errors));
    check(got.size() >= 2 && got[got.size()-1] == want[want.size()-1], "overflow: last frame good");
    check(!clk_ok_fell, "overflow: clk_ok held");
  endtask

  // receive clock stopped after offset bytes of a frame, then returned
  realtime worst_fall = 0;
  realtime worst_rise = 0;
  int      stale_words = 0;

  task automatic test_clock_stop(int offset);
    frame_bytes_t  earlier;
    frame_bytes_t  cut;
    frame_bytes_t  after;
    outcome_list_t got;
    outcome_list_t want;
    realtime       fall_delay;
    realtime       rise_delay;
    int            partials;
    start_capture();
    earlier = make_frame(64);
    cut    = make_frame(1500);
    after  = make_frame(64);
    push_frame(earlier);
    for (int i = 0; i < 7; i++) symbols.push_back('{dv: 1'b1, er: 1'b0, data: 8'h55, stop_ns: 0, sfd: 1'b0});
    symbols.push_back('{dv: 1'b1, er: 1'b0, data: 8'hD5, stop_ns: 0, sfd: 1'b0});
    for (int i = 0; i < offset; i++) symbols.push_back('{dv: 1'b1, er: 1'b0, data: cut[i], stop_ns: 0, sfd: 1'b0});
    push_stop(3000);
    // next frame one minimum frame time after the clock returns
    push_idle(84);
    push_frame(after);
    drain();
    fall_delay = clk_ok_fall_time - stop_time;
    rise_delay = clk_ok_rise_time - return_time;
    if (fall_delay > worst_fall) worst_fall = fall_delay;
    if (rise_delay > worst_rise) worst_rise = rise_delay;
    check(clk_ok_fell && fall_delay > 0 && fall_delay <= 540.0e3,
          $sformatf("clock stop at byte %0d: clk_ok cleared in %0.0f ns", offset, fall_delay / 1000.0));
    check(clk_ok && rise_delay > 0 && rise_delay <= 600.0e3,
          $sformatf("clock stop at byte %0d: clk_ok set in %0.0f ns", offset, rise_delay / 1000.0));
    foreach (records[i]) if (records[i].present && !records[i].clock) stale_words++;
    got      = lane_outcomes();
    partials = 0;
    foreach (got[i]) if (got[i] == "partial") partials++;
    got = got.find(item) with (item != "partial");
    want.push_back(frame_text(earlier));
    want.push_back(frame_text(after));
    check(partials == 1 && same_outcomes(got, want, "clock stop"),
          $sformatf("clock stop at byte %0d: frames around the cut one, which counts once as partial", offset));
  endtask

  // 25 and 2.5 MHz never pass the monitor, and the held mac writes only a
  // held mark per frame, after the cut word of a frame it was receiving
  int slow_writes;
  int slow_marks;
  int slow_cuts;
  bit slow_watch;

  initial begin
    slow_writes = 0;
    slow_marks  = 0;
    slow_cuts   = 0;
    slow_watch  = 1'b0;
    forever begin
      @(posedge rxc);
      if (slow_watch && dut.fifo_write && dut.fifo_word.kind == WT_ERR && dut.fifo_word.data[2:0] == ERR_CUT)
        slow_cuts++;
      if (clk_ok_fell && !clk_ok && $realtime > clk_ok_fall_time + 3.0 * rx_period && dut.fifo_write) begin
        if (held_mark(dut.fifo_word)) slow_marks++;
        else if (!(dut.fifo_word.kind == WT_ERR && dut.fifo_word.data[2:0] == ERR_CUT)) slow_writes++;
      end
    end
  end

  task automatic test_slow_clock(real period, int microseconds, string name);
    realtime switch_time;
    bit      passed_monitor;
    int      frames;
    start_capture();
    rx_period   = period;
    switch_time = $realtime;
    slow_writes = 0;
    slow_marks  = 0;
    slow_cuts   = 0;
    slow_watch  = 1'b1;
    frames      = microseconds * 1000 / int'(period / 1000.0) / 80;
    for (int i = 0; i < frames; i++) begin
      push_frame(make_frame(64));
    end
    passed_monitor = 1'b0;
    #(1000 * 1000);
    while (symbols.size() != 0) begin
      @(posedge clk_core);
      if (clk_ok) passed_monitor = 1'b1;
    end
    check(clk_ok_fell && clk_ok_fall_time - switch_time <= 600.0e3, {name, ": clk_ok cleared"});
    check(!passed_monitor, {name, ": clk_ok never set"});
    check(slow_writes == 0, $sformatf("%s: %0d fifo writes other than marks while held", name, slow_writes));
    // the first frame is cut when its start reaches the mac before the hold,
    // and held otherwise, and every later one is held
    check(slow_cuts <= 1 && slow_marks + slow_cuts == frames,
          $sformatf("%s: %0d cut and %0d held marks for %0d frames", name, slow_cuts, slow_marks, frames));
    slow_watch = 1'b0;
    rx_period  = RX_PERIOD;
    wait_clk_ok({name, ": back at 125 MHz"});
    test_length(64);
  endtask

  // lane hold: frames during the hold are lost, and a hold released in
  // mid-frame waits for rx_ctl low
  task automatic test_lane_hold();
    frame_bytes_t  first;
    frame_bytes_t  held;
    frame_bytes_t  after;
    outcome_list_t got;
    outcome_list_t want;
    int            held_words;
    start_capture();
    first = make_frame(64);
    held  = make_frame(1500);
    after = make_frame(64);
    push_frame(first);
    push_frame(held);
    push_frame(after);
    // hold from the long frame's first half to its second half
    #(2 * 1000 * 1000);
    lane_hold = 1'b1;
    #(200 * 1000);
    held_words = 0;
    repeat (350) begin
      @(negedge clk_core);
      if (word_valid && !held_mark(word) && !(word.kind == WT_ERR && word.data[2:0] == ERR_CUT))
        held_words++;
    end
    lane_hold = 1'b0;
    drain();
    got = lane_outcomes();
    want.push_back(frame_text(first));
    want.push_back("reset drop");
    want.push_back(frame_text(after));
    check(held_words == 0, $sformatf("lane hold: %0d words other than marks written while held", held_words));
    check(same_outcomes(got, want, "lane hold"), "lane hold released in mid-frame");
  endtask

  // core reset in mid-traffic: nothing is read until clk_ok returns, and no
  // frame that had started before the reset comes back
  task automatic test_core_reset();
    frame_bytes_t  batch[$];
    frame_bytes_t  after;
    outcome_list_t got;
    outcome_list_t want;
    int            release_index;
    int            started;
    bit            quiet;
    start_capture();
    started = sfd_count;
    for (int i = 0; i < 6; i++) begin
      batch.push_back(make_frame(300));
      push_frame(batch[i]);
    end
    #(3 * 1000 * 1000);
    @(posedge clk_core);
    #1 rst_core = 1'b1;
    core_cycles(8);
    #1 rst_core = 1'b0;
    started       = sfd_count - started;
    release_index = records.size();
    wait (clk_ok === 1'b1);
    quiet = 1'b1;
    for (int i = release_index; i < records.size(); i++) if (records[i].present) quiet = 1'b0;
    drain();
    // a frame cut by the reset and still running when the mac leaves it is
    // lost without a trace
    push_frame(make_frame(64));
    #(200 * 1000);
    @(posedge clk_core);
    #1 rst_core = 1'b1;
    core_cycles(8);
    #1 rst_core = 1'b0;
    drain();
    after = make_frame(100);
    push_frame(after);
    drain();
    records = records[release_index:$];
    got     = lane_outcomes();
    for (int i = started; i < batch.size(); i++) want.push_back(frame_text(batch[i]));
    want.push_back(frame_text(after));
    check(quiet, "core reset: nothing read before clk_ok returns");
    check(same_outcomes(got, want, "core reset"), "core reset in mid-traffic, then frames");
  endtask

  // bursts shorter than a frame
  typedef enum {BYTE_SFD, BYTE_PREAMBLE, BYTE_OTHER, BYTE_ERROR} burst_byte_t;
  typedef burst_byte_t burst_t[$];

  int write_used_most;

  function automatic int gray_value(logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return int'(value);
  endfunction

  // fill of the crossing fifo as its write side counts it
  initial begin
    write_used_most = 0;
    forever begin
      int used;
      @(negedge rxc);
      used = (gray_value(dut.fifo.wr_gray) - gray_value(dut.fifo.rd_gray_sync)) & 31;
      if (used > write_used_most) write_used_most = used;
    end
  end

  function automatic void push_burst(burst_t bytes, int gap);
    foreach (bytes[i]) begin
      logic [7:0] data;
      case (bytes[i])
        BYTE_SFD:      data = 8'hD5;
        BYTE_PREAMBLE: data = 8'h55;
        default:       data = 8'h3C;
      endcase
      symbols.push_back('{dv: 1'b1, er: bytes[i] == BYTE_ERROR, data: data, stop_ns: 0, sfd: 1'b0});
    end
    push_idle(gap);
  endfunction

  // words of a burst of one or two bytes, by the specification's table
  function automatic word_list_t burst_words(burst_t bytes);
    word_list_t words;
    logic [2:0] cause;
    if (bytes.size() == 1) begin
      cause = bytes[0] == BYTE_SFD ? ERR_SHORT : ERR_RX;
    end else begin
      words.push_back('{kind: WT_MARK, data: 32'd0});
      if (bytes[0] == BYTE_SFD && bytes[1] != BYTE_ERROR) cause = ERR_SHORT;
      else if (bytes[0] == BYTE_PREAMBLE && bytes[1] == BYTE_SFD) cause = ERR_SHORT;
      else cause = ERR_RX;
    end
    words.push_back('{kind: WT_ERR, data: 32'(cause)});
    return words;
  endfunction

  function automatic burst_t random_burst(int length);
    burst_t bytes;
    for (int i = 0; i < length; i++) bytes.push_back(burst_byte_t'($urandom_range(3, 0)));
    return bytes;
  endfunction

  // every kind of one- and two-byte burst one idle byte apart, then the densest
  // inputs at the pins with rxc 100 ppm fast and the core clock 100 ppm slow
  task automatic test_short_bursts();
    word_list_t   want;
    frame_bytes_t five_bytes;
    start_capture();
    for (int first = 0; first < 4; first++) begin
      burst_t one;
      one.push_back(burst_byte_t'(first));
      push_burst(one, 1);
      want = {want, burst_words(one)};
      for (int second = 0; second < 4; second++) begin
        burst_t two;
        two = '{burst_byte_t'(first), burst_byte_t'(second)};
        push_burst(two, 1);
        want = {want, burst_words(two)};
      end
    end
    drain();
    check(same_words(received_words(), want, "short bursts"), "one- and two-byte bursts of every kind");

    rx_period   = RX_PERIOD * (1.0 - 100.0e-6);
    core_period = CORE_PERIOD * (1.0 + 100.0e-6);
    core_cycles(200);

    // one-byte bursts write one word in two edges
    start_capture();
    want.delete();
    write_used_most = 0;
    for (int i = 0; i < 400; i++) begin
      burst_t one;
      one = random_burst(1);
      push_burst(one, 1);
      want = {want, burst_words(one)};
    end
    drain();
    $display("one-byte bursts: the write side counted at most %0d words", write_used_most);
    check(same_words(received_words(), want, "one-byte bursts"), "one-byte bursts one idle byte apart");
    check(write_used_most <= 9, $sformatf("one-byte bursts: write side counted %0d words of 16", write_used_most));

    // two-byte bursts write two words in three, after a frame's last full word
    // and its closing word on the edges before the first
    start_capture();
    want.delete();
    write_used_most = 0;
    five_bytes = make_frame(5);
    for (int i = 0; i < 200; i++) begin
      burst_t two;
      if (i % 20 == 0) begin
        push_frame(five_bytes, 0, -1, 8'hD5, 1);
        want = {want, rx_words(five_bytes, 1'b1, 0)};
      end
      two = random_burst(2);
      push_burst(two, 1);
      want = {want, burst_words(two)};
    end
    drain();
    $display("two-byte bursts: the write side counted at most %0d words", write_used_most);
    check(same_words(received_words(), want, "two-byte bursts"), "two-byte bursts one idle byte apart");
    check(write_used_most <= 9, $sformatf("two-byte bursts: write side counted %0d words of 16", write_used_most));

    rx_period   = RX_PERIOD;
    core_period = CORE_PERIOD;
    core_cycles(200);
  endtask

  // short bursts while the lane hold comes and goes: each burst is one outcome
  task automatic test_short_bursts_held();
    outcome_list_t got;
    int            bursts;
    int            held;
    int            errors;
    start_capture();
    bursts = 0;
    for (int i = 0; i < 600; i++) begin
      push_burst(random_burst($urandom_range(2, 1)), $urandom_range(2, 1));
      bursts++;
    end
    while (symbols.size() != 0) begin
      #($urandom_range(400, 100) * 1000);
      lane_hold = !lane_hold;
    end
    lane_hold = 1'b0;
    drain();
    got    = lane_outcomes();
    held   = 0;
    errors = 0;
    foreach (got[i]) begin
      if (got[i] == "held") held++;
      if (got[i] == "error 2") errors++;
    end
    $display("short bursts with holds: %0d bursts, %0d outcomes, %0d held", bursts, got.size(), held);
    check(got.size() == bursts, $sformatf("short bursts with holds: %0d outcomes for %0d bursts", got.size(), bursts));
    check(held != 0 && errors == 0, "short bursts with holds: some held, none lost to an overflow");
  endtask

  // These run in a process of their own. Inlined into the main one, they made
  // the simulator's code split it and drop a trigger of test_latency's wait.
  bit short_start = 1'b0;
  bit short_done  = 1'b0;

  initial begin
    wait (short_start);
    test_short_bursts();
    test_short_bursts_held();
    short_done = 1'b1;
  end

  int long_lengths[]    = '{71, 100, 255, 256, 257, 1000, 1514, 1518, 1522, 2000};
  int bad_fcs_lengths[] = '{5, 6, 7, 8, 9, 64, 1518};
  int preambles[]       = '{0, 1, 2, 7, 15};
  int stop_offsets[]    = '{0, 3, 4, 5, 8, 13, 52, 1000};

  initial begin
    #(64'd100_000_000_000);
    $display("FAIL timeout");
    failed++;
    $display("tap_rx_port: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    core_cycles(20);
    #1 rst_core = 1'b0;
    wait_clk_ok("start");

    short_start = 1'b1;
    wait (short_done);
    if ($test$plusargs("short_bursts")) begin
      $display("tap_rx_port: %0d passed, %0d failed", passed, failed);
      $finish;
    end

    for (int length = 1; length <= 70; length++) test_length(length);
    foreach (long_lengths[i]) test_length(long_lengths[i]);
    check(end_seen[0] && end_seen[1] && end_seen[2] && end_seen[3], "every end byte count seen");

    foreach (bad_fcs_lengths[i]) test_bad_fcs(bad_fcs_lengths[i]);
    test_rx_error(64, 0);
    test_rx_error(64, 1);
    test_rx_error(64, 30);
    test_rx_error(64, 63);
    test_rx_error(5, 4);
    test_rx_error(3, 1);
    foreach (preambles[i]) test_preamble(preambles[i]);
    test_bad_sfd(8'hD4);
    test_bad_sfd(8'h5D);
    test_bad_sfd(8'hF5);
    test_preamble_only();
    test_false_carrier();
    test_latency();

    test_line_rate(200, 0.0, 0.0, "line rate");
    test_line_rate(300, 100.0, -100.0, "rx +100 ppm, core -100 ppm");
    test_line_rate(300, -100.0, 100.0, "rx -100 ppm, core +100 ppm");

    test_overflow();

    foreach (stop_offsets[i]) test_clock_stop(stop_offsets[i]);
    $display("clock stop: clk_ok cleared within %0.0f ns, set again within %0.0f ns, %0d words arrived while it was low",
             worst_fall / 1000.0, worst_rise / 1000.0, stale_words);

    test_slow_clock(40000.0, 20, "25 MHz");
    test_slow_clock(400000.0, 40, "2.5 MHz");

    test_lane_hold();
    test_core_reset();

    $display("tap_rx_port: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
