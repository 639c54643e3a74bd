module crossing_reset (
  input  logic clk_main,
  input  logic request,
  output logic main_reset,

  input  logic clk_other,
  output logic other_reset
);

  // request into the other domain
  // The request is held until the main side has seen the other side in reset,
  // because a pulse shorter than a stopped or slow other clock would never
  // reach it and main_reset would then never fall.
  logic request_held;
  logic other_seen;
  logic armed;

  always_ff @(posedge clk_main) request_held <= request || (main_reset && !armed);

  cdc_synchronizer to_other (
    .clk   (clk_other),
    .reset (1'b0),
    .in    (request_held),
    .out   (other_reset)
  );

  // the main side leaves reset only after it has seen the other side enter
  // and leave it, so a stopped other clock keeps both sides in reset
  cdc_synchronizer to_main (
    .clk   (clk_main),
    .reset (1'b0),
    .in    (other_reset),
    .out   (other_seen)
  );

  always_ff @(posedge clk_main) begin
    if (request) begin
      main_reset <= 1'b1;
      armed      <= 1'b0;
    end else if (other_seen) begin
      armed <= 1'b1;
    end else if (armed) begin
      main_reset <= 1'b0;
      armed      <= 1'b0;
    end
  end

endmodule
