  // board controller library, loaded from +firmware_library=PATH
  import "DPI-C" function int tb_fw_load(string path);
  import "DPI-C" function void tb_fw_argument(int index, int value);
  import "DPI-C" function void tb_fw_begin(string name);
  import "DPI-C" function int tb_fw_next();
  import "DPI-C" function int tb_fw_out_bytes();
  import "DPI-C" function int tb_fw_out(int index);
  import "DPI-C" function int tb_fw_dummy_bytes();
  import "DPI-C" function int tb_fw_in_bytes();
  import "DPI-C" function void tb_fw_in(int index, int value);
  import "DPI-C" function int tb_fw_sleep_us();
  import "DPI-C" function void tb_fw_answer(int transport_result);
  import "DPI-C" function int tb_fw_result();
  import "DPI-C" function longint tb_fw_value(int index);
  import "DPI-C" function string tb_fw_result_name(int code);

  localparam int FW_TRANSACTION = 1;
  localparam int FW_SLEEP       = 2;
  localparam int FW_DONE        = 3;

  typedef struct {
    real         time_ps;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [7:0]  status;
  } firmware_access_t;

  // The PHY wait of bring-up (100 ms) would take most of an hour to simulate,
  // and the bench's PHY models need none, so a sleep is served for at most
  // FIRMWARE_SLEEP_LIMIT_US. Every sleep asked for is logged with its length.
  localparam int FIRMWARE_SLEEP_LIMIT_US = 100;

  typedef struct {
    int position;
    int microseconds;
  } firmware_sleep_t;

  firmware_sleep_t  firmware_sleeps [$];
  bit               firmware_loaded = 1'b0;
  int               firmware_transactions = 0;
  int               firmware_low_index = -1;
  string            firmware_result;
  longint           firmware_values [8];
  firmware_access_t firmware_log [$];
  int               firmware_carries = 0;

  // one library transaction on the pins
  task automatic firmware_transaction(string call);
    logic [7:0]  out [$];
    logic [7:0]  status;
    logic [15:0] address;
    logic [31:0] data;
    bit          write;
    bit          read;
    int          dummy;
    int          in_bytes;
    int          index;
    for (int i = 0; i < tb_fw_out_bytes(); i++) out.push_back(8'(tb_fw_out(i)));
    dummy    = tb_fw_dummy_bytes();
    in_bytes = tb_fw_in_bytes();
    write    = out.size() == 7 && out[0] == QSPI_CMD_WRITE && dummy == 4 && in_bytes == 1;
    read     = out.size() == 3 && out[0] == QSPI_CMD_READ && dummy == 4 && in_bytes == 5;
    if (!write && !read)
      fail($sformatf("%s: a transaction of %0d bytes out, %0d dummy and %0d in is neither a read nor a write",
                     call, out.size(), dummy, in_bytes));
    address = out.size() >= 3 ? {out[1], out[2]} : 16'd0;
    data    = write ? {out[3], out[4], out[5], out[6]} : 32'd0;

    while (qspi_busy) #(10 * NS);
    qspi_busy      = 1'b1;
    qspi_raw       = 1'b1;
    qspi_raw_out   = out;
    qspi_raw_dummy = dummy;
    qspi_raw_in    = in_bytes;
    qspi_write     = write;
    qspi_address   = address;
    qspi_data      = data;
    qspi_command   = write || read ? 8'h00 : 8'hFF;
    qspi_pending   = 1'b1;
    -> qspi_go;
    @(qspi_finished);
    for (int i = 0; i < in_bytes; i++)
      tb_fw_in(i, int'({qspi_raw_sampled[2 * i], qspi_raw_sampled[2 * i + 1]}));
    status   = in_bytes != 0 ? {qspi_raw_sampled[0], qspi_raw_sampled[1]} : 8'h00;
    qspi_raw = 1'b0;
    firmware_transactions++;
    if (write) last_write = $realtime;
    if (write && status == ST_OK) tb_reg_written(int'(address), int'(data));
    if (write && status != ST_OK && address == REG_BLANK_APPLY)
      fail("BLANK_APPLY refused, but the checker applied it at its request edge");
    firmware_log.push_back('{$realtime, write, address, data, status});
    qspi_busy = 1'b0;

    // 48-bit read rule: the high word of the counter whose low word was read last
    index = (int'(address) - int'(REG_COUNTER_BASE)) / 2;
    if (read && index >= 0 && index < NUM_COUNTERS) begin
      if (!address[0]) firmware_low_index = index;
      else if (firmware_low_index != index)
        fail($sformatf("%s: COUNTER_HIGH of counter %0d read without its COUNTER_LOW just before",
                       call, index));
    end
  endtask

  // One server process makes every library call, so its transaction and
  // sleep code is built once and not into every call of the test.
  bit    firmware_pending = 1'b0;
  string firmware_name;
  string firmware_call;
  int    firmware_arguments [7];
  int    firmware_code;
  event  firmware_go;
  event  firmware_finished;

  initial begin
    forever begin
      int    request;
      string path;
      if (!firmware_pending) @(firmware_go);
      if (!firmware_loaded) begin
        if (!$value$plusargs("firmware_library=%s", path)) begin
          fail("no board controller library given (+firmware_library=PATH)");
          report();
        end
        if (tb_fw_load(path) != 0) begin
          fail($sformatf("board controller library %s did not load", path));
          report();
        end
        firmware_loaded = 1'b1;
      end

      foreach (firmware_arguments[i]) tb_fw_argument(i, firmware_arguments[i]);
      firmware_low_index = -1;
      tb_fw_begin(firmware_name);
      forever begin
        request = tb_fw_next();
        if (request == FW_TRANSACTION) begin
          firmware_transaction(firmware_call);
          tb_fw_answer(0);
        end else if (request == FW_SLEEP) begin
          firmware_sleeps.push_back('{firmware_log.size(), tb_fw_sleep_us()});
          if (tb_fw_sleep_us() > FIRMWARE_SLEEP_LIMIT_US)
            note($sformatf("%s: sleep of %0d us served as %0d us", firmware_call,
                           tb_fw_sleep_us(), FIRMWARE_SLEEP_LIMIT_US));
          wait_us(real'(tb_fw_sleep_us() < FIRMWARE_SLEEP_LIMIT_US ? tb_fw_sleep_us()
                                                                   : FIRMWARE_SLEEP_LIMIT_US));
          tb_fw_answer(0);
        end else begin
          break;
        end
      end
      if (request != FW_DONE) begin
        fail($sformatf("%s: the library neither returned nor asked for a transaction in 60 s",
                       firmware_call));
        report();
      end

      firmware_code   = tb_fw_result();
      firmware_result = tb_fw_result_name(firmware_code);
      foreach (firmware_values[i]) firmware_values[i] = tb_fw_value(i);
      firmware_pending = 1'b0;
      -> firmware_finished;
    end
  end

  // one library call by the name of its jd_ function, with the result expected
  task automatic library_call(string name, string expected = "JD_OK", int a0 = 0, int a1 = 0,
                              int a2 = 0, int a3 = 0, int a4 = 0, int a5 = 0, int a6 = 0);
    firmware_name      = name;
    firmware_call      = $sformatf("jd_%s(%0d, %0d, %0d)", name, a0, a1, a2);
    firmware_arguments = '{a0, a1, a2, a3, a4, a5, a6};
    firmware_pending   = 1'b1;
    -> firmware_go;
    @(firmware_finished);
    if (firmware_result != expected)
      fail($sformatf("%s returned %s (%0d), expected %s", firmware_call, firmware_result,
                     firmware_code, expected));
  endtask

  // core resets and table clears as the design sees them
  int  firmware_core_resets;
  int  firmware_clears;
  real firmware_clear_end_at;

  initial begin
    firmware_core_resets = 0;
    forever begin
      @(posedge dut.rst_core);
      firmware_core_resets++;
    end
  end

  initial begin
    firmware_clears       = 0;
    firmware_clear_end_at = 0.0;
    forever begin
      @(posedge dut.clear_busy);
      firmware_clears++;
      @(negedge dut.clear_busy);
      firmware_clear_end_at = $realtime;
    end
  end

  int phy_wait_us;

  function automatic int firmware_find(bit write, logic [15:0] address, int from);
    for (int i = from; i < firmware_log.size(); i++)
      if (firmware_log[i].write == write && firmware_log[i].address == address
          && firmware_log[i].status == ST_OK)
        return i;
    return -1;
  endfunction

  // the writes of jd_bring_up in the firmware guide's order, with the reset values
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
  } firmware_write_t;

  function automatic void firmware_bring_up_writes(ref firmware_write_t writes [$]);
    writes = '{'{REG_PHY_RESET, 32'd0}, '{REG_TOOL_PHY, 32'(TOOL_PHY_DEF)},
               '{REG_TOOL_PHY, 32'(TOOL_PHY_DEF)}, '{REG_LINK_SOURCE, 32'h0000_000A},
               '{REG_LINK_SOURCE, 32'h0000_000A}, '{REG_LANE_ENABLE, 32'd0},
               '{REG_WINDOW, 32'd250}, '{REG_MAX_FRAME, 32'd1522}};
    for (int lane = 0; lane < 8; lane++) begin
      writes.push_back('{lane_register(lane, LANE_REG_MASK), 32'h0000_001F});
      writes.push_back('{lane_register(lane, LANE_REG_EGRESS), 32'h0000_0003});
      writes.push_back('{lane_register(lane, LANE_REG_BLANK_A), 32'd0});
      writes.push_back('{lane_register(lane, LANE_REG_BLANK_B), 32'd0});
    end
    writes.push_back('{REG_BLANK_APPLY, 32'h0000_00FF});
    writes.push_back('{REG_IRQ_ENABLE, 32'd0});
    writes.push_back('{REG_LANE_ENABLE, 32'h0000_00FF});
    writes.push_back('{REG_RESET, 32'h0001_0000});
  endfunction

  // ID check, core reset and its wait, then jd_bring_up, checked on the pins
  task automatic firmware_bring_up();
    int              resets;
    int              clears;
    int              first_write;
    int              phy_write;
    int              writes_seen;
    firmware_write_t writes [$];
    bit              slept;

    library_call("constants");
    if (firmware_values[0] != longint'(ID_VALUE) || firmware_values[1] != longint'(LANE_EVENTS)
        || firmware_values[2] != longint'(PORT_EVENTS)
        || firmware_values[3] != longint'(TABLE_EVENTS)
        || firmware_values[4] != longint'(PORT_COUNTER_BASE)
        || firmware_values[5] != longint'(TABLE_COUNTER_BASE))
      fail($sformatf("library header: ID %08h, events %0d %0d %0d, bases %0d %0d; the design has %08h, %0d %0d %0d, %0d %0d",
                     firmware_values[0], firmware_values[1], firmware_values[2], firmware_values[3],
                     firmware_values[4], firmware_values[5], ID_VALUE, LANE_EVENTS, PORT_EVENTS,
                     TABLE_EVENTS, PORT_COUNTER_BASE, TABLE_COUNTER_BASE));
    phy_wait_us = int'(firmware_values[6]);

    library_call("check_id");
    if (firmware_values[0] != longint'(ID_VALUE))
      fail($sformatf("jd_check_id read %08h", firmware_values[0]));

    // the core answers again before jd_core_reset returns
    resets = firmware_core_resets;
    library_call("core_reset");
    if (firmware_core_resets != resets + 1 || dut.rst_core)
      fail($sformatf("jd_core_reset: %0d core resets, core %s at return", firmware_core_resets - resets,
                     dut.rst_core ? "in reset" : "running"));
    reg_check(REG_SCRATCH, 32'd0);

    // the firmware guide's order: STATUS until locked, ID, PHY_RESET and its
    // wait, the links, the configuration, the lanes and a table clear
    clears = firmware_clears;
    firmware_log.delete();
    firmware_sleeps.delete();
    library_call("bring_up");
    firmware_bring_up_writes(writes);
    first_write = -1;
    phy_write   = -1;
    writes_seen = 0;
    foreach (firmware_log[i]) begin
      if (!firmware_log[i].write) continue;
      if (first_write < 0) first_write = i;
      if (writes_seen < writes.size()
          && (firmware_log[i].address != writes[writes_seen].address
              || firmware_log[i].data != writes[writes_seen].data
              || firmware_log[i].status != ST_OK))
        fail($sformatf("bring-up write %0d: %04h = %08h (status %02h), expected %04h = %08h",
                       writes_seen, firmware_log[i].address, firmware_log[i].data,
                       firmware_log[i].status, writes[writes_seen].address,
                       writes[writes_seen].data));
      if (firmware_log[i].address == REG_PHY_RESET && phy_write < 0) phy_write = i;
      writes_seen++;
    end
    if (writes_seen != writes.size())
      fail($sformatf("bring-up: %0d writes, the firmware guide's order has %0d", writes_seen,
                     writes.size()));
    if (firmware_log.size() < 2 || firmware_log[0].address != REG_STATUS
        || firmware_log[0].status != ST_OK || firmware_find(1'b0, REG_ID, 0) < 0
        || firmware_find(1'b0, REG_ID, 0) > first_write)
      fail("bring-up: the pins do not show STATUS read, then ID read, before the first write");
    slept = 1'b0;
    foreach (firmware_sleeps[i])
      if (firmware_sleeps[i].position == phy_write + 1 && firmware_sleeps[i].microseconds >= phy_wait_us)
        slept = 1'b1;
    if (!slept) fail($sformatf("bring-up: no sleep of %0d us after the PHY_RESET write", phy_wait_us));
    if (firmware_clears == clears || dut.clear_busy
        || firmware_clear_end_at > firmware_log[firmware_log.size() - 1].time_ps)
      fail("bring-up: returned before its table clear had ended");
    note($sformatf("bring-up: %0d transactions, %0d writes in the firmware guide's order, %0d sleeps",
                   firmware_log.size(), writes_seen, firmware_sleeps.size()));

    // tool links from in-band status, as in the other tests
    for (int port = 0; port < 2; port++) library_call("set_link_source", "JD_OK", port, 0);
    for (int attempt = 0; attempt < 60; attempt++) begin
      library_call("read", "JD_OK", int'(REG_STATUS));
      if ((firmware_values[0] & 64'hFF03_FF03) == 64'h0003_FF01) break;
      wait_us(1);
    end
    if ((firmware_values[0] & 64'hFF03_FF03) != 64'h0003_FF01)
      fail($sformatf("STATUS %08h after bring-up", firmware_values[0]));
  endtask

  // both lanes alike: TTL and checksum masked, range A over the MAC
  // addresses and range B over the IPv4 identification
  localparam int          FIRMWARE_LANES [2] = '{2, 5};
  localparam int          FIRMWARE_EGRESS [2] = '{3, 1};
  localparam int          FIRMWARE_MASK = (1 << MASK_TTL) | (1 << MASK_CSUM);
  localparam int          FIRMWARE_WINDOW = 40;
  localparam int          FIRMWARE_RANGES [6] = '{0, 12, 0, 4, 2, 1};
  localparam logic [31:0] FIRMWARE_BLANK_A = 32'h000C_0000;
  localparam logic [31:0] FIRMWARE_BLANK_B = 32'h8002_0004;

  task automatic firmware_applied(int lane, bit staged_only);
    library_call("read_applied", "JD_OK", lane);
    for (int field = 0; field < 6; field++) begin
      longint expected;
      longint value;
      expected = staged_only ? 0 : longint'(FIRMWARE_RANGES[field]);
      value = field % 3 == 2 ? longint'(firmware_values[field] != 0) : firmware_values[field];
      if (value != expected)
        fail($sformatf("jd_read_applied lane %0d: range %s field %0d is %0d, expected %0d",
                       lane, field < 3 ? "A" : "B", field % 3, firmware_values[field], expected));
    end
  endtask

  task automatic firmware_configure();
    foreach (FIRMWARE_LANES[i]) begin
      library_call("set_mask", "JD_OK", FIRMWARE_LANES[i], FIRMWARE_MASK);
      library_call("set_egress", "JD_OK", FIRMWARE_LANES[i], FIRMWARE_EGRESS[i]);
    end
    library_call("set_window", "JD_OK", FIRMWARE_WINDOW);

    // staged, read back unapplied, then applied in one write
    foreach (FIRMWARE_LANES[i])
      library_call("stage_ranges", "JD_OK", FIRMWARE_LANES[i], FIRMWARE_RANGES[0],
                   FIRMWARE_RANGES[1], FIRMWARE_RANGES[2], FIRMWARE_RANGES[3],
                   FIRMWARE_RANGES[4], FIRMWARE_RANGES[5]);
    foreach (FIRMWARE_LANES[i]) firmware_applied(FIRMWARE_LANES[i], 1'b1);
    library_call("apply_ranges", "JD_OK", (1 << FIRMWARE_LANES[0]) | (1 << FIRMWARE_LANES[1]));
    foreach (FIRMWARE_LANES[i]) firmware_applied(FIRMWARE_LANES[i], 1'b0);

    // the bench's own reads of what the library wrote
    foreach (FIRMWARE_LANES[i]) begin
      reg_check(lane_register(FIRMWARE_LANES[i], LANE_REG_MASK), 32'(FIRMWARE_MASK));
      reg_check(lane_register(FIRMWARE_LANES[i], LANE_REG_EGRESS), 32'(FIRMWARE_EGRESS[i]));
      reg_check(lane_register(FIRMWARE_LANES[i], LANE_REG_BLANK_A), FIRMWARE_BLANK_A);
      reg_check(lane_register(FIRMWARE_LANES[i], LANE_REG_BLANK_B), FIRMWARE_BLANK_B);
      reg_check(lane_register(FIRMWARE_LANES[i], LANE_REG_APPLIED_A), FIRMWARE_BLANK_A);
      reg_check(lane_register(FIRMWARE_LANES[i], LANE_REG_APPLIED_B), FIRMWARE_BLANK_B);
    end
    reg_check(REG_WINDOW, 32'(FIRMWARE_WINDOW));
  endtask

  task automatic firmware_status_paths();
    int sent_before;
    int last;
    int windows [2] = '{5, 30001};

    library_call("read", "JD_E_ADDRESS", 'h0010);
    library_call("read", "JD_E_ADDRESS", int'(lane_register(FIRMWARE_LANES[0], 6)));
    library_call("write", "JD_E_ADDRESS", int'(REG_ID), 0);

    // out of range: jd_write sends it and the design refuses it, while
    // jd_set_window refuses it before sending; the old window stays
    foreach (windows[i]) begin
      library_call("write", "JD_E_RANGE", int'(REG_WINDOW), windows[i]);
      last = firmware_log.size() - 1;
      if (last < 0 || !firmware_log[last].write || firmware_log[last].address != REG_WINDOW
          || firmware_log[last].data != 32'(windows[i]) || firmware_log[last].status != ST_RANGE)
        fail($sformatf("WINDOW = %0d: no write answered ST_RANGE on the pins", windows[i]));
      sent_before = firmware_transactions;
      library_call("set_window", "JD_E_ARGUMENT", windows[i]);
      if (firmware_transactions != sent_before)
        fail($sformatf("jd_set_window(%0d) sent %0d transactions", windows[i],
                       firmware_transactions - sent_before));
    end
    library_call("read", "JD_OK", int'(REG_WINDOW));
    if (firmware_values[0] != longint'(FIRMWARE_WINDOW))
      fail($sformatf("WINDOW reads %0d after the refused writes, expected %0d", firmware_values[0],
                     FIRMWARE_WINDOW));
    reg_check(REG_WINDOW, 32'(FIRMWARE_WINDOW));

    // arguments outside their fields send nothing
    sent_before = firmware_transactions;
    library_call("set_mask", "JD_E_ARGUMENT", 8, FIRMWARE_MASK);
    library_call("lane_counter", "JD_E_ARGUMENT", 8, 0);
    library_call("port_counter", "JD_E_ARGUMENT", 2, 0);
    if (firmware_transactions != sent_before)
      fail($sformatf("%0d transactions sent for arguments outside their fields",
                     firmware_transactions - sent_before));
  endtask

  // counters of the two lanes, both ports and the table
  int firmware_counters [$];

  function automatic void firmware_counter_list();
    firmware_counters.delete();
    foreach (FIRMWARE_LANES[i])
      for (int cause = 0; cause < LANE_EVENTS; cause++)
        firmware_counters.push_back(lane_count(FIRMWARE_LANES[i], cause));
    for (int port = 0; port < 2; port++)
      for (int cause = 0; cause < PORT_EVENTS; cause++)
        firmware_counters.push_back(port_count(port, cause));
    for (int cause = 0; cause < TABLE_EVENTS; cause++)
      firmware_counters.push_back(TABLE_COUNTER_BASE + cause);
  endfunction

  // A distinct high word in every counter read, and low words two short of a
  // carry where the stream counts, make a read that pairs the wrong halves
  // fail. The sum is added between folds, with the counters in flight in the
  // statistics pipeline left to a later cycle.
  task automatic firmware_preload();
    int pending [$];
    firmware_counter_list();
    while (dut.control_unit.statistics.first_pass) @(negedge dut.clk_core);
    pending = firmware_counters;
    while (pending.size() != 0) begin
      int later [$];
      @(negedge dut.clk_core);
      foreach (pending[i]) begin
        int     index;
        longint offset;
        index = pending[i];
        if ((dut.control_unit.statistics.stage1_valid && int'(dut.control_unit.statistics.stage1_index) == index)
            || (dut.control_unit.statistics.stage2_valid && int'(dut.control_unit.statistics.stage2_index) == index)) begin
          later.push_back(index);
          continue;
        end
        offset = {32'(256 + 4 * index), 32'd0};
        if (index == lane_count(FIRMWARE_LANES[0], CNT_RX_GOOD)
            || index == lane_count(FIRMWARE_LANES[1], CNT_DUPLICATE)
            || index == port_count(0, CNT_TX_FRAMES) || index == port_count(1, COUNT_OFFERED)
            || index == TABLE_COUNTER_BASE + CNT_PROBES) begin
          offset += 64'hFFFF_FFFE;
          firmware_carries++;
        end
        dut.control_unit.statistics.memory[index] = dut.control_unit.statistics.memory[index] + 48'(offset);
        counter_offset[index] = offset;
      end
      pending = later;
    end
  endtask

  // a packet, a copy changed only in masked and blanked bytes, and copies
  // changed besides in a payload byte or a source address byte of layer 3
  function automatic void firmware_packet(int tags, int length, output int original,
                                          output int hidden, output int payload,
                                          output int outside);
    int serial;
    int layer3;
    unique_next++;
    serial   = unique_next * 7919;
    layer3   = 14 + 4 * tags;
    original = tb_frame_build(IPV4, tags, length, serial, 0, -1);
    hidden   = tb_frame_poke(tb_frame_build(IPV4, tags, length, serial,
                                            VAR_MAC | VAR_TTL | VAR_CHECKSUM, -1),
                             layer3 + 4, 'h5A);
    payload  = tb_frame_poke(hidden, length - 12, 'h01);
    outside  = tb_frame_poke(original, layer3 + 12, 'h10);
    firmware_intent(original, hidden, 1'b0);
    firmware_intent(original, payload, 1'b1);
    firmware_intent(original, outside, 1'b1);
  endfunction

  function automatic void firmware_intent(int original, int copy, bit forwarded);
    blank_intent($sformatf("firmware frame %0d against %0d", copy, original), original, copy,
                 forwarded, FIRMWARE_MASK, FIRMWARE_BLANK_A, FIRMWARE_BLANK_B);
  endfunction

  // a duplicate stream on the two lanes, with copies 3 us inside and outside
  // the window from the first copy of their packet
  task automatic firmware_stream();
    int  original;
    int  hidden;
    int  payload;
    int  outside;
    int  send;
    real first_end;
    dup_forwarded.delete();
    dup_last_end = $realtime;

    firmware_packet(0, 96, original, hidden, payload, outside);
    dup_send(FIRMWARE_LANES[0], original, 1'b1, send);
    dup_send(FIRMWARE_LANES[1], hidden, 1'b0, send);
    dup_send(FIRMWARE_LANES[1], payload, 1'b1, send);
    dup_send(FIRMWARE_LANES[0], outside, 1'b1, send);

    firmware_packet(1, 128, original, hidden, payload, outside);
    dup_send(FIRMWARE_LANES[1], original, 1'b1, send);
    dup_send(FIRMWARE_LANES[0], hidden, 1'b0, send);

    firmware_packet(2, 150, original, hidden, payload, outside);
    dup_send(FIRMWARE_LANES[0], original, 1'b1, send);
    first_end = real'(tb_send_end(send));
    dup_send_at(FIRMWARE_LANES[1], hidden, first_end + (FIRMWARE_WINDOW - DUP_MARGIN_US) * US,
                1'b0, send);
    dup_send_at(FIRMWARE_LANES[0], hidden, first_end + (FIRMWARE_WINDOW + DUP_MARGIN_US) * US,
                1'b1, send);
  endtask

  // what the stream should leave in each counter read, from its intended outcomes
  function automatic longint firmware_expected(int index);
    longint count;
    count = 0;
    foreach (dup_forwarded[send]) begin
      int lane;
      bit forwarded;
      lane      = tb_send_tap(send);
      forwarded = dup_forwarded[send];
      if (index == lane_count(lane, CNT_RX_GOOD) || index == TABLE_COUNTER_BASE + CNT_PROBES
          || index == lane_count(lane, forwarded ? CNT_FORWARDED : CNT_DUPLICATE))
        count++;
      for (int i = 0; i < 2; i++)
        for (int port = 0; port < 2; port++)
          if (forwarded && lane == FIRMWARE_LANES[i] && FIRMWARE_EGRESS[i][port]
              && (index == port_count(port, CNT_TX_FRAMES) || index == port_count(port, COUNT_OFFERED)))
            count++;
    end
    return count;
  endfunction

  // Every counter of the list through both library paths, then by the bench
  // on the pins (low word, then high). The three must agree, and less the
  // preload each must equal the stream's intended count.
  task automatic firmware_read_counters();
    int compared;
    compared = 0;
    quiet();
    foreach (firmware_counters[i]) begin
      int          index;
      longint      typed;
      longint      by_index;
      logic [31:0] low;
      logic [31:0] high;
      longint      raw;
      index = firmware_counters[i];
      if (index < PORT_COUNTER_BASE) library_call("lane_counter", "JD_OK", index / 16, index % 16);
      else if (index < TABLE_COUNTER_BASE)
        library_call("port_counter", "JD_OK", (index - PORT_COUNTER_BASE) / 16, index % 16);
      else library_call("table_counter", "JD_OK", index - TABLE_COUNTER_BASE);
      typed = firmware_values[0];
      library_call("read_counter", "JD_OK", index);
      by_index = firmware_values[0];
      reg_read(REG_COUNTER_BASE + 16'(2 * index), low);
      reg_read(REG_COUNTER_BASE + 16'(2 * index + 1), high);
      raw = longint'({high[15:0], low});
      if (typed != raw || by_index != raw)
        fail($sformatf("%s: the library read %012h and %012h, the bench %012h", count_name(index),
                       typed, by_index, raw));
      if (raw - counter_offset[index] != firmware_expected(index))
        fail($sformatf("%s = %0d after the preload, the stream means %0d", count_name(index),
                       raw - counter_offset[index], firmware_expected(index)));
      compared++;
    end
    note($sformatf("counters: %0d read by the library twice and by the bench, %0d of them preloaded to carry into the high word",
                   compared, firmware_carries));
  endtask

  // frames out against the intended outcomes
  function automatic void firmware_frames_out();
    foreach (dup_forwarded[send])
      for (int i = 0; i < 2; i++)
        if (tb_send_tap(send) == FIRMWARE_LANES[i])
          for (int port = 0; port < 2; port++)
            if ((out_start(port, send) >= 0) != (dup_forwarded[send] && FIRMWARE_EGRESS[i][port]))
              fail($sformatf("firmware: frame %0d of tap %0d %s port %0d", send, tb_send_tap(send),
                             out_start(port, send) >= 0 ? "left on" : "never left on", port));
  endfunction

  task automatic test_firmware();
    rst_board_n = 1'b0;
    wait_us(1);
    rst_board_n = 1'b1;
    while (!led[0]) wait_us(0.2);
    wait_us(0.5);

    firmware_bring_up();
    firmware_configure();
    firmware_status_paths();
    firmware_preload();
    firmware_stream();
    firmware_read_counters();
    firmware_frames_out();
    note($sformatf("firmware: %0d library transactions", firmware_transactions));
    finish_checks(1'b1);
  endtask
