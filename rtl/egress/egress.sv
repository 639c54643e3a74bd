module egress
  import dedup_pkg::*;
#(
  parameter int LAST_BITS = 9
) (
  input  logic                                   clk,
  input  logic                                   rst,

  input  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]     req,
  input  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]     req_wait,
  input  logic [NUM_TAPS-1:0][LAST_BITS-1:0]     req_last,
  output logic [NUM_TAPS-1:0][NUM_PORTS-1:0]     grant,
  output logic [NUM_TAPS-1:0][NUM_PORTS-1:0]     accept,
  input  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]     burst_valid,
  input  fifo_word_t [NUM_TAPS-1:0][NUM_PORTS-1:0] burst_word,

  input  logic [NUM_PORTS-1:0]                   link_up,
  input  logic [NUM_PORTS-1:0]                   tx_hold,
  output logic [NUM_PORTS-1:0]                   tx_valid,
  output fifo_word_t [NUM_PORTS-1:0]             tx_word,
  input  logic [NUM_PORTS-1:0]                   tx_ready,
  input  logic [NUM_PORTS-1:0]                   tx_sent,
  input  logic [NUM_PORTS-1:0]                   tx_cut,
  input  logic [NUM_PORTS-1:0]                   tx_abort,
  input  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]     lane_offered,
  input  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]     lane_reset_drop,

  output logic [NUM_PORTS-1:0][PORT_EVENTS-1:0]  events
);

  localparam int QUEUE_BITS = 12;
  localparam int OUT_DEPTH  = 4;

  function automatic logic ends_frame(word_type_t kind);
    return is_end(kind) || kind == WT_ERR;
  endfunction

  // lane buses, registered on arrival because the lanes sit at the die's sides
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]       req_in;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]       wait_in;
  logic [NUM_TAPS-1:0][LAST_BITS-1:0]       last_in;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]       burst_valid_in;
  fifo_word_t [NUM_TAPS-1:0][NUM_PORTS-1:0] burst_word_in;

  always_ff @(posedge clk) begin
    last_in       <= req_last;
    burst_word_in <= burst_word;

    if (rst) begin
      req_in         <= '0;
      wait_in        <= '0;
      burst_valid_in <= '0;
    end else begin
      req_in         <= req;
      wait_in        <= req_wait;
      burst_valid_in <= burst_valid;
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : ports

    // round-robin arbiter
    // a lane granted in any of the last three cycles is skipped, because its
    // registered request has not yet shown the lane's answer to the grant
    logic [NUM_TAPS-1:0]  waiting;
    logic [NUM_TAPS-1:0]  shown;
    logic [NUM_TAPS-1:0]  recent_first;
    logic [NUM_TAPS-1:0]  recent_second;
    logic [NUM_TAPS-1:0]  recent_any;
    logic [NUM_TAPS-1:0]  priority_mask;
    logic [2*NUM_TAPS-1:0] candidates;
    logic [2*NUM_TAPS-1:0] difference;
    logic [2*NUM_TAPS-1:0] lowest;
    logic [2*NUM_TAPS-1:0] through;
    logic [NUM_TAPS-1:0]  chosen_mask;
    logic [NUM_TAPS-1:0]  next_priority;
    logic                 upper_only;
    logic [NUM_TAPS-1:0]  fits;
    logic [2*NUM_TAPS-1:0] scan_open;
    logic [2*NUM_TAPS-1:0] scan_fit;
    logic [2*NUM_TAPS:0]  scan;
    logic [2*NUM_TAPS-1:0] show_open;
    logic [2*NUM_TAPS-1:0] show_set;
    logic [2*NUM_TAPS:0]  show_scan;
    logic                 chosen_fits;
    logic                 chosen_shown;
    logic [LAST_BITS-1:0] chosen_last;
    logic                 decide;
    logic                 refuse_down;
    logic                 refuse_full;
    logic                 reserve;
    logic                 reserving;
    logic                 busy;
    logic [NUM_TAPS-1:0]  owner;
    logic [QUEUE_BITS:0]  free_words;
    logic [LAST_BITS-1:0] reserved_last;
    logic [NUM_TAPS-1:0]  grant_lane;
    logic [NUM_TAPS-1:0]  accept_lane;

    for (genvar lane = 0; lane < NUM_TAPS; lane++) begin : lanes
      assign waiting[lane]      = wait_in[lane][port] && !recent_any[lane];
      assign shown[lane]        = req_in[lane][port];
      assign fits[lane]         = (QUEUE_BITS+1)'(last_in[lane]) < free_words;
      assign grant[lane][port]  = grant_lane[lane];
      assign accept[lane][port] = accept_lane[lane];
    end

    // Lowest waiting lane at or above the pointer, else the lowest at all.
    // The lowest set bit of both copies is isolated with one borrow chain,
    // which keeps the choice to a carry chain and two LUT levels.
    // A lane waits while its reader for this port is in REQUEST, even in the
    // other reader's turn. The port holds on the chosen lane until its request
    // bit shows, so the pointer never passes a waiting lane.
    assign candidates  = {waiting, waiting & priority_mask};
    assign difference  = candidates - 1'b1;
    assign lowest      = candidates & ~difference;
    assign chosen_mask = lowest[NUM_TAPS-1:0] | lowest[2*NUM_TAPS-1:NUM_TAPS];

    // The pointer moves past the chosen lane. through marks the bits at and
    // below the lowest candidate, so it needs no second borrow chain.
    assign through       = candidates ^ difference;
    assign upper_only    = (waiting & priority_mask) == 0;
    assign next_priority = upper_only ? ~through[2*NUM_TAPS-1:NUM_TAPS] : ~through[NUM_TAPS-1:0];

    // Whether the chosen lane fits comes out of its own carry chain, run over
    // the candidates from the top down. A free bit propagates and a candidate
    // generates its fit or kills, so the carry out is the fit of the lowest.
    for (genvar index = 0; index < 2*NUM_TAPS; index++) begin : scan_bits
      localparam int SOURCE = 2*NUM_TAPS - 1 - index;
      assign scan_open[index] = !candidates[SOURCE] || fits[SOURCE % NUM_TAPS];
      assign scan_fit[index]  = candidates[SOURCE] && fits[SOURCE % NUM_TAPS];
    end

    assign scan        = {1'b0, scan_open} + {1'b0, scan_fit};
    assign chosen_fits = scan[2*NUM_TAPS];

    // whether the chosen lane's request shows, from a chain of the same form
    for (genvar index = 0; index < 2*NUM_TAPS; index++) begin : shown_bits
      localparam int SOURCE = 2*NUM_TAPS - 1 - index;
      assign show_open[index] = !candidates[SOURCE] || shown[SOURCE % NUM_TAPS];
      assign show_set[index]  = candidates[SOURCE] && shown[SOURCE % NUM_TAPS];
    end

    assign show_scan    = {1'b0, show_open} + {1'b0, show_set};
    assign chosen_shown = show_scan[2*NUM_TAPS];

    always_comb begin
      chosen_last = '0;
      for (int lane = 0; lane < NUM_TAPS; lane++) begin
        if (chosen_mask[lane]) chosen_last = chosen_last | last_in[lane];
      end
    end

    // with no waiting lane both chains carry out zero
    assign decide      = chosen_shown && !busy;
    assign refuse_down = !link_up[port];
    assign refuse_full = !chosen_fits;
    assign reserve     = decide && !refuse_down && !refuse_full;

    // burst of the owning lane
    logic       select_valid;
    fifo_word_t select_word;
    logic       write_valid;
    fifo_word_t write_word;

    always_comb begin
      select_valid = 1'b0;
      select_word  = '0;
      for (int lane = 0; lane < NUM_TAPS; lane++) begin
        if (owner[lane]) begin
          select_valid = select_valid | burst_valid_in[lane][port];
          select_word  = select_word | burst_word_in[lane][port];
        end
      end
      select_valid = select_valid && busy;
    end

    always_ff @(posedge clk) begin
      grant_lane  <= busy ? '0 : chosen_mask & shown;
      accept_lane <= busy || refuse_down ? '0 : chosen_mask & shown & fits;
      write_word  <= select_word;

      // the owner only counts while busy, so it follows every choice
      if (!busy) owner <= chosen_mask;

      if (rst) begin
        recent_first  <= '0;
        recent_second <= '0;
        recent_any    <= '0;
        priority_mask <= '1;
        busy          <= 1'b0;
        owner         <= '0;
        write_valid   <= 1'b0;
        grant_lane    <= '0;
        accept_lane   <= '0;
      end else begin
        recent_first  <= busy ? '0 : chosen_mask & shown;
        recent_second <= recent_first;
        recent_any    <= (busy ? '0 : chosen_mask & shown) | recent_first | recent_second;
        write_valid   <= select_valid;

        if (decide) priority_mask <= next_priority;

        if (reserve) begin
          busy <= 1'b1;
        end else if (select_valid && ends_frame(select_word.kind)) begin
          busy <= 1'b0;
        end
      end
    end

    // queue, 4,096 words
    // A write never lands on an unread word, because every burst fills only
    // the words reserved for it. The read and write ports therefore never
    // collide, and synthesis is told so to drop its bypass after the RAM.
    (* no_rw_check *)
    logic [WORD_BITS-1:0]  queue [2**QUEUE_BITS];
    logic [QUEUE_BITS:0]   write_pointer;
    logic [QUEUE_BITS:0]   read_pointer;
    logic                  read_issue;
    logic                  in_flight;
    logic [WORD_BITS-1:0]  read_data;

    always_ff @(posedge clk) begin
      if (write_valid) queue[write_pointer[QUEUE_BITS-1:0]] <= write_word;
    end

    always_ff @(posedge clk) begin
      if (read_issue) read_data <= queue[read_pointer[QUEUE_BITS-1:0]];
    end

    // A reservation leaves free_words a cycle after its grant, which is safe
    // because the port then stays busy for at least two more cycles. The
    // chosen length is taken every cycle and reserving alone says whether it
    // counts, so the reserve decision drives one flop.
    // A frame needs last + 1 words, and ~last is -(last + 1), so the
    // reservation and the read come off in one add with read_issue as carry.
    logic [QUEUE_BITS:0] taken_words;

    assign taken_words = reserving ? ~(QUEUE_BITS+1)'(reserved_last) : '0;

    always_ff @(posedge clk) begin
      reserved_last <= chosen_last;

      if (rst) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        in_flight     <= 1'b0;
        reserving     <= 1'b0;
        free_words    <= (QUEUE_BITS+1)'(2**QUEUE_BITS);
      end else begin
        write_pointer <= write_pointer + (QUEUE_BITS+1)'(write_valid);
        read_pointer  <= read_pointer + (QUEUE_BITS+1)'(read_issue);
        in_flight     <= read_issue;
        reserving     <= reserve;
        free_words    <= free_words + taken_words + (QUEUE_BITS+1)'(read_issue);
      end
    end

    // output buffer into the transmit port, entry 0 drives tx_word
    fifo_word_t           out_word [OUT_DEPTH];
    logic [2:0]           out_count;
    logic [2:0]           kept;
    logic                 handover;
    logic                 drop;
    logic                 pop;
    logic                 in_frame;
    logic                 discard;

    assign read_issue    = write_pointer != read_pointer
                           && 32'(out_count) + 32'(in_flight) < OUT_DEPTH;
    assign tx_valid[port] = out_count != 0 && !discard && !tx_hold[port];
    assign tx_word[port]  = out_word[0];
    assign handover       = tx_valid[port] && tx_ready[port];
    assign drop           = discard && out_count != 0;
    assign pop            = handover || drop;
    assign kept           = out_count - 3'(pop);

    always_ff @(posedge clk) begin
      for (int i = 0; i < OUT_DEPTH; i++) begin
        if (pop && i < OUT_DEPTH - 1) out_word[i] <= out_word[i+1];
        if (in_flight && i == int'(kept)) out_word[i] <= fifo_word_t'(read_data);
      end

      if (rst) out_count <= '0;
      else     out_count <= kept + 3'(in_flight);
    end

    // a frame cut by a transmit reset loses its rest, and later frames wait
    always_ff @(posedge clk) begin
      if (rst) begin
        in_frame <= 1'b0;
        discard  <= 1'b0;
      end else begin
        if (handover && out_word[0].kind == WT_START) in_frame <= 1'b1;
        if (handover && ends_frame(out_word[0].kind)) in_frame <= 1'b0;
        if (drop && ends_frame(out_word[0].kind)) discard <= 1'b0;
        if (tx_hold[port] && in_frame) begin
          in_frame <= 1'b0;
          discard  <= 1'b1;
        end
      end
    end

    // lane totals, which eight lanes may raise in one cycle, leave one a cycle
    logic [3:0]  offered_sum;
    logic [3:0]  dropped_sum;
    logic [10:0] offered_backlog;
    logic [10:0] dropped_backlog;

    always_comb begin
      offered_sum = '0;
      dropped_sum = '0;
      for (int lane = 0; lane < NUM_TAPS; lane++) begin
        offered_sum = offered_sum + 4'(lane_offered[lane][port]);
        dropped_sum = dropped_sum + 4'(lane_reset_drop[lane][port]);
      end
    end

    // counter events, with sent and cut frames as the transmit port reports them
    always_ff @(posedge clk) begin
      if (rst) begin
        events[port]    <= '0;
        offered_backlog <= '0;
        dropped_backlog <= '0;
      end else begin
        events[port][CNT_TX_FRAMES]  <= tx_sent[port];
        events[port][CNT_QUEUE_FULL] <= decide && !refuse_down && refuse_full;
        events[port][CNT_PORT_DOWN]  <= decide && refuse_down;
        events[port][CNT_TX_CUT]     <= tx_cut[port];
        events[port][CNT_TX_ABORT]   <= tx_abort[port];
        events[port][CNT_OFFERED]    <= offered_backlog != 0;
        events[port][CNT_LANE_RESET] <= dropped_backlog != 0;
        offered_backlog <= offered_backlog + 11'(offered_sum) - 11'(offered_backlog != 0);
        dropped_backlog <= dropped_backlog + 11'(dropped_sum) - 11'(dropped_backlog != 0);
      end
    end

  end

endmodule
