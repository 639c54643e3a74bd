`timescale 1ps / 1ps

module tb_fourstate;

  localparam CHECKED = 22;

  reg         clk_ref     = 1'b0;
  reg         rst_board_n = 1'bx;
  reg  [7:0]  tap_rxc     = 8'h00;
  wire [7:0]  tap_rx_ctl  = 8'h00;
  wire [31:0] tap_rxd     = 32'h0;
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
    if (failures == 0) $display("fourstate: passed");
    else $display("fourstate: FAILED with %0d unknown samples", failures);
    $finish;
  end

endmodule
