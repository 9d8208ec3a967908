`timescale 1ns/1fs
// Unit test of the DCCA model.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module tb_dcca;

  `include "prim_check.svh"

  logic clock = 1'b0;
  always #1.78215 clock = !clock;

  logic enable = 1'b1;
  wire  gated;

  DCCA buffer (.CLKI(clock), .CE(enable), .CLKO(gated));

  clock_probe probe_clock (.clk(clock));
  clock_probe probe_gated (.clk(gated));

  longint rises_before;

  initial begin
    repeat (10) begin
      @(clock);
      #0.001;
      check(gated === clock, "CE high passes the clock");
    end

    @(negedge clock);
    #0.5;
    enable = 1'b0;
    rises_before = probe_gated.rises;
    repeat (10) begin
      @(clock);
      #0.001;
      check(gated === 1'b0, "CE low holds the output low");
    end
    check(probe_gated.rises == rises_before + (mutate ? 1 : 0), "no edge while CE is low");

    @(negedge clock);
    #0.5;
    enable = 1'b1;
    @(posedge clock);
    #0.001;
    check(probe_gated.last_rise == probe_clock.last_rise, "output resumes on the next rising edge");

    finish_test();
  end

  initial begin
    #1_000;
    $display("FAIL time-out");
    $fatal(1, "tb_dcca: time-out");
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
