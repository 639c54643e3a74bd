  // helpers

  int workers   = 0;
  int last_send = 0;

  task automatic lane_config(int lane, int mask, int egress);
    reg_write(REG_LANE_BASE + 16'(16 * lane + LANE_REG_MASK), 32'(mask));
    reg_write(REG_LANE_BASE + 16'(16 * lane + LANE_REG_EGRESS), 32'(egress));
  endtask

  // queues a frame and returns once its last byte has left the tap pins
  task automatic send_wait(int tap, int frame, output int send, input int flags = 0);
    int sent_before;
    sent_before = tap_sends[tap].size();
    send_frame(tap, frame, flags);
    while (tap_sends[tap].size() == sent_before) #(20 * NS);
    send = tap_sends[tap][$];
  endtask

  // every frame queued so far has been answered and sent; a port that may
  // refuse frames counts as done once it has been quiet for 5 us
  task automatic settle(real limit_us = 300.0);
    real start;
    start = $realtime;
    wait_taps_empty();
    while (tb_pending() != 0 || monitor_frame[0] || monitor_frame[1]
           || $realtime - monitor_activity < 5.0 * US) begin
      if ($realtime - start > limit_us * US) begin
        fail("settle: frames still pending");
        break;
      end
      #(200 * NS);
    end
  endtask

  function automatic real out_start(int port, int send);
    if (port == 0) return out_start_0.exists(send) ? out_start_0[send] : -1.0;
    return out_start_1.exists(send) ? out_start_1[send] : -1.0;
  endfunction

  // unmasked fields change too, so each pair is a new packet
  function automatic int mixed_frame(int index, int length);
    return make_frame(index % 3, (index / 3) % 3, length);
  endfunction

  // back-to-back 64-byte frames on all eight taps
  // Taps 2k and 2k+1 carry the same packets, the second copy with another TTL,
  // checksum and MAC, so half the frames are duplicates. Eight taps offer four
  // times what a tool port can carry, so both queues overflow and refuse.
  task automatic load_pairs(int count, int length);
    for (int pair = 0; pair < 4; pair++) begin
      workers++;
      fork
        automatic int first = 2 * pair;
        begin
          for (int i = 0; i < count; i++) begin
            int frame;
            int copy;
            unique_next++;
            frame = tb_frame_build(i % 3, (i / 3) % 3, length, unique_next * 7919, 0, -1);
            copy  = tb_frame_build(i % 3, (i / 3) % 3, length, unique_next * 7919,
                                   VAR_MAC | VAR_TTL | VAR_CHECKSUM, -1);
            send_frame(first, frame);
            send_frame(first + 1, copy);
          end
          workers--;
        end
      join_none
    end
    while (workers != 0) #(100 * NS);
  endtask

  task automatic test_line_rate();
    int count;
    count = 80;
    if ($value$plusargs("frames=%d", count)) ;
    tb_port_lossy(0, 1);
    tb_port_lossy(1, 1);
    bring_up();
    load_pairs(count, 64);
    finish_checks();
    if (tb_stat(0) != longint'(8 * count))
      fail($sformatf("%0d frames probed of %0d sent", tb_stat(0), 8 * count));
    if (tb_stat(1) != longint'(4 * count))
      fail($sformatf("%0d duplicates found of %0d sent", tb_stat(1), 4 * count));
  endtask

  // full-length mode: several milliseconds at full 64-byte load
  task automatic test_full_load();
    real duration_us;
    real start;
    real stop;
    int  count;
    duration_us = 2000.0;
    if ($value$plusargs("duration_us=%f", duration_us)) ;
    count = int'(duration_us * 1.488);
    tb_port_lossy(0, 1);
    tb_port_lossy(1, 1);
    tb_allow_buffer_full(1);
    bring_up();
    if ($test$plusargs("blanks")) full_load_blanks();
    start = $realtime;
    load_pairs(count, 64);
    wait_taps_empty();
    stop = $realtime;
    finish_checks();
    $display("rate: %0d frames in over %.1f us on eight taps, %.3f Mframes/s (%.3f per tap)",
             tb_stat(4), (stop - start) / US, real'(tb_stat(4)) / ((stop - start) / US),
             real'(tb_stat(4)) / ((stop - start) / US) / 8.0);
    $display("rate: %0d probed, lost before the duplicate check %0d, duplicates %0d",
             tb_stat(0), tb_stat(4) - tb_stat(0), tb_stat(1));
    $display("rate: out %0d on port 0 and %0d on port 1, %.3f and %.3f Mframes/s while sending",
             tb_stat(2), tb_stat(3),
             real'(out_count[0] - 1) / ((monitor_first_last[1] - monitor_first_last[0]) / US),
             real'(out_count[1] - 1) / ((monitor_first_last[3] - monitor_first_last[2]) / US));
    if (tb_stat(0) != tb_stat(4)) fail("frames lost before the duplicate check");
    if ($test$plusargs("blanks") && 2 * tb_stat(1) != tb_stat(0))
      fail($sformatf("%0d duplicates found of %0d copies sent", tb_stat(1), tb_stat(0) / 2));
  endtask

  // copies on two taps at once, and probes 1 to 6 cycles apart in one bucket
  task automatic test_copies();
    int frame;
    int other;
    int trials;
    int missing;
    bring_up();
    trials = 48;
    for (int trial = 0; trial < 2 * trials; trial++) begin
      int  first;
      int  second;
      real offset;
      first  = (trial * 3) % 8;
      second = (first + 1 + trial % 7) % 8;
      if (second == first) second = (first + 4) % 8;
      frame = make_frame(trial % 3, trial % 3, 64 + trial % 5);
      if (trial < trials) other = frame;
      else other = tb_frame_bucket_mate(frame, 32'h1F, trial);
      offset = real'(trial % trials) * 2.5 * NS - 20.0 * NS;
      fork
        begin
          if (offset < 0) #(-offset);
          send_frame(first, frame);
        end
        begin
          if (offset > 0) #(offset);
          send_frame(second, other);
        end
      join
      settle();
    end

    finish_checks();
    missing = 0;
    for (int distance = 1; distance <= 6; distance++) begin
      note($sformatf("same bucket %0d cycles apart: %0d copies, %0d different tags",
                     distance, tb_bucket_distance(1, distance), tb_bucket_distance(0, distance)));
      if (tb_bucket_distance(1, distance) == 0 || tb_bucket_distance(0, distance) == 0)
        missing++;
    end
    if (missing != 0) fail($sformatf("%0d probe distances from 1 to 6 cycles not reached", missing));
  endtask

  // every mask with 0, 1 and 2 tags over IPv4, IPv6 and other
  // Each packet is followed on the same tap by a copy whose maskable fields all
  // differ, so the model decides a hit or a miss for every mask.
  task automatic test_masks();
    bring_up();
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < 8; lane++) lane_config(lane, 8 * round + lane, 3);
      for (int lane = 0; lane < 8; lane++) begin
        workers++;
        fork
          automatic int tap = lane;
          automatic int phase = round;
          begin
            for (int l3 = 0; l3 < 3; l3++) begin
              for (int tags = 0; tags < 3; tags++) begin
                int length;
                int serial;
                length = 64 + 29 * ((l3 + tags + phase + tap) % 4) + tags;
                unique_next++;
                serial = unique_next * 7919;
                send_frame(tap, tb_frame_build(l3, tags, length, serial, 0, -1));
                send_frame(tap, tb_frame_build(l3, tags, length, serial,
                                               VAR_MAC | VAR_VLAN | VAR_TTL | VAR_TOS | VAR_CHECKSUM, -1));
                send_frame(tap, tb_frame_build(l3, tags, length, serial, VAR_TTL, -1));
              end
            end

            // short ip packets in minimum frames, copies differing in the padding
            for (int l3 = 1; l3 < 3; l3++) begin
              int serial;
              unique_next++;
              serial = unique_next * 7919;
              send_frame(tap, tb_frame_build(l3, phase % 3, 64, serial, 0, l3 == 1 ? 28 : 0));
              send_frame(tap, tb_frame_build(l3, phase % 3, 64, serial, VAR_PAYLOAD, l3 == 1 ? 28 : 0));
              send_frame(tap, tb_frame_build(l3, phase % 3, 64, serial, VAR_TOS, l3 == 1 ? 28 : 0));
            end

            // ihl under 5 leaves every byte hashed
            send_frame(tap, make_frame(IPV4, tap % 3, 64, VAR_SHORT_IHL, 24));
            workers--;
          end
        join_none
      end
      while (workers != 0) #(100 * NS);
      settle();
    end
    finish_checks();
  endtask

  // bad fcs, runts, receive errors, oversize and bad preambles
  task automatic test_errors();
    bring_up();
    for (int tap = 0; tap < 8; tap++) begin
      workers++;
      fork
        automatic int index = tap;
        begin
          send_frame(index, make_frame(IPV4, 0, 80));
          send_frame(index, tb_frame_bad_fcs(make_frame(IPV4, index % 3, 64 + 9 * index)));
          send_frame(index, make_frame(IPV6, 1, 63));
          send_frame(index, make_frame(OTHER, 0, 5 + index));
          send_frame(index, make_frame(OTHER, 0, 1 + index % 4));
          send_frame(index, make_frame(IPV4, 1, 200), 0, 12, index * 20);
          send_frame(index, make_frame(IPV4, 1, 100), 0, 12, 99);
          send_frame(index, make_frame(IPV6, 2, 1523 + 60 * index));
          send_frame(index, make_frame(IPV6, 2, 1522));
          send_frame(index, make_frame(OTHER, 1, 64));
          send_frame(index, make_frame(IPV4, 0, 90), 0, 12, -1, -1, 0, 7, 1'b1);
          send_frame(index, make_frame(IPV4, 0, 91), 0, 12, -1, -1, 0, 1 + index % 3);
          send_frame(index, make_frame(IPV4, 0, 92), 0, 12, -1, -1, 0, 0);
          send_frame(index, tb_frame_bad_fcs(make_frame(OTHER, 0, 6)));
          workers--;
        end
      join_none
    end
    while (workers != 0) #(100 * NS);
    settle();

    // maximum frame register, both ends of its range
    reg_write(REG_MAX_FRAME, 32'd100);
    for (int tap = 0; tap < 8; tap++) begin
      send_frame(tap, make_frame(IPV4, tap % 3, 100));
      send_frame(tap, make_frame(IPV4, tap % 3, 101));
    end
    settle();
    reg_write(REG_MAX_FRAME, 32'd64);
    for (int tap = 0; tap < 8; tap += 3) begin
      send_frame(tap, make_frame(OTHER, 0, 64));
      send_frame(tap, make_frame(OTHER, 0, 65));
    end
    settle();
    reg_write(REG_MAX_FRAME, 32'd2000);
    for (int tap = 0; tap < 8; tap += 2) begin
      send_frame(tap, make_frame(IPV4, 1, 2000));
      send_frame(tap, make_frame(IPV4, 1, 2001));
    end
    settle();
    reg_write(REG_MAX_FRAME, 32'd63, ST_RANGE);
    reg_write(REG_MAX_FRAME, 32'd2001, ST_RANGE);
    reg_check(REG_MAX_FRAME, 32'd2000);
    finish_checks();
  endtask

  // which cause counts a frame that is bad in two ways
  // The model takes the first of: four bytes or fewer, receive error, FCS
  // error; the specification gives no order.
  task automatic test_error_precedence();
    bring_up();
    for (int tap = 0; tap < 8; tap++) begin
      send_frame(tap, make_frame(OTHER, 0, 4), 0, 12, 1 + tap % 3);
      send_frame(tap, make_frame(OTHER, 0, 4), 0, 12, -1, -1, 0, 7, 1'b1);
      send_frame(tap, tb_frame_empty(), BAD_PREAMBLE, 12, -1, -1, 0, 3 + tap);
      send_frame(tap, tb_frame_bad_fcs(make_frame(IPV4, 0, 30 + tap)));
      send_frame(tap, tb_frame_bad_fcs(make_frame(IPV4, 1, 200)), 0, 12, 50);
      send_frame(tap, tb_frame_bad_fcs(make_frame(IPV6, 0, 1600)));
      send_frame(tap, make_frame(IPV6, 2, 1700), 0, 12, 1650);
      send_frame(tap, make_frame(IPV4, 0, 40), 0, 12, 39);
      send_frame(tap, make_frame(IPV4, 0, 64));
    end
    settle();
    finish_checks();
  endtask

  // a full tool queue: all eight taps into port 0 with long frames
  task automatic test_queue_full();
    int count;
    count = 5;
    if ($value$plusargs("frames=%d", count)) ;
    tb_port_lossy(0, 1);
    bring_up();
    for (int lane = 0; lane < 8; lane++) lane_config(lane, 32'h1F, 1);
    for (int tap = 0; tap < 8; tap++) begin
      workers++;
      fork
        automatic int index = tap;
        begin
          for (int i = 0; i < count; i++) send_frame(index, make_frame(IPV4, 1, 1518 - 64 * (i % 3)));
          workers--;
        end
      join_none
    end
    while (workers != 0) #(100 * NS);
    settle(400);

    // the queue drains and takes frames again
    for (int tap = 0; tap < 8; tap++) send_frame(tap, make_frame(IPV6, 0, 200));
    settle();
    finish_checks();
  endtask

  // the two readers of every lane on different frames
  // Port 1 starts down, so each lane's port 1 reader runs ahead of the one
  // waiting behind the long frames on port 0. Once port 1 is up both readers
  // wait on busy ports for different frames and take turns on the request bus.
  task automatic test_reader_turns();
    tb_port_lossy(0, 1);
    tb_port_lossy(1, 1);
    bring_up();
    tool_link[1] = 1'b0;
    wait_status(32'h0001_0000, 32'h0003_0000);
    fork
      begin
        wait_us(15);
        tool_link[1] = 1'b1;
      end
    join_none
    for (int tap = 0; tap < 8; tap++) begin
      workers++;
      fork
        automatic int index = tap;
        begin
          for (int i = 0; i < 15; i++)
            send_frame(index, make_frame(IPV4, 1, i % 5 == 0 ? 1518 : 64));
          workers--;
        end
      join_none
    end
    while (workers != 0) #(100 * NS);
    settle(400);
    wait_status(32'h0003_0000, 32'h0003_0000, 20);
`ifndef PINS_ONLY
    begin
      string cycles;
      cycles = "";
      for (int lane = 0; lane < 8; lane++) cycles = $sformatf("%s %0d", cycles, lane_contest_cycles[lane]);
      note({"cycles with the readers on different frames, lanes 0 to 7:", cycles});
    end
    for (int lane = 0; lane < 8; lane++)
      if (lane_contest_cycles[lane] < 2000)
        fail($sformatf("lane %0d: readers on different frames for only %0d cycles", lane,
                       lane_contest_cycles[lane]));
`endif
    finish_checks();
  endtask

  // mirrored maximum-length frames on idle ports: both start within 1 us of
  // the last byte in, on the same TXC edge
  task automatic check_mirror_start(int send, string what);
    real start_0;
    real start_1;
    real latency;
    start_0 = out_start(0, send);
    start_1 = out_start(1, send);
    latency = start_0 - real'(tb_send_end(send));
    note($sformatf("%s: port 0 start %.1f ns after the last byte in, port 1 %.1f ns", what,
                   latency / NS, (start_1 - real'(tb_send_end(send))) / NS));
    if (start_0 < 0 || start_1 < 0) fail($sformatf("%s: not sent on both ports", what));
    else begin
      if (latency > 1.0 * US || start_1 - real'(tb_send_end(send)) > 1.0 * US)
        fail($sformatf("%s: added latency over 1 us", what));
      if (start_0 != start_1)
        fail($sformatf("%s: ports started %.1f ns apart", what, (start_1 - start_0) / NS));
    end
  endtask

  task automatic test_latency_mirror();
    int send;
    bring_up();
    for (int tap = 0; tap < 8; tap += 3) begin
      send_wait(tap, make_frame(IPV4, 1, 1522), send);
      settle();
      check_mirror_start(send, $sformatf("tap %0d, 1522 bytes", tap));
      send_wait(tap, make_frame(IPV6, 0, 64), send);
      settle();
      check_mirror_start(send, $sformatf("tap %0d, 64 bytes", tap));
    end
    finish_checks();
  endtask

  // port 0 busy with another lane's 1,522-byte burst: the mirrored frame starts
  // on idle port 1 within 1 us, and a frame for port 1 alone is not held back
  task automatic test_latency_busy();
    int send_long;
    int send_mirror;
    int send_single;
    bring_up();
    lane_config(1, 32'h1F, 1);
    lane_config(4, 32'h1F, 3);
    lane_config(6, 32'h1F, 2);
    for (int trial = 0; trial < 3; trial++) begin
      send_wait(1, make_frame(IPV4, 1, 1522), send_long);
      #(150.0 * NS * trial);
      send_wait(4, make_frame(IPV4, 0, 64 + 40 * trial), send_mirror);
      #(200 * NS);
      send_wait(6, make_frame(IPV6, 0, 64), send_single);
      settle();
      note($sformatf("trial %0d: long frame %.1f ns on port 0, mirrored frame %.1f ns on port 0 and %.1f ns on port 1, single %.1f ns on port 1",
                     trial, (out_start(0, send_long) - real'(tb_send_end(send_long))) / NS,
                     (out_start(0, send_mirror) - real'(tb_send_end(send_mirror))) / NS,
                     (out_start(1, send_mirror) - real'(tb_send_end(send_mirror))) / NS,
                     (out_start(1, send_single) - real'(tb_send_end(send_single))) / NS));
      if (out_start(1, send_mirror) < 0 || out_start(1, send_mirror) - real'(tb_send_end(send_mirror)) > US)
        fail($sformatf("trial %0d: mirrored frame not on idle port 1 within 1 us", trial));
      if (out_start(0, send_mirror) < out_start(0, send_long))
        fail($sformatf("trial %0d: mirrored frame overtook the long frame on port 0", trial));
      if (out_start(1, send_single) < 0
          || out_start(1, send_single) > out_start(0, send_long) + 1542.0 * 8.0 * NS)
        fail($sformatf("trial %0d: frame for port 1 alone held back behind port 0", trial));
    end
    finish_checks();
  endtask

  // a tap clock stopped mid-frame at several word offsets, then restarted
  task automatic stop_clock(int tap, int word_offset, bit resume);
    int frame;
    frame = make_frame(IPV4, word_offset % 3, 300);
    send_frame(tap, make_frame(IPV6, 0, 80));
    if (resume)
      send_frame(tap, frame, CUT, 12, -1, 4 * word_offset, 4 * word_offset);
    else send_frame(tap, frame, 0, 12, -1, 4 * word_offset);
    while (!tap_stopped[tap]) #(20 * NS);
    if (!resume) flush_frame(tap, 4 * word_offset);
    #(2 * US);
    set_tap_clock(tap, MODE_RUN);
    if (resume) begin
      int sent_before;
      sent_before = tap_sends[tap].size();
      while (tap_sends[tap].size() == sent_before) #(20 * NS);
    end
    #(700 * NS);
    send_frame(tap, make_frame(IPV4, 0, 64));
    send_frame(tap, make_frame(OTHER, 2, 70));
  endtask

  task automatic background(int tap, int count);
    for (int i = 0; i < count; i++) send_frame(tap, mixed_frame(i, 64 + (i * 37) % 400), 0, 40);
  endtask

  task automatic test_clock_stop();
    int offsets [6] = '{0, 1, 2, 5, 13, 60};
    bring_up();
    for (int step = 0; step < 6; step++) begin
      fork
        automatic int tap = step % 8;
        automatic int offset = offsets[step];
        stop_clock(tap, offset, step % 2 == 1);
        background((step + 3) % 8, 8);
        background((step + 5) % 8, 8);
      join
      settle();
      stop_clock(7 - step, offsets[5 - step], step % 2 == 0);
      settle();
    end
    reg_check(REG_EVENTS, 32'h0000_00FF, 32'h0000_00FF);
    finish_checks();
  endtask

  // a tap clock returning at 25 MHz and at 2.5 MHz, then at 125 MHz
  task automatic test_clock_rate();
    int          tap;
    logic [31:0] status;
    bring_up();
    tap = 3;
    background(tap, 3);
    settle();
    set_tap_clock(tap, MODE_25);
    fork
      background(2, 10);
      begin
        #(2 * US);
        for (int i = 0; i < 3; i++) send_frame(tap, make_frame(IPV4, 0, 64), UNSEEN);
      end
    join
    reg_read(REG_STATUS, status);
    if (status[8 + tap]) fail("tap clock ok at 25 MHz");
    while (!tap_idle(tap)) #(1 * US);
    set_tap_clock(tap, MODE_2_5);
    send_frame(tap, make_frame(IPV4, 0, 64), UNSEEN);
    #(20 * US);
    reg_read(REG_STATUS, status);
    if (status[8 + tap]) fail("tap clock ok at 2.5 MHz");
    while (!tap_idle(tap)) #(1 * US);
    set_tap_clock(tap, MODE_RUN);

    // the lane receives again within one minimum frame time
    #(672 * NS);
    send_frame(tap, make_frame(IPV4, 1, 64));
    background(tap, 4);
    settle();
    reg_read(REG_STATUS, status);
    if (!status[8 + tap]) fail("tap clock not ok again at 125 MHz");
    reg_check(REG_EVENTS, 32'(1 << tap), 32'h0000_00FF);
    finish_checks();
  endtask

  // a lane disabled mid-frame with RXC running, then enabled: no stale frame
  task automatic test_lane_disable();
    int tap;
    bring_up();
    for (int trial = 0; trial < 3; trial++) begin
      tap = 2 + 2 * trial;
      fork
        background((tap + 1) % 8, 10);
        begin
          send_frame(tap, make_frame(IPV4, 0, 1000));
          #((2.0 + 1.5 * trial) * US);
          tb_lane_disturb(tap, 1, now_ps());
          reg_write(REG_LANE_ENABLE, 32'hFF & ~(32'd1 << tap));
          wait_status(32'(1 << (24 + tap)), 32'(1 << (24 + tap)));
          while (!tap_idle(tap)) #(200 * NS);
          for (int i = 0; i < 3; i++) send_frame(tap, make_frame(IPV6, i % 3, 100), UNSEEN);
          while (!tap_idle(tap)) #(200 * NS);
          reg_write(REG_LANE_ENABLE, 32'hFF);
          wait_status(32'h0, 32'(1 << (24 + tap)));
          tb_lane_disturb(tap, 0, now_ps());
          #(3 * US);
          background(tap, 4);
        end
      join
      settle();
    end
    finish_checks();
  endtask

  // two 500-byte IPv4 frames with total length 20 and different data are both
  // forwarded; two minimum frames that differ only in their padding are not
  task automatic test_short_ip();
    int serial;
    bring_up();
    for (int tap = 0; tap < 8; tap++) begin
      unique_next++;
      serial = unique_next * 7919;
      send_frame(tap, tb_frame_build(IPV4, tap % 3, 500, serial, 0, 20));
      send_frame((tap + 3) % 8, tb_frame_build(IPV4, tap % 3, 500, serial, VAR_PAYLOAD, 20));
      settle();
      unique_next++;
      serial = unique_next * 7919;
      send_frame(tap, tb_frame_build(IPV4, tap % 3, 64, serial, 0, 20));
      send_frame((tap + 5) % 8, tb_frame_build(IPV4, tap % 3, 64, serial, VAR_PAYLOAD, 20));
      settle();
    end
    finish_checks();
    if (tb_stat(1) != 8) fail($sformatf("%0d duplicates, expected 8 padded copies", tb_stat(1)));
  endtask

  // a lane reset during a burst, in mid-traffic, then a register access
  task automatic test_lane_reset();
    int tap;
    bring_up();
    for (int trial = 0; trial < 4; trial++) begin
      tap = (1 + 3 * trial) % 8;
      fork
        background((tap + 2) % 8, 12);
        background((tap + 4) % 8, 12);
        begin
          send_frame(tap, make_frame(IPV4, 1, 400));
          send_wait(tap, make_frame(IPV4, 1, 1518), last_send);
          for (int i = 0; i < 3; i++) send_frame(tap, make_frame(OTHER, 0, 64 + i));
          #(0.3 * US * trial);
          tb_lane_disturb(tap, 1, now_ps());
          reg_write(REG_RESET, 32'(1 << tap));
          reg_check(REG_SCRATCH, 32'h0);
          #(2 * US);
          reg_write(REG_RESET, 32'h0);
          reg_check(REG_ID, ID_VALUE);
          wait_status(32'h0, 32'(1 << (24 + tap)));
          tb_lane_disturb(tap, 0, now_ps());
          #(2 * US);
          background(tap, 5);
        end
      join
      settle();
      if (out_start(0, last_send) >= 0) note($sformatf("lane %0d reset: its 1518-byte frame was sent whole", tap));
      else note($sformatf("lane %0d reset: its 1518-byte frame was dropped", tap));
    end
    if (!burst_seen_in_reset) fail("no lane reset landed during a burst");

    // resets stepped across the time a frame's probe is in the table, so some
    // results come back to a lane that has already flushed
    for (int step = 0; step < 24; step++) begin
      tap = step % 8;
      send_frame(tap, make_frame(IPV4, 0, 64));
      #(150 * NS + step * 12.0 * NS);
      tb_lane_disturb(tap, 1, now_ps());
      reg_write(REG_RESET, 32'(1 << tap));
      reg_write(REG_RESET, 32'h0);
      wait_status(32'h0, 32'(1 << (24 + tap)));
      tb_lane_disturb(tap, 0, now_ps());
      #(1 * US);
      send_frame(tap, make_frame(IPV6, 1, 80));
      settle();
    end
    if (!stale_seen) fail("no result came back to a flushed lane");
    finish_checks();
  endtask

  // a transmit reset during a frame, in mid-traffic
  // In the first two trials the port carries only long frames, so the reset
  // cuts one on the wire; in the last two short frames from other lanes queue
  // behind it as well.
  task automatic test_tx_reset();
    longint aborted_before;
    bring_up();
    for (int trial = 0; trial < 4; trial++) begin
      int port;
      port = trial % 2;
      for (int lane = 0; lane < 8; lane += 2) lane_config(lane, 32'h1F, trial < 2 ? 2 - port : 3);
      for (int lane = 1; lane < 8; lane += 2) lane_config(lane, 32'h1F, 3);
      fork
        background(0, 12);
        background(2, 12);
        background(4, 12);
        begin
          for (int i = 0; i < 4; i++) send_frame(2 * i + 1, make_frame(IPV4, 1, 1200));
          while (!(monitor_frame[port] && monitor_bytes[port] > 200)) #(50 * NS);
          tb_port_disturb(port, 1, now_ps());
          aborted_before = tb_stat(9);
          reg_write(REG_RESET, 32'(1 << (8 + port)));
          #(200 * NS);
          if (trial < 2 && tb_stat(9) == aborted_before)
            fail("transmit reset did not cut the frame on the wire");
          #(2 * US);
          reg_write(REG_RESET, 32'h0);
          reg_check(REG_ID, ID_VALUE);
          if (tx_armed[port]) fail("no word handed to the transmit port after its reset");
          else begin
            note($sformatf("port %0d ready %0d cycles after the transmit reset, first word taken %0d cycles after that",
                           port, tx_ready_cycle[port] - tx_release[port],
                           tx_first_cycle[port] - tx_ready_cycle[port]));
            if (tx_first_cycle[port] != tx_ready_cycle[port])
              fail("a waiting word was not taken in the first cycle after the transmit reset");
          end
          #(20 * US);
          tb_port_disturb(port, 0, now_ps());
        end
      join
      for (int tap = 0; tap < 8; tap++) send_frame(tap, make_frame(IPV6, 1, 300));
      settle();
    end
    finish_checks();
  endtask

  // frames_cut_as_written: a 1,518-byte frame on the wire and a 64-byte frame
  // whole in the transmit FIFO behind it when the transmit reset rises. Both
  // count CNT_TX_CUT, neither CNT_TX_FRAMES, and the port sends again after.
  task automatic port_counter(int port, int cause, output longint value);
    logic [31:0] low;
    reg_read(REG_COUNTER_BASE + 16'(2 * (PORT_COUNTER_BASE + 16 * port + cause)), low);
    value = longint'(low);
  endtask

  task automatic test_tx_cut_queued();
    int     send_long;
    int     send_short;
    int     send_after;
    longint cut_before;
    longint sent_before;
    longint cut_after;
    longint sent_after;
    bring_up();
    for (int lane = 0; lane < 8; lane++) lane_config(lane, 32'h1F, lane == 1 ? 1 : 2);
    port_counter(0, CNT_TX_CUT, cut_before);
    port_counter(0, CNT_TX_FRAMES, sent_before);

    send_wait(1, make_frame(IPV4, 0, 1518), send_long);
    send_wait(1, make_frame(IPV6, 0, 64), send_short);
`ifndef PINS_ONLY
    while (!(dut.tools[0].tx.outstanding == 9'd2
             && dut.egress_unit.ports[0].write_pointer == dut.egress_unit.ports[0].read_pointer
             && dut.egress_unit.ports[0].out_count == 3'd0)) begin
      #(20 * NS);
      if (!monitor_frame[0] && out_start(0, send_long) >= 0) break;
    end
    if (!monitor_frame[0] || dut.tools[0].tx.outstanding != 9'd2)
      fail($sformatf("the short frame was not whole in the transmit FIFO behind the long one (%0d frames in it, long frame on the wire %0d)",
                     dut.tools[0].tx.outstanding, monitor_frame[0]));
`endif
    note($sformatf("transmit reset with %0d bytes of the long frame sent", monitor_bytes[0]));

    tb_port_disturb(0, 1, now_ps());
    reg_write(REG_RESET, 32'(1 << 8));
    #(2 * US);
    reg_write(REG_RESET, 32'h0);
    #(2 * US);
    tb_port_disturb(0, 0, now_ps());
    port_counter(0, CNT_TX_CUT, cut_after);
    port_counter(0, CNT_TX_FRAMES, sent_after);
    note($sformatf("port 0: CNT_TX_CUT +%0d, CNT_TX_FRAMES +%0d", cut_after - cut_before,
                   sent_after - sent_before));
    if (cut_after - cut_before != 2)
      fail($sformatf("CNT_TX_CUT counted %0d frames, expected 2", cut_after - cut_before));
    if (sent_after != sent_before)
      fail($sformatf("CNT_TX_FRAMES counted %0d frames, expected none", sent_after - sent_before));
    if (out_start(0, send_long) >= 0 || out_start(0, send_short) >= 0)
      fail("a frame lost to the transmit reset left the port whole");

    send_wait(1, make_frame(IPV4, 2, 300), send_after);
    settle();
    if (out_start(0, send_after) < 0) fail("port 0 sends nothing after its transmit reset");
    finish_checks();
  endtask

  // board reset in mid-traffic: the first access after it is served
  task automatic test_board_reset();
    logic [7:0]  status;
    logic [31:0] value;
    bring_up();
    reg_write(REG_SCRATCH, 32'h1234_5678);
    fork
      background(1, 10);
      background(6, 10);
      begin
        for (int tap = 0; tap < 8; tap++)
          if (tap != 1 && tap != 6) send_frame(tap, make_frame(IPV4, tap % 3, 700));
        #(3 * US);
        tb_port_disturb(0, 1, now_ps());
        tb_port_disturb(1, 1, now_ps());
        rst_board_n = 1'b0;
        #(1 * US);
        rst_board_n = 1'b1;
        qspi_access(1'b0, REG_ID, '0, status, value);
        if (status != ST_OK || value != ID_VALUE)
          fail($sformatf("first access after board reset: status %02h, ID %08h", status, value));
      end
    join

    // the tool links stay down until the link poll's first reads
    wait_status(32'h0003_FF01, 32'hFF03_FF03);
    tb_port_disturb(0, 0, now_ps());
    tb_port_disturb(1, 0, now_ps());
    reg_check(REG_SCRATCH, 32'h0);
    for (int tap = 0; tap < 8; tap++) send_frame(tap, make_frame(IPV6, 0, 128));
    settle();
    finish_checks();
  endtask

  // core resets after odd and even numbers of accesses (DR-3), and writes
  // during a core reset (SR-4)
  // RESET[31] holds the core in reset for about 35 cycles, less than a QSPI
  // access takes to issue its request, so the next access is the earliest one
  // possible. For an access in the first cycle after the reset, and for writes
  // inside it, the bench holds the PLL lock low, which resets the core and the
  // transmit domains and leaves the QSPI domain running.
  int distances_seen [int];

  task automatic match_parity(int parity);
    if ((qspi_accesses % 2) != parity) reg_check(REG_ID, ID_VALUE);
  endtask

  task automatic check_scratch_write(logic [7:0] status, logic [31:0] written, longint distance,
                                     int accepts_before);
    logic [31:0] value;
    reg_read(REG_SCRATCH, value);
    note($sformatf("after %0d accesses: write request %0d cycles after the reset ended, status %02h, scratch %08h",
                   qspi_accesses, distance, status, value));
    if (distance >= 0 && status != ST_OK)
      fail($sformatf("write in cycle %0d after the reset: status %02h", distance, status));
    if (distance < 0 && status == ST_OK)
      fail($sformatf("write %0d cycles before the reset ended: status ST_OK", -distance));
    if (distance < 0 && status != ST_IN_RESET && status != ST_TIMEOUT)
      fail($sformatf("write in the reset: status %02h", status));
    if (status == ST_OK && value != written)
      fail($sformatf("write acknowledged but scratch reads %08h", value));
    if (status == ST_IN_RESET && value != 32'h0)
      fail($sformatf("write refused in reset but scratch reads %08h", value));
    if (status == ST_TIMEOUT && value != 32'h0 && value != written)
      fail($sformatf("write timed out and scratch reads %08h", value));
    if (register_accepts - accepts_before != (status == ST_OK ? 2 : 1))
      fail($sformatf("core took %0d requests, expected %0d (replayed or lost request)",
                     register_accepts - accepts_before, status == ST_OK ? 2 : 1));

    // a refused write is repeated by the master and done once
    if (status != ST_OK) begin
      reg_write(REG_SCRATCH, written);
      reg_check(REG_SCRATCH, written);
    end
  endtask

  task automatic lock_loss(bit on);
    if (on) begin
      tb_port_disturb(0, 1, now_ps());
      tb_port_disturb(1, 1, now_ps());
`ifdef PINS_ONLY
      fail("a lock loss needs the PLL model's lock, which pins-only runs do not reach");
`else
      force dut.clocks.lock = 1'b0;
`endif
    end else begin
`ifndef PINS_ONLY
      release dut.clocks.lock;
`endif
    end
  endtask

  task automatic test_core_reset();
    logic [7:0]  status;
    logic [31:0] unused;
    logic [31:0] written;
    int          accepts_before;
    real         cycle_time;
    real         release_after;
    longint      distance;
    bring_up();
    cycle_time = 1.0e6 / 93.75;

    // RESET[31] after an odd and an even number of accesses, in mid-traffic
    for (int trial = 0; trial < 4; trial++) begin
      for (int tap = 0; tap < 8; tap++) send_frame(tap, make_frame(IPV4, trial % 3, 300));
      #(1 * US);
      match_parity(trial % 2);
      reg_write(REG_SCRATCH, 32'h5555_0000);
      reg_write(REG_RESET, 32'h8000_0000);
      accepts_before = register_accepts;
      written = 32'hC0DE_0000 | 32'(trial);
      qspi_access(1'b1, REG_SCRATCH, written, status, unused);
      if (status == ST_OK) tb_reg_written(int'(REG_SCRATCH), int'(written));
      check_scratch_write(status, written, request_cycle - reset_end_cycle, accepts_before);
      reg_check(REG_ID, ID_VALUE);
      reg_check(REG_WINDOW, 32'd250);
      wait_status(32'h0003_FF01, 32'hFF03_FF03);
    end

    // a write inside a held core reset is refused with ST_IN_RESET and not done
    for (int trial = 0; trial < 2; trial++) begin
      match_parity(trial);
      reg_write(REG_SCRATCH, 32'h7777_0000);
      lock_loss(1'b1);
      #(1 * US);
      accepts_before = register_accepts;
      qspi_access(1'b1, REG_SCRATCH, 32'hDEAD_0000, status, unused);
      if (status != ST_IN_RESET) fail($sformatf("write in core reset: status %02h", status));
      qspi_access(1'b0, REG_ID, '0, status, unused);
      if (status != ST_IN_RESET) fail($sformatf("read in core reset: status %02h", status));
      if (register_accepts != accepts_before) fail("core took a request while in reset");
      lock_loss(1'b0);
      wait_status(32'h0003_FF01, 32'hFF03_FF03);
      reg_check(REG_SCRATCH, 32'h0);
      tb_port_disturb(0, 0, now_ps());
      tb_port_disturb(1, 0, now_ps());
    end

    // the reset released so that the next write request reaches the core in
    // the cycles around its end; the first trial measures the offset
    release_after = 300.0 * NS;
    for (int trial = 0; trial < 12; trial++) begin
      real step;
      match_parity(trial % 2);
      for (int tap = 0; tap < 8; tap += 2) send_frame(tap, make_frame(IPV6, 0, 200));
      lock_loss(1'b1);
      #(1 * US);
      accepts_before = register_accepts;
      written = 32'hBEEF_0000 | 32'(trial);
      step = trial == 0 ? 0.0 : release_after + (trial - 6) * 0.5 * cycle_time;
      fork
        qspi_access(1'b1, REG_SCRATCH, written, status, unused);
        begin
          #(trial == 0 ? release_after : step);
          lock_loss(1'b0);
        end
      join
      if (status == ST_OK) tb_reg_written(int'(REG_SCRATCH), int'(written));
      distance = request_cycle - reset_end_cycle;
      if (trial == 0) release_after = release_after + real'(distance) * cycle_time;
      else distances_seen[int'(distance)] = 1;
      check_scratch_write(status, written, distance, accepts_before);
      wait_status(32'h0003_FF01, 32'hFF03_FF03);
      tb_port_disturb(0, 0, now_ps());
      tb_port_disturb(1, 0, now_ps());
    end
    if (!distances_seen.exists(0))
      fail("no write request reached the core in the first cycle after the reset");
    for (int tap = 0; tap < 8; tap++) send_frame(tap, make_frame(IPV6, 1, 90));
    settle();
    finish_checks();
  endtask

  // counters for every cause against the model
  task automatic test_counters();
    int frame;
    int mate [5];
    bring_up();

    // receive causes on every tap
    for (int tap = 0; tap < 8; tap++) begin
      send_frame(tap, make_frame(IPV4, 0, 64 + tap));
      send_frame(tap, tb_frame_bad_fcs(make_frame(IPV6, 1, 90)));
      send_frame(tap, make_frame(OTHER, 0, 40));
      send_frame(tap, make_frame(OTHER, 0, 3));
      send_frame(tap, make_frame(IPV4, 2, 300), 0, 12, 120);
      send_frame(tap, make_frame(IPV4, 0, 1600));
    end
    settle();

    // live evictions: five signatures in one bucket inside the window
    frame = make_frame(IPV4, 0, 70);
    for (int i = 0; i < 5; i++) mate[i] = tb_frame_bucket_mate(frame, 32'h1F, 100 + i);
    send_frame(0, frame);
    for (int i = 0; i < 5; i++) send_frame(1 + i, mate[i]);
    settle();
    send_frame(7, frame);
    settle();

    // expired evictions with a 10 us window
    reg_write(REG_WINDOW, 32'd10);
    frame = make_frame(IPV6, 1, 80);
    for (int i = 0; i < 4; i++) mate[i] = tb_frame_bucket_mate(frame, 32'h1F, 200 + i);
    for (int i = 0; i < 4; i++) send_frame(i, mate[i]);
    settle();
    #(12 * US);
    send_frame(5, frame);
    send_frame(6, frame);
    settle();
    #(12 * US);
    send_frame(6, frame);
    settle();
    reg_write(REG_WINDOW, 32'd9, ST_RANGE);
    reg_write(REG_WINDOW, 32'd30001, ST_RANGE);
    reg_check(REG_WINDOW, 32'd10);
    reg_write(REG_WINDOW, 32'd30000);
    reg_write(REG_WINDOW, 32'd250);

    // port down on port 1 for a while
    reg_write(REG_EVENTS, 32'h3FF);
    tool_link[1] = 1'b0;
    #(2 * US);
    wait_status(32'h0001_0000, 32'h0003_0000);
    tb_port_lossy(1, 1);
    for (int tap = 0; tap < 8; tap++) send_frame(tap, make_frame(IPV4, 1, 100));
    settle();
    tool_link[1] = 1'b1;
    wait_status(32'h0003_0000, 32'h0003_0000, 20);
    reg_check(REG_EVENTS, 32'h0000_0200, 32'h0000_0300);
    send_wait(2, make_frame(IPV6, 0, 100), last_send);
    settle();
    if (out_start(1, last_send) < 0) fail("port 1 takes no frame after its link returns");

    // table clear in mid-traffic: the same frame misses again
    workers++;
    fork
      begin
        for (int i = 0; i < 40; i++) send_frame(i % 2, mixed_frame(i / 2, 64));
        workers--;
      end
    join_none
    #(8 * US);
    reg_write(REG_RESET, 32'h0001_0000);
    wait_status(32'h0, 32'h0000_0002);
    while (workers != 0) #(100 * NS);
    send_frame(7, frame);
    settle();
    finish_checks(1'b1);
  endtask

  // register map, ranges and status codes, pins behind registers
  task automatic test_registers();
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] first;
    bring_up();
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, 32'h0003_FF01, 32'hFF03_FF03);
    reg_check(REG_RESET, 32'h0);
    reg_check(REG_WINDOW, 32'd250);
    reg_check(REG_MAX_FRAME, 32'd1522);
    reg_check(REG_LANE_ENABLE, 32'hFF);
    reg_check(REG_MDIO_CMD, 32'h0);
    reg_check(REG_PHY_RESET, 32'h0);
    reg_check(REG_IRQ_ENABLE, 32'h0);
    reg_check(REG_SCRATCH, 32'h0);
    for (int lane = 0; lane < 8; lane++) begin
      reg_check(REG_LANE_BASE + 16'(16 * lane), 32'h1F);
      reg_check(REG_LANE_BASE + 16'(16 * lane + 1), 32'h3);
    end

    // time base in microseconds
    reg_read(REG_TIME, first);
    #(20 * US);
    reg_read(REG_TIME, value);
    if (16'(value - first) < 16'd19 || 16'(value - first) > 16'd23)
      fail($sformatf("TIME advanced by %0d in 21 us", 16'(value - first)));

    // read and write back
    reg_write(REG_SCRATCH, 32'hA5C3_0F96);
    reg_check(REG_SCRATCH, 32'hA5C3_0F96);
    reg_write(REG_WINDOW, 32'd10);
    reg_check(REG_WINDOW, 32'd10);
    reg_write(REG_WINDOW, 32'd0, ST_RANGE);
    reg_write(REG_WINDOW, 32'h0001_0064, ST_RANGE);
    reg_check(REG_WINDOW, 32'd10);
    reg_write(REG_MAX_FRAME, 32'd0, ST_RANGE);
    reg_write(REG_LANE_BASE + 16'h0071, 32'h2);
    reg_check(REG_LANE_BASE + 16'h0071, 32'h2);
    reg_write(REG_LANE_BASE + 16'h0070, 32'h15);
    reg_check(REG_LANE_BASE + 16'h0070, 32'h15);

    // unmapped, read only, unknown command
    reg_check(REG_BLANK_APPLY, 32'h0);
    reg_read(16'h0010, value, ST_ADDRESS);
    reg_read(16'h0106, value, ST_ADDRESS);
    reg_read(16'h0180, value, ST_ADDRESS);
    reg_write(REG_ID, 32'h1, ST_ADDRESS);
    reg_write(REG_STATUS, 32'h1, ST_ADDRESS);
    reg_write(REG_TIME, 32'h1, ST_ADDRESS);
    reg_write(REG_MDIO_STATUS, 32'h1, ST_ADDRESS);
    reg_write(REG_COUNTER_BASE, 32'h1, ST_ADDRESS);
    reg_read(REG_COUNTER_BASE + 16'(2 * 176), value, ST_ADDRESS);
    qspi_access(1'b0, REG_ID, '0, status, value, 8'h03);
    if (status != ST_COMMAND) fail($sformatf("unknown command: status %02h", status));
    reg_check(REG_SCRATCH, 32'hA5C3_0F96);

    // unused counter indices read zero
    reg_check(REG_COUNTER_BASE + 16'(2 * 12), 32'h0);
    reg_check(REG_COUNTER_BASE + 16'(2 * 12 + 1), 32'h0);
    reg_check(REG_COUNTER_BASE + 16'(2 * 150), 32'h0);
    reg_check(REG_COUNTER_BASE + 16'(2 * 175), 32'h0);

    // phy resets and the interrupt
    if (phy_rst_n != 2'b11) fail("phy resets asserted after bring-up");
    reg_write(REG_PHY_RESET, 32'h1);
    if (phy_rst_n != 2'b10) fail("PHY_RESET[0] does not reach phy_rst_n[0]");
    reg_write(REG_PHY_RESET, 32'h2);
    if (phy_rst_n != 2'b01) fail("PHY_RESET[1] does not reach phy_rst_n[1]");
    reg_write(REG_PHY_RESET, 32'h0);
    reg_write(REG_EVENTS, 32'h3FF);
    reg_check(REG_EVENTS, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'h3FF);
    if (!irq_n) fail("irq_n low with no event");
    set_tap_clock(5, MODE_STOP);
    #(2 * US);
    if (irq_n) fail("irq_n high after a tap clock loss");
    reg_check(REG_EVENTS, 32'h20);
    reg_check(REG_STATUS, 32'h0003_DF01, 32'h0003_FF03);
    if (led != 4'b1111) fail($sformatf("led %b with tap 5 lost", led));
    set_tap_clock(5, MODE_RUN);
    #(2 * US);
    reg_write(REG_EVENTS, 32'h20);
    if (!irq_n) fail("irq_n low after the event was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    for (int tap = 0; tap < 8; tap++) if (tap != 5) set_tap_clock(tap, MODE_STOP);
    set_tap_clock(5, MODE_STOP);
    #(2 * US);
    if (led[1]) fail("led[1] on with every tap clock stopped");
    for (int tap = 0; tap < 8; tap++) set_tap_clock(tap, MODE_RUN);
    #(2 * US);
    if (led != 4'b1111) fail($sformatf("led %b with every link up", led));
    tool_link[0] = 1'b0;
    #(3 * US);
    if (led[2]) fail("led[2] on with tool port 0 down");
    tool_link[0] = 1'b1;
    wait_status(32'h0003_FF01, 32'h0003_FF03);
    finish_checks();
  endtask

  // mdio: clause 22 read and write on the pins
  task automatic test_mdio();
    logic [31:0] value;
    bring_up();
    reg_write(REG_MDIO_CMD, {16'hBEEF, 5'd0, 1'b0, 5'd3, 5'd9});
    reg_write(REG_MDIO_CMD, 32'h0, ST_RANGE);
    reg_check(REG_MDIO_STATUS, 32'h8000_0000, 32'h8000_0000);
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_MDIO_STATUS, value);
      if (!value[31]) break;
      #(5 * US);
    end
    if (mdio_writes != 1) fail($sformatf("%0d mdio writes seen", mdio_writes));
    if (mdio_last_write != {2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'hBEEF})
      fail($sformatf("mdio write frame %08h", mdio_last_write));
    reg_write(REG_MDIO_CMD, {16'h0, 5'd0, 1'b1, 5'd17, 5'd22});
    for (int i = 0; i < 100; i++) begin
      #(5 * US);
      reg_read(REG_MDIO_STATUS, value);
      if (!value[31]) break;
    end
    if (mdio_reads != 1) fail($sformatf("%0d mdio reads seen", mdio_reads));
    if (value[15:0] != {3'b101, 5'd17, 3'b010, 5'd22})
      fail($sformatf("mdio read returned %04h", value[15:0]));
    finish_checks();
  endtask

  // sweeper retirement: every way is retired once after 2^15 us, and an idle
  // table's count then stops growing (DR-7)
  // The tap clocks are stopped during the long waits, which counts one clock
  // loss per lane and saves most of the simulation time.
  task automatic test_retire();
    logic [31:0] value;
    int          ways;
    bring_up();
    for (int tap = 0; tap < 8; tap++)
      for (int i = 0; i < 6; i++) send_frame(tap, mixed_frame(i + 6 * tap, 64 + 8 * i));
    settle();
    ways = int'(tb_model_valid_ways());
    for (int tap = 0; tap < 8; tap++) set_tap_clock(tap, MODE_STOP);
    #(42000 * US);
    reg_read(REG_TIME, value);
    tb_model_sweep_all(int'(value[15:0]));
    tb_expect_retired(longint'(ways));
    reg_check(REG_COUNTER_BASE + 16'(2 * (TABLE_COUNTER_BASE + CNT_RETIRED)), 32'(ways));
    #(9000 * US);
    reg_check(REG_COUNTER_BASE + 16'(2 * (TABLE_COUNTER_BASE + CNT_RETIRED)), 32'(ways));
    for (int tap = 0; tap < 8; tap++) set_tap_clock(tap, MODE_RUN);
    #(2 * US);
    for (int tap = 0; tap < 8; tap++) send_frame(tap, mixed_frame(tap, 64));
    finish_checks();
  endtask

  // smoke: a few frames of each kind on every tap, mirrored to both ports
  task automatic test_smoke();
    bring_up();
    for (int tap = 0; tap < 8; tap++) begin
      send_frame(tap, make_frame(IPV4, tap % 3, 64 + 13 * tap));
      send_frame(tap, make_frame(IPV6, (tap + 1) % 3, 100 + 7 * tap));
      send_frame(tap, make_frame(OTHER, (tap + 2) % 3, 65 + tap));
    end
    finish_checks();
  endtask

  // counter indices and registers of the held, abort, lane-reset and offered
  // counts and of the tool-port link source
  localparam int          COUNT_HELD_DROP     = 12;
  localparam int          COUNT_TX_ABORT      = 4;
  localparam int          COUNT_LANE_RESET    = 5;
  localparam int          COUNT_OFFERED       = 6;
  localparam int          COUNT_LANE_CAUSES   = 13;
  localparam int          COUNT_PORT_CAUSES   = 7;
  localparam logic [15:0] ADDRESS_LINK_SOURCE = 16'h000D;
  localparam logic [15:0] ADDRESS_TOOL_PHY    = 16'h000E;

  localparam int SOURCE_INBAND = 0;
  localparam int SOURCE_FORCED = 1;
  localparam int SOURCE_MDIO   = 2;

  longint count_mark [NUM_COUNTERS];
  longint count_now  [NUM_COUNTERS];

  function automatic int lane_count(int lane, int cause);
    return 16 * lane + cause;
  endfunction

  function automatic int port_count(int port, int cause);
    return PORT_COUNTER_BASE + 16 * port + cause;
  endfunction

  function automatic string count_name(int index);
    string lane_names [COUNT_LANE_CAUSES] = '{"RX_GOOD", "FCS_ERROR", "RX_ERROR", "RUNT",
        "OVERSIZE", "PARTIAL", "CLOCK_LOSS", "FIFO_OVERRUN", "BUFFER_FULL", "DUPLICATE",
        "FORWARDED", "RESET_DROP", "HELD_DROP"};
    string port_names [COUNT_PORT_CAUSES] = '{"TX_FRAMES", "QUEUE_FULL", "PORT_DOWN", "TX_CUT",
        "TX_ABORT", "LANE_RESET", "OFFERED"};
    if (index < PORT_COUNTER_BASE && index % 16 < COUNT_LANE_CAUSES)
      return $sformatf("lane %0d CNT_%s", index / 16, lane_names[index % 16]);
    if (index < TABLE_COUNTER_BASE && index % 16 < COUNT_PORT_CAUSES)
      return $sformatf("port %0d CNT_%s", (index - PORT_COUNTER_BASE) / 16, port_names[index % 16]);
    return $sformatf("counter %0d", index);
  endfunction

  // low words only: no count here comes near 2^32
  task automatic fetch_counts(int first, int number);
    logic [31:0] value;
    for (int index = first; index < first + number; index++) begin
      reg_read(REG_COUNTER_BASE + 16'(2 * index), value);
      count_now[index] = longint'(value);
    end
  endtask

  task automatic fetch_lane(int lane);
    fetch_counts(lane_count(lane, 0), COUNT_LANE_CAUSES);
  endtask

  task automatic fetch_port(int port);
    fetch_counts(port_count(port, 0), COUNT_PORT_CAUSES);
  endtask

  // counts reach the counters up to 20 us after the traffic that makes them
  task automatic quiet();
    settle();
    #(20 * US);
  endtask

  function automatic void mark_counts();
    count_mark = count_now;
  endfunction

  function automatic longint since(int index);
    return count_now[index] - count_mark[index];
  endfunction

  function automatic void expect_since(int index, longint expected, string what);
    if (since(index) != expected)
      fail($sformatf("%s: %s rose by %0d, expected %0d", what, count_name(index), since(index),
                     expected));
  endfunction

  // every frame started on the tap since the mark ends in exactly one cause
  function automatic void check_lane_outcomes(int lane, int started, string what);
    int     causes [11] = '{CNT_FCS_ERROR, CNT_RX_ERROR, CNT_RUNT, CNT_OVERSIZE, CNT_PARTIAL,
                            CNT_FIFO_OVERRUN, CNT_BUFFER_FULL, CNT_DUPLICATE, CNT_FORWARDED,
                            CNT_RESET_DROP, COUNT_HELD_DROP};
    longint total;
    string  terms;
    total = 0;
    terms = "";
    foreach (causes[i]) begin
      total += since(lane_count(lane, causes[i]));
      if (since(lane_count(lane, causes[i])) != 0)
        terms = {terms, $sformatf(" %s %0d", count_name(lane_count(lane, causes[i])),
                                  since(lane_count(lane, causes[i])))};
    end
    if (total != longint'(started))
      fail($sformatf("%s: %0d frames started on tap %0d, causes add to %0d:%s", what, started,
                     lane, total, terms));
  endfunction

  // every frame offered to the port since the mark has exactly one fate
  function automatic void check_port_outcomes(int port, string what);
    longint fates;
    fates = 0;
    for (int cause = 0; cause < COUNT_OFFERED; cause++) fates += since(port_count(port, cause));
    if (fates != since(port_count(port, COUNT_OFFERED)))
      fail($sformatf("%s: port %0d offered %0d frames, its fates add to %0d (sent %0d, queue full %0d, down %0d, cut %0d, abort %0d, lane reset %0d)",
                     what, port, since(port_count(port, COUNT_OFFERED)), fates,
                     since(port_count(port, CNT_TX_FRAMES)), since(port_count(port, CNT_QUEUE_FULL)),
                     since(port_count(port, CNT_PORT_DOWN)), since(port_count(port, CNT_TX_CUT)),
                     since(port_count(port, COUNT_TX_ABORT)), since(port_count(port, COUNT_LANE_RESET))));
  endfunction

  // frames of a tap, from its send number first on, that left a port whole
  function automatic int sent_on(int port, int tap, int first);
    int count;
    count = 0;
    for (int i = first; i < tap_sends[tap].size(); i++)
      if (out_start(port, tap_sends[tap][i]) >= 0) count++;
    return count;
  endfunction

  // end of each lane's hold as seen in the core, and the forwarded frames a
  // port has not yet granted, recorded as each hold begins
  real hold_end [8];
  real clock_good_at [8];
  int  owed [8][2];
  int  owed_at_hold [8][2];

`ifndef PINS_ONLY
  for (genvar lane = 0; lane < 8; lane++) begin : hold_watch
    bit hold_last;
    bit good_last;
    initial forever begin
      @(negedge dut.clk_core);
      if (hold_last && !dut.taps[lane].lane_hold) hold_end[lane] = $realtime;
      if (!hold_last && dut.taps[lane].lane_hold) owed_at_hold[lane] = owed[lane];
      if (!good_last && dut.tap_clk_ok[lane]) clock_good_at[lane] = $realtime;
      hold_last = dut.taps[lane].lane_hold;
      good_last = dut.tap_clk_ok[lane];
      for (int port = 0; port < 2; port++) begin
        if (dut.rst_core || dut.lane_in_reset[lane]) owed[lane][port] = 0;
        else begin
          if (dut.result_valid && int'(dut.result.lane) == lane && !dut.result.hit
              && dut.lane_egress[lane][port])
            owed[lane][port]++;
          if (dut.egress_grant[lane][port]) owed[lane][port]--;
        end
      end
    end
  end
`endif

  // hold a lane by a lane soft reset or by LANE_ENABLE, and release it
  task automatic lane_hold_write(int tap, bit by_enable, bit hold);
    if (by_enable) reg_write(REG_LANE_ENABLE, hold ? 32'hFF & ~(32'd1 << tap) : 32'hFF);
    else reg_write(REG_RESET, hold ? 32'd1 << tap : 32'h0);
  endtask

  task automatic lane_hold_wait(int tap, bit hold);
    wait_status(hold ? 32'd1 << (24 + tap) : 32'h0, 32'd1 << (24 + tap));
  endtask

  // time from the start of the releasing write to the end of the hold
  task automatic release_delay(int tap, bit by_enable, output real delay);
    real start;
    lane_hold_write(tap, by_enable, 1'b1);
    lane_hold_wait(tap, 1'b1);
    start = $realtime;
    lane_hold_write(tap, by_enable, 1'b0);
    delay = hold_end[tap] - start;
    lane_hold_wait(tap, 1'b0);
  endtask

  // releases a held lane with a frame queued to start delay after the
  // releasing write begins; returns the frame's send and the time from the
  // end of the hold to its first preamble byte
  task automatic release_with_frame(int tap, bit by_enable, int frame, real delay,
                                    output int send, output real distance);
    int sent_before;
    sent_before = tap_sends[tap].size();
    fork
      lane_hold_write(tap, by_enable, 1'b0);
      begin
        #(delay);
        send_frame(tap, frame);
      end
    join
    while (tap_sends[tap].size() == sent_before) #(20 * NS);
    send     = tap_sends[tap][$];
    distance = tap_first[tap] - hold_end[tap];
  endtask

  // frames that start on a disabled or held tap count CNT_HELD_DROP and no
  // other cause; a frame already open when the hold begins counts
  // CNT_RESET_DROP, and one still on the wire when it ends stays held
  task automatic test_held_drop();
    int  tap;
    int  started;
    real delay;
    real latest_held;
    real earliest_received;
    int  held_trials;
    int  received_trials;
    bring_up();
    fork
      background(0, 40);
      background(7, 40);
      begin
        // disabled lane
        tap = 2;
        fetch_lane(tap);
        mark_counts();
        started = tap_sends[tap].size();
        lane_hold_write(tap, 1'b1, 1'b1);
        lane_hold_wait(tap, 1'b1);
        send_frame(tap, make_frame(IPV4, 0, 200), UNSEEN);
        send_frame(tap, tb_frame_bad_fcs(make_frame(IPV6, 1, 90)), UNSEEN);
        send_frame(tap, make_frame(OTHER, 0, 40), UNSEEN);
        send_frame(tap, make_frame(IPV4, 2, 1500), UNSEEN);
        while (tap_sends[tap].size() < started + 3) #(100 * NS);
        #(3 * US);
        lane_hold_write(tap, 1'b1, 1'b0);
        lane_hold_wait(tap, 1'b0);
        while (!tap_idle(tap)) #(100 * NS);
        send_frame(tap, make_frame(IPV4, 1, 100));
        send_frame(tap, make_frame(IPV6, 0, 300));
        while (!tap_idle(tap)) #(100 * NS);
      end
    join
    quiet();
    fetch_lane(tap);
    expect_since(lane_count(tap, COUNT_HELD_DROP), 4, "disabled lane");
    expect_since(lane_count(tap, CNT_RX_GOOD), 2, "disabled lane");
    expect_since(lane_count(tap, CNT_FORWARDED), 2, "disabled lane");
    expect_since(lane_count(tap, CNT_RESET_DROP), 0, "disabled lane");
    check_lane_outcomes(tap, tap_sends[tap].size() - started, "disabled lane");

    // lane soft reset held, a frame open as it begins
    fork
      background(1, 40);
      background(6, 40);
      begin
        tap = 5;
        fetch_lane(tap);
        mark_counts();
        started = tap_sends[tap].size();
        send_frame(tap, make_frame(IPV4, 1, 1000));
        while (tap_queued[tap].size() != 0) #(20 * NS);
        #(2 * US);
        tb_lane_disturb(tap, 1, now_ps());
        lane_hold_write(tap, 1'b0, 1'b1);
        lane_hold_wait(tap, 1'b1);
        while (!tap_idle(tap)) #(100 * NS);
        send_frame(tap, make_frame(IPV6, 2, 120), UNSEEN);
        send_frame(tap, make_frame(IPV4, 0, 1518), UNSEEN);
        send_frame(tap, make_frame(OTHER, 1, 50), UNSEEN);
        while (!tap_idle(tap)) #(100 * NS);
        lane_hold_write(tap, 1'b0, 1'b0);
        lane_hold_wait(tap, 1'b0);
        tb_lane_disturb(tap, 0, now_ps());
        #(1 * US);
        send_frame(tap, make_frame(IPV4, 2, 64));
        send_frame(tap, make_frame(OTHER, 0, 700));
        while (!tap_idle(tap)) #(100 * NS);
      end
    join
    quiet();
    fetch_lane(tap);
    expect_since(lane_count(tap, COUNT_HELD_DROP), 3, "held lane");
    expect_since(lane_count(tap, CNT_RESET_DROP), 1, "held lane");
    expect_since(lane_count(tap, CNT_RX_GOOD), 2, "held lane");
    expect_since(lane_count(tap, CNT_FORWARDED), 2, "held lane");
    check_lane_outcomes(tap, tap_sends[tap].size() - started, "held lane");

    // frame starts stepped across the end of the hold, in 4 ns steps against
    // the 8 ns byte time, so one starts in the first receive cycle after it;
    // each frame is either held or received, never both or neither
    tap = 4;
    latest_held       = -1.0e9;
    earliest_received = 1.0e9;
    held_trials       = 0;
    received_trials   = 0;
    release_delay(tap, 1'b0, delay);
    note($sformatf("tap %0d: hold ends %.1f ns after the releasing write begins", tap, delay / NS));
    for (int trial = 0; trial < 32; trial++) begin
      int  send;
      real distance;
      bit  by_enable;
      bit  received;
      by_enable = trial % 2 == 1;
      fork
        background((trial % 3) + 1, 2);
        begin
          tb_lane_disturb(tap, 1, now_ps());
          lane_hold_write(tap, by_enable, 1'b1);
          lane_hold_wait(tap, 1'b1);
          fetch_lane(tap);
          mark_counts();
          release_with_frame(tap, by_enable, make_frame(IPV4, trial % 3, 64 + trial),
                             delay - 40.0 * NS + 4.0 * NS * trial, send, distance);
          lane_hold_wait(tap, 1'b0);
        end
      join
      quiet();
      tb_lane_disturb(tap, 0, now_ps());
      fetch_lane(tap);
      received = out_start(0, send) >= 0;
      if (since(lane_count(tap, COUNT_HELD_DROP)) + longint'(received) != 1)
        fail($sformatf("frame starting %.1f ns after the hold: %0d held counts, %s", distance / NS,
                       since(lane_count(tap, COUNT_HELD_DROP)), received ? "received" : "not received"));
      check_lane_outcomes(tap, 1, $sformatf("frame starting %.1f ns after the hold", distance / NS));
      if (received) begin
        received_trials++;
        if (distance < earliest_received) earliest_received = distance;
      end
      if (since(lane_count(tap, COUNT_HELD_DROP)) != 0) begin
        held_trials++;
        if (distance > latest_held) latest_held = distance;
      end
      if (distance < 0 && received)
        fail($sformatf("frame starting %.1f ns before the end of the hold was received", -distance / NS));
      if (distance > 200.0 * NS && !received)
        fail($sformatf("frame starting %.1f ns after the end of the hold was not received", distance / NS));
    end
    note($sformatf("hold sweep: %0d held, latest start %.1f ns; %0d received, earliest start %.1f ns",
                   held_trials, latest_held / NS, received_trials, earliest_received / NS));
    if (held_trials == 0 || received_trials == 0)
      fail("hold sweep did not cross the end of the hold");
    finish_checks();
  endtask

  // a tap clock stopped with 1 to 8 bytes of the frame still to come, the rest
  // dropped or sent when the clock returns: the frame counts CNT_PARTIAL once
  // and no other cause
  task automatic test_partial_tail();
    bring_up();
    for (int left = 1; left <= 8; left++) begin
      for (int resume = 0; resume < 2; resume++) begin
        int    tap;
        int    size;
        int    frame;
        int    started;
        string what;
        tap   = (3 * left + resume) % 8;
        size  = 90 + 37 * left + resume;
        frame = make_frame(left % 3, (left + resume) % 3, size);
        what  = $sformatf("clock stopped %0d bytes before the end, rest %s", left,
                          resume == 1 ? "sent" : "dropped");
        fetch_lane(tap);
        mark_counts();
        started = tap_sends[tap].size();
        fork
          background((tap + 3) % 8, 6);
          background((tap + 6) % 8, 6);
          begin
            send_frame(tap, make_frame(IPV6, 0, 80));
            if (resume == 1) send_frame(tap, frame, CUT, 12, -1, size - left, size - left);
            else send_frame(tap, frame, 0, 12, -1, size - left);
            while (!tap_stopped[tap]) #(20 * NS);
            if (resume == 0) flush_frame(tap, size - left);
            #(2 * US);
            set_tap_clock(tap, MODE_RUN);
            while (tap_sends[tap].size() < started + 2) #(20 * NS);
            #(700 * NS);
            send_frame(tap, make_frame(IPV4, 0, 64));
          end
        join
        quiet();
        fetch_lane(tap);
        expect_since(lane_count(tap, CNT_PARTIAL), 1, what);
        expect_since(lane_count(tap, CNT_CLOCK_LOSS), 1, what);
        expect_since(lane_count(tap, CNT_FCS_ERROR), 0, what);
        expect_since(lane_count(tap, CNT_RX_ERROR), 0, what);
        expect_since(lane_count(tap, CNT_RUNT), 0, what);
        expect_since(lane_count(tap, CNT_RX_GOOD), 2, what);
        expect_since(lane_count(tap, CNT_FORWARDED), 2, what);
        check_lane_outcomes(tap, tap_sends[tap].size() - started, what);
      end
    end
    finish_checks();
  endtask

  // the first frame after a tap clock returns ends in an error word; its cause
  // counts, whether the clock stopped between frames or inside one
  localparam int ERROR_KINDS = 6;

  task automatic send_error_frame(int tap, int kind, int flags = 0);
    case (kind)
      0: send_frame(tap, tb_frame_bad_fcs(make_frame(IPV4, 0, 64)), flags);
      1: send_frame(tap, tb_frame_bad_fcs(make_frame(IPV6, 2, 400)), flags);
      2: send_frame(tap, make_frame(IPV4, 1, 100), flags, 12, 2);
      3: send_frame(tap, make_frame(OTHER, 0, 3), flags);
      4: send_frame(tap, make_frame(IPV4, 0, 90), flags, 12, -1, -1, 0, 7, 1'b1);
      default: send_frame(tap, make_frame(IPV4, 2, 300), flags, 12, 100);
    endcase
  endtask

  function automatic int error_cause(int kind);
    case (kind)
      0, 1:    return CNT_FCS_ERROR;
      3:       return CNT_RUNT;
      default: return CNT_RX_ERROR;
    endcase
  endfunction

  function automatic string error_text(int kind);
    case (kind)
      0:       return "bad FCS, 64 bytes";
      1:       return "bad FCS, 400 bytes";
      2:       return "RX_ER at byte 2";
      3:       return "3-byte runt";
      4:       return "bad SFD";
      default: return "RX_ER at byte 100";
    endcase
  endfunction

  // stops a tap clock for 2 us, inside a 300-byte frame or between frames
  task automatic clock_gap(int tap, bit mid_frame);
    if (mid_frame) begin
      send_frame(tap, make_frame(IPV4, 1, 300), 0, 12, -1, 150);
      while (!tap_stopped[tap]) #(20 * NS);
      flush_frame(tap, 150);
    end else begin
      while (!tap_idle(tap)) #(20 * NS);
      set_tap_clock(tap, MODE_STOP);
    end
    #(2 * US);
    set_tap_clock(tap, MODE_RUN);
  endtask

  task automatic test_error_after_return();
    int  trials;
    int  held_trials;
    int  counted_trials;
    real latest_held;
    real earliest_counted;
    bring_up();
    for (int kind = 0; kind < ERROR_KINDS; kind++) begin
      for (int mid_frame = 0; mid_frame < 2; mid_frame++) begin
        int    tap;
        int    started;
        string what;
        tap  = (kind + 4 * mid_frame) % 8;
        what = $sformatf("%s after a clock stop %s", error_text(kind),
                         mid_frame == 1 ? "inside a frame" : "between frames");
        fetch_lane(tap);
        mark_counts();
        started = tap_sends[tap].size();
        fork
          background((tap + 2) % 8, 6);
          background((tap + 5) % 8, 6);
          begin
            clock_gap(tap, mid_frame == 1);
            #(700 * NS);
            send_error_frame(tap, kind);
            send_frame(tap, make_frame(IPV6, 1, 100));
          end
        join
        quiet();
        fetch_lane(tap);
        expect_since(lane_count(tap, error_cause(kind)), 1, what);
        expect_since(lane_count(tap, CNT_PARTIAL), longint'(mid_frame), what);
        expect_since(lane_count(tap, CNT_CLOCK_LOSS), 1, what);
        expect_since(lane_count(tap, COUNT_HELD_DROP), 0, what);
        expect_since(lane_count(tap, CNT_RX_GOOD), 1, what);
        expect_since(lane_count(tap, CNT_FORWARDED), 1, what);
        check_lane_outcomes(tap, tap_sends[tap].size() - started, what);
      end
    end

    // the error frame's start stepped in 4 ns from clk_ok rising in the core
    // across the end of the MAC's hold, two receive cycles later: a frame that
    // starts while the MAC is held counts CNT_HELD_DROP, any later one its own
    // cause
    trials           = 24;
    held_trials      = 0;
    counted_trials   = 0;
    latest_held      = -1.0e9;
    earliest_counted = 1.0e9;
    for (int trial = 0; trial < trials; trial++) begin
      int  tap;
      int  kind;
      int  sent_before;
      int  started;
      real distance;
      longint held;
      longint counted;
      tap  = 6;
      kind = trial % ERROR_KINDS;
      fetch_lane(tap);
      mark_counts();
      started = tap_sends[tap].size();
      clock_gap(tap, trial % 4 == 1);
      sent_before = tap_sends[tap].size();
`ifndef PINS_ONLY
      while (!dut.tap_clk_ok[tap]) #(1 * NS);
`endif
      #(real'(trial) * 4.0 * NS);
      send_error_frame(tap, kind, UNCERTAIN);
      while (tap_sends[tap].size() == sent_before) #(20 * NS);
      distance = tap_first[tap] - clock_good_at[tap];
      quiet();
      fetch_lane(tap);
      held    = since(lane_count(tap, COUNT_HELD_DROP));
      counted = since(lane_count(tap, error_cause(kind)));
      if (held + counted != 1)
        fail($sformatf("%s starting %.1f ns after clk_ok rose: %0d held, %0d counted by its cause",
                       error_text(kind), distance / NS, held, counted));
      check_lane_outcomes(tap, tap_sends[tap].size() - started,
                          $sformatf("%s starting %.1f ns after clk_ok rose", error_text(kind), distance / NS));
      if (held != 0) begin
        held_trials++;
        if (distance > latest_held) latest_held = distance;
      end
      if (counted != 0) begin
        counted_trials++;
        if (distance < earliest_counted) earliest_counted = distance;
      end
      if (distance < 0 && held == 0)
        fail($sformatf("%s starting %.1f ns before clk_ok rose was received", error_text(kind),
                       -distance / NS));
      if (distance > 200.0 * NS && counted == 0)
        fail($sformatf("%s starting %.1f ns after clk_ok rose was not received", error_text(kind),
                       distance / NS));
    end
    note($sformatf("clock return sweep: %0d held, latest start %.1f ns; %0d counted, earliest start %.1f ns",
                   held_trials, latest_held / NS, counted_trials, earliest_counted / NS));
    if (held_trials == 0 || counted_trials == 0)
      fail("clock return sweep did not cross the end of the hold");
    finish_checks();
  endtask

  // a lane reset while a forwarded frame still waits for a busy tool port:
  // the frame counts CNT_LANE_RESET on that port and CNT_FORWARDED once on
  // the lane, never CNT_RESET_DROP; a frame starts on the tap as the reset
  // ends
  task automatic test_lane_reset_owed();
    int  tap;
    real delay;
    tap = 3;
    tb_port_lossy(0, 1);
    bring_up();
    release_delay(tap, 1'b0, delay);
    for (int trial = 0; trial < 4; trial++) begin
      int    started;
      int    first_send;
      int    map;
      int    waited;
      int    send;
      real   distance;
      string what;
      map  = trial % 2 == 0 ? 1 : 3;
      what = $sformatf("lane reset %0d, egress map %0d", trial, map);
      for (int lane = 0; lane < 8; lane++) if (lane != tap) lane_config(lane, 32'h1F, 1);
      lane_config(tap, 32'h1F, map);
      fetch_lane(tap);
      fetch_port(0);
      fetch_port(1);
      mark_counts();
      started    = tap_sends[tap].size();
      first_send = started;

      // seven lanes keep port 0's queue writes busy with 1,518-byte bursts
      for (int lane = 0; lane < 8; lane++)
        if (lane != tap) send_frame(lane, make_frame(IPV4, lane % 3, 1518 - 8 * trial));
      wait_us(12.5 + 0.7 * trial);
      for (int i = 0; i < 5; i++) send_frame(tap, make_frame(i % 3, 1, 120 + 40 * i));
      waited = 0;
      while (owed[tap][0] < 2 && waited < 400) begin
        #(100 * NS);
        waited++;
      end
      if (owed[tap][0] < 2) fail($sformatf("%s: no two frames owed to port 0", what));
      tb_lane_disturb(tap, 1, now_ps());
      lane_hold_write(tap, 1'b0, 1'b1);
      lane_hold_wait(tap, 1'b1);
      note($sformatf("%s: %0d frames owed to port 0 and %0d to port 1 as the hold began", what,
                     owed_at_hold[tap][0], owed_at_hold[tap][1]));
      if (owed_at_hold[tap][0] == 0) fail($sformatf("%s: no frame owed to port 0 at the reset", what));
      while (!tap_idle(tap)) #(100 * NS);
      #(2 * US);

      // a frame starting in the first receive cycles after the reset ends
      release_with_frame(tap, 1'b0, make_frame(IPV6, 0, 90 + trial), delay + 24.0 * NS, send,
                         distance);
      lane_hold_wait(tap, 1'b0);
      tb_lane_disturb(tap, 0, now_ps());
      note($sformatf("%s: frame started %.1f ns after the hold ended, %s", what, distance / NS,
                     out_start(0, send) >= 0 ? "received" : "held"));
      #(1 * US);
      send_frame(tap, make_frame(IPV4, 0, 64));
      quiet();
      fetch_lane(tap);
      fetch_port(0);
      fetch_port(1);

      // no frame refused or cut, so every forwarded frame was sent or discarded
      for (int port = 0; port < 2; port++) begin
        expect_since(port_count(port, CNT_QUEUE_FULL), 0, what);
        expect_since(port_count(port, CNT_PORT_DOWN), 0, what);
        expect_since(port_count(port, CNT_TX_CUT), 0, what);
        expect_since(port_count(port, COUNT_TX_ABORT), 0, what);
        if ((map & (1 << port)) != 0)
          expect_since(port_count(port, COUNT_LANE_RESET),
                       since(lane_count(tap, CNT_FORWARDED)) - longint'(sent_on(port, tap, first_send)),
                       what);
        else expect_since(port_count(port, COUNT_LANE_RESET), 0, what);
        check_port_outcomes(port, what);
      end
      if (since(port_count(0, COUNT_LANE_RESET)) == 0)
        fail($sformatf("%s: no forwarded frame counted CNT_LANE_RESET on port 0", what));
      expect_since(port_count(0, COUNT_OFFERED),
                   7 + ((map & 1) != 0 ? since(lane_count(tap, CNT_FORWARDED)) : 0), what);
      expect_since(port_count(1, COUNT_OFFERED),
                   (map & 2) != 0 ? since(lane_count(tap, CNT_FORWARDED)) : 0, what);
      if (since(lane_count(tap, CNT_RX_GOOD)) < since(lane_count(tap, CNT_FORWARDED))
          || since(lane_count(tap, CNT_RX_GOOD))
             > since(lane_count(tap, CNT_FORWARDED)) + since(lane_count(tap, CNT_RESET_DROP)))
        fail($sformatf("%s: CNT_RX_GOOD rose by %0d with %0d forwarded and %0d reset drops", what,
                       since(lane_count(tap, CNT_RX_GOOD)), since(lane_count(tap, CNT_FORWARDED)),
                       since(lane_count(tap, CNT_RESET_DROP))));
      check_lane_outcomes(tap, tap_sends[tap].size() - started, what);
      for (int lane = 0; lane < 8; lane++) lane_config(lane, 32'h1F, 3);
    end
    finish_checks();
  endtask

  // CNT_OFFERED per port for egress maps of one port, both and none, with
  // duplicates that are never offered and a queue that refuses
  task automatic test_offered();
    int maps [8] = '{1, 2, 3, 0, 3, 1, 2, 3};
    int serials [6];
    int offered [2];
    tb_port_lossy(0, 1);
    bring_up();
    for (int lane = 0; lane < 8; lane++) lane_config(lane, 32'h1F, maps[lane]);
    fetch_port(0);
    fetch_port(1);
    for (int lane = 0; lane < 8; lane++) fetch_lane(lane);
    mark_counts();

    // twelve new frames per lane
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < 8; lane++) begin
        workers++;
        fork
          automatic int index = lane;
          begin
            for (int i = 0; i < 6; i++) begin
              int serial;
              unique_next++;
              serial = unique_next * 7919;
              if (index == 2) serials[i] = serial;
              send_frame(index, tb_frame_build((i + index) % 3, i % 3, 64 + 50 * i + index, serial,
                                               0, -1));
            end
            workers--;
          end
        join_none
      end
      while (workers != 0) #(100 * NS);
      settle();
    end

    // copies of lane 2's last frames on lane 4 hit and are never offered
    for (int i = 0; i < 6; i++)
      send_frame(4, tb_frame_build((i + 2) % 3, i % 3, 64 + 50 * i + 2, serials[i], VAR_TTL, -1));
    settle();

    // port 0 refuses: long frames from seven lanes, lane 3 with an empty map
    for (int lane = 0; lane < 8; lane++) lane_config(lane, 32'h1F, lane == 3 ? 0 : 1);
    for (int lane = 0; lane < 8; lane++)
      for (int i = 0; i < 4; i++) send_frame(lane, make_frame(IPV4, 1, 1518 - 40 * i));
    quiet();

    fetch_port(0);
    fetch_port(1);
    for (int lane = 0; lane < 8; lane++) fetch_lane(lane);
    offered = '{0, 0};
    for (int lane = 0; lane < 8; lane++) begin
      expect_since(lane_count(lane, CNT_FORWARDED), 16, "offered");
      for (int port = 0; port < 2; port++)
        if (((maps[lane] >> port) & 1) != 0) offered[port] += 12;
      if (lane != 3) offered[0] += 4;
    end
    expect_since(lane_count(4, CNT_DUPLICATE), 6, "offered");
    for (int port = 0; port < 2; port++) begin
      expect_since(port_count(port, COUNT_OFFERED), longint'(offered[port]), "offered");
      check_port_outcomes(port, "offered");
    end
    if (since(port_count(0, CNT_QUEUE_FULL)) == 0) fail("offered: port 0 refused no frame");
    finish_checks();
  endtask

  // mdio frames on the pins: BMSR reads per phy address, the header of the
  // frame on the wire and of the last one completed
  localparam int NO_FRAME = -1;

  int          bmsr_reads [32];
  int          mdio_operations;
  int          mdio_watch_position;
  int          mdio_watch_ones;
  logic [13:0] mdio_watch_header;
  logic [13:0] mdio_wire_header;
  logic [13:0] mdio_done_header;
  real         mdio_wire_start;

  initial begin
    logic sample;
    mdio_operations     = 0;
    mdio_watch_position = NO_FRAME;
    mdio_watch_ones     = 0;
    mdio_wire_header    = '0;
    mdio_done_header    = '0;
    foreach (bmsr_reads[i]) bmsr_reads[i] = 0;
    forever begin
      @(posedge mdc);
      sample = mdio;
      if (mdio_watch_position == NO_FRAME) begin
        if (!sample && mdio_watch_ones >= 32) begin
          mdio_watch_position = 0;
          mdio_wire_start     = $realtime;
        end
        mdio_watch_ones = sample ? mdio_watch_ones + 1 : 0;
      end else begin
        mdio_watch_position++;
      end
      if (mdio_watch_position != NO_FRAME) begin
        if (mdio_watch_position < 14) mdio_watch_header = {mdio_watch_header[12:0], sample};
        if (mdio_watch_position == 13) mdio_wire_header = mdio_watch_header;
        if (mdio_watch_position == 31) begin
          if (mdio_watch_header[11:10] == 2'b10 && mdio_watch_header[4:0] == 5'd1)
            bmsr_reads[mdio_watch_header[9:5]]++;
          mdio_done_header    = mdio_watch_header;
          mdio_wire_header    = '0;
          mdio_watch_position = NO_FRAME;
          mdio_operations++;
        end
      end
    end
  end

  function automatic logic [13:0] mdio_read_header(int phy, int register);
    return {2'b01, 2'b10, 5'(phy), 5'(register)};
  endfunction

  // frames for port 0 alone from tap 1 and for port 1 alone from tap 6: port
  // 0 sends them or refuses them all as down, port 1 sends its own
  task automatic link_traffic(bit port0_up, string what);
    int first [2];
    lane_config(1, 32'h1F, 1);
    lane_config(6, 32'h1F, 2);
    fetch_port(0);
    fetch_port(1);
    mark_counts();
    first = '{tap_sends[1].size(), tap_sends[6].size()};
    for (int i = 0; i < 4; i++) send_frame(1, make_frame(i % 3, 0, 100 + 30 * i));
    for (int i = 0; i < 3; i++) send_frame(6, make_frame(i % 3, 1, 80 + 50 * i));
    quiet();
    fetch_port(0);
    fetch_port(1);
    expect_since(port_count(0, CNT_TX_FRAMES), port0_up ? 4 : 0, what);
    expect_since(port_count(0, CNT_PORT_DOWN), port0_up ? 0 : 4, what);
    if (sent_on(0, 1, first[0]) != (port0_up ? 4 : 0))
      fail($sformatf("%s: %0d frames on port 0, expected %0d", what, sent_on(0, 1, first[0]),
                     port0_up ? 4 : 0));
    expect_since(port_count(1, CNT_TX_FRAMES), 3, what);
    if (sent_on(1, 6, first[1]) != 3)
      fail($sformatf("%s: %0d frames on port 1, expected 3", what, sent_on(1, 6, first[1])));
    for (int port = 0; port < 2; port++) check_port_outcomes(port, what);
  endtask

  // waits for STATUS[16 + port] and returns the time it took
  task automatic wait_link(int port, bit up, real limit_us, output real taken);
    logic [31:0] value;
    real         start;
    start = $realtime;
    forever begin
      reg_read(REG_STATUS, value);
      if (value[16 + port] == up) break;
      if ($realtime - start > limit_us * US) begin
        fail($sformatf("port %0d link not %s within %.0f us", port, up ? "up" : "down", limit_us));
        break;
      end
      #(1 * US);
    end
    taken = $realtime - start;
  endtask

  task automatic mdio_wait_idle(output logic [31:0] value);
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_MDIO_STATUS, value);
      if (!value[31]) return;
      #(2 * US);
    end
    fail("MDIO command still busy after 200 us");
  endtask

  // tool-port link from in-band status, forced up, or BMSR polled over MDIO,
  // with a phy on port 0 whose in-band status is off
  task automatic test_link_source();
    logic [7:0]  status;
    logic [31:0] value;
    real         taken;
    real         start;
    real         release_after;
    real         cycle_time;
    int          reads;
    int          operations;
    longint      distance;
    tb_port_lossy(0, 1);
    bring_up();
    reg_check(ADDRESS_TOOL_PHY, 32'h0000_0908);
    reg_write(ADDRESS_LINK_SOURCE, 32'(SOURCE_INBAND));

    // in-band: no status from port 0's phy, so it is down and refuses
    tool_inband[0] = 1'b0;
    wait_link(0, 1'b0, 20.0, taken);
    link_traffic(1'b0, "in-band source, in-band status off");

    // forced up, even with the phy's link down
    reg_write(ADDRESS_LINK_SOURCE, 32'(SOURCE_FORCED));
    reg_check(ADDRESS_LINK_SOURCE, 32'(SOURCE_FORCED));
    wait_link(0, 1'b1, 20.0, taken);
    tool_link[0] = 1'b0;
    link_traffic(1'b1, "forced up, phy link down");
    tool_link[0] = 1'b1;

    // polled: up, down and up again, and port 1 on in-band never read
    reads = bmsr_reads[9];
    // the phy's link fell in the forced phase, so its BMSR link bit reads 0
    // once and the port comes up in the next round
    reg_write(ADDRESS_LINK_SOURCE, 32'(SOURCE_MDIO));
    reg_check(ADDRESS_LINK_SOURCE, 32'(SOURCE_MDIO));
    wait_link(0, 1'b1, 600.0, taken);
    link_traffic(1'b1, "polled, BMSR link up");
    tool_link[0] = 1'b0;
    wait_link(0, 1'b0, 500.0, taken);
    note($sformatf("polled port 0 down %.1f us after its phy's link fell", taken / US));
    if (taken > 483.0 * US) fail("polled link fell later than 483 us");
    link_traffic(1'b0, "polled, BMSR link down");
    tool_link[0] = 1'b1;
    wait_link(0, 1'b1, 900.0, taken);
    note($sformatf("polled port 0 up %.1f us after its phy's link rose", taken / US));
    link_traffic(1'b1, "polled, BMSR link up again");
    if (bmsr_reads[9] != reads) fail("port 1 BMSR read while port 1 is on in-band status");

    // a host read of port 0's BMSR sets its link at once
    tool_link[0] = 1'b0;
    #(2 * US);
    reg_write(REG_MDIO_CMD, {16'h0, 5'd0, 1'b1, 5'd8, 5'd1});
    mdio_wait_idle(value);
    reg_read(REG_STATUS, value);
    if (value[16]) fail("port 0 still up after a host read of its BMSR with the link down");
    tool_link[0] = 1'b1;
    wait_link(0, 1'b1, 900.0, taken);

    // a host command while a poll's read is on the wire: accepted, busy at
    // once, run after the poll, a second command refused
    reg_write(ADDRESS_LINK_SOURCE, 32'(SOURCE_MDIO));
    while (mdio_wire_header != mdio_read_header(8, 1)) #(100 * NS);
    operations = mdio_operations;
    start = $realtime;
    reg_write(REG_MDIO_CMD, {16'h0, 5'd0, 1'b1, 5'd17, 5'd22});
    reg_check(REG_MDIO_STATUS, 32'h8000_0000, 32'h8000_0000);
    reg_write(REG_MDIO_CMD, {16'h0, 5'd0, 1'b1, 5'd18, 5'd23}, ST_RANGE);
    if (mdio_operations != operations) fail("the poll's read ended before the host command was written");
    while (mdio_operations == operations) #(100 * NS);
    while (mdio_wire_header == '0 && mdio_operations == operations + 1) #(100 * NS);
    note($sformatf("host command on the wire %.1f us after its write", (mdio_wire_start - start) / US));
    if (mdio_wire_header != mdio_read_header(17, 22) && mdio_done_header != mdio_read_header(17, 22))
      fail($sformatf("operation after the poll has header %04h, not the host read",
                     mdio_wire_header == '0 ? mdio_done_header : mdio_wire_header));
    // the start bit follows the 32-bit preamble
    if (mdio_wire_start - start > (33.3 + 32 * 0.512) * US) fail("host command waited more than 33.3 us");
    mdio_wait_idle(value);
    if (value[15:0] != {3'b101, 5'd17, 3'b010, 5'd22})
      fail($sformatf("host read during polling returned %04h", value[15:0]));

    // TOOL_PHY steers the poll to another address
    reads = bmsr_reads[21];
    reg_write(ADDRESS_TOOL_PHY, 32'h0000_0915);
    wait_link(0, 1'b0, 100.0, taken);
    if (bmsr_reads[21] == reads) fail("no BMSR read at the address written to TOOL_PHY");
    reg_write(ADDRESS_TOOL_PHY, 32'h0000_0908);
    wait_link(0, 1'b1, 100.0, taken);

    // reserved source
    reg_write(ADDRESS_LINK_SOURCE, 32'h3, ST_RANGE);
    reg_write(ADDRESS_LINK_SOURCE, 32'hE, ST_RANGE);
    reg_check(ADDRESS_LINK_SOURCE, 32'(SOURCE_MDIO));

    // both ports polled, port 1's in-band status off as well
    tool_inband[1] = 1'b0;
    reg_write(ADDRESS_LINK_SOURCE, 32'(SOURCE_MDIO | SOURCE_MDIO << 2));
    tool_link[1] = 1'b0;
    wait_link(1, 1'b0, 500.0, taken);
    tool_link[1] = 1'b1;
    wait_link(1, 1'b1, 900.0, taken);
    link_traffic(1'b1, "both ports polled");

    // core resets held by the lock and released so that a STATUS read reaches
    // the core in the cycles around the end: both sources are back at
    // polling and both links down until the first round's reads
    reg_write(ADDRESS_LINK_SOURCE, 32'(SOURCE_FORCED | SOURCE_FORCED << 2));
    cycle_time    = 1.0e6 / 93.75;
    release_after = 300.0 * NS;
    for (int trial = 0; trial < 8; trial++) begin
      real step;
      match_parity(trial % 2);
      lock_loss(1'b1);
      #(1 * US);
      step = trial == 0 ? release_after : release_after + (trial - 4) * 0.5 * cycle_time;
      fork
        qspi_access(1'b0, REG_STATUS, '0, status, value);
        begin
          #(step);
          lock_loss(1'b0);
        end
      join
      distance = request_cycle - reset_end_cycle;
      if (trial == 0) release_after = release_after + real'(distance) * cycle_time;
      else distances_seen[int'(distance)] = 1;
      note($sformatf("STATUS read %0d cycles after the core reset ended: status %02h, %08h",
                     distance, status, value));
      if (distance >= 0 && status != ST_OK)
        fail($sformatf("read in cycle %0d after the core reset: status %02h", distance, status));
      if (status == ST_OK && value[17:16] != 2'b00)
        fail($sformatf("tool links %b in the first read after a core reset", value[17:16]));
      reg_check(ADDRESS_LINK_SOURCE, 32'hA);
      reg_check(ADDRESS_TOOL_PHY, 32'h0000_0908);
      wait_link(0, 1'b1, 40.0, taken);
      wait_link(1, 1'b1, 110.0, taken);
      tb_port_disturb(0, 0, now_ps());
      tb_port_disturb(1, 0, now_ps());
      reg_write(ADDRESS_LINK_SOURCE, 32'(SOURCE_FORCED | SOURCE_FORCED << 2));
    end
    if (!distances_seen.exists(0))
      fail("no STATUS read reached the core in the first cycle after the core reset");
    reg_write(ADDRESS_LINK_SOURCE, 32'hA);
    wait_link(0, 1'b1, 100.0, taken);
    wait_link(1, 1'b1, 100.0, taken);
    link_traffic(1'b1, "polled after core resets");
    tool_inband[0] = 1'b1;
    tool_inband[1] = 1'b1;
    finish_checks();
  endtask

  // duplicate removal seen at the pins
  // Frames of one signature or one bucket leave the taps at least 6 us apart,
  // so the table sees them in pin order and at the ages measured on the pins,
  // and the pins-only build can stand the model in for the table. Each frame
  // is also checked against the outcome the test intends, so a decision on
  // which the design and the model agree must still be the right one.
  localparam int  VAR_KEEP_CHECKSUM = 128;
  localparam real DUP_SPACING_US    = 6.0;
  localparam real DUP_MARGIN_US     = 3.0;
  localparam real DUP_AIM_NS        = 100.0;

  bit  dup_forwarded [int];
  int  dup_out_mark [2];
  real dup_last_end = 0.0;

  function automatic longint dup_bucket(int frame);
    return tb_frame_signature(frame, 32'h1F) & 64'hFFF;
  endfunction

  // sends a frame the spacing after the last one of the test has ended
  task automatic dup_send(int tap, int frame, bit forwarded, output int send);
    real ready;
    ready = dup_last_end + DUP_SPACING_US * US;
    if ($realtime < ready) #(ready - $realtime);
    send_wait(tap, frame, send);
    dup_last_end = real'(tb_send_end(send));
    dup_forwarded[send] = forwarded;
  endtask

  // sends a frame whose last byte leaves the tap at end_time
  task automatic dup_send_at(int tap, int frame, real end_time, bit forwarded, output int send);
    real duration;
    real error;
    duration = real'(8 + tb_frame_size(frame)) * 8.0 * NS;
    if ($realtime < end_time - duration) #(end_time - duration - $realtime);
    send_wait(tap, frame, send);
    dup_forwarded[send] = forwarded;
    error = real'(tb_send_end(send)) - end_time;
    if (error > DUP_AIM_NS * NS || error < -DUP_AIM_NS * NS)
      fail($sformatf("frame %0d on tap %0d ended %.1f ns off its time", send, tap, error / NS));
  endtask

  // duplicate and forwarded counts of every lane and the table counts
  task automatic dup_fetch();
    for (int lane = 0; lane < 8; lane++) fetch_counts(lane_count(lane, CNT_DUPLICATE), 2);
    fetch_counts(TABLE_COUNTER_BASE, 4);
  endtask

  task automatic dup_begin();
    dup_forwarded.delete();
    dup_fetch();
    mark_counts();
    dup_out_mark = out_count;
  endtask

  function automatic longint dup_lanes_since(int cause);
    longint total;
    total = 0;
    for (int lane = 0; lane < 8; lane++) begin
      int index;
      index = lane_count(lane, cause);
      total = total + since(index);
    end
    return total;
  endfunction

  // outcome of every frame on both ports, the counts and the frames out
  task automatic dup_end(string what, int live, int expired);
    int     duplicates;
    int     forwarded;
    longint counts [4];
    quiet();
    dup_fetch();
    duplicates = 0;
    forwarded  = 0;
    foreach (dup_forwarded[send]) begin
      if (dup_forwarded[send]) forwarded++;
      else duplicates++;
      for (int port = 0; port < 2; port++)
        if ((out_start(port, send) >= 0) != dup_forwarded[send])
          fail($sformatf("%s: frame %0d of tap %0d %s port %0d, expected %s", what, send,
                         tb_send_tap(send), out_start(port, send) >= 0 ? "left on" : "never left on",
                         port, dup_forwarded[send] ? "forwarded" : "dropped"));
    end
    counts[0] = dup_lanes_since(CNT_DUPLICATE);
    counts[1] = dup_lanes_since(CNT_FORWARDED);
    counts[2] = since(TABLE_COUNTER_BASE + CNT_LIVE_EVICT);
    counts[3] = since(TABLE_COUNTER_BASE + CNT_EXPIRED_EVICT);
    note($sformatf("%s: %0d duplicates, %0d forwarded, %0d live and %0d expired evictions, %0d probes",
                   what, counts[0], counts[1], counts[2], counts[3],
                   since(TABLE_COUNTER_BASE + CNT_PROBES)));
    if (counts[0] != longint'(duplicates) || counts[1] != longint'(forwarded))
      fail($sformatf("%s: CNT_DUPLICATE rose by %0d and CNT_FORWARDED by %0d over the lanes, expected %0d and %0d",
                     what, counts[0], counts[1], duplicates, forwarded));
    if (counts[2] != longint'(live) || counts[3] != longint'(expired))
      fail($sformatf("%s: CNT_LIVE_EVICT rose by %0d and CNT_EXPIRED_EVICT by %0d, expected %0d and %0d",
                     what, counts[2], counts[3], live, expired));
    if (since(TABLE_COUNTER_BASE + CNT_PROBES) != longint'(duplicates) + longint'(forwarded))
      fail($sformatf("%s: CNT_PROBES rose by %0d, expected %0d", what,
                     since(TABLE_COUNTER_BASE + CNT_PROBES), duplicates + forwarded));
    for (int port = 0; port < 2; port++)
      if (out_count[port] - dup_out_mark[port] != forwarded)
        fail($sformatf("%s: %0d frames left port %0d, expected %0d", what,
                       out_count[port] - dup_out_mark[port], port, forwarded));
  endtask

  // each mask bit alone, on two taps: a copy with that field changed is
  // dropped, and copies that also differ in one payload byte or in a field
  // outside the mask are forwarded
  task automatic test_dup_masks();
    // mask bit, layer 3, tags, field changed, field outside the mask, tag inserted
    int cases [10][6] = '{
      '{MASK_MAC,  IPV4,  0, VAR_MAC,                          VAR_TTL | VAR_KEEP_CHECKSUM, 0},
      '{MASK_MAC,  OTHER, 1, VAR_MAC,                          VAR_VLAN,                    0},
      '{MASK_VLAN, IPV4,  1, VAR_VLAN,                         VAR_MAC,                     0},
      '{MASK_VLAN, IPV6,  2, VAR_VLAN,                         VAR_TOS,                     0},
      '{MASK_VLAN, IPV4,  0, 0,                                VAR_CHECKSUM,                1},
      '{MASK_TTL,  IPV4,  0, VAR_TTL | VAR_KEEP_CHECKSUM,      VAR_TOS | VAR_KEEP_CHECKSUM, 0},
      '{MASK_TTL,  IPV6,  1, VAR_TTL,                          VAR_TOS,                     0},
      '{MASK_TOS,  IPV4,  1, VAR_TOS | VAR_KEEP_CHECKSUM,      VAR_TTL | VAR_KEEP_CHECKSUM, 0},
      '{MASK_TOS,  IPV6,  0, VAR_TOS,                          VAR_TTL,                     0},
      '{MASK_CSUM, IPV4,  2, VAR_CHECKSUM,                     VAR_TTL | VAR_KEEP_CHECKSUM, 0}};
    bring_up();
    dup_begin();
    foreach (cases[index]) begin
      int mask;
      int first;
      int second;
      int length;
      int serial;
      int copy_tags;
      int original;
      int copy;
      int payload;
      int other;
      mask      = 1 << cases[index][0];
      first     = index % 8;
      second    = (index + 3) % 8;
      length    = 80 + 17 * index;
      copy_tags = cases[index][2] + cases[index][5];
      unique_next++;
      serial   = unique_next * 7919;
      original = tb_frame_build(cases[index][1], cases[index][2], length, serial, 0, -1);
      copy     = tb_frame_build(cases[index][1], copy_tags, length + 4 * cases[index][5], serial,
                                cases[index][3], -1);
      payload  = tb_frame_build(cases[index][1], copy_tags, length + 4 * cases[index][5], serial,
                                cases[index][3] | VAR_PAYLOAD, -1);
      other    = tb_frame_build(cases[index][1], cases[index][2], length, serial,
                                cases[index][4], -1);

      // the inputs themselves, by the model's signature
      if (tb_frame_signature(copy, mask) != tb_frame_signature(original, mask)
          || tb_frame_signature(copy, 0) == tb_frame_signature(original, 0)
          || tb_frame_signature(payload, mask) == tb_frame_signature(original, mask)
          || tb_frame_signature(other, mask) == tb_frame_signature(original, mask))
        fail($sformatf("dup_masks case %0d: copies do not differ as intended under mask %02h",
                       index, mask));

      reg_write(REG_LANE_BASE + 16'(16 * first + LANE_REG_MASK), 32'(mask));
      reg_write(REG_LANE_BASE + 16'(16 * second + LANE_REG_MASK), 32'(mask));
      dup_send(first, original, 1'b1, last_send);
      dup_send(second, copy, 1'b0, last_send);
      dup_send(second, payload, 1'b1, last_send);
      dup_send(first, other, 1'b1, last_send);
    end
    dup_end("dup_masks", 0, 0);
    finish_checks();
  endtask

  // one packet copied 3 us inside the window and 3 us outside it, measured
  // from its first copy, and another copied 3 us outside it
  task automatic dup_window_round(int window, int tap);
    int  held;
    int  other;
    int  send_held;
    int  send_other;
    int  send_inside;
    int  send_after;
    int  send_outside;
    real held_end;
    real other_end;
    held  = make_frame(IPV4, tap % 3, 90 + tap);
    other = make_frame(IPV6, (tap + 1) % 3, 120 + tap);
    while (dup_bucket(other) == dup_bucket(held)) other = make_frame(IPV6, (tap + 1) % 3, 120 + tap);

    dup_send(tap, held, 1'b1, send_held);
    send_wait((tap + 1) % 8, other, send_other);
    dup_forwarded[send_other] = 1'b1;
    held_end  = real'(tb_send_end(send_held));
    other_end = real'(tb_send_end(send_other));
    dup_send_at((tap + 2) % 8, held, held_end + (real'(window) - DUP_MARGIN_US) * US, 1'b0,
                send_inside);
    fork
      dup_send_at((tap + 3) % 8, held, held_end + (real'(window) + DUP_MARGIN_US) * US, 1'b1,
                  send_after);
      dup_send_at((tap + 4) % 8, other, other_end + (real'(window) + DUP_MARGIN_US) * US, 1'b1,
                  send_outside);
    join
    dup_last_end = real'(tb_send_end(send_outside));
    note($sformatf("window %0d us: copies %.3f and %.3f us after the first, another %.3f us after its first",
                   window, (real'(tb_send_end(send_inside)) - held_end) / US,
                   (real'(tb_send_end(send_after)) - held_end) / US,
                   (real'(tb_send_end(send_outside)) - other_end) / US));
  endtask

  // copies just inside and just outside the default window, then the same
  // after a WINDOW write
  task automatic test_dup_window();
    bring_up();
    dup_begin();
    dup_window_round(250, 0);
    #(DUP_SPACING_US * US);
    reg_write(REG_WINDOW, 32'd37);
    reg_check(REG_WINDOW, 32'd37);
    dup_last_end = $realtime;
    dup_window_round(37, 4);
    dup_end("dup_window", 0, 0);
    finish_checks();
  endtask

  // a frame of the bank whose bucket no earlier frame of the test took
  function automatic int dup_bank_frame(int bank, int l3, int tags, int length,
                                        ref longint taken [$]);
    int frame;
    forever begin
      bit free;
      frame = make_frame(l3, tags, length);
      free  = (tb_frame_signature(frame, 32'h1F) & 64'h7) == longint'(bank);
      foreach (taken[i]) if (taken[i] == dup_bucket(frame)) free = 1'b0;
      if (free) break;
    end
    taken.push_back(dup_bucket(frame));
    return frame;
  endfunction

  // one frame for each bank, each on its own tap, all ending at end_time
  task automatic dup_send_banks(int frames [8], int shift, real end_time, bit forwarded);
    for (int bank = 0; bank < 8; bank++) begin
      workers++;
      fork
        automatic int  tap      = (shift + bank) % 8;
        automatic int  frame    = frames[bank];
        automatic real end_at   = end_time;
        automatic bit  expected = forwarded;
        begin
          dup_send_at(tap, frame, end_at, expected, last_send);
          workers--;
        end
      join_none
    end
    while (workers != 0) #(100 * NS);
  endtask

  // In one bucket of every bank, six signatures evict the oldest ways while
  // they are live, copies of evicted frames are forwarded and copies of kept
  // ones dropped. Then, with a 20 us window, the oldest way of another bucket
  // is taken once it has expired. The eight banks run side by side.
  task automatic test_dup_evict();
    // frame (0 the first, 1 to 5 its bucket mates) and outcome of each step
    int     order [14]     = '{0, 1, 2, 3, 4, 5, 0, 3, 4, 5, 1, 0, 2, 3};
    bit     forwarded [14] = '{1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 1, 0, 1, 1};
    int     live [6][8];
    int     expired [5][8];
    longint taken [$];
    real    start;
    bring_up();
    dup_begin();

    for (int bank = 0; bank < 8; bank++) begin
      live[0][bank]    = dup_bank_frame(bank, IPV4, bank % 3, 80 + 8 * bank, taken);
      expired[0][bank] = dup_bank_frame(bank, IPV6, (bank + 1) % 3, 100 + 8 * bank, taken);
      for (int i = 1; i < 6; i++)
        live[i][bank] = tb_frame_bucket_mate(live[0][bank], 32'h1F, 400 + 8 * bank + i);
      for (int i = 1; i < 5; i++)
        expired[i][bank] = tb_frame_bucket_mate(expired[0][bank], 32'h1F, 500 + 8 * bank + i);
      for (int i = 1; i < 6; i++)
        if (dup_bucket(live[i][bank]) != dup_bucket(live[0][bank])
            || tb_frame_signature(live[i][bank], 32'h1F) == tb_frame_signature(live[0][bank], 32'h1F))
          fail($sformatf("dup_evict: no bucket mate %0d in bank %0d", i, bank));
      for (int i = 1; i < 5; i++)
        if (dup_bucket(expired[i][bank]) != dup_bucket(expired[0][bank])
            || tb_frame_signature(expired[i][bank], 32'h1F) == tb_frame_signature(expired[0][bank], 32'h1F))
          fail($sformatf("dup_evict: no bucket mate %0d in bank %0d", i, bank));
    end

    // all ways live, steps 10 us apart
    start = $realtime + DUP_SPACING_US * US;
    foreach (order[step])
      dup_send_banks(live[order[step]], step, start + 10.0 * step * US, forwarded[step]);

    // ways 0 and 1 expired, 2 and 3 live when the fifth signature arrives
    #(DUP_SPACING_US * US);
    reg_write(REG_WINDOW, 32'd20);
    start = $realtime + DUP_SPACING_US * US;
    for (int i = 0; i < 5; i++) dup_send_banks(expired[i], i, start + 8.0 * i * US, 1'b1);
    dup_send_banks(expired[3], 5, start + 38.0 * US, 1'b0);
    dup_send_banks(expired[1], 6, start + 44.0 * US, 1'b1);
    dup_end("dup_evict", 48, 16);
    finish_checks();
  endtask

  // byte-range blanks
  // A register holds the offset in [10:0], the length in [26:16] and the
  // layer-3 anchor in bit 31. Each test records the outcome it intends for
  // every frame, as the duplicate tests do, and checks the model agrees.
  function automatic logic [31:0] blank_value(int offset, int length, bit layer3);
    return {layer3, 4'd0, 11'(length), 5'd0, 11'(offset)};
  endfunction

  function automatic logic [15:0] lane_register(int lane, int offset);
    return REG_LANE_BASE + 16'(16 * lane + offset);
  endfunction

  function automatic int blank_start(logic [31:0] range, int tags);
    return int'(range[10:0]) + (range[31] ? 14 + 4 * tags : 0);
  endfunction

  function automatic int blank_end(logic [31:0] range, int tags);
    return blank_start(range, tags) + int'(range[26:16]);
  endfunction

  // a change at this byte leaves the hashed stream alone
  function automatic bit blank_hides(logic [31:0] range_a, logic [31:0] range_b, int mask,
                                     int tags, int hashed_end, int position);
    if (position >= hashed_end) return 1'b1;
    if (mask[MASK_VLAN] && position >= 12 && position < 12 + 4 * tags) return 1'b1;
    if (position >= blank_start(range_a, tags) && position < blank_end(range_a, tags)) return 1'b1;
    return position >= blank_start(range_b, tags) && position < blank_end(range_b, tags);
  endfunction

  // bytes that steer the parser: tags, ethertype, IP header length and length fields
  function automatic bit blank_parsed(int l3, int tags, int position);
    int start;
    start = 14 + 4 * tags;
    if (position >= 12 && position < start) return 1'b1;
    if (l3 == IPV4) return position == start || position == start + 2 || position == start + 3;
    if (l3 == IPV6) return position == start + 4 || position == start + 5;
    return 1'b0;
  endfunction

  int blank_lane_mask [8];

  task automatic blank_masks(logic [7:0] lanes, int mask);
    for (int lane = 0; lane < 8; lane++) begin
      if (!lanes[lane] || blank_lane_mask[lane] == mask) continue;
      reg_write(lane_register(lane, LANE_REG_MASK), 32'(mask));
      blank_lane_mask[lane] = mask;
    end
  endtask

  // stages both ranges of every lane in the map and applies them in one write
  task automatic blank_set(logic [7:0] lanes, logic [31:0] range_a, logic [31:0] range_b);
    for (int lane = 0; lane < 8; lane++) begin
      if (!lanes[lane]) continue;
      reg_write(lane_register(lane, LANE_REG_BLANK_A), range_a);
      reg_write(lane_register(lane, LANE_REG_BLANK_B), range_b);
    end
    reg_write(REG_BLANK_APPLY, 32'(lanes));
  endtask

  // a frame and its intended outcome, spaced as the duplicate tests space
  // theirs or sent as soon as the tap is free
  task automatic blank_send(int tap, int frame, bit forwarded, bit spaced);
    int send;
    if (spaced) begin
      dup_send(tap, frame, forwarded, send);
    end else begin
      send_wait(tap, frame, send);
      dup_forwarded[send] = forwarded;
    end
  endtask

  // the model must agree with the outcome the test intends for a copy
  function automatic void blank_intent(string what, int original, int copy, bit forwarded,
                                       int mask, logic [31:0] range_a, logic [31:0] range_b);
    bit same;
    same = tb_frame_blank_signature(copy, mask, range_a, range_b)
           == tb_frame_blank_signature(original, mask, range_a, range_b);
    if (same == forwarded)
      fail($sformatf("%s: the model %s the copy, the test means it to be %s", what,
                     same ? "matches" : "does not match", forwarded ? "forwarded" : "dropped"));
  endfunction

  // one packet on the first tap, then copies on the other two: changed at the
  // first and last byte of each range, and one byte before and after it
  task automatic blank_case(int index, int l3, int tags, int length, int mask,
                            logic [31:0] range_a, logic [31:0] range_b, bit spaced);
    logic [7:0]  lanes;
    logic [31:0] ranges [2];
    int          taps [3];
    int          original;
    int          hashed_end;
    int          sent;
    taps = '{index % 8, (index + 3) % 8, (index + 6) % 8};
    lanes = 8'(1 << taps[0] | 1 << taps[1] | 1 << taps[2]);
    ranges = '{range_a, range_b};
    hashed_end = length - 4;
    blank_masks(lanes, mask);
    blank_set(lanes, range_a, range_b);
    original = make_frame(l3, tags, length);
    blank_send(taps[0], original, 1'b1, spaced);
    sent = 0;
    for (int r = 0; r < 2; r++) begin
      int start;
      int stop;
      int positions [3];
      start = blank_start(ranges[r], tags);
      stop  = blank_end(ranges[r], tags);
      positions = '{start, start - 1, stop};
      for (int k = 0; k < 3; k++) begin
        int  copy;
        int  position;
        bit  forwarded;
        string what;
        position = positions[k];
        if (ranges[r][26:16] == 0 && k > 0) continue;
        what = $sformatf("blank case %0d range %s byte %0d", index, r == 0 ? "A" : "B", position);
        if (position < 0 || position >= hashed_end) continue;
        if (k == 0 && ranges[r][26:16] != 0) begin
          // inside: the first and the last hashed byte of the range
          stop = stop < hashed_end ? stop : hashed_end;
          copy = tb_frame_poke(tb_frame_poke(original, start, 'h5A), stop - 1, 'hA5);
          forwarded = 1'b0;
          if (blank_parsed(l3, tags, start) || blank_parsed(l3, tags, stop - 1))
            fail($sformatf("%s: the copy changes a byte the parser reads", what));
        end else begin
          copy = tb_frame_poke(original, position, 'h3C);
          forwarded = !blank_hides(range_a, range_b, mask, tags, hashed_end, position);
          if (blank_parsed(l3, tags, position))
            fail($sformatf("%s: the copy changes a byte the parser reads", what));
        end
        blank_intent(what, original, copy, forwarded, mask, range_a, range_b);
        blank_send(taps[1 + sent % 2], copy, forwarded, spaced);
        sent++;
      end
    end
  endtask

  // the cases of blank_match; the first twelve cover 0, 1 and 2 tags, tag
  // removal off and on, and each anchor for each range
  task automatic blank_match_case(int index, bit spaced);
    int          tags;
    int          mask;
    int          l3;
    int          length;
    logic [31:0] range_a;
    logic [31:0] range_b;
    tags   = index / 4;
    mask   = (index / 2) % 2 == 1 ? 1 << MASK_VLAN : 0;
    l3     = index % 3;
    length = 110 + 4 * tags + 3 * index;
    if (index % 2 == 0) begin
      range_a = blank_value(30 + index % 3, 2 + index % 5, 1'b0);
      range_b = blank_value(30 + index % 5, 1 + index % 6, 1'b1);
    end else begin
      range_a = blank_value(8 + index % 5, 2 + index % 7, 1'b1);
      range_b = blank_value(60 + index % 3, 5 + index % 4, 1'b0);
    end
    case (index)
      // overlapping ranges
      12: begin
        tags = 1; mask = 0; l3 = IPV4; length = 120;
        range_a = blank_value(40, 8, 1'b0);
        range_b = blank_value(44, 8, 1'b0);
      end
      // a range running past hashed_end, and a disabled one
      13: begin
        tags = 1; mask = 0; l3 = OTHER; length = 120;
        range_a = blank_value(100, 2047, 1'b0);
        range_b = blank_value(30, 0, 1'b1);
      end
      // a range that starts past the frame, and a single byte
      14: begin
        tags = 2; mask = 1 << MASK_VLAN; l3 = IPV6; length = 130;
        range_a = blank_value(2047, 2047, 1'b1);
        range_b = blank_value(64, 1, 1'b0);
      end
      // far into a long frame
      15: begin
        tags = 1; mask = 1 << MASK_VLAN; l3 = OTHER; length = 600;
        range_a = blank_value(580, 2047, 1'b0);
        range_b = blank_value(480, 30, 1'b1);
      end
      default: ;
    endcase
    blank_case(index, l3, tags, length, mask, range_a, range_b, spaced);
  endtask

  task automatic test_blank_match();
    bring_up();
    foreach (blank_lane_mask[lane]) blank_lane_mask[lane] = 32'h1F;
    dup_begin();
    for (int index = 0; index < 16; index++) blank_match_case(index, 1'b0);
    dup_end("blank_match", 0, 0);
    finish_checks();
  endtask

  // frames with their intended outcomes, one after another with the duplicate
  // tests' spacing, or each tap's frames back to back and the taps side by side
  task automatic blank_burst(int taps [$], int frames [$], bit forwarded [$], bit spaced);
    int first [8];
    int queued [8];
    int index [8];
    if (spaced) begin
      foreach (frames[i]) blank_send(taps[i], frames[i], forwarded[i], 1'b1);
      return;
    end
    for (int tap = 0; tap < 8; tap++) begin
      first[tap]  = tap_sends[tap].size();
      queued[tap] = 0;
      index[tap]  = 0;
    end
    foreach (frames[i]) begin
      if (queued[taps[i]] == 0 && !tap_idle(taps[i]))
        fail($sformatf("blank burst: tap %0d still busy", taps[i]));
      send_frame(taps[i], frames[i]);
      queued[taps[i]]++;
    end
    for (int tap = 0; tap < 8; tap++)
      while (tap_sends[tap].size() < first[tap] + queued[tap]) #(50 * NS);
    foreach (frames[i]) begin
      dup_forwarded[tap_sends[taps[i]][first[taps[i]] + index[taps[i]]]] = forwarded[i];
      index[taps[i]]++;
    end
  endtask

  // a copy of the packet with tags tags, changed at the count-th byte of the
  // layer-3 range that the parser leaves alone, or at its last such byte
  function automatic int blank_tag_copy(int l3, int tags, int original_tags, int length,
                                        int serial, int variant, logic [31:0] range, int count);
    int copy;
    int start;
    int seen;
    int last;
    copy  = tb_frame_build(l3, tags, length + 4 * (tags - original_tags), serial, variant, -1);
    start = blank_start(range, tags);
    seen  = 0;
    last  = -1;
    for (int position = start; position < blank_end(range, tags); position++) begin
      if (blank_parsed(l3, tags, position)) continue;
      if (seen == count) return tb_frame_poke(copy, position, 'h69);
      seen++;
      last = position;
    end
    return tb_frame_poke(copy, last, 'h96);
  endfunction

  // a tap clock stopped inside an untagged frame for 2 us, the frame reported cut
  task automatic blank_cut(int tap, int frame, int cut_bytes);
    send_frame(tap, frame, 0, 12, -1, cut_bytes);
    while (!tap_stopped[tap]) #(20 * NS);
    flush_frame(tap, cut_bytes);
    #(2 * US);
    set_tap_clock(tap, MODE_RUN);
    #(1 * US);
  endtask

  // BR-1: a layer-3 range at offset 0 to 7 on tagged copies that follow an
  // untagged frame, a tagged frame or a frame cut by clock loss on their own
  // taps, and a copy with another VLAN ID. With tag removal the copies carry
  // other tag counts and the VLAN ID copy is a duplicate too.
  task automatic blank_tags_round(int round, int offset, bit removal, bit spaced);
    logic [7:0]  lanes;
    logic [31:0] range_a;
    logic [31:0] range_b;
    int          taps [5];
    int          mask;
    int          l3;
    int          tags;
    int          other;
    int          length;
    int          serial;
    int          original;
    int          copies [4];
    int          copy_tags [3];
    bit          copy_forwarded [4];
    int          cut_frame;
    int          send_taps [$];
    int          send_frames [$];
    bit          send_forwarded [$];
    for (int i = 0; i < 5; i++) taps[i] = (round + 2 * i) % 8;
    lanes = 8'(1 << taps[0] | 1 << taps[1] | 1 << taps[2] | 1 << taps[3] | 1 << taps[4]);
    mask    = removal ? 1 << MASK_VLAN : 0;
    tags    = 1 + round % 2;
    other   = 3 - tags;
    l3      = (round / 2) % 2 == 0 ? IPV4 : OTHER;
    length  = 96 + 4 * tags + round;
    range_a = blank_value(offset, 8, 1'b1);
    range_b = blank_value(40 + round % 4, 3, 1'b1);
    copy_tags = removal ? '{other, tags, 0} : '{tags, tags, tags};
    blank_masks(lanes, mask);
    blank_set(lanes, range_a, range_b);

    unique_next++;
    serial   = unique_next * 7919;
    original = tb_frame_build(l3, tags, length, serial, 0, -1);
    for (int k = 0; k < 3; k++)
      copies[k] = blank_tag_copy(l3, copy_tags[k], tags, length, serial, 0, range_a, k);
    copies[3] = tb_frame_build(l3, tags, length, serial, VAR_VLAN, -1);
    copy_forwarded = '{1'b0, 1'b0, 1'b0, !removal};
    for (int k = 0; k < 4; k++)
      blank_intent($sformatf("blank_tags round %0d copy %0d", round, k), original, copies[k],
                   copy_forwarded[k], mask, range_a, range_b);

    // the packet, after a tagged frame or an untagged one on its tap
    send_taps      = '{taps[0], taps[0]};
    send_frames    = '{make_frame(IPV6, (round + 1) % 4 < 2 ? other : 0, 70), original};
    send_forwarded = '{1'b1, 1'b1};
    blank_burst(send_taps, send_frames, send_forwarded, spaced);
    #(1 * US);

    // copies after an untagged frame, a tagged one with the other count, an
    // untagged one, and a cut one
    cut_frame      = make_frame(IPV4, 0, 200);
    send_taps      = '{taps[1], taps[1], taps[2], taps[2], taps[3], taps[3]};
    send_frames    = '{make_frame(IPV6, 0, 72), copies[0], make_frame(IPV4, other, 78), copies[1],
                       make_frame(OTHER, 0, 66), copies[3]};
    send_forwarded = '{1'b1, copy_forwarded[0], 1'b1, copy_forwarded[1], 1'b1, copy_forwarded[3]};
    if (spaced) begin
      blank_burst(send_taps, send_frames, send_forwarded, spaced);
      blank_cut(taps[4], cut_frame, 16 + 6 * (round % 4));
      blank_send(taps[4], copies[2], copy_forwarded[2], spaced);
    end else begin
      fork
        blank_burst(send_taps, send_frames, send_forwarded, spaced);
        begin
          blank_cut(taps[4], cut_frame, 16 + 6 * (round % 4));
          blank_send(taps[4], copies[2], copy_forwarded[2], spaced);
        end
      join
    end
  endtask

  task automatic test_blank_tags();
    int removal_offsets [4] = '{0, 3, 5, 7};
    bring_up();
    foreach (blank_lane_mask[lane]) blank_lane_mask[lane] = 32'h1F;
    dup_begin();
    for (int offset = 0; offset < 8; offset++) blank_tags_round(offset, offset, 1'b0, 1'b0);
    foreach (removal_offsets[i]) blank_tags_round(8 + i, removal_offsets[i], 1'b1, 1'b0);
    dup_end("blank_tags", 0, 0);
    finish_checks();
  endtask

  // BR-2: both ranges of two lanes rewritten and applied while the lanes
  // receive at line rate. Every group on a tap is a packet and four copies,
  // each changed at one byte that one range of one pair covers, so the old
  // pair, the new pair and the two mixes each drop a different two copies.
  // The apply write's request edge steps across the checker's window, measured
  // from a frame start on tap 2, so that frames start on both sides of the
  // switch and in the cycle between, and tap 5 runs at its own phase.
  localparam int  APPLY_TRIALS    = 25;
  localparam real APPLY_PERIOD_NS = 672.0;

  int  apply_group [int];
  int  apply_role [int];
  int  apply_groups  = 0;
  bit  apply_running = 1'b0;
  real apply_edges [$];
  int  apply_pairs [$];

  task automatic blank_apply_source(int tap, int positions [4]);
    while (apply_running) begin
      int group;
      int packet;
      group = apply_groups;
      apply_groups++;
      unique_next++;
      packet = tb_frame_build(OTHER, 0, 64, unique_next * 7919, 0, -1);
      apply_group[packet] = group;
      apply_role[packet]  = 0;
      send_frame(tap, packet);
      for (int k = 0; k < 4; k++) begin
        int copy;
        copy = tb_frame_poke(packet, positions[k], 'h5A);
        apply_group[copy] = group;
        apply_role[copy]  = k + 1;
        send_frame(tap, copy);
      end
    end
  endtask

  // the pair in use for a frame starting at start, or -1 inside a window
  function automatic int apply_pair_at(real start);
    int pair;
    pair = 0;
    foreach (apply_edges[k]) begin
      if (start < apply_edges[k] + real'(tb_apply_window(0))) break;
      if (start < apply_edges[k] + real'(tb_apply_window(1))) return -1;
      pair = apply_pairs[k];
    end
    return pair;
  endfunction

  // the pair that the checker saw a frame use, inside a window or outside
  function automatic int apply_pair_used(int send);
    real start;
    start = real'(tb_send_start(send));
    foreach (apply_edges[k]) begin
      if (start >= apply_edges[k] + real'(tb_apply_window(0))
          && start < apply_edges[k] + real'(tb_apply_window(1))) begin
        case (tb_send_window_pair(send))
          0:       return k == 0 ? 0 : apply_pairs[k - 1];
          1:       return apply_pairs[k];
          default: return -1;
        endcase
      end
    end
    return apply_pair_at(start);
  endfunction

  // Each start word is matched to its frame by order on the tap, and the pair
  // that the frame used must be the one applied three or more core cycles
  // before the start word, counting from the cycle in which the apply executed.
  task automatic blank_apply_cycles(int first_send [8]);
    localparam real CORE_PERIOD = 1.0e6 / 93.75;
    int at_cycle [7];
    if (apply_executed.size() != APPLY_TRIALS)
      fail($sformatf("blank_apply: %0d applies seen executing, expected %0d",
                     apply_executed.size(), APPLY_TRIALS));
    foreach (first_send[tap]) begin
      if (tap != 2 && tap != 5) continue;
      if (start_times[tap].size() != tap_sends[tap].size() - first_send[tap]) begin
        fail($sformatf("blank_apply: lane %0d took %0d start words for %0d frames", tap,
                       start_times[tap].size(), tap_sends[tap].size() - first_send[tap]));
        continue;
      end
      foreach (start_times[tap][k]) begin
        int send;
        int rule;
        int used;
        int nearest;
        send    = tap_sends[tap][first_send[tap] + k];
        rule    = 0;
        nearest = -1;
        foreach (apply_executed[a]) begin
          int cycles;
          cycles = int'((start_times[tap][k] - apply_executed[a]) / CORE_PERIOD);
          if (cycles >= 3 && a < apply_pairs.size()) rule = apply_pairs[a];
          if (cycles >= 0 && cycles < 7) nearest = cycles;
        end
        if (nearest >= 0) at_cycle[nearest]++;
        used = apply_pair_used(send);
        if (used != rule)
          fail($sformatf("blank_apply: frame %0d on tap %0d, start word %0d core cycles after an apply executed, used pair %0d, expected pair %0d",
                         tb_send_frame(send), tap, nearest, used, rule));
      end
    end
    note($sformatf("blank_apply: start words 0 to 6 core cycles after an apply executed: %0d %0d %0d %0d %0d %0d %0d",
                   at_cycle[0], at_cycle[1], at_cycle[2], at_cycle[3], at_cycle[4], at_cycle[5],
                   at_cycle[6]));
    if (at_cycle[2] == 0 || at_cycle[3] == 0)
      fail("blank_apply: no start word in the second or third core cycle after an apply");
  endtask

  task automatic blank_apply_readback(logic [31:0] pairs [2][2], int staged, int applied);
    for (int r = 0; r < 2; r++) begin
      reg_check(lane_register(2, LANE_REG_BLANK_A + r), pairs[staged][r]);
      reg_check(lane_register(5, LANE_REG_BLANK_A + r), pairs[staged][r]);
      reg_check(lane_register(2, LANE_REG_APPLIED_A + r), pairs[applied][r]);
      reg_check(lane_register(5, LANE_REG_APPLIED_A + r), pairs[applied][r]);
    end
  endtask

  task automatic test_blank_apply();
    logic [31:0] pairs [2][2];
    int          positions [4] = '{21, 32, 41, 52};
    bit          drops [4][4];
    int          pair_of_group [int];
    int          checked [2];
    int          first_send [8];
    int          current;
    int          sample;
    real         aim;
    real         start;
    real         edge_time;
    real         reach;
    bring_up();

    // old pair, new pair, new A with old B, old A with new B
    pairs[0][0] = blank_value(20, 4, 1'b0);
    pairs[0][1] = blank_value(16, 4, 1'b1);
    pairs[1][0] = blank_value(40, 4, 1'b0);
    pairs[1][1] = blank_value(36, 4, 1'b1);
    drops = '{'{1, 1, 0, 0}, '{0, 0, 1, 1}, '{0, 1, 1, 0}, '{1, 0, 0, 1}};
    sample = tb_frame_build(OTHER, 0, 64, 12345, 0, -1);
    for (int choice = 0; choice < 4; choice++) begin
      logic [31:0] range_a;
      logic [31:0] range_b;
      range_a = pairs[choice == 1 || choice == 2 ? 1 : 0][0];
      range_b = pairs[choice == 1 || choice == 3 ? 1 : 0][1];
      for (int k = 0; k < 4; k++)
        blank_intent($sformatf("blank_apply pair %0d copy %0d", choice, k + 1), sample,
                     tb_frame_poke(sample, positions[k], 'h5A), !drops[choice][k], 32'h1F,
                     range_a, range_b);
    end

    blank_set(8'h24, pairs[0][0], pairs[0][1]);
    current = 0;
    for (int tap = 0; tap < 8; tap++) first_send[tap] = tap_sends[tap].size();
    start_delay_watch = 1'b1;
    apply_running = 1'b1;
    fork
      blank_apply_source(2, positions);
      blank_apply_source(5, positions);
    join_none
    #(3 * US);

    for (int trial = 0; trial < APPLY_TRIALS; trial++) begin
      int next;
      next = 1 - current;
      for (int r = 0; r < 2; r++) begin
        reg_write(lane_register(2, LANE_REG_BLANK_A + r), pairs[next][r]);
        reg_write(lane_register(5, LANE_REG_BLANK_A + r), pairs[next][r]);
      end
      if (trial % 12 == 0) blank_apply_readback(pairs, next, current);

      // the request edge aimed at a frame start on tap 2 plus the step
      aim = real'(tb_apply_window(0)) - 12.0 * NS
            + real'(trial) * (real'(tb_apply_window(1) - tb_apply_window(0)) + 24.0 * NS)
              / real'(APPLY_TRIALS - 1);
      start = tap_first[2];
      while (tap_first[2] == start) #(4 * NS);
      start = tap_first[2];
      edge_time = start - aim;
      while (edge_time - 540.0 * NS < $realtime + 10.0 * NS) edge_time += APPLY_PERIOD_NS * NS;
      #(edge_time - 540.0 * NS - $realtime);
      reg_write(REG_BLANK_APPLY, 32'h24);
      apply_edges.push_back(apply_edge);
      apply_pairs.push_back(next);
      current = next;
      reach = request_time - apply_edge;
      if (reach < 15.0 * NS || reach > 27.0 * NS)
        fail($sformatf("apply request reached the core %.1f ns after its edge, the window assumes 15 to 27 ns",
                       reach / NS));
      if (trial % 12 == 0) begin
        blank_apply_readback(pairs, current, current);
        reg_check(REG_BLANK_APPLY, 32'h0);
      end
      #(1 * US);
    end
    apply_running = 1'b0;
    settle();
    start_delay_watch = 1'b0;
    note($sformatf("blank_apply: %0d applies, %0d frames started inside a window, %0d of them with the new pair, start word taken %.1f to %.1f ns after the first preamble byte",
                   APPLY_TRIALS, tb_stat(10), tb_stat(11), start_delay_min / NS,
                   start_delay_max / NS));
    if (start_delay_min < 157.0 * NS || start_delay_max > 190.0 * NS)
      fail("start words reached the lanes outside the 157 to 190 ns that the apply window assumes");
    if (tb_stat(11) == 0 || tb_stat(11) == tb_stat(10))
      fail("no frame inside an apply window took one of the two pairs; the steps missed the switch");
    blank_apply_cycles(first_send);

    // groups whose five frames all used one pair drop exactly its two copies
    for (int pass = 0; pass < 2; pass++) begin
      foreach (first_send[tap]) begin
        if (tap != 2 && tap != 5) continue;
        for (int i = first_send[tap]; i < tap_sends[tap].size(); i++) begin
          int send;
          int frame;
          int group;
          int pair;
          bit forwarded;
          send  = tap_sends[tap][i];
          frame = tb_send_frame(send);
          if (!apply_group.exists(frame)) continue;
          group = apply_group[frame] + 100000 * tap;
          pair  = apply_pair_at(real'(tb_send_start(send)));
          if (pass == 0) begin
            if (!pair_of_group.exists(group)) pair_of_group[group] = pair;
            else if (pair_of_group[group] != pair) pair_of_group[group] = -1;
            continue;
          end
          if (pair_of_group[group] < 0) continue;
          if (apply_role[frame] == 0) checked[pair]++;
          forwarded = apply_role[frame] == 0 || !drops[pair][apply_role[frame] - 1];
          for (int port = 0; port < 2; port++)
            if ((out_start(port, send) >= 0) != forwarded)
              fail($sformatf("blank_apply: copy %0d of group %0d on tap %0d with pair %0d %s port %0d",
                             apply_role[frame], apply_group[frame], tap, pair,
                             forwarded ? "never left" : "left", port));
        end
      end
    end
    note($sformatf("blank_apply: %0d groups checked with the first pair, %0d with the second",
                   checked[0], checked[1]));
    if (checked[0] < 20 || checked[1] < 20) fail("blank_apply: too few groups with one pair");
    finish_checks();
  endtask

  // staged and applied range registers of every lane
  task automatic blank_regs_check(logic [31:0] staged [8][2], logic [31:0] applied [8][2],
                                  string what);
    logic [31:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      for (int r = 0; r < 2; r++) begin
        reg_read(lane_register(lane, LANE_REG_BLANK_A + r), value);
        if (value != staged[lane][r])
          fail($sformatf("%s: lane %0d BLANK_%s reads %08h, expected %08h", what, lane,
                         r == 0 ? "A" : "B", value, staged[lane][r]));
        reg_read(lane_register(lane, LANE_REG_APPLIED_A + r), value);
        if (value != applied[lane][r])
          fail($sformatf("%s: lane %0d BLANK_%s_APPLIED reads %08h, expected %08h", what, lane,
                         r == 0 ? "A" : "B", value, applied[lane][r]));
      end
    end
  endtask

  // frames on every lane, whose signatures the checker takes with the pair it
  // expects the lane to have applied
  task automatic blank_regs_traffic();
    for (int tap = 0; tap < 8; tap++) begin
      send_frame(tap, make_frame(tap % 3, tap % 3, 120 + 40 * tap));
      send_frame(tap, make_frame((tap + 1) % 3, 1, 700));
    end
    settle();
  endtask

  task automatic test_blank_regs();
    logic [31:0] zero [8][2];
    logic [31:0] staged [8][2];
    logic [31:0] applied [8][2];
    logic [31:0] unused;
    bring_up();
    reg_check(REG_ID, 32'h4A44_0104);
    foreach (zero[lane, r]) zero[lane][r] = '0;
    blank_regs_check(zero, zero, "after the board reset");
    reg_check(REG_BLANK_APPLY, 32'h0);

    // fields only, and nothing reaches the lane before an apply
    for (int lane = 0; lane < 8; lane++) begin
      reg_write(lane_register(lane, LANE_REG_BLANK_A), 32'hFFFF_FFFF);
      reg_write(lane_register(lane, LANE_REG_BLANK_B), 32'h7800_F800);
    end
    foreach (staged[lane, r]) staged[lane][r] = r == 0 ? 32'h87FF_07FF : 32'h0;
    blank_regs_check(staged, zero, "all bits written");
    for (int lane = 0; lane < 8; lane++) begin
      staged[lane][0] = blank_value(3 * lane + 1, 40 + 13 * lane, lane[0]);
      staged[lane][1] = blank_value(200 + 90 * lane, 2047 - 100 * lane, !lane[0]);
      reg_write(lane_register(lane, LANE_REG_BLANK_A), staged[lane][0]);
      reg_write(lane_register(lane, LANE_REG_BLANK_B), staged[lane][1]);
    end
    blank_regs_check(staged, zero, "staged");
    blank_regs_traffic();

    // bits above 7 apply nothing; one write applies the lanes of its set bits
    reg_write(REG_BLANK_APPLY, 32'hFFFF_FF00);
    blank_regs_check(staged, zero, "BLANK_APPLY with bits 31 to 8");
    reg_write(REG_BLANK_APPLY, 32'h0000_00A5);
    applied = zero;
    foreach (applied[lane]) if (lane inside {0, 2, 5, 7}) applied[lane] = staged[lane];
    blank_regs_check(staged, applied, "lanes 0, 2, 5 and 7 applied");
    reg_check(REG_BLANK_APPLY, 32'h0);
    blank_regs_traffic();
    reg_write(REG_BLANK_APPLY, 32'h0000_005A);
    applied = staged;
    blank_regs_check(staged, applied, "the other lanes applied");
    blank_regs_traffic();

    // applied values are read only; offsets 6 to 15 are unmapped
    for (int lane = 0; lane < 8; lane += 3) begin
      reg_write(lane_register(lane, LANE_REG_APPLIED_A), 32'h0001_0001, ST_ADDRESS);
      reg_write(lane_register(lane, LANE_REG_APPLIED_B), 32'h0001_0001, ST_ADDRESS);
    end
    for (int lane = 0; lane < 8; lane++) begin
      for (int offset = 6; offset < 16; offset++) begin
        reg_read(lane_register(lane, offset), unused, ST_ADDRESS);
        reg_write(lane_register(lane, offset), 32'hFFFF_FFFF, ST_ADDRESS);
      end
    end
    blank_regs_check(staged, applied, "after refused writes");

    // kept over a lane soft reset and a lane disable
    for (int tap = 0; tap < 8; tap += 5) tb_lane_disturb(tap, 1, now_ps());
    reg_write(REG_RESET, 32'h0000_0021);
    wait_status(32'h2100_0000, 32'hFF00_0000);
    reg_write(REG_RESET, 32'h0);
    wait_status(32'h0, 32'hFF00_0000);
    for (int tap = 0; tap < 8; tap += 5) tb_lane_disturb(tap, 0, now_ps());
    tb_lane_disturb(3, 1, now_ps());
    reg_write(REG_LANE_ENABLE, 32'hF7);
    wait_status(32'h0800_0000, 32'hFF00_0000);
    reg_write(REG_LANE_ENABLE, 32'hFF);
    wait_status(32'h0, 32'hFF00_0000);
    tb_lane_disturb(3, 0, now_ps());
    blank_regs_check(staged, applied, "after lane resets");
    #(2 * US);
    blank_regs_traffic();

    // cleared by a core reset
    reg_write(REG_RESET, 32'h8000_0000);
    wait_status(32'h0003_FF01, 32'hFF03_FF03);
    blank_regs_check(zero, zero, "after a core reset");
    blank_regs_traffic();
    finish_checks();
  endtask

  // both ranges staged one write at a time between frames and then applied:
  // frames between the writes use the old pair, frames after the apply the new
  task automatic blank_apply_spaced();
    logic [31:0] first_pair [2];
    logic [31:0] second_pair [2];
    int          original;
    int          copies [4];
    bit          forwarded [4];
    int          positions [4][2] = '{'{25, 33}, '{51, 63}, '{51, 51}, '{63, 63}};
    first_pair[0]  = blank_value(24, 6, 1'b0);
    first_pair[1]  = blank_value(12, 6, 1'b1);
    second_pair[0] = blank_value(50, 4, 1'b0);
    second_pair[1] = blank_value(44, 4, 1'b1);
    blank_masks(8'h12, 0);
    blank_set(8'h12, first_pair[0], first_pair[1]);

    original = make_frame(IPV4, 1, 120);
    foreach (copies[k])
      copies[k] = positions[k][0] == positions[k][1]
                  ? tb_frame_poke(original, positions[k][0], 'h5A)
                  : tb_frame_poke(tb_frame_poke(original, positions[k][0], 'h5A), positions[k][1], 'hC3);
    forwarded = '{1'b0, 1'b1, 1'b1, 1'b1};
    foreach (copies[k])
      blank_intent($sformatf("blank apply copy %0d", k), original, copies[k], forwarded[k], 0,
                   first_pair[0], first_pair[1]);
    blank_send(1, original, 1'b1, 1'b1);
    blank_send(4, copies[0], forwarded[0], 1'b1);
    blank_send(4, copies[1], forwarded[1], 1'b1);
    reg_write(lane_register(1, LANE_REG_BLANK_A), second_pair[0]);
    reg_write(lane_register(4, LANE_REG_BLANK_A), second_pair[0]);
    blank_send(4, copies[2], forwarded[2], 1'b1);
    reg_write(lane_register(1, LANE_REG_BLANK_B), second_pair[1]);
    reg_write(lane_register(4, LANE_REG_BLANK_B), second_pair[1]);
    blank_send(1, copies[3], forwarded[3], 1'b1);
    reg_check(lane_register(4, LANE_REG_BLANK_B), second_pair[1]);
    reg_check(lane_register(4, LANE_REG_APPLIED_A), first_pair[0]);
    reg_check(lane_register(4, LANE_REG_APPLIED_B), first_pair[1]);
    reg_write(REG_BLANK_APPLY, 32'h12);
    reg_check(lane_register(1, LANE_REG_APPLIED_A), second_pair[0]);
    reg_check(lane_register(1, LANE_REG_APPLIED_B), second_pair[1]);

    original = make_frame(IPV4, 1, 120);
    positions = '{'{51, 63}, '{25, 25}, '{33, 33}, '{50, 65}};
    foreach (copies[k])
      copies[k] = positions[k][0] == positions[k][1]
                  ? tb_frame_poke(original, positions[k][0], 'h5A)
                  : tb_frame_poke(tb_frame_poke(original, positions[k][0], 'h5A), positions[k][1], 'hC3);
    forwarded = '{1'b0, 1'b1, 1'b1, 1'b0};
    foreach (copies[k])
      blank_intent($sformatf("blank apply copy %0d after the apply", k), original, copies[k],
                   forwarded[k], 0, second_pair[0], second_pair[1]);
    blank_send(4, original, 1'b1, 1'b1);
    foreach (copies[k]) blank_send(k % 2 == 0 ? 1 : 4, copies[k], forwarded[k], 1'b1);
  endtask

  // the blanks at the pins alone, for the pins-only build: frames of one
  // signature at least 6 us apart, and applies only between frames
  task automatic test_dup_blanks();
    int cases [4] = '{2, 5, 11, 12};
    bring_up();
    foreach (blank_lane_mask[lane]) blank_lane_mask[lane] = 32'h1F;
    dup_begin();
    foreach (cases[i]) blank_match_case(cases[i], 1'b1);
    blank_tags_round(1, 1, 1'b0, 1'b1);
    blank_tags_round(10, 5, 1'b1, 1'b1);
    blank_apply_spaced();
    dup_end("dup_blanks", 0, 0);
    finish_checks();
  endtask

  // full load with both ranges on in every lane and no LANE_MASK field, so
  // only the ranges make the copies of load_pairs duplicates: range A covers
  // the MAC addresses and range B the TTL or hop limit and the IPv4 checksum
  task automatic full_load_blanks();
    logic [31:0] range_a;
    logic [31:0] range_b;
    range_a = blank_value(0, 12, 1'b0);
    range_b = blank_value(7, 5, 1'b1);
    for (int l3 = 0; l3 < 3; l3++) begin
      int original;
      int copy;
      original = tb_frame_build(l3, l3, 64, 99991 + l3, 0, -1);
      copy     = tb_frame_build(l3, l3, 64, 99991 + l3, VAR_MAC | VAR_TTL | VAR_CHECKSUM, -1);
      blank_intent($sformatf("full load copy, layer 3 kind %0d", l3), original, copy, 1'b0, 0,
                   range_a, range_b);
      if (tb_frame_signature(copy, 0) == tb_frame_signature(original, 0))
        fail("full load copies match without the ranges");
    end
    foreach (blank_lane_mask[lane]) blank_lane_mask[lane] = 32'h1F;
    blank_masks(8'hFF, 0);
    blank_set(8'hFF, range_a, range_b);
  endtask

  // mark margin sweep
  // The clock of one tap stops after every RXC edge from the first preamble
  // byte to the fourth data word. Before each frame the clock returns at a
  // time chosen so that its last edge falls where the monitor detects the stop
  // fastest (the toggle of a window's fifth flip 1 ns before the core edge
  // that starts window cycle 13, then three more edges) or slowest (that
  // toggle 1 ns after the edge, so the window keeps six flips, and no edge
  // after it). Every cut frame counts CNT_PARTIAL while the clock is stopped,
  // except one stopped on its first sample, which counts CNT_HELD_DROP once the
  // clock returns.
`ifndef PINS_ONLY
  localparam int MARGIN_EDGES     = 24;
  localparam int MARGIN_LEAD      = 190;
  localparam int MARGIN_MARK_EDGE = 5;

  real sweep_margin [8];
  real sweep_detection_low [8];
  real sweep_detection_high [8];
  real sweep_path_low [8];
  real sweep_path_high [8];

  task automatic margin_sweep(int tap, bit fastest);
    real   period;
    real   expected_detection;
    string kind;
    int    fates_mark;
    int    partials_mark;
    int    helds_mark;
    bit    counted_last;
    kind   = fastest ? "fastest" : "slowest";
    period = 8000.0 * (1.0 + tap_ppm[tap] * 1.0e-6);
    expected_detection = fastest ? 11.0 * CLK_CORE_PERIOD - 23.0 * NS : 35.0 * CLK_CORE_PERIOD - 1.0 * NS;
    sweep_margin[tap]         = 1.0e15;
    sweep_detection_low[tap]  = 1.0e15;
    sweep_detection_high[tap] = 0.0;
    sweep_path_low[tap]       = 1.0e15;
    sweep_path_high[tap]      = 0.0;
    counted_last  = 1'b0;
    fates_mark    = 0;
    partials_mark = 0;
    helds_mark    = 0;

    // every point starts from a stopped clock
    set_tap_clock(tap, MODE_STOP);
    while (dut.tap_clk_ok[tap]) #(10 * NS);

    for (int point = 0; point <= MARGIN_EDGES; point++) begin
      int    toggle_edge;
      int    last_edge;
      int    first_edge;
      int    window;
      int    written_before;
      int    losses_before;
      int    fates;
      int    partials;
      int    helds;
      real   resume;
      real   target;
      real   margin;
      real   write_edge;
      bit    written;
      string what;

      // return, placed against the monitor's window
      toggle_edge = MARGIN_LEAD + point;
      while ((monitor_count[tap] + toggle_edge + 1) % 4 != 0) toggle_edge++;
      last_edge  = fastest ? toggle_edge + 3 : toggle_edge;
      first_edge = last_edge - point;
      window     = 0;
      do begin
        target = monitor_window_start[tap] + real'(24 * window + 13) * CLK_CORE_PERIOD
               + (fastest ? -1.0 : 1.0) * NS;
        resume = target - (real'(toggle_edge) + 0.25) * period;
        window++;
      end while (resume < $realtime + 100.0 * NS);
      tap_resume[tap] = resume;
      set_tap_clock(tap, MODE_RUN);
      #(resume + real'(first_edge) * period - 4.0 * NS - $realtime);

      // the cut frame of the point before, after the return
      if (point > 0) begin
        fates    = lane_fates[tap] - fates_mark;
        partials = lane_partials[tap] - partials_mark;
        helds    = lane_helds[tap] - helds_mark;
        what     = $sformatf("margin sweep tap %0d, %s, stop after edge %0d", tap, kind, point - 1);
        if (counted_last && fates != 0)
          fail($sformatf("%s: %0d more counts after the clock returned", what, fates));
        if (!counted_last && (fates != 1 || helds != 1))
          fail($sformatf("%s: %0d counts after the clock returned (PARTIAL %0d, HELD_DROP %0d), expected CNT_HELD_DROP once",
                         what, fates, partials, helds));
        if (!counted_last)
          note($sformatf("%s: counted %s after the clock returned", what,
                         helds != 0 ? "CNT_HELD_DROP" : partials != 0 ? "CNT_PARTIAL" : "nothing"));
      end
      if (point == MARGIN_EDGES) break;

      // frame, then the stop after its edge point
      written_before = marks_written[tap];
      losses_before  = lane_losses[tap];
      fates_mark     = lane_fates[tap];
      partials_mark  = lane_partials[tap];
      helds_mark     = lane_helds[tap];
      send_frame(tap, make_frame(IPV4, 0, 100 + point));
      #(resume + real'(last_edge + 1) * period - 4.0 * NS - $realtime);
      set_tap_clock(tap, MODE_STOP);
      while (!tap_stopped[tap]) #(1 * NS);
      what = $sformatf("margin sweep tap %0d, %s, stop after edge %0d", tap, kind, point);
      if (span_between(tap_last_rise[tap] - resume, (real'(last_edge) + 0.25) * period) > 0.5 * NS)
        fail($sformatf("%s: last edge at %.3f us, %.2f ns from its aim", what, tap_last_rise[tap] / US,
                       (tap_last_rise[tap] - resume - (real'(last_edge) + 0.25) * period) / NS));
      written = marks_written[tap] != written_before;
      if (written != (point >= MARGIN_MARK_EDGE))
        fail($sformatf("%s: mark %s, expected from edge %0d on", what,
                       written ? "written" : "not written", MARGIN_MARK_EDGE));
      while (dut.tap_clk_ok[tap]) begin
        if ($realtime - tap_last_rise[tap] > 1.0 * US) begin
          fail($sformatf("%s: clk_ok did not fall", what));
          break;
        end
        #(1 * NS);
      end
      #(8.0 * CLK_CORE_PERIOD);

      // counted while the clock is stopped
      fates    = lane_fates[tap] - fates_mark;
      partials = lane_partials[tap] - partials_mark;
      if (lane_losses[tap] - losses_before != 1)
        fail($sformatf("%s: %0d clock losses counted", what, lane_losses[tap] - losses_before));
      if (point != 0 && (fates != 1 || partials != 1))
        fail($sformatf("%s: %0d counts while stopped (PARTIAL %0d), expected CNT_PARTIAL once",
                       what, fates, partials));
      if (point == 0 && fates != 0)
        fail($sformatf("%s: %0d counts while stopped on the first sample", what, fates));
      if (span_between(stop_detection[tap], expected_detection) > 0.5 * NS)
        fail($sformatf("%s: clk_ok fell %.2f ns after the last edge, aimed at %.2f ns", what,
                       stop_detection[tap] / NS, expected_detection / NS));
      if (stop_detection[tap] < sweep_detection_low[tap]) sweep_detection_low[tap] = stop_detection[tap];
      if (stop_detection[tap] > sweep_detection_high[tap]) sweep_detection_high[tap] = stop_detection[tap];
      if (written) begin
        write_edge = resume + (real'(first_edge + MARGIN_MARK_EDGE) + 0.25) * period;
        margin     = stop_margin[tap];
        if (margin < sweep_margin[tap]) sweep_margin[tap] = margin;
        if (mark_arrival_time[tap] - write_edge < sweep_path_low[tap])
          sweep_path_low[tap] = mark_arrival_time[tap] - write_edge;
        if (mark_arrival_time[tap] - write_edge > sweep_path_high[tap])
          sweep_path_high[tap] = mark_arrival_time[tap] - write_edge;
        note($sformatf("%s: clk_ok fell %.1f ns after the last edge, mark at the lane %.1f ns after its write and %.1f ns (%s) before clk_ok fell",
                       what, stop_detection[tap] / NS,
                       (mark_arrival_time[tap] - write_edge) / NS, margin / NS,
                       cycles_text(margin)));
      end else begin
        note($sformatf("%s: clk_ok fell %.1f ns after the last edge, no mark written", what,
                       stop_detection[tap] / NS));
      end

      // rest of the frame dropped
      flush_frame(tap, point >= 8 ? point - 7 : 0, point == 0 ? UNSEEN : 0);
      counted_last  = point != 0;
      fates_mark    = lane_fates[tap];
      partials_mark = lane_partials[tap];
      helds_mark    = lane_helds[tap];
    end
    tap_resume[tap] = 0.0;
  endtask
`endif

  task automatic test_mark_margin();
`ifdef PINS_ONLY
    fail("mark_margin needs the design's internal signals");
`else
    bring_up();
    margin_watch = 1'b1;
    fork
      margin_sweep(3, 1'b1);
      margin_sweep(7, 1'b0);
    join
    note($sformatf("margin sweep, fastest detection (tap 3): clk_ok fell %.1f to %.1f ns after the last edge, smallest margin %.1f ns (%s), mark at the lane %.1f to %.1f ns after its write",
                   sweep_detection_low[3] / NS, sweep_detection_high[3] / NS, sweep_margin[3] / NS,
                   cycles_text(sweep_margin[3]), sweep_path_low[3] / NS, sweep_path_high[3] / NS));
    note($sformatf("margin sweep, slowest detection (tap 7): clk_ok fell %.1f to %.1f ns after the last edge, smallest margin %.1f ns (%s), mark at the lane %.1f to %.1f ns after its write",
                   sweep_detection_low[7] / NS, sweep_detection_high[7] / NS, sweep_margin[7] / NS,
                   cycles_text(sweep_margin[7]), sweep_path_low[7] / NS, sweep_path_high[7] / NS));
    finish_checks();
`endif
  endtask
