module tap_rx_port
  import dedup_pkg::*;
(
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,

  input  logic       clk_core,
  input  logic       rst_core,
  input  logic       lane_hold,
  output logic       word_valid,
  output fifo_word_t word,
  output logic       clk_ok,
  output logic [1:0] unwritten_starts
);

  localparam logic [7:0]  PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0]  SFD_BYTE      = 8'hD5;
  localparam logic [31:0] CRC_RESIDUE   = 32'hDEBB_20E3;

  // ethernet crc-32, reflected, one byte
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

  function automatic fifo_word_t error_word(logic [2:0] cause);
    fifo_word_t result;
    result.kind = WT_ERR;
    result.data = {29'd0, cause};
    return result;
  endfunction

  function automatic fifo_word_t mark_word(logic held);
    fifo_word_t result;
    result.kind            = WT_MARK;
    result.data            = '0;
    result.data[MARK_HELD] = held;
    return result;
  endfunction

  function automatic logic ends_frame(word_type_t kind);
    return is_end(kind) || kind == WT_ERR;
  endfunction

  // input delay and ddr capture
  logic [4:0] pins;
  logic [4:0] delayed;
  logic [4:0] rise;
  logic [4:0] fall;

  assign pins = {rx_ctl, rxd};

  // nextpnr applies the mode's tap count only when DEL_VALUE is absent or a
  // string beginning with DELAY, and the cell library's default of 0 would
  // otherwise override the mode
  for (genvar i = 0; i < 5; i++) begin : capture
    DELAYG #(
      .DEL_MODE  ("SCLK_CENTERED"),
      .DEL_VALUE ("DELAY0")
    ) delay (
      .A (pins[i]),
      .Z (delayed[i])
    );

    IDDRX1F ddr (
      .D    (delayed[i]),
      .SCLK (rxc),
      .RST  (1'b0),
      .Q0   (rise[i]),
      .Q1   (fall[i])
    );
  end

  // fifo pointer reset, core reset only
  logic core_fifo_reset;
  logic rx_fifo_reset;

  crossing_reset fifo_reset (
    .clk_main      (clk_core),
    .request       (rst_core),
    .main_reset    (core_fifo_reset),
    .clk_other     (rxc),
    .other_reset   (rx_fifo_reset)
  );

  // mac and packer reset
  // assertion is synchronous as well, because an asynchronous one could land
  // on a write edge and leave the gray write pointer half updated
  logic hold_request;
  logic mac_reset;
  logic reset_last;

  always_ff @(posedge clk_core) hold_request <= rst_core | lane_hold | ~clk_ok;

  cdc_synchronizer hold_sync (
    .clk   (rxc),
    .reset (1'b0),
    .in    (hold_request),
    .out   (mac_reset)
  );

  always_ff @(posedge rxc) reset_last <= mac_reset;

  // rgmii byte
  // Two fabric registers before the mac let the placer set one beside the
  // pins and one beside the mac, so a mac placed far away has no decode
  // behind the long route. The second also holds the sfd and preamble
  // compares, which keeps the decode into the mac's synchronous resets short.
  logic [4:0] captured_rise;
  logic [4:0] captured_fall;
  logic [7:0] captured_byte;
  logic [7:0] rx_byte;
  logic       rx_dv;
  logic       rx_er;
  logic       rx_sfd;
  logic       rx_preamble;

  assign captured_byte = {captured_fall[3:0], captured_rise[3:0]};

  always_ff @(posedge rxc) begin
    captured_rise <= rise;
    captured_fall <= fall;
    rx_byte       <= captured_byte;
    rx_dv         <= captured_rise[4];
    rx_er         <= captured_rise[4] ^ captured_fall[4];
    rx_sfd        <= captured_rise[4] && captured_fall[4] && captured_byte == SFD_BYTE;
    rx_preamble   <= captured_rise[4] && captured_fall[4] && captured_byte == PREAMBLE_BYTE;
  end

  // RX_DV rises on their way to the fifo, one flag per stage
  logic start_captured;
  logic start_mac;
  logic start_put;

  always_ff @(posedge rxc) begin
    start_captured <= rise[4] && !captured_rise[4];
    start_mac      <= start_captured;
    start_put      <= start_mac;
  end

  // receive mac and packer
  typedef enum logic [2:0] {
    RX_WAIT_IDLE,
    RX_IDLE,
    RX_PREAMBLE,
    RX_DATA,
    RX_DISCARD
  } rx_state_t;

  rx_state_t   state;
  logic        dv_before;
  logic        error_owed;
  logic [31:0] crc;
  logic [23:0] partial;
  logic [1:0]  fill;
  logic [31:0] held;
  logic        held_valid;
  logic        started;
  logic        rx_error;
  logic        crc_match;
  logic        fcs_check;
  logic        put;
  fifo_word_t  put_word;
  fifo_word_t  mac_word;

  // The residue compare is registered every cycle and applied as the closing
  // word leaves the put register, so an FCS error replaces the end word there.
  always_ff @(posedge rxc) crc_match <= crc == CRC_RESIDUE;

  assign mac_word = fcs_check && !crc_match ? error_word(ERR_FCS) : put_word;

  // Every burst of two bytes or more starts with a mark word, and every burst
  // while the mac is held, so the lane can count a frame that leaves no other
  // word. A hold in mid-frame ends the frame with ERR_CUT on its first edge.
  always_ff @(posedge rxc) begin
    put       <= 1'b0;
    fcs_check <= 1'b0;
    dv_before <= rx_dv;

    if (mac_reset) begin
      state      <= RX_WAIT_IDLE;
      held_valid <= 1'b0;
      error_owed <= 1'b0;
      if (state == RX_PREAMBLE || state == RX_DATA || error_owed) begin
        put      <= 1'b1;
        put_word <= error_word(ERR_CUT);
      end else if (rx_dv && !dv_before && !rx_fifo_reset) begin
        put      <= 1'b1;
        put_word <= mark_word(1'b1);
      end
    end else begin
      case (state)
        // A frame that starts on the release edge or the edge after it is
        // still a held one. The second edge makes up for the second byte
        // register, so a frame that starts on the pins before clk_ok rises
        // stays held.
        RX_WAIT_IDLE: begin
          if (!rx_dv) begin
            if (!reset_last) state <= RX_IDLE;
          end else if (!dv_before && !rx_fifo_reset) begin
            put      <= 1'b1;
            put_word <= mark_word(1'b1);
          end
        end

        RX_IDLE, RX_PREAMBLE: begin
          if (state == RX_IDLE && rx_dv) begin
            put      <= 1'b1;
            put_word <= mark_word(1'b0);
          end

          if (rx_sfd) begin
            state      <= RX_DATA;
            crc        <= '1;
            partial    <= '0;
            fill       <= '0;
            held_valid <= 1'b0;
            started    <= 1'b0;
            rx_error   <= 1'b0;
          end else if (rx_preamble) begin
            state <= RX_PREAMBLE;
          end else if (rx_dv && state == RX_IDLE) begin
            // the mark takes this cycle's write, so the error word follows
            state      <= RX_DISCARD;
            error_owed <= 1'b1;
          end else if (rx_dv) begin
            state    <= RX_DISCARD;
            put      <= 1'b1;
            put_word <= error_word(ERR_RX);
          end else if (state == RX_PREAMBLE) begin
            state    <= RX_IDLE;
            put      <= 1'b1;
            put_word <= error_word(ERR_RX);
          end

          // A burst of one byte writes its error word in place of the mark,
          // so bursts one idle byte apart write no faster than the lane reads.
          // captured_rise[4] is the next byte's RX_DV.
          if (state == RX_IDLE && rx_dv && !captured_rise[4]) begin
            state      <= RX_IDLE;
            error_owed <= 1'b0;
            put_word   <= error_word(rx_sfd ? ERR_SHORT : ERR_RX);
          end
        end

        RX_DATA: begin
          if (rx_dv) begin
            crc <= crc32_byte(crc, rx_byte);
            if (rx_er) rx_error <= 1'b1;

            // the held word is written once a byte proves it is not the last
            if (held_valid) begin
              put           <= 1'b1;
              put_word.kind <= started ? WT_MID : WT_START;
              put_word.data <= held;
              started       <= 1'b1;
              held_valid    <= 1'b0;
            end

            if (fill == 2'd3) begin
              held       <= {rx_byte, partial};
              held_valid <= 1'b1;
              partial    <= '0;
            end else begin
              partial[8*fill +: 8] <= rx_byte;
            end
            fill <= fill + 2'd1;
          end else begin
            state <= RX_IDLE;
            put   <= 1'b1;
            if (rx_error) begin
              put_word <= error_word(ERR_RX);
            end else if (!started) begin
              put_word <= error_word(ERR_SHORT);
            end else begin
              fcs_check <= 1'b1;
              if (fill == 2'd0) begin
                put_word.kind <= WT_END4;
                put_word.data <= held;
              end else begin
                put_word.kind <= word_type_t'({1'b1, fill - 2'd1});
                put_word.data <= {8'd0, partial};
              end
            end
          end
        end

        default: begin
          if (!rx_dv) state <= RX_IDLE;
          if (error_owed) begin
            put        <= 1'b1;
            put_word   <= error_word(ERR_RX);
            error_owed <= 1'b0;
          end
        end
      endcase
    end
  end

  // fifo write and overflow
  // once a word is lost the rest of its frame is dropped and its error word
  // waits for room, and frames that start while it waits are dropped and
  // each adds an overflow word
  logic       rx_full;
  logic       fifo_write;
  fifo_word_t fifo_word;
  logic       dropping;
  logic       pending;
  logic [2:0] pending_cause;
  logic [7:0] pending_extra;

  always_comb begin
    fifo_write = 1'b0;
    fifo_word  = mac_word;
    if (put) begin
      fifo_write = !dropping && !pending && !rx_full;
    end else if (pending && !rx_full) begin
      fifo_write = 1'b1;
      fifo_word  = error_word(pending_cause);
    end
  end

  always_ff @(posedge rxc) begin
    if (mac_reset) begin
      dropping      <= 1'b0;
      pending       <= 1'b0;
      pending_extra <= '0;
    end else if (put) begin
      if (dropping || pending || rx_full) begin
        // the fcs choice swaps one closing word for another, so put_word decides
        if (!ends_frame(put_word.kind)) begin
          dropping <= 1'b1;
        end else begin
          dropping <= 1'b0;
          if (pending) begin
            if (pending_extra != '1) pending_extra <= pending_extra + 8'd1;
          end else begin
            pending       <= 1'b1;
            pending_cause <= (dropping || mac_word.kind != WT_ERR) ? ERR_OVERFLOW : mac_word.data[2:0];
          end
        end
      end
    end else if (pending && !rx_full) begin
      if (pending_extra != 0) begin
        pending_extra <= pending_extra - 8'd1;
        pending_cause <= ERR_OVERFLOW;
      end else begin
        pending <= 1'b0;
      end
    end
  end

  // a first word that the fifo refused waits as the error word in its place
  logic start_refused;

  always_ff @(posedge rxc) begin
    if (mac_reset) begin
      start_refused <= 1'b0;
    end else if (put && start_put && !fifo_write) begin
      start_refused <= 1'b1;
    end else if (!put && pending && !rx_full && pending_extra == 0 && !dropping) begin
      start_refused <= 1'b0;
    end
  end

  // Bursts started and not yet in the fifo, as a thermometer code, read by
  // the lane only when clk_ok falls. The rise in Q0 has no register of its
  // own, because the iddrx1f hides the sample that will load it, so this is
  // combinational. A stopped clock holds it still. With edges running, every
  // stage move changes one term, and no pair of stages that one burst holds
  // in turn appears in the second bit, so a read gives a count that held at
  // the sampling edge or a smaller one.
  logic       start_pins;
  logic [1:0] unwritten;

  assign start_pins   = rise[4] && !captured_rise[4];
  assign unwritten[0] = start_pins || start_captured || start_mac || start_put || start_refused;
  assign unwritten[1] = (start_put && (start_captured || start_pins)) || (start_mac && start_pins)
                     || (start_refused && (start_mac || start_captured || start_pins));

  cdc_synchronizer #(.WIDTH(2)) unwritten_sync (
    .clk   (clk_core),
    .reset (rst_core),
    .in    (unwritten),
    .out   (unwritten_starts)
  );

  // crossing fifo
  logic                 core_empty;
  logic [WORD_BITS-1:0] core_data;
  logic                 read_valid;

  // Sixteen words in distributed ram, not a block ram. The lane reads every
  // cycle, so the fifo only bridges the clocks, and rxc then clocks slices
  // and I/O cells alone, which the global clock router needs to fit eleven
  // clocks (flow/globals.py).
  crossing_fifo #(
    .WIDTH     (WORD_BITS),
    .ADDR_BITS (4)
  ) fifo (
    .wr_clk   (rxc),
    .wr_reset (rx_fifo_reset),
    .wr_en    (fifo_write),
    .wr_data  (fifo_word),
    .wr_full  (rx_full),
    .rd_clk   (clk_core),
    .rd_reset (core_fifo_reset),
    .rd_en    (1'b1),
    .rd_empty (core_empty),
    .rd_data  (core_data)
  );

  // The word comes straight from the fifo's read register. Words are
  // passed on while clk_ok is low as well: the lane skips the stale tail that
  // a returning clock writes, and needs every mark and error word.
  always_ff @(posedge clk_core) begin
    read_valid <= !core_empty && !core_fifo_reset;
  end

  assign word_valid = read_valid;
  assign word       = fifo_word_t'(core_data);

  // clock-rate monitor, a toggle every 4 rxc cycles counted over 24 core cycles
  logic [2:0] rate_count;
  logic       toggle_core;
  logic       toggle_last;
  logic [4:0] window_cycle;
  logic [4:0] flips;
  logic [4:0] window_flips;

  always_ff @(posedge rxc) begin
    if (rx_fifo_reset) rate_count <= '0;
    else               rate_count <= rate_count + 3'd1;
  end

  cdc_synchronizer toggle_sync (
    .clk   (clk_core),
    .reset (rst_core),
    .in    (rate_count[2]),
    .out   (toggle_core)
  );

  assign window_flips = flips + 5'(toggle_core != toggle_last);

  always_ff @(posedge clk_core) begin
    toggle_last <= toggle_core;
    if (rst_core) begin
      window_cycle <= '0;
      flips        <= '0;
      clk_ok       <= 1'b0;
    end else if (window_cycle == 5'd23) begin
      window_cycle <= '0;
      flips        <= '0;
      clk_ok       <= window_flips >= 5'd6 && window_flips <= 5'd10;
    end else begin
      window_cycle <= window_cycle + 5'd1;
      flips        <= window_flips;
    end
  end

endmodule
