  // receive FIFO reset with a tap clock that makes no edge through a core or
  // board reset

  localparam real MIN_FRAME_NS = 672.0;

  // both tool links forced up, which a core reset returns to polling
  task automatic links_forced();
    reg_write(REG_LINK_SOURCE, {28'd0, LINK_FORCED, LINK_FORCED});
  endtask

  task automatic wait_core_up();
    while (dut.rst_core || !led[0]) wait_us(0.1);
    wait_us(0.5);
  endtask

  // four good 100-byte frames on every tap, the first ones queued at once
  task automatic four_on_every_tap();
    for (int i = 0; i < 4; i++)
      for (int tap = 0; tap < 8; tap++) send_frame(tap, make_frame(IPV4, (tap + i) % 3, 100));
  endtask

  // CNT_RX_GOOD of each lane in taps since the last core reset
  task automatic expect_received(logic [7:0] taps, int frames, string what);
    for (int lane = 0; lane < 8; lane++) begin
      if (!taps[lane]) continue;
      fetch_lane(lane);
      if (count_now[lane_count(lane, CNT_RX_GOOD)] != longint'(frames))
        fail($sformatf("%s: lane %0d counted CNT_RX_GOOD %0d of %0d, CNT_HELD_DROP %0d, CNT_PARTIAL %0d",
                       what, lane, count_now[lane_count(lane, CNT_RX_GOOD)], frames,
                       count_now[lane_count(lane, CNT_HELD_DROP)],
                       count_now[lane_count(lane, CNT_PARTIAL)]));
    end
  endtask

  // tap 2 stopped before RESET[31] and started 3 us after the table clear
  task automatic test_core_reset_stopped();
    int tap;
    tap = 2;
    bring_up();
    links_forced();
    set_tap_clock(tap, MODE_STOP);
    wait_us(1.5);
    reg_write(REG_RESET, 32'h8000_0000);
    wait_us(1);
    wait_status(32'h0, 32'h0000_0002);
    if (!tap_stopped[tap]) fail("tap clock ran before the table clear ended");
    links_forced();
    wait_us(3);
    set_tap_clock(tap, MODE_RUN);
    wait_us(3);
    reg_check(REG_STATUS, 32'h0003_FF01, 32'hFF03_FF03);
    four_on_every_tap();
    finish_checks();
    expect_received(8'(1 << tap), 4, "clock stopped through a core reset");
  endtask

  // taps 0 and 1 stopped through a 200 ns board reset, back 2 us after it,
  // during the table clear
  task automatic test_board_reset_stopped();
    real released;
    bring_up();
    set_tap_clock(0, MODE_STOP);
    set_tap_clock(1, MODE_STOP);
    wait_us(1);
    rst_board_n = 1'b0;
    wait_ns(200);
    rst_board_n = 1'b1;
    released = $realtime;

    // CS_N stays high after the reset, so the write is a whole transaction
    wait_ns(100);
    reg_write(REG_LINK_SOURCE, {28'd0, LINK_INBAND, LINK_INBAND});
    #(released + 2.0 * US - $realtime);
    set_tap_clock(0, MODE_RUN);
    set_tap_clock(1, MODE_RUN);

    // after the clear, because a frame held by the clear would miss the latency bound
    wait_status(32'h0003_FF01, 32'hFF03_FF03);
    four_on_every_tap();
    finish_checks();
    expect_received(8'h03, 4, "clock stopped through a board reset");
  endtask

  // taps 0 and 5 without RXC from power-up (+phy_held=21), started after the
  // board reset and the table clear
  task automatic test_phy_start_late();
    logic [7:0] held;
    held = 8'h21;
    rst_board_n = 1'b0;
    wait_us(1);
    for (int tap = 0; tap < 8; tap++)
      if (held[tap] != tap_stopped[tap]) fail($sformatf("tap %0d clock not as +phy_held sets it", tap));
    rst_board_n = 1'b1;
    wait_core_up();
    reg_write(REG_LINK_SOURCE, {28'd0, LINK_INBAND, LINK_INBAND});
    wait_status({16'h0003, ~held, 8'h01}, 32'hFF03_FF03);
    wait_us(3);
    for (int tap = 0; tap < 8; tap++) if (held[tap]) set_tap_clock(tap, MODE_RUN);
    wait_ns(MIN_FRAME_NS);
    four_on_every_tap();
    wait_status(32'h0003_FF01, 32'hFF03_FF03);
    finish_checks();
    expect_received(held, 4, "clock started after the board reset");
  endtask

  // RESET[31] while tap 4 runs at 2.5 MHz
  // A core reset lasts about 35 core cycles, less than one 400 ns period of
  // the slow clock, so with some phases no RXC edge falls inside it. The core
  // is released on a fixed phase, so the reset's position is measured once at
  // 125 MHz and each trial starts the slow clock at a chosen offset to it.
  localparam int SLOW_TAP = 4;

  real slow_reset_rise = 0.0;
  real slow_reset_fall = 0.0;

  task automatic slow_reset_at(real start, real delay);
    fork
      begin
        @(posedge dut.rst_core);
        slow_reset_rise = $realtime;
        @(negedge dut.rst_core);
        slow_reset_fall = $realtime;
      end
    join_none
    #(start - $realtime);
    reg_write(REG_RESET, 32'h8000_0000);
    while (slow_reset_fall < start) wait_ns(100);
    if (delay >= 0.0 && span_between(slow_reset_rise - start, delay) > 1.0)
      fail($sformatf("core reset began %.1f ns after the write started, measured %.1f ns",
                     (slow_reset_rise - start) / NS, delay / NS));
  endtask

  // the next write start on the core clock's phase, at least lead ahead
  task automatic slow_write_time(real lead, output real start);
    @(posedge dut.clk_core);
    start = $realtime + 1.0 * NS;
    start += $ceil(lead / CLK_CORE_PERIOD) * CLK_CORE_PERIOD;
  endtask

  task automatic slow_trial(int trial, real ahead, real delay);
    real start;
    real edge_ns;
    real period;
    real first;
    slow_write_time(4.0 * US, start);
    set_tap_clock(SLOW_TAP, MODE_STOP);

    // rising edges at resume + quarter + k periods, the last one before the
    // reset's predicted rise placed ahead ns before it
    period = 400.0 * NS;
    first = start + delay - ahead - period;
    while (first - period > $realtime + 1.0 * US) first -= period;
    tap_resume[SLOW_TAP] = first - period / 4.0;
    wait_ns(100);
    set_tap_clock(SLOW_TAP, MODE_2_5);
    slow_reset_at(start, delay);

    // RXC edges around the reset
    edge_ns = first;
    while (edge_ns + period < slow_reset_rise) edge_ns += period;
    note($sformatf("slow trial %0d: RXC rose %.1f and %.1f ns from the start of the core reset, which lasted %.1f ns",
                   trial, (edge_ns - slow_reset_rise) / NS, (edge_ns + period - slow_reset_rise) / NS,
                   (slow_reset_fall - slow_reset_rise) / NS));

    wait_us(1);
    wait_status(32'h0, 32'h0000_0002);
    reg_write(REG_LINK_SOURCE, {28'd0, LINK_INBAND, LINK_INBAND});
    wait_status(32'h0003_0000, 32'h0003_0000);

    // through a stop, so the clock returns within 50 ns and not at the end of a slow byte
    set_tap_clock(SLOW_TAP, MODE_STOP);
    while (!tap_stopped[SLOW_TAP]) wait_ns(20);
    set_tap_clock(SLOW_TAP, MODE_RUN);
    wait_ns(MIN_FRAME_NS);
    for (int i = 0; i < 4; i++) send_frame(SLOW_TAP, make_frame(IPV6, i % 3, 90));
    send_frame((SLOW_TAP + 1) % 8, make_frame(IPV4, trial % 3, 120));
    wait_taps_empty();
    wait_us(10);
    expect_received(8'(1 << SLOW_TAP), 4, $sformatf("slow trial %0d", trial));
  endtask

  task automatic test_core_reset_slow_clock();
    real start;
    real delay;
    real ahead [10] = '{-8.0, 0.0, 8.0, 16.0, 24.0, 32.0, 40.0, 48.0, 150.0, 300.0};
    bring_up();

    // the reset's delay from the write's start, at 125 MHz
    slow_write_time(1.0 * US, start);
    slow_reset_at(start, -1.0);
    delay = slow_reset_rise - start;
    note($sformatf("core reset %.1f ns after the write started, %.1f ns long", delay / NS,
                   (slow_reset_fall - slow_reset_rise) / NS));
    wait_us(1);
    wait_status(32'h0, 32'h0000_0002);
    reg_write(REG_LINK_SOURCE, {28'd0, LINK_INBAND, LINK_INBAND});

    for (int trial = 0; trial < 10; trial++) slow_trial(trial, ahead[trial] * NS, delay);
    finish_checks();
  endtask
