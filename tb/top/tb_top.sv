`timescale 1ps / 1ps

module tb_top;
  import dedup_pkg::*;

  // model and checker
  import "DPI-C" function int tb_frame_build(int l3, int tags, int length, int serial,
                                             int variant, int ip_length);
  import "DPI-C" function int tb_frame_bad_fcs(int id);
  import "DPI-C" function int tb_frame_empty();
  import "DPI-C" function int tb_burst_new();
  import "DPI-C" function void tb_burst_add(int id, int data, int rx_error);
  import "DPI-C" function int tb_burst_from_frame(int id, int preamble, int error_at);
  import "DPI-C" function int tb_burst_size(int id);
  import "DPI-C" function int tb_burst_symbol(int id, int index);
  import "DPI-C" function int tb_burst_words(int id);
  import "DPI-C" function longint tb_counter_value(int index);
  import "DPI-C" function longint tb_tap_stat(int tap, int probes);
  import "DPI-C" function int tb_frame_bucket_mate(int id, int mask, int seed);
  import "DPI-C" function int tb_frame_size(int id);
  import "DPI-C" function int tb_frame_byte(int id, int index);
  import "DPI-C" function longint tb_frame_signature(int id, int mask);
  import "DPI-C" function longint tb_frame_blank_signature(int id, int mask, int blank_a,
                                                           int blank_b);
  import "DPI-C" function int tb_frame_poke(int id, int index, int value);
  import "DPI-C" function void tb_blank_apply(int lanes, longint request_ps);
  import "DPI-C" function void tb_reg_written(int address, int data);
  import "DPI-C" function void tb_inject(string kind);
  import "DPI-C" function void tb_allow_buffer_full(int on);
  import "DPI-C" function void tb_port_lossy(int port, int on);
  import "DPI-C" function void tb_expect_retired(longint count);
  import "DPI-C" function void tb_lane_disturb(int lane, int on, longint time_ps);
  import "DPI-C" function void tb_port_disturb(int port, int on, longint time_ps);
  import "DPI-C" function void tb_core_reset(int on, longint time_ps);
  import "DPI-C" function void tb_table_clear();
  import "DPI-C" function void tb_clock_lost(int lane);
  import "DPI-C" function int tb_tap_frame(int tap, int frame, int flags, int cut_bytes,
                                           longint start_ps, longint end_ps);
  import "DPI-C" function void tb_probe(int lane, longint sig, int seq, int now, int window,
                                        longint cycle, longint time_ps);
  import "DPI-C" function void tb_result(int lane, int seq, int hit, int evict, longint cycle,
                                         longint time_ps);
  import "DPI-C" function void tb_port_byte(int port, int value);
  import "DPI-C" function int tb_port_frame(int port, int aborted, longint start_ps,
                                            longint end_ps);
  import "DPI-C" function int tb_send_tap(int send);
  import "DPI-C" function longint tb_send_end(int send);
  import "DPI-C" function longint tb_send_start(int send);
  import "DPI-C" function longint tb_apply_window(int upper);
  import "DPI-C" function int tb_send_window_pair(int send);
  import "DPI-C" function int tb_send_frame(int send);
  import "DPI-C" function int tb_finish(longint time_ps);
  import "DPI-C" function void tb_counter(int index, longint value);
  import "DPI-C" function int tb_counter_verdict(longint time_ps);
  import "DPI-C" function int tb_accounting_verdict(int which, longint time_ps);
  import "DPI-C" function longint tb_last_activity();
  import "DPI-C" function int tb_errors();
  import "DPI-C" function int tb_pending();
  import "DPI-C" function longint tb_stat(int which);
  import "DPI-C" function longint tb_bucket_distance(int same, int distance);
  import "DPI-C" function longint tb_model_valid_ways();
  import "DPI-C" function void tb_model_sweep_all(int now);
`ifdef PINS_ONLY
  import "DPI-C" function void tb_pins_probe(int lane, int now, int window, longint cycle,
                                             longint time_ps);
`endif

  // flags of tb_tap_frame
  localparam int RX_ERROR     = 1;
  localparam int CUT          = 2;
  localparam int UNCERTAIN    = 4;
  localparam int UNSEEN       = 8;
  localparam int BAD_PREAMBLE = 16;

  // frame kinds of tb_frame_build
  localparam int OTHER = 0;
  localparam int IPV4  = 1;
  localparam int IPV6  = 2;

  localparam int VAR_MAC      = 1;
  localparam int VAR_VLAN     = 2;
  localparam int VAR_TTL      = 4;
  localparam int VAR_TOS      = 8;
  localparam int VAR_CHECKSUM = 16;
  localparam int VAR_PAYLOAD  = 32;
  localparam int VAR_SHORT_IHL = 64;

  localparam real NS = 1000.0;
  localparam real US = 1000000.0;

  // pins
  logic            clk_ref     = 1'b0;
  logic            rst_board_n = 1'b0;
  logic [7:0]      tap_rxc;
  logic [7:0]      tap_rx_ctl;
  logic [7:0][3:0] tap_rxd;
  wire  [1:0]      tool_txc;
  wire  [1:0]      tool_tx_ctl;
  wire  [1:0][3:0] tool_txd;
  logic [1:0]      tool_rxc    = 2'b00;
  logic [1:0]      tool_rx_ctl = 2'b00;
  logic [1:0][3:0] tool_rxd;
  logic            qspi_sck    = 1'b0;
  logic            qspi_cs_n   = 1'b1;
  wire  [3:0]      qspi_io;
  wire             irq_n;
  wire             mdc;
  wire             mdio;
  wire  [1:0]      phy_rst_n;
  wire  [3:0]      led;

  jolof_top dut (.*);

  // test bookkeeping
  string test_name = "smoke";
  string inject    = "";
  int    failures  = 0;

  function automatic longint now_ps();
    return longint'($realtime);
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= 40) $display("ERROR %.3f us: %s", $realtime / US, text);
  endfunction

  function automatic void note(string text);
    $display("note %.3f us: %s", $realtime / US, text);
  endfunction

  // 25 MHz reference
  initial forever #20000 clk_ref = ~clk_ref;

  // tap sources
  // Each tap process makes its own RXC and drives RX_CTL and RXD a quarter
  // period before every edge, as a PHY with the clock delay on does.
  typedef struct packed {
    logic       dv;
    logic       er;
    logic [7:0] data;
    logic       stop;
    logic       first;
    logic       last;
  } symbol_t;

  typedef struct packed {
    int frame;
    int flags;
    int cut;
    int gap;
    int error_byte;
    int stop_byte;
    int preamble;
    bit bad_sfd;
    int gap_code;
    int gap_error_at;
    int gap_error_count;
  } queued_t;

  localparam int MODE_RUN  = 0;
  localparam int MODE_STOP = 1;
  localparam int MODE_25   = 2;
  localparam int MODE_2_5  = 3;

  localparam symbol_t IDLE = '0;

  symbol_t tap_symbols [8][$];
  queued_t tap_queued  [8][$];
  queued_t tap_current [8];
  int      tap_mode    [8];
  bit      tap_stopped [8];
  real     tap_resume  [8];
  real     tap_last_rise [8];
  real     tap_ppm     [8];
  real     tap_first   [8];
  int      tap_sends   [8][$];
  logic    rxc_drive   [8];
  logic    ctl_drive   [8];
  logic [3:0] rxd_drive [8];

  for (genvar tap = 0; tap < 8; tap++) begin : tap_pins
    assign tap_rxc[tap]    = rxc_drive[tap];
    assign tap_rx_ctl[tap] = ctl_drive[tap];
    assign tap_rxd[tap]    = rxd_drive[tap];
  end

  // offsets within +-100 ppm, with a slow wander so the taps drift
  function automatic real tap_quarter(int tap);
    real wander;
    real base;
    wander = 8.0 * $sin($realtime / (3.0 + 0.7 * tap) / US);
    base = tap_mode[tap] == MODE_25 ? 10000.0 : tap_mode[tap] == MODE_2_5 ? 100000.0 : 2000.0;
    return base * (1.0 + (tap_ppm[tap] + wander) * 1.0e-6);
  endfunction

  task automatic frame_done(int tap);
    queued_t item;
    int      send;
    item = tap_current[tap];
    send = tb_tap_frame(tap, item.frame, item.flags, item.cut, longint'(tap_first[tap]), now_ps());
    tap_sends[tap].push_back(send);
`ifdef PINS_ONLY
    pins_probe(tap);
