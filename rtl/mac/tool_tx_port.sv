module tool_tx_port
  import dedup_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_core,
  input  logic       clk_tx,
  input  logic       rst_tx,
  input  logic       tx_hold,

  input  logic       word_valid,
  input  fifo_word_t word,
  output logic       word_ready,
  output logic       frame_sent,
  output logic       frame_cut,
  output logic       frame_abort,
  output logic       link_up,

  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd,
  input  logic       rxc,
  input  logic       rx_ctl,
  /* verilator lint_off UNUSEDSIGNAL */
  // rxd[3] carries duplex in the in-band status, which the monitor ignores
  input  logic [3:0] rxd
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE      = 8'hD5;
  localparam int         IFG_BYTES     = 12;

  // fifo reset, both sides together
  // rst_tx comes only with rst_core, which resets the pointers, so rst_tx resets the mac alone
  logic core_fifo_reset;
  logic tx_fifo_reset;

  crossing_reset fifo_reset (
    .clk_main      (clk_core),
    .request       (rst_core | tx_hold),
    .main_reset    (core_fifo_reset),
    .clk_other     (clk_tx),
    .other_reset   (tx_fifo_reset)
  );

  // crossing fifo
  logic                 core_full;
  logic                 fetch;
  logic                 tx_empty;
  logic [WORD_BITS-1:0] tx_data;

  crossing_fifo #(
    .WIDTH     (WORD_BITS),
    .ADDR_BITS (9)
  ) fifo (
    .wr_clk   (clk_core),
    .wr_reset (core_fifo_reset),
    .wr_en    (word_valid && word_ready),
    .wr_data  (word),
    .wr_full  (core_full),
    .rd_clk   (clk_tx),
    .rd_reset (tx_fifo_reset),
    .rd_en    (fetch),
    .rd_empty (tx_empty),
    .rd_data  (tx_data)
  );

  // the reset inputs gate word_ready at once, because the fifo's reset follows a cycle later
  assign word_ready = !core_full && !core_fifo_reset && !rst_core && !tx_hold;

  // next word, fetched ahead of the byte that needs it
  logic       fetch_pending;
  logic       head_valid;
  fifo_word_t head;
  logic       take;

  assign fetch = !head_valid && !fetch_pending && !tx_empty && !tx_fifo_reset;

  always_ff @(posedge clk_tx) begin
    if (tx_fifo_reset) begin
      fetch_pending <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      fetch_pending <= fetch;
      if (fetch_pending) begin
        head_valid <= 1'b1;
        head       <= fifo_word_t'(tx_data);
      end else if (take) begin
        head_valid <= 1'b0;
      end
    end
  end

  // transmit mac
  typedef enum logic [2:0] {
    TX_IDLE,
    TX_PREAMBLE,
    TX_DATA,
    TX_ABORT,
    TX_GAP
  } tx_state_t;

  tx_state_t   state;
  logic [3:0]  count;
  logic [31:0] shift;
  logic [1:0]  byte_index;
  logic [1:0]  last_index;
  logic        last_word;
  logic        tx_en;
  logic        tx_er;
  logic [7:0]  tx_byte;
  logic        next_ok;
  logic        starting;
  logic        on_wire;

  assign next_ok = head_valid && (head.kind == WT_MID || is_end(head.kind));

  always_comb begin
    take = 1'b0;
    case (state)
      TX_IDLE:     take = head_valid && head.kind != WT_START;
      TX_PREAMBLE: take = count == 4'd7 && !tx_fifo_reset;
      TX_DATA:     take = byte_index == last_index && !last_word && next_ok && !tx_fifo_reset;
      default:     take = 1'b0;
    endcase
  end

  assign starting = head_valid && head.kind == WT_START && !tx_fifo_reset;
  assign on_wire  = tx_en && (state == TX_PREAMBLE || state == TX_DATA || state == TX_ABORT);

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      state <= TX_GAP;
      count <= '0;
      tx_en <= on_wire;
      tx_er <= on_wire;
    end else begin
      tx_er <= 1'b0;

      case (state)
        TX_IDLE: begin
          tx_en <= 1'b0;
          count <= '0;
          if (starting) state <= TX_PREAMBLE;
        end

        TX_PREAMBLE: begin
          if (tx_fifo_reset) begin
            state <= TX_GAP;
            count <= '0;
            tx_er <= on_wire;
          end else begin
            tx_en   <= 1'b1;
            tx_byte <= count == 4'd7 ? SFD_BYTE : PREAMBLE_BYTE;
            count   <= count + 4'd1;
            if (count == 4'd7) begin
              state      <= TX_DATA;
              shift      <= head.data;
              byte_index <= '0;
              last_index <= 2'd3;
              last_word  <= 1'b0;
            end
          end
        end

        TX_DATA: begin
          if (tx_fifo_reset) begin
            state <= TX_GAP;
            count <= '0;
            tx_er <= 1'b1;
          end else begin
            tx_byte    <= shift[7:0];
            shift      <= shift >> 8;
            byte_index <= byte_index + 2'd1;
            if (byte_index == last_index) begin
              byte_index <= '0;
              if (last_word) begin
                state <= TX_GAP;
                count <= '0;
              end else if (next_ok) begin
                shift      <= head.data;
                last_word  <= is_end(head.kind);
                last_index <= is_end(head.kind) ? head.kind[1:0] : 2'd3;
              end else begin
                // empty fifo, an error word or a stray start
                state <= TX_ABORT;
              end
            end
          end
        end

        TX_ABORT: begin
          tx_en <= 1'b1;
          tx_er <= 1'b1;
          state <= TX_GAP;
          count <= '0;
        end

        default: begin
          tx_en <= 1'b0;
          count <= count + 4'd1;
          if (count == 4'(IFG_BYTES - 1)) begin
            state <= starting ? TX_PREAMBLE : TX_IDLE;
            count <= '0;
          end
        end
      endcase
    end
  end

  // frames leaving the mac, one toggle flip each
  // frame ends are at least 25 clk_tx cycles apart, so the core sees every flip
  logic sent_toggle;
  logic ended_toggle;
  logic abort_toggle;

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      sent_toggle  <= 1'b0;
      ended_toggle <= 1'b0;
      abort_toggle <= 1'b0;
    end else if (state == TX_ABORT) begin
      ended_toggle <= !ended_toggle;
      abort_toggle <= !abort_toggle;
    end else if (state == TX_DATA && !tx_fifo_reset && byte_index == last_index && last_word) begin
      sent_toggle  <= !sent_toggle;
      ended_toggle <= !ended_toggle;
    end
  end

  // frame accounting in the core
  // a transmit reset loses every frame whose start was written and that has not
  // ended. They are counted once the transmit side has shown its reset for four
  // cycles, when its last flip has surely arrived, or else in the first cycle
  // after the fifo reset.
  logic [3:0] tx_flags;
  logic [2:0] reset_history;
  logic       sent_seen;
  logic       ended_seen;
  logic       abort_seen;
  logic       fifo_reset_last;
  logic       restart;
  logic       tally_armed;
  logic [8:0] outstanding;
  logic [8:0] remaining;
  logic [8:0] cut_pending;
  logic       start_written;
  logic       quiet;
  logic       tally;

  cdc_synchronizer #(.WIDTH(4)) frame_sync (
    .clk   (clk_core),
    .reset (1'b0),
    .in    ({abort_toggle, tx_fifo_reset, sent_toggle, ended_toggle}),
    .out   (tx_flags)
  );

  // a core reset clears the counters, so frames lost to it are not counted,
  // and the transmit side's own reset may flip the toggles meanwhile
  assign quiet         = rst_core || restart;
  assign start_written = word_valid && word_ready && word.kind == WT_START;
  assign remaining     = outstanding - 9'(tx_flags[0] != ended_seen && outstanding != 0);
  assign tally         = core_fifo_reset ? tally_armed && tx_flags[2] && reset_history == 3'b111
                                         : fifo_reset_last;

  always_ff @(posedge clk_core) begin
    sent_seen       <= tx_flags[1];
    ended_seen      <= tx_flags[0];
    abort_seen      <= tx_flags[3];
    reset_history   <= {reset_history[1:0], tx_flags[2]};
    fifo_reset_last <= core_fifo_reset;
    restart         <= rst_core || (restart && core_fifo_reset);

    // armed once the transmit side is seen out of reset, so the tail of an
    // earlier reset never counts early
    tally_armed <= core_fifo_reset && (tally_armed || !tx_flags[2]);

    if (quiet) begin
      outstanding <= '0;
      cut_pending <= '0;
      frame_sent  <= 1'b0;
      frame_cut   <= 1'b0;
      frame_abort <= 1'b0;
    end else begin
      frame_sent  <= tx_flags[1] != sent_seen;
      frame_cut   <= cut_pending != 0;
      frame_abort <= tx_flags[3] != abort_seen;
      if (tally) begin
        outstanding <= 9'(start_written);
        cut_pending <= cut_pending + remaining - 9'(cut_pending != 0);
      end else begin
        outstanding <= remaining + 9'(start_written);
        cut_pending <= cut_pending - 9'(cut_pending != 0);
      end
    end
  end

  // rgmii transmit, clock and data leave edge aligned
  logic [5:0] rise;
  logic [5:0] fall;
  logic [5:0] pins;

  assign rise = {1'b1, tx_en, tx_byte[3:0]};
  assign fall = {1'b0, tx_en ^ tx_er, tx_byte[7:4]};

  for (genvar i = 0; i < 6; i++) begin : output_ddr
    ODDRX1F ddr (
      .SCLK (clk_tx),
      .RST  (1'b0),
      .D0   (rise[i]),
      .D1   (fall[i]),
      .Q    (pins[i])
    );
  end

  assign txc    = pins[5];
  assign tx_ctl = pins[4];
  assign txd    = pins[3:0];

  // link monitor on the receive pins, sampled as data
  logic [4:0] rx_sampled;
  logic       rxc_last;
  logic [4:0] window_cycle;
  logic       toggled;
  logic [4:0] status_good;
  logic [4:0] status_bad;
  logic [4:0] good_windows;
  logic       bad_window_seen;
  logic       sample_toggle;
  logic       sample_good;
  logic       sample_bad;
  logic       window_toggled;
  logic [4:0] window_good;
  logic [4:0] window_bad;

  cdc_synchronizer #(.WIDTH(5)) rx_sync (
    .clk   (clk_core),
    .reset (rst_core),
    .in    ({rxc, rx_ctl, rxd[2:0]}),
    .out   (rx_sampled)
  );

  // in-band status while rx_ctl is low: rxd[0] link, rxd[2:1] speed, 2'b10 is 1000 Mb/s
  assign sample_toggle  = rx_sampled[4] != rxc_last;
  assign sample_good    = !rx_sampled[3] && rx_sampled[2:0] == 3'b101;
  assign sample_bad     = !rx_sampled[3] && rx_sampled[2:0] != 3'b101;
  assign window_toggled = toggled || sample_toggle;
  assign window_good    = status_good + 5'(sample_good);
  assign window_bad     = status_bad + 5'(sample_bad);

  // a window with no idle samples (a long frame) neither passes nor fails
  always_ff @(posedge clk_core) begin
    rxc_last <= rx_sampled[4];
    if (rst_core) begin
      window_cycle    <= '0;
      toggled         <= 1'b0;
      status_good     <= '0;
      status_bad      <= '0;
      good_windows    <= '0;
      bad_window_seen <= 1'b0;
      link_up         <= 1'b0;
    end else if (window_cycle == 5'd23) begin
      window_cycle <= '0;
      toggled      <= 1'b0;
      status_good  <= '0;
      status_bad   <= '0;
      if (!window_toggled || window_bad > window_good) begin
        good_windows    <= '0;
        bad_window_seen <= 1'b1;
        if (bad_window_seen) link_up <= 1'b0;
      end else if (window_good > window_bad) begin
        bad_window_seen <= 1'b0;
        if (good_windows != 5'd16) good_windows <= good_windows + 5'd1;
        if (good_windows == 5'd15) link_up <= 1'b1;
      end
    end else begin
      window_cycle <= window_cycle + 5'd1;
      toggled      <= window_toggled;
      status_good  <= window_good;
      status_bad   <= window_bad;
    end
  end

endmodule
