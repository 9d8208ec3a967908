`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 DCCA clock enable.
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  // INSERTION OFFSET
  // nextpnr counts every global as 0 ns, so the testbenches can move the
  // output of a buffer against the clocks that sample it. +clock_insertion_ps=N
  // sets every instance and +clock_insertion_ps_<instance>=N one of them.
  // A negative offset is an advance. It is made as a delay of one input
  // period less the offset, which holds for a periodic input only.
  longint offset_fs = 0;

  // The path is taken inside the named block below, so the instance name is
  // its last but one part.
  function automatic string instance_name(input string path);
    int last;
    int previous;
    last = -1;
    previous = -1;
    for (int i = 0; i < path.len(); i++)
      if (path[i] == ".") begin
        previous = last;
        last = i;
      end
    return path.substr(previous + 1, last - 1);
  endfunction

  initial begin : options
    int    offset_ps;
    string own_option;
    offset_ps = 0;
    void'($value$plusargs("clock_insertion_ps=%d", offset_ps));
    own_option = {"clock_insertion_ps_", instance_name($sformatf("%m")), "=%d"};
    void'($value$plusargs(own_option, offset_ps));
    offset_fs = longint'(offset_ps) * 1000;
    if (offset_fs != 0 && $test$plusargs("prim_verbose"))
      $display("%m: DCCA insertion offset %0d ps", offset_ps);
  end

  function automatic longint now_fs();
    real ns;
    ns = $realtime;
    return longint'(ns * 1.0e6);
  endfunction

  // INPUT PERIOD
  longint last_rise = -1;
  longint period_fs = 0;

  always @(posedge CLKI) begin
    longint now;
    now = now_fs();
    if (last_rise >= 0)
      period_fs = now - last_rise;
    last_rise = now;
  end

  // DELAY LINE
  // Every edge of the gated clock leaves after the offset in force when it
  // entered. The edges in flight are kept in a ring, because Verilator drops
  // overlapping delayed assignments.
  localparam int RING = 16;

  wire    gated = CLKI && CE;
  logic   delayed = 1'b0;
  longint last_arrival = 0;
  longint arrival_time [RING];
  logic   arrival_level [RING];
  int     head = 0;
  int     tail = 0;

  always @(gated) begin : enter
    longint arrival;
    longint delay;
    delay = offset_fs;
    if (delay < 0)
      delay = (period_fs + delay > 0) ? period_fs + delay : 0;
    arrival = now_fs() + delay;
    if (arrival < last_arrival)
      arrival = last_arrival;
    last_arrival = arrival;
    if ((tail + 1) % RING == head)
      $fatal(1, "%m: more than %0d edges in flight", RING - 1);
    arrival_time[tail] = arrival;
    arrival_level[tail] = gated;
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

  assign CLKO = (offset_fs == 0) ? gated : delayed;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */
