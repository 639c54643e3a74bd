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
  // the incremented pointer, its gray code and both full compares are ready a
  // cycle ahead, so the write enable only selects between registered values
  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_bin_plus;
  logic [PTR_BITS-1:0] wr_gray_plus;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] wr_bin_plus_next;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic [PTR_BITS-1:0] full_gray;
  logic                write;

  assign write            = wr_en && !wr_full && !wr_reset;
  assign wr_bin_next      = write ? wr_bin_plus : wr_bin;
  assign wr_bin_plus_next = write ? wr_bin_plus + PTR_BITS'(1) : wr_bin_plus;
  assign full_gray        = {~rd_gray_sync[PTR_BITS-1 -: 2], rd_gray_sync[PTR_BITS-3:0]};

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      wr_bin_plus  <= PTR_BITS'(1);
      wr_gray_plus <= to_gray(PTR_BITS'(1));
      wr_full      <= 1'b0;
    end else begin
      wr_bin       <= wr_bin_next;
      wr_gray      <= write ? wr_gray_plus : wr_gray;
      wr_bin_plus  <= wr_bin_plus_next;
      wr_gray_plus <= to_gray(wr_bin_plus_next);
      wr_full      <= write ? wr_gray_plus == full_gray : wr_gray == full_gray;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;
  end

  // read side
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] rd_gray_next;
  logic [PTR_BITS-1:0] wr_gray_sync;
  logic                read;

  // empty compares the synchronized pointer as it arrives, one cycle sooner
  // than a registered flag
  assign rd_empty     = rd_gray == wr_gray_sync;
  assign read         = rd_en && !rd_empty && !rd_reset;
  assign rd_bin_next  = rd_bin + PTR_BITS'(read);
  assign rd_gray_next = to_gray(rd_bin_next);

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_gray_next;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read) rd_data <= mem[rd_bin[ADDR_BITS-1:0]];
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
