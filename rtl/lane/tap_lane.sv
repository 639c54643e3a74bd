module tap_lane
  import dedup_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   enable,
  input  logic                   soft_reset,
  input  logic [MASK_BITS-1:0]   mask,
  input  blank_t [NUM_BLANKS-1:0] blank,
  input  logic [NUM_PORTS-1:0]   egress_map,
  input  logic [LEN_BITS-1:0]    max_frame,
  output logic                   in_reset,

  input  logic                   word_valid,
  input  fifo_word_t             word,
  input  logic                   clk_ok,
  input  logic [1:0]             unwritten_starts,
  output logic                   lane_hold,

  output logic                   probe_valid,
  output probe_t                 probe,
  input  logic                   probe_credit,
  input  logic                   result_valid,
  input  result_t                result,

  output logic [NUM_PORTS-1:0]   req,
  output logic [NUM_PORTS-1:0]   req_wait,
  output logic [8:0]             req_last,
  input  logic [NUM_PORTS-1:0]   grant,
  input  logic [NUM_PORTS-1:0]   accept,
  output logic [NUM_PORTS-1:0]   burst_valid,
  output fifo_word_t [NUM_PORTS-1:0] burst_word,

  output logic [LANE_EVENTS-1:0] events,
  output logic [NUM_PORTS-1:0]   port_offered,
  output logic [NUM_PORTS-1:0]   port_reset_drop
);

  localparam int BUFFER_LINES  = 1024;
  localparam int FRAME_ENTRIES = 128;
  localparam int PENDING_MAX   = 16;
  localparam int SHARE_CYCLES  = 8;
  localparam int DRAIN_CYCLES  = 4;

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    CLEAR,
    HOLD
  } control_t;

  control_t control;

  logic [LANE_EVENTS-1:0] event_pulse;

  // input register
  logic       in_valid;
  fifo_word_t in_word;
  logic       in_clk_ok;
  logic       clock_lost;
  logic [1:0] in_unwritten;
  logic [1:0] lost_starts;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid      <= 1'b0;
      in_clk_ok     <= 1'b0;
      clock_lost    <= 1'b0;
      in_unwritten  <= '0;
    end else begin
      in_valid      <= word_valid;
      in_clk_ok     <= clk_ok;
      clock_lost    <= in_clk_ok && !clk_ok;
      in_unwritten  <= unwritten_starts;
    end
    in_word <= word;
  end

  // clock_lost is the fall of in_clk_ok, taken one stage early so that its wide
  // fanout across the lane starts at a flop
  assign lost_starts = clock_lost ? 2'(in_unwritten[0]) + 2'(in_unwritten[1]) : 2'd0;

  // lane reset sequence
  logic hold_request;
  logic enter_clear;
  logic leave_clear;
  logic [NUM_PORTS-1:0] reader_busy_next;
  logic walk_done;
  logic unlisted_left;

  // A grant can follow a fallen request by two cycles, so the drain lasts
  // a few cycles even with no burst running.
  logic [2:0] drain_count;

  assign hold_request = soft_reset || !enable;
  assign leave_clear  = control == CLEAR && walk_done && !unlisted_left;

  // enter_clear is a flop set a cycle ahead from the readers' next state,
  // because it gates the intake and every frame count
  always_ff @(posedge clk) begin
    if (rst) enter_clear <= 1'b0;
    else     enter_clear <= control == DRAIN && !enter_clear && drain_count >= 3'(DRAIN_CYCLES - 2)
                            && reader_busy_next == '0;
  end

  control_t control_next;

  always_comb begin
    control_next = control;
    case (control)
      RUN:     if (hold_request) control_next = DRAIN;
      DRAIN:   if (enter_clear) control_next = CLEAR;
      CLEAR:   if (leave_clear) control_next = HOLD;
      default: if (!hold_request) control_next = RUN;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      control     <= HOLD;
      lane_hold   <= 1'b1;
      drain_count <= 3'd0;
    end else begin
      control     <= control_next;
      lane_hold   <= control_next != RUN;
      if (control != DRAIN) drain_count <= 3'd0;
      else if (drain_count != 3'(DRAIN_CYCLES - 1)) drain_count <= drain_count + 3'd1;
    end
  end

  assign in_reset = control != RUN;

  // Each frame list memory has one read port. The readers take turns on it in
  // their buffer slots, and the walker has it while the lane clears.
  logic [7:0]          list_write;
  logic [7:0]          list_result;
  logic [10:0]         next_line;
  logic [7:0]          reader_entry [NUM_PORTS];
  logic [10:0]         reader_line [NUM_PORTS];
  logic [7:0]          reader_distance [NUM_PORTS];
  logic [7:0]          walker;
  logic                slot;
  logic [6:0]          list_read;
  logic [1:0]          list_end;
  logic [8:0]          list_last;
  logic [1:0]          list_owed;

  // the last word index and the end word's kind are stored, so a reader
  // loads both straight from the list
  (* ram_style = "distributed" *)
  logic [1:0]          frame_end [FRAME_ENTRIES];
  (* ram_style = "distributed" *)
  logic [8:0]          frame_last [FRAME_ENTRIES];
  (* ram_style = "distributed" *)
  logic [1:0]          frame_owed [FRAME_ENTRIES];

  assign list_read  = control == CLEAR ? walker[6:0] : (slot ? reader_entry[1][6:0] : reader_entry[0][6:0]);
  assign list_end   = frame_end[list_read];
  assign list_last  = frame_last[list_read];
  assign list_owed  = frame_owed[list_read];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_distance
    assign reader_distance[p] = list_write - reader_entry[p];
  end

  // buffer admission
  logic [7:0]          live_entries;
  logic [10:0]         tail_line;
  logic                frame_open;
  logic                frame_stored;
  logic [10:0]         frame_line;
  logic [10:0]         frame_reach;
  logic [10:0]         reach_line;
  logic [10:0]         used_lines;
  logic                open_stored;
  logic [10:0]         free_lines;
  logic                entries_free;
  logic                room;

  function automatic logic [7:0] line_count(logic [LEN_BITS-1:0] byte_count);
    return 8'((12'(byte_count) + 12'd7) >> 3);
  endfunction

  // Frames lie back to back from the oldest one the slower reader still
  // holds. The free space is worked out from registered copies two cycles
  // ahead of the start word. The open frame counts at its largest size in
  // case it ends and the next one starts at once, and one spare list entry
  // covers a frame that ended while the copies were taken.
  assign open_stored = frame_open && frame_stored;
  assign reach_line  = open_stored ? frame_reach : next_line;
  assign used_lines  = reach_line - tail_line;
  assign room        = entries_free && {free_lines, 3'b000} >= 14'(max_frame);

  always_ff @(posedge clk) begin
    live_entries <= (reader_distance[1] > reader_distance[0]) ? reader_distance[1] : reader_distance[0];
    tail_line    <= (reader_distance[1] > reader_distance[0]) ? reader_line[1] : reader_line[0];
    free_lines   <= 11'(BUFFER_LINES) - used_lines;
    entries_free <= live_entries + 8'(open_stored) < 8'(FRAME_ENTRIES - 1);
  end

  // word intake
  logic [MASK_BITS-1:0] frame_mask;
  logic [10:0]          word_index;
  logic [10:0]          word_count;
  logic [4:0]           short_words;
  logic [10:0]          spare_words;
  logic [1:0]           spare_bytes;

  logic       intake;
  logic       open_now;
  logic       take_start;
  logic       take_mid;
  logic       take_end;
  logic       take_error;
  logic       take_mark;
  logic       marked;
  logic       frame_live;
  logic       lose_frame;
  logic       skip;
  logic       skip_now;
  logic       skip_start;
  logic       skip_start_now;
  logic       skip_ends;
  logic       mark_word;
  logic       held_mark;
  logic       blocked_mark;
  logic       count_error;
  logic       cut_error;
  logic [2:0] end_count;
  logic       word_fits;
  logic [LEN_BITS-1:0] end_bytes_total;
  logic       runt;
  logic       oversize;
  logic       good;
  logic       probe_room;
  logic       will_probe;
  logic       commit;
  logic [4:0] pending;
  logic [4:0] unlisted;
  logic       probe_accepted;
  logic [1:0] owed;
  logic       first_word;
  logic       owed_word;
  logic       owed_tail;

  // A frame is open from its mark, or from its start when no mark came. After
  // a clock loss or a lane clear has counted the open frame, its remaining
  // words are skipped up to its end word, an error word or the next mark, or
  // the next start when the cut frame had already started.
  assign frame_live     = frame_open || marked;
  assign lose_frame     = frame_live && (clock_lost || enter_clear);
  assign skip_now       = skip || lose_frame;
  assign skip_start_now = skip ? skip_start : frame_open;
  assign skip_ends      = in_valid && skip_now
                       && (in_word.kind == WT_MARK || in_word.kind == WT_ERR || is_end(in_word.kind)
                           || (in_word.kind == WT_START && skip_start_now));

  assign intake     = (control == RUN || control == DRAIN) && !enter_clear && in_valid;
  assign open_now   = frame_open && !clock_lost;
  assign mark_word  = in_valid && in_word.kind == WT_MARK;
  assign held_mark  = mark_word && in_word.data[MARK_HELD];
  assign take_mark  = intake && mark_word && !held_mark && !owed_word;
  assign take_start = intake && in_word.kind == WT_START && !(skip_now && !skip_start_now);
  assign take_mid   = intake && in_word.kind == WT_MID && open_now && !skip_now;
  assign take_end   = intake && is_end(in_word.kind) && open_now && !skip_now;
  assign take_error = intake && in_word.kind == WT_ERR && !skip_now && !owed_word;

  // Bursts that a clock loss counted before their first word (a mark, or the
  // error word of one byte) reached the fifo. Those words arrive only if the
  // clock returns, and they and the tail of a mark are skipped, in any lane
  // state. An error word is a first word when nothing is open or skipped.
  assign first_word = mark_word || (in_valid && in_word.kind == WT_ERR && !frame_live && !skip);
  assign owed_word  = first_word && owed != 2'd0;
  assign owed_tail  = owed_word && mark_word && !held_mark;

  // marks and error words count in every lane state
  assign blocked_mark = mark_word && !held_mark && !intake && !owed_word;
  assign count_error  = in_valid && in_word.kind == WT_ERR && !skip_now && !owed_word;
  assign cut_error    = count_error && in_word.data[2:0] == ERR_CUT;

  // A word written just before the count was sampled reaches the lane one cycle
  // after the loss, so what is owed takes effect a cycle later and that word
  // counts by its own kind.
  logic [1:0] owed_add;
  logic [2:0] owed_next;

  assign owed_next = 3'(owed) - 3'(owed_word) + 3'(owed_add);

  always_ff @(posedge clk) begin
    if (rst) begin
      marked     <= 1'b0;
      skip       <= 1'b0;
      skip_start <= 1'b0;
      owed       <= 2'd0;
      owed_add   <= 2'd0;
    end else begin
      if (take_mark) marked <= 1'b1;
      else if (take_start || take_error || held_mark || owed_word || clock_lost || enter_clear) marked <= 1'b0;

      skip       <= (skip_now && !skip_ends) || blocked_mark || owed_tail;
      skip_start <= (blocked_mark || owed_tail) ? 1'b0 : skip_start_now;
      owed       <= owed_next[2] ? 2'd3 : owed_next[1:0];
      owed_add   <= lost_starts;
    end
  end

  // Length checks run on counters kept one word ahead, so the verdict at
  // the end word needs no adder. spare_words is max_frame / 4 less the
  // words taken so far, as a signed count.
  assign end_count       = end_bytes(in_word.kind);
  assign end_bytes_total = {word_count[8:0], 2'b00} + 11'(end_count);
  assign runt            = short_words < 5'(MIN_FRAME / 4 - 1)
                        || (short_words == 5'(MIN_FRAME / 4 - 1) && end_count != 3'd4);
  assign oversize        = spare_words[10]
                        || (spare_words == 11'd0 && end_count[1:0] > spare_bytes)
                        || (spare_words == 11'd0 && end_count == 3'd4);
  assign word_fits       = !spare_words[10] && (spare_words != 11'd0 || spare_bytes != 2'd0);
  assign good            = !runt && !oversize;
  assign probe_room      = pending < 5'(PENDING_MAX);
  assign will_probe      = take_end && good && probe_room;
  assign commit          = will_probe && frame_stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
    end else if (take_start) begin
      frame_open <= 1'b1;
    end else if (enter_clear || clock_lost || take_error || take_end || mark_word) begin
      frame_open <= 1'b0;
    end

    if (take_start) begin
      frame_stored <= room;
      frame_line   <= next_line;
      frame_reach  <= next_line + 11'(line_count(max_frame));
      frame_mask   <= mask;
      word_index   <= 11'd0;
      word_count   <= 11'd1;
      short_words  <= 5'd1;
      spare_words  <= 11'(max_frame >> 2) - 11'd1;
      spare_bytes  <= max_frame[1:0];
    end else if (take_mid) begin
      word_index <= word_count;
      if (word_count != 11'h7FF) word_count <= word_count + 11'd1;
      if (short_words != 5'd16) short_words <= short_words + 5'd1;
      if (!spare_words[10]) spare_words <= spare_words - 11'd1;
    end
  end

  // frame buffer
  logic        buffer_write;
  logic [10:0] buffer_address;
  logic [9:0]  buffer_read_line;
  logic [63:0] buffer_read_data;

  assign buffer_write   = (take_start && room) || ((take_mid || take_end) && frame_stored && word_fits);
  assign buffer_address = take_start ? {next_line[9:0], 1'b0} : {frame_line[9:0], 1'b0} + word_count;

  lane_buffer buffer (
    .clk           (clk),
    .write_enable  (buffer_write),
    .write_address (buffer_address),
    .write_data    (in_word.data),
    .read_line     (buffer_read_line),
    .read_data     (buffer_read_data)
  );

  // parser and signature
  logic [3:0]  blank_bytes;
  logic        restart;
  logic        feed;
  logic [31:0] masked;
  logic [31:0] side;
  logic        alt_here;
  logic        alt_zero;
  logic        last_word;
  logic        use_alt;
  logic        close;
  logic        close_probe;
  logic        close_stored;
  logic        sig_valid;
  logic [63:0] sig;
  logic        sig_stored;

  lane_blank blanker (
    .clk         (clk),
    .blank       (blank),
    .frame_start (take_start),
    .advance     (take_mid),
    .index       (word_count),
    .load_data   (in_word.data[15:0]),
    .bytes       (blank_bytes)
  );

  lane_parser parser (
    .clk           (clk),
    .rst           (rst),
    .frame_start   (take_start),
    .release_valid (take_mid || take_end),
    .index         (word_index),
    .load          (take_start || take_mid),
    .load_data     (in_word.data),
    .bytes         (is_end(in_word.kind) ? end_bytes(in_word.kind) : 3'd4),
    .last          (take_end),
    .probe         (will_probe),
    .stored        (frame_stored),
    .mask          (frame_mask),
    .blank         (blank_bytes),
    .restart       (restart),
    .feed          (feed),
    .masked        (masked),
    .side          (side),
    .alt_here      (alt_here),
    .alt_zero      (alt_zero),
    .last_out      (last_word),
    .use_alt       (use_alt),
    .close         (close),
    .close_probe   (close_probe),
    .close_stored  (close_stored)
  );

  lane_signature signature (
    .clk        (clk),
    .rst        (rst),
    .restart    (restart),
    .feed       (feed),
    .data       (masked),
    .side       (side),
    .alt_here   (alt_here),
    .alt_zero   (alt_zero),
    .last       (last_word),
    .use_alt    (use_alt),
    .close      (close),
    .probe      (close_probe),
    .stored     (close_stored),
    .sig_valid  (sig_valid),
    .sig        (sig),
    .sig_stored (sig_stored)
  );

  // probe issue and result matching
  logic matched;
  logic matched_hit;
  logic matched_stored;

  lane_probe #(.LANE(LANE)) prober (
    .clk            (clk),
    .rst            (rst),
    .issue_enable   (control == RUN && !hold_request),
    .take_enable    ((control == RUN || control == DRAIN) && !enter_clear),
    .retire         (control == RUN && hold_request),
    .flush          (enter_clear),
    .sig_valid      (sig_valid),
    .sig            (sig),
    .sig_stored     (sig_stored),
    .probe_valid    (probe_valid),
    .probe          (probe),
    .probe_credit   (probe_credit),
    .accepted       (probe_accepted),
    .result_valid   (result_valid),
    .result         (result),
    .matched        (matched),
    .matched_hit    (matched_hit),
    .matched_stored (matched_stored)
  );

  // unlisted counts the frames held outside the list: those not stored
  // that wait for a result, and the open frame once the lane clears.
  logic                 walker_drop;
  logic [NUM_PORTS-1:0] walker_owed;
  logic [7:0]           walker_distance;

  assign walk_done     = walker == list_write;
  assign unlisted_left = unlisted != 5'd0;

  // A listed frame with no result yet counts a lane drop. A forwarded one
  // counts a port drop on each port in its map that has neither taken nor
  // refused it.
  assign walker_distance = list_write - walker;
  assign walker_drop     = !walk_done && walker_distance <= list_write - list_result;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_owed
    assign walker_owed[p] = control == CLEAR && !walk_done && !walker_drop
                         && list_owed[p] && walker_distance <= reader_distance[p];
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      frame_end[list_write[6:0]]   <= in_word.kind[1:0];
      frame_last[list_write[6:0]]  <= word_count[8:0];
    end
    if (matched && matched_stored) begin
      frame_owed[list_result[6:0]] <= matched_hit ? 2'b00 : egress_map;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || leave_clear) begin
      list_write  <= 8'd0;
      list_result <= 8'd0;
      next_line   <= 11'd0;
      pending     <= 5'd0;
      unlisted    <= 5'd0;
      walker      <= 8'd0;
    end else begin
      if (commit) begin
        list_write <= list_write + 8'd1;
        next_line  <= frame_line + 11'(line_count(end_bytes_total));
      end
      if (matched && matched_stored) list_result <= list_result + 8'd1;

      if (enter_clear) begin
        pending <= 5'd0;
      end else begin
        pending <= pending + 5'(will_probe) - 5'(probe_accepted);
      end

      if (control == CLEAR) begin
        if (!walk_done) begin
          walker <= walker + 8'd1;
        end else if (unlisted_left) begin
          unlisted <= unlisted - 5'd1;
        end
      end else begin
        unlisted <= unlisted + 5'(will_probe && !frame_stored) + 5'(enter_clear && frame_live && !clock_lost)
                  - 5'(matched && !matched_stored);
        walker   <= (reader_distance[1] > reader_distance[0]) ? reader_entry[1] : reader_entry[0];
      end
    end
  end

  // readers
  logic [NUM_PORTS-1:0] reader_fetching;
  logic [NUM_PORTS-1:0] reader_requesting;
  logic [9:0]           reader_read_line [NUM_PORTS];
  logic [8:0]           reader_last [NUM_PORTS];
  logic [NUM_PORTS-1:0] grant_taken;
  logic [NUM_PORTS-1:0] grant_in;
  logic [NUM_PORTS-1:0] accept_in;

  // grant and accept registered on arrival from the egress
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_in  <= '0;
      accept_in <= '0;
    end else begin
      grant_in  <= grant;
      accept_in <= accept;
    end
  end

  // the two readers share the read port on alternate cycles
  always_ff @(posedge clk) begin
    if (rst) slot <= 1'b0;
    else     slot <= !slot;
  end

  assign buffer_read_line = slot ? reader_read_line[1] : reader_read_line[0];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_reader
    lane_reader reader (
      .clk         (clk),
      .rst         (rst),
      .flush       (leave_clear),
      .hold        (control == CLEAR),
      .entry       (reader_entry[p]),
      .entry_line  (reader_line[p]),
      .entry_present (reader_entry[p] != list_write),
      .entry_ready (reader_entry[p] != list_result),
      .entry_owed  (list_owed[p]),
      .entry_end   (list_end),
      .entry_last  (list_last),
      .result_here (matched && matched_stored && reader_entry[p] == list_result),
      .result_owed (!matched_hit && egress_map[p]),
      .slot        (slot == 1'(p)),
      .read_line   (reader_read_line[p]),
      .read_data   (buffer_read_data),
      .fetching    (reader_fetching[p]),
      .requesting  (reader_requesting[p]),
      .busy_next   (reader_busy_next[p]),
      .last        (reader_last[p]),
      .grant       (grant_taken[p]),
      .accept      (accept_in[p]),
      .burst_valid (burst_valid[p]),
      .burst_word  (burst_word[p])
    );
  end

  // shared request length
  logic       same_entry;
  logic       first_sends;
  logic [1:0] wanting;
  logic       contest;
  logic       owner;
  logic [2:0] share_count;

  assign same_entry = reader_entry[0] == reader_entry[1];
  assign wanting[0] = reader_requesting[0] && !(same_entry && reader_fetching[1]);
  assign wanting[1] = reader_requesting[1] && !(same_entry && reader_fetching[0]);
  assign contest    = &wanting && !same_entry;

  assign req[0]      = control == RUN && wanting[0] && (!contest || !owner);
  assign req[1]      = control == RUN && wanting[1] && (!contest || owner);
  assign req_wait    = control == RUN ? reader_requesting : '0;
  assign grant_taken = (control == RUN || control == DRAIN) ? grant_in : '0;

  // The sent length follows the reader states and the owner, not req, which
  // keeps the entry compare off the path to the egress. It equals the length
  // of each reader whose request bit is high, because two readers that
  // request together on one entry hold the same length.
  assign first_sends = reader_requesting[0] && !(reader_requesting[1] && owner);
  assign req_last    = first_sends ? reader_last[0] : reader_last[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      owner       <= 1'b0;
      share_count <= 3'd0;
    end else if (!contest) begin
      share_count <= 3'd0;
      if (wanting == 2'b01) owner <= 1'b0;
      if (wanting == 2'b10) owner <= 1'b1;
    end else if (share_count == 3'(SHARE_CYCLES - 1)) begin
      share_count <= 3'd0;
      owner       <= !owner;
    end else begin
      share_count <= share_count + 3'd1;
    end
  end

  // counter events
  logic [2:0] full_backlog;
  logic       full_source;
  logic       full_extra;
  logic [2:0] drop_backlog;
  logic       drop_walk;
  logic       drop_stream;
  logic [2:0] partial_sources;
  logic [2:0] partial_backlog;

  assign full_source = matched && !matched_stored && !matched_hit;
  assign full_extra  = take_end && good && !probe_room;

  // a frame that reaches the lane in reset, or is cut while it is in reset
  assign drop_walk   = control == CLEAR && (walker_drop || (walk_done && unlisted_left));
  assign drop_stream = blocked_mark || (cut_error && control != RUN);

  // a clock loss can cut the open frame and two unwritten bursts at once
  assign partial_sources = 3'(frame_live && clock_lost) + 3'(lost_starts)
                         + 3'((take_start && open_now) || (mark_word && frame_live && !skip_now && intake)
                              || (cut_error && control == RUN));

  always_comb begin
    event_pulse = '0;
    event_pulse[CNT_RX_GOOD]      = take_end && good;
    event_pulse[CNT_FCS_ERROR]    = count_error && in_word.data[2:0] == ERR_FCS;
    event_pulse[CNT_RX_ERROR]     = count_error && in_word.data[2:0] == ERR_RX;
    event_pulse[CNT_FIFO_OVERRUN] = count_error && in_word.data[2:0] == ERR_OVERFLOW;
    event_pulse[CNT_RUNT]         = (count_error && in_word.data[2:0] == ERR_SHORT)
                                 || (take_end && runt);
    event_pulse[CNT_OVERSIZE]     = take_end && !runt && oversize;
    event_pulse[CNT_PARTIAL]      = partial_sources != 3'd0 || partial_backlog != 3'd0;
    event_pulse[CNT_CLOCK_LOSS]   = clock_lost;
    event_pulse[CNT_BUFFER_FULL]  = full_source || full_extra || full_backlog != 3'd0;
    event_pulse[CNT_DUPLICATE]    = matched && matched_hit;
    event_pulse[CNT_FORWARDED]    = matched && matched_stored && !matched_hit;
    event_pulse[CNT_RESET_DROP]   = drop_walk || drop_stream || drop_backlog != 3'd0;
    event_pulse[CNT_HELD_DROP]    = held_mark && !owed_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      events          <= '0;
      port_offered    <= '0;
      port_reset_drop <= '0;
      full_backlog    <= 3'd0;
      drop_backlog    <= 3'd0;
      partial_backlog <= 3'd0;
    end else begin
      events          <= event_pulse;
      port_offered    <= (matched && matched_stored && !matched_hit) ? egress_map : '0;
      port_reset_drop <= walker_owed;
      full_backlog    <= full_backlog + 3'(full_source) + 3'(full_extra)
                       - 3'(event_pulse[CNT_BUFFER_FULL]);
      drop_backlog    <= drop_backlog + 3'(drop_stream) - 3'(event_pulse[CNT_RESET_DROP] && !drop_walk);
      partial_backlog <= partial_backlog + partial_sources - 3'(event_pulse[CNT_PARTIAL]);
    end
  end

endmodule
