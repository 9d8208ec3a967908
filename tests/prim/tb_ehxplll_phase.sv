`timescale 1ns/1fs
// Unit test of the dynamic phase ports of the EHXPLLL model.
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module tb_ehxplll_phase;

  `include "prim_check.svh"

  localparam longint CROSSING = 24_950_100;      // fs
  localparam longint VCO_CORE = CROSSING / 15;
  localparam longint STATIC_SHIFT = VCO_CORE * 5 / 4;

  // REFERENCE
  logic   ref_clk = 1'b0;
  longint ref_shift = 0;

  always begin : reference
    real low_ns;
    ref_clk = 1'b1;
    #(CROSSING / 2 * 1.0e-6);
    ref_clk = 1'b0;
    low_ns = real'(CROSSING / 2 + ref_shift) * 1.0e-6;
    ref_shift = 0;
    #(low_ns);
  end

  // PLL C SETTINGS WITH DYNAMIC PHASE
  logic phase_select = 1'b0;     // PHASESEL 0 is CLKOS
  logic phase_direction = 1'b0;
  logic phase_step = 1'b0;
  logic phase_load = 1'b0;
  wire  core, shifted, lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OS2"), .DPHASE_SOURCE("ENABLED"),
    .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(15), .CLKOS_CPHASE(15), .CLKOS_FPHASE(2),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(15), .CLKOS2_CPHASE(14), .CLKOS2_FPHASE(0)
  ) pll_c (
    .CLKI(ref_clk), .CLKFB(1'b0), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(phase_select), .PHASEDIR(phase_direction), .PHASESTEP(phase_step),
    .PHASELOADREG(phase_load),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core), .CLKOS(shifted), .CLKOS2(), .CLKOS3(), .LOCK(lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  clock_probe probe_ref (.clk(ref_clk));
  clock_probe probe_core (.clk(core));
  clock_probe probe_shifted (.clk(shifted));

  // INSERTION OFFSETS
  // run.sh gives the two buffers +350 ps and -1000 ps.
  wire late_out, early_out;

  DCCA late (.CLKI(shifted), .CE(1'b1), .CLKO(late_out));
  DCCA early (.CLKI(shifted), .CE(1'b1), .CLKO(early_out));

  clock_probe probe_late (.clk(late_out));
  clock_probe probe_early (.clk(early_out));

  // STEPS
  task automatic pulse_step(input bit advance, input int count);
    phase_direction = advance;
    #10;
    repeat (count) begin
      phase_step = 1'b1;
      #8;
      phase_step = 1'b0;
      #12;
    end
  endtask

  task automatic pulse_load();
    phase_load = 1'b1;
    #16;
    phase_load = 1'b0;
    #10;
  endtask

  // Offset of the last CLKOS rise after the last reference rise, and of the
  // last CLKOP rise, measured two crossings after any change.
  function automatic longint shifted_offset();
    return probe_shifted.last_rise - probe_ref.last_rise;
  endfunction

  task automatic settle();
    repeat (3) @(posedge ref_clk);
    #20;
  endtask

  task automatic expect_shift(input int eighths, input string what);
    longint expected;
    expected = STATIC_SHIFT + longint'(eighths) * VCO_CORE / 8 + (mutate ? 1000 : 0);
    settle();
    check(shifted_offset() >= expected - 2 && shifted_offset() <= expected + 2,
          $sformatf("%s: CLKOS %0d fs after the reference, expected %0d", what, shifted_offset(), expected));
    check(probe_core.last_rise - probe_ref.last_rise < 2 || probe_core.last_rise - probe_ref.last_rise > VCO_CORE,
          $sformatf("%s: CLKOP keeps its phase", what));
    check(probe_shifted.last_rise - probe_shifted.previous_rise == CROSSING ||
          probe_shifted.last_rise - probe_shifted.previous_rise == CROSSING - 1 ||
          probe_shifted.last_rise - probe_shifted.previous_rise == CROSSING + 1,
          $sformatf("%s: CLKOS period back to one crossing", what));
  endtask

  longint late_gap;
  longint early_gap;

  initial begin
    wait (lock === 1'b1);
    expect_shift(0, "after lock");

    pulse_step(1'b0, 5);
    expect_shift(5, "five steps later");

    pulse_step(1'b1, 3);
    expect_shift(2, "three steps earlier");

    pulse_step(1'b1, 12);
    expect_shift(-10, "twelve steps earlier");

    pulse_load();
    expect_shift(0, "PHASELOADREG");

    // A phase jump of the reference forces a new lock, which starts from the
    // static phase.
    pulse_step(1'b0, 4);
    expect_shift(4, "four steps later");
    ref_shift = 5_000_000;
    @(negedge lock);
    wait (lock === 1'b1);
    expect_shift(0, "after a relock");

    // Insertion offsets of the clock buffers
    settle();
    late_gap = probe_late.last_rise - probe_shifted.last_rise;
    early_gap = probe_shifted.last_rise - probe_early.last_rise;
    if (early_gap < 0) early_gap = early_gap + CROSSING;
    check(late_gap == 350_000, $sformatf("DCCA late by 350 ps (%0d fs)", late_gap));
    check(early_gap == 1_000_000 || early_gap == 1_000_000 - CROSSING,
          $sformatf("DCCA early by 1000 ps (%0d fs)", early_gap));

    finish_test();
  end

  initial begin
    #20_000;
    $display("FAIL time-out");
    $fatal(1, "tb_ehxplll_phase: time-out");
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */
