module lane_parser
  import dedup_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 frame_start,
  input  logic                 release_valid,
  input  logic [10:0]          index,
  input  logic                 load,
  input  logic [31:0]          load_data,
  input  logic [2:0]           bytes,
  input  logic                 last,
  input  logic                 probe,
  input  logic                 stored,
  input  logic [MASK_BITS-1:0] mask,
  input  logic [3:0]           blank,

  output logic                 restart,
  output logic                 feed,
  output logic [31:0]          masked,
  output logic [31:0]          side,
  output logic                 alt_here,
  output logic                 alt_zero,
  output logic                 last_out,
  output logic                 use_alt,
  output logic                 close,
  output logic                 close_probe,
  output logic                 close_stored
);

  // frame state, rebuilt from word 0 of every frame
  logic        tag1;
  logic        tag2;
  logic [2:0]  position;
  logic        ipv4;
  logic        ipv6;
  logic [3:0]  header_words;
  logic        ip_valid;
  logic        ip_small;
  logic [6:0]  ip_end_low;

  logic        close_pending;
  logic [10:0] close_length;
  logic        pending_probe;
  logic        pending_stored;

  function automatic logic is_tpid(logic [15:0] value);
    return value == 16'h8100 || value == 16'h88A8 || value == 16'h9100;
  endfunction

  // Held word and its ethertype compares. The compares are made as the
  // word is loaded, and the low word indices are kept one-hot, so the field
  // mask starts from flops.
  logic [31:0] data;
  logic        tpid_here;
  logic        type_ipv4;
  logic        type_ipv6;
  logic [5:0]  at_index;

  always_ff @(posedge clk) begin
    if (load) begin
      data      <= load_data;
      tpid_here <= is_tpid({load_data[7:0], load_data[15:8]});
      type_ipv4 <= {load_data[7:0], load_data[15:8]} == 16'h0800;
      type_ipv6 <= {load_data[7:0], load_data[15:8]} == 16'h86DD;
    end

    if (frame_start) at_index <= 6'd1;
    else if (release_valid) at_index <= {at_index[4:0], 1'b0};
  end

  // word role
  logic        word0;
  logic        low_words;
  logic        tag_word;
  logic        type_word;
  logic        ip_word;
  logic        now_ipv4;
  logic        now_ipv6;
  logic [2:0]  now_position;
  logic [1:0]  tags;

  assign word0     = at_index[0];
  assign low_words = |at_index[2:0];
  assign tag_word  = (at_index[3] && tpid_here) || (at_index[4] && tag1 && tpid_here);
  assign type_word = (at_index[3] && !tpid_here) || (at_index[4] && tag1 && !tpid_here)
                  || (at_index[5] && tag2);
  assign ip_word   = !type_word && !word0;
  assign now_ipv4  = type_word ? type_ipv4 : ipv4;
  assign now_ipv6  = type_word ? type_ipv6 : ipv6;
  assign now_position = ip_word ? position : 3'd0;
  assign tags      = {1'b0, tag1} + {1'b0, tag2};

  // field mask
  logic [31:0] clear_bits;
  logic [31:0] kept;

  always_comb begin
    clear_bits = 32'd0;
    if (mask[MASK_MAC] && low_words) clear_bits = '1;
    if (mask[MASK_TOS] && type_word && type_ipv4) clear_bits[31:24] = 8'hFF;
    if (mask[MASK_TOS] && type_word && type_ipv6) begin
      clear_bits[19:16] = 4'hF;
      clear_bits[31:28] = 4'hF;
    end
    if (mask[MASK_TTL] && ip_word && position == 3'd2 && ipv4) clear_bits[23:16] = 8'hFF;
    if (mask[MASK_TTL] && ip_word && position == 3'd2 && ipv6) clear_bits[15:8] = 8'hFF;
    if (mask[MASK_CSUM] && ip_word && position == 3'd3 && ipv4) clear_bits[15:0] = 16'hFFFF;

    // blanked bytes, and the fcs bytes of the last word
    for (int i = 0; i < 4; i++) begin
      if (blank[i] || i >= int'(bytes)) clear_bits[8*i +: 8] = 8'hFF;
    end
  end

  assign kept = data & ~clear_bits;

  // Padding can only be skipped in a frame of at most 68 bytes, so ip_end
  // is kept only when it falls below 68, as seven bits.
  logic [15:0] length_field;
  logic [5:0]  length_base;
  logic [6:0]  ip_end_sum;
  logic        length_valid;

  assign length_field = ipv6 ? {data[23:16], data[31:24]} : {data[7:0], data[15:8]};
  assign length_base  = ipv6 ? 6'd54 + {2'd0, tags, 2'b00} : 6'd14 + {2'd0, tags, 2'b00};
  assign ip_end_sum   = {1'b0, length_base} + {1'b0, length_field[5:0]};
  assign length_valid = ipv6 || (ipv4 && header_words >= 4'd5
                                 && (length_field[15:6] != 10'd0
                                     || length_field[5:0] >= {header_words, 2'b00}));

  // padding skip and hashed length
  logic        end_below;
  logic        end_here;
  logic        short_frame;
  logic        skip_padding;
  logic [8:0]  length_words;
  logic [6:0]  short_hashed;
  logic [10:0] hashed_bytes;
  logic [31:0] alt_kept;

  // ip_end_low < 4 x index + bytes, split so that the late bytes only meet
  // the low two bits
  assign end_below    = ip_end_low[6:2] < index[4:0];
  assign end_here     = ip_end_low[6:2] == index[4:0];
  assign short_frame  = index[10:5] == 6'd0 && index[4:0] <= 5'd14 + {3'd0, tags};
  assign skip_padding = ip_valid && ip_small && short_frame
                     && (end_below || (end_here && (bytes[2] || ip_end_low[1:0] < bytes[1:0])));
  assign length_words = index[8:0] + 9'(bytes == 3'd4) - (mask[MASK_VLAN] ? {7'd0, tags} : 9'd0);
  assign short_hashed = ip_end_low - (mask[MASK_VLAN] ? {3'd0, tags, 2'b00} : 7'd0);
  assign hashed_bytes = skip_padding ? {4'd0, short_hashed} : {length_words, bytes[1:0]};

  always_comb begin
    alt_kept = kept;
    for (int i = 0; i < 4; i++) begin
      if (i >= int'(ip_end_low[1:0])) alt_kept[8*i +: 8] = 8'd0;
    end
  end

  // frame state
  always_ff @(posedge clk) begin
    if (release_valid) begin
      if (word0) begin
        tag1     <= 1'b0;
        tag2     <= 1'b0;
        ipv4     <= 1'b0;
        ipv6     <= 1'b0;
        ip_valid <= 1'b0;
      end
      if (at_index[3]) tag1 <= tpid_here;
      if (at_index[4]) tag2 <= tag1 && tpid_here;

      if (type_word) begin
        ipv4         <= now_ipv4;
        ipv6         <= now_ipv6;
        header_words <= data[19:16];
        position     <= 3'd1;
      end else if (now_position != 3'd0 && now_position != 3'd7) begin
        position <= now_position + 3'd1;
      end else if (word0) begin
        position <= 3'd0;
      end

      if (now_position == 3'd1) begin
        ip_valid   <= length_valid;
        ip_small   <= length_field[15:6] == 10'd0 && ip_end_sum < 7'd68;
        ip_end_low <= ip_end_sum;
      end
    end
  end

  // hash feed
  // Word 0 is kept out of the ip_end match, because the ip_ flags are rebuilt
  // only after it and hold the power-up contents before a lane's first frame.
  // ip_end lies at least 34 bytes into a frame, so no match is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart       <= 1'b0;
      feed          <= 1'b0;
      last_out      <= 1'b0;
      alt_here      <= 1'b0;
      close         <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      restart       <= frame_start;
      feed          <= release_valid && !(tag_word && mask[MASK_VLAN]);
      last_out      <= release_valid && last;
      alt_here      <= release_valid && !word0 && ip_valid && ip_small
                       && index == {6'd0, ip_end_low[6:2]};
      close         <= close_pending;
      close_pending <= release_valid && last;
    end

    masked   <= kept;
    alt_zero <= ip_end_low[1:0] == 2'd0;
    use_alt  <= skip_padding;

    // the word after the last one is always free, so the length word follows
    if (close_pending) begin
      side <= {close_length[7:0], 5'd0, close_length[10:8], 16'd0};
    end else begin
      side <= alt_kept;
    end

    if (release_valid && last) begin
      close_length   <= hashed_bytes;
      pending_probe  <= probe;
      pending_stored <= stored;
    end

    if (close_pending) begin
      close_probe  <= pending_probe;
      close_stored <= pending_stored;
    end
  end

endmodule
