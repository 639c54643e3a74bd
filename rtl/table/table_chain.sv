module table_chain #(
  parameter int                      STAGES   = 1,
  parameter logic [STAGES-1:0][15:0] INIT     = '0,
  parameter logic                    CARRY_IN = 1'b0
) (
  input  logic [STAGES-1:0] a,
  input  logic [STAGES-1:0] b,
  input  logic [STAGES-1:0] c,
  input  logic [STAGES-1:0] d,
  output logic              carry
);

  // One CCU2C half per stage. A stage passes the carry on when its LUT4 is
  // 1, otherwise it replaces it with the LUT2 of A and B (INIT[3:0]), which
  // is how the ECP5 carry logic works with INJECT1 off. Compares and
  // reductions built this way keep their input logic inside the carry
  // cells, so the bank loop pays one route into a chain and one out of it.

`ifdef SYNTHESIS
  // A start half makes the carry in and an exit half, the upper half of
  // the last cell, brings the carry out. An odd chain gets a pass-through
  // half after the start. With a pass-through half at the end abc9 takes
  // the output from its lower half through an inverter LUT, and with the
  // exit in a lower half it mapped the logic after the chain wrongly.
  localparam int PAD   = STAGES % 2;
  localparam int CELLS = (STAGES + PAD + 2) / 2;

  function automatic logic [15:0] half_init(int half);
    if (half == 0)              return {12'h000, {4{CARRY_IN}}};
    if (half <= PAD)            return 16'hFF00;
    if (half <= STAGES + PAD)   return INIT[half-1-PAD];
    return 16'h0000;
  endfunction

  logic [2*CELLS-1:0] in_a;
  logic [2*CELLS-1:0] in_b;
  logic [2*CELLS-1:0] in_c;
  logic [2*CELLS-1:0] in_d;
  logic [2*CELLS-1:0] sum;
  logic [CELLS:0]     chain;

  always_comb begin
    in_a = '0;
    in_b = '0;
    in_c = '0;
    in_d = '1;
    in_a[STAGES+PAD:1+PAD] = a;
    in_b[STAGES+PAD:1+PAD] = b;
    in_c[STAGES+PAD:1+PAD] = c;
    in_d[STAGES+PAD:1+PAD] = d;
  end

  assign chain[0] = 1'b0;

  for (genvar slot = 0; slot < CELLS; slot++) begin : g_slot
    CCU2C #(
      .INIT0     (half_init(2*slot)),
      .INIT1     (half_init(2*slot+1)),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_carry (
      .CIN  (chain[slot]),
      .A0   (in_a[2*slot]),
      .B0   (in_b[2*slot]),
      .C0   (in_c[2*slot]),
      .D0   (in_d[2*slot]),
      .A1   (in_a[2*slot+1]),
      .B1   (in_b[2*slot+1]),
      .C1   (in_c[2*slot+1]),
      .D1   (in_d[2*slot+1]),
      .S0   (sum[2*slot]),
      .S1   (sum[2*slot+1]),
      .COUT (chain[slot+1])
    );
  end

  assign carry = sum[2*CELLS-1];
`else
  logic [STAGES-1:0] pass;
  logic [STAGES-1:0] set;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    assign pass[stage] = INIT[stage][{d[stage], c[stage], b[stage], a[stage]}];
    assign set[stage]  = INIT[stage][{2'b00, b[stage], a[stage]}];
  end

  always_comb begin
    carry = CARRY_IN;
    for (int stage = 0; stage < STAGES; stage++) carry = pass[stage] ? carry : set[stage];
  end
`endif

endmodule
