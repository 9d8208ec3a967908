`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 IDDR71B 7:1 input gearbox.
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module IDDR71B #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q6,
  output Q5,
  output Q4,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  localparam longint WINDOW_FS = 60_000;   // D must be stable this long either side of an edge

  // RANDOM STREAM
  int unsigned random_state;
  bit          random_seeded = 1'b0;

  function automatic void seed_stream();
    string       name;
    int unsigned seed;
    int unsigned hash;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    name = $sformatf("%m");
    hash = 32'h811c_9dc5;
    for (int i = 0; i < name.len(); i++)
      hash = (hash ^ {24'd0, name[i]}) * 32'h0100_0193;
    random_state = hash ^ (seed * 32'h9e37_79b9);
    random_seeded = 1'b1;
  endfunction

  // Icarus advances the seed argument of $urandom itself and Verilator does
  // not, so the state is also stepped here.
  function automatic int unsigned draw_random();
    int unsigned value;
    if (!random_seeded)
      seed_stream();
    value = $urandom(random_state);
    random_state = random_state + 32'h9e37_79b9;
    return value;
  endfunction

  initial begin
    if (!random_seeded)
      seed_stream();
    if ($test$plusargs("prim_verbose"))
      $display("%m: IDDR71B instance seed %0d", random_state);
  end

  function automatic longint now_fs();
    real ns;
    ns = $realtime;
    return longint'(ns * 1.0e6);
  endfunction

  // SAMPLING
  // history[0] is the newest bit. A D edge within the window of an ECLK edge
  // makes that sample random, whichever of the two comes first.
  logic [12:0] history = '0;
  longint      last_sample = -1_000_000_000;
  longint      last_change = -1_000_000_000;
  logic        last_eclk = 1'b0;
  logic        last_d = 1'b0;

  always @(D or ECLK or RST) begin : sampler
    longint now;
    now = now_fs();
    if (RST === 1'b1) begin
      history = '0;
    end else begin
      if (ECLK !== last_eclk) begin
        history = history << 1;
        if (now - last_change <= WINDOW_FS)
          history[0] = draw_random() % 2 == 1;
        else
          history[0] = D;
        last_sample = now;
      end
      if (D !== last_d) begin
        if (now - last_sample < WINDOW_FS)
          history[0] = draw_random() % 2 == 1;
        last_change = now;
      end
    end
    last_eclk = ECLK;
    last_d = D;
  end

  // WORD
  // Q changes one window after the SCLK edge, once the last bit is settled,
  // so logic on the same SCLK edge takes the previous word.
  logic [6:0] word = '0;
  int         slip = 0;
  logic       last_align = 1'b0;

  always @(posedge SCLK or posedge RST) begin : framer
    logic align_rise;
    if (RST === 1'b1) begin
      word = '0;
      slip = 0;
      last_align = 1'b0;
    end else begin
      align_rise = ALIGNWD === 1'b1 && last_align === 1'b0;
      last_align = ALIGNWD;
      #(WINDOW_FS * 1.0e-6);
      if (RST !== 1'b1) begin
        for (int index = 0; index < 7; index++)
          word[index] = history[slip + 6 - index];
        if (align_rise)
          slip = (slip + 1) % 7;
      end
    end
  end

  assign {Q6, Q5, Q4, Q3, Q2, Q1, Q0} = (RST === 1'b1) ? 7'd0 : word;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on ZERODLY */
