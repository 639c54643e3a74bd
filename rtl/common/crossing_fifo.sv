module crossing_fifo #(
  parameter int WIDTH     = 36,
  parameter int ADDR_BITS = 9
) (
  input  logic             wr_clk,
  input  logic             wr_reset,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_reset,
  input  logic             rd_en,
  output logic             rd_empty,
  output logic [WIDTH-1:0] rd_data
);

  localparam int PTR_BITS = ADDR_BITS + 1;

  logic [WIDTH-1:0] mem [2**ADDR_BITS];

  function automatic logic [PTR_BITS-1:0] to_gray(logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // write side
  // the incremented pointer and its gray code are ready a cycle ahead, so the
  // write enable only loads registered values, and both full compares are
  // ready for either outcome
  logic [ADDR_BITS-1:0] wr_address;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_bin_plus;
  logic [PTR_BITS-1:0] wr_gray_plus;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic [PTR_BITS-1:0] full_gray;
  logic                write;

  assign write     = wr_en && !wr_full && !wr_reset;
  assign full_gray = {~rd_gray_sync[PTR_BITS-1 -: 2], rd_gray_sync[PTR_BITS-3:0]};

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      wr_address   <= '0;
      wr_gray      <= '0;
      wr_bin_plus  <= PTR_BITS'(1);
      wr_gray_plus <= to_gray(PTR_BITS'(1));
    end else if (write) begin
      wr_address   <= wr_bin_plus[ADDR_BITS-1:0];
      wr_gray      <= wr_gray_plus;
      wr_bin_plus  <= wr_bin_plus + PTR_BITS'(1);
      wr_gray_plus <= to_gray(wr_bin_plus + PTR_BITS'(1));
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_reset) wr_full <= 1'b0;
    else          wr_full <= write ? wr_gray_plus == full_gray : wr_gray == full_gray;
  end

  always_ff @(posedge wr_clk) begin
    if (write) mem[wr_address] <= wr_data;
  end

  // read side, pointers ready a cycle ahead as on the write side
  logic [ADDR_BITS-1:0] rd_address;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_bin_plus;
  logic [PTR_BITS-1:0] rd_gray_plus;
  logic [PTR_BITS-1:0] wr_gray_sync;
  logic                read;

  // empty compares the synchronized pointer as it arrives, one cycle sooner
  // than a registered flag
  assign rd_empty = rd_gray == wr_gray_sync;
  assign read     = rd_en && !rd_empty && !rd_reset;

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      rd_address   <= '0;
      rd_gray      <= '0;
      rd_bin_plus  <= PTR_BITS'(1);
      rd_gray_plus <= to_gray(PTR_BITS'(1));
    end else if (read) begin
      rd_address   <= rd_bin_plus[ADDR_BITS-1:0];
      rd_gray      <= rd_gray_plus;
      rd_bin_plus  <= rd_bin_plus + PTR_BITS'(1);
      rd_gray_plus <= to_gray(rd_bin_plus + PTR_BITS'(1));
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read) rd_data <= mem[rd_address];
  end

  // pointer crossings, held in reset with their own side
  cdc_synchronizer #(.WIDTH(PTR_BITS)) rd_to_wr (
    .clk   (wr_clk),
    .reset (wr_reset),
    .in    (rd_gray),
    .out   (rd_gray_sync)
  );

  cdc_synchronizer #(.WIDTH(PTR_BITS)) wr_to_rd (
    .clk   (rd_clk),
    .reset (rd_reset),
    .in    (wr_gray),
    .out   (wr_gray_sync)
  );

endmodule
