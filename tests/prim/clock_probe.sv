`timescale 1ns/1fs
// Edge recorder for the primitive testbenches.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module clock_probe (
  input logic clk
);

  longint last_rise = -1;
  longint previous_rise = -1;
  longint last_fall = -1;
  longint rises = 0;
  longint falls = 0;

  // PERIOD CHECK
  longint expected_period = 0;     // 0 turns the check off
  int     periods_checked = 0;
  int     periods_wrong = 0;
  longint worst_period = 0;
  bit     armed = 1'b0;

  function automatic longint now_fs();
    real ns;
    ns = $realtime;
    return longint'(ns * 1.0e6);
  endfunction

  always @(posedge clk) begin
    previous_rise = last_rise;
    last_rise = now_fs();
    rises = rises + 1;
    if (expected_period > 0 && armed) begin
      periods_checked = periods_checked + 1;
      if (last_rise - previous_rise != expected_period) begin
        periods_wrong = periods_wrong + 1;
        worst_period = last_rise - previous_rise;
      end
    end
    armed = expected_period > 0;
  end

  always @(negedge clk) begin
    last_fall = now_fs();
    falls = falls + 1;
  end

  function automatic void start_check(input longint period);
    expected_period = period;
    periods_checked = 0;
    periods_wrong = 0;
    armed = 1'b0;
  endfunction

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
