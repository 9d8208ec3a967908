`timescale 1ns/1fs
// Unit test of the EHXPLLL model.
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module tb_ehxplll;

  `include "prim_check.svh"

  localparam longint CROSSING = 24_950_100;      // fs
  localparam longint VCO_EDGE = CROSSING / 14;   // PLL L and R
  localparam longint VCO_CORE = CROSSING / 15;   // PLL C

  longint lock_cycles = 64;
  initial void'($value$plusargs("pll_lock_cycles=%d", lock_cycles));

  // REFERENCE
  // The reference can leave out rising edges or move its next rising edge
  // once, by a signed shift, to model a missing clock and a phase jump.
  logic   ref_clk = 1'b0;
  int     ref_skip = 0;
  longint ref_shift = 0;

  always begin : reference
    real low_ns;
    ref_clk = 1'b1;
    #(CROSSING / 2 * 1.0e-6);
    ref_clk = 1'b0;
    low_ns = real'(CROSSING / 2 + ref_shift) * 1.0e-6;
    ref_shift = 0;
    #(low_ns);
    while (ref_skip > 0) begin
      ref_skip = ref_skip - 1;
      #(CROSSING * 1.0e-6);
    end
  end

  logic eth_clk = 1'b0;
  always #4 eth_clk = !eth_clk;

  logic odd_clk = 1'b0;
  always #10 odd_clk = !odd_clk;

  logic reset_lc = 1'b0;
  logic reset_x = 1'b0;

  // PLL L
  wire edge_l, shifted_l, feedback_l, lock_l;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OS2"), .PLLRST_ENA("ENABLED"),
    .CLKOP_DIV(2), .CLKOP_CPHASE(0), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(14), .CLKOS_CPHASE(4), .CLKOS_FPHASE(4),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(14), .CLKOS2_CPHASE(0), .CLKOS2_FPHASE(0)
  ) pll_l (
    .CLKI(ref_clk), .CLKFB(1'b0), .RST(reset_lc), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(edge_l), .CLKOS(shifted_l), .CLKOS2(feedback_l), .CLKOS3(), .LOCK(lock_l),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL C
  wire core_c, shifted_c, feedback_c, lock_c;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOS2"), .PLLRST_ENA("ENABLED"),
    .CLKOP_DIV(5), .CLKOP_CPHASE(0), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(15), .CLKOS_CPHASE(1), .CLKOS_FPHASE(2),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(15), .CLKOS2_CPHASE(0), .CLKOS2_FPHASE(0)
  ) pll_c (
    .CLKI(ref_clk), .CLKFB(feedback_c), .RST(reset_lc), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_c), .CLKOS(shifted_c), .CLKOS2(feedback_c), .CLKOS3(), .LOCK(lock_c),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // FEEDBACK FROM THE CORE CLOCK DIVIDED BY 3
  wire core_x, reference_x, lock_x;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"), .PLLRST_ENA("ENABLED"),
    .CLKOP_DIV(5), .CLKOP_CPHASE(0), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(15), .CLKOS_CPHASE(0), .CLKOS_FPHASE(0)
  ) pll_x (
    .CLKI(ref_clk), .CLKFB(core_x), .RST(reset_x), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_x), .CLKOS(reference_x), .CLKOS2(), .CLKOS3(), .LOCK(lock_x),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL E
  wire eth_tx, lock_e;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKOP_DIV(5), .CLKOP_CPHASE(2)
  ) pll_e (
    .CLKI(eth_clk), .CLKFB(eth_tx), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eth_tx), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_e),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // VCO PERIOD THAT IS NOT A WHOLE NUMBER OF FEMTOSECONDS
  // 50 MHz / 2 x 7 x 3 gives a VCO of 525 MHz and a 175 MHz output of
  // 40/7 ns.
  wire odd_out, lock_odd;

  EHXPLLL #(
    .CLKI_DIV(2), .CLKFB_DIV(7), .FEEDBK_PATH("INT_OP"), .CLKOP_DIV(3), .CLKOP_CPHASE(1)
  ) pll_odd (
    .CLKI(odd_clk), .CLKFB(1'b0), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(odd_out), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_odd),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PROBES
  clock_probe probe_ref (.clk(ref_clk));
  clock_probe probe_edge_l (.clk(edge_l));
  clock_probe probe_shifted_l (.clk(shifted_l));
  clock_probe probe_feedback_l (.clk(feedback_l));
  clock_probe probe_lock_l (.clk(lock_l));
  clock_probe probe_core_c (.clk(core_c));
  clock_probe probe_shifted_c (.clk(shifted_c));
  clock_probe probe_feedback_c (.clk(feedback_c));
  clock_probe probe_lock_c (.clk(lock_c));
  clock_probe probe_core_x (.clk(core_x));
  clock_probe probe_reference_x (.clk(reference_x));
  clock_probe probe_lock_x (.clk(lock_x));
  clock_probe probe_eth (.clk(eth_clk));
  clock_probe probe_eth_tx (.clk(eth_tx));

  // DRIFT CHECK
  // Every rising edge of the 175 MHz output must sit within 1 fs of
  // t0 + n x 40/7 ns over 10,000 periods.
  int     drift_edges = 0;
  longint drift_start;
  longint drift_worst = 0;

  always @(posedge odd_out) begin : drift
    longint error;
    real    ideal;
    if (lock_odd) begin
      if (drift_edges == 0)
        drift_start = now_fs();
      ideal = real'(drift_start) + real'(drift_edges) * 40.0e6 / 7.0;
      error = now_fs() - longint'(ideal);
      if (error < 0)
        error = -error;
      if (error > drift_worst)
        drift_worst = error;
      if (drift_edges < 10_000)
        drift_edges = drift_edges + 1;
    end
  end

  // UTILITIES
  longint alignments [12];
  int     alignment_total = 0;
  longint core_phases [12];
  int     core_phase_total = 0;

  function automatic longint positive_modulo(input longint value, input longint divisor);
    longint result;
    result = value % divisor;
    return (result < 0) ? result + divisor : result;
  endfunction

  function automatic bit seen_alignment(input longint value);
    for (int index = 0; index < alignment_total; index++)
      if (alignments[index] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit seen_core_phase(input longint value);
    for (int index = 0; index < core_phase_total; index++)
      if (core_phases[index] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_period(input int checked, input int wrong, input string what);
    check(checked >= 20 && wrong == 0, $sformatf("%s period exact (%0d of %0d wrong)", what, wrong, checked));
  endfunction

  task automatic ref_edges(input int count);
    repeat (count) @(posedge ref_clk);
  endtask

  // Checks the output phases of PLL L and PLL C against the last reference
  // edge, 10 ns after it.
  task automatic check_phases(input string when);
    @(posedge ref_clk);
    #10;
    check(probe_feedback_l.last_rise == probe_ref.last_rise, {"PLL L feedback on the reference edge, ", when});
    check(positive_modulo(probe_edge_l.last_rise - probe_ref.last_rise, 2 * VCO_EDGE) == 0,
          {"PLL L edge clock on the reference grid, ", when});
    check(probe_shifted_l.last_rise - probe_ref.last_rise == 9 * VCO_EDGE / 2,
          {"PLL L phase reference 4.5 VCO cycles late, ", when});
    check(probe_feedback_c.last_rise == probe_ref.last_rise, {"PLL C feedback on the reference edge, ", when});
    check(probe_shifted_c.last_rise - probe_ref.last_rise == 5 * VCO_CORE / 4,
          {"PLL C phase reference 1.25 VCO cycles late, ", when});
    check(positive_modulo(probe_core_c.last_rise - probe_ref.last_rise, 5 * VCO_CORE) == 0,
          {"PLL C core clock on the reference grid, ", when});
  endtask

  // SEQUENCE
  longint expected_lock;
  longint edge_before;
  longint loss_time;
  longint offset;
  longint edge_period;
  longint signature = 0;        // lock alignments in order, to compare runs

  initial begin
    edge_period = 2 * VCO_EDGE + (mutate ? 64'd1 : 64'd0);

    // Lock: the decision falls on the edge that completes lock_cycles regular
    // intervals, and the outputs start with LOCK at the next reference edge.
    @(posedge lock_l);
    expected_lock = (lock_cycles + 1) * CROSSING;
    check(now_fs() == expected_lock, $sformatf("PLL L locks at %0d fs (expected %0d)", now_fs(), expected_lock));
    check(probe_edge_l.rises == 0 && probe_shifted_l.rises == 0 && probe_feedback_l.rises == 0,
          "PLL L outputs low before lock");
    check(lock_c === 1'b1, "PLL C locks with PLL L");
    check(lock_x === 1'b1, "PLL X locks with PLL L");

    // Frequencies and phases
    probe_edge_l.start_check(edge_period);
    probe_shifted_l.start_check(CROSSING);
    probe_feedback_l.start_check(CROSSING);
    probe_core_c.start_check(5 * VCO_CORE);
    probe_shifted_c.start_check(CROSSING);
    probe_feedback_c.start_check(CROSSING);
    probe_core_x.start_check(5 * VCO_CORE);
    probe_eth_tx.start_check(8_000_000);
    repeat (20)
      check_phases("after lock");
    #12;
    check(probe_shifted_c.last_fall - probe_shifted_c.last_rise == 15 * VCO_CORE / 2,
          "PLL C phase reference high for 7.5 VCO cycles");
    check(probe_shifted_l.last_fall - probe_shifted_l.last_rise == 7 * VCO_EDGE,
          "PLL L phase reference high for 7 VCO cycles");
    check(probe_core_c.last_fall - probe_core_c.last_rise == 5 * VCO_CORE / 2 ||
          probe_core_c.last_rise - probe_core_c.last_fall == 5 * VCO_CORE / 2,
          "PLL C core clock high for 2.5 VCO cycles");
    check_period(probe_shifted_l.periods_checked, probe_shifted_l.periods_wrong, "PLL L phase reference");
    check_period(probe_feedback_l.periods_checked, probe_feedback_l.periods_wrong, "PLL L feedback");
    check_period(probe_core_c.periods_checked, probe_core_c.periods_wrong, "PLL C core clock");
    check_period(probe_shifted_c.periods_checked, probe_shifted_c.periods_wrong, "PLL C phase reference");
    check_period(probe_feedback_c.periods_checked, probe_feedback_c.periods_wrong, "PLL C feedback");
    check_period(probe_core_x.periods_checked, probe_core_x.periods_wrong, "PLL X core clock");
    check_period(probe_eth_tx.periods_checked, probe_eth_tx.periods_wrong, "PLL E output");
    check(lock_e === 1'b1, "PLL E locked");
    check(probe_eth_tx.last_rise == probe_eth.last_rise, "PLL E output on its reference edge");

    // A step of 0.5 ns is followed without a loss of lock.
    probe_lock_l.falls = 0;
    ref_shift = 500_000;
    ref_edges(3);
    check_phases("after a 0.5 ns step");
    check(probe_lock_l.falls == 0 && lock_l === 1'b1, "PLL L keeps lock through a 0.5 ns step");
    probe_edge_l.start_check(edge_period);

    // Missing edges: LOCK falls 1.5 periods after the last edge, the outputs
    // run on, and the loop relocks on the same alignment without a glitch.
    @(posedge ref_clk);
    edge_before = now_fs();
    ref_skip = 2;
    @(negedge lock_l);
    check(now_fs() == edge_before + 3 * CROSSING / 2,
          $sformatf("PLL L drops lock 1.5 periods after the last edge (%0d fs)", now_fs() - edge_before));
    @(posedge ref_clk);
    expected_lock = now_fs() + (lock_cycles + 1) * CROSSING;
    @(posedge lock_l);
    check(now_fs() == expected_lock, "PLL L relocks after the reference returns");
    check_phases("after missing edges");
    check(probe_edge_l.periods_checked > 100 && probe_edge_l.periods_wrong == 0,
          $sformatf("PLL L edge clock period exact through the gap (%0d of %0d wrong, last %0d fs)",
                    probe_edge_l.periods_wrong, probe_edge_l.periods_checked, probe_edge_l.worst_period));

    // Phase jump of 5 ns: LOCK falls on the late edge, the outputs run free
    // on the old grid, then move to the new alignment when LOCK rises.
    @(posedge ref_clk);
    edge_before = now_fs();
    ref_shift = 5_000_000;
    @(negedge lock_l);
    loss_time = now_fs();
    check(loss_time == edge_before + CROSSING + 5_000_000, "PLL L drops lock on a 5 ns late edge");
    probe_edge_l.start_check(edge_period);
    ref_edges(int'(lock_cycles) - 2);
    check(probe_edge_l.periods_checked > 100 && probe_edge_l.periods_wrong == 0,
          "PLL L edge clock runs free on its old grid");
    check(positive_modulo(probe_edge_l.last_rise - edge_before, 2 * VCO_EDGE) == 0,
          "PLL L edge clock keeps its old phase");
    probe_edge_l.start_check(0);
    @(posedge lock_l);
    check(now_fs() == loss_time + (lock_cycles + 1) * CROSSING, "PLL L relocks after the jump");
    check_phases("after a 5 ns jump");

    // An early edge, 10 ns ahead of the loop, also drops the lock.
    @(posedge ref_clk);
    edge_before = now_fs();
    ref_shift = -10_000_000;
    @(negedge lock_l);
    check(now_fs() == edge_before + CROSSING - 10_000_000, "PLL L drops lock on a 10 ns early edge");
    @(posedge lock_l);
    check_phases("after a 10 ns early jump");

    // Reset stops the outputs at once and the loop relocks after release.
    #3.3;
    reset_lc = 1'b1;
    #0.001;
    check(edge_l === 1'b0 && shifted_l === 1'b0 && feedback_l === 1'b0 && core_c === 1'b0,
          "outputs low in reset");
    check(lock_l === 1'b0 && lock_c === 1'b0, "LOCK low in reset");
    edge_before = probe_edge_l.rises;
    #200;
    check(probe_edge_l.rises == edge_before, "no output edge in reset");
    reset_lc = 1'b0;
    @(posedge ref_clk);
    expected_lock = now_fs() + (lock_cycles + 1) * CROSSING;
    @(posedge lock_l);
    check(now_fs() == expected_lock, "PLL L relocks after reset");
    check_phases("after reset");

    // Lock alignment: with CLKFB_DIV 3 the 40.08 MHz output of PLL X may take
    // any of three positions, with CLKFB_DIV 1 PLL C always takes the same.
    for (int attempt = 0; attempt < 12; attempt++) begin
      #(3.7 * attempt + 1.1);
      reset_x = 1'b1;
      reset_lc = 1'b1;
      #100;
      reset_x = 1'b0;
      reset_lc = 1'b0;
      @(posedge lock_x);
      if (lock_c !== 1'b1)
        @(posedge lock_c);
      ref_edges(2);
      #20;
      offset = positive_modulo(probe_reference_x.last_rise - probe_ref.last_rise, CROSSING);
      signature = signature * 31 + offset;
      if (!seen_alignment(offset)) begin
        alignments[alignment_total] = offset;
        alignment_total = alignment_total + 1;
      end
      check(offset == 0 || offset == 5 * VCO_CORE || offset == 10 * VCO_CORE,
            $sformatf("PLL X reference output at %0d fs, a multiple of 5 VCO cycles", offset));
      check(positive_modulo(probe_core_x.last_rise - probe_ref.last_rise, 5 * VCO_CORE) == 0,
            "PLL X core clock on the reference grid");
      offset = positive_modulo(probe_shifted_c.last_rise - probe_ref.last_rise, CROSSING);
      if (!seen_core_phase(offset)) begin
        core_phases[core_phase_total] = offset;
        core_phase_total = core_phase_total + 1;
      end
    end
    $display("signature %h", signature);
    check(alignment_total >= 2,
          $sformatf("PLL X settles on %0d different alignments in 12 locks", alignment_total));
    check(core_phase_total == 1 && core_phases[0] == 5 * VCO_CORE / 4,
          "PLL C settles on one alignment in 12 locks");

    // Drift over 10,000 periods of a VCO period with a fraction of a femtosecond
    wait (drift_edges == 10_000);
    check(drift_worst <= 1, $sformatf("175 MHz output within 1 fs of its ideal grid (worst %0d fs)", drift_worst));

    finish_test();
  end

  initial begin
    #400_000;
    $display("FAIL time-out");
    $fatal(1, "tb_ehxplll: time-out");
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */
