`timescale 1ps / 1ps

module tb_fourstate;

  localparam CHECKED = 22;

  reg         clk_ref     = 1'b0;
  reg         rst_board_n = 1'bx;
  reg  [7:0]  tap_rxc     = 8'h00;
  reg  [7:0]  tap_rx_ctl  = 8'h00;
  reg  [31:0] tap_rxd     = 32'h0;
  wire [1:0]  tool_txc;
  wire [1:0]  tool_tx_ctl;
  wire [7:0]  tool_txd;
  reg  [1:0]  tool_rxc    = 2'b00;
  wire [1:0]  tool_rx_ctl = 2'b00;
  wire [7:0]  tool_rxd    = 8'hDD;
  wire        qspi_sck    = 1'b0;
  wire        qspi_cs_n   = 1'b1;
  wire [3:0]  qspi_io;
  wire        irq_n;
  wire        mdc;
  wire        mdio;
  wire [1:0]  phy_rst_n;
  wire [3:0]  led;

  pullup (mdio);

  jolof_top dut (
    .clk_ref     (clk_ref),
    .rst_board_n (rst_board_n),
    .tap_rxc     (tap_rxc),
    .tap_rx_ctl  (tap_rx_ctl),
    .tap_rxd     (tap_rxd),
    .tool_txc    (tool_txc),
    .tool_tx_ctl (tool_tx_ctl),
    .tool_txd    (tool_txd),
    .tool_rxc    (tool_rxc),
    .tool_rx_ctl (tool_rx_ctl),
    .tool_rxd    (tool_rxd),
    .qspi_sck    (qspi_sck),
    .qspi_cs_n   (qspi_cs_n),
    .qspi_io     (qspi_io),
    .irq_n       (irq_n),
    .mdc         (mdc),
    .mdio        (mdio),
    .phy_rst_n   (phy_rst_n),
    .led         (led)
  );

  // clocks: 25 MHz reference, idle taps and tool receivers at 125 MHz
  always #20000 clk_ref = ~clk_ref;

  genvar tap;
  generate
    for (tap = 0; tap < 8; tap = tap + 1) begin : taps
      initial begin
        #(517 * tap);
        forever #4000 tap_rxc[tap] = ~tap_rxc[tap];
      end
    end
  endgenerate

  initial begin
    #1300;
    forever #4000 tool_rxc = ~tool_rxc;
  end

  // +frame_us=T: the lane's first frame on tap 0 at T, a 64-byte untagged IPv4
  // frame with total length 28, so its hashed stream ends at byte 42 before the
  // padding. Each nibble is driven a quarter period before its edge.
  localparam FRAME_BYTES = 72;

  reg  [7:0]  frame [0:FRAME_BYTES-1];
  reg  [31:0] crc;
  real        frame_time = -1.0;
  integer     frame_at = -1;
  integer     byte_index;
  integer     bit_index;

  initial begin
    for (byte_index = 0; byte_index < 7; byte_index = byte_index + 1) frame[byte_index] = 8'h55;
    frame[7] = 8'hD5;
    for (byte_index = 8; byte_index < 68; byte_index = byte_index + 1)
      frame[byte_index] = 8'h31 + 8'(7 * byte_index);
    {frame[8], frame[9], frame[10], frame[11], frame[12], frame[13]} = 48'h001B_213C_4D5E;
    {frame[14], frame[15], frame[16], frame[17], frame[18], frame[19]} = 48'h0200_5E01_0203;
    {frame[20], frame[21], frame[22], frame[23], frame[24], frame[25]} = 48'h0800_4500_001C;
    {frame[26], frame[27], frame[28], frame[29]} = 32'h1234_4000;
    {frame[30], frame[31], frame[32], frame[33]} = 32'h4011_0000;
    crc = 32'hFFFF_FFFF;
    for (byte_index = 8; byte_index < 68; byte_index = byte_index + 1)
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        crc = (crc >> 1) ^ ((crc[0] ^ frame[byte_index][bit_index]) ? 32'hEDB8_8320 : 32'h0);
    crc = ~crc;
    {frame[71], frame[70], frame[69], frame[68]} = crc;
    if ($value$plusargs("frame_us=%f", frame_time)) begin
      #(frame_time * 1.0e6);
      @(posedge tap_rxc[0]);
      frame_at = 0;
    end
  end

  always @(negedge tap_rxc[0]) begin
    #2000;
    if (frame_at >= 0 && frame_at < FRAME_BYTES) begin
      tap_rx_ctl[0] = 1'b1;
      tap_rxd[3:0]  = frame[frame_at][3:0];
    end else begin
      tap_rx_ctl[0] = 1'b0;
      tap_rxd[3:0]  = 4'h0;
    end
  end

  always @(posedge tap_rxc[0]) begin
    #2000;
    if (frame_at >= 0 && frame_at < FRAME_BYTES) begin
      tap_rxd[3:0] = frame[frame_at][7:4];
      frame_at     = frame_at + 1;
    end
  end

  // watched outputs; the tristate pins and their enables may float only
  // where the enable is known low
  wire [CHECKED-1:0] watched = {
    dut.qspi_io_oe, qspi_io, dut.mdio_oe, mdio, tool_txc, tool_tx_ctl,
    led, irq_n, phy_rst_n, mdc
  };

  function [8*16-1:0] name;
    input integer index;
    begin
      case (index)
        0:       name = "mdc";
        1, 2:    name = "phy_rst_n";
        3:       name = "irq_n";
        4, 5, 6, 7: name = "led";
        8, 9:    name = "tool_tx_ctl";
        10, 11:  name = "tool_txc";
        12:      name = "mdio";
        13:      name = "mdio_oe";
        default: name = index < 18 ? "qspi_io" : "qspi_io_oe";
      endcase
    end
  endfunction

  function integer bit_of;
    input integer index;
    begin
      case (index)
        1, 2:         bit_of = index - 1;
        4, 5, 6, 7:   bit_of = index - 4;
        8, 9:         bit_of = index - 8;
        10, 11:       bit_of = index - 10;
        14, 15, 16, 17: bit_of = index - 14;
        18, 19, 20, 21: bit_of = index - 18;
        default:      bit_of = -1;
      endcase
    end
  endfunction

  function automatic string label(input integer index);
    if (bit_of(index) < 0) return $sformatf("%0s", name(index));
    return $sformatf("%0s[%0d]", name(index), bit_of(index));
  endfunction

  // a pin may be z only while it is released
  function floating_allowed;
    input integer index;
    begin
      floating_allowed = index == 12 || (index >= 14 && index < 18);
    end
  endfunction

  real release_time = 1000000.0;
  real check_from;
  real run_until;
  real known_since [0:CHECKED-1];
  integer failures = 0;
  integer index;

  // the lane's probe must carry a known signature
  integer probes = 0;
  integer unknown_probes = 0;

  always @(posedge dut.clk_core) begin
    if (frame_time >= 0.0 && $realtime > check_from) begin
      if (dut.\taps[0].lane .probe_valid === 1'bx) begin
        unknown_probes = unknown_probes + 1;
      end else if (dut.\taps[0].lane .probe_valid) begin
        probes = probes + 1;
        if (^dut.\taps[0].lane .probe === 1'bx) begin
          unknown_probes = unknown_probes + 1;
          $display("ERROR %.3f us: lane 0 probe %h after its first frame", $realtime / 1.0e6,
                   dut.\taps[0].lane .probe);
        end else begin
          $display("lane 0 probe %h at %.3f us", dut.\taps[0].lane .probe, $realtime / 1.0e6);
        end
      end
    end
  end

  initial begin
    check_from = 3000000.0;
    run_until  = 40000000.0;
    if ($value$plusargs("check_from_ps=%f", check_from)) ;
    if ($value$plusargs("run_ps=%f", run_until)) ;
    for (index = 0; index < CHECKED; index = index + 1) known_since[index] = -1.0;

    // asserted after time zero, so that every asynchronous reset sees an edge
    #1000 rst_board_n = 1'b0;
    #(release_time - 1000) rst_board_n = 1'b1;
  end

  // first time each output is known and stays known
  always @(watched) begin
    for (index = 0; index < CHECKED; index = index + 1) begin
      if (watched[index] === 1'bx || (watched[index] === 1'bz && !floating_allowed(index)))
        known_since[index] = -1.0;
      else if (known_since[index] < 0.0)
        known_since[index] = $realtime;
    end
  end

  // any unknown after check_from fails
  initial begin
    #(check_from);
    forever begin
      for (index = 0; index < CHECKED; index = index + 1) begin
        if (known_since[index] < 0.0) begin
          failures = failures + 1;
          if (failures <= 20)
            $display("ERROR %.3f us: %0s is %b after the check start", $realtime / 1.0e6,
                     label(index), watched[index]);
        end
      end
      #(8000);
    end
  end

  initial begin
    #(run_until);
    for (index = 0; index < CHECKED; index = index + 1) begin
      if (known_since[index] < 0.0)
        $display("%-14s unknown at the end", label(index));
      else
        $display("%-14s known from %.3f us", label(index), known_since[index] / 1.0e6);
    end
    $display("board reset released at %.3f us, checked from %.3f to %.3f us",
             release_time / 1.0e6, check_from / 1.0e6, run_until / 1.0e6);
    if (frame_time >= 0.0 && probes == 0) begin
      failures = failures + 1;
      $display("ERROR lane 0 sent no probe for the frame at %.3f us", frame_time);
    end
    failures = failures + unknown_probes;
    if (failures == 0) $display("fourstate: passed");
    else $display("fourstate: FAILED with %0d unknown samples", failures);
    $finish;
  end

endmodule
