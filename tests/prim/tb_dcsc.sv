`timescale 1ns/1fs
// Unit test of the DCSC model.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module tb_dcsc;

  `include "prim_check.svh"

  // CLOCKS
  // ttc runs at 40.08 MHz, osc at a slightly longer period and another
  // phase. Either can be stopped at its low level.
  logic ttc = 1'b0;
  logic osc = 1'b0;
  bit   ttc_run = 1'b1;

  always begin
    if (ttc_run) begin
      ttc = 1'b1;
      #12.47505;
      ttc = 1'b0;
      #12.47505;
    end else begin
      #1;
    end
  end

  initial begin
    #7.3;
    forever begin
      osc = 1'b1;
      #12.4756;
      osc = 1'b0;
      #12.4756;
    end
  end

  logic select = 1'b0;
  logic plain = 1'b0;
  wire  switched_pos;
  wire  switched_neg;

  DCSC #(.DCSMODE("POS")) switch_pos (
    .CLK0(ttc), .CLK1(osc), .SEL1(1'b0), .SEL0(select), .MODESEL(plain), .DCSOUT(switched_pos)
  );

  DCSC #(.DCSMODE("NEG")) switch_neg (
    .CLK0(ttc), .CLK1(osc), .SEL1(1'b0), .SEL0(select), .MODESEL(plain), .DCSOUT(switched_neg)
  );

  clock_probe probe_ttc (.clk(ttc));
  clock_probe probe_osc (.clk(osc));
  clock_probe probe_pos (.clk(switched_pos));
  clock_probe probe_neg (.clk(switched_neg));

  // PULSE WIDTHS
  // The narrowest high and low pulse of each output while glitch-free
  // switching is in use.
  bit     watch_pulses = 1'b0;
  longint narrowest_pos = 1_000_000_000;
  longint narrowest_neg = 1_000_000_000;
  longint change_pos = 0;
  longint change_neg = 0;

  always @(switched_pos) begin
    if (watch_pulses && now_fs() - change_pos < narrowest_pos)
      narrowest_pos = now_fs() - change_pos;
    change_pos = now_fs();
  end

  always @(switched_neg) begin
    if (watch_pulses && now_fs() - change_neg < narrowest_neg)
      narrowest_neg = now_fs() - change_neg;
    change_neg = now_fs();
  end

  // SEQUENCE
  longint request;
  longint ttc_fall;
  longint osc_fall;
  longint ttc_rise;
  longint osc_rise;
  longint rises_before;
  longint neg_rises_before;

  initial begin
    #100;
    check(switched_pos === ttc && switched_neg === ttc, "CLK0 selected after start");

    // Glitch-free POS switch from ttc to osc, requested while ttc is high
    watch_pulses = 1'b1;
    @(posedge ttc);
    #2;
    request = now_fs();
    select = 1'b1;
    @(negedge ttc);
    ttc_fall = now_fs();
    #0.001;
    check(probe_pos.last_fall == ttc_fall, "POS output follows ttc until its falling edge");
    @(negedge osc);
    osc_fall = now_fs();
    check(probe_pos.last_rise < request, "POS output held low between the two falling edges");
    @(posedge osc);
    #0.001;
    check(probe_pos.last_rise == probe_osc.last_rise && osc_fall > ttc_fall,
          "POS output joins osc on the rising edge after its falling edge");
    repeat (3) @(posedge osc);
    #0.001;
    check(probe_pos.last_rise == probe_osc.last_rise, "POS output follows osc");

    check(probe_neg.last_rise == probe_osc.last_rise, "NEG output has switched to osc");

    // Switch back to ttc: the NEG output waits for a rising edge of osc,
    // stays high and joins ttc at its next rising edge.
    @(negedge osc);
    #1;
    select = 1'b0;
    @(posedge osc);
    osc_rise = now_fs();
    @(posedge ttc);
    ttc_rise = now_fs();
    #0.001;
    check(switched_neg === 1'b1 && probe_neg.last_fall < osc_rise,
          "NEG output parked high from the osc rising edge to the ttc rising edge");
    @(negedge ttc);
    #0.001;
    check(probe_neg.last_fall == probe_ttc.last_fall, "NEG output follows ttc after the switch");
    repeat (4) @(posedge ttc);
    #0.001;
    check(probe_pos.last_rise == probe_ttc.last_rise, "POS output back on ttc");

    // No pulse may be narrower than the shorter half period, 12.47505 ns.
    check(mutate ? narrowest_pos > 12_475_050 : narrowest_pos >= 12_475_050,
          $sformatf("POS output never narrower than a half period (%0d fs)", narrowest_pos));
    check(narrowest_neg >= 12_475_050, $sformatf("NEG output never narrower than a half period (%0d fs)", narrowest_neg));
    watch_pulses = 1'b0;

    // A stopped outgoing clock never lets the glitch-free switch complete.
    @(negedge ttc);
    ttc_run = 1'b0;
    #30;
    rises_before = probe_pos.rises;
    neg_rises_before = probe_neg.rises;
    select = 1'b1;
    #500;
    check(probe_pos.rises == rises_before && switched_pos === 1'b0,
          "POS switch away from a stopped clock never completes");
    check(probe_neg.rises == neg_rises_before && switched_neg === 1'b0,
          "NEG switch away from a stopped clock never completes");

    // The plain multiplexer switches at once.
    @(posedge osc);
    #1;
    plain = 1'b1;
    #0.001;
    check(switched_pos === 1'b1 && switched_neg === 1'b1, "plain multiplexer takes osc at once");
    repeat (4) @(posedge osc);
    #0.001;
    check(probe_pos.last_rise == probe_osc.last_rise, "plain multiplexer follows osc");

    // Plain switching may cut a pulse: osc high, ttc restarted and low.
    ttc_run = 1'b1;
    @(posedge osc);
    #3;
    select = 1'b0;
    #0.001;
    check(switched_pos === ttc, "plain multiplexer takes ttc at once, even mid-pulse");

    // Back to glitch-free mode with both clocks running
    plain = 1'b0;
    repeat (4) @(posedge ttc);
    #0.001;
    check(probe_pos.last_rise == probe_ttc.last_rise, "glitch-free mode resumes on ttc");

    finish_test();
  end

  initial begin
    #20_000;
    $display("FAIL time-out");
    $fatal(1, "tb_dcsc: time-out");
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
