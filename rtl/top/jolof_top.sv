module jolof_top
  import dedup_pkg::*;
(
  input  logic            clk_ref,
  input  logic            rst_board_n,

  input  logic [7:0]      tap_rxc,
  input  logic [7:0]      tap_rx_ctl,
  input  logic [7:0][3:0] tap_rxd,

  output logic [1:0]      tool_txc,
  output logic [1:0]      tool_tx_ctl,
  output logic [1:0][3:0] tool_txd,
  input  logic [1:0]      tool_rxc,
  input  logic [1:0]      tool_rx_ctl,
  input  logic [1:0][3:0] tool_rxd,

  input  logic            qspi_sck,
  input  logic            qspi_cs_n,
  inout  wire  [3:0]      qspi_io,
  output logic            irq_n,

  output logic            mdc,
  inout  wire             mdio,
  output logic [1:0]      phy_rst_n,
  output logic [3:0]      led
);

  // clocks and resets
  logic clk_core;
  logic clk_tx;
  logic pll_lock;
  logic rst_board;
  logic rst_core;
  logic rst_tx;
  logic core_reset_req;

  clock_reset clocks (
    .clk_ref        (clk_ref),
    .rst_board_n    (rst_board_n),
    .core_reset_req (core_reset_req),
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .pll_lock       (pll_lock),
    .rst_board      (rst_board),
    .rst_core       (rst_core),
    .rst_tx         (rst_tx)
  );

  // configuration
  logic [NUM_TAPS-1:0]                   lane_enable;
  logic [NUM_TAPS-1:0]                   lane_reset;
  logic [NUM_TAPS-1:0][MASK_BITS-1:0]    lane_mask;
  blank_t [NUM_TAPS-1:0][NUM_BLANKS-1:0] lane_blank;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]    lane_egress;
  logic [LEN_BITS-1:0]                   max_frame;
  logic [15:0]                           window;
  logic                                  clear_req;
  logic [NUM_PORTS-1:0]                  tx_hold;

  // status and events
  logic [NUM_TAPS-1:0]                   tap_clk_ok;
  logic [NUM_TAPS-1:0]                   lane_in_reset;
  logic [NUM_PORTS-1:0]                  link_up;
  logic [NUM_PORTS-1:0]                  inband_link;
  logic [NUM_PORTS-1:0]                  polled_link;
  logic [NUM_PORTS-1:0][1:0]             link_source;
  logic                                  clear_busy;
  logic [15:0]                           now_us;
  logic [NUM_TAPS-1:0][LANE_EVENTS-1:0]  lane_events;
  logic [NUM_PORTS-1:0][PORT_EVENTS-1:0] port_events;
  logic [TABLE_EVENTS-1:0]               table_events;

  // lane to table
  logic [NUM_TAPS-1:0]                   probe_valid;
  probe_t [NUM_TAPS-1:0]                 probe;
  logic [NUM_TAPS-1:0]                   probe_credit;
  logic                                  result_valid;
  result_t                               result;

  // lane to egress
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]    egress_req;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]    egress_wait;
  logic [NUM_TAPS-1:0][8:0]              egress_last;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]    egress_grant;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]    egress_accept;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]    burst_valid;
  fifo_word_t [NUM_TAPS-1:0][NUM_PORTS-1:0] burst_word;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]    lane_offered;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]    lane_reset_drop;

  // egress to transmit
  logic [NUM_PORTS-1:0]                  tx_valid;
  fifo_word_t [NUM_PORTS-1:0]            tx_word;
  logic [NUM_PORTS-1:0]                  tx_ready;
  logic [NUM_PORTS-1:0]                  tx_sent;
  logic [NUM_PORTS-1:0]                  tx_cut;
  logic [NUM_PORTS-1:0]                  tx_abort;

  // taps
  for (genvar tap = 0; tap < NUM_TAPS; tap++) begin : taps
    logic       word_valid;
    fifo_word_t word;
    logic       lane_hold;
    logic [1:0] unwritten_starts;

    tap_rx_port rx (
      .rxc        (tap_rxc[tap]),
      .rx_ctl     (tap_rx_ctl[tap]),
      .rxd        (tap_rxd[tap]),
      .clk_core   (clk_core),
      .rst_core   (rst_core),
      .lane_hold  (lane_hold),
      .word_valid (word_valid),
      .word       (word),
      .clk_ok     (tap_clk_ok[tap]),
      .unwritten_starts (unwritten_starts)
    );

    tap_lane #(.LANE(tap)) lane (
      .clk          (clk_core),
      .rst          (rst_core),
      .enable       (lane_enable[tap]),
      .soft_reset   (lane_reset[tap]),
      .mask         (lane_mask[tap]),
      .blank        (lane_blank[tap]),
      .egress_map   (lane_egress[tap]),
      .max_frame    (max_frame),
      .in_reset     (lane_in_reset[tap]),
      .word_valid   (word_valid),
      .word         (word),
      .clk_ok       (tap_clk_ok[tap]),
      .unwritten_starts (unwritten_starts),
      .lane_hold    (lane_hold),
      .probe_valid  (probe_valid[tap]),
      .probe        (probe[tap]),
      .probe_credit  (probe_credit[tap]),
      .result_valid (result_valid),
      .result       (result),
      .req          (egress_req[tap]),
      .req_wait     (egress_wait[tap]),
      .req_last     (egress_last[tap]),
      .grant        (egress_grant[tap]),
      .accept       (egress_accept[tap]),
      .burst_valid  (burst_valid[tap]),
      .burst_word   (burst_word[tap]),
      .events       (lane_events[tap]),
      .port_offered    (lane_offered[tap]),
      .port_reset_drop (lane_reset_drop[tap])
    );
  end

  // duplicate table
  dedup_table table_unit (
    .clk          (clk_core),
    .rst          (rst_core),
    .probe_valid  (probe_valid),
    .probe        (probe),
    .probe_credit  (probe_credit),
    .result_valid (result_valid),
    .result       (result),
    .window       (window),
    .clear_req    (clear_req),
    .clear_busy   (clear_busy),
    .now_us       (now_us),
    .events       (table_events)
  );

  // tool queues
  egress egress_unit (
    .clk         (clk_core),
    .rst         (rst_core),
    .req         (egress_req),
    .req_wait    (egress_wait),
    .req_last    (egress_last),
    .grant       (egress_grant),
    .accept      (egress_accept),
    .burst_valid (burst_valid),
    .burst_word  (burst_word),
    .link_up     (link_up),
    .tx_hold     (tx_hold),
    .tx_valid    (tx_valid),
    .tx_word     (tx_word),
    .tx_ready    (tx_ready),
    .tx_sent     (tx_sent),
    .tx_cut      (tx_cut),
    .tx_abort    (tx_abort),
    .lane_offered    (lane_offered),
    .lane_reset_drop (lane_reset_drop),
    .events      (port_events)
  );

  // tool ports
  for (genvar port = 0; port < NUM_PORTS; port++) begin : tools
    // Each port takes rst_tx through a flop of its own with half the loads, which met
    // clk_tx where the shared reset had not. keep stops synthesis from merging the two
    // copies back into one.
    logic rst_port;

    (* keep *)
    always_ff @(posedge clk_tx or posedge rst_tx) begin
      if (rst_tx) rst_port <= 1'b1;
      else        rst_port <= 1'b0;
    end

    tool_tx_port tx (
      .clk_core   (clk_core),
      .rst_core   (rst_core),
      .clk_tx     (clk_tx),
      .rst_tx     (rst_port),
      .tx_hold    (tx_hold[port]),
      .word_valid (tx_valid[port]),
      .word       (tx_word[port]),
      .word_ready (tx_ready[port]),
      .frame_sent (tx_sent[port]),
      .frame_cut  (tx_cut[port]),
      .frame_abort (tx_abort[port]),
      .link_up    (inband_link[port]),
      .txc        (tool_txc[port]),
      .tx_ctl     (tool_tx_ctl[port]),
      .txd        (tool_txd[port]),
      .rxc        (tool_rxc[port]),
      .rx_ctl     (tool_rx_ctl[port]),
      .rxd        (tool_rxd[port])
    );

    // link source
    always_comb begin
      case (link_source[port])
        LINK_INBAND: link_up[port] = inband_link[port];
        LINK_FORCED: link_up[port] = 1'b1;
        default:     link_up[port] = polled_link[port];
      endcase
    end
  end

  // control
  logic [3:0] qspi_io_out;
  logic [3:0] qspi_io_oe;
  logic       mdio_out;
  logic       mdio_oe;
  logic [1:0] phy_reset;
  logic       irq;

  control control_unit (
    .clk            (clk_core),
    .rst            (rst_core),
    .rst_board      (rst_board),
    .qspi_sck       (qspi_sck),
    .qspi_cs_n      (qspi_cs_n),
    .qspi_io_in     (qspi_io),
    .qspi_io_out    (qspi_io_out),
    .qspi_io_oe     (qspi_io_oe),
    .mdc            (mdc),
    .mdio_in        (mdio),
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

  // bidirectional pins
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : qspi_pins
    assign qspi_io[bit_index] = qspi_io_oe[bit_index] ? qspi_io_out[bit_index] : 1'bz;
  end

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // board outputs
  assign irq_n     = ~irq;
  assign phy_rst_n = ~(phy_reset | {2{rst_board}});
  assign led       = {link_up[1], link_up[0], |tap_clk_ok, pll_lock};

endmodule
