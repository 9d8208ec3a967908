`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 DELAYF input delay.
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  localparam int LAST_TAP = 127;
  localparam longint TAP_FS = 25_000;

  initial begin
    if (128'(DEL_MODE) != 128'("USER_DEFINED"))
      $fatal(1, "%m: DEL_MODE \"%0s\" is not modelled", DEL_MODE);
    if (DEL_VALUE < 0 || DEL_VALUE > LAST_TAP)
      $fatal(1, "%m: DEL_VALUE %0d is outside 0 to %0d", DEL_VALUE, LAST_TAP);
  end

  // TAP CONTROL
  int   tap = DEL_VALUE;
  logic refused = 1'b0;

  always @(posedge MOVE or negedge LOADN) begin
    if (LOADN === 1'b0) begin
      tap = DEL_VALUE;
      refused = 1'b0;
    end else if (DIRECTION === 1'b0) begin
      refused = (tap == LAST_TAP);
      if (!refused)
        tap = tap + 1;
    end else begin
      refused = (tap == 0);
      if (!refused)
        tap = tap - 1;
    end
  end

  // INSERTION OFFSET
  // Delay from the pin to the tap chain, which the routed design does not
  // show. A testbench sets it per instance to move the arrival of a pair
  // against the edge clock. It must not be negative, and a change applies to
  // the edges that enter after it.
  longint insertion_fs = 0;

  // DELAY LINE
  // Transport delay: every edge of A reaches Z with the tap in force when it
  // entered. An edge is never let past the one before it, so a tap that
  // drops while edges are in flight cannot leave Z at a stale level. The
  // edges in flight are kept in a ring rather than in delayed nonblocking
  // assignments, which Verilator drops when two of them overlap.
  localparam int RING = 64;

  logic   delayed = 1'b0;
  longint last_arrival = 0;
  longint arrival_time [RING];
  logic   arrival_level [RING];
  int     head = 0;
  int     tail = 0;

  function automatic longint now_fs();
    real ns;
    ns = $realtime;
    return longint'(ns * 1.0e6);
  endfunction

  always @(A) begin : enter
    longint arrival;
    arrival = now_fs() + insertion_fs + longint'(tap) * TAP_FS;
    if (arrival < last_arrival)
      arrival = last_arrival;
    last_arrival = arrival;
    if ((tail + 1) % RING == head)
      $fatal(1, "%m: more than %0d edges in flight", RING - 1);
    arrival_time[tail] = arrival;
    arrival_level[tail] = A;
    tail = (tail + 1) % RING;
  end

  always begin : leave
    longint now;
    real    delay_ns;
    wait (head != tail);
    now = now_fs();
    if (arrival_time[head] > now) begin
      delay_ns = real'(arrival_time[head] - now) * 1.0e-6;
      #(delay_ns);
    end
    delayed = arrival_level[head];
    head = (head + 1) % RING;
  end

  assign Z = delayed;
  assign CFLAG = refused;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */
