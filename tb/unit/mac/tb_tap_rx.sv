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
  logic [1:0] unwritten_starts;

  tap_rx_port dut (
    .rxc        (rxc),
    .rx_ctl     (rx_ctl),
    .rxd        (rxd),
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .lane_hold  (lane_hold),
    .word_valid (word_valid),
    .word       (word),
    .clk_ok     (clk_ok),
    .unwritten_starts (unwritten_starts)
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
    int         starts;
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
        records.push_back('{present: 1'b0, word: '0, clock: 1'b0, held: lane_hold, reset: rst_core, loss: 1'b1,
                            starts: int'(unwritten_starts[0]) + int'(unwritten_starts[1])});
      if (word_valid) begin
        records.push_back('{present: 1'b1, word: word, clock: clk_ok, held: lane_hold, reset: rst_core, loss: 1'b0,
                            starts: 0});
        if (is_end(word.kind)) end_seen[word.kind[1:0]] = 1'b1;
      end else if (lane_hold || rst_core) begin
        records.push_back('{present: 1'b0, word: '0, clock: clk_ok, held: lane_hold, reset: rst_core, loss: 1'b0,
                            starts: 0});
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
  // end or error word or the next mark. A clock loss also counts the bursts
  // that the port reports as not yet written, and skips their first words
  // (a mark, or an error word with nothing open) and the tails of their
  // marks. A core reset forgets everything.
  typedef string outcome_list_t[$];

  function automatic outcome_list_t lane_outcomes();
    outcome_list_t outcomes;
    frame_bytes_t  bytes;
    bit            open;
    bit            started;
    bit            skipping;
    bit            skip_start;
    bit            holding;
    int            owed;
    open       = 1'b0;
    started    = 1'b0;
    skipping   = 1'b0;
    skip_start = 1'b0;
    holding    = 1'b0;
    owed       = 0;
    foreach (records[i]) begin
      fifo_word_t w;
      w = records[i].word;
      if (records[i].reset) begin
        open     = 1'b0;
        started  = 1'b0;
        skipping = 1'b0;
        holding  = 1'b0;
        owed     = 0;
        continue;
      end
      if ((records[i].loss || (records[i].held && !holding)) && open) begin
        outcomes.push_back(records[i].loss ? "partial" : "reset drop");
        skipping   = 1'b1;
        skip_start = started;
        open       = 1'b0;
        started    = 1'b0;
      end
      if (records[i].loss) begin
        for (int k = 0; k < records[i].starts; k++) outcomes.push_back("partial");
        owed += records[i].starts;
      end
      holding = records[i].held;
      if (!records[i].present) continue;
      if (skipping) begin
        if (w.kind == WT_MID || (w.kind == WT_START && !skip_start)) continue;
        skipping = 1'b0;
        if (w.kind == WT_ERR || is_end(w.kind)) continue;
      end
      if (owed != 0 && (w.kind == WT_MARK || (w.kind == WT_ERR && !open))) begin
        if (open) outcomes.push_back("partial");
        open    = 1'b0;
        started = 1'b0;
        owed--;
        if (w.kind == WT_MARK && !held_mark(w)) begin
          skipping   = 1'b1;
          skip_start = 1'b0;
        end
        continue;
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

  // Receive clock stopped after edge stop of a burst, its first RX_DV sample
  // being edge 0. As clk_ok falls the port must report the bursts whose
  // first word is not yet in the fifo, and after the return the lane's rules
  // must give every frame on the pins one outcome.
  typedef enum {
    LEAD_FRAME,     // 300-byte frame 12 idle bytes after a 64-byte one
    LEAD_ONE_BYTE,  // a lone SFD and one idle byte ahead of the frame
    LEAD_TIGHT      // the frame one idle byte after the 64-byte one
  } lead_t;

  int unwritten_checked = 0;

  task automatic test_unwritten_stop(lead_t lead, int stop, bit hold, int expected);
    frame_bytes_t  earlier;
    frame_bytes_t  cut;
    frame_bytes_t  after;
    outcome_list_t got;
    int            first;
    int            frames;
    int            starts;
    bit            after_seen;
    string         name;
    case (lead)
      LEAD_ONE_BYTE: name = $sformatf("stop after edge %0d of a lone SFD and a frame", stop);
      LEAD_TIGHT:    name = $sformatf("stop after edge %0d of a frame one idle byte behind another", stop);
      default:       name = $sformatf("stop after edge %0d of a frame", stop);
    endcase
    if (hold) name = {name, ", mac held"};
    start_capture();
    lane_hold = hold;
    earlier   = make_frame(64);
    cut       = make_frame(300);
    after     = make_frame(64);
    push_frame(earlier, 7, -1, 8'hD5, lead == LEAD_TIGHT ? 1 : 12);
    frames = 3;
    first  = symbols.size();
    if (lead == LEAD_ONE_BYTE) begin
      symbols.push_back('{dv: 1'b1, er: 1'b0, data: 8'hD5, stop_ns: 0, sfd: 1'b1});
      push_idle(1);
      frames++;
    end
    push_frame(cut);
    symbols.insert(first + stop + 1, '{dv: 1'b0, er: 1'b0, data: 8'h00, stop_ns: 3000, sfd: 1'b0});
    push_idle(84);
    push_frame(after);
    wait (symbols.size() == 0);
    wait_clk_ok({name, ": clock back"});
    lane_hold = 1'b0;
    drain();

    starts = -1;
    foreach (records[i]) if (records[i].loss) starts = records[i].starts;
    check(starts == expected, $sformatf("%s: %0d bursts reported unwritten as clk_ok fell, expected %0d",
                                        name, starts, expected));
    got        = lane_outcomes();
    after_seen = 1'b0;
    foreach (got[i]) if (got[i] == frame_text(after)) after_seen = 1'b1;
    check(got.size() == frames && (hold || after_seen) && got.find(item) with (item == "open").size() == 0,
          $sformatf("%s: %0d outcomes for %0d frames", name, got.size(), frames));
    if (got.size() != frames) foreach (got[i]) $display("  %s: %.40s", name, got[i]);
    unwritten_checked++;
  endtask

  task automatic test_unwritten_stops();
    int frame_starts[]    = '{0, 1, 1, 1, 1, 0, 0, 0, 0};
    int one_byte_starts[] = '{0, 1, 1, 2, 2, 1, 1, 0, 0};
    foreach (frame_starts[stop]) begin
      test_unwritten_stop(LEAD_FRAME, stop, 1'b0, frame_starts[stop]);
      test_unwritten_stop(LEAD_FRAME, stop, 1'b1, frame_starts[stop]);
      test_unwritten_stop(LEAD_TIGHT, stop, 1'b0, frame_starts[stop]);
      test_unwritten_stop(LEAD_ONE_BYTE, stop, 1'b0, one_byte_starts[stop]);
    end
    // mid-frame and idle stops
    test_unwritten_stop(LEAD_FRAME, 40, 1'b0, 0);
    test_unwritten_stop(LEAD_FRAME, 200, 1'b0, 0);
    test_unwritten_stop(LEAD_FRAME, 312, 1'b0, 0);
  endtask

  // in a process of their own, like the short bursts
  bit unwritten_start = 1'b0;
  bit unwritten_done  = 1'b0;

  initial begin
    wait (unwritten_start);
    test_unwritten_stops();
    unwritten_done = 1'b1;
  end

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
    realtime       switch_time;
    bit            passed_monitor;
    int            frames;
    outcome_list_t got;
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
    // whatever the loss read of the bursts in flight, each frame counts once
    got = lane_outcomes();
    check(got.size() == frames && got.find(item) with (item == "open").size() == 0,
          $sformatf("%s: %0d outcomes for %0d frames", name, got.size(), frames));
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

  // A core reset while rxc is stopped. The reset request never meets an rxc
  // edge, and the lane must still take frames once the clock returns.
  task automatic test_reset_while_stopped(int reset_cycles);
    frame_bytes_t bytes;
    realtime      stopped_at;
    string        name;
    name = $sformatf("%0d-cycle core reset while rxc is stopped", reset_cycles);
    start_capture();
    stopped_at = stop_time;
    push_stop(4000);
    wait (stop_time != stopped_at);
    #(1000 * 1000);
    @(posedge clk_core);
    #1 rst_core = 1'b1;
    core_cycles(reset_cycles);
    #1 rst_core = 1'b0;
    wait (symbols.size() == 0);
    wait_clk_ok(name);
    #(1000 * 1000);

    records.delete();
    bytes = make_frame(64);
    push_frame(bytes);
    drain();
    check(!dut.core_fifo_reset, {name, ": fifo read side out of reset"});
    check(same_words(received_words(), rx_words(bytes, 1'b1, ERR_SHORT), name),
          {name, ": the next frame is received"});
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

  // bursts of RX_DV of any form, with RX_ER in gap bytes
  typedef struct {
    logic [7:0] data;
    bit         er;
  } rx_byte_t;

  typedef rx_byte_t rx_burst_t[$];

  // the specification's largest fill for any input: words written and not
  // yet read, and words that the write side counts as used through the
  // synchronized read pointer
  localparam int FIFO_BOUND      = 5;
  localparam int FIFO_USED_BOUND = 9;

  bit fill_watch;
  int fill_max;
  int used_max;

  function automatic int fifo_fill();
    return int'(5'(dut.fifo.wr_bin_plus - dut.fifo.rd_bin_plus));
  endfunction

  function automatic int fifo_used();
    logic [4:0] read;
    read[4] = dut.fifo.rd_gray_sync[4];
    for (int i = 3; i >= 0; i--) read[i] = read[i + 1] ^ dut.fifo.rd_gray_sync[i];
    return int'(5'(dut.fifo.wr_bin_plus - 5'd1 - read));
  endfunction

  // both sampled after each write and each read
  initial begin
    fill_watch = 1'b0;
    fill_max   = 0;
    used_max   = 0;
    forever begin
      @(negedge rxc or negedge clk_core);
      if (fill_watch && fifo_fill() > fill_max) fill_max = fifo_fill();
      if (fill_watch && fifo_used() > used_max) used_max = fifo_used();
    end
  end

  function automatic rx_burst_t bytes_burst(frame_bytes_t bytes, int error_at = -1);
    rx_burst_t burst;
    foreach (bytes[i]) burst.push_back('{data: bytes[i], er: i == error_at});
    return burst;
  endfunction

  function automatic rx_burst_t frame_burst(frame_bytes_t frame, int preamble, int error_at = -1);
    frame_bytes_t bytes;
    for (int i = 0; i < preamble; i++) bytes.push_back(8'h55);
    bytes.push_back(8'hD5);
    foreach (frame[i]) bytes.push_back(frame[i]);
    return bytes_burst(bytes, error_at);
  endfunction

  // the words the specification gives for one burst: a burst of one byte
  // writes ERR_SHORT for an sfd and ERR_RX for any other byte or RX_ER; a
  // longer one writes a mark, then ERR_RX when a byte other than 0x55 comes
  // before the first 0xD5 or none comes, and otherwise the packer's words for
  // the bytes after it
  function automatic word_list_t rx_burst_words(rx_burst_t burst);
    word_list_t   words;
    frame_bytes_t frame;
    int           position;
    bit           error;
    bit           good;
    logic [31:0]  fcs;
    if (burst.size() == 1) begin
      words.push_back('{kind: WT_ERR, data: 32'(burst[0].data == 8'hD5 && !burst[0].er ? ERR_SHORT : ERR_RX)});
      return words;
    end
    words.push_back('{kind: WT_MARK, data: 32'd0});
    position = 0;
    while (position < burst.size() && burst[position].data == 8'h55 && !burst[position].er)
      position++;
    if (position == burst.size() || burst[position].data != 8'hD5 || burst[position].er) begin
      words.push_back('{kind: WT_ERR, data: 32'(ERR_RX)});
      return words;
    end
    error = 1'b0;
    for (int i = position + 1; i < burst.size(); i++) begin
      frame.push_back(burst[i].data);
      if (burst[i].er) error = 1'b1;
    end
    good = !error;
    if (frame.size() > 4) begin
      frame_bytes_t body;
      body = frame[0:frame.size() - 5];
      fcs  = crc32(body);
      good = good && fcs == {frame[frame.size() - 1], frame[frame.size() - 2],
                             frame[frame.size() - 3], frame[frame.size() - 4]};
    end
    return {words, expected_words(frame, good, error ? ERR_RX : frame.size() <= 4 ? ERR_SHORT : ERR_FCS)};
  endfunction

  // RX_ER with RX_DV low on count gap bytes from error_at, with the data code
  function automatic void push_rx_burst(rx_burst_t burst, int gap, int error_at = -1, int count = 1,
                                     logic [7:0] code = 8'h0E);
    foreach (burst[i])
      symbols.push_back('{dv: 1'b1, er: burst[i].er, data: burst[i].data, stop_ns: 0, sfd: 1'b0});
    for (int i = 0; i < gap; i++) begin
      if (error_at >= 0 && i >= error_at && i < error_at + count)
        symbols.push_back('{dv: 1'b0, er: 1'b1, data: code, stop_ns: 0, sfd: 1'b0});
      else
        symbols.push_back('{dv: 1'b0, er: 1'b0, data: 8'h00, stop_ns: 0, sfd: 1'b0});
    end
  endfunction

  word_list_t stream_want;
  int         stream_bursts;
  int         fill_worst = 0;
  int         used_worst = 0;

  task automatic stream_begin();
    start_capture();
    stream_want.delete();
    stream_bursts = 0;
    fill_max      = 0;
    used_max      = 0;
    fill_watch    = 1'b1;
  endtask

  function automatic void stream_burst(rx_burst_t burst, int gap, int error_at = -1, int count = 1,
                                       logic [7:0] code = 8'h0E);
    push_rx_burst(burst, gap, error_at, count, code);
    stream_want = {stream_want, rx_burst_words(burst)};
    stream_bursts++;
  endfunction

  // every word as the specification gives it, no overflow word, one lane
  // count a burst, and the fill
  task automatic stream_check(string name);
    word_list_t    got;
    outcome_list_t outcomes;
    int            overflows;
    int            seen;
    // overflow words wait in the mac after the input ends, so wait for the
    // words to stop
    drain();
    do begin
      seen = records.size();
      #(1000 * 1000);
    end while (records.size() != seen);
    fill_watch = 1'b0;
    got      = received_words();
    outcomes = lane_outcomes();
    overflows = 0;
    foreach (got[i]) if (got[i].kind == WT_ERR && got[i].data[2:0] == ERR_OVERFLOW) overflows++;
    if (fill_max > fill_worst) fill_worst = fill_max;
    if (used_max > used_worst) used_worst = used_max;
    $display("%s: %0d bursts, %0d words, %0d lane counts, crossing FIFO at most %0d of 16 words, %0d counted by the write side, %0d overflow words",
             name, stream_bursts, got.size(), outcomes.size(), fill_max, used_max, overflows);
    check(overflows == 0, $sformatf("%s: no ERR_OVERFLOW (%0d)", name, overflows));
    check(outcomes.size() == stream_bursts,
          $sformatf("%s: %0d lane counts for %0d bursts", name, outcomes.size(), stream_bursts));
    check(fill_max <= FIFO_BOUND, $sformatf("%s: crossing FIFO held %0d words, bound %0d", name,
                                            fill_max, FIFO_BOUND));
    check(used_max <= FIFO_USED_BOUND, $sformatf("%s: write side counted %0d words, bound %0d",
                                                 name, used_max, FIFO_USED_BOUND));
    check(same_words(got, stream_want, name), {name, ": every word as specified"});
  endtask

  // single RX_DV bytes one idle byte apart, which wrote a mark and an error
  // word each, one word a receive cycle, before the guard
  task automatic test_single_bytes(logic [7:0] values [$], int count, string name);
    stream_begin();
    for (int i = 0; i < count; i++) begin
      rx_burst_t burst;
      burst.push_back('{data: values[i % values.size()], er: 1'b0});
      stream_burst(burst, 1);
    end
    stream_check(name);
  endtask

  // bursts of one to four bytes from a list, some with RX_ER
  task automatic test_mixed_bursts();
    frame_bytes_t patterns [$];
    patterns = '{'{8'h55, 8'hD5}, '{8'hD5, 8'hD5}, '{8'hD5, 8'h3C}, '{8'h55, 8'h55},
                 '{8'h3C, 8'hD5}, '{8'h0E, 8'h0F}, '{8'h55, 8'h55, 8'hD5}, '{8'hD5, 8'h01, 8'h02},
                 '{8'h55, 8'hD5, 8'h01}, '{8'h01, 8'h02, 8'h03}, '{8'h55, 8'h55, 8'h55, 8'hD5},
                 '{8'hD5, 8'h01, 8'h02, 8'h03}, '{8'h55, 8'hD5, 8'h01, 8'h02},
                 '{8'h01, 8'h55, 8'hD5, 8'h02}, '{8'hD5}, '{8'h55}, '{8'hC3}};
    stream_begin();
    for (int round = 0; round < 16; round++)
      foreach (patterns[i])
        stream_burst(bytes_burst(patterns[i], round % 4 == 3 ? (round + i) % patterns[i].size() : -1), 1);
    stream_check("short bursts");
  endtask

  // the densest input, two-byte bursts one idle byte apart, and the window of
  // the most words: a five-byte frame after its sfd with a bad fcs, one idle
  // byte and a two-byte burst of other bytes write four words on four edges
  task automatic test_densest();
    frame_bytes_t five;
    stream_begin();
    for (int i = 0; i < 256; i++) stream_burst(bytes_burst('{8'h3C, 8'(i)}), 1);
    stream_check("two-byte bursts, one idle byte apart");
    stream_begin();
    for (int i = 0; i < 64; i++) begin
      five = '{8'(i), 8'h01, 8'h02, 8'h03, 8'h04};
      stream_burst(frame_burst(five, 0), 1);
      for (int j = 0; j < 1 + i % 4; j++) stream_burst(bytes_burst('{8'h3C, 8'hC3}), 1);
    end
    stream_check("five bytes after the sfd ahead of two-byte bursts");
  endtask

  // frames and a lone sfd at every gap from 1 to 12 bytes, with the full
  // preamble and with the sfd alone
  task automatic test_gaps();
    stream_begin();
    for (int preamble = 7; preamble >= 0; preamble -= 7)
      for (int gap = 1; gap <= 12; gap++) begin
        for (int i = 0; i < 6; i++) stream_burst(frame_burst(make_frame(i == 5 ? 65 + gap : 64), preamble), gap);
        stream_burst(bytes_burst('{8'hD5}), gap);
      end
    stream_check("gaps 1 to 12");
  endtask

  // false carrier and carrier extension in gap bytes, RX_ER on single bytes
  // of frames, each bad frame one idle byte ahead of a good one
  task automatic test_errors_in_gaps();
    int spots [9] = '{0, 6, 7, 8, 9, 40, 70, 71, 72};
    stream_begin();
    for (int gap = 1; gap <= 12; gap++) begin
      stream_burst(frame_burst(make_frame(64), 0), gap, 0, 1, 8'h0E);
      stream_burst(frame_burst(make_frame(64), 7), gap, gap - 1, 1, 8'h0E);
      stream_burst(frame_burst(make_frame(64), 0), gap, 0, gap, 8'h0E);
      stream_burst(frame_burst(make_frame(64), 7), gap, 0, gap, 8'h0F);
      stream_burst(bytes_burst('{8'hD5}), gap, 0, gap, 8'h0F);
    end
    stream_burst(frame_burst(make_frame(64), 0), 40, 0, 40, 8'h0E);
    foreach (spots[i]) begin
      stream_burst(frame_burst(make_frame(65), 7, spots[i]), 1);
      stream_burst(frame_burst(make_frame(64), 0), 1);
      stream_burst(frame_burst(make_frame(64), 0, spots[i] - 7), 1);
      stream_burst(frame_burst(make_frame(64), 0), 1);
    end
    stream_check("rx_er in gaps and frames");
  endtask

  // constrained-random RX_DV, RX_ER and data, seeded
  int random_state;

  function automatic int random_below(int range);
    random_state = random_state * 1103515245 + 12345;
    return int'((random_state >>> 8) & 32'h7F_FFFF) % range;
  endfunction

  task automatic test_random_stream(int seed, int count);
    random_state = seed;
    stream_begin();
    for (int item = 0; item < count; item++) begin
      rx_burst_t burst;
      int     kind;
      int     size;
      int     gap;
      int     error_at;
      int     error_count;
      logic [7:0] code;
      kind = random_below(100);
      if (kind < 30) begin
        burst.push_back('{data: random_below(3) == 0 ? 8'hD5 : random_below(2) == 0 ? 8'h55
                                : 8'(random_below(256)), er: 1'b0});
      end else if (kind < 50) begin
        size = 2 + random_below(3);
        for (int i = 0; i < size; i++) begin
          int pick;
          pick = random_below(10);
          burst.push_back('{data: pick < 3 ? 8'h55 : pick < 5 ? 8'hD5 : 8'(random_below(256)),
                            er: 1'b0});
        end
      end else if (kind < 60) begin
        frame_bytes_t bytes;
        size = 1 + random_below(63);
        for (int i = 0; i < size; i++) bytes.push_back(8'(random_below(256)));
        burst = frame_burst(bytes, random_below(8));
      end else if (kind < 68) begin
        size = 1 + random_below(10);
        for (int i = 0; i < size; i++) burst.push_back('{data: 8'h55, er: 1'b0});
      end else begin
        size  = random_below(8);
        burst = frame_burst(make_frame(kind < 90 ? 64 + random_below(64) : 5 + random_below(59),
                                       !(kind >= 85 && kind < 90)), size);
      end
      if (random_below(20) == 0) burst[random_below(burst.size())].er = 1'b1;

      gap = random_below(100);
      gap = gap < 45 ? 1 : gap < 70 ? 2 + random_below(3)
          : gap < 90 ? 5 + random_below(8) : 13 + random_below(28);
      error_at    = -1;
      error_count = 1;
      code        = 8'h0E;
      if (random_below(100) < 15) begin
        if (random_below(2) == 0) begin
          error_at    = random_below(gap);
          error_count = 1 + random_below(gap - error_at);
        end else begin
          error_at    = 0;
          error_count = 1 + random_below(gap);
          code        = 8'h0F;
        end
      end
      stream_burst(burst, gap, error_at, error_count, code);
    end
    stream_check($sformatf("random stream, seed %0d", seed));
  endtask

  // +densest_period=PS runs only the densest input with RXC at that period,
  // which the clock monitor still passes above the 140.6 MHz at which the
  // input outruns the lane; the bounds hold only near 125 MHz
  task automatic test_densest_at(real period);
    rx_period = period;
    core_cycles(200);
    stream_begin();
    for (int i = 0; i < 3000; i++) stream_burst(bytes_burst('{8'h3C, 8'(i)}), 1);
    stream_check($sformatf("two-byte bursts with RXC at %.2f MHz", 1.0e6 / period));
    check(!clk_ok_fell, "clk_ok held");
  endtask

  // Like the short-burst tests these run in a process of their own, which
  // keeps the main process small enough for the simulator.
  bit stream_start = 1'b0;
  bit stream_done  = 1'b0;

  initial begin
    wait (stream_start);
    test_single_bytes('{8'hD5}, 256, "lone sfd, one idle byte apart");
    test_single_bytes('{8'h55}, 256, "lone 0x55, one idle byte apart");
    test_single_bytes('{8'h00, 8'h0E, 8'h0F, 8'hAA, 8'hD4, 8'h5D, 8'hFF}, 256,
                      "lone other bytes, one idle byte apart");
    test_single_bytes('{8'hD5, 8'h55, 8'h3C}, 512, "lone bytes mixed, one idle byte apart");
    test_mixed_bursts();
    test_densest();
    test_gaps();
    test_errors_in_gaps();
    test_random_stream(1, 3000);
    $display("bursts: crossing FIFO at most %0d of 16 words held and %0d counted by the write side over every burst test",
             fill_worst, used_worst);
    stream_done = 1'b1;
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
    real period;
    core_cycles(20);
    #1 rst_core = 1'b0;
    wait_clk_ok("start");
    if ($value$plusargs("densest_period=%f", period)) begin
      test_densest_at(period);
      $display("tap_rx_port: %0d passed, %0d failed", passed, failed);
      $finish;
    end

    if ($test$plusargs("unwritten")) begin
      unwritten_start = 1'b1;
      wait (unwritten_done);
      $display("tap_rx_port: %0d passed, %0d failed", passed, failed);
      $finish;
    end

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

    stream_start = 1'b1;
    wait (stream_done);

    foreach (stop_offsets[i]) test_clock_stop(stop_offsets[i]);
    $display("clock stop: clk_ok cleared within %0.0f ns, set again within %0.0f ns, %0d words arrived while it was low",
             worst_fall / 1000.0, worst_rise / 1000.0, stale_words);
    unwritten_start = 1'b1;
    wait (unwritten_done);
    $display("unwritten bursts: %0d clock stops checked", unwritten_checked);

    test_slow_clock(40000.0, 20, "25 MHz");
    test_slow_clock(400000.0, 40, "2.5 MHz");

    test_lane_hold();
    test_core_reset();
    test_reset_while_stopped(35);
    test_reset_while_stopped(1);

    $display("tap_rx_port: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
