// register values after a board or core reset
task automatic test_reset_values(input string when);
  read_expect(REG_ID, ST_OK, ID_VALUE, {when, " ID"});
  read_expect(REG_RESET, ST_OK, 32'h0001_0000, {when, " RESET while the table clears"});
  read_expect(REG_WINDOW, ST_OK, 32'(WINDOW_DEF), {when, " WINDOW"});
  read_expect(REG_MAX_FRAME, ST_OK, 32'(MAX_FRAME_DEF), {when, " MAX_FRAME"});
  read_expect(REG_LANE_ENABLE, ST_OK, 32'hFF, {when, " LANE_ENABLE"});
  read_expect(REG_TIME, ST_OK, 32'(now_us), {when, " TIME"});
  read_expect(REG_MDIO_CMD, ST_OK, 32'h0, {when, " MDIO_CMD"});
  read_expect(REG_MDIO_STATUS, ST_OK, 32'h0, {when, " MDIO_STATUS"});
  read_expect(REG_PHY_RESET, ST_OK, 32'h0, {when, " PHY_RESET"});
  read_expect(REG_EVENTS, ST_OK, 32'h0, {when, " EVENTS"});
  read_expect(REG_IRQ_ENABLE, ST_OK, 32'h0, {when, " IRQ_ENABLE"});
  read_expect(REG_SCRATCH, ST_OK, 32'h0, {when, " SCRATCH"});
  for (int lane = 0; lane < NUM_TAPS; lane++) begin
    read_expect(lane_address(lane, LANE_REG_MASK), ST_OK, 32'h1F,
                $sformatf("%s LANE_MASK %0d", when, lane));
    read_expect(lane_address(lane, LANE_REG_EGRESS), ST_OK, 32'h3,
                $sformatf("%s LANE_EGRESS %0d", when, lane));
    for (int offset = LANE_REG_BLANK_A; offset <= LANE_REG_APPLIED_B; offset++)
      read_expect(lane_address(lane, offset), ST_OK, 32'h0,
                  $sformatf("%s lane %0d blank register %0d", when, lane, offset));
    check(lane_blank[lane] == '0, $sformatf("%s lane %0d blank outputs", when, lane));
  end
  check(lane_enable == '1 && lane_reset == '0 && tx_hold == '0 && phy_reset == '0 && !irq,
        {when, " control outputs at their defaults"});
  check(window == WINDOW_DEF && max_frame == LEN_BITS'(MAX_FRAME_DEF),
        {when, " window and max_frame outputs"});
  for (int lane = 0; lane < NUM_TAPS; lane++)
    check(lane_mask[lane] == 5'h1F && lane_egress[lane] == 2'h3,
          $sformatf("%s lane %0d mask and egress outputs", when, lane));
  check(!core_reset_req && !clear_req, {when, " no reset or clear request"});
endtask

task automatic test_read_write();
  write_expect(REG_SCRATCH, 32'hDEAD_BEEF, ST_OK, "SCRATCH write");
  read_expect(REG_SCRATCH, ST_OK, 32'hDEAD_BEEF, "SCRATCH read back");
  write_expect(REG_SCRATCH, 32'h0123_4567, ST_OK, "SCRATCH second write");
  read_expect(REG_SCRATCH, ST_OK, 32'h0123_4567, "SCRATCH second read");

  write_expect(REG_WINDOW, 32'd1000, ST_OK, "WINDOW write");
  read_expect(REG_WINDOW, ST_OK, 32'd1000, "WINDOW read back");
  check(window == 16'd1000, "window output follows WINDOW");

  write_expect(REG_MAX_FRAME, 32'd1600, ST_OK, "MAX_FRAME write");
  read_expect(REG_MAX_FRAME, ST_OK, 32'd1600, "MAX_FRAME read back");
  check(max_frame == 11'd1600, "max_frame output follows MAX_FRAME");

  write_expect(REG_LANE_ENABLE, 32'hFFFF_FF5A, ST_OK, "LANE_ENABLE write");
  read_expect(REG_LANE_ENABLE, ST_OK, 32'h5A, "LANE_ENABLE keeps bits 7..0");
  check(lane_enable == 8'h5A, "lane_enable output");

  write_expect(REG_PHY_RESET, 32'h3, ST_OK, "PHY_RESET write");
  read_expect(REG_PHY_RESET, ST_OK, 32'h3, "PHY_RESET read back");
  check(phy_reset == 2'b11, "phy_reset output");
  write_expect(REG_PHY_RESET, 32'h1, ST_OK, "PHY_RESET left only");
  check(phy_reset == 2'b01, "phy_reset left only");

  write_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, ST_OK, "IRQ_ENABLE write");
  read_expect(REG_IRQ_ENABLE, ST_OK, 32'h3FF, "IRQ_ENABLE keeps bits 9..0");
  write_expect(REG_IRQ_ENABLE, 32'h0, ST_OK, "IRQ_ENABLE clear");

  for (int lane = 0; lane < NUM_TAPS; lane++) begin
    write_expect(lane_address(lane, LANE_REG_MASK), 32'(lane + 3), ST_OK,
                 $sformatf("LANE_MASK %0d write", lane));
    write_expect(lane_address(lane, LANE_REG_EGRESS), 32'(lane % 4), ST_OK,
                 $sformatf("LANE_EGRESS %0d write", lane));
  end
  for (int lane = 0; lane < NUM_TAPS; lane++) begin
    read_expect(lane_address(lane, LANE_REG_MASK), ST_OK, 32'(lane + 3),
                $sformatf("LANE_MASK %0d read back", lane));
    read_expect(lane_address(lane, LANE_REG_EGRESS), ST_OK, 32'(lane % 4),
                $sformatf("LANE_EGRESS %0d read back", lane));
    check(lane_mask[lane] == 5'(lane + 3) && lane_egress[lane] == 2'(lane % 4),
          $sformatf("lane %0d mask and egress outputs", lane));
  end
endtask

task automatic test_ranges();
  write_expect(REG_WINDOW, 32'd250, ST_OK, "WINDOW 250");
  write_expect(REG_WINDOW, 32'd9, ST_RANGE, "WINDOW 9 refused");
  write_expect(REG_WINDOW, 32'd30001, ST_RANGE, "WINDOW 30001 refused");
  write_expect(REG_WINDOW, 32'h0001_00FA, ST_RANGE, "WINDOW 65786 refused");
  write_expect(REG_WINDOW, 32'h8000_000A, ST_RANGE, "WINDOW with bit 31 refused");
  read_expect(REG_WINDOW, ST_OK, 32'd250, "WINDOW kept after refusals");
  write_expect(REG_WINDOW, 32'd10, ST_OK, "WINDOW 10");
  read_expect(REG_WINDOW, ST_OK, 32'd10, "WINDOW 10 read");
  write_expect(REG_WINDOW, 32'd30000, ST_OK, "WINDOW 30000");
  read_expect(REG_WINDOW, ST_OK, 32'd30000, "WINDOW 30000 read");
  check(window == 16'd30000, "window output after range tests");

  write_expect(REG_MAX_FRAME, 32'd63, ST_RANGE, "MAX_FRAME 63 refused");
  write_expect(REG_MAX_FRAME, 32'd2001, ST_RANGE, "MAX_FRAME 2001 refused");
  write_expect(REG_MAX_FRAME, 32'h0000_0840, ST_RANGE, "MAX_FRAME 2112 refused");
  write_expect(REG_MAX_FRAME, 32'h0001_0040, ST_RANGE, "MAX_FRAME 65600 refused");
  read_expect(REG_MAX_FRAME, ST_OK, 32'd1600, "MAX_FRAME kept after refusals");
  write_expect(REG_MAX_FRAME, 32'd64, ST_OK, "MAX_FRAME 64");
  read_expect(REG_MAX_FRAME, ST_OK, 32'd64, "MAX_FRAME 64 read");
  write_expect(REG_MAX_FRAME, 32'd2000, ST_OK, "MAX_FRAME 2000");
  read_expect(REG_MAX_FRAME, ST_OK, 32'd2000, "MAX_FRAME 2000 read");
  check(max_frame == 11'd2000, "max_frame output after range tests");
endtask

task automatic test_read_only_and_unmapped();
  logic [15:0] read_only [10] = '{REG_ID, REG_STATUS, REG_TIME, REG_MDIO_STATUS,
                                  16'h1000, 16'h1001, 16'h1146, 16'h115F, 16'h0104, 16'h0175};
  logic [15:0] unmapped [12] = '{16'h0106, 16'h0011, 16'h001F, 16'h0010, 16'h00FF, 16'h0176,
                                 16'h010F, 16'h0180, 16'h0FFF, 16'h1160, 16'h2000, 16'hFFFF};
  int earlier;
  for (int index = 0; index < 10; index++)
    write_expect(read_only[index], 32'hFFFF_FFFF, ST_ADDRESS,
                 $sformatf("read-only %h refuses a write", read_only[index]));
  read_expect(REG_ID, ST_OK, ID_VALUE, "ID unchanged after a write");
  for (int index = 0; index < 12; index++) begin
    read_expect(unmapped[index], ST_ADDRESS, 32'h0, $sformatf("unmapped %h read", unmapped[index]));
    write_expect(unmapped[index], 32'h1234_5678, ST_ADDRESS,
                 $sformatf("unmapped %h write", unmapped[index]));
  end
  read_expect(REG_SCRATCH, ST_OK, 32'h0123_4567, "SCRATCH untouched by refused writes");
  earlier = accepts;
  read_expect(16'h1000 + 16'd2 * 16'd12, ST_OK, 32'h0, "unused counter index 12 reads zero");
  read_expect(16'h1000 + 16'd2 * 16'd12 + 16'd1, ST_OK, 32'h0, "unused counter high word");
  read_expect(16'h1000 + 16'd2 * 16'd175, ST_OK, 32'h0, "unused counter index 175");
  check(accepts == earlier + 3, "each access carried out once");
endtask

task automatic test_blank_registers();
  logic [15:0] lane3 = REG_LANE_BASE + 16'd48;
  blank_t      value;
  read_expect(lane3 + 16'(LANE_REG_BLANK_A), ST_OK, 32'h0, "BLANK_A resets to 0");
  write_expect(lane3 + 16'(LANE_REG_BLANK_A), 32'hFFFF_FFFF, ST_OK, "BLANK_A all ones");
  write_expect(lane3 + 16'(LANE_REG_BLANK_B), 32'h0005_0800, ST_OK, "BLANK_B written");
  read_expect(lane3 + 16'(LANE_REG_BLANK_A), ST_OK, 32'h87FF_07FF, "BLANK_A keeps only its fields");
  read_expect(lane3 + 16'(LANE_REG_BLANK_B), ST_OK, 32'h0005_0000, "BLANK_B keeps only its fields");
  read_expect(lane3 + 16'(LANE_REG_APPLIED_A), ST_OK, 32'h0, "staged value not applied yet");
  check(lane_blank[3] == '0, "lane output unchanged before the apply");
  write_expect(REG_BLANK_APPLY, 32'h0000_0004, ST_OK, "apply lane 2 only");
  read_expect(lane3 + 16'(LANE_REG_APPLIED_A), ST_OK, 32'h0, "other lane's apply leaves lane 3");
  write_expect(REG_BLANK_APPLY, 32'hFFFF_FF08, ST_OK, "apply lane 3");
  read_expect(REG_BLANK_APPLY, ST_OK, 32'h0, "BLANK_APPLY reads 0");
  read_expect(lane3 + 16'(LANE_REG_APPLIED_A), ST_OK, 32'h87FF_07FF, "applied A read back");
  read_expect(lane3 + 16'(LANE_REG_APPLIED_B), ST_OK, 32'h0005_0000, "applied B read back");
  value = {1'b1, 11'h7FF, 11'h7FF};
  check(lane_blank[3][0] == value, "lane 3 range A output");
  value = {1'b0, 11'd5, 11'd0};
  check(lane_blank[3][1] == value, "lane 3 range B output");
  check(lane_blank[2] == '0, "lane 2 applied its zero pair");

  for (int lane = 0; lane < NUM_TAPS; lane++)
    for (int offset = 6; offset < 16; offset++) begin
      read_expect(lane_address(lane, offset), ST_ADDRESS, 32'h0,
                  $sformatf("lane %0d offset %0d read", lane, offset));
      write_expect(lane_address(lane, offset), 32'hFFFF_FFFF, ST_ADDRESS,
                   $sformatf("lane %0d offset %0d write", lane, offset));
    end
  write_expect(lane3 + 16'(LANE_REG_APPLIED_B), 32'h0, ST_ADDRESS, "applied B refuses a write");
  read_expect(lane3 + 16'(LANE_REG_APPLIED_B), ST_OK, 32'h0005_0000, "applied B kept");
endtask

task automatic test_unknown_command();
  logic [7:0] commands [5] = '{8'h00, 8'h03, 8'h0A, 8'h3B, 8'hFF};
  int earlier;
  earlier = accepts;
  for (int index = 0; index < 5; index++) begin
    qspi_frame(commands[index], REG_SCRATCH, 32'h5555_5555, 6, 24);
    check({sampled[14], sampled[15]} == ST_COMMAND && {sampled[22], sampled[23]} == ST_COMMAND,
          $sformatf("command %h read framing gives ST_COMMAND", commands[index]));
    check(drive_window(14, 23), $sformatf("command %h drives from the status slot", commands[index]));
    qspi_frame(commands[index], REG_SCRATCH, 32'h5555_5555, 14, 24);
    check({sampled[22], sampled[23]} == ST_COMMAND,
          $sformatf("command %h write framing gives ST_COMMAND", commands[index]));
  end
  check(accepts == earlier, "unknown commands reach no register");
  read_expect(REG_SCRATCH, ST_OK, 32'h0123_4567, "SCRATCH unchanged by unknown commands");
endtask

task automatic test_status_inputs();
  pll_lock      = 1'b1;
  tap_clk_ok    = 8'hA5;
  link_up       = 2'b10;
  lane_in_reset = 8'h3C;
  wait_cycles(4);
  read_expect(REG_STATUS, ST_OK, {8'h3C, 6'd0, 2'b10, 8'hA5, 6'd0, clear_busy, 1'b1}, "STATUS pattern 1");
  tap_clk_ok    = 8'h5A;
  link_up       = 2'b01;
  lane_in_reset = 8'hC3;
  pll_lock      = 1'b0;
  wait_cycles(4);
  read_expect(REG_STATUS, ST_OK, {8'hC3, 6'd0, 2'b01, 8'h5A, 6'd0, clear_busy, 1'b0}, "STATUS pattern 2");
  pll_lock      = 1'b1;
  now_us        = 16'hBEEF;
  wait_cycles(4);
  read_expect(REG_TIME, ST_OK, 32'h0000_BEEF, "TIME follows now_us");
  tap_clk_ok    = '1;
  link_up       = '1;
  lane_in_reset = '0;
  wait_cycles(4);
  write_expect(REG_EVENTS, 32'h3FF, ST_OK, "EVENTS cleared after status test");
endtask

task automatic test_reset_register();
  int requests;
  write_expect(REG_RESET, 32'h0000_02A5, ST_OK, "RESET lanes and port 1");
  check(lane_reset == 8'hA5 && tx_hold == 2'b10, "lane_reset and tx_hold follow RESET");
  wait_cycles(600);
  check(lane_reset == 8'hA5 && tx_hold == 2'b10, "soft resets held while set");
  read_expect(REG_RESET, ST_OK, 32'h0000_02A5, "RESET read back");

  wait (!clear_busy);
  requests = clear_requests;
  write_expect(REG_RESET, 32'h0001_02A5, ST_OK, "RESET table clear");
  check(clear_requests == requests + 1, "one clear request");
  read_expect(REG_RESET, ST_OK, 32'h0001_02A5, "clear bit reads 1 while busy");
  wait (!clear_busy);
  read_expect(REG_RESET, ST_OK, 32'h0000_02A5, "clear bit reads 0 when done");
  check(lane_reset == 8'hA5, "clear leaves lane resets");

  write_expect(REG_RESET, 32'h0000_0000, ST_OK, "RESET release");
  check(lane_reset == 8'h00 && tx_hold == 2'b00, "soft resets released");
endtask

task automatic test_events_irq();
  write_expect(REG_EVENTS, 32'h3FF, ST_OK, "EVENTS clear all");
  read_expect(REG_EVENTS, ST_OK, 32'h0, "EVENTS empty");
  tap_clk_ok[3] = 1'b0;
  wait_cycles(3);
  tap_clk_ok[3] = 1'b1;
  link_up[1]    = 1'b0;
  wait_cycles(3);
  check(!irq, "no irq while IRQ_ENABLE is zero");
  read_expect(REG_EVENTS, ST_OK, 32'h0000_0208, "tap 3 clock lost and link 1 changed");
  tap_clk_ok[6] = 1'b0;
  wait_cycles(3);
  read_expect(REG_EVENTS, ST_OK, 32'h0000_0248, "tap 6 clock lost added");
  write_expect(REG_IRQ_ENABLE, 32'h0000_0040, ST_OK, "IRQ_ENABLE tap 6");
  wait_cycles(3);
  check(irq, "irq raised for an enabled event");
  write_expect(REG_EVENTS, 32'h0000_0040, ST_OK, "EVENTS clear tap 6");
  wait_cycles(3);
  check(!irq, "irq falls when the event is cleared");
  read_expect(REG_EVENTS, ST_OK, 32'h0000_0208, "other events stay");
  write_expect(REG_IRQ_ENABLE, 32'h0000_0200, ST_OK, "IRQ_ENABLE link 1");
  wait_cycles(3);
  check(irq, "irq for link change");
  link_up[1]    = 1'b1;
  tap_clk_ok[6] = 1'b1;
  wait_cycles(3);
  write_expect(REG_EVENTS, 32'h3FF, ST_OK, "EVENTS clear all again");
  read_expect(REG_EVENTS, ST_OK, 32'h0, "EVENTS empty again");
  check(!irq, "irq low after clearing");
  write_expect(REG_IRQ_ENABLE, 32'h0, ST_OK, "IRQ_ENABLE off");
endtask

task automatic mdio_wait_idle(output logic [31:0] status_word);
  logic [7:0]  status;
  logic [31:0] data;
  int          polls = 0;
  do begin
    #2000;
    qspi_read(REG_MDIO_STATUS, status, data);
    check(status == ST_OK, "MDIO_STATUS poll");
    polls++;
  end while (data[31] && polls < 100);
  status_word = data;
endtask

task automatic test_mdio();
  logic [31:0] status_word;
  realtime     first_rise;
  realtime     second_rise;
  realtime     fall;
  int          writes;

  @(posedge mdc) first_rise = $realtime;
  @(negedge mdc) fall = $realtime;
  @(posedge mdc) second_rise = $realtime;
  check(second_rise - first_rise > 48.0 * 2 * CLK_HALF - 0.1 && second_rise - first_rise < 48.0 * 2 * CLK_HALF + 0.1,
        $sformatf("mdc period %0.2f ns is 48 core cycles", second_rise - first_rise));
  check(fall - first_rise > 24.0 * 2 * CLK_HALF - 0.1 && fall - first_rise < 24.0 * 2 * CLK_HALF + 0.1,
        "mdc high for half the period");

  // link poll off, so that the bus carries only these commands
  write_expect(REG_LINK_SOURCE, 32'h0, ST_OK, "LINK_SOURCE in-band on both ports");

  // write phy 5 register 3
  writes = phy_a.writes;
  write_expect(REG_MDIO_CMD, {16'hBEEF, 5'd0, 1'b0, 5'd5, 5'd3}, ST_OK, "MDIO write command");
  read_expect(REG_MDIO_STATUS, ST_OK, 32'h8000_0000, "MDIO busy after the command");
  write_expect(REG_MDIO_CMD, {16'h1111, 5'd0, 1'b0, 5'd5, 5'd4}, ST_RANGE, "MDIO_CMD while busy refused");
  read_expect(REG_MDIO_CMD, ST_OK, {16'hBEEF, 5'd0, 1'b0, 5'd5, 5'd3}, "MDIO_CMD keeps the running command");
  mdio_wait_idle(status_word);
  check(!status_word[31], "MDIO write finishes");
  check(phy_a.writes == writes + 1 && phy_a.registers[3] == 16'hBEEF, "phy 5 register 3 written");
  check(phy_a.registers[4] != 16'h1111, "refused command never ran");
  check(phy_a.last_preamble == 32, $sformatf("preamble of %0d ones", phy_a.last_preamble));

  // read phy 17 register 9
  write_expect(REG_MDIO_CMD, {16'h0, 5'd0, 1'b1, 5'd17, 5'd9}, ST_OK, "MDIO read command");
  mdio_wait_idle(status_word);
  check(status_word == {16'h0, phy_b.registers[9]},
        $sformatf("MDIO read data %h, phy holds %h", status_word[15:0], phy_b.registers[9]));
  check(phy_b.reads == 1, "phy 17 answered once");

  // read back the written register
  write_expect(REG_MDIO_CMD, {16'h0, 5'd0, 1'b1, 5'd5, 5'd3}, ST_OK, "MDIO read back command");
  mdio_wait_idle(status_word);
  check(status_word == 32'h0000_BEEF, "MDIO read back of the written value");

  // absent phy: the bus floats high
  write_expect(REG_MDIO_CMD, {16'h0, 5'd0, 1'b1, 5'd12, 5'd1}, ST_OK, "MDIO read of an absent phy");
  mdio_wait_idle(status_word);
  check(status_word == 32'h0000_FFFF, "absent phy reads all ones");

  check(phy_errors() == 0, "phy models saw well-formed frames");
  check(mdio_contention == 0, "no mdio contention");
  check(!mdio_oe, "mdio released when idle");
endtask

// mdio operations cut by a reset
// An operation takes at most 3,120 core cycles from its start to the fall of the
// master's busy. After a core reset the rest of a cut operation, one host command
// and port 0's read come before port 0's link, and a second host command and
// port 1's read before port 1's.
localparam int OPERATION_CYCLES  = 3120;
localparam int PORT0_LINK_CYCLES = 3 * OPERATION_CYCLES;
localparam int PORT1_LINK_CYCLES = 5 * OPERATION_CYCLES;

localparam int CUT_SHORT   = 0;
localparam int CUT_SOFT    = 1;
localparam int CUT_LONG    = 2;
localparam int CUT_STOPPED = 3;

longint link_rise_max [NUM_PORTS] = '{0, 0};

function automatic string cut_name(input int kind);
  case (kind)
    CUT_SHORT:   return "a 35-cycle reset";
    CUT_SOFT:    return "RESET[31]";
    CUT_LONG:    return "a 20 us reset";
    default:     return "a reset with the clock stopped for 5 us";
  endcase
endfunction

function automatic int phy_errors();
  return phy_a.errors + phy_b.errors + phy_port0.errors + phy_port1.errors;
endfunction

// no poll and no command on the bus
task automatic mdio_quiet();
  write_expect(REG_LINK_SOURCE, 32'h0, ST_OK, "LINK_SOURCE in-band, no polls");
  for (int count = 0; count < 2 * OPERATION_CYCLES && dut.bus_busy; count++) @(posedge clk);
  #1;
  check(!dut.bus_busy, "mdio bus idle");
endtask

task automatic core_reset_now(input int kind);
  int resets;
  resets = core_resets;
  if (kind == CUT_SOFT) begin
    write_expect(REG_RESET, 32'h8000_0000, ST_OK, "RESET[31] during an mdio operation");
    wait_cycles(60);
    check(core_resets == resets + 1, "RESET[31] reset the core once");
  end else begin
    @(posedge clk) force_reset = 1'b1;
    if (kind == CUT_STOPPED) begin
      wait_cycles(2);
      clk_enable = 1'b0;
      #5000;
      clk_enable = 1'b1;
    end
    if (kind == CUT_LONG) #20000;
    wait_cycles(35);
    @(posedge clk) force_reset = 1'b0;
    wait_cycles(2);
  end
  check(!rst, "core out of reset");
endtask

// Both links must come up from the first reads after the reset, within the
// derived bounds, and from no read that began before it.
task automatic check_links_after_reset(input string name);
  longint taken [NUM_PORTS];
  for (int count = 0; count < PORT1_LINK_CYCLES + 1000 && polled_link != '1; count++) @(posedge clk);
  #1;
  for (int port = 0; port < NUM_PORTS; port++) begin
    taken[port] = link_rise_cycle[port] < 0 ? -1 : link_rise_cycle[port] - reset_end_cycle;
    if (taken[port] > link_rise_max[port]) link_rise_max[port] = taken[port];
  end
  check(taken[0] >= 0 && taken[0] <= longint'(PORT0_LINK_CYCLES),
        $sformatf("%s: port 0 link up %0d cycles after the reset, bound %0d", name, taken[0],
                  PORT0_LINK_CYCLES));
  check(taken[1] >= 0 && taken[1] <= longint'(PORT1_LINK_CYCLES),
        $sformatf("%s: port 1 link up %0d cycles after the reset, bound %0d", name, taken[1],
                  PORT1_LINK_CYCLES));
endtask

// A write cut anywhere must reach the phy whole and as sent, and a read cut in
// its turnaround or data must never meet the master's drive. Either way the next
// frame must start with 32 preamble ones after the phy's last bit. A negative
// position counts preamble ones.
task automatic test_mdio_cut(input bit read, input int position, input int kind);
  string       name;
  logic [31:0] command;
  int          writes;
  int          reads;
  int          errors;
  int          contended;
  int          frames;
  int          landed;

  if (position < 0) name = $sformatf("cut at preamble one %0d by %s", -position, cut_name(kind));
  else              name = $sformatf("cut at bit %0d by %s", position, cut_name(kind));
  name = {read ? "read " : "write ", name};
  mdio_quiet();
  phy_a.registers[4] = 16'h5A5A;
  writes     = phy_a.writes;
  reads      = phy_a.reads;
  errors     = phy_errors();
  contended  = mdio_contention;
  frames     = phy_a.frames;

  // host command: read phy 5 register 3, or write 0 to phy 5 register 4
  command = read ? {16'h0, 5'd0, 1'b1, 5'd5, 5'd3} : 32'h0000_00A4;
  write_expect(REG_MDIO_CMD, command, ST_OK, {name, ": MDIO_CMD"});
  for (int count = 0; count < 200; count++) begin
    if (position < 0 ? phy_a.preamble == -position
                     : phy_a.frames == frames + 1 && phy_a.position == position) break;
    @(posedge mdc);
    #1;
  end
  #99;
  landed = position < 0 ? -phy_a.preamble : phy_a.position;
  check(landed == position, $sformatf("%s: phy at %0d when the reset starts", name, landed));
  core_reset_now(kind);

  // the host sees reset values, and no result
  read_expect(REG_MDIO_STATUS, ST_OK, 32'h0, {name, ": MDIO_STATUS after the reset"});
  read_expect(REG_MDIO_CMD, ST_OK, 32'h0, {name, ": MDIO_CMD after the reset"});

  // next frame
  for (int count = 0; count < 2 * OPERATION_CYCLES && phy_a.frames < frames + 2; count++) @(posedge clk);
  check(phy_a.frames == frames + 2, $sformatf("%s: a frame follows the cut one", name));
  check(phy_a.last_preamble == 32,
        $sformatf("%s: %0d preamble ones after the phy's last bit", name, phy_a.last_preamble));

  check_links_after_reset(name);
  read_expect(REG_MDIO_STATUS, ST_OK, 32'h0, {name, ": MDIO_STATUS once the polls have run"});
  if (read) begin
    check(phy_a.reads == reads + 1, $sformatf("%s: phy 5 answered the cut read once (%0d)", name,
                                              phy_a.reads - reads));
  end else begin
    check(phy_a.writes == writes + 1 && phy_a.registers[4] == 16'h0000,
          $sformatf("%s: phy 5 register 4 written %0d times, holds %h, sent 0000", name,
                    phy_a.writes - writes, phy_a.registers[4]));
  end
  check(phy_errors() == errors, $sformatf("%s: %0d malformed bits at the phys", name, phy_errors() - errors));
  check(mdio_contention == contended,
        $sformatf("%s: master and phy drove mdio together %0d times", name, mdio_contention - contended));
endtask

// A poll's read of port 0's BMSR cut in its data: the value it carries must not
// set the link after the reset.
task automatic test_poll_cut(input int position);
  string name;
  int    frames;
  bit    early = 1'b0;

  name = $sformatf("poll cut at bit %0d", position);
  mdio_quiet();
  frames = phy_port0.frames;
  write_expect(REG_LINK_SOURCE, 32'h2, ST_OK, {name, ": LINK_SOURCE port 0 polled"});
  for (int count = 0; count < 200; count++) begin
    if (phy_port0.frames == frames + 1 && phy_port0.position == position) break;
    @(posedge mdc);
    #1;
  end
  #99;
  check(phy_port0.position == position, $sformatf("%s: phy at %0d when the reset starts", name,
                                                  phy_port0.position));
  phy_port0.registers[1] = 16'h7969;
  core_reset_now(CUT_SHORT);

  // the cut read ends, and the next read is of the link down
  while (phy_port0.frames < frames + 2) begin
    @(posedge clk);
    if (polled_link[0]) early = 1'b1;
  end
  while (phy_port0.position != 0) begin
    @(posedge clk);
    if (polled_link[0]) early = 1'b1;
  end
  wait_cycles(100);
  check(!early && !polled_link[0], {name, ": the cut read set no link"});
  phy_port0.registers[1] = 16'h796D;
endtask

// A host command held behind a poll is dropped by a core reset, also when the
// reset starts in the cycle that would have started it.
task automatic test_held_cut(input bit at_issue);
  string name;
  int    writes;
  name = at_issue ? "command held until the reset's first cycle" : "command held behind a cut poll";
  mdio_quiet();
  phy_a.registers[7] = 16'h5A5A;
  writes = phy_a.writes;
  write_expect(REG_LINK_SOURCE, 32'h2, ST_OK, {name, ": LINK_SOURCE port 0 polled"});
  for (int count = 0; count < 100 && !dut.poller.running; count++) @(posedge clk);
  write_expect(REG_MDIO_CMD, {16'h0, 5'd0, 1'b0, 5'd5, 5'd7}, ST_OK, {name, ": MDIO_CMD"});
  #1;
  check(dut.poller.host_pending && dut.poller.running && !dut.poller.running_host,
        {name, ": command held while the poll runs"});

  // the reset rises on the edge at which busy falls
  if (at_issue) begin
    for (int count = 0; count < OPERATION_CYCLES; count++) begin
      if (dut.management.busy && dut.management.presented == 7'd64 && dut.management.divider == 6'd23)
        break;
      @(posedge clk);
      #1;
    end
    force_reset = 1'b1;
    @(posedge clk);
    #1;
    check(rst && !dut.management.busy && dut.bus_start,
          {name, ": the reset's first cycle offers the held command"});
  end else begin
    #5000;
    @(posedge clk) force_reset = 1'b1;
  end
  wait_cycles(35);
  @(posedge clk) force_reset = 1'b0;
  wait_cycles(2);

  read_expect(REG_MDIO_STATUS, ST_OK, 32'h0, {name, ": MDIO_STATUS after the reset"});
  check_links_after_reset(name);
  check(phy_a.writes == writes && phy_a.registers[7] == 16'h5A5A, {name, ": the command never reached the phy"});
endtask

// a board reset clears the master at once and holds the phys
task automatic test_mdio_board_cut();
  int frames;
  mdio_quiet();
  frames = phy_a.frames;
  phy_a.registers[4] = 16'h5A5A;
  write_expect(REG_MDIO_CMD, 32'h0000_00A4, ST_OK, "write before a board reset: MDIO_CMD");
  for (int count = 0; count < 200 && !(phy_a.frames == frames + 1 && phy_a.position == 20); count++) begin
    @(posedge mdc);
    #1;
  end
  #99;
  rst_board = 1'b1;
  #1;
  check(!mdio_oe && !mdc, "board reset: mdio released and mdc low at once");
  #200;
  rst_board = 1'b0;
  wait (!rst);
  wait_cycles(20);
  check(phy_a.registers[4] == 16'h5A5A, "board reset: the cut write left the held phy unchanged");
  check_links_after_reset("after a board reset in a write");
  check(phy_port0.last_preamble == 32, "board reset: the first poll has 32 preamble ones");
endtask

// worst case: a write cut in its first preamble bit, a host command that waits
// for its end, and a second one accepted while port 0 is read
task automatic test_mdio_cut_worst();
  logic [31:0] status_word;
  mdio_quiet();
  write_expect(REG_MDIO_CMD, 32'h0000_00A4, ST_OK, "worst case: first write");
  for (int count = 0; count < 200 && !dut.management.busy; count++) @(posedge clk);
  wait_cycles(2);
  core_reset_now(CUT_SHORT);
  write_expect(REG_MDIO_CMD, {16'h1234, 5'd0, 1'b0, 5'd5, 5'd5}, ST_OK, "worst case: command behind the cut write");
  for (int count = 0; count < 3 * OPERATION_CYCLES && !(dut.poller.running && !dut.poller.running_host); count++)
    @(posedge clk);
  #1;
  check(dut.poller.running && !dut.poller.running_host && dut.poller.running_phy == TOOL_PHY_DEF[4:0],
        "worst case: port 0 read on the bus");
  write_expect(REG_MDIO_CMD, {16'h0, 5'd0, 1'b1, 5'd17, 5'd6}, ST_OK, "worst case: command behind port 0's read");
  check_links_after_reset("worst case");
  mdio_wait_idle(status_word);
  check(phy_a.registers[5] == 16'h1234 && status_word == {16'h0, phy_b.registers[6]},
        "worst case: both host commands done");
endtask

task automatic test_mdio_cuts();
  int write_positions [10] = '{-1, -20, 2, 8, 14, 15, 18, 23, 28, 31};
  int read_positions [7]   = '{14, 15, 16, 17, 20, 26, 31};
  foreach (write_positions[index]) test_mdio_cut(1'b0, write_positions[index], CUT_SHORT);
  foreach (read_positions[index]) test_mdio_cut(1'b1, read_positions[index], CUT_SHORT);
  for (int kind = CUT_SOFT; kind <= CUT_STOPPED; kind++) begin
    test_mdio_cut(1'b0, 23, kind);
    test_mdio_cut(1'b1, 26, kind);
  end
  test_poll_cut(20);
  test_poll_cut(30);
  test_held_cut(1'b0);
  test_held_cut(1'b1);
  test_mdio_board_cut();
  test_mdio_cut_worst();
  $display("mdio after a core reset: links up at most %0d and %0d cycles after its end, bounds %0d and %0d",
           link_rise_max[0], link_rise_max[1], PORT0_LINK_CYCLES, PORT1_LINK_CYCLES);
endtask

task automatic test_counters_basic();
  logic [47:0] value;
  bit          ok;
  int          indices [6] = '{0, 11, 16 * 7 + 5, PORT_COUNTER_BASE + 3, PORT_COUNTER_BASE + 16 + 2,
                               TABLE_COUNTER_BASE + 3};
  for (int index = 0; index < 6; index++) begin
    for (int pulse = 0; pulse <= index; pulse++) begin
      one_shot[indices[index]] = 1'b1;
      wait_cycles(2);
    end
  end
  wait_cycles(4);
  for (int index = 0; index < 6; index++) begin
    read_counter(indices[index], value, ok);
    check(ok && value == 48'(expected[indices[index]]) && value == 48'(index + 1),
          $sformatf("counter %0d reads %0d, expected %0d", indices[index], value, expected[indices[index]]));
  end
endtask

task automatic check_all_counters(input string name);
  logic [47:0] value;
  bit          ok;
  int          wrong = 0;
  for (int index = 0; index < NUM_COUNTERS; index++) begin
    read_counter(index, value, ok);
    if (!ok || value != 48'(expected[index])) begin
      wrong++;
      if (wrong < 5) $display("  counter %0d reads %0d, expected %0d", index, value, expected[index]);
    end
  end
  check(wrong == 0, $sformatf("%s: all %0d counter indices", name, NUM_COUNTERS));
endtask

// every counter pulsing in every cycle, the fold slowed by back-to-back reads
task automatic test_counters_high_rate();
  logic [47:0] value;
  bit          ok;
  int          wrong = 0;
  int          index;
  for (int counter = 0; counter < NUM_COUNTERS; counter++) rate[counter] = 100;
  for (int read = 0; read < 60; read++) begin
    index = $urandom_range(NUM_COUNTERS - 1);
    read_counter(index, value, ok);
    if (used(index) && (!ok || value != host_expected)) wrong++;
  end
  check(wrong == 0, "reads under full event load match the count at their cycle");
  for (int counter = 0; counter < NUM_COUNTERS; counter++) rate[counter] = 30;
  wait_cycles(3000);
  for (int counter = 0; counter < NUM_COUNTERS; counter++) rate[counter] = 0;
  wait_cycles(300);
  check_all_counters("after full and random load");
endtask

// reads at every phase of the fold while the counter pulses, near a carry into bit 32
task automatic test_counter_race();
  logic [47:0] value;
  bit          ok;
  int          wrong = 0;
  int          index = 16 * 5 + 9;
  longint      earlier;
  preload_counter(8'(index), 48'h0000_FFFF_FF00);
  rate[index] = 100;
  for (int offset = 0; offset < 120; offset++) begin
    wait_cycles(1 + offset % 7);
    earlier = expected[index];
    read_counter(index, value, ok);
    if (!ok || value != host_expected || longint'(value) < earlier) wrong++;
  end
  check(wrong == 0, "racing reads return the count of their own cycle, never torn");
  check(expected[index] > 64'h0000_0001_0000_0000, "race crossed the carry into bit 32");
  rate[index] = 50;
  index = TABLE_COUNTER_BASE + CNT_PROBES;
  rate[index] = 100;
  for (int offset = 0; offset < 40; offset++) begin
    wait_cycles(offset % 5);
    read_counter(index, value, ok);
    if (!ok || value != host_expected) wrong++;
  end
  check(wrong == 0, "racing reads of the probe counter");

  // one read at every phase of the fold pointer against the counter read
  index = 16 * 3 + CNT_FORWARDED;
  rate[index] = 100;
  wrong = 0;
  for (int phase = 0; phase < 120; phase++) begin
    wait (dut.statistics.fold_index == 8'(index));
    wait_cycles(phase);
    read_counter(index, value, ok);
    if (!ok || value != host_expected) wrong++;
  end
  check(wrong == 0, "reads at every phase of the fold");
  for (int counter = 0; counter < NUM_COUNTERS; counter++) rate[counter] = 0;
  wait_cycles(300);
  check_all_counters("after racing reads");
endtask

// The counter ram is written through the hierarchy, since 2^48 events cannot be
// simulated. The value is written for eight cycles so that no fold in flight
// overwrites it.
task automatic preload_counter(input logic [7:0] index, input logic [47:0] value);
  rate[index] = 0;
  wait_cycles(300);
  for (int repeat_count = 0; repeat_count < 8; repeat_count++) begin
    @(negedge clk);
    dut.statistics.memory[index] = value;
  end
  expected[index] = longint'(value);
endtask

task automatic test_counter_wrap();
  logic [47:0] value;
  bit          ok;
  int          index = PORT_COUNTER_BASE + 16 + CNT_QUEUE_FULL;
  preload_counter(8'(index), 48'hFFFF_FFFF_FFFD);
  read_counter(index, value, ok);
  check(ok && value == 48'hFFFF_FFFF_FFFD, "counter preloaded near the top");
  for (int pulse = 0; pulse < 5; pulse++) begin
    one_shot[index] = 1'b1;
    wait_cycles(1);
  end
  wait_cycles(300);
  read_counter(index, value, ok);
  check(ok && value == 48'd2 && expected[index] == 64'h0001_0000_0000_0002,
        $sformatf("counter wraps at 2^48 to %0d", value));
  expected[index] = 2;
endtask

// counters read zero after a core reset, and a read in the first pass counts from zero
task automatic test_counters_after_reset();
  logic [47:0] value;
  bit          ok;
  for (int counter = 0; counter < NUM_COUNTERS; counter++) rate[counter] = 20;
  wait_cycles(500);
  write_expect(REG_RESET, 32'h8000_0000, ST_OK, "core reset with counters running");
  wait (!rst);
  // the fold pointer is still in the lanes, so the table counters are unvisited
  read_counter(TABLE_COUNTER_BASE + CNT_RETIRED, value, ok);
  check(ok && value == host_expected && host_first_pass, "read in the first pass counts from zero");
  for (int counter = 0; counter < NUM_COUNTERS; counter++) rate[counter] = 0;
  wait_cycles(300);
  check_all_counters("after core reset");
endtask

task automatic preload_all_registers();
  write_expect(REG_WINDOW, 32'd777, ST_OK, "preload WINDOW");
  write_expect(REG_MAX_FRAME, 32'd999, ST_OK, "preload MAX_FRAME");
  write_expect(REG_LANE_ENABLE, 32'h0F, ST_OK, "preload LANE_ENABLE");
  write_expect(REG_PHY_RESET, 32'h2, ST_OK, "preload PHY_RESET");
  write_expect(REG_IRQ_ENABLE, 32'h155, ST_OK, "preload IRQ_ENABLE");
  write_expect(REG_SCRATCH, 32'hCAFE_F00D, ST_OK, "preload SCRATCH");
  write_expect(REG_RESET, 32'h0000_0103, ST_OK, "preload RESET");
  write_expect(REG_MDIO_CMD, {16'hABCD, 5'd0, 1'b0, 5'd20, 5'd2}, ST_OK, "preload MDIO_CMD");
  for (int lane = 0; lane < NUM_TAPS; lane++) begin
    write_expect(lane_address(lane, LANE_REG_MASK), 32'h0, ST_OK, "preload LANE_MASK");
    write_expect(lane_address(lane, LANE_REG_EGRESS), 32'h1, ST_OK, "preload LANE_EGRESS");
    write_expect(lane_address(lane, LANE_REG_BLANK_A), 32'h8123_0456 + 32'(lane), ST_OK,
                 "preload BLANK_A");
    write_expect(lane_address(lane, LANE_REG_BLANK_B), 32'h0042_0017 + 32'(lane), ST_OK,
                 "preload BLANK_B");
  end
  write_expect(REG_BLANK_APPLY, 32'hFF, ST_OK, "preload BLANK_APPLY");
endtask

// soft core reset after an odd or even number of accesses, then an access timed
// against the end of the reset
task automatic test_core_reset_parity(input int accesses, input real offset);
  logic [7:0]  status;
  int          earlier;
  int          resets;
  logic [31:0] value;
  realtime     issue_time;
  bit          served;

  for (int access = 0; access < accesses; access++) read_expect(REG_ID, ST_OK, ID_VALUE, "access earlier reset");

  // hold the reset until the chosen edge
  hold_soft_reset = 1'b1;
  resets          = core_resets;
  write_expect(REG_RESET, 32'h8000_0000, ST_OK, "core reset acknowledged with ST_OK");
  hold_soft_reset = 1'b0;
  check(core_resets == resets + 1, "core reset requested once");
  check(rst, "core in reset");
  toggle_at_reset[dut.slave.request_toggle]++;

  // access whose request toggle flips offset ns earlier the release edge
  unique_value++;
  value       = 32'hA000_0000 + unique_value;
  watch_value = value;
  watch_seen  = 1'b0;
  earlier      = accepts;
  issue_time  = $realtime + 10.0 + sck_half * 27;
  fork
    begin
      #10.0;
      qspi_write(REG_SCRATCH, value, status);
    end
    begin
      #(issue_time - $realtime + offset);
      @(posedge clk);
      #0.1;
      force_reset = 1'b0;
    end
  join
  wait_cycles(100);

  served = accepts == earlier + 1;
  check(accepts - earlier <= 1, $sformatf("offset %0.1f: served at most once", offset));
  check((status == ST_OK) == served && (status == ST_OK) == watch_seen,
        $sformatf("offset %0.1f: status %h agrees with the write being done (%0d)", offset, status, served));
  check(status inside {ST_OK, ST_IN_RESET, ST_TIMEOUT},
        $sformatf("offset %0.1f: status %h", offset, status));
  if (served && accept_cycle == reset_end_cycle) first_cycle_hits++;

  // nothing replayed, and the next request is served once
  check(core_resets == resets + 1, $sformatf("offset %0.1f: reset write never replayed", offset));
  earlier = accepts;
  read_expect(REG_SCRATCH, ST_OK, served ? value : 32'h0, $sformatf("offset %0.1f: next read", offset));
  check(accepts == earlier + 1, $sformatf("offset %0.1f: next request served once", offset));
endtask

// a reset not requested over qspi, as after a loss of pll lock
task automatic test_forced_reset(input int accesses);
  int earlier;
  for (int access = 0; access < accesses; access++) read_expect(REG_ID, ST_OK, ID_VALUE, "access earlier forced reset");
  write_expect(REG_SCRATCH, 32'h0BAD_CAFE, ST_OK, "scratch earlier forced reset");
  earlier = accepts;
  @(posedge clk) force_reset = 1'b1;
  wait_cycles(200);
  @(posedge clk) force_reset = 1'b0;
  wait_cycles(200);
  check(accepts == earlier, $sformatf("forced reset after %0d accesses replays nothing", accepts));
  read_expect(REG_SCRATCH, ST_OK, 32'h0, "forced reset cleared scratch");
  check(accepts == earlier + 1, "one access after a forced reset");
endtask

task automatic test_request_in_reset();
  int earlier;
  earlier = accepts;
  @(posedge clk) force_reset = 1'b1;
  wait_cycles(10);
  read_expect(REG_ID, ST_IN_RESET, 32'h0, "read during reset");
  watch_value = 32'h1357_9BDF;
  watch_seen  = 1'b0;
  write_expect(REG_SCRATCH, 32'h1357_9BDF, ST_IN_RESET, "write during reset");
  qspi_frame(8'h77, REG_SCRATCH, 32'h0, 6, 24);
  check({sampled[14], sampled[15]} == ST_COMMAND, "unknown command during reset still ST_COMMAND");
  wait_cycles(100);
  @(posedge clk) force_reset = 1'b0;
  wait_cycles(50);
  check(accepts == earlier, "nothing carried out from a reset");
  check(!watch_seen, "refused write left no trace");
  read_expect(REG_SCRATCH, ST_OK, 32'h0, "scratch after reset");
endtask

// a reset pulse swept across a write: a write reported ST_OK is done, one reported
// ST_IN_RESET is not
task automatic test_write_reset_sweep();
  logic [7:0]  status;
  int          earlier;
  int          counts [3] = '{0, 0, 0};
  int          wrong = 0;
  for (int step = 0; step < 90; step++) begin
    real offset;
    offset      = -300.0 + step * 13.7;
    watch_value = 32'hC000_0000 + 32'(step);
    watch_seen  = 1'b0;
    earlier      = accepts;
    fork
      qspi_write(REG_SCRATCH, watch_value, status);
      begin
        if (offset > 0) #(offset);
        @(posedge clk) force_reset = 1'b1;
        wait_cycles(35);
        @(posedge clk) force_reset = 1'b0;
      end
    join
    wait_cycles(60);
    if (status == ST_OK)            counts[0]++;
    else if (status == ST_IN_RESET) counts[1]++;
    else if (status == ST_TIMEOUT)  counts[2]++;
    if (status == ST_OK && (!watch_seen || accepts != earlier + 1)) wrong++;
    if (status == ST_IN_RESET && watch_seen) wrong++;
    if (!(status inside {ST_OK, ST_IN_RESET, ST_TIMEOUT})) wrong++;
    if (accepts > earlier + 1) wrong++;
  end
  $display("reset sweep over a write: ST_OK %0d, ST_IN_RESET %0d, ST_TIMEOUT %0d", counts[0], counts[1], counts[2]);
  check(wrong == 0, "no write reported done is lost, none reported refused is done");
  check(counts[0] > 0 && counts[1] > 0, $sformatf("sweep saw ST_OK %0d, ST_IN_RESET %0d, ST_TIMEOUT %0d",
                                                   counts[0], counts[1], counts[2]));
  read_expect(REG_ID, ST_OK, ID_VALUE, "access after the sweep");
endtask

task automatic test_abort();
  logic [7:0]  status;
  logic [31:0] data;
  logic [31:0] scratch_expected;
  int          earlier;
  write_expect(REG_SCRATCH, 32'h0, ST_OK, "scratch cleared earlier aborts");
  scratch_expected = 32'h0;
  for (int clocks = 1; clocks < 24; clocks++) begin
    earlier = accepts;
    qspi_frame(QSPI_CMD_WRITE, REG_SCRATCH, 32'hE000_0000 + 32'(clocks), 14, clocks);
    if (clocks >= 14) scratch_expected = 32'hE000_0000 + 32'(clocks);
    check(accepts == earlier + (clocks >= 14 ? 1 : 0),
          $sformatf("write cut after %0d clocks carried out only once issued", clocks));
    // the next read follows at once and must not take the old acknowledge
    qspi_read(REG_SCRATCH, status, data);
    check(status == ST_OK && data == scratch_expected,
          $sformatf("read after a write cut at %0d clocks: %h %h", clocks, status, data));
    earlier = accepts;
    qspi_frame(QSPI_CMD_READ, 16'h1000 + 16'(2 * TABLE_COUNTER_BASE), 32'h0, 6, clocks);
    check(accepts == earlier + (clocks >= 6 ? 1 : 0),
          $sformatf("read cut after %0d clocks carried out only once issued", clocks));
    read_expect(REG_ID, ST_OK, ID_VALUE, $sformatf("read after a read cut at %0d clocks", clocks));
  end
  check(idle_drive == 0, "slave never drives with CS_N high");
endtask

task automatic test_timeout();
  logic [7:0]  status;
  logic [31:0] data;
  write_expect(REG_SCRATCH, 32'h7777_0000, ST_OK, "scratch earlier timeout");
  @(posedge clk) clk_enable = 1'b0;
  qspi_read(REG_SCRATCH, status, data);
  check(status == ST_TIMEOUT && data == 32'h0, "read with the core clock stopped times out, no data");
  qspi_write(REG_SCRATCH, 32'h7777_1111, status);
  check(status == ST_TIMEOUT, "write with the core clock stopped times out");
  qspi_read(REG_ID, status, data);
  check(status == ST_TIMEOUT, "third request times out");
  #100 clk_enable = 1'b1;
  wait_cycles(50);
  measure_round_trip = 1'b1;
  // three toggles: the core sees one request, the last one, and its late
  // acknowledge must not answer the next request
  read_expect(REG_SCRATCH, ST_OK, 32'h7777_0000, "read after the clock returns");
  read_expect(REG_ID, ST_OK, ID_VALUE, "ID after the clock returns");
endtask

task automatic test_board_reset();
  write_expect(REG_SCRATCH, 32'h4242_4242, ST_OK, "scratch earlier board reset");
  write_expect(REG_WINDOW, 32'd500, ST_OK, "window earlier board reset");
  board_reset();
  wait (!rst);
  wait_cycles(20);
  test_reset_values("after a second board reset");
endtask

// A board reset that ends with CS_N low, after some clocks of a LANE_ENABLE
// write or with CS_N falling during the reset. The clocks that follow carry a
// whole SCRATCH write, which must not be decoded.
task automatic qspi_cut_by_board_reset(input int clocks_before, input logic [31:0] value,
                                        output bit drove, output int released_accepts);
  logic [55:0] nibbles;
  drove = 1'b0;
  if (clocks_before == 0) begin
    rst_board = 1'b1;
    #100;
  end
  nibbles    = {QSPI_CMD_WRITE, REG_LANE_ENABLE, 32'h0};
  qspi_cs_n  = 1'b0;
  master_oe  = 1'b1;
  master_out = nibbles[55:52];
  #(sck_half);
  for (int clock = 0; clock < clocks_before; clock++) begin
    qspi_sck = 1'b1;
    #(sck_half);
    qspi_sck   = 1'b0;
    nibbles    = nibbles << 4;
    master_out = nibbles[55:52];
    #(sck_half);
  end

  rst_board = 1'b1;
  #200;
  rst_board        = 1'b0;
  released_accepts = accepts;
  nibbles          = {QSPI_CMD_WRITE, REG_SCRATCH, value};
  master_out       = nibbles[55:52];
  #(sck_half);
  for (int clock = 0; clock < 24; clock++) begin
    if (qspi_io_oe != '0) drove = 1'b1;
    qspi_sck = 1'b1;
    #(sck_half);
    qspi_sck = 1'b0;
    if (clock + 1 < 14) begin
      nibbles    = nibbles << 4;
      master_out = nibbles[55:52];
    end else begin
      master_oe = 1'b0;
    end
    #(sck_half);
  end
  if (qspi_io_oe != '0) drove = 1'b1;
  master_oe = 1'b0;
  qspi_cs_n = 1'b1;
  #(cs_high);
endtask

task automatic test_board_reset_in_transaction();
  int clocks_before [5] = '{0, 1, 2, 6, 17};
  int released_accepts;
  bit drove;
  foreach (clocks_before[index]) begin
    string name;
    name = clocks_before[index] == 0 ? "CS_N fell in the board reset"
                                     : $sformatf("board reset after %0d clocks", clocks_before[index]);
    wait (!rst);
    wait_cycles(20);
    qspi_cut_by_board_reset(clocks_before[index], 32'hC0DE_0000 + 32'(index), drove, released_accepts);
    wait (!rst);
    wait_cycles(20);
    check(accepts == released_accepts,
          $sformatf("%s: nothing carried out for the rest of the transaction (%0d requests)",
                    name, accepts - released_accepts));
    check(!drove, {name, ": slave never drives in it"});
    read_expect(REG_SCRATCH, ST_OK, 32'h0, {name, ": next transaction served, SCRATCH at reset"});
    read_expect(REG_LANE_ENABLE, ST_OK, 32'hFF, {name, ": LANE_ENABLE at reset"});
  end
endtask

// a write cut at its request edge and a read at once, the closest two requests
task automatic test_write_then_read();
  for (int lane = 0; lane < NUM_TAPS; lane++) begin
    qspi_frame(QSPI_CMD_WRITE, lane_address(lane, LANE_REG_MASK), 32'(lane ^ 'h15), 14, 14);
    read_expect(lane_address(lane, LANE_REG_MASK), ST_OK, 32'(lane ^ 'h15),
                $sformatf("LANE_MASK %0d read right after a cut write", lane));
    check(lane_mask[lane] == 5'(lane ^ 'h15), $sformatf("lane %0d mask output after a cut write", lane));
  end
endtask

// a write at the fastest legal SCK and shortest CS_N high, whole or cut at
// its request edge, and a read of the register at once
task automatic write_read_now(input logic [15:0] address, input logic [31:0] data,
                              input logic [31:0] read_value, input bit cut, input string name);
  if (cut) begin
    qspi_frame(QSPI_CMD_WRITE, address, data, 14, 14);
    read_expect(address, ST_OK, read_value, {name, " read at once after a cut write"});
  end else begin
    write_expect(address, data, ST_OK, {name, " write"});
    read_expect(address, ST_OK, read_value, {name, " read at once after a whole write"});
  end
endtask

task automatic test_read_after_write();
  logic [31:0] status_word;
  int          checks_before;
  checks_before = passed + failed;
  sck_half = 20.0;
  cs_high  = 2 * sck_half;
  write_expect(REG_LINK_SOURCE, 32'h0, ST_OK, "LINK_SOURCE in-band, no polls");
  mdio_wait_idle(status_word);
  for (int pass = 0; pass < 2; pass++) begin
    bit cut;
    cut = pass != 0;
    write_read_now(REG_SCRATCH, 32'h5A5A_0001 + 32'(cut), 32'h5A5A_0001 + 32'(cut), cut, "SCRATCH");
    write_read_now(REG_WINDOW, 32'd1234 + 32'(cut), 32'd1234 + 32'(cut), cut, "WINDOW");
    write_read_now(REG_MAX_FRAME, 32'd1000 + 32'(cut), 32'd1000 + 32'(cut), cut, "MAX_FRAME");
    write_read_now(REG_LANE_ENABLE, 32'h3C ^ 32'(cut), 32'h3C ^ 32'(cut), cut, "LANE_ENABLE");
    write_read_now(REG_PHY_RESET, 32'h2 >> cut, 32'h2 >> cut, cut, "PHY_RESET");
    write_read_now(REG_IRQ_ENABLE, 32'h2AA >> cut, 32'h2AA >> cut, cut, "IRQ_ENABLE");
    write_read_now(REG_LINK_SOURCE, 32'h5 - 32'(cut), 32'h5 - 32'(cut), cut, "LINK_SOURCE");
    write_read_now(REG_TOOL_PHY, 32'h0C07 + 32'(cut), 32'h0C07 + 32'(cut), cut, "TOOL_PHY");
    write_read_now(REG_RESET, 32'h0000_0155 << cut, 32'h0000_0155 << cut, cut, "RESET");
    write_read_now(REG_RESET, 32'h0, 32'h0, cut, "RESET released");
    for (int lane = 0; lane < NUM_TAPS; lane++) begin
      write_read_now(lane_address(lane, LANE_REG_MASK), 32'((lane + 7 + cut) % 32), 32'((lane + 7 + cut) % 32),
                     cut, $sformatf("LANE_MASK %0d", lane));
      write_read_now(lane_address(lane, LANE_REG_EGRESS), 32'(lane % 3 + cut), 32'(lane % 3 + cut),
                     cut, $sformatf("LANE_EGRESS %0d", lane));
    end

    // events to clear: taps 2 and 5 lost, link 0 changed
    write_expect(REG_EVENTS, 32'h3FF, ST_OK, "EVENTS cleared");
    tap_clk_ok[2] = 1'b0;
    tap_clk_ok[5] = 1'b0;
    link_up[0]    = 1'b0;
    wait_cycles(3);
    tap_clk_ok = '1;
    link_up    = '1;
    wait_cycles(3);
    read_expect(REG_EVENTS, ST_OK, 32'h124, "EVENTS set for the write");
    write_read_now(REG_EVENTS, cut ? 32'h100 : 32'h004, cut ? 32'h024 : 32'h120, cut, "EVENTS");

    // a write command to phy 5, then wait for it
    write_read_now(REG_MDIO_CMD, {16'h4C00 + 16'(cut), 5'd0, 1'b0, 5'd5, 5'd6},
                   {16'h4C00 + 16'(cut), 5'd0, 1'b0, 5'd5, 5'd6}, cut, "MDIO_CMD");
    mdio_wait_idle(status_word);
    // no read since the board reset, so the data field is still 0
    check(status_word == 32'h0 && phy_a.registers[6] == 16'h4C00 + 16'(cut),
          $sformatf("MDIO_CMD after a write, cut %0d, reached phy 5", cut));
  end
  write_expect(REG_IRQ_ENABLE, 32'h0, ST_OK, "IRQ_ENABLE off after the read tests");
  write_expect(REG_LANE_ENABLE, 32'hFF, ST_OK, "LANE_ENABLE back");
  $display("read at once after a write: %0d checks", passed + failed - checks_before);
endtask

// one write and the edges to its acknowledge and its output
task automatic measure_effect(input logic [15:0] address, input logic [31:0] data, input int kind,
                              input int index, input string name);
  logic [7:0] status;
  effect_kind      = kind;
  effect_index     = index;
  effect_before    = effect_value();
  executed_edge    = -1;
  acknowledge_edge = -1;
  effect_edge      = -1;
  qspi_write(address, data, status);
  effect_kind = 0;
  check(status == ST_OK, $sformatf("%s: write status %h", name, status));
  $display("%s: acknowledge %0d and output %0d edges after the execute cycle", name,
           acknowledge_edge - executed_edge, effect_edge - executed_edge);
  check(executed_edge >= 0 && acknowledge_edge > executed_edge && effect_edge > executed_edge
        && effect_edge - acknowledge_edge <= 1,
        $sformatf("%s: output %0d edges after the acknowledge, within one cycle", name,
                  effect_edge - acknowledge_edge));
endtask

task automatic test_write_effect_timing();
  logic [31:0] status_word;
  int          checks_before;
  int          resets;
  checks_before = passed + failed;
  sck_half = 20.0;
  cs_high  = 2 * sck_half;
  mdio_wait_idle(status_word);
  for (int lane = 0; lane < NUM_TAPS; lane++) begin
    measure_effect(lane_address(lane, LANE_REG_MASK), 32'(lane_mask[lane] ^ 5'h0B), 1, lane,
                   $sformatf("LANE_MASK %0d", lane));
    measure_effect(lane_address(lane, LANE_REG_EGRESS), 32'(lane_egress[lane] ^ 2'h1), 2, lane,
                   $sformatf("LANE_EGRESS %0d", lane));
  end
  measure_effect(REG_WINDOW, 32'(window) == 32'd10 ? 32'd30000 : 32'd10, 3, 0, "WINDOW");
  measure_effect(REG_WINDOW, 32'd29999, 3, 0, "WINDOW again");
  measure_effect(REG_MAX_FRAME, 32'd1777, 4, 0, "MAX_FRAME");
  measure_effect(REG_LANE_ENABLE, 32'h96, 5, 0, "LANE_ENABLE");
  measure_effect(REG_PHY_RESET, 32'(phy_reset ^ 2'b11), 11, 0, "PHY_RESET");
  measure_effect(REG_LINK_SOURCE, 32'(link_source) == 32'h1 ? 32'h4 : 32'h1, 12, 0, "LINK_SOURCE");
  write_expect(lane_address(5, LANE_REG_BLANK_B), 32'(lane_blank[5][1].offset) ^ 32'h0000_0401,
               ST_OK, "BLANK_B 5 staged for the timing test");
  measure_effect(REG_BLANK_APPLY, 32'h20, 13, 5, "BLANK_APPLY 5");
  measure_effect(REG_RESET, 32'h0000_01C3, 6, 0, "RESET lane and port holds");
  wait (!clear_busy);
  measure_effect(REG_RESET, 32'h0001_01C3, 7, 0, "RESET table clear request");
  check(lane_reset == 8'hC3 && tx_hold == 2'b01, "clear request left the holds");
  measure_effect(REG_RESET, 32'h0, 6, 0, "RESET holds released");
  measure_effect(REG_MDIO_CMD, {16'h0, 5'd0, 1'b1, 5'd17, 5'd2}, 9, 0, "MDIO_CMD start");
  mdio_wait_idle(status_word);
  check(status_word == {16'h0, phy_b.registers[2]}, "MDIO read started by the timing test");
  measure_effect(REG_MDIO_CMD, {16'h0, 5'd0, 1'b1, 5'd17, 5'd3}, 10, 0, "MDIO_CMD busy");
  mdio_wait_idle(status_word);
  check(status_word == {16'h0, phy_b.registers[3]}, "second MDIO read of the timing test");
  write_expect(REG_LANE_ENABLE, 32'hFF, ST_OK, "LANE_ENABLE back after the timing test");

  // last, as it resets every register
  resets = core_resets;
  measure_effect(REG_RESET, 32'h8000_0000, 8, 0, "RESET core reset request");
  check(core_resets == resets + 1, "one core reset from the timing test");
  wait (!rst);
  wait_cycles(20);
  $display("write effect timing: %0d checks", passed + failed - checks_before);
endtask

task automatic run_basic(input string name);
  logic [47:0] value;
  bit          ok;
  write_expect(REG_SCRATCH, 32'h3C3C_A5A5, ST_OK, {name, " write"});
  read_expect(REG_SCRATCH, ST_OK, 32'h3C3C_A5A5, {name, " read"});
  read_expect(REG_ID, ST_OK, ID_VALUE, {name, " ID"});
  write_expect(REG_WINDOW, 32'd5, ST_RANGE, {name, " range"});
  write_expect(REG_ID, 32'd5, ST_ADDRESS, {name, " read-only"});
  qspi_frame(8'h55, REG_SCRATCH, 32'h0, 6, 24);
  check({sampled[14], sampled[15]} == ST_COMMAND, {name, " unknown command"});
  one_shot[16 * 2 + CNT_DUPLICATE] = 1'b1;
  wait_cycles(300);
  read_counter(16 * 2 + CNT_DUPLICATE, value, ok);
  check(ok && value == 48'(expected[16 * 2 + CNT_DUPLICATE]), {name, " counter"});
  qspi_frame(QSPI_CMD_WRITE, REG_SCRATCH, 32'h1, 14, 10);
  read_expect(REG_SCRATCH, ST_OK, 32'h3C3C_A5A5, {name, " read after an abort"});
endtask

initial begin
  rst_board = 1'b1;
  #300;
  phy_port0.registers[1] = 16'h796D;
  phy_port1.registers[1] = 16'h796D;
  rst_board = 1'b0;
  wait (!rst);
  wait_cycles(20);

  test_reset_values("after board reset");
  test_read_write();
  test_ranges();
  test_read_only_and_unmapped();
  test_blank_registers();
  test_unknown_command();
  test_status_inputs();
  test_reset_register();
  test_events_irq();
  test_mdio();
  test_mdio_cuts();

  test_counters_basic();
  test_counters_high_rate();
  test_counter_race();
  test_counter_wrap();
  test_counters_after_reset();

  // every register to its default again after a core reset
  preload_all_registers();
  write_expect(REG_RESET, 32'h8000_0000, ST_OK, "core reset");
  wait (!rst);
  wait_cycles(20);
  test_reset_values("after core reset");

  for (int parity = 0; parity < 2; parity++)
    for (int step = 0; step < 24; step++)
      test_core_reset_parity(parity + 2 * (step % 2), -60.0 + step * 3.3);
  check(toggle_at_reset[0] > 0 && toggle_at_reset[1] > 0,
        $sformatf("core resets with the request toggle at 0 (%0d) and at 1 (%0d)",
                  toggle_at_reset[0], toggle_at_reset[1]));
  $display("accesses carried out in the first cycle after a core reset: %0d", first_cycle_hits);
  check(first_cycle_hits > 0, $sformatf("an access was carried out in the first cycle after reset (%0d times)",
                                        first_cycle_hits));
  test_forced_reset(3);
  test_forced_reset(4);
  test_request_in_reset();
  test_write_reset_sweep();
  test_abort();
  test_timeout();
  test_board_reset();
  test_board_reset_in_transaction();

  // slower qspi clocks
  sck_half = 100.0;
  run_basic("5 MHz");
  sck_half = 500.0;
  cs_high  = 1000.0;
  run_basic("1 MHz");
  sck_half = 20.0;
  cs_high  = 10.0;
  run_basic("25 MHz with 10 ns CS_N high");
  test_write_then_read();
  test_read_after_write();
  test_write_effect_timing();
  $display("closest request after a write: %0d core cycles", write_gap_min);
  check(write_gap_min >= 2, $sformatf("every request after a write executes at least two cycles later (%0d)",
                                      write_gap_min));

  // the acknowledge must reach the first synchronizer flop seven sck periods after
  // the request, 280 ns at 25 MHz
  $display("longest core round trip %0.1f ns", round_trip_max);
  check(round_trip_max > 0 && round_trip_max < 12 * 2 * CLK_HALF,
        $sformatf("core round trip %0.1f ns within 12 core cycles", round_trip_max));
  check(contention == 0, $sformatf("no qspi bus contention (%0d)", contention));
  check(idle_drive == 0, "slave never drives with CS_N high");
  $display("control: %0d passed, %0d failed", passed, failed);
  if (failed != 0) $fatal(1, "control unit test failed");
  $finish;
end

initial begin
  #20ms;
  $display("control: %0d passed, %0d failed (time-out)", passed, failed + 1);
  $fatal(1, "control unit test timed out");
end
