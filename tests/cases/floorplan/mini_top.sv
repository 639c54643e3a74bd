module mini_counter (
  input  logic        clk,
  input  logic [11:0] step,
  output logic [11:0] count
);
  always_ff @(posedge clk) count <= count + step;
endmodule

module mini_table (
  input  logic        clk,
  input  logic [11:0] step,
  output logic [11:0] total
);
  logic [1:0][11:0] bank_count;
  logic [11:0]      sched_count;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    mini_counter u_bank (.clk(clk), .step(step ^ 12'(bank)), .count(bank_count[bank]));
  end

  mini_counter u_sched (.clk(clk), .step(bank_count[0] ^ bank_count[1]), .count(sched_count));
  assign total = sched_count;
endmodule

module mini_top (
  input  logic        clk,
  input  logic [11:0] step,
  output logic [11:0] total
);
  logic [1:0][11:0] rx_count;
  logic [1:0][11:0] lane_count;
  logic [11:0]      table_total;

  for (genvar tap = 0; tap < 2; tap++) begin : taps
    mini_counter rx (.clk(clk), .step(step + 12'(tap)), .count(rx_count[tap]));
    mini_counter lane (.clk(clk), .step(rx_count[tap]), .count(lane_count[tap]));
  end

  mini_table table_unit (.clk(clk), .step(lane_count[0] ^ lane_count[1]), .total(table_total));
  assign total = table_total;
endmodule
