`timescale 1ns/1fs
// Unit test of the ECLKSYNCB model.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module tb_eclksyncb;

  `include "prim_check.svh"

  logic clock = 1'b0;
  always #1.78215 clock = !clock;

  logic stop = 1'b0;
  wire  gated;

  ECLKSYNCB sync (.ECLKI(clock), .STOP(stop), .ECLKO(gated));

  clock_probe probe_clock (.clk(clock));
  clock_probe probe_gated (.clk(gated));

  // NARROWEST PULSE
  longint narrowest = 1_000_000_000;
  longint last_change = 0;
  bit     watch = 1'b0;

  always @(gated) begin
    if (watch && now_fs() - last_change < narrowest)
      narrowest = now_fs() - last_change;
    last_change = now_fs();
  end

  longint rises_before;

  initial begin
    repeat (10) begin
      @(clock);
      #0.001;
      check(gated === clock, "STOP low passes the clock");
    end
    watch = 1'b1;

    // STOP raised in a high phase: the pulse completes, then the output stays low.
    @(posedge clock);
    #0.5;
    stop = 1'b1;
    #0.001;
    check(gated === 1'b1, "pulse in progress completes");
    @(negedge clock);
    #0.001;
    check(gated === 1'b0 && probe_gated.last_fall == probe_clock.last_fall, "output falls with the clock");
    rises_before = probe_gated.rises;
    repeat (10) @(posedge clock);
    #0.001;
    check(probe_gated.rises == rises_before && gated === 1'b0, "no edge while STOP is high");

    // STOP released in a high phase: the output waits for the next rising edge.
    #0.5;
    stop = 1'b0;
    #0.001;
    check(gated === 1'b0, "no runt pulse when STOP falls in a high phase");
    @(posedge clock);
    #0.001;
    check(probe_gated.last_rise == probe_clock.last_rise, "output resumes on the next rising edge");
    repeat (4) @(posedge clock);
    check(mutate ? narrowest > 1_782_150 : narrowest >= 1_782_150,
          $sformatf("no pulse narrower than a half period (%0d fs)", narrowest));

    finish_test();
  end

  initial begin
    #1_000;
    $display("FAIL time-out");
    $fatal(1, "tb_eclksyncb: time-out");
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
