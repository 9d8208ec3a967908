`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 CLKDIVF clock divider.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  // DIVIDER SHAPE
  // DIV 3.5 steps on both CLKI edges through 7 states, high for 4 of them.
  // DIV 2.0 steps on rising CLKI edges through 2 states, high for 1.
  localparam bit [127:0] DIV_NAME = 128'(DIV);
  localparam bit HALF_STEPS = DIV_NAME == 128'("3.5");
  localparam int STATES = HALF_STEPS ? 7 : 2;
  localparam int HIGH_STATES = HALF_STEPS ? 4 : 1;
  localparam int SLIP_STEPS = HALF_STEPS ? 2 : 1;    // one CLKI cycle

  initial
    if (DIV_NAME != 128'("3.5") && DIV_NAME != 128'("2.0"))
      $fatal(1, "%m: DIV \"%0s\" is not modelled", DIV);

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
      $display("%m: CLKDIVF instance seed %0d", random_state);
  end

  // DIVIDER
  // After a reset (and at power-up) the divider waits a random 0 to
  // STATES-1 steps with CDIVX low and then starts with a rising edge, which
  // gives every start phase and a full first pulse.
  bit   running = 1'b0;
  int   start_wait;
  int   state;
  int   hold = 0;
  logic last_clk = 1'b0;
  logic last_align = 1'b0;
  logic out = 1'b0;

  always @(CLKI or RST) begin : divider
    logic step;
    if (RST === 1'b1) begin
      running = 1'b0;
      out = 1'b0;
      hold = 0;
      last_align = 1'b0;
    end else begin
      if (!running) begin
        running = 1'b1;
        start_wait = int'(draw_random() % STATES);
        state = STATES - 1;
      end

      step = HALF_STEPS ? (CLKI !== last_clk) : (CLKI === 1'b1 && last_clk === 1'b0);
      if (step) begin
        if (start_wait > 0)
          start_wait = start_wait - 1;
        else if (hold > 0)
          hold = hold - 1;
        else begin
          state = (state + 1) % STATES;
          out = state < HIGH_STATES;
        end
      end

      if (CLKI === 1'b1 && last_clk === 1'b0) begin
        if (ALIGNWD === 1'b1 && last_align === 1'b0)
          hold = SLIP_STEPS;
        last_align = ALIGNWD;
      end
    end
    last_clk = CLKI;
  end

  assign CDIVX = out;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */
