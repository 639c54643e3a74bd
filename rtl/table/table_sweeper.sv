module table_sweeper
  import dedup_pkg::*;
#(
  parameter int INTERVAL = 1500,
  parameter int PATIENCE = 64
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   pause,
  input  logic [NUM_BANKS-1:0]   taken,
  output logic [NUM_BANKS-1:0]   pending,
  output logic [NUM_BANKS-1:0]   overdue,
  output logic [BUCKET_BITS-1:0] bucket
);

  localparam int TIMER_BITS = $clog2(INTERVAL);
  localparam int WAIT_BITS  = $clog2(PATIENCE + 1);

  logic [TIMER_BITS-1:0]  timer;
  logic [BUCKET_BITS-1:0] next_bucket;
  logic                   start;

  // A round waits at the end of its interval while an op of the last round
  // is still pending, which happens only with an interval shorter than the
  // patience.
  assign start = !pause && timer == TIMER_BITS'(INTERVAL - 1) && pending == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      timer       <= '0;
      bucket      <= '0;
      next_bucket <= '0;
    end else if (start) begin
      timer       <= '0;
      bucket      <= next_bucket;
      next_bucket <= next_bucket + 1'b1;
    end else if (!pause && timer != TIMER_BITS'(INTERVAL - 1)) begin
      timer <= timer + 1'b1;
    end
  end

  // waiting time per bank
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [WAIT_BITS-1:0] waited;

    always_ff @(posedge clk) begin
      if (rst) begin
        pending[bank] <= 1'b0;
        waited        <= '0;
      end else if (start) begin
        pending[bank] <= 1'b1;
        waited        <= '0;
      end else if (taken[bank]) begin
        pending[bank] <= 1'b0;
        waited        <= '0;
      end else if (pending[bank] && !pause && !overdue[bank]) begin
        waited <= waited + 1'b1;
      end
    end

    assign overdue[bank] = pending[bank] && waited == WAIT_BITS'(PATIENCE);
  end

endmodule
