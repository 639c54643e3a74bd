module mdio_master (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  input  logic        mdio_in,
  output logic        mdio_out,
  output logic        mdio_oe
);

  localparam int PREAMBLE_BITS = 32;
  localparam int FRAME_BITS    = 64;
  localparam int DRIVEN_READ   = 46;
  localparam int DATA_FIRST    = 48;

  // mdc at clk / 48, high for the first half
  logic [5:0] divider;
  logic       rise;
  logic       fall;

  assign rise = divider == 6'd47;
  assign fall = divider == 6'd23;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      divider <= '0;
      mdc     <= 1'b0;
    end else begin
      divider <= rise ? 6'd0 : divider + 6'd1;
      if (rise) mdc <= 1'b1;
      if (fall) mdc <= 1'b0;
    end
  end

  (* async_reg = "true" *) logic [1:0] mdio_chain;
  logic mdio_sync;

  always_ff @(posedge clk) mdio_chain <= {mdio_chain[0], mdio_in};

  assign mdio_sync = mdio_chain[1];

  // frame: preamble, start, opcode, addresses, turnaround, data
  // Bits leave on the falling mdc edge and are sampled on the rising one. The
  // preamble comes from the bit count, and the rest of the frame is shifted.
  // Only the board reset, which also holds the phys in reset, clears a frame. A
  // core reset raises hold, which starts no frame but lets a running one end on
  // the wire, so no phy is left to take the next preamble as the rest of its frame.
  logic [FRAME_BITS-PREAMBLE_BITS-1:0] frame;
  logic [6:0]            presented;
  logic                  reading;
  logic [15:0]           shift_in;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy      <= 1'b0;
      reading   <= 1'b0;
      frame     <= '0;
      presented <= '0;
      shift_in  <= '0;
      read_data <= '0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else begin
      if (start && !busy && !hold) begin
        busy      <= 1'b1;
        reading   <= read;
        presented <= '0;
        frame     <= {2'b01, read ? 2'b10 : 2'b01, phy, register,
                      read ? 18'h3_FFFF : {2'b10, write_data}};
      end

      if (busy && fall) begin
        if (presented == 7'(FRAME_BITS)) begin
          busy    <= 1'b0;
          mdio_oe <= 1'b0;
          if (reading) read_data <= shift_in;
        end else begin
          if (presented < 7'(PREAMBLE_BITS)) begin
            mdio_out <= 1'b1;
          end else begin
            mdio_out <= frame[FRAME_BITS-PREAMBLE_BITS-1];
            frame    <= {frame[FRAME_BITS-PREAMBLE_BITS-2:0], 1'b1};
          end
          mdio_oe   <= !reading || presented < 7'(DRIVEN_READ);
          presented <= presented + 7'd1;
        end
      end

      if (busy && rise && reading && presented > 7'(DATA_FIRST)) begin
        shift_in <= {shift_in[14:0], mdio_sync};
      end
    end
  end

endmodule
