/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A          = "0b000",
  parameter string CSDECODE_B          = "0b000",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string CLKAMUX             = "CLKA",
  parameter string CLKBMUX             = "CLKB",
  parameter string GSR                 = "ENABLED",
  parameter logic [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  logic ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  logic ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Two forms of what synth_ecp5 makes of an inferred ram are modelled. The
  // 512 x 36 pseudo dual-port form writes on port A with ADA3..ADA0 as byte
  // enables and reads on port B. The true dual-port form has 9 or 18-bit
  // ports, each addressed from AD13 down to AD3 or AD4, with AD1..AD0 as byte
  // enables at 18 bits. Contents start from INITVAL where a block has one
  // (a rom) and random otherwise, so a design that counts on cleared memory
  // fails. A read of a word written by the other port on the same edge returns
  // random data, because the block has no write-through between ports.
  localparam bit PSEUDO = DATA_WIDTH_A == 36;

  logic [8:0] memory [2048];

  logic [35:0] data_in;
  logic [35:0] data_out;
  logic [17:0] out_a;
  logic [17:0] out_b;
  logic [8:0]  write_address;
  logic [8:0]  read_address;
  logic [3:0]  byte_enable;

  assign data_in = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                    DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                    DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                    DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign write_address = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5};
  assign read_address  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5};
  assign byte_enable   = {ADA3, ADA2, ADA1, ADA0};

  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0,
          DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
         PSEUDO ? data_out : {out_b, out_a};

  function automatic logic [319:0] initval(int row);
    case (row)
      'h00: return INITVAL_00; 'h01: return INITVAL_01; 'h02: return INITVAL_02; 'h03: return INITVAL_03;
      'h04: return INITVAL_04; 'h05: return INITVAL_05; 'h06: return INITVAL_06; 'h07: return INITVAL_07;
      'h08: return INITVAL_08; 'h09: return INITVAL_09; 'h0A: return INITVAL_0A; 'h0B: return INITVAL_0B;
      'h0C: return INITVAL_0C; 'h0D: return INITVAL_0D; 'h0E: return INITVAL_0E; 'h0F: return INITVAL_0F;
      'h10: return INITVAL_10; 'h11: return INITVAL_11; 'h12: return INITVAL_12; 'h13: return INITVAL_13;
      'h14: return INITVAL_14; 'h15: return INITVAL_15; 'h16: return INITVAL_16; 'h17: return INITVAL_17;
      'h18: return INITVAL_18; 'h19: return INITVAL_19; 'h1A: return INITVAL_1A; 'h1B: return INITVAL_1B;
      'h1C: return INITVAL_1C; 'h1D: return INITVAL_1D; 'h1E: return INITVAL_1E; 'h1F: return INITVAL_1F;
      'h20: return INITVAL_20; 'h21: return INITVAL_21; 'h22: return INITVAL_22; 'h23: return INITVAL_23;
      'h24: return INITVAL_24; 'h25: return INITVAL_25; 'h26: return INITVAL_26; 'h27: return INITVAL_27;
      'h28: return INITVAL_28; 'h29: return INITVAL_29; 'h2A: return INITVAL_2A; 'h2B: return INITVAL_2B;
      'h2C: return INITVAL_2C; 'h2D: return INITVAL_2D; 'h2E: return INITVAL_2E; 'h2F: return INITVAL_2F;
      'h30: return INITVAL_30; 'h31: return INITVAL_31; 'h32: return INITVAL_32; 'h33: return INITVAL_33;
      'h34: return INITVAL_34; 'h35: return INITVAL_35; 'h36: return INITVAL_36; 'h37: return INITVAL_37;
      'h38: return INITVAL_38; 'h39: return INITVAL_39; 'h3A: return INITVAL_3A; 'h3B: return INITVAL_3B;
      'h3C: return INITVAL_3C; 'h3D: return INITVAL_3D; 'h3E: return INITVAL_3E;
      default: return INITVAL_3F;
    endcase
  endfunction

  // each INITVAL row holds sixteen 18-bit words in 20-bit fields
  initial begin
    logic [319:0] row;
    bit           rom;
    if (PSEUDO ? DATA_WIDTH_B != 36 || REGMODE_B != "NOREG"
               : !(DATA_WIDTH_A inside {9, 18}) || !(DATA_WIDTH_B inside {9, 18})
                 || REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD model covers the 512 x 36 pseudo dual-port form and 9 or 18-bit ports without output registers");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD model covers no chip-select decode and no clock inversion");
    rom = 1'b0;
    for (int index = 0; index < 64; index++) rom |= initval(index) != '0;
    for (int word = 0; word < 1024; word++) begin
      row = initval(word / 16);
      memory[2 * word]     = rom ? row[20 * (word % 16) +: 9]     : 9'($urandom());
      memory[2 * word + 1] = rom ? row[20 * (word % 16) + 9 +: 9] : 9'($urandom());
    end
  end

  if (PSEUDO) begin : pseudo

    always_ff @(posedge CLKA) begin
      if (CEA && WEA)
        for (int lane = 0; lane < 4; lane++)
          if (byte_enable[lane]) memory[4 * write_address + lane] <= data_in[9*lane +: 9];
    end

    // port B sees port A's write of the same edge as garbage
    function automatic logic [35:0] read_word();
      if (CEA && WEA && |byte_enable && write_address == read_address)
        return {4'($urandom()), 32'($urandom())};
      return {memory[4 * read_address + 3], memory[4 * read_address + 2],
              memory[4 * read_address + 1], memory[4 * read_address]};
    endfunction

    if (RESETMODE == "ASYNC") begin : async_reset
      always_ff @(posedge CLKB or posedge RSTB) begin
        if (RSTB) data_out <= '0;
        else if (CEB) data_out <= read_word();
      end
    end else begin : sync_reset
      always_ff @(posedge CLKB) begin
        if (CEB) data_out <= RSTB ? '0 : read_word();
      end
    end

  end else begin : true_dual

    logic [13:0] address [2];
    logic [17:0] write_data [2];
    logic [1:0]  write_bytes [2];
    logic        write_enable [2];
    logic        enable [2];

    assign address[0] = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3,
                         ADA2, ADA1, ADA0};
    assign address[1] = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3,
                         ADB2, ADB1, ADB0};
    assign write_data[0]   = data_in[17:0];
    assign write_data[1]   = data_in[35:18];
    assign write_bytes[0]  = DATA_WIDTH_A == 18 ? {ADA1, ADA0} : 2'b01;
    assign write_bytes[1]  = DATA_WIDTH_B == 18 ? {ADB1, ADB0} : 2'b01;
    assign write_enable[0] = CEA && WEA && {CSA2, CSA1, CSA0} == 3'b000;
    assign write_enable[1] = CEB && WEB && {CSB2, CSB1, CSB0} == 3'b000;
    assign enable[0]       = CEA && {CSA2, CSA1, CSA0} == 3'b000;
    assign enable[1]       = CEB && {CSB2, CSB1, CSB0} == 3'b000;

    // first byte of a port's word, and how many bytes it spans
    function automatic int first_byte(int port);
      int width;
      width = port == 0 ? DATA_WIDTH_A : DATA_WIDTH_B;
      return width == 18 ? 2 * int'(address[port][13:4]) : int'(address[port][13:3]);
    endfunction

    function automatic logic [17:0] read_word(int port);
      int base;
      int width;
      base  = first_byte(port);
      width = port == 0 ? DATA_WIDTH_A : DATA_WIDTH_B;
      return width == 18 ? {memory[base + 1], memory[base]} : {9'd0, memory[base]};
    endfunction

    // a read that overlaps the other port's write of the same edge
    function automatic bit collides(int port);
      int other;
      int width;
      int other_width;
      other       = 1 - port;
      width       = port == 0 ? DATA_WIDTH_A : DATA_WIDTH_B;
      other_width = other == 0 ? DATA_WIDTH_A : DATA_WIDTH_B;
      return write_enable[other] && first_byte(other) < first_byte(port) + width / 9
             && first_byte(port) < first_byte(other) + other_width / 9;
    endfunction

    for (genvar port = 0; port < 2; port++) begin : ports
      localparam int    WIDTH = port == 0 ? DATA_WIDTH_A : DATA_WIDTH_B;
      localparam string MODE  = port == 0 ? WRITEMODE_A : WRITEMODE_B;
      logic clock;
      logic reset;
      logic [17:0] data;

      assign clock = port == 0 ? CLKA : CLKB;
      assign reset = port == 0 ? RSTA : RSTB;
      if (port == 0) assign out_a = data;
      else assign out_b = data;

      always_ff @(posedge clock) begin
        if (write_enable[port])
          for (int part = 0; part < WIDTH / 9; part++)
            if (write_bytes[port][part])
              memory[first_byte(port) + part] <= write_data[port][9 * part +: 9];
      end

      if (RESETMODE == "ASYNC") begin : async_reset
        always_ff @(posedge clock or posedge reset) begin
          if (reset) data <= '0;
          else if (enable[port]) begin
            if (collides(port)) data <= 18'($urandom());
            else if (!write_enable[port] || MODE == "READBEFOREWRITE") data <= read_word(port);
            else if (MODE == "WRITETHROUGH") data <= write_data[port];
          end
        end
      end else begin : sync_reset
        always_ff @(posedge clock) begin
          if (reset) data <= '0;
          else if (enable[port]) begin
            if (collides(port)) data <= 18'($urandom());
            else if (!write_enable[port] || MODE == "READBEFOREWRITE") data <= read_word(port);
            else if (MODE == "WRITETHROUGH") data <= write_data[port];
          end
        end
      end
    end

  end

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