`endif
  endtask

  task automatic push_symbol(int tap, bit dv, bit er, logic [7:0] data, bit stop = 0,
                             bit first = 0, bit last = 0);
    symbol_t symbol;
    symbol.dv    = dv;
    symbol.er    = er;
    symbol.data  = data;
    symbol.stop  = stop;
    symbol.first = first;
    symbol.last  = last;
    tap_symbols[tap].push_back(symbol);
  endtask

  // the next queued frame as symbols: preamble, sfd, bytes, gap
  // A burst goes out byte by byte as the checker holds it. Gap bytes from
  // gap_error_at on carry RX_ER with RX_DV low and the data gap_code, as a
  // false carrier (0x0E) or a carrier extension (0x0F) does.
  task automatic expand_frame(int tap);
    queued_t item;
    int      size;
    int      raw;
    item = tap_queued[tap].pop_front();
    tap_current[tap] = item;
    raw = tb_burst_size(item.frame);
    if (raw != 0) begin
      for (int i = 0; i < raw; i++) begin
        int symbol;
        symbol = tb_burst_symbol(item.frame, i);
        push_symbol(tap, 1, symbol[8], symbol[7:0], 0, i == 0, i == raw - 1);
      end
    end else begin
      size = tb_frame_size(item.frame);
      for (int i = 0; i < item.preamble; i++)
        push_symbol(tap, 1, 0, 8'h55, 0, i == 0, size == 0 && i == item.preamble - 1);
      if (size != 0) push_symbol(tap, 1, 0, item.bad_sfd ? 8'h5D : 8'hD5, 0, item.preamble == 0);
      for (int i = 0; i < size; i++)
        push_symbol(tap, 1, i == item.error_byte, 8'(tb_frame_byte(item.frame, i)),
                    i == item.stop_byte, 0, i == size - 1);
    end
    for (int i = 0; i < item.gap; i++) begin
      if (item.gap_error_at >= 0 && i >= item.gap_error_at
          && i < item.gap_error_at + item.gap_error_count)
        push_symbol(tap, 0, 1, 8'(item.gap_code));
      else
        push_symbol(tap, 0, 0, 8'h00);
    end
  endtask

  task automatic tap_source(int tap);
    real     edge_time;
    real     quarter;
    symbol_t symbol;
    edge_time = $realtime + 517.0 * tap;
    forever begin
      if (tap_mode[tap] == MODE_STOP) begin
        // polled, because a wait on an automatic variable breaks forked tasks
        // in this simulator
        tap_stopped[tap] = 1'b1;
        while (tap_mode[tap] == MODE_STOP) #(50 * NS);
        // a test may set the exact time of the return, which fixes the phase
        // of the edges against the core clock
        if (tap_resume[tap] > $realtime) #(tap_resume[tap] - $realtime);
        tap_stopped[tap] = 1'b0;
        edge_time = $realtime;
      end
      quarter = tap_quarter(tap);
      symbol = IDLE;
      if (tap_symbols[tap].size() == 0 && tap_queued[tap].size() != 0) expand_frame(tap);
      if (tap_symbols[tap].size() != 0) begin
        symbol = tap_symbols[tap].pop_front();
        if (symbol.stop) begin
          symbol.stop = 1'b0;
          tap_symbols[tap].push_front(symbol);
          set_tap_clock(tap, MODE_STOP);
          continue;
        end
      end
      if (symbol.first) tap_first[tap] = edge_time + quarter;

      ctl_drive[tap] = symbol.dv;
      rxd_drive[tap] = symbol.data[3:0];
      edge_time += quarter;
      #(edge_time - $realtime) rxc_drive[tap] = 1'b1;
      tap_last_rise[tap] = $realtime;
      edge_time += quarter;
      #(edge_time - $realtime);
      ctl_drive[tap] = symbol.dv ^ symbol.er;
      rxd_drive[tap] = symbol.data[7:4];
      edge_time += quarter;
      #(edge_time - $realtime) rxc_drive[tap] = 1'b0;
      if (symbol.last) frame_done(tap);
      edge_time += quarter;
      #(edge_time - $realtime);
    end
  endtask

  initial begin
    automatic real offsets [8] = '{-90.0, 80.0, -40.0, 15.0, 60.0, -70.0, 90.0, -10.0};
    // +phy_held=HEX: taps whose PHY holds RXC low from power-up until the test starts it
    automatic logic [7:0] held = '0;
    if ($value$plusargs("phy_held=%h", held)) ;
    for (int tap = 0; tap < 8; tap++) begin
      tap_mode[tap]    = held[tap] ? MODE_STOP : MODE_RUN;
      tap_ppm[tap]     = offsets[tap];
      rxc_drive[tap]   = 1'b0;
      ctl_drive[tap]   = 1'b0;
      rxd_drive[tap]   = 4'd0;
      tap_stopped[tap] = 1'b0;
      tap_resume[tap]  = 0.0;
    end
    for (int tap = 0; tap < 8; tap++) begin
      fork
        automatic int index = tap;
        tap_source(index);
      join_none
    end
  end

  // a clock taken off 125 MHz counts one clock loss
  task automatic set_tap_clock(int tap, int mode);
    if (tap_mode[tap] == MODE_RUN && mode != MODE_RUN) tb_clock_lost(tap);
    tap_mode[tap] = mode;
  endtask

  function automatic bit tap_idle(int tap);
    return tap_symbols[tap].size() == 0 && tap_queued[tap].size() == 0;
  endfunction

  // queues one frame; the tap process turns it into symbols when it starts
  task automatic send_frame(int tap, int frame, int flags = 0, int gap = 12,
                            int error_byte = -1, int stop_byte = -1, int cut = 0,
                            int preamble = 7, bit bad_sfd = 1'b0);
    queued_t item;
    while (tap_queued[tap].size() > 40) #(200 * NS);
    item.frame      = frame;
    item.flags      = flags | (error_byte >= 0 ? RX_ERROR : 0) | (bad_sfd ? BAD_PREAMBLE : 0);
    item.cut        = cut;
    item.gap        = gap;
    item.error_byte = error_byte;
    item.stop_byte  = stop_byte;
    item.preamble   = preamble;
    item.bad_sfd    = bad_sfd;
    item.gap_code   = 0;
    item.gap_error_at    = -1;
    item.gap_error_count = 0;
    tap_queued[tap].push_back(item);
  endtask

  // queues a burst built by the checker, with RX_ER on gap_error_count gap
  // bytes from gap_error_at
  task automatic send_burst(int tap, int burst, int gap = 1, int gap_error_at = -1,
                            int gap_error_count = 1, int gap_code = 'h0E);
    queued_t item;
    while (tap_queued[tap].size() > 40) #(100 * NS);
    item = '0;
    item.frame           = burst;
    item.gap             = gap;
    item.error_byte      = -1;
    item.stop_byte       = -1;
    item.gap_code        = gap_code;
    item.gap_error_at    = gap_error_at;
    item.gap_error_count = gap_error_count;
    tap_queued[tap].push_back(item);
  endtask

  // drops the rest of a frame whose clock stopped, and reports it cut
  task automatic flush_frame(int tap, int cut_bytes, int flags = 0);
    symbol_t symbol;
    queued_t item;
    do begin
      symbol = tap_symbols[tap].pop_front();
    end while (!symbol.last && tap_symbols[tap].size() != 0);
    tap_symbols[tap].delete();
    item = tap_current[tap];
    tap_sends[tap].push_back(tb_tap_frame(tap, item.frame, item.flags | flags | CUT, cut_bytes,
                                          longint'(tap_first[tap]), now_ps()));
  endtask

  task automatic wait_taps_empty(real limit_us = 5000.0);
    real start;
    start = $realtime;
    for (int tap = 0; tap < 8; tap++) begin
      while (!tap_idle(tap)) begin
        if (tap_mode[tap] != MODE_RUN || $realtime - start > limit_us * US) begin
          fail($sformatf("tap %0d: frames still queued", tap));
          break;
        end
        #(500 * NS);
      end
    end
  endtask

  // tool-port phy: in-band status while RX_CTL is low, link up at 1000 Mb/s full duplex
  // a phy with in-band status off leaves RXD at 0000 between frames
  bit tool_link [2] = '{1'b1, 1'b1};
  bit tool_inband [2] = '{1'b1, 1'b1};

  for (genvar port = 0; port < 2; port++) begin : tool_phy
    initial begin
      #(1300 * port);
      forever #4000 tool_rxc[port] = ~tool_rxc[port];
    end
    assign tool_rxd[port] = !tool_inband[port] ? 4'b0000 : tool_link[port] ? 4'b1101 : 4'b1100;
  end

  // tool-port monitors
  // TXC, TX_CTL and TXD leave edge aligned, so each half is sampled 2 ns after
  // its edge, where a phy with the clock delay on would take it.
  logic       monitor_enable [2];
  logic [3:0] monitor_low    [2];
  bit         monitor_frame  [2];
  bit         monitor_error  [2];
  real        monitor_start  [2];
  real        monitor_last   [2];
  int         monitor_send   [2];
  int         monitor_bytes  [2];
  real        monitor_activity = 0.0;
  real        out_start_0 [int];
  real        out_start_1 [int];
  int         out_count [2] = '{0, 0};
  real        monitor_first_last [4] = '{0.0, 0.0, 0.0, 0.0};

  for (genvar port = 0; port < 2; port++) begin : monitors
    always @(posedge tool_txc[port]) begin
      #2000;
      monitor_enable[port] = tool_tx_ctl[port];
      monitor_low[port]    = tool_txd[port];
    end

    always @(negedge tool_txc[port]) begin
      logic [7:0] value;
      logic       error_bit;
      #2000;
      value     = {tool_txd[port], monitor_low[port]};
      error_bit = monitor_enable[port] ^ tool_tx_ctl[port];
      if (monitor_enable[port]) begin
        if (!monitor_frame[port]) begin
          monitor_frame[port] = 1'b1;
          monitor_error[port] = 1'b0;
          monitor_start[port] = $realtime - 6000.0;
          monitor_bytes[port] = 0;
        end
        tb_port_byte(port, int'(value));
        monitor_bytes[port]++;
        if (error_bit) monitor_error[port] = 1'b1;
        monitor_last[port] = $realtime - 2000.0;
        monitor_activity   = $realtime;
      end else if (monitor_frame[port]) begin
        monitor_frame[port] = 1'b0;
        monitor_send[port]  = tb_port_frame(port, int'(monitor_error[port]),
                                            longint'(monitor_start[port]),
                                            longint'(monitor_last[port]));
        if (monitor_send[port] >= 0) begin
          if (port == 0) out_start_0[monitor_send[port]] = monitor_start[port];
          else           out_start_1[monitor_send[port]] = monitor_start[port];
        end
        out_count[port]++;
        if (out_count[port] == 1) monitor_first_last[2 * port] = monitor_start[port];
        monitor_first_last[2 * port + 1] = monitor_start[port];
      end else if (error_bit) begin
        fail($sformatf("port %0d: TX_ER without TX_EN", port));
      end
    end
  end

  // core-domain observer
  // Probes are taken at the table's inputs as they are accepted, so the model
  // table sees them in the DUT's order and with the DUT's time base.
  longint core_cycle = 0;
  bit     core_reset_seen = 1'b0;
  bit     clear_seen = 1'b0;

  // register requests at the core, for the reset tests
  longint reset_end_cycle    = 0;
  longint request_cycle      = 0;
  real    request_time       = 0.0;
  bit     request_visible    = 1'b0;
  int     register_accepts   = 0;

`ifndef PINS_ONLY
  always @(negedge dut.clk_core) begin
    core_cycle++;
    if (dut.rst_core != core_reset_seen) begin
      core_reset_seen = dut.rst_core;
      tb_core_reset(int'(dut.rst_core), now_ps());
      if (!dut.rst_core) reset_end_cycle = core_cycle;
    end
    if ((dut.control_unit.registers.request_sync != dut.control_unit.registers.request_seen)
        && !request_visible) begin
      request_cycle = core_cycle;
      request_time  = $realtime;
    end
    request_visible = dut.control_unit.registers.request_sync != dut.control_unit.registers.request_seen;
    if (dut.control_unit.registers.accept && !dut.rst_core) register_accepts++;
    if (!dut.rst_core) begin
      if (dut.clear_busy && !clear_seen) tb_table_clear();
      for (int lane = 0; lane < 8; lane++) begin
        if (dut.table_unit.u_sched.granted[lane])
          tb_probe(lane, longint'(dut.table_unit.u_sched.head[lane].sig),
                   int'(dut.table_unit.u_sched.head[lane].seq),
                   int'(dut.now_us), int'(dut.window), core_cycle, now_ps());
      end
      if (dut.result_valid)
        tb_result(int'(dut.result.lane), int'(dut.result.seq), int'(dut.result.hit),
                  int'(dut.result.evict), core_cycle, now_ps());
    end
    clear_seen = dut.clear_busy;
  end
`endif

  // delay from a frame's first preamble byte to the start of the cycle in
  // which its lane takes the start word, on which the checker's apply window
  // rests; recorded in the tests that set start_delay_watch
  bit  start_delay_watch = 1'b0;
  real start_delay_min   = 1.0e12;
  real start_delay_max   = 0.0;
  real start_times [8][$];
  real apply_executed [$];

`ifndef PINS_ONLY
  for (genvar lane = 0; lane < 8; lane++) begin : start_watch
    always @(negedge dut.clk_core) begin
      real delay;
      if (start_delay_watch && dut.taps[lane].lane.take_start && !dut.rst_core) begin
        delay = $realtime - 0.5e6 / 93.75 - tap_first[lane];
        if (delay < start_delay_min) start_delay_min = delay;
        if (delay > start_delay_max) start_delay_max = delay;
        start_times[lane].push_back($realtime - 0.5e6 / 93.75);
      end
    end
  end

  // start of the core cycle in which each BLANK_APPLY executes
  always @(negedge dut.clk_core)
    if (start_delay_watch && dut.control_unit.registers.executing
        && dut.control_unit.registers.write
        && dut.control_unit.registers.address == REG_BLANK_APPLY)
      apply_executed.push_back($realtime - 0.5e6 / 93.75);
`endif

  // first transfer into a transmit port after its reset ends
  bit     tx_armed   [2] = '{1'b0, 1'b0};
  longint tx_release [2];
  longint tx_ready_cycle [2];
  longint tx_first_cycle [2];
  bit     tx_hold_last [2] = '{1'b0, 1'b0};
  bit     tx_ready_last [2] = '{1'b0, 1'b0};

`ifndef PINS_ONLY
  always @(negedge dut.clk_core) begin
    for (int port = 0; port < 2; port++) begin
      if (tx_hold_last[port] && !dut.tx_hold[port]) begin
        tx_armed[port]       = 1'b1;
        tx_release[port]     = core_cycle;
        tx_ready_cycle[port] = -1;
      end
      if (tx_armed[port] && dut.tx_ready[port] && !tx_ready_last[port] && tx_ready_cycle[port] < 0)
        tx_ready_cycle[port] = core_cycle;
      if (tx_armed[port] && dut.tx_valid[port] && dut.tx_ready[port]) begin
        tx_first_cycle[port] = core_cycle;
        tx_armed[port]       = 1'b0;
      end
      tx_hold_last[port]  = dut.tx_hold[port];
      tx_ready_last[port] = dut.tx_ready[port];
    end
  end
`endif

  // a lane reset that landed during a burst, and results dropped by a
  // flushed lane, for the lane reset test
  bit burst_seen_in_reset = 1'b0;
  bit stale_seen          = 1'b0;

`ifndef PINS_ONLY
  for (genvar lane = 0; lane < 8; lane++) begin : lane_watch
    always @(negedge dut.clk_core) begin
      if (dut.lane_in_reset[lane] && dut.burst_valid[lane] != 0) burst_seen_in_reset = 1'b1;
      if (dut.taps[lane].lane.prober.stale != 0) stale_seen = 1'b1;
    end
  end
`endif

  // optional trace of the egress side, for debugging
  real trace_from = -1.0;
  real trace_to   = -1.0;

  initial begin
    real value;
    if ($value$plusargs("trace_from_us=%f", value)) trace_from = value * US;
    if ($value$plusargs("trace_to_us=%f", value)) trace_to = value * US;
  end

`ifndef PINS_ONLY
  always @(negedge dut.clk_core) begin
    if ($realtime >= trace_from && $realtime <= trace_to && trace_from >= 0)
      $display("trace %.4f us: burst %h grant %h accept %h tx_valid %b tx_ready %b tx0 %0d:%h tx1 %0d:%h hold %b",
               $realtime / US, dut.burst_valid, dut.egress_grant, dut.egress_accept,
               dut.tx_valid, dut.tx_ready, dut.tx_word[0].kind, dut.tx_word[0].data,
               dut.tx_word[1].kind, dut.tx_word[1].data, dut.tx_hold);
  end

  // assertions on the core side
  always @(negedge dut.clk_core) begin
    if (!$onehot0(dut.table_unit.back_probe))
      fail($sformatf("two results met on the table return path: %b", dut.table_unit.back_probe));
    if (dut.rst_core && dut.result_valid)
      fail("result while the core is in reset");
    if (dut.clear_busy && !dut.rst_core && dut.table_unit.u_sched.granted != 0)
      fail("probe accepted during the table clear");
    for (int lane = 0; lane < 8; lane++) begin
      if (!dut.rst_core && dut.lane_in_reset[lane] && (dut.probe_valid[lane] || dut.egress_req[lane] != 0))
        fail($sformatf("lane %0d offers a probe or a frame while in reset", lane));
    end
    for (int port = 0; port < 2; port++) begin
      if (!dut.rst_core && dut.tx_hold[port] && dut.tx_valid[port] && dut.tx_ready[port])
        fail($sformatf("port %0d takes a word while its transmit reset is held", port));
    end
  end
`endif

`ifndef PINS_ONLY
  // mark margin at a tap clock stop
  // The lane registers clk_ok and the word alike and counts a frame on clock
  // loss only once it has taken the frame's mark. Every mark that the crossing
  // FIFO took before a stop must therefore be at the lane's inputs in a cycle
  // before the one in which clk_ok is low there. Held marks count whenever
  // they arrive and are left out.
  // The FIFO's writes are read from its write pointer and memory once per
  // core cycle, because a process on every receive edge of eight taps costs
  // every test several per cent.
  localparam real CLK_CORE_PERIOD = 1.0e6 / 93.75;

  int  write_pointer [8];
  int  marks_written [8];
  int  marks_arrived [8];
  real mark_write_time [8];
  real mark_arrival_time [8];
  bit  mark_late [8];
  real mark_fall_time [8];
  real stop_detection [8];
  real stop_margin [8];
  int  mark_stops = 0;
  int  mark_stops_after = 0;
  real mark_margin_min = 1.0e15;

  // lane counts and monitor phase for mark_margin
  bit  margin_watch = 1'b0;
  int  lane_fates [8];
  int  lane_partials [8];
  int  lane_helds [8];
  int  lane_losses [8];
  real monitor_window_start [8];
  int  monitor_count [8];

  function automatic real span_between(real a, real b);
    return a > b ? a - b : b - a;
  endfunction

  function automatic int core_cycles(real span);
    return int'($floor(span / CLK_CORE_PERIOD + 0.5));
  endfunction

  function automatic string cycles_text(real span);
    return $sformatf("%0d core cycle%s", core_cycles(span), core_cycles(span) == 1 ? "" : "s");
  endfunction

  function automatic int gray_value(logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return int'(value);
  endfunction

  function automatic void mark_check(int lane, real fall);
    int required;
    required = inject == "mark_margin" ? 7 : 1;
    mark_stops++;
    stop_detection[lane] = fall - tap_last_rise[lane];
    stop_margin[lane]    = 1.0e15;
    if (marks_arrived[lane] != marks_written[lane]) begin
      fail($sformatf("mark margin: lane %0d clk_ok fell %.1f ns after the last RXC edge with a mark in the FIFO since %.3f us not yet at the lane",
                     lane, stop_detection[lane] / NS, mark_write_time[lane] / US));
      mark_late[lane]      = 1'b1;
      mark_fall_time[lane] = fall;
      return;
    end
    if (marks_written[lane] == 0) return;
    mark_stops_after++;
    stop_margin[lane] = fall - mark_arrival_time[lane];
    if (stop_margin[lane] < mark_margin_min) mark_margin_min = stop_margin[lane];
    if (core_cycles(stop_margin[lane]) < required)
      fail($sformatf("mark margin: lane %0d mark at the lane %.1f ns before clk_ok fell, %s required",
                     lane, stop_margin[lane] / NS, cycles_text(real'(required) * CLK_CORE_PERIOD)));
  endfunction

  function automatic void mark_report();
    if (mark_stops == 0) return;
    if (mark_stops_after == 0)
      $display("mark margin: %0d clock stops, none after a mark", mark_stops);
    else
      $display("mark margin: %0d clock stops, %0d after a mark, smallest margin %.1f ns (%s)",
               mark_stops, mark_stops_after, mark_margin_min / NS, cycles_text(mark_margin_min));
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : mark_watch
    bit ok_last = 1'b0;

    always @(negedge dut.clk_core) begin
      real        cycle_start;
      int         pointer;
      int         written;
      fifo_word_t entry;
      cycle_start = $realtime - 0.5 * CLK_CORE_PERIOD;
      pointer = gray_value(dut.taps[lane].rx.fifo.wr_gray);

      // fifo writes since the last cycle
      if (dut.rst_core || dut.taps[lane].rx.rx_fifo_reset) begin
        write_pointer[lane] = pointer;
      end else begin
        written = (pointer - write_pointer[lane]) & 31;
        for (int i = 0; i < written; i++) begin
          entry = fifo_word_t'(dut.taps[lane].rx.fifo.mem[(write_pointer[lane] + i) & 15]);
          if (entry.kind == WT_MARK && !entry.data[MARK_HELD]) begin
            marks_written[lane]++;
            mark_write_time[lane] = cycle_start;
          end
        end
        write_pointer[lane] = pointer;
      end

      if (dut.rst_core) begin
        marks_arrived[lane] = marks_written[lane];
        mark_late[lane]     = 1'b0;
        ok_last             = 1'b0;
      end else begin
        if (ok_last && !dut.taps[lane].lane.clk_ok && tap_mode[lane] == MODE_STOP)
          mark_check(lane, cycle_start);
        if (dut.taps[lane].lane.word_valid && dut.taps[lane].lane.word.kind == WT_MARK
            && !dut.taps[lane].lane.word.data[MARK_HELD]) begin
          marks_arrived[lane]++;
          mark_arrival_time[lane] = cycle_start;
          if (mark_late[lane] && marks_arrived[lane] == marks_written[lane]) begin
            mark_late[lane] = 1'b0;
            stop_margin[lane] = mark_fall_time[lane] - cycle_start;
            if (stop_margin[lane] < mark_margin_min) mark_margin_min = stop_margin[lane];
            note($sformatf("mark margin: lane %0d late mark at the lane %.1f ns after clk_ok fell",
                           lane, (cycle_start - mark_fall_time[lane]) / NS));
          end
        end
        ok_last = dut.taps[lane].lane.clk_ok;

        if (margin_watch) begin
          monitor_window_start[lane] = cycle_start
              - real'(dut.taps[lane].rx.window_cycle) * CLK_CORE_PERIOD;
          monitor_count[lane] = int'(dut.taps[lane].rx.rate_count);
          for (int cause = 1; cause < LANE_EVENTS; cause++)
            if (cause != CNT_CLOCK_LOSS && dut.taps[lane].lane.events[cause]) lane_fates[lane]++;
          if (dut.taps[lane].lane.events[CNT_PARTIAL]) lane_partials[lane]++;
          if (dut.taps[lane].lane.events[CNT_HELD_DROP]) lane_helds[lane]++;
          if (dut.taps[lane].lane.events[CNT_CLOCK_LOSS]) lane_losses[lane]++;
        end
      end
    end
  end
`endif

`ifdef PINS_ONLY
  // pins-only observer
  // Without the table's inputs, the core reset is taken from the board reset
  // and the lock LED, and each probing frame goes to the model table when its
  // last byte leaves the tap, with the time since the reset as now_us. The
  // model's answer then stands in for the design's, so frames out, counters
  // and pins are checked but signatures and table order are not.
  real         pins_core_up = 0.0;
  logic [15:0] pins_window  = 16'd250;

  initial begin
    forever begin
      core_reset_seen = 1'b1;
      tb_core_reset(1, now_ps());
      wait (rst_board_n && led[0]);
      core_reset_seen = 1'b0;
      pins_core_up    = $realtime;
      pins_window     = 16'd250;
      tb_core_reset(0, now_ps());
      wait (!rst_board_n || !led[0]);
    end
  end

  function automatic void pins_probe(int tap);
    int since_us;
    since_us = int'($floor(($realtime - pins_core_up) / US));
    tb_pins_probe(tap, since_us % 65536, int'(pins_window), longint'($realtime * 93.75e-6),
                  now_ps());
  endfunction
`endif

`ifndef PINS_ONLY
  // shared request bus of each lane
  // A reader counts as waiting for the bus while it is in REQUEST, its lane
  // runs and its request bit is low, either because the other reader holds
  // req_last for another frame or because the other reader is still fetching
  // the same frame. The specification bounds the wait in core cycles.
  localparam int BUS_WAIT_BOUND = 8;

  int     bus_wait [8][2];
  int     bus_wait_max [2] = '{0, 0};
  int     bus_wait_turn_max = 0;
  int     bus_wait_fetch_max = 0;
  longint bus_contest_cycles = 0;
  longint lane_contest_cycles [8];
  longint grant_wait [8][2];
  longint grant_wait_max [2] = '{0, 0};
  int     passed_over [8][2];
  int     passed_over_max [2] = '{0, 0};
  bit     grant_seen [8][2];

  // A wait for a grant runs from the reader's first cycle in REQUEST, whatever
  // the turn, to its own grant. The grant output is registered, so a grant
  // counts against the wait from the wait's second cycle on, when the arbiter
  // decided it with the reader already waiting.
  localparam int GRANT_BOUND = NUM_TAPS - 1;

  function automatic void grant_wait_end(int lane, int port);
    int bound;
    bound = inject == "grant_bound" ? 0 : GRANT_BOUND;
    if (passed_over[lane][port] > bound)
      fail($sformatf("grant bound: lane %0d port %0d passed over %0d times", lane, port,
                     passed_over[lane][port]));
    grant_wait[lane][port]  = 0;
    passed_over[lane][port] = 0;
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : bus_watch
    always @(negedge dut.clk_core) begin
      int bound;
      bit other_fetching;
      bound = inject == "bus_wait" ? BUS_WAIT_BOUND - 1 : BUS_WAIT_BOUND;
      if (dut.taps[lane].lane.contest && !dut.lane_in_reset[lane] && !dut.rst_core) begin
        bus_contest_cycles++;
        lane_contest_cycles[lane]++;
      end
      for (int port = 0; port < 2; port++) begin
        other_fetching = dut.taps[lane].lane.reader_fetching[1 - port]
                         && dut.taps[lane].lane.same_entry;
        if (!dut.rst_core && !dut.lane_in_reset[lane]
            && dut.taps[lane].lane.reader_requesting[port] && !dut.egress_req[lane][port]) begin
          bus_wait[lane][port]++;
          if (other_fetching) bus_wait_fetch_max = max_int(bus_wait_fetch_max, bus_wait[lane][port]);
          else bus_wait_turn_max = max_int(bus_wait_turn_max, bus_wait[lane][port]);
          bus_wait_max[port] = max_int(bus_wait_max[port], bus_wait[lane][port]);
          if (bus_wait[lane][port] == bound + 1)
            fail($sformatf("lane %0d: reader of port %0d waited over %0d cycles for the request bus",
                           lane, port, bound));
        end else begin
          bus_wait[lane][port] = 0;
        end

        // wait for a grant and grants to other lanes meanwhile
        if (dut.rst_core || dut.lane_in_reset[lane]
            || !dut.taps[lane].lane.reader_requesting[port]) begin
          if (!grant_seen[lane][port] && grant_wait[lane][port] != 0) grant_wait_end(lane, port);
          grant_seen[lane][port] = 1'b0;
        end else if (!grant_seen[lane][port]) begin
          if (grant_wait[lane][port] != 0)
            for (int other = 0; other < 8; other++)
              if (other != lane && dut.egress_grant[other][port]) passed_over[lane][port]++;
          grant_wait[lane][port]++;
          if (grant_wait[lane][port] > grant_wait_max[port]) grant_wait_max[port] = grant_wait[lane][port];
          passed_over_max[port] = max_int(passed_over_max[port], passed_over[lane][port]);
          if (dut.egress_grant[lane][port]) begin
            grant_seen[lane][port] = 1'b1;
            grant_wait_end(lane, port);
          end
        end
      end
    end
  end

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic void bus_report();
    for (int lane = 0; lane < 8; lane++)
      for (int port = 0; port < 2; port++)
        if (grant_wait[lane][port] != 0) grant_wait_end(lane, port);
    $display("bus: longest wait for the request bus %0d/%0d cycles (turn %0d, same frame %0d, bound %0d), %0d cycles with both readers on different frames",
             bus_wait_max[0], bus_wait_max[1], bus_wait_turn_max, bus_wait_fetch_max,
             BUS_WAIT_BOUND, bus_contest_cycles);
    $display("bus: longest wait for a grant %0d/%0d cycles, most grants to other lanes meanwhile %0d/%0d",
             grant_wait_max[0], grant_wait_max[1], passed_over_max[0], passed_over_max[1]);
  endfunction
`endif

  // qspi master, mode 0, quad in every phase
  localparam real SCK_HALF = 20000.0;

  logic [3:0] master_out = 4'd0;
  real        apply_edge = 0.0;
  logic       master_oe  = 1'b0;
  int         qspi_accesses = 0;

  assign qspi_io = master_oe ? master_out : 4'bz;

`ifndef PINS_ONLY
  always @(posedge qspi_sck) begin
    if (master_oe && dut.qspi_io_oe != 4'd0) fail("qspi bus driven by both sides");
  end
`endif

  // one server process does every transaction, so the transaction code is
  // built once and not into every register access of every test
  bit          qspi_pending = 1'b0;
  bit          qspi_busy    = 1'b0;
  bit          qspi_write;
  logic [15:0] qspi_address;
  logic [31:0] qspi_data;
  logic [7:0]  qspi_command;
  logic [7:0]  qspi_status;
  logic [31:0] qspi_result;
  event        qspi_go;
  event        qspi_finished;

  // a raw transaction takes its bytes and phase lengths from the board
  // controller library; qspi_write and qspi_address then describe it for the
  // blank apply edge
  bit          qspi_raw = 1'b0;
  logic [7:0]  qspi_raw_out [$];
  int          qspi_raw_dummy;
  int          qspi_raw_in;
  logic [3:0]  qspi_raw_sampled [$];

  initial begin
    forever begin
      logic [3:0]  nibbles [$];
      logic [7:0]  code;
      logic [39:0] received;
      int          driven;
      int          sample_from;
      int          clocks;
      if (!qspi_pending) @(qspi_go);
      code = qspi_command != 8'h00 ? qspi_command : qspi_write ? QSPI_CMD_WRITE : QSPI_CMD_READ;
      nibbles = {code[7:4], code[3:0], qspi_address[15:12], qspi_address[11:8],
                 qspi_address[7:4], qspi_address[3:0]};
      if (qspi_write)
        for (int i = 7; i >= 0; i--) nibbles.push_back(qspi_data[4*i +: 4]);
      sample_from = qspi_write ? 22 : 14;
      clocks      = 24;
      if (qspi_raw) begin
        nibbles.delete();
        foreach (qspi_raw_out[i]) begin
          nibbles.push_back(qspi_raw_out[i][7:4]);
          nibbles.push_back(qspi_raw_out[i][3:0]);
        end
        sample_from = 2 * (qspi_raw_out.size() + qspi_raw_dummy);
        clocks      = sample_from + 2 * qspi_raw_in;
      end
      driven   = nibbles.size();
      received = '0;
      qspi_raw_sampled.delete();

      qspi_cs_n  = 1'b0;
      master_oe  = driven != 0;
      master_out = driven != 0 ? nibbles[0] : 4'd0;
      #(SCK_HALF);
      for (int clock = 0; clock < clocks; clock++) begin
        if (clock >= sample_from) begin
          received = {received[35:0], qspi_io};
          qspi_raw_sampled.push_back(qspi_io);
        end
        qspi_sck = 1'b1;
        // the checker switches the lanes' blank pairs at the request edge,
        // because frames that start before the write ends already use them
        if (clock == 13 && qspi_write && qspi_command == 8'h00 && qspi_address == REG_BLANK_APPLY) begin
          tb_blank_apply(int'(qspi_data[7:0]), now_ps());
          apply_edge = $realtime;
        end
        #(SCK_HALF);
        qspi_sck = 1'b0;
        if (clock + 1 < driven) master_out = nibbles[clock + 1];
        else master_oe = 1'b0;
        #(SCK_HALF);
      end
      qspi_cs_n = 1'b1;
      #(2 * SCK_HALF);
      qspi_accesses++;
      qspi_status  = qspi_write ? received[7:0] : received[39:32];
      qspi_result  = qspi_write ? '0 : received[31:0];
      qspi_pending = 1'b0;
      -> qspi_finished;
    end
  end

  real last_write = 0.0;

  task automatic qspi_access(input bit write, input logic [15:0] address,
                             input logic [31:0] data, output logic [7:0] status,
                             output logic [31:0] read_data, input logic [7:0] command = 8'h00);
    while (qspi_busy) #(10 * NS);
    qspi_busy    = 1'b1;
    qspi_write   = write;
    qspi_address = address;
    qspi_data    = data;
    qspi_command = command;
    qspi_pending = 1'b1;
    -> qspi_go;
    @(qspi_finished);
    if (write) last_write = $realtime;
    status    = qspi_status;
    read_data = qspi_result;
    qspi_busy = 1'b0;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data,
                           logic [7:0] expected = ST_OK);
    logic [7:0]  status;
    logic [31:0] unused;
    qspi_access(1'b1, address, data, status, unused);
    if (status == ST_OK) tb_reg_written(int'(address), int'(data));
`ifdef PINS_ONLY
    if (status == ST_OK && address == REG_WINDOW) pins_window = data[15:0];
`endif
    if (status != expected)
      fail($sformatf("write %04h = %08h: status %02h, expected %02h", address, data, status,
                     expected));
    if (address == REG_BLANK_APPLY && status != ST_OK)
      fail("BLANK_APPLY refused, but the checker applied it at its request edge");
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data,
                          input logic [7:0] expected = ST_OK);
    logic [7:0] status;
    qspi_access(1'b0, address, '0, status, data);
    if (status != expected)
      fail($sformatf("read %04h: status %02h, expected %02h", address, status, expected));
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected_value,
                           logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    if (inject == "register" && address == REG_ID) expected_value = ~expected_value;
    if ((value & mask) != (expected_value & mask))
      fail($sformatf("read %04h = %08h, expected %08h under mask %08h", address, value,
                     expected_value, mask));
  endtask

  // mdio phys
  // One frame decoder stands for the ten phys, which all follow every frame on
  // the bus. It runs on mdc alone, so a core reset that stops mdc leaves it
  // inside its frame, as it would leave a real phy. A frame starts only after
  // 32 contiguous ones, and one without them, or with another start or opcode,
  // is reported and ignored until 32 ones follow. Registers start as a pattern
  // of their phy and register address and keep what write frames give them.
  // At the tool phys' default addresses, BMSR bit 2 gives the tool link,
  // latched low until read. Those reads are the link poll's and are counted
  // apart.
  logic        mdio_drive    = 1'b0;
  logic        mdio_value    = 1'b1;
  int          mdio_ones     = 0;
  int          mdio_position = -1;
  logic [31:0] mdio_frame    = '0;
  logic [15:0] mdio_answer   = '0;
  bit          mdio_reading  = 1'b0;
  bit          mdio_ignoring = 1'b0;
  int          mdio_reads    = 0;
  int          mdio_writes   = 0;
  int          mdio_link_reads = 0;
  int          mdio_ignored  = 0;
  int          mdio_overlaps = 0;
  int          mdio_phy_bit  = -1;
  bit          mdio_link_read  = 1'b0;
  bit          tool_link_held [2] = '{1'b1, 1'b1};
  logic [31:0] mdio_last_write = '0;
  logic [15:0] mdio_registers [32][32];

  assign mdio = mdio_drive ? mdio_value : 1'bz;
  pullup (mdio);

  function automatic logic [15:0] mdio_reset_value(int phy, int register);
    return {3'b101, 5'(phy), 3'b010, 5'(register)};
  endfunction

  function automatic void mdio_registers_reset();
    for (int phy = 0; phy < 32; phy++)
      for (int register = 0; register < 32; register++)
        mdio_registers[phy][register] = mdio_reset_value(phy, register);
  endfunction

  initial mdio_registers_reset();

  // the board reset holds every phy in reset through phy_rst_n
  always @(negedge phy_rst_n[0] or negedge phy_rst_n[1]) begin
    if (phy_rst_n == 2'b00) begin
      mdio_position = -1;
      mdio_ones     = 0;
      mdio_ignoring = 1'b0;
      mdio_drive    = 1'b0;
      mdio_registers_reset();
    end
  end

  function automatic void mdio_ignore(string why);
    mdio_ignored++;
    mdio_ignoring = 1'b1;
    note($sformatf("mdio: the phys ignore a frame, %s", why));
  endfunction

  // The phy drives the second turnaround bit and the data of a read, each from
  // 100 ns after the rising edge that ends the bit before. +inject=mdio_overlap
  // has it drive the first turnaround bit too, which the master may still own.
  task automatic mdio_phy_drive(int position);
    int first;
    first = inject == "mdio_overlap" ? 14 : 15;
    #(100 * NS);
    mdio_drive   = position >= first && position <= 31;
    mdio_value   = position == 15 ? 1'b0 : position < 15 ? 1'b1 : mdio_answer[31 - position];
    mdio_phy_bit = mdio_drive ? position : -1;
`ifndef PINS_ONLY
    mdio_overlap_check();
`endif
  endtask

  always @(posedge mdc) begin
    logic sample;
    sample = mdio;
    for (int port = 0; port < 2; port++) if (!tool_link[port]) tool_link_held[port] = 1'b0;
    if (mdio_position < 0) begin
      if (!sample && mdio_ones >= 32) begin
        mdio_position = 0;
        mdio_frame    = '0;
      end else if (!sample && !mdio_ignoring) begin
        mdio_ignore($sformatf("its start follows %0d preamble ones", mdio_ones));
      end
      mdio_ones = sample ? mdio_ones + 1 : 0;
      if (mdio_ones >= 32) mdio_ignoring = 1'b0;
    end else begin
      mdio_position++;
    end

    if (mdio_position >= 0) begin
      mdio_frame = {mdio_frame[30:0], sample};
      if (mdio_position == 1 && !sample) begin
        mdio_ignore("start 00");
        mdio_position = -1;
      end else if (mdio_position == 3 && mdio_frame[1:0] != 2'b01 && mdio_frame[1:0] != 2'b10) begin
        mdio_ignore($sformatf("opcode %b", mdio_frame[1:0]));
        mdio_position = -1;
      end
    end

    if (mdio_position >= 0) begin
      if (mdio_position == 13) begin
        mdio_answer  = mdio_registers[mdio_frame[9:5]][mdio_frame[4:0]];
        mdio_reading = mdio_frame[11:10] == 2'b10;
        mdio_link_read = 1'b0;
        for (int port = 0; port < 2; port++) begin
          if (mdio_reading && mdio_frame[4:0] == 5'd1 && mdio_frame[9:5] == TOOL_PHY_DEF[8*port +: 5]) begin
            mdio_answer[2] = tool_link_held[port];
            tool_link_held[port] = tool_link[port];
            mdio_link_read = 1'b1;
          end
        end
      end
      if (mdio_position >= 13 && mdio_position < 31 && mdio_reading) begin
        fork
          automatic int next = mdio_position + 1;
          mdio_phy_drive(next);
        join_none
      end
      if (mdio_position == 31) begin
        if (mdio_frame[29:28] == 2'b10 && mdio_link_read) begin
          mdio_link_reads++;
        end else if (mdio_frame[29:28] == 2'b10) begin
          mdio_reads++;
        end else begin
          mdio_writes++;
          mdio_last_write = mdio_frame;
          mdio_registers[mdio_frame[27:23]][mdio_frame[22:18]] = mdio_frame[15:0];
        end
        fork
          mdio_phy_drive(32);
        join_none
        mdio_position = -1;
      end
    end
  end

`ifndef PINS_ONLY
  // the design must leave mdio released in every bit time that a phy drives,
  // checked as each bit is launched and as mdio_oe rises
  int mdio_overlap_bit = -1;

  function automatic void mdio_overlap_check();
    if (dut.mdio_oe && mdio_drive && mdio_phy_bit != mdio_overlap_bit) begin
      mdio_overlaps++;
      mdio_overlap_bit = mdio_phy_bit;
      fail($sformatf("mdio: the design drives mdio in %s of a read, which the phy drives",
                     mdio_phy_bit < 16 ? $sformatf("turnaround bit %0d", mdio_phy_bit - 13)
                                       : $sformatf("data bit %0d", 31 - mdio_phy_bit)));
    end
  endfunction

  always @(posedge dut.mdio_oe) mdio_overlap_check();
`endif

  function automatic void mdio_report();
    $display("mdio: %0d reads, %0d link reads, %0d writes, %0d frames ignored, %0d bit times driven by both sides",
             mdio_reads, mdio_link_reads, mdio_writes, mdio_ignored, mdio_overlaps);
  endfunction

  // helpers for the tests
  int unique_next = 1;

  function automatic int make_frame(int l3, int tags, int length, int variant = 0,
                                    int ip_length = -1);
    unique_next++;
    return tb_frame_build(l3, tags, length, unique_next * 7919, variant, ip_length);
  endfunction

  task automatic wait_ns(real value);
    #(value * NS);
  endtask

  task automatic wait_us(real value);
    #(value * US);
  endtask

  task automatic wait_status(logic [31:0] expected_value, logic [31:0] mask, int tries = 60);
    logic [31:0] value;
    for (int attempt = 0; attempt < tries; attempt++) begin
      reg_read(REG_STATUS, value);
      if ((value & mask) == (expected_value & mask)) return;
      wait_us(1);
    end
    fail($sformatf("STATUS = %08h, waited for %08h under mask %08h", value, expected_value, mask));
  endtask

  // board reset, in-band tool links, then wait for pll lock, tap clocks, links and
  // the clear
  task automatic bring_up();
    rst_board_n = 1'b0;
    wait_us(1);
    rst_board_n = 1'b1;
    while (!led[0]) wait_us(0.2);
    wait_us(0.5);
    reg_write(REG_LINK_SOURCE, {28'd0, LINK_INBAND, LINK_INBAND});
    wait_status(32'h0003_FF01, 32'hFF03_FF03);
    set_egress_maps();
  endtask

  // +egress_maps=HEX, two bits per lane from lane 0 up
  // Lanes with unequal maps load the two ports unequally, so the two readers
  // of a mirrored lane fall out of step and take turns on the request bus.
  task automatic set_egress_maps();
    logic [15:0] maps;
    if (!$value$plusargs("egress_maps=%h", maps)) return;
    for (int lane = 0; lane < 8; lane++)
      reg_write(REG_LANE_BASE + 16'(16 * lane + LANE_REG_EGRESS), 32'(maps[2 * lane +: 2]));
  endtask

  // waits until every frame sent has come out and the ports are idle
  task automatic drain(real quiet_us = 20.0, real limit_us = 2000.0);
    real start;
    start = $realtime;
    wait_taps_empty();
    forever begin
      wait_us(1);
      if (tb_pending() == 0 && !monitor_frame[0] && !monitor_frame[1]
          && $realtime - monitor_activity > 2 * US)
        break;
      if ($realtime - monitor_activity > quiet_us * US && $realtime - start > quiet_us * US)
        break;
      if ($realtime - start > limit_us * US) begin
        fail("drain: traffic did not settle");
        break;
      end
    end
  endtask

  // accounting identities
  // They need CNT_HELD_DROP and the port counters up to CNT_OFFERED, so each
  // is on by default once the package's counter map has them. +accounting=N
  // overrides the default: 1 checks the lane identities, 2 the port
  // identities, 3 both and 0 none.
  localparam int ACCOUNTING_LANE_COUNTERS = 13;
  localparam int ACCOUNTING_PORT_COUNTERS = 7;
  localparam int ACCOUNTING_DEFAULT = (LANE_EVENTS >= ACCOUNTING_LANE_COUNTERS ? 1 : 0)
                                    | (PORT_EVENTS >= ACCOUNTING_PORT_COUNTERS ? 2 : 0);
  localparam real QUIET_US = 20.0;

  int accounting = ACCOUNTING_DEFAULT;

  initial begin
    if ($value$plusargs("accounting=%d", accounting)) ;
  end

  // the specification's quiet design: 20 us without a tap frame, a register
  // write, a reset edge or a frame on a tool port
  task automatic wait_quiet(real limit_us = 500.0);
    real start;
    real since;
    start = $realtime;
    forever begin
      since = real'(tb_last_activity());
      if (last_write > since) since = last_write;
      if (monitor_activity > since) since = monitor_activity;
      if ($realtime - since >= QUIET_US * US && !monitor_frame[0] && !monitor_frame[1]) break;
      if ($realtime - start > limit_us * US) begin
        fail("accounting: the design did not become quiet");
        break;
      end
      wait_us(1);
    end
  endtask

  // added to a counter behind the design's back by a test that preloads it
  longint counter_offset [NUM_COUNTERS];

  // every used counter; the high words only where a test asks, to save time
  task automatic read_counters(bit with_high = 1'b0);
    logic [31:0] low;
    logic [31:0] high;
    int          lane_counters;
    int          port_counters;
    lane_counters = LANE_EVENTS;
    port_counters = PORT_EVENTS;
    if ((accounting & 1) != 0 && lane_counters < ACCOUNTING_LANE_COUNTERS)
      lane_counters = ACCOUNTING_LANE_COUNTERS;
    if ((accounting & 2) != 0 && port_counters < ACCOUNTING_PORT_COUNTERS)
      port_counters = ACCOUNTING_PORT_COUNTERS;
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      bit used;
      if (index < PORT_COUNTER_BASE) used = index % 16 < lane_counters;
      else if (index < TABLE_COUNTER_BASE) used = index % 16 < port_counters && index < 160;
      else used = index < TABLE_COUNTER_BASE + TABLE_EVENTS;
      if (!used) continue;
      reg_read(REG_COUNTER_BASE + 16'(2 * index), low);
      high = '0;
      if (with_high) reg_read(REG_COUNTER_BASE + 16'(2 * index + 1), high);
      if (high[31:16] != 16'd0) fail($sformatf("counter %0d high word %08h", index, high));
      tb_counter(index, longint'({high[15:0], low}) - counter_offset[index]);
    end
  endtask

  task automatic finish_checks(bit with_high = 1'b0);
    if (inject == "accounting") accounting = accounting | 1;
    drain();
    if (accounting != 0) wait_quiet();
    note("drained, reading counters");
    void'(tb_finish(now_ps()));
    read_counters(with_high);
    void'(tb_counter_verdict(now_ps()));
    if (accounting != 0) void'(tb_accounting_verdict(accounting, now_ps()));
    if ((accounting & 1) == 0) note("lane accounting identities not checked (no CNT_HELD_DROP in the counter map)");
    if ((accounting & 2) == 0) note("port accounting identities not checked (no CNT_OFFERED in the counter map)");
  endtask

  `include "tb_tests.svh"
  `include "tb_frame_sizes.svh"
  `include "tb_bursts.svh"
  `include "tb_partial.svh"
  `include "tb_mdio_reset.svh"
`ifndef PINS_ONLY
  `include "tb_firmware.svh"
  `include "tb_rx_reset.svh"
  `include "tb_qspi_reset.svh"
  `include "tb_first_frame.svh"
`endif

  // time limit
  initial begin
    real limit_us;
    limit_us = 20000.0;
    if ($value$plusargs("limit_us=%f", limit_us)) ;
    #(limit_us * US);
    fail($sformatf("time limit of %.0f us reached", limit_us));
    report();
  end

  // test selection
  // Each group of tests runs in a process of its own. Verilator inlines every
  // task that a process calls into one coroutine, and one coroutine for every
  // test took gcc more than 20 minutes to compile.
  `define TEST(label, body) label: begin test_claimed = 1'b1; body(); test_done = 1'b1; end

  localparam int TEST_GROUPS = 8;

  bit tests_started;
  bit test_claimed;
  bit test_done;
  int groups_checked;

  initial begin
    wait (tests_started);
    groups_checked++;
    case (test_name)
      `TEST("smoke",           test_smoke)
      `TEST("dup_window",      test_dup_window)
      `TEST("latency_busy",    test_latency_busy)
      `TEST("tx_cut_queued",   test_tx_cut_queued)
      `TEST("mdio_reset_poll", test_mdio_reset_poll)
      `TEST("offered",         test_offered)
      `TEST("burst_single",    test_burst_single)
      `TEST("partial_slow",    test_partial_slow)
      default: ;
    endcase
  end

  initial begin
    wait (tests_started);
    groups_checked++;
    case (test_name)
      `TEST("line_rate",   test_line_rate)
      `TEST("dup_evict",   test_dup_evict)
      `TEST("clock_stop",  test_clock_stop)
      `TEST("board_reset", test_board_reset)
      `TEST("retire",      test_retire)
      `TEST("link_source", test_link_source)
      `TEST("burst_gaps",  test_burst_gaps)
      default: ;
    endcase
  end

  initial begin
    wait (tests_started);
    groups_checked++;
    case (test_name)
      `TEST("full_load",    test_full_load)
      `TEST("errors",       test_errors)
      `TEST("clock_rate",   test_clock_rate)
      `TEST("core_reset",   test_core_reset)
      `TEST("held_drop",    test_held_drop)
      `TEST("blank_match",  test_blank_match)
      `TEST("burst_errors", test_burst_errors)
      default: ;
    endcase
  end

  initial begin
    wait (tests_started);
    groups_checked++;
    case (test_name)
      `TEST("frame_sizes",      test_frame_sizes)
      `TEST("error_precedence", test_error_precedence)
      `TEST("lane_disable",     test_lane_disable)
      `TEST("counters",         test_counters)
      `TEST("partial_tail",     test_partial_tail)
      `TEST("blank_tags",       test_blank_tags)
      `TEST("burst_random",     test_burst_random)
      default: ;
    endcase
  end

  initial begin
    wait (tests_started);
    groups_checked++;
    case (test_name)
      `TEST("copies",             test_copies)
      `TEST("queue_full",         test_queue_full)
      `TEST("short_ip",           test_short_ip)
      `TEST("registers",          test_registers)
      `TEST("error_after_return", test_error_after_return)
      `TEST("blank_apply",        test_blank_apply)
      `TEST("burst_contest",      test_burst_contest)
      default: ;
    endcase
  end

  initial begin
    wait (tests_started);
    groups_checked++;
    case (test_name)
      `TEST("masks",        test_masks)
      `TEST("reader_turns", test_reader_turns)
      `TEST("lane_reset",   test_lane_reset)
      `TEST("mdio",         test_mdio)
      `TEST("mark_margin",  test_mark_margin)
      `TEST("blank_regs",   test_blank_regs)
      `TEST("partial_stop", test_partial_stop)
      default: ;
    endcase
  end

  initial begin
    wait (tests_started);
    groups_checked++;
    case (test_name)
      `TEST("dup_masks",        test_dup_masks)
      `TEST("latency_mirror",   test_latency_mirror)
      `TEST("tx_reset",         test_tx_reset)
      `TEST("mdio_reset_write", test_mdio_reset_write)
      `TEST("lane_reset_owed",  test_lane_reset_owed)
      `TEST("dup_blanks",       test_dup_blanks)
      `TEST("partial_return",   test_partial_return)
      default: ;
    endcase
  end

  initial begin
    wait (tests_started);
    groups_checked++;
`ifndef PINS_ONLY
    case (test_name)
      `TEST("firmware",              test_firmware)
      `TEST("core_reset_stopped",    test_core_reset_stopped)
      `TEST("board_reset_stopped",   test_board_reset_stopped)
      `TEST("phy_start_late",        test_phy_start_late)
      `TEST("core_reset_slow_clock", test_core_reset_slow_clock)
      `TEST("qspi_board_reset",      test_qspi_board_reset)
      `TEST("first_padded",          test_first_padded)
      default: ;
    endcase
`endif
  end

  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("inject=%s", inject)) tb_inject(inject);
    tests_started = 1'b1;
    wait (groups_checked == TEST_GROUPS);
    if (!test_claimed) fail($sformatf("unknown test %s", test_name));
    else wait (test_done);
    report();
  end

  function automatic void report();
    int total;
`ifndef PINS_ONLY
    bus_report();
    mark_report();
`endif
    mdio_report();
    total = failures + tb_errors();
    $display("stats: probes %0d, hits %0d, frames in %0d, out %0d/%0d, max latency %.1f/%.1f ns, result latency %0d cycles",
             tb_stat(0), tb_stat(1), tb_stat(4), tb_stat(2), tb_stat(3),
             real'(tb_stat(5)) / NS, real'(tb_stat(6)) / NS, tb_stat(7));
    if (total == 0) $display("test %s: passed at %.1f us", test_name, $realtime / US);
    else $display("test %s: FAILED with %0d errors at %.1f us", test_name, total, $realtime / US);
    $finish;
  endfunction

endmodule
