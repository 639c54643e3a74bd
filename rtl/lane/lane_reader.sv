module lane_reader
  import dedup_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                flush,
  input  logic                hold,

  output logic [7:0]          entry,
  output logic [10:0]         entry_line,
  input  logic                entry_present,
  input  logic                entry_ready,
  input  logic                entry_owed,
  input  logic [1:0]          entry_end,
  input  logic [8:0]          entry_last,
  input  logic                result_here,
  input  logic                result_owed,

  input  logic                slot,
  output logic [9:0]          read_line,
  input  logic [63:0]         read_data,

  output logic                fetching,
  output logic                requesting,
  output logic                busy_next,
  output logic [8:0]          last,
  input  logic                grant,
  input  logic                accept,

  output logic                burst_valid,
  output fifo_word_t          burst_word
);

  typedef enum logic [2:0] {
    SCAN,
    FETCH,
    WAIT,
    REQUEST,
    BURST
  } reader_state_t;

  reader_state_t state;

  logic        loaded;
  logic        known;
  logic        owed;
  logic [7:0]  lines;
  logic [7:0]  last_line;
  logic [8:0]  last_word;
  logic [1:0]  end_kind;
  logic [7:0]  next_line;
  logic [8:0]  word_count;
  logic [1:0]  captured;
  logic        read_issue;
  logic        issued;
  logic        issued_buffer;
  logic        advance;
  logic        start_burst;

  (* ram_style = "logic" *)
  logic [63:0] line_buffer [2];

  assign last       = last_word;
  assign fetching   = state == FETCH;
  assign requesting = state == REQUEST;
  assign busy_next  = (state == REQUEST && grant && accept) || (state == BURST && word_count != last_word);

  // Lines 0 and 1 are fetched before the request, so the first word can
  // leave in the cycle after the grant. Each later line is read in this
  // reader's slot, every second cycle, which keeps one line ahead of the
  // burst.
  assign read_issue = slot && ((state == FETCH && next_line[7:1] == 7'd0)
                            || (state == BURST && next_line != lines));
  assign read_line  = entry_line[9:0] + {2'd0, next_line};

  // A grant is taken whenever the reader waits for one, even after the
  // request fell, because the arbiter grants from a registered copy.
  assign start_burst = state == REQUEST && grant && accept;
  assign advance     = ((state == SCAN && loaded) || state == WAIT) && known && !owed && !hold
                    || (state == REQUEST && grant && !accept)
                    || (state == BURST && word_count == last_word);

  // word kind
  word_type_t  out_kind;
  logic [63:0] out_line;
  logic [31:0] out_data;

  assign out_line = line_buffer[word_count[1]];
  assign out_data = word_count[0] ? out_line[63:32] : out_line[31:0];

  always_comb begin
    if (word_count == 9'd0) begin
      out_kind = WT_START;
    end else if (word_count == last_word) begin
      out_kind = word_type_t'({1'b1, end_kind});
    end else begin
      out_kind = WT_MID;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state       <= SCAN;
      entry       <= 8'd0;
      entry_line  <= 11'd0;
      loaded      <= 1'b0;
      known       <= 1'b0;
      issued      <= 1'b0;
      burst_valid <= 1'b0;
    end else begin
      issued      <= read_issue;
      burst_valid <= start_burst || state == BURST;

      // frames lie back to back, so the next start follows from this length
      if (advance) begin
        entry      <= entry + 8'd1;
        entry_line <= entry_line + {3'd0, last_line} + 11'd1;
        state      <= SCAN;
      end

      // The frame list is read in this reader's slot and judged a cycle
      // later. The first two lines are fetched while the result is still
      // out, and a result for the head frame is taken straight from the
      // result bus.
      if (advance || state == REQUEST || state == BURST) begin
        known <= 1'b0;
      end else if (result_here) begin
        known <= 1'b1;
      end else if (slot && (state == SCAN || state == WAIT)) begin
        known <= entry_ready;
      end

      case (state)
        SCAN: begin
          if (advance) loaded <= 1'b0;
          else if (slot) loaded <= entry_present;
          if (loaded && !(known && !owed) && !hold) state <= FETCH;
        end
        FETCH: begin
          if (issued && captured == 2'd1) state <= (known && owed && !hold) ? REQUEST : WAIT;
          loaded <= 1'b0;
        end
        WAIT: begin
          if (known && owed && !hold) state <= REQUEST;
        end
        REQUEST: begin
          if (start_burst) state <= BURST;
        end
        default: begin
        end
      endcase
    end
  end

  // frame fields and counters
  always_ff @(posedge clk) begin
    if (result_here) begin
      owed <= result_owed;
    end else if (slot && (state == SCAN || state == WAIT)) begin
      owed <= entry_owed;
    end

    // The line count is needed first in FETCH, at least two cycles after
    // the load, so it is taken from last_line a cycle later.
    if (state == SCAN) begin
      if (slot) begin
        end_kind  <= entry_end;
        last_word <= entry_last;
        last_line <= entry_last[8:1];
      end
      lines      <= last_line + 8'd1;
      next_line  <= 8'd0;
      captured   <= 2'd0;
      word_count <= 9'd0;
    end else begin
      if (read_issue) next_line <= next_line + 8'd1;
      if (issued) captured <= captured + 2'd1;
      if (start_burst || state == BURST) word_count <= word_count + 9'd1;
    end

    issued_buffer <= next_line[0];
    if (issued) line_buffer[issued_buffer] <= read_data;

    if (start_burst || state == BURST) begin
      burst_word <= '{kind: out_kind, data: out_data};
    end
  end

endmodule
