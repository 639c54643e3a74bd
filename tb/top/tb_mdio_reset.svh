  // mdio frames cut by a core reset
  // Each trial queues its frame behind another one, so it starts 65 mdc
  // periods after the first bit of that one, and the core reset can be aimed
  // at any of its 64 bits. Bit k counts as cut once the phy has sampled it:
  // the reset rises three quarters of a period after the falling edge that
  // launched it, between the phy's rising edge and the next launch.
`ifndef PINS_ONLY
  localparam real MDC_PERIOD     = 512.0 * NS;
  localparam int  MDIO_BITS      = 64;
  localparam real RESET_AIM      = 0.75;
  localparam real RESET_SLACK_NS = 60.0;

  // first values of the polled links after a core reset, from the end of the
  // reset: three operations of 3,120 core cycles for port 0 and five for port 1
  localparam real LINK_BOUND_US [2] = '{3.0 * 3120.0 * CLK_CORE_PERIOD / US,
                                        5.0 * 3120.0 * CLK_CORE_PERIOD / US};

  localparam logic [31:0] CUT_WRITE_COMMAND = 32'h0000_00A4;
  localparam int          CUT_PHY           = 5;
  localparam int          CUT_REGISTER      = 4;
  localparam logic [15:0] CUT_HELD          = 16'h1234;
  localparam logic [15:0] CUT_SENT          = 16'h0000;

  real mdio_oe_rise;
  int  mdio_starts;
  real start_at_reset;
  real core_reset_rise;
  real core_reset_fall;
  real link_rise [2];
  real reset_lead;

  always @(posedge dut.mdio_oe) begin
    mdio_oe_rise = $realtime;
    mdio_starts++;
  end

  always @(posedge dut.rst_core) begin
    core_reset_rise = $realtime;
    start_at_reset  = mdio_oe_rise;
  end
  always @(negedge dut.rst_core) core_reset_fall = $realtime;

  always @(posedge led[2]) link_rise[0] = $realtime;
  always @(posedge led[3]) link_rise[1] = $realtime;

  function automatic string mdio_bit_name(int index);
    if (index < 32) return $sformatf("preamble bit %0d", index);
    if (index < 34) return $sformatf("start bit %0d", index - 32);
    if (index < 36) return $sformatf("opcode bit %0d", index - 34);
    if (index < 41) return $sformatf("phy address bit %0d", 40 - index);
    if (index < 46) return $sformatf("register address bit %0d", 45 - index);
    if (index < 48) return $sformatf("turnaround bit %0d", index - 46);
    return $sformatf("data bit %0d", 63 - index);
  endfunction

  // the bits of a sweep: every step-th from offset and the listed ones, or
  // the one bit that +mdio_bit=N names
  function automatic bit mdio_bit_swept(int index, int listed [$]);
    int step;
    int offset;
    int only;
    step   = 1;
    offset = 0;
    if ($value$plusargs("mdio_bit=%d", only)) return index == only;
    if ($value$plusargs("mdio_step=%d", step)) ;
    if ($value$plusargs("mdio_offset=%d", offset)) ;
    foreach (listed[i]) if (listed[i] == index) return 1'b1;
    return step > 0 && index >= offset && (index - offset) % step == 0;
  endfunction

  task automatic mdio_next_start(int starts_before, output real start);
    real limit;
    limit = $realtime + 100.0 * US;
    while (mdio_starts == starts_before && $realtime < limit) #(10 * NS);
    if (mdio_starts == starts_before) fail("mdio: no frame started within 100 us");
    start = mdio_oe_rise;
  endtask

  // the bus is idle once the design has left mdio released for 20 mdc
  // periods, longer than a read's turnaround and data, with no phy in a frame
  task automatic mdio_wait_quiet(real limit_us = 500.0);
    real idle_since;
    real start;
    start = $realtime;
    idle_since = $realtime;
    forever begin
      #(MDC_PERIOD / 4);
      if (dut.mdio_oe || mdio_position >= 0) idle_since = $realtime;
      if ($realtime - idle_since >= 20 * MDC_PERIOD) break;
      if ($realtime - start > limit_us * US) begin
        fail("mdio: the bus did not become idle");
        break;
      end
    end
  endtask

  // RESET[31] written so that the core reset rises at aim; returns when it ends
  task automatic core_reset_at(real aim);
    real previous;
    real limit;
    previous = core_reset_rise;
    if (aim - reset_lead < $realtime)
      fail($sformatf("core reset aimed %.1f ns too late to reach", ($realtime - aim + reset_lead) / NS));
    else
      #(aim - reset_lead - $realtime);
    fork
      reg_write(REG_RESET, 32'h8000_0000);
    join_none
    limit = $realtime + 10.0 * US;
    while (core_reset_rise == previous && $realtime < limit) #(5 * NS);
    while (dut.rst_core && $realtime < limit) #(5 * NS);
    if (core_reset_rise == previous || dut.rst_core) fail("RESET[31] made no core reset within 10 us");
    while (qspi_busy) #(10 * NS);
  endtask

  // the delay from a RESET[31] write's start to the core reset
  task automatic measure_reset_lead();
    real start;
    start = $realtime;
    reset_lead = 0.0;
    core_reset_at($realtime);
    reset_lead = core_reset_rise - start;
    note($sformatf("core reset rises %.1f ns after the start of the RESET[31] write", reset_lead / NS));
  endtask

  // fails unless the reset rose in the chosen bit, after the phy sampled it
  function automatic void check_landing(string what, real frame_start, int index);
    real offset;
    offset = (core_reset_rise - frame_start) / MDC_PERIOD - real'(index);
    if (offset < 0.5 + RESET_SLACK_NS * NS / MDC_PERIOD || offset > 1.0 - RESET_SLACK_NS * NS / MDC_PERIOD)
      fail($sformatf("%s: core reset aimed at %s landed %.3f periods after its launch", what,
                     mdio_bit_name(index), offset));
  endfunction

  function automatic void check_frame_start(string what, real seen, real expected);
    if (span_between(seen, expected) > 2.0 * CLK_CORE_PERIOD)
      fail($sformatf("%s: frame started at %.3f us, expected %.3f us", what, seen / US, expected / US));
  endfunction

  // both links timed at led[3:2] from the end of the core reset
  task automatic links_after_reset(string what, inout real slowest [2], output real taken [2]);
    for (int port = 0; port < 2; port++) begin
      while (!led[2 + port] && $realtime < core_reset_fall + 450.0 * US) #(100 * NS);
      taken[port] = led[2 + port] ? link_rise[port] - core_reset_fall : -1.0;
      if (taken[port] > slowest[port]) slowest[port] = taken[port];
      if (taken[port] < 0.0)
        fail($sformatf("%s: port %0d link not up 450 us after the core reset", what, port));
      else if (taken[port] > LINK_BOUND_US[port] * US)
        fail($sformatf("%s: port %0d link up %.2f us after the core reset, bound %.2f us", what,
                       port, taken[port] / US, LINK_BOUND_US[port]));
    end
  endtask

  // a write cut at one bit: the register keeps its value or takes the one sent
  task automatic mdio_cut_write(int index, inout int outcomes [3], inout real slowest [2]);
    logic [31:0] value;
    real         taken [2];
    logic [15:0] previous [32][32];
    string       what;
    int          ignored;
    int          starts;
    real         lead_start;
    real         write_start;
    what = $sformatf("write cut at %s", mdio_bit_name(index));
    mdio_registers[CUT_PHY][CUT_REGISTER] = CUT_HELD;
    previous  = mdio_registers;
    ignored = mdio_ignored;

    // a round of polls leads, and the write waits for port 0's read
    starts = mdio_starts;
    reg_write(ADDRESS_LINK_SOURCE, 32'(SOURCE_MDIO | SOURCE_MDIO << 2));
    mdio_next_start(starts, lead_start);
    reg_write(REG_MDIO_CMD, CUT_WRITE_COMMAND);
    write_start = lead_start + 65.0 * MDC_PERIOD;
    core_reset_at(write_start + (real'(index) + RESET_AIM) * MDC_PERIOD);
    check_frame_start(what, start_at_reset, write_start);
    check_landing(what, write_start, index);
    link_rise = '{0.0, 0.0};
    if (led[3:2] != 2'b00) fail($sformatf("%s: links %b as the core reset ends", what, led[3:2]));

    // read back through the design once the reset has ended, ahead of port 0's poll
    reg_write(REG_MDIO_CMD, {16'h0, 5'd0, 1'b1, 5'(CUT_PHY), 5'(CUT_REGISTER)});
    mdio_wait_idle(value);
    links_after_reset(what, slowest, taken);
    note($sformatf("%s: reset %.0f ns after the launch, phy %0d register %0d reads %04h, links up %.2f and %.2f us after it ended",
                   what, (core_reset_rise - write_start) / NS - real'(index) * MDC_PERIOD / NS,
                   CUT_PHY, CUT_REGISTER, value[15:0], taken[0] / US, taken[1] / US));
    if (value[15:0] == CUT_HELD) outcomes[0]++;
    else if (value[15:0] == CUT_SENT) outcomes[1]++;
    else begin
      outcomes[2]++;
      fail($sformatf("%s: phy %0d register %0d reads %04h, expected %04h (not written) or %04h (written as sent)",
                     what, CUT_PHY, CUT_REGISTER, value[15:0], CUT_HELD, CUT_SENT));
    end
    if (value[15:0] != mdio_registers[CUT_PHY][CUT_REGISTER])
      fail($sformatf("%s: MDIO_STATUS %04h, the phy holds %04h", what, value[15:0],
                     mdio_registers[CUT_PHY][CUT_REGISTER]));
    for (int phy = 0; phy < 32; phy++)
      for (int register = 0; register < 32; register++)
        if ((phy != CUT_PHY || register != CUT_REGISTER)
            && mdio_registers[phy][register] != previous[phy][register])
          fail($sformatf("%s: phy %0d register %0d changed from %04h to %04h", what, phy, register,
                         previous[phy][register], mdio_registers[phy][register]));
    mdio_wait_quiet();
    if (mdio_ignored != ignored)
      fail($sformatf("%s: the phys ignored %0d frames after the reset", what, mdio_ignored - ignored));
  endtask

  // write sweep: MDIO_CMD 0x000000A4 (write phy 5 register 4 with 0x0000)
  // over 0x1234, cut by a core reset at each chosen bit
  task automatic test_mdio_reset_write();
    int  outcomes [3];
    int  trials;
    real slowest [2];
    int listed [$] = '{32, 34, 36, 41, 45, 46, 47, 48, 50, 55, 60, 63};
    outcomes = '{0, 0, 0};
    slowest  = '{0.0, 0.0};
    trials   = 0;
    bring_up();
    measure_reset_lead();
    mdio_wait_quiet();
    for (int index = 0; index < MDIO_BITS; index++) begin
      if (!mdio_bit_swept(index, listed)) continue;
      mdio_cut_write(index, outcomes, slowest);
      trials++;
    end
    note($sformatf("mdio_reset_write: %0d bits cut, %0d kept %04h, %0d written %04h, %0d other values, slowest links up %.2f and %.2f us after the reset (bounds %.2f and %.2f us)",
                   trials, outcomes[0], CUT_HELD, outcomes[1], CUT_SENT, outcomes[2],
                   slowest[0] / US, slowest[1] / US, LINK_BOUND_US[0], LINK_BOUND_US[1]));
    finish_checks();
  endtask

  // a BMSR poll of port 0 cut at one bit: no bit driven by both sides, no
  // frame ignored, both links up within their bounds, and a frame for port 0
  // sent once port 0's bound has passed
  task automatic mdio_cut_poll(int index, inout real slowest [2]);
    string what;
    int    ignored;
    int    starts;
    int    send;
    real   lead_start;
    real   poll_start;
    real   taken [2];
    what = $sformatf("poll cut at %s", mdio_bit_name(index));
    ignored = mdio_ignored;

    // a host read leads, and port 0's poll waits for it
    starts = mdio_starts;
    reg_write(REG_MDIO_CMD, {16'h0, 5'd0, 1'b1, 5'd20, 5'd2});
    mdio_next_start(starts, lead_start);
    reg_write(ADDRESS_LINK_SOURCE, 32'(SOURCE_MDIO | SOURCE_INBAND << 2));
    poll_start = lead_start + 65.0 * MDC_PERIOD;
    link_rise = '{0.0, 0.0};
    core_reset_at(poll_start + (real'(index) + RESET_AIM) * MDC_PERIOD);
    check_frame_start(what, start_at_reset, poll_start);
    check_landing(what, poll_start, index);
    if (led[3:2] != 2'b00) fail($sformatf("%s: links %b as the core reset ends", what, led[3:2]));

    // one frame for port 0 alone once its bound has passed
    lane_config(1, 32'h1F, 1);
    if ($realtime < core_reset_fall + (LINK_BOUND_US[0] + 1.0) * US)
      #(core_reset_fall + (LINK_BOUND_US[0] + 1.0) * US - $realtime);
    send_wait(1, make_frame(IPV4, 0, 100 + index), send);

    links_after_reset(what, slowest, taken);
    note($sformatf("%s: reset %.0f ns after the launch, links up %.2f and %.2f us after it ended",
                   what, (core_reset_rise - poll_start) / NS - real'(index) * MDC_PERIOD / NS,
                   taken[0] / US, taken[1] / US));

    settle();
    fetch_port(0);
    if (out_start(0, send) < 0)
      fail($sformatf("%s: the frame sent %.1f us after the reset did not leave port 0", what,
                     LINK_BOUND_US[0] + 1.0));
    if (count_now[port_count(0, CNT_PORT_DOWN)] != 0)
      fail($sformatf("%s: port 0 CNT_PORT_DOWN %0d since the core reset", what,
                     count_now[port_count(0, CNT_PORT_DOWN)]));
    mdio_wait_quiet();
    if (mdio_ignored != ignored)
      fail($sformatf("%s: the phys ignored %0d frames after the reset", what, mdio_ignored - ignored));
  endtask

  // poll sweep: port 0 on source 2 with phy 8 linked, its BMSR read cut by a
  // core reset at each chosen bit
  task automatic test_mdio_reset_poll();
    int  trials;
    real slowest [2];
    int  listed [$] = '{32, 45, 46, 47, 48, 52, 57, 58, 63};
    slowest = '{0.0, 0.0};
    trials  = 0;
    bring_up();
    measure_reset_lead();
    mdio_wait_quiet();
    for (int index = 0; index < MDIO_BITS; index++) begin
      if (!mdio_bit_swept(index, listed)) continue;
      mdio_cut_poll(index, slowest);
      trials++;
    end
    note($sformatf("mdio_reset_poll: %0d bits cut, slowest links up %.2f and %.2f us after the reset (bounds %.2f and %.2f us)",
                   trials, slowest[0] / US, slowest[1] / US, LINK_BOUND_US[0], LINK_BOUND_US[1]));
    finish_checks();
  endtask
`else
  // both need the design's mdio_oe and core reset
  task automatic test_mdio_reset_write();
    fail("mdio_reset_write cannot run on the pins alone");
  endtask

  task automatic test_mdio_reset_poll();
    fail("mdio_reset_poll cannot run on the pins alone");
  endtask
`endif
