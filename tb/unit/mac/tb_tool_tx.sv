`timescale 1ps / 1ps

module tb_tool_tx;
  import dedup_pkg::*;

  `include "frames.svh"

  localparam real CORE_PERIOD = 1.0e6 / 93.75;
  localparam real TX_PERIOD   = 8000.0;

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

  // clocks
  real  core_period = CORE_PERIOD;
  real  tx_period   = TX_PERIOD;
  logic clk_core    = 1'b0;
  logic clk_tx      = 1'b0;

  initial begin
    real next_edge;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + core_period / 2.0;
      #(next_edge - $realtime) clk_core = ~clk_core;
    end
  end

  initial begin
    real next_edge;
    next_edge = 1234.0;
    forever begin
      next_edge = next_edge + tx_period / 2.0;
      #(next_edge - $realtime) clk_tx = ~clk_tx;
    end
  end

  // device under test
  logic       rst_core   = 1'b1;
  logic       rst_tx     = 1'b1;
  logic       tx_hold    = 1'b0;
  logic       word_valid = 1'b0;
  fifo_word_t word       = '0;
  logic       word_ready;
  logic       frame_sent;
  logic       frame_cut;
  logic       frame_abort;
  logic       link_up;
  logic       txc;
  logic       tx_ctl;
  logic [3:0] txd;
  logic       rxc        = 1'b0;
  logic       rx_ctl     = 1'b0;
  logic [3:0] rxd        = '0;

  tool_tx_port dut (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .clk_tx     (clk_tx),
    .rst_tx     (rst_tx),
    .tx_hold    (tx_hold),
    .word_valid (word_valid),
    .word       (word),
    .word_ready (word_ready),
    .frame_sent (frame_sent),
    .frame_cut  (frame_cut),
    .frame_abort (frame_abort),
    .link_up    (link_up),
    .txc        (txc),
    .tx_ctl     (tx_ctl),
    .txd        (txd),
    .rxc        (rxc),
    .rx_ctl     (rx_ctl),
    .rxd        (rxd)
  );

  // word source: a pause entry holds the source for that many core cycles
  typedef struct {
    fifo_word_t word;
    int         pause;
  } source_t;

  source_t source[$];
  int      ready_low_cycles;
  int      writes_while_held;
  int      starts_written;
  int      sent_events;
  int      cut_events;
  int      abort_events;

  // handshake sampled at the falling edge, where it is stable for the next rising edge
  initial begin
    bit transfer;
    ready_low_cycles  = 0;
    writes_while_held = 0;
    starts_written    = 0;
    forever begin
      @(negedge clk_core);
      transfer = word_valid && word_ready;
      if (transfer && (tx_hold || rst_core)) writes_while_held++;
      if (transfer && word.kind == WT_START) starts_written++;
      if (!word_ready && !rst_core && !tx_hold) ready_low_cycles++;
      @(posedge clk_core);
      if (transfer) void'(source.pop_front());
      #1;
      while (source.size() != 0 && source[0].pause != 0) begin
        int cycles;
        cycles = source[0].pause;
        void'(source.pop_front());
        word_valid = 1'b0;
        repeat (cycles) @(posedge clk_core);
        #1;
      end
      word_valid = source.size() != 0;
      if (source.size() != 0) word = source[0].word;
    end
  end

  // frame events, on their own because the source skips cycles in its pauses
  initial begin
    sent_events  = 0;
    cut_events   = 0;
    abort_events = 0;
    forever begin
      @(negedge clk_core);
      if (frame_sent) sent_events++;
      if (frame_cut) cut_events++;
      if (frame_abort) abort_events++;
    end
  end

  function automatic void push_words(word_list_t words);
    foreach (words[i]) source.push_back('{word: words[i], pause: 0});
  endfunction

  function automatic void push_pause(int cycles);
    source.push_back('{word: '0, pause: cycles});
  endfunction

  // line decode: low nibble and tx_en after the rising edge, high nibble and
  // tx_en xor tx_er after the falling edge, sampled a quarter period later
  typedef struct {
    bit         en;
    bit         er;
    logic [7:0] data;
  } symbol_t;

  symbol_t line[$];

  initial begin
    symbol_t symbol;
    forever begin
      @(posedge txc);
      #(2000);
      symbol.en        = tx_ctl;
      symbol.data[3:0] = txd;
      @(negedge txc);
      #(2000);
      symbol.er        = tx_ctl ^ symbol.en;
      symbol.data[7:4] = txd;
      line.push_back(symbol);
    end
  end

  typedef string outcome_list_t[$];

  int shortest_gap;
  int longest_gap;
  int error_symbols;
  int stray_errors;

  // one outcome per tx_en burst: the frame bytes, or where it was aborted
  function automatic outcome_list_t wire_outcomes();
    outcome_list_t outcomes;
    int            index;
    int            gap;
    bit            first;
    shortest_gap  = 1 << 30;
    longest_gap   = 0;
    error_symbols = 0;
    stray_errors  = 0;
    index         = 0;
    first         = 1'b1;
    gap           = 0;
    while (index < line.size()) begin
      if (!line[index].en) begin
        if (line[index].er) stray_errors++;
        gap++;
        index++;
        continue;
      end
      begin
        frame_bytes_t bytes;
        string        text;
        bit           aborted;
        bit           preamble_ok;
        if (!first && gap < shortest_gap) shortest_gap = gap;
        if (!first && gap > longest_gap) longest_gap = gap;
        first       = 1'b0;
        gap         = 0;
        aborted     = 1'b0;
        preamble_ok = 1'b1;
        for (int i = 0; i < 8; i++) begin
          if (index + i >= line.size() || !line[index + i].en) preamble_ok = 1'b0;
          else if (line[index + i].data != (i == 7 ? 8'hD5 : 8'h55)) preamble_ok = 1'b0;
        end
        while (index < line.size() && line[index].en) begin
          if (line[index].er) begin
            aborted = 1'b1;
            error_symbols++;
          end else begin
            bytes.push_back(line[index].data);
          end
          index++;
        end
        if (!preamble_ok) begin
          outcomes.push_back("bad preamble");
        end else if (aborted) begin
          outcomes.push_back($sformatf("aborted after %0d bytes", bytes.size() - 8));
        end else begin
          text = "good";
          for (int i = 8; i < bytes.size(); i++) text = {text, $sformatf(" %02h", bytes[i])};
          outcomes.push_back(text);
        end
      end
    end
    return outcomes;
  endfunction

  function automatic string frame_text(frame_bytes_t bytes);
    string text;
    text = "good";
    foreach (bytes[i]) text = {text, $sformatf(" %02h", bytes[i])};
    return text;
  endfunction

  function automatic bit same_outcomes(outcome_list_t got, outcome_list_t want, string name);
    if (got.size() != want.size()) begin
      $display("  %s: %0d frames on the line, expected %0d", name, got.size(), want.size());
      foreach (got[i]) $display("    got %0d: %.50s", i, got[i]);
      return 1'b0;
    end
    foreach (want[i]) begin
      if (got[i] != want[i]) begin
        $display("  %s: frame %0d is %.50s, expected %.50s", name, i, got[i], want[i]);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain();
    wait (source.size() == 0);
    #(30 * 1000 * 1000);
  endtask

  task automatic start_capture();
    drain();
    line.delete();
    ready_low_cycles  = 0;
    writes_while_held = 0;
    starts_written    = 0;
    sent_events       = 0;
    cut_events        = 0;
    abort_events      = 0;
  endtask

  // good frames on the line, and frames ended with tx_er
  function automatic int count_outcomes(outcome_list_t outcomes, string prefix);
    int count;
    count = 0;
    foreach (outcomes[i]) if (outcomes[i].substr(0, prefix.len() - 1) == prefix) count++;
    return count;
  endfunction

  // frames of one length each, then back to back
  task automatic test_lengths();
    outcome_list_t want;
    start_capture();
    for (int length = 5; length <= 70; length++) begin
      frame_bytes_t bytes;
      bytes = make_frame(length);
      push_words(expected_words(bytes, 1'b1, 0));
      want.push_back(frame_text(bytes));
      push_pause(200);
    end
    foreach (long_lengths[i]) begin
      frame_bytes_t bytes;
      bytes = make_frame(long_lengths[i]);
      push_words(expected_words(bytes, 1'b1, 0));
      want.push_back(frame_text(bytes));
    end
    drain();
    check(same_outcomes(wire_outcomes(), want, "lengths"), "frames of 5 to 70 bytes and long frames");
    check(shortest_gap >= 12, $sformatf("interframe gap at least 12 bytes, shortest %0d", shortest_gap));
    check(stray_errors == 0, "no tx_er outside a frame");
    check(sent_events == want.size() && cut_events == 0 && abort_events == 0,
          $sformatf("lengths: %0d frames counted sent of %0d, %0d cut, %0d aborted", sent_events,
                    want.size(), cut_events, abort_events));
  endtask

  // latency from the first word accepted to tx_en on the pins, which the specification
  // budgets at 70 ns into and through the fifo and 25 ns to the pins; frames at
  // every phase of clk_tx against the core clock give the worst case
  task automatic test_latency();
    realtime worst;
    realtime best;
    worst = 0;
    best  = 1.0e9;
    for (int i = 0; i < 48; i++) begin
      realtime accepted;
      realtime latency;
      start_capture();
      #(i * 223);
      push_words(expected_words(make_frame(64), 1'b1, 0));
      @(negedge clk_core);
      while (!(word_valid && word_ready)) @(negedge clk_core);
      @(posedge clk_core);
      accepted = $realtime;
      @(posedge tx_ctl);
      latency = $realtime - accepted;
      if (latency > worst) worst = latency;
      if (latency < best) best = latency;
    end
    $display("transmit latency: %0.1f to %0.1f ns from the word's write edge to tx_en on the pins",
             best / 1000.0, worst / 1000.0);
    check(worst <= 95.0e3, $sformatf("transmit latency %0.1f ns within 95 ns", worst / 1000.0));
  endtask

  task automatic test_back_to_back(real tx_ppm, real core_ppm, string name);
    outcome_list_t want;
    start_capture();
    tx_period   = TX_PERIOD * (1.0 - tx_ppm * 1.0e-6);
    core_period = CORE_PERIOD * (1.0 - core_ppm * 1.0e-6);
    for (int i = 0; i < 300; i++) begin
      frame_bytes_t bytes;
      bytes = make_frame(i % 3 == 0 ? 64 : 60 + (i % 9));
      push_words(expected_words(bytes, 1'b1, 0));
      want.push_back(frame_text(bytes));
    end
    drain();
    check(same_outcomes(wire_outcomes(), want, name), {name, ": every frame"});
    check(shortest_gap == 12 && longest_gap == 12,
          $sformatf("%s: gaps of %0d to %0d bytes", name, shortest_gap, longest_gap));
    check(ready_low_cycles > 0, {name, ": fifo filled"});
    check(sent_events == 300 && cut_events == 0,
          $sformatf("%s: %0d frames counted sent, %0d cut", name, sent_events, cut_events));
    tx_period   = TX_PERIOD;
    core_period = CORE_PERIOD;
  endtask

  // abort paths: an error word and an empty fifo in mid-frame
  task automatic test_error_word();
    frame_bytes_t  bytes;
    frame_bytes_t  after;
    word_list_t    words;
    outcome_list_t want;
    start_capture();
    bytes = make_frame(64);
    after = make_frame(64);
    words = expected_words(bytes, 1'b1, 0);
    words = words[0:3];
    words.push_back('{kind: WT_ERR, data: 32'(ERR_RX)});
    push_words(words);
    push_words(expected_words(after, 1'b1, 0));
    drain();
    want.push_back("aborted after 16 bytes");
    want.push_back(frame_text(after));
    check(same_outcomes(wire_outcomes(), want, "error word"), "error word ends the frame with tx_er");
    check(error_symbols == 1, $sformatf("error word: %0d tx_er cycles", error_symbols));
    check(sent_events == 1 && cut_events == 0 && abort_events == 1,
          "error word: the aborted frame counts as aborted, not sent or cut");
  endtask

  task automatic test_underrun();
    frame_bytes_t  bytes;
    frame_bytes_t  after;
    word_list_t    words;
    word_list_t    late;
    outcome_list_t want;
    start_capture();
    bytes = make_frame(64);
    after = make_frame(64);
    words = expected_words(bytes, 1'b1, 0);
    late  = words[2:$];
    words = words[0:1];
    push_words(words);
    push_pause(300);
    push_words(late);
    push_words(expected_words(after, 1'b1, 0));
    drain();
    want.push_back("aborted after 8 bytes");
    want.push_back(frame_text(after));
    check(same_outcomes(wire_outcomes(), want, "underrun"), "empty fifo mid-frame ends it with tx_er");
    check(error_symbols == 1, $sformatf("underrun: %0d tx_er cycles", error_symbols));
    check(sent_events == 1 && cut_events == 0 && abort_events == 1,
          "underrun: the aborted frame counts as aborted, not sent or cut");
  endtask

  // transmit resets in mid-frame: tx_hold, the core reset alone, the transmit
  // domain's reset alone and both together
  task automatic test_reset(string which);
    frame_bytes_t  cut;
    frame_bytes_t  after;
    outcome_list_t got;
    outcome_list_t want;
    int            ready_delay;
    bit            ready_seen_low;
    start_capture();
    cut   = make_frame(1500);
    after = make_frame(100);
    push_words(expected_words(cut, 1'b1, 0));
    #(5 * 1000 * 1000);
    @(posedge clk_core);
    #1;
    if (which == "tx_hold") tx_hold = 1'b1;
    if (which == "rst_core" || which == "board reset") rst_core = 1'b1;
    if (which == "rst_tx" || which == "board reset") rst_tx = 1'b1;
    // queue the next frame behind the reset, so it is written in the first cycle allowed
    push_words(expected_words(after, 1'b1, 0));
    ready_seen_low = 1'b1;
    repeat (which == "rst_tx" ? 10 : 200) begin
      @(negedge clk_core);
      if (which != "rst_tx" && word_ready) ready_seen_low = 1'b0;
    end
    @(posedge clk_core);
    #1;
    tx_hold  = 1'b0;
    rst_core = 1'b0;
    rst_tx   = 1'b0;
    ready_delay = 0;
    while (!word_ready && ready_delay < 1000) begin
      @(posedge clk_core);
      ready_delay++;
    end
    drain();
    got = wire_outcomes();
    want.push_back(got.size() != 0 && got[0].substr(0, 6) == "aborted" ? got[0] : "aborted");
    want.push_back(frame_text(after));
    check(same_outcomes(got, want, which), {which, " in mid-frame: tx_er, then the next frame"});
    check(error_symbols == 1, $sformatf("%s: %0d tx_er cycles", which, error_symbols));
    check(ready_seen_low, {which, ": word_ready low while held"});
    check(ready_delay < 1000, $sformatf("%s: word_ready back %0d cycles after release", which, ready_delay));
    check(writes_while_held == 0, {which, ": nothing written while held"});
    // a core reset clears the counters, so only a transmit reset counts its cut
    // frame; rst_tx never comes alone outside this bench
    if (which != "rst_tx")
      check(sent_events == 1 && cut_events == (which == "tx_hold" ? 1 : 0),
            $sformatf("%s: %0d frames counted sent, %0d cut", which, sent_events, cut_events));
    if (which == "tx_hold")
      check(abort_events == 0, $sformatf("tx_hold: %0d abort reports for a cut frame", abort_events));
  endtask

  // transmit reset with short frames whole in the fifo behind a long one: each
  // is lost with the fifo and counted cut
  task automatic test_reset_queued();
    frame_bytes_t  after;
    outcome_list_t got;
    outcome_list_t want;
    start_capture();
    after = make_frame(80);
    push_words(expected_words(make_frame(1200), 1'b1, 0));
    for (int i = 0; i < 5; i++) push_words(expected_words(make_frame(64 + i), 1'b1, 0));
    wait (source.size() == 0);
    #(2 * 1000 * 1000);
    @(posedge clk_core);
    #1;
    tx_hold = 1'b1;
    push_words(expected_words(after, 1'b1, 0));
    repeat (200) @(posedge clk_core);
    check(cut_events == 6 && sent_events == 0,
          $sformatf("queued frames: %0d counted cut while held, %0d sent", cut_events, sent_events));
    #1;
    tx_hold = 1'b0;
    drain();
    got = wire_outcomes();
    want.push_back(got.size() != 0 && got[0].substr(0, 6) == "aborted" ? got[0] : "aborted");
    want.push_back(frame_text(after));
    check(same_outcomes(got, want, "queued frames"), "queued frames: the long one cut, the queued ones gone");
    check(cut_events == 6 && sent_events == 1 && abort_events == 0,
          $sformatf("queued frames: %0d counted cut, %0d sent, %0d aborted", cut_events, sent_events,
                    abort_events));
  endtask

  // transmit resets at each core cycle of a short frame's time on the line: each
  // frame written is counted exactly once, sent when it left whole, else cut
  task automatic test_reset_sweep();
    int mismatches;
    int lost_total;
    mismatches = 0;
    lost_total = 0;
    for (int i = 0; i < 64; i++) begin
      outcome_list_t got;
      int            good;
      int            aborted;
      start_capture();
      for (int frame = 0; frame < 12; frame++) push_words(expected_words(make_frame(64 + frame % 5), 1'b1, 0));
      #(2 * 1000 * 1000);
      repeat (i + 1) @(posedge clk_core);
      #1;
      tx_hold = 1'b1;
      repeat (20 + i % 7) @(posedge clk_core);
      #1;
      tx_hold = 1'b0;
      drain();
      got     = wire_outcomes();
      good    = count_outcomes(got, "good");
      aborted = count_outcomes(got, "aborted");
      lost_total += cut_events;
      if (abort_events != 0 || good != sent_events || starts_written != sent_events + cut_events || aborted > cut_events
          || good + cut_events != 12) begin
        mismatches++;
        if (mismatches < 4)
          $display("  sweep %0d: %0d written, %0d good and %0d aborted on the line, %0d counted sent, %0d cut",
                   i, starts_written, good, aborted, sent_events, cut_events);
      end
    end
    check(mismatches == 0, $sformatf("reset sweep: %0d of 64 resets miscounted", mismatches));
    check(lost_total > 64, $sformatf("reset sweep: %0d frames lost in all, more than one per reset", lost_total));
  endtask

  // aborts among good frames, back to back and after long gaps: one report
  // for each aborted frame and none for the others
  task automatic test_abort_runs();
    outcome_list_t want;
    int            aborted;
    start_capture();
    aborted = 0;
    for (int i = 0; i < 12; i++) begin
      frame_bytes_t bytes;
      word_list_t   words;
      bytes = make_frame(64 + 37 * i);
      words = expected_words(bytes, 1'b1, 0);
      case (i % 4)
        1: begin
          words = words[0:2 + i];
          words.push_back('{kind: WT_ERR, data: 32'(ERR_FCS)});
          push_words(words);
          want.push_back($sformatf("aborted after %0d bytes", 4 * (3 + i)));
          aborted++;
        end
        2: begin
          push_words(words[0:1]);
          push_pause(300);
          push_words(words[2:$]);
          want.push_back("aborted after 8 bytes");
          aborted++;
        end
        default: begin
          push_words(words);
          want.push_back(frame_text(bytes));
        end
      endcase
      if (i % 3 == 0) push_pause(400);
    end
    drain();
    check(same_outcomes(wire_outcomes(), want, "abort runs"), "abort runs: frames and aborts on the line");
    check(abort_events == aborted && sent_events == 12 - aborted && cut_events == 0,
          $sformatf("abort runs: %0d abort reports for %0d aborted frames, %0d sent of %0d, %0d cut",
                    abort_events, aborted, sent_events, 12 - aborted, cut_events));
  endtask

  // link monitor input: tool port receive pins with in-band status while idle
  real        rx_period = 8000.0;
  bit         rx_running = 1'b0;
  logic [3:0] status     = 4'b1101;
  bit         rx_traffic = 1'b0;

  initial begin
    real edge_time;
    int  position;
    edge_time = 0.0;
    position  = 0;
    forever begin
      if (!rx_running) begin
        #(1000);
        edge_time = $realtime;
      end else begin
        bit         frame;
        logic [7:0] data;
        // 1,500-byte frames with a 12-byte gap when traffic is on
        frame    = rx_traffic && position >= 12;
        data     = frame ? 8'($urandom) : {status, status};
        position = position == 1531 ? 0 : position + 1;
        rxd    = data[3:0];
        rx_ctl = frame;
        edge_time = edge_time + rx_period / 4.0;
        #(edge_time - $realtime) rxc = 1'b1;
        edge_time = edge_time + rx_period / 4.0;
        #(edge_time - $realtime);
        rxd    = data[7:4];
        edge_time = edge_time + rx_period / 4.0;
        #(edge_time - $realtime) rxc = 1'b0;
        edge_time = edge_time + rx_period / 4.0;
        #(edge_time - $realtime);
      end
    end
  end

  // time until link_up equals value, or -1 after limit nanoseconds
  task automatic link_change(logic value, int limit_ns, output int taken_ns);
    realtime start;
    start    = $realtime;
    taken_ns = -1;
    while ($realtime - start < limit_ns * 1000.0) begin
      @(posedge clk_core);
      if (link_up === value) begin
        taken_ns = int'(($realtime - start) / 1000.0);
        return;
      end
    end
  endtask

  task automatic link_steady(logic value, int span_ns, output bit steady);
    realtime start;
    start  = $realtime;
    steady = 1'b1;
    while ($realtime - start < span_ns * 1000.0) begin
      @(posedge clk_core);
      if (link_up !== value) steady = 1'b0;
    end
  endtask

  task automatic test_link();
    int taken;
    bit steady;

    link_steady(1'b0, 2000, steady);
    check(steady, "link: down with no receive clock");

    rx_running = 1'b1;
    link_change(1'b1, 6000, taken);
    check(taken >= 16 * 256 - 300 && taken <= 17 * 256 + 100,
          $sformatf("link: up after 16 good windows, %0d ns", taken));

    rx_traffic = 1'b1;
    link_steady(1'b1, 100000, steady);
    check(steady, "link: stays up under 1,500-byte frames");
    rx_traffic = 1'b0;

    // a glitch inside one window in idle fails that window alone, which keeps the link
    #(1000 * 1000);
    wait (dut.window_cycle == 5'd2);
    status = 4'b1100;
    #(150 * 1000);
    status = 4'b1101;
    link_steady(1'b1, 2000, steady);
    check(steady, "link: one failing window keeps it up");

    status = 4'b1100;
    link_change(1'b0, 2000, taken);
    check(taken >= 0 && taken <= 3 * 256 + 100, $sformatf("link: down on link-down status, %0d ns", taken));

    status = 4'b1101;
    link_change(1'b1, 6000, taken);
    check(taken >= 0, "link: up again");

    status = 4'b1011;
    link_change(1'b0, 2000, taken);
    check(taken >= 0 && taken <= 3 * 256 + 100, $sformatf("link: down at 100 Mb/s status, %0d ns", taken));

    status = 4'b1101;
    link_change(1'b1, 6000, taken);
    rx_running = 1'b0;
    link_change(1'b0, 2000, taken);
    check(taken >= 0 && taken <= 3 * 256 + 100, $sformatf("link: down when the clock stops, %0d ns", taken));

    status     = 4'b0000;
    rx_period  = 400000.0;
    rx_running = 1'b1;
    link_steady(1'b0, 20000, steady);
    check(steady, "link: stays down at 2.5 MHz");

    status    = 4'b1011;
    rx_period = 40000.0;
    link_steady(1'b0, 20000, steady);
    check(steady, "link: stays down at 25 MHz with 100 Mb/s status");

    status    = 4'b1101;
    rx_period = 8000.0;
    link_change(1'b1, 6000, taken);
    check(taken >= 0, "link: up at 1000 Mb/s");
  endtask

  int long_lengths[] = '{256, 1000, 1518, 2000};

  initial begin
    #(64'd100_000_000_000);
    $display("FAIL timeout");
    failed++;
    $display("tool_tx_port: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    repeat (20) @(posedge clk_core);
    #1;
    rst_core = 1'b0;
    rst_tx   = 1'b0;

    test_link();
    test_lengths();
    test_latency();
    test_back_to_back(0.0, 0.0, "back to back");
    test_back_to_back(100.0, -100.0, "tx +100 ppm, core -100 ppm");
    test_back_to_back(-100.0, 100.0, "tx -100 ppm, core +100 ppm");
    test_error_word();
    test_underrun();
    test_reset("tx_hold");
    test_reset("rst_core");
    test_reset("rst_tx");
    test_reset("board reset");
    test_reset_queued();
    test_reset_sweep();
    test_abort_runs();

    $display("tool_tx_port: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
