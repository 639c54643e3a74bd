module tb_control;
  import dedup_pkg::*;

  localparam real CLK_HALF = 5.333;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, name);
    end
  endfunction

  // core clock, can be stopped
  logic clk = 1'b0;
  bit   clk_enable = 1'b1;

  always #(CLK_HALF) if (clk_enable) clk = ~clk;

  longint cycle = 0;

  // reset controller model: board bridge, soft reset stretch, forced reset
  logic       rst_board = 1'b1;
  logic       rst = 1'b1;
  logic       core_reset_req;
  bit         force_reset = 1'b0;
  bit         hold_soft_reset = 1'b0;
  int         stretch_cycles = 31;
  logic [2:0] board_bridge = '1;
  int         stretch = 0;
  int         core_resets = 0;
  logic       core_reset_last = 1'b0;

  always @(posedge clk or posedge rst_board) begin
    if (rst_board) board_bridge <= '1;
    else           board_bridge <= {board_bridge[1:0], 1'b0};
  end

  always @(posedge clk) begin
    if (board_bridge[2])     stretch <= 0;
    else if (core_reset_req) stretch <= stretch_cycles;
    else if (stretch != 0)   stretch <= stretch - 1;
    if (core_reset_req && hold_soft_reset) force_reset <= 1'b1;
    if (core_reset_req && !core_reset_last) core_resets <= core_resets + 1;
    core_reset_last <= core_reset_req;
    rst <= board_bridge[2] || core_reset_req || stretch != 0 || force_reset;
  end

  // status inputs
  logic                 pll_lock = 1'b1;
  logic [NUM_TAPS-1:0]  tap_clk_ok = '1;
  logic [NUM_TAPS-1:0]  lane_in_reset = '0;
  logic [NUM_PORTS-1:0] link_up = '1;
  logic [15:0]          now_us = 16'h1234;
  logic                 clear_busy;
  int                   clear_count = 0;
  int                   clear_requests = 0;
  logic                 clear_req;

  always @(posedge clk) begin
    if (rst) begin
      clear_count <= 512;
    end else if (clear_req) begin
      clear_count    <= 512;
      clear_requests <= clear_requests + 1;
    end else if (clear_count != 0) begin
      clear_count <= clear_count - 1;
    end
  end

  assign clear_busy = clear_count != 0;

  // events and the counter model
  logic [NUM_TAPS-1:0][LANE_EVENTS-1:0]  lane_events = '0;
  logic [NUM_PORTS-1:0][PORT_EVENTS-1:0] port_events = '0;
  logic [TABLE_EVENTS-1:0]               table_events = '0;
  int                                    rate [NUM_COUNTERS];
  bit                                    one_shot [NUM_COUNTERS];
  longint                                expected [NUM_COUNTERS];
  logic [47:0]                           host_expected;
  longint                                host_reads = 0;
  bit                                    host_first_pass;

  function automatic logic [15:0] counter_address(input int index, input int high);
    return 16'(int'(REG_COUNTER_BASE) + 2 * index + high);
  endfunction

  function automatic logic [15:0] lane_address(input int lane, input int register);
    return 16'(int'(REG_LANE_BASE) + 16 * lane + register);
  endfunction

  function automatic bit used(input int index);
    if (index < PORT_COUNTER_BASE)  return index % 16 < LANE_EVENTS;
    if (index < TABLE_COUNTER_BASE) return index % 16 < PORT_EVENTS && index < PORT_COUNTER_BASE + 32;
    return index < TABLE_COUNTER_BASE + TABLE_EVENTS;
  endfunction

  function automatic logic pulse_of(input int index);
    if (index < PORT_COUNTER_BASE)  return lane_events[index / 16][index % 16];
    if (index < TABLE_COUNTER_BASE) return port_events[(index - PORT_COUNTER_BASE) / 16][index % 16];
    return table_events[index - TABLE_COUNTER_BASE];
  endfunction

  initial begin
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      rate[index]     = 0;
      one_shot[index] = 1'b0;
      expected[index] = 0;
    end
  end

  always @(posedge clk) begin
    logic [NUM_TAPS-1:0][LANE_EVENTS-1:0]  lane_next;
    logic [NUM_PORTS-1:0][PORT_EVENTS-1:0] port_next;
    logic [TABLE_EVENTS-1:0]               table_next;
    logic                                  pulse;

    // what the unit sampled at this edge
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      if (used(index)) begin
        if (rst)                  expected[index] = 0;
        else if (pulse_of(index)) expected[index] = expected[index] + 1;
      end
    end
    if (!rst && dut.statistics.issue_host) begin
      host_expected   = 48'(expected[dut.statistics.host_index]);
      host_first_pass = dut.statistics.first_pass
                        && dut.statistics.host_index >= dut.statistics.fold_index;
      host_reads++;
    end

    // next events
    lane_next  = '0;
    port_next  = '0;
    table_next = '0;
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      if (used(index)) begin
        pulse = one_shot[index] || (rate[index] != 0 && $urandom_range(99) < rate[index]);
        one_shot[index] = 1'b0;
        if (index < PORT_COUNTER_BASE)       lane_next[index / 16][index % 16] = pulse;
        else if (index < TABLE_COUNTER_BASE) port_next[(index - PORT_COUNTER_BASE) / 16][index % 16] = pulse;
        else                                 table_next[index - TABLE_COUNTER_BASE] = pulse;
      end
    end
    lane_events  <= lane_next;
    port_events  <= port_next;
    table_events <= table_next;
  end

  // requests carried out by the core, and whether scratch took a value
  int          accepts = 0;
  longint      accept_cycle = 0;
  longint      reset_end_cycle = 0;
  logic [31:0] watch_value = '0;
  bit          watch_seen = 1'b0;

  logic        rst_last = 1'b1;
  int          first_cycle_hits = 0;
  int          toggle_at_reset [2] = '{0, 0};
  logic [31:0] unique_value = '0;

  always @(posedge clk) begin
    cycle++;
    if (dut.registers.accept && !rst) begin
      accepts++;
      accept_cycle = cycle;
    end
    if (rst_last && !rst) reset_end_cycle = cycle;
    rst_last = rst;
    if (dut.registers.scratch == watch_value) watch_seen = 1'b1;
  end

  // A write lands in the cycle after it executes, so the next request must
  // execute two cycles or more after it to see the written value.
  longint write_executed = -1;
  longint write_gap_min = 0;

  always @(posedge clk) begin
    if (dut.registers.executing) begin
      if (write_executed >= 0 && (write_gap_min == 0 || cycle - write_executed < write_gap_min))
        write_gap_min = cycle - write_executed;
      write_executed = dut.registers.write ? cycle : -1;
    end
    if (rst) write_executed = -1;
  end

  // Edges from a write's execute cycle to its acknowledge and to a chosen
  // output, each sampled before the edge. The acknowledge toggle is loaded
  // at the edge that closes the execute cycle, so it is first seen one edge
  // later, and a write taking effect a cycle after that is seen at two.
  int          effect_kind = 0;
  int          effect_index = 0;
  logic [31:0] effect_before = '0;
  longint      effect_clock = 0;
  longint      executed_edge = -1;
  longint      acknowledge_edge = -1;
  longint      effect_edge = -1;
  logic        acknowledge_last = 1'b0;

  function automatic logic [31:0] effect_value();
    case (effect_kind)
      1:       return 32'(lane_mask[effect_index]);
      2:       return 32'(lane_egress[effect_index]);
      3:       return 32'(window);
      4:       return 32'(max_frame);
      5:       return 32'(lane_enable);
      6:       return 32'({tx_hold, lane_reset});
      7:       return 32'(clear_req);
      8:       return 32'(core_reset_req);
      9:       return 32'(dut.mdio_start);
      10:      return 32'(dut.mdio_busy);
      11:      return 32'(phy_reset);
      12:      return 32'(link_source);
      13:      return 32'(lane_blank[effect_index][1].offset);
      default: return '0;
    endcase
  endfunction

  always @(posedge clk) begin
    effect_clock++;
    if (dut.registers.executing && dut.registers.write && executed_edge < 0) executed_edge = effect_clock;
    if (executed_edge >= 0 && acknowledge_edge < 0 && dut.response_toggle != acknowledge_last)
      acknowledge_edge = effect_clock;
    if (effect_kind != 0 && effect_edge < 0 && effect_value() != effect_before) effect_edge = effect_clock;
    acknowledge_last = dut.response_toggle;
  end

  // core round trip, from the request toggle to the acknowledge toggle
  realtime request_time = 0;
  realtime round_trip_max = 0;
  bit      measure_round_trip = 1'b1;

  logic    request_last = 1'b0;
  logic    response_last = 1'b0;

  // sampled on the core clock, so the figure is rounded up to whole cycles
  always @(posedge clk) begin
    if (dut.request_toggle != request_last) request_time = $realtime;
    if (dut.response_toggle != response_last && measure_round_trip && !rst_board
        && $realtime - request_time > round_trip_max)
      round_trip_max = $realtime - request_time;
    request_last  = dut.request_toggle;
    response_last = dut.response_toggle;
  end

  // qspi bus
  real         sck_half = 20.0;
  real         cs_high = 50.0;
  logic        qspi_sck = 1'b0;
  logic        qspi_cs_n = 1'b1;
  logic [3:0]  master_out = '0;
  logic        master_oe = 1'b0;
  logic [3:0]  qspi_io_out;
  logic [3:0]  qspi_io_oe;
  logic [3:0]  qspi_bus;
  int          contention = 0;
  int          idle_drive = 0;
  logic [3:0]  sampled [24];
  bit          slave_drove [24];

  assign qspi_bus = master_oe ? master_out : qspi_io_oe[0] ? qspi_io_out : 4'hF;

  always @(master_oe or qspi_io_oe) if (master_oe && qspi_io_oe != '0) contention++;
  always @(posedge clk) if (qspi_cs_n && qspi_io_oe != '0) idle_drive++;

  // one transaction: the master drives master_clocks nibbles, then listens
  task automatic qspi_frame(input logic [7:0] command, input logic [15:0] address,
                            input logic [31:0] data, input int master_clocks, input int clocks);
    logic [55:0] nibbles;
    nibbles = {command, address, data};
    for (int index = 0; index < 24; index++) begin
      sampled[index]     = 'x;
      slave_drove[index] = 1'b0;
    end
    qspi_cs_n  = 1'b0;
    master_oe  = master_clocks > 0;
    master_out = nibbles[55:52];
    #(sck_half);
    for (int clock = 0; clock < clocks; clock++) begin
      sampled[clock]     = qspi_bus;
      slave_drove[clock] = qspi_io_oe[0];
      qspi_sck = 1'b1;
      #(sck_half);
      qspi_sck = 1'b0;
      if (clock + 1 < master_clocks) begin
        nibbles    = nibbles << 4;
        master_out = nibbles[55:52];
      end else begin
        master_oe = 1'b0;
      end
      #(sck_half);
    end
    master_oe = 1'b0;
    qspi_cs_n = 1'b1;
    #(cs_high);
  endtask

  function automatic bit drive_window(input int first, input int last);
    for (int clock = 0; clock < 24; clock++)
      if (slave_drove[clock] != (clock >= first && clock <= last)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic qspi_read(input logic [15:0] address, output logic [7:0] status,
                           output logic [31:0] data);
    qspi_frame(QSPI_CMD_READ, address, '0, 6, 24);
    status = {sampled[14], sampled[15]};
    data   = {sampled[16], sampled[17], sampled[18], sampled[19],
              sampled[20], sampled[21], sampled[22], sampled[23]};
    check(drive_window(14, 23), $sformatf("read %h: slave drives only status and data", address));
  endtask

  task automatic qspi_write(input logic [15:0] address, input logic [31:0] data,
                            output logic [7:0] status);
    qspi_frame(QSPI_CMD_WRITE, address, data, 14, 24);
    status = {sampled[22], sampled[23]};
    check(drive_window(22, 23), $sformatf("write %h: slave drives only status", address));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [7:0] status_expected,
                             input logic [31:0] data_expected, input string name);
    logic [7:0]  status;
    logic [31:0] data;
    qspi_read(address, status, data);
    check(status == status_expected && data == data_expected,
          $sformatf("%s: read %h gave status %h data %h, expected %h %h", name, address,
                    status, data, status_expected, data_expected));
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data,
                              input logic [7:0] status_expected, input string name);
    logic [7:0] status;
    qspi_write(address, data, status);
    check(status == status_expected,
          $sformatf("%s: write %h = %h gave status %h, expected %h", name, address, data,
                    status, status_expected));
  endtask

  task automatic read_counter(input int index, output logic [47:0] value, output bit ok);
    logic [7:0]  status_low;
    logic [7:0]  status_high;
    logic [31:0] low;
    logic [31:0] high;
    qspi_read(counter_address(index, 0), status_low, low);
    qspi_read(counter_address(index, 1), status_high, high);
    value = {high[15:0], low};
    ok    = status_low == ST_OK && status_high == ST_OK && high[31:16] == 16'd0;
  endtask

  // stimulus changes 1 ns after the edge, clear of the sampling
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic board_reset();
    rst_board = 1'b1;
    #200;
    rst_board = 1'b0;
    wait_cycles(10);
  endtask

  // dut
  logic                               mdc;
  logic                               mdio_out;
  logic                               mdio_oe;
  logic [1:0]                         phy_reset;
  logic                               irq;
  logic [NUM_TAPS-1:0]                lane_enable;
  logic [NUM_TAPS-1:0]                lane_reset;
  logic [NUM_TAPS-1:0][MASK_BITS-1:0] lane_mask;
  blank_t [NUM_TAPS-1:0][NUM_BLANKS-1:0] lane_blank;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0] lane_egress;
  logic [LEN_BITS-1:0]                max_frame;
  logic [15:0]                        window;
  logic [NUM_PORTS-1:0]               tx_hold;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PORTS-1:0][1:0]          link_source;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_PORTS-1:0]               polled_link;

  logic                               mdio_bus;

  control dut (
    .clk            (clk),
    .rst            (rst),
    .rst_board      (rst_board),
    .qspi_sck       (qspi_sck),
    .qspi_cs_n      (qspi_cs_n),
    .qspi_io_in     (qspi_bus),
    .qspi_io_out    (qspi_io_out),
    .qspi_io_oe     (qspi_io_oe),
    .mdc            (mdc),
    .mdio_in        (mdio_bus),
    .mdio_out       (mdio_out),
    .mdio_oe        (mdio_oe),
    .phy_reset      (phy_reset),
    .irq            (irq),
    .core_reset_req (core_reset_req),
    .lane_enable    (lane_enable),
    .lane_reset     (lane_reset),
    .lane_mask      (lane_mask),
    .lane_blank     (lane_blank),
    .lane_egress    (lane_egress),
    .max_frame      (max_frame),
    .window         (window),
    .clear_req      (clear_req),
    .tx_hold        (tx_hold),
    .link_source    (link_source),
    .polled_link    (polled_link),
    .pll_lock       (pll_lock),
    .tap_clk_ok     (tap_clk_ok),
    .lane_in_reset  (lane_in_reset),
    .link_up        (link_up),
    .clear_busy     (clear_busy),
    .now_us         (now_us),
    .lane_events    (lane_events),
    .port_events    (port_events),
    .table_events   (table_events)
  );

  // mdio bus with two phys and the two tool ports' phys at their default addresses,
  // all held in reset by the board reset
  logic [3:0] phy_drive;
  logic [3:0] phy_value;
  int         mdio_contention = 0;

  always_comb begin
    mdio_bus = 1'b1;
    for (int phy = 0; phy < 4; phy++) if (phy_drive[phy]) mdio_bus = phy_value[phy];
    if (mdio_oe) mdio_bus = mdio_out;
  end

  always @(mdio_oe or phy_drive)
    if (int'(mdio_oe) + $countones(phy_drive) > 1) mdio_contention++;

  mdio_phy_model #(.ADDRESS(5'd5)) phy_a (
    .reset         (rst_board),
    .mdc           (mdc),
    .mdio          (mdio_bus),
    .master_drives (mdio_oe),
    .drive         (phy_drive[0]),
    .value         (phy_value[0])
  );

  mdio_phy_model #(.ADDRESS(5'd17)) phy_b (
    .reset         (rst_board),
    .mdc           (mdc),
    .mdio          (mdio_bus),
    .master_drives (mdio_oe),
    .drive         (phy_drive[1]),
    .value         (phy_value[1])
  );

  mdio_phy_model #(.ADDRESS(TOOL_PHY_DEF[4:0])) phy_port0 (
    .reset         (rst_board),
    .mdc           (mdc),
    .mdio          (mdio_bus),
    .master_drives (mdio_oe),
    .drive         (phy_drive[2]),
    .value         (phy_value[2])
  );

  mdio_phy_model #(.ADDRESS(TOOL_PHY_DEF[12:8])) phy_port1 (
    .reset         (rst_board),
    .mdc           (mdc),
    .mdio          (mdio_bus),
    .master_drives (mdio_oe),
    .drive         (phy_drive[3]),
    .value         (phy_value[3])
  );

  // first rise of each polled link after the last core reset
  longint link_rise_cycle [NUM_PORTS];

  always @(posedge clk)
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (rst)                                                 link_rise_cycle[port] = -1;
      else if (polled_link[port] && link_rise_cycle[port] < 0) link_rise_cycle[port] = cycle;
    end

  `include "tests.svh"

endmodule
