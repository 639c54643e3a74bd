module ooc_signature (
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

  // stand-ins for the parser's output registers and the probe register
  logic        restart_q;
  logic        feed_q;
  logic [31:0] data_q;
  logic [31:0] side_q;
  logic        alt_here_q;
  logic        alt_zero_q;
  logic        last_q;
  logic        use_alt_q;
  logic        close_q;
  logic        probe_q;
  logic        stored_q;

  logic        valid_d;
  logic [63:0] sig_d;
  logic        stored_d;

  always_ff @(posedge clk) begin
    restart_q  <= restart;
    feed_q     <= feed;
    data_q     <= data;
    side_q     <= side;
    alt_here_q <= alt_here;
    alt_zero_q <= alt_zero;
    last_q     <= last;
    use_alt_q  <= use_alt;
    close_q    <= close;
    probe_q    <= probe;
    stored_q   <= stored;

    sig_valid  <= valid_d;
    sig        <= sig_d;
    sig_stored <= stored_d;
  end

  lane_signature signature (
    .clk        (clk),
    .rst        (rst),
    .restart    (restart_q),
    .feed       (feed_q),
    .data       (data_q),
    .side       (side_q),
    .alt_here   (alt_here_q),
    .alt_zero   (alt_zero_q),
    .last       (last_q),
    .use_alt    (use_alt_q),
    .close      (close_q),
    .probe      (probe_q),
    .stored     (stored_q),
    .sig_valid  (valid_d),
    .sig        (sig_d),
    .sig_stored (stored_d)
  );

endmodule
