module lane_crc64
  import dedup_pkg::*;
(
  input  logic [63:0] state,
  input  logic [31:0] data,
  output logic [63:0] next
);

  // data[31] is the first bit of the stream. Thirty-two steps of the shift
  // register reduce to next = (state << 32) ^ G * (state[63:32] ^ data),
  // written out as one flat xor per output bit. Written as the bit-serial
  // loop, synthesis chains the outputs and the step takes nine lut levels
  // instead of four.

  function automatic logic [63:0] column(int bit_index);
    logic [63:0] crc;
    crc = 64'd0;
    for (int i = 31; i >= 0; i--) begin
      crc = {crc[62:0], 1'b0} ^ (((i == bit_index) ^ crc[63]) ? CRC64_POLY : 64'd0);
    end
    return crc;
  endfunction

  function automatic logic [31:0] row(logic [5:0] out_index);
    logic [31:0] taps;
    for (int j = 0; j < 32; j++) begin
      logic [63:0] col;
      col = column(j);
      taps[j] = col[out_index];
    end
    return taps;
  endfunction

  logic [31:0] folded;

  assign folded = state[63:32] ^ data;

  for (genvar i = 0; i < 64; i++) begin : g_out
    localparam logic [31:0] TAPS = row(6'(i));
    if (i >= 32) begin : g_shift
      assign next[i] = state[i - 32] ^ (^(folded & TAPS));
    end else begin : g_low
      assign next[i] = ^(folded & TAPS);
    end
  end

endmodule
