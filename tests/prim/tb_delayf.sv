`timescale 1ns/1fs
// Unit test of the DELAYF model.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module tb_delayf;

  `include "prim_check.svh"

  localparam longint TAP = 25_000;   // fs

  logic data = 1'b0;
  logic load_n = 1'b1;
  logic move = 1'b0;
  logic direction = 1'b0;
  wire  delayed;
  wire  limit;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) delay (
    .A(data), .LOADN(load_n), .MOVE(move), .DIRECTION(direction), .Z(delayed), .CFLAG(limit)
  );

  clock_probe probe_data (.clk(data));
  clock_probe probe_delayed (.clk(delayed));

  // UTILITIES
  // Sends one rising edge and returns the delay at which it reaches Z.
  task automatic measure(output longint delay_fs);
    longint sent;
    #5;
    data = 1'b1;
    sent = now_fs();
    #5;
    delay_fs = probe_delayed.last_rise - sent;
    data = 1'b0;
    #5;
  endtask

  task automatic step(input logic down);
    direction = down;
    #1;
    move = 1'b1;
    #1;
    move = 1'b0;
    #1;
  endtask

  longint delay_fs;
  int     expected_tap;
  longint rises_before;
  longint falls_before;

  initial begin
    #10;
    measure(delay_fs);
    check(delay_fs == 10 * (TAP + (mutate ? 64'd1 : 64'd0)), $sformatf("start tap DEL_VALUE 10 gives %0d fs", delay_fs));

    // Up to the last tap, one refused step, then down to tap 0
    expected_tap = 10;
    for (int count = 0; count < 117; count++) begin
      step(1'b0);
      expected_tap = expected_tap + 1;
      if (count % 13 == 0) begin
        measure(delay_fs);
        check(delay_fs == expected_tap * TAP && limit === 1'b0, $sformatf("tap %0d after a step up (%0d fs, CFLAG %b)", expected_tap, delay_fs, limit));
      end
    end
    measure(delay_fs);
    check(delay_fs == 127 * TAP && limit === 1'b0, "tap 127 reached without CFLAG");
    step(1'b0);
    measure(delay_fs);
    check(delay_fs == 127 * TAP && limit === 1'b1, "step past tap 127 refused with CFLAG");
    step(1'b1);
    measure(delay_fs);
    check(delay_fs == 126 * TAP && limit === 1'b0, "step down accepted, CFLAG clear");
    for (int count = 0; count < 126; count++)
      step(1'b1);
    measure(delay_fs);
    check(delay_fs == 0 && limit === 1'b0, "tap 0 reached without CFLAG");
    step(1'b1);
    check(limit === 1'b1, "step below tap 0 refused with CFLAG");
    measure(delay_fs);
    check(delay_fs == 0, "tap stays at 0");

    // LOADN low loads DEL_VALUE, clears CFLAG and holds off MOVE.
    step(1'b0);
    step(1'b0);
    load_n = 1'b0;
    #1;
    check(limit === 1'b0, "LOADN clears CFLAG");
    step(1'b0);
    step(1'b0);
    load_n = 1'b1;
    measure(delay_fs);
    check(delay_fs == 10 * TAP, "LOADN loads DEL_VALUE and MOVE is ignored while it is low");

    // Transport delay: a 100 ps pulse at tap 100 passes whole.
    for (int count = 0; count < 90; count++)
      step(1'b0);
    rises_before = probe_delayed.rises;
    falls_before = probe_delayed.falls;
    #5;
    data = 1'b1;
    #0.1;
    data = 1'b0;
    #5;
    check(probe_delayed.rises == rises_before + 1 && probe_delayed.falls == falls_before + 1 &&
          probe_delayed.last_fall - probe_delayed.last_rise == 100_000,
          "100 ps pulse passes 2.5 ns of delay whole");

    // A tap that drops by 80 while edges are in flight never lets Z end
    // at a stale level.
    #5;
    data = 1'b1;
    #0.5;
    load_n = 1'b0;
    #0.001;
    data = 1'b0;
    load_n = 1'b1;
    #5;
    check(delayed === 1'b0 && probe_delayed.last_fall >= probe_delayed.last_rise,
          "Z follows A after the tap drops with an edge in flight");

    finish_test();
  end

  initial begin
    #10_000;
    $display("FAIL time-out");
    $fatal(1, "tb_delayf: time-out");
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
