`timescale 1ns/1fs
// Range check of the EHXPLLL model.
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module tb_ehxplll_fatal;

  `include "prim_check.svh"

  // A 40.08 MHz reference with CLKOP_DIV 2 and CLKFB_DIV 1 gives a VCO of
  // 80.16 MHz. The planted fault feeds 300 MHz instead, a legal 600 MHz VCO.
  logic ref_clk = 1'b0;
  real  half_period = 12.47505;

  initial
    if (mutate)
      half_period = 1.0 / 0.6;

  always #(half_period) ref_clk = !ref_clk;

  wire clock_out;
  wire lock;

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKOP_DIV(2)) pll (
    .CLKI(ref_clk), .CLKFB(clock_out), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clock_out), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  initial begin
    #10_000;
    check(1'b0, "the model did not stop on a VCO out of range");
    finish_test();
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */
