// clause 22 phy: samples on rising mdc, drives read bits 100 ns after it, and
// answers a frame only after 32 preamble ones
module mdio_phy_model #(
  parameter logic [4:0] ADDRESS = 5'd1
) (
  input  logic reset,
  input  logic mdc,
  input  logic mdio,
  input  logic master_drives,
  output logic drive,
  output logic value
);

  logic [15:0] registers [32];
  int          preamble;
  int          position;
  logic [12:0] header;
  logic [15:0] data;
  logic        reading;
  logic        addressed;
  int          writes;
  int          reads;
  int          errors;
  int          last_preamble;
  int          frames;

  initial begin
    for (int index = 0; index < 32; index++) registers[index] = {ADDRESS, 11'(index)} ^ 16'h5A00;
    preamble      = 0;
    position      = 0;
    writes        = 0;
    reads         = 0;
    errors        = 0;
    last_preamble = 0;
    frames        = 0;
    reading       = 1'b0;
    addressed     = 1'b0;
    drive         = 1'b0;
    value         = 1'b1;
  end

  task automatic reply(input logic bit_value, input logic enable);
    #100;
    drive = enable && !reset;
    value = bit_value;
  endtask

  // held in reset, the phy forgets a frame in progress
  always @(posedge reset) begin
    preamble  = 0;
    position  = 0;
    reading   = 1'b0;
    addressed = 1'b0;
    drive     = 1'b0;
  end

  // position 1 is the first start bit, 15 and 16 the turnaround, 17 to 32 data
  always @(posedge mdc) begin
    if (!reset) begin
      if (position == 0) begin
        if (master_drives && mdio) begin
          preamble++;
        end else if (master_drives && !mdio) begin
          last_preamble = preamble;
          preamble      = 0;
          position      = 1;
          header        = '0;
          frames++;
        end else begin
          preamble = 0;
        end
      end else begin
        position++;
        if (position <= 14) begin
          header = {header[11:0], mdio};
          if (!master_drives) errors++;
        end
        if (position == 14) begin
          if (header[12] != 1'b1) errors++;
          reading   = header[11:10] == 2'b10;
          addressed = header[9:5] == ADDRESS && last_preamble >= 32;
          data      = registers[header[4:0]];
        end
        if (reading) begin
          if (position >= 15 && master_drives) errors++;
          if (addressed && position == 15) fork reply(1'b0, 1'b1); join_none
          if (addressed && position >= 16 && position < 32) begin
            logic next_bit;
            next_bit = data[15 - (position - 16)];
            fork reply(next_bit, 1'b1); join_none
          end
          if (addressed && position == 32) begin
            fork reply(1'b1, 1'b0); join_none
            reads++;
          end
        end else begin
          if (position >= 15 && !master_drives) errors++;
          if (position == 15 && mdio != 1'b1) errors++;
          if (position == 16 && mdio != 1'b0) errors++;
          if (position >= 17) data = {data[14:0], mdio};
          if (position == 32 && addressed) begin
            registers[header[4:0]] = data;
            writes++;
          end
        end
        if (position == 32) position = 0;
      end
    end
  end

endmodule
