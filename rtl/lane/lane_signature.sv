module lane_signature
  import dedup_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        restart,
  input  logic        feed,
  input  logic [31:0] data,
  input  logic [31:0] side,
  input  logic        alt_here,
  input  logic        alt_zero,
  input  logic        last,
  input  logic        use_alt,
  input  logic        close,
  input  logic        probe,
  input  logic        stored,

  output logic        sig_valid,
  output logic [63:0] sig,
  output logic        sig_stored
);

  logic [63:0] state;
  logic [63:0] engine_next;
  logic [63:0] alternate;
  logic        frozen;
  logic [63:0] closer_next;

  function automatic logic [31:0] stream_order(logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // running crc, the timing loop
  lane_crc64 engine (
    .state (state),
    .data  (stream_order(data)),
    .next  (engine_next)
  );

  // The state is cleared on the start word, which always comes at least
  // one cycle after the last use of the previous frame's state.
  always_ff @(posedge clk) begin
    if (restart) begin
      state <= 64'd0;
    end else if (feed) begin
      state <= engine_next;
    end
  end

  // The alternate state follows the running state until the ip_end word.
  // There the closer gives the state of a stream cut short at ip_end, and
  // the alternate holds it. At the last data word it takes the full state
  // unless padding is skipped. One cycle later the closer folds the length
  // word into it. The two uses of the closer never meet because ip_end lies
  // at least 34 bytes into a frame.
  lane_crc64 closer (
    .state (alternate),
    .data  (stream_order(side)),
    .next  (closer_next)
  );

  always_ff @(posedge clk) begin
    if (restart) frozen <= 1'b0;

    if (feed && last && !use_alt) begin
      alternate <= engine_next;
    end else if (feed && alt_here) begin
      if (!alt_zero) alternate <= closer_next;
      frozen <= 1'b1;
    end else if (feed && !frozen) begin
      alternate <= engine_next;
    end
  end

  // signature out
  always_ff @(posedge clk) begin
    if (rst) begin
      sig_valid <= 1'b0;
    end else begin
      sig_valid <= close && probe;
    end

    if (close) begin
      sig        <= closer_next;
      sig_stored <= stored;
    end
  end

endmodule
