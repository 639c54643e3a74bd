module lane_blank
  import dedup_pkg::*;
(
  input  logic                         clk,

  input  blank_t [NUM_BLANKS-1:0]      blank,

  input  logic                         frame_start,
  input  logic                         advance,
  input  logic [10:0]                  index,
  input  logic [15:0]                  load_data,

  output logic [3:0]                   bytes
);

  // The applied pair is registered on arrival, and a start word copies both
  // ranges from this one register, so a frame never takes one range from
  // before an apply and the other from after it.
  blank_t [NUM_BLANKS-1:0] arrived;

  always_ff @(posedge clk) arrived <= blank;

  // first and last word and byte of each range
  logic [9:0]  start_word [NUM_BLANKS];
  logic [1:0]  start_byte [NUM_BLANKS];
  logic [10:0] end_word [NUM_BLANKS];
  logic [1:0]  end_byte [NUM_BLANKS];
  logic [2:0]  low_end [NUM_BLANKS];
  logic [NUM_BLANKS-1:0] in_word0;
  logic [NUM_BLANKS-1:0] past_word0;

  always_comb begin
    for (int r = 0; r < NUM_BLANKS; r++) begin
      logic [11:0] first;
      logic [12:0] after;

      first = {1'b0, arrived[r].offset} + (arrived[r].anchor ? 12'd14 : 12'd0);
      after = {1'b0, first} + {2'b00, arrived[r].length};

      start_word[r] = first[11:2];
      start_byte[r] = first[1:0];
      end_word[r]   = after[12:2];
      end_byte[r]   = after[1:0];

      // word 0 straight from the fields, to keep the adders off its path
      low_end[r]    = {1'b0, arrived[r].offset[1:0]} + {1'b0, arrived[r].length[1:0]};
      in_word0[r]   = !arrived[r].anchor && arrived[r].offset[10:2] == 9'd0;
      past_word0[r] = arrived[r].length[10:2] != 9'd0 || low_end[r][2];
    end
  end

  // Tag words. A layer-3 range is kept in word positions of the frame with
  // its tags taken out, so a tag word neither advances it nor is blanked by
  // it. The tag state comes from this frame's own words 3 and 4.
  logic tpid;
  logic word3;
  logic word4;
  logic first_tag;
  logic tag_word;

  assign tpid  = {load_data[7:0], load_data[15:8]} == 16'h8100
              || {load_data[7:0], load_data[15:8]} == 16'h88A8
              || {load_data[7:0], load_data[15:8]} == 16'h9100;
  assign word3 = index == 11'd3;
  assign word4 = index == 11'd4;
  assign tag_word = advance && tpid && (word3 || (word4 && first_tag));

  always_ff @(posedge clk) begin
    if (frame_start) first_tag <= 1'b0;
    else if (advance && word3) first_tag <= tpid;
  end

  // per-frame copy and word positions
  logic [NUM_BLANKS-1:0] frame_anchor;
  logic [9:0]            frame_start_word [NUM_BLANKS];
  logic [1:0]            frame_start_byte [NUM_BLANKS];
  logic [10:0]           frame_end_word [NUM_BLANKS];
  logic [1:0]            frame_end_byte [NUM_BLANKS];
  logic [10:0]           position [NUM_BLANKS];
  logic [NUM_BLANKS-1:0] started;
  logic [NUM_BLANKS-1:0] ended;

  logic [NUM_BLANKS-1:0] counts;
  logic [NUM_BLANKS-1:0] at_start;
  logic [NUM_BLANKS-1:0] at_end;
  logic [3:0]            covered [NUM_BLANKS];
  logic [3:0]            first_covered [NUM_BLANKS];

  function automatic logic [3:0] from_byte(logic [1:0] first);
    return 4'b1111 << first;
  endfunction

  for (genvar r = 0; r < NUM_BLANKS; r++) begin : g_range
    assign counts[r]   = !(frame_anchor[r] && tag_word);
    assign at_start[r] = position[r] == {1'b0, frame_start_word[r]};
    assign at_end[r]   = position[r] == frame_end_word[r];

    assign covered[r] = {4{counts[r] && !ended[r]}}
                     & ({4{started[r]}} | ({4{at_start[r]}} & from_byte(frame_start_byte[r])))
                     & (~{4{at_end[r]}} | ~from_byte(frame_end_byte[r]));

    assign first_covered[r] = {4{in_word0[r]}} & from_byte(arrived[r].offset[1:0])
                           & ({4{past_word0[r]}} | ~from_byte(low_end[r][1:0]));

    always_ff @(posedge clk) begin
      if (frame_start) begin
        frame_anchor[r]     <= arrived[r].anchor;
        frame_start_word[r] <= start_word[r];
        frame_start_byte[r] <= start_byte[r];
        frame_end_word[r]   <= end_word[r];
        frame_end_byte[r]   <= end_byte[r];
        position[r]         <= 11'd1;
        started[r]          <= in_word0[r];
        ended[r]            <= in_word0[r] && !past_word0[r];
      end else if (advance && counts[r]) begin
        position[r] <= position[r] + 11'd1;
        if (at_start[r]) started[r] <= 1'b1;
        if (at_end[r]) ended[r] <= 1'b1;
      end
    end
  end

  // byte mask of the word being loaded, held with it
  always_ff @(posedge clk) begin
    if (frame_start) bytes <= first_covered[0] | first_covered[1];
    else if (advance) bytes <= covered[0] | covered[1];
  end

endmodule
