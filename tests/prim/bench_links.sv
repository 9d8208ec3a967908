`timescale 1ns/1fs
// Speed run of the link capture models.
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module bench_links;

  localparam int PAIRS = 28;
  localparam longint HALF = 1_782_150;   // one bit, fs

  function automatic longint now_fs();
    real ns;
    ns = $realtime;
    return longint'(ns * 1.0e6);
  endfunction

  int crossings = 10_000;
  initial void'($value$plusargs("crossings=%d", crossings));

  // CLOCKS
  logic ref_clk = 1'b0;
  always #12.47505 ref_clk = !ref_clk;

  wire  pll_edge;
  wire  lock;
  wire  edge_clock;
  wire  frame_clock;
  logic divider_reset = 1'b1;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OS2"), .CLKOP_DIV(2),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(14), .CLKOS_CPHASE(4), .CLKOS_FPHASE(4),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(14)
  ) pll (
    .CLKI(ref_clk), .CLKFB(1'b0), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_edge), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  ECLKSYNCB edge_sync (.ECLKI(pll_edge), .STOP(1'b0), .ECLKO(edge_clock));
  CLKDIVF #(.DIV("3.5")) divider (.CLKI(edge_clock), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(frame_clock));

  // PAIRS
  // Each pair sends its own PRBS-7 bit stream with its own phase and goes
  // through a DELAYF into an IDDR71B. The words are folded into a checksum
  // so that nothing is optimized away.
  logic [6:0]  words [PAIRS];
  logic [31:0] checksum = '0;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : link
    logic serial = 1'b0;
    wire  delayed;
    wire [6:0] word;

    always begin : driver
      logic [6:0] state;
      longint     index;
      longint     offset;
      state = 7'h7f - 7'(pair);
      offset = 100_000 + 37_000 * pair;
      index = 0;
      forever begin
        index = index + 1;
        #(real'(index * HALF + offset - now_fs()) * 1.0e-6);
        serial = state[6];
        state = {state[5:0], state[6] ^ state[5]};
      end
    end

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(20 + pair)) line_delay (
      .A(serial), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed), .CFLAG()
    );

    IDDR71B capture (
      .D(delayed), .SCLK(frame_clock), .ECLK(edge_clock), .RST(divider_reset), .ALIGNWD(1'b0),
      .Q6(word[6]), .Q5(word[5]), .Q4(word[4]), .Q3(word[3]), .Q2(word[2]), .Q1(word[1]), .Q0(word[0])
    );

    always @(posedge frame_clock)
      words[pair] = word;
  end

  always @(posedge frame_clock)
    for (int pair = 0; pair < PAIRS; pair++)
      checksum = {checksum[30:0], checksum[31]} ^ {25'd0, words[pair]};

  initial begin
    wait (lock === 1'b1);
    #3;
    divider_reset = 1'b0;
    repeat (crossings) @(posedge ref_clk);
    $display("%0d crossings, %0d pairs, checksum %h", crossings, PAIRS, checksum);
    $finish;
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */
