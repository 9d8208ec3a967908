`timescale 1ns/1fs
// Unit test of the ECLKBRIDGECS model.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module tb_eclkbridgecs;

  `include "prim_check.svh"

  logic left = 1'b0;
  logic right = 1'b0;
  always #1.78215 left = !left;
  initial begin
    #0.7;
    forever #1.78215 right = !right;
  end

  logic select = 1'b0;
  wire  bridged;

  ECLKBRIDGECS bridge (.CLK0(left), .CLK1(right), .SEL(select), .ECSOUT(bridged));

  initial begin
    repeat (10) begin
      @(left or right);
      #0.001;
      check(bridged === left, "SEL 0 passes CLK0");
    end
    wait (left !== right);
    select = 1'b1;
    #0.001;
    check(bridged === (mutate ? left : right) && left !== right, "SEL 1 passes CLK1 at once");
    repeat (10) begin
      @(left or right);
      #0.001;
      check(bridged === right, "SEL 1 passes CLK1");
    end
    finish_test();
  end

  initial begin
    #1_000;
    $display("FAIL time-out");
    $fatal(1, "tb_eclkbridgecs: time-out");
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
