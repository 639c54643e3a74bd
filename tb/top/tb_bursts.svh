  // any input at a tap's pins

  // Taps 1 and 6 take the input under test and send to port 1. The other six
  // carry back-to-back 64-byte copy pairs to port 0, which refuses what it
  // cannot send.
  localparam int BURST_TAPS [2] = '{1, 6};
  localparam int LOAD_PAIRS [3][2] = '{'{0, 2}, '{3, 4}, '{5, 7}};

  // the specification's largest fill of a crossing FIFO for any input at the
  // pins: words written and not yet read, and words that the write side
  // counts as used through the synchronized read pointer
  localparam int BURST_FIFO_BOUND = 5;
  localparam int BURST_USED_BOUND = 9;

  real    burst_duration_us = 30.0;
  int     burst_seed        = 1;
  real    burst_start;
  real    burst_stop;
  int     burst_items [8];
  longint burst_cycles [8];
  longint burst_words [8];
  int     burst_final [8];
  int     streams_left = 0;

  function automatic bit under_test(int tap);
    return tap == BURST_TAPS[0] || tap == BURST_TAPS[1];
  endfunction

  function automatic int burst_of(logic [7:0] bytes [$], int error_at = -1);
    int id;
    id = tb_burst_new();
    foreach (bytes[i]) tb_burst_add(id, int'(bytes[i]), int'(i == error_at));
    return id;
  endfunction

  // queues a burst and keeps the figures of the stream
  task automatic put_burst(int tap, int burst, int gap = 1, int gap_error_at = -1,
                           int gap_error_count = 1, int gap_code = 'h0E);
    burst_items[tap]++;
    burst_cycles[tap] += longint'(tb_burst_size(burst)) + longint'(gap);
    burst_words[tap]  += longint'(tb_burst_words(burst));
    send_burst(tap, burst, gap, gap_error_at, gap_error_count, gap_code);
  endtask

  // a good frame of length bytes behind preamble bytes of 0x55 and the sfd
  task automatic put_frame(int tap, int frame, int preamble, int gap, int error_at = -1,
                           int gap_error_at = -1, int gap_error_count = 1,
                           int gap_code = 'h0E);
    put_burst(tap, tb_burst_from_frame(frame, preamble, error_at), gap, gap_error_at,
              gap_error_count, gap_code);
  endtask

  int random_state [8];

  function automatic int random_below(int tap, int range);
    random_state[tap] = random_state[tap] * 1103515245 + 12345;
    return int'((random_state[tap] >>> 8) & 32'h7F_FFFF) % range;
  endfunction

  // The write side's count is sampled on the receive clocks of the two taps
  // under test only, because a process on every receive edge of eight taps
  // slows the bench.
  bit burst_used_watch = 1'b0;
  int used_max [8];

`ifndef PINS_ONLY
  function automatic int fifo_used(int lane);
    logic [4:0] gray;
    logic [4:0] read;
    logic [4:0] written;
    case (lane)
      0: begin gray = dut.taps[0].rx.fifo.rd_gray_sync; written = dut.taps[0].rx.fifo.wr_bin_plus; end
      1: begin gray = dut.taps[1].rx.fifo.rd_gray_sync; written = dut.taps[1].rx.fifo.wr_bin_plus; end
      2: begin gray = dut.taps[2].rx.fifo.rd_gray_sync; written = dut.taps[2].rx.fifo.wr_bin_plus; end
      3: begin gray = dut.taps[3].rx.fifo.rd_gray_sync; written = dut.taps[3].rx.fifo.wr_bin_plus; end
      4: begin gray = dut.taps[4].rx.fifo.rd_gray_sync; written = dut.taps[4].rx.fifo.wr_bin_plus; end
      5: begin gray = dut.taps[5].rx.fifo.rd_gray_sync; written = dut.taps[5].rx.fifo.wr_bin_plus; end
      6: begin gray = dut.taps[6].rx.fifo.rd_gray_sync; written = dut.taps[6].rx.fifo.wr_bin_plus; end
      default: begin gray = dut.taps[7].rx.fifo.rd_gray_sync; written = dut.taps[7].rx.fifo.wr_bin_plus; end
    endcase
    read[4] = gray[4];
    for (int i = 3; i >= 0; i--) read[i] = read[i + 1] ^ gray[i];
    return int'(5'(written - 5'd1 - read));
  endfunction
`endif

  task automatic used_watchers();
`ifndef PINS_ONLY
    fork
      forever begin
        @(negedge tap_rxc[BURST_TAPS[0]]);
        if (burst_used_watch && !dut.rst_core)
          used_max[BURST_TAPS[0]] = max_int(used_max[BURST_TAPS[0]], fifo_used(BURST_TAPS[0]));
      end
      forever begin
        @(negedge tap_rxc[BURST_TAPS[1]]);
        if (burst_used_watch && !dut.rst_core)
          used_max[BURST_TAPS[1]] = max_int(used_max[BURST_TAPS[1]], fifo_used(BURST_TAPS[1]));
      end
    join_none
`endif
  endtask

  task automatic burst_bring_up();
    if ($value$plusargs("duration_us=%f", burst_duration_us)) ;
    if ($value$plusargs("seed=%d", burst_seed)) ;
    tb_port_lossy(0, 1);
    bring_up();
    for (int lane = 0; lane < 8; lane++)
      reg_write(REG_LANE_BASE + 16'(16 * lane + LANE_REG_EGRESS), under_test(lane) ? 32'd2 : 32'd1);
    for (int tap = 0; tap < 8; tap++) begin
      burst_items[tap]  = 0;
      burst_cycles[tap] = 0;
      burst_words[tap]  = 0;
      burst_final[tap]  = -1;
    end
    for (int tap = 0; tap < 8; tap++) used_max[tap] = 0;
    streams_left = 2;
    depth_watchers();
    used_watchers();
    depth_clear();
    depth_watch      = 1'b1;
    burst_used_watch = 1'b1;
    burst_start      = $realtime;
    note($sformatf("taps %0d and %0d under test for %.1f us, seed %0d, the other six at full 64-byte load",
                   BURST_TAPS[0], BURST_TAPS[1], burst_duration_us, burst_seed));
  endtask

  // copy pairs at the 12-byte gap and the full preamble, for the test's length
  // and as long as a tap under test is still queueing input
  task automatic burst_load();
    int count;
    count = int'($ceil(burst_duration_us * 1000.0 / 672.0));
    for (int pair = 0; pair < 3; pair++) begin
      workers++;
      fork
        automatic int first  = LOAD_PAIRS[pair][0];
        automatic int second = LOAD_PAIRS[pair][1];
        begin
          for (int i = 0; i < count || streams_left != 0; i++) begin
            int frame;
            int copy;
            unique_next++;
            frame = tb_frame_build(i % 3, (i / 3) % 3, 64, unique_next * 7919, 0, -1);
            copy  = tb_frame_build(i % 3, (i / 3) % 3, 64, unique_next * 7919,
                                   VAR_MAC | VAR_TTL | VAR_CHECKSUM, -1);
            send_frame(first, frame);
            send_frame(second, copy);
          end
          workers--;
        end
      join_none
    end
  endtask

  function automatic bit burst_running();
    return $realtime - burst_start < burst_duration_us * US;
  endfunction

  // a lone 0x55 one idle byte ahead of a new frame with the sfd alone: the
  // frame must reach port 1
  task automatic burst_close(int tap);
    put_burst(tap, burst_of('{8'h55}), 1);
    put_frame(tap, make_frame(IPV4, 0, 64), 0, 12);
    streams_left--;
  endtask

  task automatic burst_finish();
    while (workers != 0) #(100 * NS);
    wait_taps_empty();
    burst_stop       = $realtime;
    depth_watch      = 1'b0;
    burst_used_watch = 1'b0;
    foreach (BURST_TAPS[i]) burst_final[BURST_TAPS[i]] = tap_sends[BURST_TAPS[i]][$];
    finish_checks();
    burst_report();
  endtask

  // fills, rates, overruns and the first frame after the bad input
  function automatic void burst_report();
    for (int lane = 0; lane < 8; lane++) begin
      int bound;
      int used_bound;
      bound      = inject == "depth" ? 1 : BURST_FIFO_BOUND;
      used_bound = inject == "depth" ? 1 : BURST_USED_BOUND;
      if (burst_cycles[lane] != 0)
        $display("bursts: tap %0d %0d bursts in %0d receive cycles, %0d FIFO words by the model, %.3f words a cycle",
                 lane, burst_items[lane], burst_cycles[lane], burst_words[lane],
                 real'(burst_words[lane]) / real'(burst_cycles[lane]));
      if (under_test(lane))
        $display("depth: lane %0d crossing FIFO %0d of 16 words (bound %0d), %0d counted by the write side (bound %0d), signatures waiting %0d, probes outstanding %0d, FIFO_OVERRUN %0d",
                 lane, fifo_depth_max[lane], bound, used_max[lane], used_bound, pending_max[lane],
                 outstanding_max[lane], tb_counter_value(16 * lane + CNT_FIFO_OVERRUN));
      else
        $display("depth: lane %0d crossing FIFO %0d of 16 words (bound %0d), signatures waiting %0d, probes outstanding %0d, FIFO_OVERRUN %0d",
                 lane, fifo_depth_max[lane], bound, pending_max[lane], outstanding_max[lane],
                 tb_counter_value(16 * lane + CNT_FIFO_OVERRUN));
      if (fifo_depth_max[lane] > bound)
        fail($sformatf("lane %0d: crossing FIFO held %0d words, bound %0d", lane,
                       fifo_depth_max[lane], bound));
      if (used_max[lane] > used_bound)
        fail($sformatf("lane %0d: the crossing FIFO's write side counted %0d words, bound %0d",
                       lane, used_max[lane], used_bound));
      if (pending_max[lane] > PENDING_BOUND || outstanding_max[lane] > OUTSTANDING_BOUND)
        fail($sformatf("lane %0d: %0d signatures waiting and %0d probes outstanding, bounds %0d and %0d",
                       lane, pending_max[lane], outstanding_max[lane], PENDING_BOUND,
                       OUTSTANDING_BOUND));
      if (tb_counter_value(16 * lane + CNT_FIFO_OVERRUN) != 0)
        fail($sformatf("lane %0d: crossing FIFO overran, CNT_FIFO_OVERRUN %0d", lane,
                       tb_counter_value(16 * lane + CNT_FIFO_OVERRUN)));
      if (!under_test(lane)) begin
        $display("load: tap %0d %0d frames in, %0d probed", lane, tb_tap_stat(lane, 0),
                 tb_tap_stat(lane, 1));
        if (tb_tap_stat(lane, 0) != tb_tap_stat(lane, 1))
          fail($sformatf("tap %0d: %0d of %0d frames lost before the duplicate check", lane,
                         tb_tap_stat(lane, 0) - tb_tap_stat(lane, 1), tb_tap_stat(lane, 0)));
      end
      if (burst_final[lane] >= 0) begin
        real start;
        start = out_start(1, burst_final[lane]);
        if (start < 0.0)
          fail($sformatf("tap %0d: the frame after the last bad input never left port 1", lane));
        else
          $display("bursts: tap %0d first good frame after the bad input left port 1 %.1f ns after its last byte",
                   lane, (start - real'(tb_send_end(burst_final[lane]))) / NS);
      end
    end
    $display("rate: %0d frames in over %.1f us, %0d probed, duplicates %0d, out %0d on port 0 and %0d on port 1, QUEUE_FULL %0d and %0d",
             tb_stat(4), (burst_stop - burst_start) / US, tb_stat(0), tb_stat(1), tb_stat(2),
             tb_stat(3), tb_counter_value(PORT_COUNTER_BASE + CNT_QUEUE_FULL),
             tb_counter_value(PORT_COUNTER_BASE + 16 + CNT_QUEUE_FULL));
  endfunction

  // bursts of one to four bytes, one idle byte apart: single bytes for the
  // first third, two-byte bursts for the second, then every pattern in turn
  task automatic burst_single_stream(int tap);
    logic [7:0] lone [9] = '{8'hD5, 8'h55, 8'h00, 8'h0E, 8'h0F, 8'hAA, 8'hD4, 8'h5D, 8'hFF};
    int         singles [9];
    int         patterns [$];
    int         index;
    int         pair;
    int         five;
    foreach (lone[i]) singles[i] = burst_of('{lone[i]});
    foreach (singles[i]) patterns.push_back(singles[i]);
    patterns.push_back(burst_of('{8'h55, 8'hD5}));
    patterns.push_back(burst_of('{8'hD5, 8'hD5}));
    patterns.push_back(burst_of('{8'hD5, 8'h3C}));
    patterns.push_back(burst_of('{8'h55, 8'h55}));
    patterns.push_back(burst_of('{8'h3C, 8'hD5}));
    patterns.push_back(burst_of('{8'h0E, 8'h0F}));
    patterns.push_back(burst_of('{8'h55, 8'h55, 8'hD5}));
    patterns.push_back(burst_of('{8'hD5, 8'h01, 8'h02}));
    patterns.push_back(burst_of('{8'h55, 8'hD5, 8'h01}));
    patterns.push_back(burst_of('{8'h01, 8'h02, 8'h03}));
    patterns.push_back(burst_of('{8'h55, 8'h55, 8'h55, 8'hD5}));
    patterns.push_back(burst_of('{8'hD5, 8'h01, 8'h02, 8'h03}));
    patterns.push_back(burst_of('{8'h55, 8'hD5, 8'h01, 8'h02}));
    patterns.push_back(burst_of('{8'h01, 8'h55, 8'hD5, 8'h02}));
    patterns.push_back(burst_of('{8'hD5}, 0));
    patterns.push_back(burst_of('{8'h55, 8'hD5, 8'h01}, 2));
    index = 0;
    while ($realtime - burst_start < burst_duration_us * US / 3.0) begin
      put_burst(tap, singles[index % 9], 1);
      index++;
    end

    // the densest input and the window of the most words: five bytes after
    // the sfd with a bad fcs ahead of two-byte bursts, each one idle byte apart
    pair = burst_of('{8'h3C, 8'hC3});
    five = burst_of('{8'hD5, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05});
    index = 0;
    while ($realtime - burst_start < burst_duration_us * US * 2.0 / 3.0) begin
      put_burst(tap, index % 5 == 0 ? five : pair, 1);
      index++;
    end

    index = 0;
    while (burst_running()) begin
      put_burst(tap, patterns[index % patterns.size()], 1);
      index++;
    end
    burst_close(tap);
  endtask

  task automatic test_burst_single();
    burst_bring_up();
    burst_load();
    foreach (BURST_TAPS[i]) begin
      workers++;
      fork
        automatic int tap = BURST_TAPS[i];
        begin
          burst_single_stream(tap);
          workers--;
        end
      join_none
    end
    burst_finish();
  endtask

  // 64-byte frames at every gap from 1 to 12 bytes, with the full preamble and
  // with the sfd alone, and a lone sfd at the same gap. The two taps carry
  // copies, so port 1 is offered one tap's frames.
  task automatic test_burst_gaps();
    burst_bring_up();
    burst_load();
    workers++;
    fork
      begin
        int lone;
        lone = burst_of('{8'hD5});
        while (burst_running()) begin
          foreach (BURST_TAPS[i]) put_burst(BURST_TAPS[i], lone, 12);
          for (int preamble = 7; preamble >= 0; preamble -= 7) begin
            for (int gap = 1; gap <= 12; gap++) begin
              for (int copy = 0; copy < 2; copy++) begin
                int frame;
                int other;
                unique_next++;
                frame = tb_frame_build(copy, gap % 3, 64, unique_next * 7919, 0, -1);
                other = tb_frame_build(copy, gap % 3, 64, unique_next * 7919,
                                       VAR_MAC | VAR_TTL | VAR_CHECKSUM, -1);
                put_frame(BURST_TAPS[0], frame, preamble, gap);
                put_frame(BURST_TAPS[1], other, preamble, gap);
              end
              foreach (BURST_TAPS[i]) put_burst(BURST_TAPS[i], lone, gap);
            end
          end
        end
        foreach (BURST_TAPS[i]) burst_close(BURST_TAPS[i]);
        workers--;
      end
    join_none
    burst_finish();
  endtask

  // RX_ER with RX_DV low in gap bytes, as false carrier (0x0E) and carrier
  // extension (0x0F), then RX_ER on single bytes of frames and bursts, each bad
  // frame one idle byte ahead of a good one
  task automatic test_burst_errors();
    int gaps [6] = '{1, 2, 3, 5, 8, 12};
    // positions in the burst with seven 0x55 (first and last 0x55, the sfd, the
    // first, second, a middle and the last byte), and as -1 - position with the
    // sfd alone
    int spots [11] = '{0, 6, 7, 8, 9, 40, 71, -1, -2, -34, -65};
    burst_bring_up();
    burst_load();
    workers++;
    fork
      begin
        while (burst_running()) begin
          foreach (gaps[g]) begin
            for (int form = 0; form < 5; form++) begin
              int frame;
              int other;
              int at;
              int count;
              int code;
              unique_next++;
              frame = tb_frame_build(IPV4, form % 3, 64, unique_next * 7919, 0, -1);
              other = tb_frame_build(IPV4, form % 3, 64, unique_next * 7919,
                                     VAR_MAC | VAR_TTL | VAR_CHECKSUM, -1);
              // first byte, last byte, every byte, extension from the frame's end, and a
              // long false carrier
              at    = form == 1 ? gaps[g] - 1 : 0;
              count = form == 2 || form == 3 ? gaps[g] : form == 4 ? 40 : 1;
              code  = form == 3 ? 'h0F : 'h0E;
              put_frame(BURST_TAPS[0], frame, g % 2 == 0 ? 7 : 0, form == 4 ? 40 : gaps[g], -1, at,
                        count, code);
              put_frame(BURST_TAPS[1], other, g % 2 == 0 ? 7 : 0, form == 4 ? 40 : gaps[g], -1, at,
                        count, code);
            end
          end
          foreach (spots[s]) begin
            foreach (BURST_TAPS[i]) begin
              put_frame(BURST_TAPS[i], make_frame(IPV4, s % 3, 64), spots[s] < 0 ? 0 : 7, 1,
                        spots[s] < 0 ? -spots[s] - 1 : spots[s]);
              put_frame(BURST_TAPS[i], make_frame(IPV4, s % 3, 64), 0, 1);
            end
          end
          foreach (BURST_TAPS[i]) begin
            put_burst(BURST_TAPS[i], burst_of('{8'hD5}, 0), 1, 0, 1, 'h0F);
            put_burst(BURST_TAPS[i], burst_of('{8'h55, 8'hD5, 8'h01}, 1), 1, 0, 1, 'h0E);
            put_frame(BURST_TAPS[i], make_frame(OTHER, 0, 64), 0, 12);
          end
        end
        foreach (BURST_TAPS[i]) burst_close(BURST_TAPS[i]);
        workers--;
      end
    join_none
    burst_finish();
  endtask

  // constrained-random RX_DV, RX_ER and data on each tap under test
  task automatic burst_random_stream(int tap, int seed);
    random_state[tap] = seed;
    while (burst_running()) begin
      logic [7:0] bytes [$];
      int kind;
      int gap;
      int gap_at;
      int gap_count;
      int gap_code;
      int size;
      int burst;
      kind = random_below(tap, 100);
      size = 0;
      bytes.delete();
      if (kind < 30) begin
        case (random_below(tap, 3))
          0: bytes.push_back(8'hD5);
          1: bytes.push_back(8'h55);
          default: bytes.push_back(8'(random_below(tap, 256)));
        endcase
      end else if (kind < 50) begin
        size = 2 + random_below(tap, 3);
        for (int i = 0; i < size; i++) begin
          int pick;
          pick = random_below(tap, 10);
          bytes.push_back(pick < 3 ? 8'h55 : pick < 5 ? 8'hD5 : 8'(random_below(tap, 256)));
        end
      end else if (kind < 60) begin
        size = random_below(tap, 8);
        for (int i = 0; i < size; i++) bytes.push_back(8'h55);
        bytes.push_back(8'hD5);
        size = 1 + random_below(tap, 63);
        for (int i = 0; i < size; i++) bytes.push_back(8'(random_below(tap, 256)));
      end else if (kind < 68) begin
        size = 1 + random_below(tap, 10);
        for (int i = 0; i < size; i++) bytes.push_back(8'h55);
      end
      if (bytes.size() != 0) begin
        burst = burst_of(bytes, random_below(tap, 20) == 0 ? random_below(tap, bytes.size()) : -1);
      end else begin
        int frame;
        frame = make_frame(random_below(tap, 3), random_below(tap, 3),
                           kind < 90 ? 64 + random_below(tap, 64) : 5 + random_below(tap, 59));
        if (kind >= 85 && kind < 90) frame = tb_frame_bad_fcs(frame);
        size  = random_below(tap, 8);
        burst = tb_burst_from_frame(frame, size,
                                    kind >= 80 && kind < 85 ? random_below(tap, size + 65) : -1);
      end

      gap = random_below(tap, 100);
      gap = gap < 45 ? 1 : gap < 70 ? 2 + random_below(tap, 3)
          : gap < 90 ? 5 + random_below(tap, 8) : 13 + random_below(tap, 28);
      gap_at    = -1;
      gap_count = 1;
      gap_code  = 'h0E;
      if (random_below(tap, 100) < 15) begin
        if (random_below(tap, 2) == 0) begin
          gap_at    = random_below(tap, gap);
          gap_count = 1 + random_below(tap, gap - gap_at);
        end else begin
          gap_at    = 0;
          gap_count = 1 + random_below(tap, gap);
          gap_code  = 'h0F;
        end
      end
      put_burst(tap, burst, gap, gap_at, gap_count, gap_code);
    end
    burst_close(tap);
  endtask

  task automatic test_burst_random();
    burst_bring_up();
    burst_load();
    foreach (BURST_TAPS[i]) begin
      workers++;
      fork
        automatic int tap = BURST_TAPS[i];
        begin
          burst_random_stream(tap, burst_seed * 1000 + tap);
          workers--;
        end
      join_none
    end
    burst_finish();
  endtask

  // egress contest: taps at the receive MAC's limits, one idle byte and the sfd
  // alone, with new 64-byte frames, all to port 0
  bit     contest_watch = 1'b0;
  real    buffer_full_first [8];
  real    buffer_full_last [8];
  real    queue_full_first [2];
  real    queue_full_last [2];
  longint queue_full_events [2];

  task automatic contest_watchers();
`ifndef PINS_ONLY
    fork
      forever begin
        @(negedge dut.clk_core);
        if (contest_watch && !dut.rst_core) begin
          for (int lane = 0; lane < 8; lane++) begin
            if (dut.lane_events[lane][CNT_BUFFER_FULL]) begin
              if (buffer_full_first[lane] < 0.0) buffer_full_first[lane] = $realtime;
              buffer_full_last[lane] = $realtime;
            end
          end
          for (int port = 0; port < 2; port++) begin
            if (dut.port_events[port][CNT_QUEUE_FULL]) begin
              if (queue_full_first[port] < 0.0) queue_full_first[port] = $realtime;
              queue_full_last[port] = $realtime;
              queue_full_events[port]++;
            end
          end
        end
      end
    join_none
`endif
  endtask

  task automatic test_burst_contest();
    int     taps;
    int     count;
    longint full_total;
    taps = 8;
    if ($value$plusargs("contest_taps=%d", taps)) ;
    if ($value$plusargs("duration_us=%f", burst_duration_us)) ;
    tb_port_lossy(0, 1);
    tb_allow_buffer_full(1);
    bring_up();
    for (int lane = 0; lane < 8; lane++)
      reg_write(REG_LANE_BASE + 16'(16 * lane + LANE_REG_EGRESS), 32'd1);
    for (int lane = 0; lane < 8; lane++) begin
      buffer_full_first[lane] = -1.0;
      buffer_full_last[lane]  = -1.0;
    end
    for (int port = 0; port < 2; port++) begin
      queue_full_first[port]  = -1.0;
      queue_full_last[port]   = -1.0;
      queue_full_events[port] = 0;
    end
    depth_watchers();
    contest_watchers();
    depth_clear();
    depth_watch   = 1'b1;
    contest_watch = 1'b1;
    count = int'($ceil(burst_duration_us * 1000.0 / 528.0));
    note($sformatf("%0d taps at one idle byte and the sfd alone, %0d new 64-byte frames each, all to port 0",
                   taps, count));
    burst_start = $realtime;
    for (int tap = 0; tap < taps; tap++) begin
      workers++;
      fork
        automatic int index = tap;
        begin
          for (int i = 0; i < count; i++)
            send_frame(index, make_frame(i % 3, (i / 3) % 3, 64), 0, 1, -1, -1, 0, 0);
          workers--;
        end
      join_none
    end
    while (workers != 0) #(100 * NS);
    wait_taps_empty();
    burst_stop    = $realtime;
    depth_watch   = 1'b0;
    finish_checks();
    contest_watch = 1'b0;

    full_total = 0;
    for (int lane = 0; lane < 8; lane++) begin
      full_total += tb_counter_value(16 * lane + CNT_BUFFER_FULL);
      $display("contest: lane %0d FORWARDED %0d, BUFFER_FULL %0d from %.1f to %.1f us after the start, crossing FIFO %0d words, signatures waiting %0d, probes outstanding %0d",
               lane, tb_counter_value(16 * lane + CNT_FORWARDED),
               tb_counter_value(16 * lane + CNT_BUFFER_FULL),
               buffer_full_first[lane] < 0.0 ? 0.0 : (buffer_full_first[lane] - burst_start) / US,
               buffer_full_last[lane] < 0.0 ? 0.0 : (buffer_full_last[lane] - burst_start) / US,
               fifo_depth_max[lane], pending_max[lane], outstanding_max[lane]);
      if (fifo_depth_max[lane] > BURST_FIFO_BOUND)
        fail($sformatf("lane %0d: crossing FIFO held %0d words, bound %0d", lane,
                       fifo_depth_max[lane], BURST_FIFO_BOUND));
    end
    $display("contest: port 0 TX_FRAMES %0d, QUEUE_FULL %0d from %.1f to %.1f us after the start, BUFFER_FULL over the lanes %0d",
             tb_counter_value(PORT_COUNTER_BASE + CNT_TX_FRAMES),
             tb_counter_value(PORT_COUNTER_BASE + CNT_QUEUE_FULL),
             queue_full_first[0] < 0.0 ? 0.0 : (queue_full_first[0] - burst_start) / US,
             queue_full_last[0] < 0.0 ? 0.0 : (queue_full_last[0] - burst_start) / US, full_total);
    $display("rate: %0d frames in over %.1f us on %0d taps, %.3f Mframes/s a tap, %0d probed",
             tb_stat(4), (burst_stop - burst_start) / US, taps,
             real'(tb_stat(4)) / ((burst_stop - burst_start) / US) / real'(taps), tb_stat(0));
    if (tb_stat(0) != tb_stat(4))
      fail($sformatf("%0d frames lost before the duplicate check", tb_stat(4) - tb_stat(0)));
  endtask
