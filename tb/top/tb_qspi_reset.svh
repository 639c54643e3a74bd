  // board reset inside a QSPI transaction
  // The clocks that follow the reset belong to no transaction, so until CS_N
  // has been high the slave must neither drive IO nor make a request.

  localparam logic [31:0] CUT_DATA = 32'h0200_0F02;

  bit cut_watch = 1'b0;
  int cut_executed;

  always @(negedge dut.clk_core) begin
    if (cut_watch && dut.control_unit.registers.executing) begin
      cut_executed <= cut_executed + 1;
      note($sformatf("core executed a %s of %04h, data %08h, from the cut transaction",
                     dut.control_unit.registers.write ? "write" : "read",
                     dut.control_unit.registers.address, dut.control_unit.registers.data));
    end
  end

  // one transaction on the pins, with rst_board_n low for length from reset_at
  // after CS_N falls (before it, when negative)
  task automatic qspi_cut(bit write, logic [15:0] address, logic [31:0] data, real reset_at,
                          real length, output bit driven);
    logic [7:0] code;
    logic [3:0] nibbles [$];
    real        start;
    code = write ? QSPI_CMD_WRITE : QSPI_CMD_READ;
    nibbles = {code[7:4], code[3:0], address[15:12], address[11:8], address[7:4], address[3:0]};
    if (write)
      for (int i = 7; i >= 0; i--) nibbles.push_back(data[4*i +: 4]);
    while (qspi_busy) #(10 * NS);
    qspi_busy = 1'b1;
    driven = 1'b0;
    start = $realtime + (reset_at < 0.0 ? -reset_at : 0.0);
    fork
      begin
        #(start + reset_at - $realtime);
        cut_watch   = 1'b1;
        rst_board_n = 1'b0;
        #(length);
        rst_board_n = 1'b1;
      end
    join_none

    #(start - $realtime);
    qspi_cs_n  = 1'b0;
    master_oe  = 1'b1;
    master_out = nibbles[0];
    #(SCK_HALF);
    for (int clock = 0; clock < 24; clock++) begin
      qspi_sck = 1'b1;
      #(SCK_HALF);
      if (cut_watch && dut.qspi_io_oe != 4'd0) driven = 1'b1;
      qspi_sck = 1'b0;
      if (clock + 1 < nibbles.size()) master_out = nibbles[clock + 1];
      else master_oe = 1'b0;
      #(SCK_HALF);
      if (cut_watch && dut.qspi_io_oe != 4'd0) driven = 1'b1;
    end
    qspi_cs_n = 1'b1;
    #(2 * SCK_HALF);
    if (cut_watch && dut.qspi_io_oe != 4'd0) driven = 1'b1;
    wait_ns(200);
    cut_watch = 1'b0;
    qspi_busy = 1'b0;
  endtask

  // after_clock 0 places the reset between the fall of CS_N and clock 1,
  // negative before the fall
  task automatic qspi_cut_trial(bit write, int after_clock, real offset, real length);
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] expected;
    bit          driven;
    bit          may_serve;
    int          executed;
    real         reset_at;
    string       what;
    reset_at  = after_clock <= 0 ? offset * NS : (20.0 + 40.0 * (after_clock - 1) + offset) * NS;
    may_serve = reset_at < 0.0 && reset_at + length * NS < 20.0 * NS;
    if (after_clock < 0)
      what = $sformatf("%s with CS_N falling %.0f ns into a %.0f ns board reset",
                       write ? "write" : "read", -offset, length);
    else if (after_clock == 0)
      what = $sformatf("%s with a %.0f ns board reset %.0f ns after CS_N fell",
                       write ? "write" : "read", length, offset);
    else
      what = $sformatf("%s with a %.0f ns board reset %.0f ns after clock %0d",
                       write ? "write" : "read", length, offset, after_clock);
    executed = cut_executed;
    qspi_cut(write, REG_SCRATCH, CUT_DATA, reset_at, length * NS, driven);
    executed = cut_executed - executed;

    // the first whole transaction, then SCRATCH after the lock and the clear
    qspi_access(1'b0, REG_STATUS, '0, status, value);
    if (status != ST_OK)
      fail($sformatf("%s: the next whole transaction answered %02h", what, status));
    wait_status(32'h0000_0001, 32'h0000_0003);
    reg_read(REG_SCRATCH, value);

    expected = 32'h0;
    if (may_serve && write && executed == 1) expected = CUT_DATA;
    if (driven && !may_serve) fail($sformatf("%s: slave drove IO after the reset", what));
    if (executed > (may_serve ? 1 : 0))
      fail($sformatf("%s: the core executed %0d requests", what, executed));
    if (value != expected)
      fail($sformatf("%s: SCRATCH reads %08h, expected %08h", what, value, expected));
  endtask

  task automatic test_qspi_board_reset();
    real lengths [3] = '{30.0, 50.0, 70.0};
    bring_up();
    reg_write(REG_SCRATCH, 32'h0);

    // a write cut after clock 5 through clock 6 and between clocks 6 and 7, so
    // clocks 7 to 12 carry command 0x02 and SCRATCH's address
    qspi_cut_trial(1'b1, 5, 5.0, 70.0);
    qspi_cut_trial(1'b1, 6, 5.0, 30.0);

    // every gap of a write and of a read, the reset starting with SCK high or low
    for (int clock = 0; clock < 24; clock++) begin
      qspi_cut_trial(1'b1, clock, clock % 2 == 1 ? 25.0 : 5.0, lengths[clock % 3]);
      qspi_cut_trial(1'b0, clock, clock % 2 == 0 && clock > 0 ? 25.0 : 5.0, lengths[(clock + 1) % 3]);
    end

    // CS_N falling during the reset, which ends before clock 1 or after
    // clocks 1, 2 or 3
    qspi_cut_trial(1'b1, -1, -10.0, 20.0);
    qspi_cut_trial(1'b1, -1, -10.0, 50.0);
    qspi_cut_trial(1'b1, -1, -10.0, 90.0);
    qspi_cut_trial(1'b1, -1, -10.0, 130.0);

    reg_write(REG_SCRATCH, 32'hA5C3_0F1E);
    reg_check(REG_SCRATCH, 32'hA5C3_0F1E);
    reg_write(REG_LINK_SOURCE, {28'd0, LINK_INBAND, LINK_INBAND});
    wait_status(32'h0003_FF01, 32'hFF03_FF03);
    for (int tap = 0; tap < 8; tap++) send_frame(tap, make_frame(IPV4, tap % 3, 80 + tap));
    finish_checks();
  endtask
