module table_edge
  import dedup_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 push,
  input  probe_t               data,

  input  logic                 pop,
  output logic                 head_valid,
  output probe_t               head,
  output logic [NUM_BANKS-1:0] head_bank,
  output logic                 credit
);

  // two entries, the head always in entry 0
  logic                 next_valid;
  probe_t               next;
  logic [NUM_BANKS-1:0] next_bank;
  logic [NUM_BANKS-1:0] data_bank;

  always_comb begin
    data_bank = '0;
    data_bank[sig_bank(data.sig)] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (next_valid) begin
        head      <= next;
        head_bank <= next_bank;
      end else begin
        head      <= data;
        head_bank <= data_bank;
      end
    end else if (!head_valid) begin
      head      <= data;
      head_bank <= data_bank;
    end

    if (push) begin
      next      <= data;
      next_bank <= data_bank;
    end

    if (rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      credit     <= 1'b0;
    end else begin
      credit <= pop;
      if (pop) begin
        head_valid <= next_valid || push;
        next_valid <= next_valid && push;
      end else if (push) begin
        head_valid <= 1'b1;
        next_valid <= head_valid;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && next_valid && !pop))
        else $error("probe pushed into a full edge queue");
      assert (!(pop && !head_valid))
        else $error("pop from an empty edge queue");
    end
  end
`endif

endmodule
