`timescale 1ps / 1ps

// simulation only: fixed 125 MHz on CLKOP and 93.75 MHz on CLKOS once CLKI runs
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output CLKOS2,
  output CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // vco = 25 MHz * CLKFB_DIV * CLKOP_DIV / CLKI_DIV, in picoseconds per half period
  localparam real VCO_PS = 40000.0 * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  localparam real OP_HALF = VCO_PS * CLKOP_DIV / 2.0;
  localparam real OS_HALF = VCO_PS * CLKOS_DIV / 2.0;

  integer ref_edges = 0;
  real op_next;
  real os_next;

  assign CLKOS2 = 1'b0;
  assign CLKOS3 = 1'b0;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    LOCK = 1'b0;
  end

  always @(posedge CLKI) begin
    if (ref_edges < 16) ref_edges = ref_edges + 1;
    if (ref_edges == 16) LOCK <= 1'b1;
  end

  // accumulate real time so the 93.75 MHz period does not drift from rounding
  initial begin
    wait (ref_edges > 0);
    op_next = $realtime;
    forever begin
      op_next = op_next + OP_HALF;
      #(op_next - $realtime) CLKOP = ~CLKOP;
    end
  end

  initial begin
    wait (ref_edges > 0);
    os_next = $realtime;
    forever begin
      os_next = os_next + OS_HALF;
      #(os_next - $realtime) CLKOS = ~CLKOS;
    end
  end

endmodule
