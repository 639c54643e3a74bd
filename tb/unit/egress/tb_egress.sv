`timescale 1ps / 1ps

// integer arguments index small arrays, so their upper bits go unread
/* verilator lint_off UNUSEDSIGNAL */

module tb_egress;
  import dedup_pkg::*;

  localparam real CORE_PERIOD = 1.0e6 / 93.75;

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

  logic clk = 1'b0;

  initial begin
    real next_edge;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + CORE_PERIOD / 2.0;
      #(next_edge - $realtime) clk = ~clk;
    end
  end

  // device under test
  logic                                     rst = 1'b1;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]       req;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]       req_wait;
  logic [NUM_TAPS-1:0][8:0]                 req_last;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]       grant;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]       accept;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]       burst_valid;
  fifo_word_t [NUM_TAPS-1:0][NUM_PORTS-1:0] burst_word;
  logic [NUM_PORTS-1:0]                     link_up = '1;
  logic [NUM_PORTS-1:0]                     tx_hold = '0;
  logic [NUM_PORTS-1:0]                     tx_valid;
  fifo_word_t [NUM_PORTS-1:0]               tx_word;
  logic [NUM_PORTS-1:0]                     tx_ready;
  logic [NUM_PORTS-1:0]                     tx_sent = '0;
  logic [NUM_PORTS-1:0]                     tx_cut  = '0;
  logic [NUM_PORTS-1:0]                     tx_abort = '0;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]       lane_offered = '0;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]       lane_reset_drop = '0;
  logic [NUM_PORTS-1:0][PORT_EVENTS-1:0]    events;

  egress dut (
    .clk         (clk),
    .rst         (rst),
    .req         (req),
    .req_wait    (req_wait),
    .req_last    (req_last),
    .grant       (grant),
    .accept      (accept),
    .burst_valid (burst_valid),
    .burst_word  (burst_word),
    .link_up     (link_up),
    .tx_hold     (tx_hold),
    .tx_valid    (tx_valid),
    .tx_word     (tx_word),
    .tx_ready    (tx_ready),
    .tx_sent     (tx_sent),
    .tx_cut      (tx_cut),
    .tx_abort    (tx_abort),
    .lane_offered    (lane_offered),
    .lane_reset_drop (lane_reset_drop),
    .events      (events)
  );

  // frames: word i of frame id carries {id, i}
  typedef struct {
    int         id;
    int         bytes;
    logic [1:0] map;
  } frame_t;

  function automatic int frame_words(int bytes);
    return (bytes + 3) / 4;
  endfunction

  function automatic fifo_word_t frame_word(int id, int bytes, int index);
    fifo_word_t word;
    int         words;
    words     = frame_words(bytes);
    word.data = {16'(id), 16'(index)};
    if (index == words - 1) word.kind = word_type_t'({1'b1, 2'(bytes - 4 * (words - 1) - 1)});
    else if (index == 0)    word.kind = WT_START;
    else                    word.kind = WT_MID;
    return word;
  endfunction

  // lane models: one reader per port, each offering its oldest frame not yet
  // taken; req_last is shared, so a port whose oldest frame differs from the
  // older of the two waits
  frame_t     lane_frames[NUM_TAPS][$];
  int         next_frame[NUM_TAPS][NUM_PORTS];
  int         burst_delay = 1;
  bit         bursting[NUM_TAPS][NUM_PORTS];
  int         burst_frame[NUM_TAPS][NUM_PORTS];
  int         burst_index[NUM_TAPS][NUM_PORTS];
  int         burst_wait[NUM_TAPS][NUM_PORTS];
  int         next_id = 1;
  int         accepted[NUM_PORTS][$];
  int         refused[NUM_PORTS];
  int         grant_log[NUM_PORTS][$];
  longint     grant_time[NUM_PORTS][$];
  int         lane_granted_last[NUM_PORTS] = '{-1, -1};
  int         protocol_errors = 0;
  longint     cycle = 0;
  longint     first_req_cycle[NUM_PORTS];

  // Shaped lanes wait as a lane reader does: from a few cycles after their
  // last grant until the next one, with the request bit held low while the
  // test hides it or, with turns on, in every other run of SHARE_CYCLES
  // cycles as the shared request bus does. Other lanes wait only while they
  // request. Shaped lanes carry frames for one port.
  localparam int SHARE_CYCLES = 8;

  bit         shaped[NUM_TAPS];
  bit         wait_enable[NUM_TAPS][NUM_PORTS];
  bit         show_enable[NUM_TAPS][NUM_PORTS];
  bit         turns[NUM_TAPS][NUM_PORTS];
  int         turn_offset[NUM_TAPS];
  int         refetch = 4;
  int         refetch_left[NUM_TAPS][NUM_PORTS];

  function automatic bit turn_shows(int lane);
    return ((cycle + longint'(turn_offset[lane])) / longint'(SHARE_CYCLES)) % 2 == 0;
  endfunction

  function automatic void add_frame(int lane, int bytes, logic [1:0] map);
    lane_frames[lane].push_back('{id: next_id, bytes: bytes, map: map});
    next_id++;
  endfunction

  function automatic int pending_frame(int lane, int port);
    for (int i = next_frame[lane][port]; i < lane_frames[lane].size(); i++) begin
      if (lane_frames[lane][i].map[port]) return i;
    end
    return -1;
  endfunction

  function automatic void clear_lanes();
    for (int lane = 0; lane < NUM_TAPS; lane++) begin
      lane_frames[lane].delete();
      shaped[lane]      = 1'b0;
      turn_offset[lane] = 0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        next_frame[lane][port]   = 0;
        bursting[lane][port]     = 1'b0;
        wait_enable[lane][port]  = 1'b1;
        show_enable[lane][port]  = 1'b1;
        turns[lane][port]        = 1'b0;
        refetch_left[lane][port] = 0;
      end
    end
  endfunction

  // A grant answers the request of three cycles before it is taken here:
  // one register on arrival and one on the grant.
  initial begin
    logic [NUM_TAPS-1:0][NUM_PORTS-1:0] seen_grant;
    logic [NUM_TAPS-1:0][NUM_PORTS-1:0] seen_accept;
    logic [NUM_TAPS-1:0][NUM_PORTS-1:0] req_now;
    logic [NUM_TAPS-1:0][NUM_PORTS-1:0] req_back_one;
    logic [NUM_TAPS-1:0][NUM_PORTS-1:0] req_back_two;
    req          = '0;
    req_wait     = '0;
    req_last     = '0;
    burst_valid  = '0;
    burst_word   = '0;
    req_back_one = '0;
    req_back_two = '0;
    clear_lanes();
    forever begin
      @(negedge clk);
      seen_grant  = grant;
      seen_accept = accept;
      @(posedge clk);
      cycle++;
      #1;
      if (rst) begin
        req          = '0;
        req_wait     = '0;
        burst_valid  = '0;
        req_back_one = '0;
        req_back_two = '0;
        continue;
      end
      req_now = req;
      for (int lane = 0; lane < NUM_TAPS; lane++) begin
        int pick;
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (seen_grant[lane][port]) begin
            int index;
            index = pending_frame(lane, port);
            if (shaped[lane]) refetch_left[lane][port] = refetch;
            if (!req_back_two[lane][port] || index < 0) begin
              protocol_errors++;
              $display("  grant to lane %0d port %0d without a request", lane, port);
            end else begin
              grant_log[port].push_back(lane);
              grant_time[port].push_back(cycle);
              lane_granted_last[port] = lane;
              next_frame[lane][port] = index + 1;
              if (seen_accept[lane][port]) begin
                accepted[port].push_back(lane_frames[lane][index].id);
                bursting[lane][port]    = 1'b1;
                burst_frame[lane][port] = index;
                burst_index[lane][port] = 0;
                burst_wait[lane][port]  = burst_delay - 1;
              end else begin
                refused[port]++;
              end
            end
          end else if (seen_accept[lane][port]) begin
            protocol_errors++;
            $display("  accept without a grant, lane %0d port %0d", lane, port);
          end
        end

        // bursts, one word per cycle once started
        for (int port = 0; port < NUM_PORTS; port++) begin
          burst_valid[lane][port] = 1'b0;
          if (bursting[lane][port]) begin
            if (burst_wait[lane][port] > 0) begin
              burst_wait[lane][port]--;
            end else begin
              frame_t frame;
              frame = lane_frames[lane][burst_frame[lane][port]];
              burst_valid[lane][port] = 1'b1;
              burst_word[lane][port]  = frame_word(frame.id, frame.bytes, burst_index[lane][port]);
              burst_index[lane][port]++;
              if (burst_index[lane][port] == frame_words(frame.bytes)) bursting[lane][port] = 1'b0;
            end
          end
        end

        // shaped lanes
        if (shaped[lane]) begin
          for (int port = NUM_PORTS - 1; port >= 0; port--) begin
            int index;
            index = pending_frame(lane, port);
            if (refetch_left[lane][port] > 0) refetch_left[lane][port]--;
            req_wait[lane][port] = wait_enable[lane][port] && index >= 0 && !bursting[lane][port]
                                   && refetch_left[lane][port] == 0;
            req[lane][port] = req_wait[lane][port] && show_enable[lane][port]
                              && (!turns[lane][port] || turn_shows(lane));
            if (req_wait[lane][port])
              req_last[lane] = 9'(frame_words(lane_frames[lane][index].bytes) - 1);
          end
          continue;
        end

        // requests for the older of the two ports' pending frames
        pick = -1;
        for (int port = 0; port < NUM_PORTS; port++) begin
          int index;
          index = pending_frame(lane, port);
          if (index >= 0 && (pick < 0 || index < pick)) pick = index;
        end
        for (int port = 0; port < NUM_PORTS; port++) begin
          req[lane][port] = pick >= 0 && pending_frame(lane, port) == pick;
          req_wait[lane][port] = req[lane][port];
          if (req[lane][port] && first_req_cycle[port] < 0) first_req_cycle[port] = cycle;
        end
        if (pick >= 0) req_last[lane] = 9'(frame_words(lane_frames[lane][pick].bytes) - 1);
      end
      req_back_two = req_back_one;
      req_back_one = req_now;
    end
  end

  // waits of shaped lanes
  // A wait runs from the first cycle its wait bit shows to the lane's own
  // grant. The grant output is registered, so grants to other lanes count
  // from the wait's second cycle, once the arbiter decided them with the wait
  // already driven.
  bit         wait_open[NUM_TAPS][NUM_PORTS];
  bit         wait_granted[NUM_TAPS][NUM_PORTS];
  int         wait_passes[NUM_TAPS][NUM_PORTS];
  int         passes_max[NUM_TAPS][NUM_PORTS];
  int         waits_done[NUM_TAPS][NUM_PORTS];
  int         waits_hidden[NUM_TAPS][NUM_PORTS];
  bit         wait_hidden[NUM_TAPS][NUM_PORTS];

  initial begin
    forever begin
      @(negedge clk);
      for (int lane = 0; lane < NUM_TAPS; lane++) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (rst || !shaped[lane] || !req_wait[lane][port]) begin
            wait_open[lane][port]    = 1'b0;
            wait_granted[lane][port] = 1'b0;
          end else if (!wait_granted[lane][port]) begin
            if (!wait_open[lane][port]) begin
              wait_open[lane][port]   = 1'b1;
              wait_passes[lane][port] = 0;
              wait_hidden[lane][port] = 1'b0;
            end else begin
              for (int other = 0; other < NUM_TAPS; other++)
                if (other != lane && grant[other][port]) wait_passes[lane][port]++;
            end
            if (!req[lane][port]) wait_hidden[lane][port] = 1'b1;
            if (grant[lane][port]) begin
              wait_granted[lane][port] = 1'b1;
              wait_open[lane][port]    = 1'b0;
              waits_done[lane][port]++;
              if (wait_hidden[lane][port]) waits_hidden[lane][port]++;
              if (wait_passes[lane][port] > passes_max[lane][port])
                passes_max[lane][port] = wait_passes[lane][port];
            end
          end
        end
      end
    end
  end

  // transmit side: ready always, one cycle in three (1 Gb/s), never, or for
  // release_words more words
  int ready_mode[NUM_PORTS];
  int ready_phase;
  int release_words[NUM_PORTS] = '{0, 0};

  initial begin
    ready_phase = 0;
    forever begin
      @(posedge clk);
      #1;
      ready_phase = ready_phase == 2 ? 0 : ready_phase + 1;
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : ready_drive
    assign tx_ready[port] = ready_mode[port] == 0 || (ready_mode[port] == 1 && ready_phase == port)
                            || (ready_mode[port] == 3 && release_words[port] > 0);
  end

  initial begin
    logic [NUM_PORTS-1:0] taken;
    forever begin
      @(negedge clk);
      taken = tx_valid & tx_ready;
      @(posedge clk);
      #1;
      for (int port = 0; port < NUM_PORTS; port++)
        if (taken[port] && ready_mode[port] == 3) release_words[port]--;
    end
  end

  // transmit port model: a frame leaves send_delay cycles after its end word,
  // and a transmit reset loses every frame started and not yet left
  int send_delay = 40;
  int model_sent[NUM_PORTS];
  int model_cut[NUM_PORTS];

  initial begin
    longint               leave_cycle[NUM_PORTS][$];
    int                   cut_owed[NUM_PORTS];
    logic [NUM_PORTS-1:0] held;
    held = '0;
    for (int port = 0; port < NUM_PORTS; port++) cut_owed[port] = 0;
    forever begin
      @(negedge clk);
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (rst) begin
          leave_cycle[port].delete();
          cut_owed[port] = 0;
        end
        if (tx_hold[port] && !held[port]) begin
          cut_owed[port] += leave_cycle[port].size();
          leave_cycle[port].delete();
        end
        if (tx_valid[port] && tx_ready[port]) begin
          if (tx_word[port].kind == WT_START) leave_cycle[port].push_back(-1);
          if (is_end(tx_word[port].kind) && leave_cycle[port].size() != 0 && leave_cycle[port][$] < 0)
            leave_cycle[port][$] = cycle + longint'(send_delay);
        end
      end
      held = tx_hold;
      @(posedge clk);
      #1;
      for (int port = 0; port < NUM_PORTS; port++) begin
        tx_sent[port] = leave_cycle[port].size() != 0 && leave_cycle[port][0] >= 0
                        && leave_cycle[port][0] <= cycle;
        tx_cut[port]  = cut_owed[port] != 0;
        if (tx_sent[port]) begin
          void'(leave_cycle[port].pop_front());
          model_sent[port]++;
        end
        if (tx_cut[port]) begin
          cut_owed[port]--;
          model_cut[port]++;
        end
      end
    end
  end

  // handed-over words, rebuilt into frames
  int         delivered[NUM_PORTS][$];
  int         cut_frames[NUM_PORTS][$];
  int         word_errors = 0;
  longint     first_word_cycle[NUM_PORTS];
  int         event_count[NUM_PORTS][PORT_EVENTS];
  int         event_doubles = 0;
  bit         valid_in_hold = 1'b0;

  initial begin
    int                             open_id[NUM_PORTS];
    int                             open_index[NUM_PORTS];
    int                             open_bytes[NUM_PORTS];
    logic [NUM_PORTS-1:0][PORT_EVENTS-1:0] last_events;
    for (int port = 0; port < NUM_PORTS; port++) open_id[port] = -1;
    last_events = '0;
    forever begin
      @(negedge clk);
      if (rst) begin
        for (int port = 0; port < NUM_PORTS; port++) open_id[port] = -1;
        continue;
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int cause = 0; cause < PORT_EVENTS; cause++) begin
          if (events[port][cause]) event_count[port][cause]++;
          if (events[port][cause] && last_events[port][cause] && cause == CNT_TX_CUT) event_doubles++;
        end
        if (tx_valid[port] && tx_hold[port]) valid_in_hold = 1'b1;
        if (tx_valid[port] && tx_ready[port]) begin
          fifo_word_t word;
          int         id;
          int         index;
          word  = tx_word[port];
          id    = int'(word.data[31:16]);
          index = int'(word.data[15:0]);
          if (first_word_cycle[port] < 0) first_word_cycle[port] = cycle;
          if (word.kind == WT_START) begin
            if (open_id[port] >= 0) cut_frames[port].push_back(open_id[port]);
            open_id[port]    = id;
            open_index[port] = 0;
            open_bytes[port] = 0;
            for (int lane = 0; lane < NUM_TAPS; lane++)
              foreach (lane_frames[lane][i]) if (lane_frames[lane][i].id == id) open_bytes[port] = lane_frames[lane][i].bytes;
          end
          if (open_id[port] < 0 || id != open_id[port] || index != open_index[port]
              || word !== frame_word(id, open_bytes[port], index)) begin
            word_errors++;
            if (word_errors < 5) $display("  port %0d: unexpected word %s %08h", port, word.kind.name(), word.data);
          end
          open_index[port]++;
          if (is_end(word.kind)) begin
            delivered[port].push_back(open_id[port]);
            open_id[port] = -1;
          end
        end
      end
      last_events = events;
    end
  end

  task automatic reset_records();
    for (int port = 0; port < NUM_PORTS; port++) begin
      accepted[port].delete();
      delivered[port].delete();
      cut_frames[port].delete();
      grant_log[port].delete();
      grant_time[port].delete();
      refused[port]          = 0;
      first_req_cycle[port]  = -1;
      first_word_cycle[port] = -1;
      for (int cause = 0; cause < PORT_EVENTS; cause++) event_count[port][cause] = 0;
      model_sent[port] = 0;
      model_cut[port]  = 0;
      for (int lane = 0; lane < NUM_TAPS; lane++) begin
        passes_max[lane][port]   = 0;
        waits_done[lane][port]   = 0;
        waits_hidden[lane][port] = 0;
      end
    end
    word_errors     = 0;
    protocol_errors = 0;
    event_doubles   = 0;
    valid_in_hold   = 1'b0;
  endtask

  function automatic bit lanes_idle();
    for (int lane = 0; lane < NUM_TAPS; lane++)
      for (int port = 0; port < NUM_PORTS; port++)
        if (pending_frame(lane, port) >= 0 || bursting[lane][port]) return 1'b0;
    return 1'b1;
  endfunction

  // until every lane has offered its frames and both ports have been quiet for 300 cycles
  task automatic settle(int limit_cycles);
    int cycles;
    int quiet;
    cycles = 0;
    quiet  = 0;
    while ((!lanes_idle() || quiet < 300) && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
      quiet = tx_valid != 0 || burst_valid != 0 ? 0 : quiet + 1;
    end
    #1;
  endtask

  function automatic bit same_ids(int got[$], int want[$], string name);
    if (got.size() != want.size()) begin
      $display("  %s: %0d frames, expected %0d", name, got.size(), want.size());
      return 1'b0;
    end
    foreach (want[i]) begin
      if (got[i] != want[i]) begin
        $display("  %s: frame %0d is %0d, expected %0d", name, i, got[i], want[i]);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic common_checks(string name);
    check(protocol_errors == 0, {name, ": grants only to requesting lanes"});
    check(word_errors == 0, {name, ": words handed over intact"});
    for (int port = 0; port < NUM_PORTS; port++) begin
      check(same_ids(delivered[port], accepted[port], $sformatf("%s port %0d", name, port)),
            $sformatf("%s: port %0d sends every accepted frame once, in grant order", name, port));
      check(event_count[port][CNT_TX_FRAMES] == delivered[port].size(),
            $sformatf("%s: port %0d counts %0d of %0d frames", name, port,
                      event_count[port][CNT_TX_FRAMES], delivered[port].size()));
    end
  endtask

  task automatic start_test();
    settle(100000);
    clear_lanes();
    reset_records();
  endtask

  // one frame to one port, then a mirrored one: latency on idle ports
  int latency_single;
  int latency_mirror[NUM_PORTS];

  task automatic test_single(int delay);
    start_test();
    burst_delay = delay;
    add_frame(3, 64, 2'b01);
    settle(2000);
    latency_single = int'(first_word_cycle[0] - first_req_cycle[0]);
    common_checks($sformatf("single, burst %0d cycle after grant", delay));
    check(delivered[0].size() == 1 && delivered[1].size() == 0, "single: one frame on port 0 alone");
    $display("latency on an idle port, burst %0d cycle after grant: %0d cycles from req to the first word handed over",
             delay, latency_single);
    check(latency_single > 0 && latency_single <= 7 + delay,
          $sformatf("single: %0d cycles from req to the transmit fifo", latency_single));
  endtask

  task automatic test_mirror();
    int skew;
    start_test();
    burst_delay = 1;
    add_frame(5, 1518, 2'b11);
    settle(5000);
    for (int port = 0; port < NUM_PORTS; port++)
      latency_mirror[port] = int'(first_word_cycle[port] - first_req_cycle[port]);
    skew = int'(first_word_cycle[1] - first_word_cycle[0]);
    common_checks("mirror");
    check(delivered[0].size() == 1 && delivered[1].size() == 1, "mirror: the frame on both ports");
    check(skew == 0 && latency_mirror[0] == latency_single,
          $sformatf("mirror: both ports start together, %0d and %0d cycles", latency_mirror[0], latency_mirror[1]));
  endtask

  // a mirrored frame reaches an idle port at once while its other port is busy
  task automatic test_busy_other_port();
    int latency;
    start_test();
    burst_delay = 1;
    add_frame(0, 2000, 2'b01);
    repeat (20) @(posedge clk);
    #1;
    add_frame(5, 64, 2'b11);
    settle(10000);
    latency = int'(first_word_cycle[1] - first_req_cycle[1]);
    common_checks("busy other port");
    check(latency == latency_single,
          $sformatf("busy other port: the idle port starts %0d cycles after the request", latency));
  endtask

  // eight lanes asking for one port at once get it in turn
  task automatic test_round_robin();
    bit in_turn;
    int per_lane[NUM_TAPS];
    start_test();
    ready_mode = '{0, 0};
    for (int round = 0; round < 6; round++)
      for (int lane = 0; lane < NUM_TAPS; lane++) add_frame(lane, 64 + 4 * lane, 2'b01);
    settle(20000);
    common_checks("round robin");
    in_turn = grant_log[0].size() == 48;
    foreach (grant_log[0][i]) begin
      per_lane[grant_log[0][i]]++;
      if (i > 0 && grant_log[0][i] != (grant_log[0][i-1] + 1) % NUM_TAPS) in_turn = 1'b0;
    end
    check(in_turn, "round robin: grants rotate over the eight lanes");
    foreach (per_lane[lane]) check(per_lane[lane] == 6, $sformatf("round robin: lane %0d granted %0d times", lane, per_lane[lane]));
  endtask

  // mixed traffic on both ports at the line rate of the tool ports
  task automatic test_mixed();
    start_test();
    ready_mode = '{1, 1};
    for (int i = 0; i < 200; i++) begin
      int lane;
      lane = $urandom_range(NUM_TAPS - 1, 0);
      add_frame(lane, $urandom_range(1518, 64), 2'($urandom_range(3, 1)));
    end
    settle(400000);
    $display("mixed: accepted %0d and %0d, refused %0d and %0d", accepted[0].size(), accepted[1].size(),
             refused[0], refused[1]);
    common_checks("mixed");
    check(refused[0] == event_count[0][CNT_QUEUE_FULL] && refused[1] == event_count[1][CNT_QUEUE_FULL],
          $sformatf("mixed: refusals %0d and %0d counted as queue full", refused[0], refused[1]));
    ready_mode = '{0, 0};
  endtask

  // queue full: a stalled port takes frames until 4,096 words are reserved
  task automatic test_queue_full();
    int want_accepted;
    start_test();
    ready_mode = '{2, 0};
    for (int i = 0; i < 14; i++) add_frame(i % NUM_TAPS, 1518, 2'b01);
    settle(20000);
    want_accepted = 4096 / frame_words(1518);
    check(accepted[0].size() == want_accepted,
          $sformatf("queue full: %0d frames of 380 words reserved, expected %0d", accepted[0].size(), want_accepted));
    check(refused[0] == 14 - want_accepted && event_count[0][CNT_QUEUE_FULL] == refused[0],
          $sformatf("queue full: %0d refused, %0d counted", refused[0], event_count[0][CNT_QUEUE_FULL]));
    check(event_count[0][CNT_PORT_DOWN] == 0, "queue full: nothing counted as port down");
    // the four words waiting in the output buffer have left the queue, so the
    // free space is 4,096 - 3,800 + 4 = 300 words: 301 are refused, 300 taken
    add_frame(2, 4 * (4096 - want_accepted * frame_words(1518) + 4) + 1, 2'b01);
    settle(5000);
    check(accepted[0].size() == want_accepted, "queue full: a frame one word over the free space is refused");
    add_frame(3, 4 * (4096 - want_accepted * frame_words(1518) + 4), 2'b01);
    settle(5000);
    check(accepted[0].size() == want_accepted + 1, "queue full: a frame of exactly the free words is taken");
    add_frame(4, 64, 2'b01);
    settle(5000);
    check(accepted[0].size() == want_accepted + 1 && refused[0] == 16 - want_accepted,
          "queue full: a 64 byte frame is refused with no word free");
    ready_mode = '{0, 0};
    settle(20000);
    common_checks("queue full");
  endtask

  // Free words at the ports: the queue's 4,096 words and the words already
  // moved on into the egress output buffer, which the queue no longer counts.
  localparam int OUTPUT_WORDS = 4;

  // one frame for port 0 from one lane: 1 accepted, 0 refused, -1 no grant
  task automatic offer(int lane, int bytes, output int outcome);
    int accepted_before;
    int refused_before;
    accepted_before = accepted[0].size();
    refused_before  = refused[0];
    add_frame(lane, bytes, 2'b01);
    for (int cycles = 0; cycles < 2000 && accepted[0].size() == accepted_before && refused[0] == refused_before;
         cycles++)
      @(posedge clk);
    #2;
    outcome = accepted[0].size() > accepted_before ? 1 : refused[0] > refused_before ? 0 : -1;
  endtask

  task automatic offer_expect(int lane, int bytes, int outcome, string name);
    int    got;
    string result;
    offer(lane, bytes, got);
    result = "no grant";
    if (got == 1) result = "accepted";
    if (got == 0) result = "refused";
    check(got == outcome, $sformatf("admission: %s, %s", name, result));
  endtask

  // port 0 takes exactly this many more words
  task automatic take_words(int words);
    release_words[0] = words;
    for (int cycles = 0; cycles < 4000 && release_words[0] != 0; cycles++) @(posedge clk);
    check(release_words[0] == 0, $sformatf("admission: port 0 took %0d of %0d words", words - release_words[0], words));
    release_words[0] = 0;
    repeat (4) @(posedge clk);
    #2;
  endtask

  // Frames of 16 words (64 bytes) and 500 words (2,000 bytes) at exactly the
  // free words and at one word more than them, on a stalled port that then
  // takes words one at a time.
  task automatic test_admission_edge();
    int checks_before;
    checks_before = passed + failed;
    start_test();
    ready_mode = '{3, 0};

    // seven frames of 500 words and one of 101 leave 499 free
    for (int i = 0; i < 7; i++) offer_expect(i, 2000, 1, $sformatf("filling frame %0d", i));
    offer_expect(7, 4 * (4096 + OUTPUT_WORDS - 7 * 500 - 499), 1, "101 words to leave 499 free");
    offer_expect(0, 2000, 0, "500 words with 499 free");
    take_words(1);
    offer_expect(1, 2000, 1, "500 words with 500 free");
    offer_expect(2, 64, 0, "16 words with none free");

    // 16 words
    take_words(15);
    offer_expect(3, 64, 0, "16 words with 15 free");
    take_words(1);
    offer_expect(4, 64, 1, "16 words with 16 free");
    offer_expect(5, 64, 0, "16 words with none free after the last");

    // 500 words, then released in uneven steps
    take_words(499);
    offer_expect(6, 2000, 0, "500 words with 499 released");
    take_words(1);
    offer_expect(7, 2000, 1, "500 words with 500 released");
    take_words(9);
    take_words(7);
    offer_expect(0, 64, 1, "16 words after 9 and 7 released");
    take_words(31);
    offer_expect(1, 64, 1, "16 words of 31 free");
    offer_expect(2, 64, 0, "16 words with 15 free after a frame");
    take_words(1);
    offer_expect(3, 64, 1, "16 words with 16 free after a frame");

    check(event_count[0][CNT_QUEUE_FULL] == refused[0] && refused[0] == 6,
          $sformatf("admission: %0d refusals, %0d counted as queue full", refused[0], event_count[0][CNT_QUEUE_FULL]));
    ready_mode = '{0, 0};
    settle(20000);
    common_checks("admission");
    $display("admission: %0d checks", passed + failed - checks_before);
  endtask

  // Lanes that request in one cycle, refused because the port is down, so
  // the write side stays free and the arbiter may grant in every cycle.
  // Each cycle must grant the first lane after the last one granted that
  // still has frames and was not granted in the last three cycles.
  task automatic test_grant_skip(int lanes[$], int frames);
    int     remaining[NUM_TAPS];
    int     last_lane;
    int     entry;
    int     wrong;
    longint first;
    string  name;
    int     checks_before;
    int     pointer;
    int     want_first;
    checks_before = passed + failed;
    name = "grant skip, lanes";
    foreach (lanes[i]) name = $sformatf("%s %0d", name, lanes[i]);
    start_test();
    pointer = lane_granted_last[0];
    link_up = 2'b10;
    foreach (remaining[lane]) remaining[lane] = 0;
    foreach (lanes[i]) begin
      remaining[lanes[i]] = frames;
      for (int frame = 0; frame < frames; frame++) add_frame(lanes[i], 64, 2'b01);
    end
    settle(5000);
    link_up = 2'b11;

    wrong = 0;
    check(grant_time[0].size() == lanes.size() * frames,
          $sformatf("%s: %0d grants for %0d frames", name, grant_time[0].size(), lanes.size() * frames));
    if (grant_time[0].size() != 0) begin
      // the first grant goes to the first lane after the one granted last
      want_first = -1;
      for (int step = 1; step <= NUM_TAPS && want_first < 0; step++)
        if (remaining[(pointer + step) % NUM_TAPS] > 0) want_first = (pointer + step) % NUM_TAPS;
      check(grant_log[0][0] == want_first, $sformatf("%s: first grant to lane %0d after lane %0d, expected %0d",
                                                     name, grant_log[0][0], pointer, want_first));
      first     = grant_time[0][0];
      last_lane = grant_log[0][0];
      remaining[last_lane]--;
      entry = 1;
      for (longint now = first + 1; entry < grant_time[0].size(); now++) begin
        int want;
        want = -1;
        for (int step = 1; step <= NUM_TAPS && want < 0; step++) begin
          int  lane;
          bit  recent;
          lane   = (last_lane + step) % NUM_TAPS;
          recent = 1'b0;
          for (int back = entry - 1; back >= 0 && grant_time[0][back] >= now - 3; back--)
            if (grant_log[0][back] == lane) recent = 1'b1;
          if (remaining[lane] > 0 && !recent) want = lane;
        end
        if (grant_time[0][entry] == now) begin
          if (grant_log[0][entry] != want) begin
            wrong++;
            if (wrong < 4) $display("  %s: cycle %0d granted lane %0d, expected %0d", name, now - first,
                                    grant_log[0][entry], want);
          end
          last_lane = grant_log[0][entry];
          remaining[last_lane]--;
          entry++;
        end else if (want >= 0) begin
          wrong++;
          if (wrong < 4) $display("  %s: cycle %0d granted none, lane %0d was due", name, now - first, want);
        end
        if (now - first > 10000) break;
      end
    end
    check(wrong == 0, $sformatf("%s: round robin with the three-cycle skip, %0d cycles differ", name, wrong));
    check(refused[0] == lanes.size() * frames && event_count[0][CNT_PORT_DOWN] == refused[0],
          $sformatf("%s: %0d refused, %0d counted as port down", name, refused[0], event_count[0][CNT_PORT_DOWN]));
    common_checks(name);
    $display("%s: %0d grants over %0d cycles, %0d checks", name, grant_time[0].size(),
             grant_time[0].size() == 0 ? 0 : grant_time[0][$] - grant_time[0][0] + 1, passed + failed - checks_before);
  endtask

  // port 0 takes its grants (mode 0), refuses them as down (1) or as full (2)
  task automatic refuse_setup(int mode, output int bytes);
    bytes = 64;
    if (mode == 1) link_up = 2'b10;
    if (mode == 2) begin
      // ten frames of 380 words leave 300 free, so each 1,518-byte frame is refused
      ready_mode = '{2, 0};
      for (int i = 0; i < 11; i++) add_frame(0, 1518, 2'b01);
      settle(20000);
      bytes = 1518;
    end
  endtask

  task automatic refuse_restore();
    link_up    = 2'b11;
    ready_mode = '{0, 0};
    settle(40000);
  endtask

  function automatic string mode_name(int mode);
    return mode == 0 ? "accepted" : mode == 1 ? "port down" : "queue full";
  endfunction

  // accepted frames, or refusals counted by the mode's cause
  function automatic int decisions(int mode);
    if (mode == 0) return accepted[0].size();
    if (mode == 1) return event_count[0][CNT_PORT_DOWN];
    return event_count[0][CNT_QUEUE_FULL];
  endfunction

  task automatic wait_grants(int count, int limit_cycles);
    for (int cycles = 0; cycles < limit_cycles && grant_log[0].size() < count; cycles++) @(posedge clk);
    #2;
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(posedge clk);
    #2;
  endtask

  function automatic string lane_list(int from);
    string text;
    text = "";
    for (int i = from; i < grant_log[0].size(); i++) text = $sformatf("%s %0d", text, grant_log[0][i]);
    return text;
  endfunction

  // A lane that waits with its request low at the pointer holds the port:
  // lanes 1 and 6 request meanwhile and get nothing, nothing is counted, and
  // once lane 3's request shows it is decided first, then 6 and 1. Its wait
  // dropping releases the hold to 6 and 1.
  task automatic test_hold(int mode);
    string  name;
    int     bytes;
    int     base;
    int     counted;
    longint changed;
    name = {"hold, ", mode_name(mode)};
    start_test();
    refuse_setup(mode, bytes);
    shaped[1] = 1'b1;
    shaped[3] = 1'b1;
    shaped[6] = 1'b1;

    // pointer just past lane 1
    base = grant_log[0].size();
    add_frame(1, bytes, 2'b01);
    wait_grants(base + 1, 2000);
    check(grant_log[0].size() == base + 1 && grant_log[0][base] == 1, {name, ": lane 1 granted alone"});
    idle_cycles(40);

    // lane 3 waits with its request low
    show_enable[3][0] = 1'b0;
    base   = grant_log[0].size();
    counted = decisions(mode);
    add_frame(3, bytes, 2'b01);
    add_frame(1, bytes, 2'b01);
    add_frame(6, bytes, 2'b01);
    idle_cycles(60);
    check(req_wait[3][0] && !req[3][0] && req[1][0] && req[6][0], {name, ": lane 3 waits unseen, lanes 1 and 6 request"});
    check(grant_log[0].size() == base, $sformatf("%s: no grant while lane 3 holds the port, granted%s", name, lane_list(base)));
    check(decisions(mode) == counted && event_count[0][CNT_PORT_DOWN] + event_count[0][CNT_QUEUE_FULL] == refused[0],
          {name, ": nothing taken or counted while held"});

    show_enable[3][0] = 1'b1;
    changed = cycle;
    wait_grants(base + 3, 4000);
    check(grant_log[0].size() == base + 3 && grant_log[0][base] == 3 && grant_log[0][base+1] == 6
          && grant_log[0][base+2] == 1, $sformatf("%s: granted%s once lane 3 shows, expected 3 6 1", name, lane_list(base)));
    check(grant_log[0].size() > base && grant_time[0][base] > changed && grant_time[0][base] - changed <= 4,
          $sformatf("%s: lane 3 granted %0d cycles after its request rose", name,
                    grant_log[0].size() > base ? grant_time[0][base] - changed : -1));
    check(decisions(mode) == counted + 3, $sformatf("%s: %0d of 3 decisions counted", name, decisions(mode) - counted));
    idle_cycles(60);

    // lane 3 waits unseen again, then its wait drops
    show_enable[3][0] = 1'b0;
    base = grant_log[0].size();
    add_frame(3, bytes, 2'b01);
    add_frame(1, bytes, 2'b01);
    add_frame(6, bytes, 2'b01);
    idle_cycles(60);
    check(grant_log[0].size() == base, $sformatf("%s: no grant while held again, granted%s", name, lane_list(base)));
    wait_enable[3][0] = 1'b0;
    changed = cycle;
    wait_grants(base + 2, 4000);
    idle_cycles(60);
    check(grant_log[0].size() == base + 2 && grant_log[0][base] == 6 && grant_log[0][base+1] == 1,
          $sformatf("%s: granted%s once lane 3's wait drops, expected 6 1", name, lane_list(base)));
    check(grant_log[0].size() > base && grant_time[0][base] > changed && grant_time[0][base] - changed <= 4,
          $sformatf("%s: lane 6 granted %0d cycles after the wait dropped", name,
                    grant_log[0].size() > base ? grant_time[0][base] - changed : -1));

    wait_enable[3][0] = 1'b1;
    show_enable[3][0] = 1'b1;
    wait_grants(base + 3, 4000);
    check(grant_log[0].size() == base + 3 && grant_log[0][base+2] == 3, {name, ": lane 3 granted once it waits and shows"});
    refuse_restore();
    common_checks(name);
  endtask

  // All eight lanes wait for port 0 and ask again a few cycles after each
  // grant. One lane's request shows only in every other run of SHARE_CYCLES
  // cycles. No wait may see more than NUM_TAPS - 1 grants to other lanes,
  // whether the grants are accepted or refused.
  task automatic test_turns_bound(int mode, int toggling, int frames);
    string name;
    int    bytes;
    int    base;
    int    most_others;
    int    counted;
    name = $sformatf("bound, %s, lane %0d in turns", mode_name(mode), toggling);
    start_test();
    refuse_setup(mode, bytes);
    base   = grant_log[0].size();
    counted = decisions(mode);
    for (int lane = 0; lane < NUM_TAPS; lane++) begin
      shaped[lane]      = 1'b1;
      turn_offset[lane] = 5 * lane;
      for (int i = 0; i < frames; i++) add_frame(lane, bytes, 2'b01);
    end
    turns[toggling][0] = 1'b1;
    wait_grants(base + NUM_TAPS * frames, 400000);
    check(grant_log[0].size() == base + NUM_TAPS * frames,
          $sformatf("%s: %0d of %0d frames granted", name, grant_log[0].size() - base, NUM_TAPS * frames));
    most_others = 0;
    for (int lane = 0; lane < NUM_TAPS; lane++) begin
      if (lane != toggling && passes_max[lane][0] > most_others) most_others = passes_max[lane][0];
      check(passes_max[lane][0] <= NUM_TAPS - 1,
            $sformatf("%s: lane %0d passed over %0d times in one wait", name, lane, passes_max[lane][0]));
    end
    check(waits_done[toggling][0] == frames && waits_hidden[toggling][0] >= frames / 4,
          $sformatf("%s: %0d waits, %0d with the request hidden", name, waits_done[toggling][0],
                    waits_hidden[toggling][0]));
    check(decisions(mode) - counted == NUM_TAPS * frames,
          $sformatf("%s: %0d decisions counted", name, decisions(mode) - counted));
    $display("%s: most grants to other lanes in one wait %0d (lane %0d), %0d (others), %0d of %0d waits hidden",
             name, passes_max[toggling][0], toggling, most_others, waits_hidden[toggling][0], waits_done[toggling][0]);
    refuse_restore();
    common_checks(name);
  endtask

  // port down refuses and counts, and wins over queue full
  task automatic test_port_down();
    start_test();
    link_up = 2'b01;
    for (int i = 0; i < 4; i++) add_frame(i, 100, 2'b11);
    settle(5000);
    check(accepted[1].size() == 0 && refused[1] == 4 && event_count[1][CNT_PORT_DOWN] == 4,
          $sformatf("port down: %0d refused, %0d counted", refused[1], event_count[1][CNT_PORT_DOWN]));
    check(delivered[0].size() == 4, "port down: the other port sends all four");
    common_checks("port down");

    start_test();
    link_up    = 2'b11;
    ready_mode = '{2, 0};
    for (int i = 0; i < 12; i++) add_frame(i % NUM_TAPS, 1518, 2'b01);
    settle(20000);
    link_up = 2'b10;
    add_frame(0, 1518, 2'b01);
    settle(5000);
    check(event_count[0][CNT_PORT_DOWN] == 1 && event_count[0][CNT_QUEUE_FULL] == 12 - 4096 / frame_words(1518),
          $sformatf("port down over queue full: %0d down, %0d full",
                    event_count[0][CNT_PORT_DOWN], event_count[0][CNT_QUEUE_FULL]));
    // frames queued before the link went down are still sent
    ready_mode = '{0, 0};
    settle(20000);
    check(delivered[0].size() == 4096 / frame_words(1518), "port down: queued frames still sent");
    link_up = 2'b11;
  endtask

  // transmit reset in mid-frame: the rest of that frame is dropped and counted,
  // later frames wait for the end of the reset
  task automatic test_tx_hold();
    int want[$];
    start_test();
    ready_mode = '{1, 1};
    add_frame(1, 1518, 2'b01);
    add_frame(2, 200, 2'b01);
    add_frame(4, 300, 2'b01);
    add_frame(6, 400, 2'b10);
    repeat (300) @(posedge clk);
    #1;
    tx_hold[0] = 1'b1;
    repeat (2000) @(posedge clk);
    #1;
    tx_hold[0] = 1'b0;
    settle(10000);
    if (accepted[0].size() > 1) want = accepted[0][1:$];
    check(cut_frames[0].size() == 1 && accepted[0].size() != 0 && cut_frames[0][0] == accepted[0][0]
          && word_errors == 0,
          "tx hold: the cut frame stops without its end, and the next one starts with a start word");
    check(event_count[0][CNT_TX_CUT] == 1 && event_doubles == 0,
          $sformatf("tx hold: %0d frames counted as cut, in one pulse", event_count[0][CNT_TX_CUT]));
    check(same_ids(delivered[0], want, "tx hold"), "tx hold: frames after the cut one are all sent");
    check(event_count[0][CNT_TX_FRAMES] == want.size(), "tx hold: the cut frame is not counted as sent");
    check(!valid_in_hold, "tx hold: tx_valid low while held");
    check(delivered[1].size() == 1 && event_count[1][CNT_TX_CUT] == 0, "tx hold: the other port is untouched");
    ready_mode = '{0, 0};
  endtask

  // transmit reset with whole frames still in the transmit fifo: the port's
  // reports of sent and cut frames reach the counters one for one
  task automatic test_tx_hold_queued();
    start_test();
    ready_mode = '{0, 0};
    send_delay = 3000;
    for (int i = 0; i < 6; i++) add_frame(i, 200 + 40 * i, 2'b01);
    repeat (1000) @(posedge clk);
    #1;
    tx_hold[0] = 1'b1;
    repeat (100) @(posedge clk);
    #1;
    tx_hold[0] = 1'b0;
    send_delay = 40;
    add_frame(7, 300, 2'b01);
    settle(10000);
    check(model_cut[0] == 6 && event_count[0][CNT_TX_CUT] == model_cut[0],
          $sformatf("queued: %0d frames lost in the transmit fifo, %0d counted cut",
                    model_cut[0], event_count[0][CNT_TX_CUT]));
    check(model_sent[0] == 1 && event_count[0][CNT_TX_FRAMES] == model_sent[0],
          $sformatf("queued: %0d frames left whole, %0d counted sent", model_sent[0], event_count[0][CNT_TX_FRAMES]));
    check(delivered[0].size() == 7 && cut_frames[0].size() == 0, "queued: every frame handed over whole");
  endtask

  // core reset in mid-burst, and a request in the first cycle after it
  task automatic test_reset();
    start_test();
    ready_mode = '{1, 1};
    for (int i = 0; i < 8; i++) add_frame(i, 1000, 2'b11);
    repeat (200) @(posedge clk);
    #1;
    rst = 1'b1;
    clear_lanes();
    reset_records();
    repeat (5) @(posedge clk);
    #1;
    rst = 1'b0;
    add_frame(7, 80, 2'b11);
    add_frame(0, 90, 2'b01);
    settle(5000);
    common_checks("reset");
    check(first_req_cycle[0] >= 0 && delivered[0].size() == 2 && delivered[1].size() == 1,
          "reset: only frames after the reset are sent");
  endtask

  initial begin
    #(64'd50_000_000_000);
    $display("FAIL timeout");
    failed++;
    $display("egress: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    ready_mode = '{0, 0};
    repeat (10) @(posedge clk);
    #1;
    rst = 1'b0;

    test_single(1);
    test_single(2);
    test_single(1);
    test_mirror();
    test_busy_other_port();
    test_round_robin();
    test_mixed();
    test_queue_full();
    test_admission_edge();
    test_grant_skip('{5}, 6);
    test_grant_skip('{1, 2}, 5);
    test_grant_skip('{0, 3, 6}, 4);
    test_grant_skip('{7, 0, 2, 4}, 4);
    test_grant_skip('{0, 1, 2, 3, 4, 5, 6, 7}, 3);
    for (int mode = 0; mode < 3; mode++) test_hold(mode);
    test_turns_bound(1, 5, 30);
    test_turns_bound(1, 0, 30);
    test_turns_bound(2, 3, 30);
    test_turns_bound(0, 6, 12);
    test_port_down();
    test_tx_hold();
    test_tx_hold_queued();
    test_reset();

    $display("egress: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
