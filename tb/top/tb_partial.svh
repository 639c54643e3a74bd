  // frames cut by a tap clock in their first edges

  // Taps 0 to 6 each carry one 300-byte frame whose clock leaves 125 MHz right
  // after rising edge t of the frame on tap t, edge 0 being the first that
  // samples RX_DV high. Tap 7 keeps sending beside them.
  localparam int PARTIAL_TAPS   = 7;
  localparam int PARTIAL_LENGTH = 300;
  localparam int PARTIAL_BESIDE = 7;

  int  partial_left = 0;
  real partial_return [8];
  int  partial_cut_send [8];

  function automatic string mode_text(int mode);
    case (mode)
      MODE_STOP: return "stopped";
      MODE_25:   return "at 25 MHz";
      MODE_2_5:  return "at 2.5 MHz";
      default:   return "at 125 MHz";
    endcase
  endfunction

  // data bytes that left the tap before a cut after edge cut_edge
  function automatic int partial_bytes(int cut_edge);
    return cut_edge >= 8 ? cut_edge - 7 : 0;
  endfunction

  // Polled, as the tap process is, because a wait on an indexed event in a
  // forked task is not reliable in this simulator. The mode must change
  // before the tap process starts its next byte, 6 ns after the rise.
  task automatic leave_after_edge(int tap, int cut_edge, int mode);
    real first_before;
    real seen;
    int  count;
    int  reached;
    first_before = tap_first[tap];
    while (tap_first[tap] == first_before) #(0.5 * NS);
    seen  = tap_last_rise[tap];
    count = -1;
    while (count < cut_edge) begin
      #(0.5 * NS);
      if (tap_last_rise[tap] != seen) begin
        seen = tap_last_rise[tap];
        count++;
      end
    end
    set_tap_clock(tap, mode);
    reached = int'($floor((tap_last_rise[tap] - tap_first[tap]) / 8000.0 + 0.5));
    if (reached != cut_edge)
      fail($sformatf("tap %0d: clock left 125 MHz after edge %0d of its frame, aimed at edge %0d",
                     tap, reached, cut_edge));
  endtask

  // A stop on the frame's first RX_DV sample leaves that sample inside the
  // IDDRX1F, where no logic can see it. The specification counts such a frame
  // CNT_HELD_DROP if the clock returns and leaves it out of the lane identity
  // if it does not.
  function automatic bit partial_unseen(int cut_edge, int mode);
    return mode == MODE_STOP && cut_edge == 0;
  endfunction

  // one cut frame: the rest is dropped, or sent when the clock runs again
  task automatic partial_cut(int tap, int cut_edge, int mode, bit returns, bit rest_sent);
    int frame;
    int flags;
    frame = make_frame(IPV4, tap % 3, PARTIAL_LENGTH);
    flags = partial_unseen(cut_edge, mode) ? UNSEEN : CUT;
    if (rest_sent) send_frame(tap, frame, flags, 12, -1, -1, partial_bytes(cut_edge));
    else send_frame(tap, frame);
    leave_after_edge(tap, cut_edge, mode);
    if (mode == MODE_STOP) begin
      while (!tap_stopped[tap]) #(1 * NS);
      if (tap_last_rise[tap] - tap_first[tap] > (real'(cut_edge) + 0.5) * 8000.0)
        fail($sformatf("tap %0d: an edge after edge %0d before the stop", tap, cut_edge));

      // the checker is not told of a frame that the identity leaves out
      if (!rest_sent && partial_unseen(cut_edge, mode) && !returns) tap_symbols[tap].delete();
      else if (!rest_sent) flush_frame(tap, partial_bytes(cut_edge), flags & UNSEEN);
    end

    // index of the cut frame's send, which a frame sent whole reports at its end
    partial_cut_send[tap] = rest_sent ? tap_sends[tap].size() : tap_sends[tap].size() - 1;
  endtask

  // every tap under test cut at its own edge, tap 7 sending meanwhile
  task automatic partial_round(int mode, bit returns, bit rest_sent);
    partial_left = PARTIAL_TAPS;
    fork
      background(PARTIAL_BESIDE, 10);
    join_none
    for (int tap = 0; tap < PARTIAL_TAPS; tap++) begin
      fork
        automatic int index = tap;
        begin
          partial_cut(index, index, mode, returns, rest_sent);
          partial_left--;
        end
      join_none
    end
    while (partial_left != 0) #(50 * NS);
  endtask

  function automatic string partial_what(int tap, int mode, string when);
    return $sformatf("tap %0d %s after edge %0d, %s", tap, mode_text(mode), tap, when);
  endfunction

  task automatic partial_fetch();
    for (int tap = 0; tap < PARTIAL_TAPS; tap++) fetch_lane(tap);
  endtask

  task automatic partial_loss_wait();
    for (int tap = 0; tap < PARTIAL_TAPS; tap++)
      while (dut.tap_clk_ok[tap]) #(50 * NS);
    #(2 * US);
  endtask

  // the cut frame while the clock is lost: one CNT_PARTIAL and no other fate,
  // or nothing for a stop on the first sample
  function automatic void partial_lost_counts(int mode, string when);
    for (int tap = 0; tap < PARTIAL_TAPS; tap++) begin
      string what;
      int    counted;
      what    = partial_what(tap, mode, when);
      counted = partial_unseen(tap, mode) ? 0 : 1;
      expect_since(lane_count(tap, CNT_CLOCK_LOSS), 1, what);
      expect_since(lane_count(tap, CNT_PARTIAL), longint'(counted), what);
      check_lane_outcomes(tap, counted, what);
    end
  endfunction

  task automatic test_partial_stop();
`ifdef PINS_ONLY
    fail("partial_stop needs the design's internal clk_ok");
`else
    bring_up();
    partial_fetch();
    mark_counts();
    partial_round(MODE_STOP, 1'b0, 1'b0);
    partial_loss_wait();
    quiet();
    partial_fetch();
    partial_lost_counts(MODE_STOP, "20 us later");
    reg_check(REG_EVENTS, 32'h0000_007F, 32'h0000_00FF);
    finish_checks();
`endif
  endtask

  // The clock returns once the lane has counted the loss. With the rest
  // dropped, the first frame starts about 100 ns after the return, inside
  // the hold, and may be held or received; the one behind it starts more
  // than 0.6 us after the return and must be received. With the rest sent
  // the first frame after it is already that late.
  task automatic partial_return_round(bit rest_sent);
    string     round;
    int        started [8];
    longint    lost [NUM_COUNTERS];
    round = rest_sent ? "rest sent on return" : "rest dropped";
    partial_fetch();
    mark_counts();
    for (int tap = 0; tap < PARTIAL_TAPS; tap++) started[tap] = tap_sends[tap].size();
    partial_round(MODE_STOP, 1'b1, rest_sent);
    partial_loss_wait();
    partial_fetch();
    partial_lost_counts(MODE_STOP, $sformatf("%s, while stopped", round));
    lost = count_now;

    partial_left = PARTIAL_TAPS;
    for (int tap = 0; tap < PARTIAL_TAPS; tap++) begin
      fork
        automatic int index = tap;
        begin
          set_tap_clock(index, MODE_RUN);
          while (tap_stopped[index]) #(1 * NS);
          partial_return[index] = $realtime;
          if (!rest_sent) begin
            #(96 * NS);
            send_frame(index, make_frame(IPV6, index % 3, 64), UNCERTAIN);
          end else begin
            send_frame(index, make_frame(IPV6, index % 3, 64));
          end
          send_frame(index, make_frame(OTHER, (index + 1) % 3, 64));
          partial_left--;
        end
      join_none
    end
    while (partial_left != 0) #(50 * NS);
    quiet();
    partial_fetch();
    for (int tap = 0; tap < PARTIAL_TAPS; tap++) begin
      string what;
      int    counted;
      int    after;
      int    received;
      int    held;
      int    first_out;
      real   recovery;
      what    = partial_what(tap, MODE_STOP, $sformatf("%s, after the return", round));
      counted = partial_unseen(tap, MODE_STOP) ? 0 : 1;

      // frames after the cut one: received, or held while the lane waits
      after     = tap_sends[tap].size() - partial_cut_send[tap] - 1;
      received  = 0;
      first_out = 0;
      for (int i = 1; i <= after; i++) begin
        int send;
        send = tap_sends[tap][partial_cut_send[tap] + i];
        if (out_start(0, send) >= 0 || out_start(1, send) >= 0) begin
          received++;
          if (first_out == 0) first_out = i;
        end
      end

      expect_since(lane_count(tap, CNT_CLOCK_LOSS), 1, what);
      expect_since(lane_count(tap, CNT_PARTIAL), longint'(counted), what);
      held = 1 - counted + after - received;
      expect_since(lane_count(tap, COUNT_HELD_DROP), longint'(held), what);
      expect_since(lane_count(tap, CNT_FORWARDED), longint'(received), what);
      check_lane_outcomes(tap, tap_sends[tap].size() - started[tap], what);
      if (count_now[lane_count(tap, CNT_PARTIAL)] != lost[lane_count(tap, CNT_PARTIAL)])
        fail($sformatf("%s: CNT_PARTIAL rose by %0d after the return", what,
                       count_now[lane_count(tap, CNT_PARTIAL)] - lost[lane_count(tap, CNT_PARTIAL)]));

      // the lane takes a frame again within one frame of the return
      recovery = real'(tb_send_start(tap_sends[tap][partial_cut_send[tap] + 1])) - partial_return[tap];
      if (first_out == 0 || first_out > (rest_sent ? 1 : 2))
        fail($sformatf("%s: %s", what, first_out == 0 ? "no frame received after the return"
                       : $sformatf("frame %0d after the return is the first received", first_out)));
      else
        note($sformatf("%s: first frame after the return starts %.1f ns after it, frame %0d is the first received",
                       what, recovery / NS, first_out));
    end
  endtask

  task automatic test_partial_return();
`ifdef PINS_ONLY
    fail("partial_return needs the design's internal clk_ok");
`else
    bring_up();
    partial_return_round(1'b0);
    partial_return_round(1'b1);
    reg_check(REG_EVENTS, 32'h0000_007F, 32'h0000_00FF);
    finish_checks();
`endif
  endtask

  // The clock goes to 25 MHz, and in a second round to 2.5 MHz, after the
  // same edges. The rest of the frame follows at that rate, then the clock
  // returns to 125 MHz and a frame must be received.
  task automatic partial_slow_round(int mode);
    int started [8];
    partial_fetch();
    mark_counts();
    for (int tap = 0; tap < PARTIAL_TAPS; tap++) started[tap] = tap_sends[tap].size();
    partial_round(mode, 1'b1, 1'b1);
    for (int tap = 0; tap < PARTIAL_TAPS; tap++)
      while (!tap_idle(tap) || tap_sends[tap].size() == started[tap]) #(1 * US);
    #(2 * US);
    partial_fetch();
    partial_lost_counts(mode, "while slow");

    for (int tap = 0; tap < PARTIAL_TAPS; tap++) set_tap_clock(tap, MODE_RUN);
    for (int tap = 0; tap < PARTIAL_TAPS; tap++) while (!dut.tap_clk_ok[tap]) #(50 * NS);
    #(700 * NS);
    for (int tap = 0; tap < PARTIAL_TAPS; tap++) send_frame(tap, make_frame(IPV4, tap % 3, 64));
    quiet();
    partial_fetch();
    for (int tap = 0; tap < PARTIAL_TAPS; tap++) begin
      string what;
      what = partial_what(tap, mode, "after the return to 125 MHz");
      expect_since(lane_count(tap, CNT_PARTIAL), 1, what);
      expect_since(lane_count(tap, CNT_FORWARDED), 1, what);
      check_lane_outcomes(tap, tap_sends[tap].size() - started[tap], what);
    end
  endtask

  task automatic test_partial_slow();
`ifdef PINS_ONLY
    fail("partial_slow needs the design's internal clk_ok");
`else
    bring_up();
    partial_slow_round(MODE_25);
    partial_slow_round(MODE_2_5);
    finish_checks();
`endif
  endtask
