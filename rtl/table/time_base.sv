module time_base (
  input  logic        clk,
  input  logic        rst,
  output logic [15:0] now_us
);

  // 375 cycles of the 93.75 MHz core clock make 4 us
  localparam logic [8:0] PHASE_STEP = 9'd4;
  localparam logic [8:0] PHASE_WRAP = 9'd375;

  logic [8:0] phase;
  logic [8:0] phase_next;

  assign phase_next = phase + PHASE_STEP;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase  <= '0;
      now_us <= '0;
    end else if (phase_next >= PHASE_WRAP) begin
      phase  <= phase_next - PHASE_WRAP;
      now_us <= now_us + 16'd1;
    end else begin
      phase  <= phase_next;
    end
  end

endmodule
