`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 ODDR71B 7:1 output gearbox.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module ODDR71B #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D6,
  input  D5,
  input  D4,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);

  function automatic longint now_fs();
    real ns;
    ns = $realtime;
    return longint'(ns * 1.0e6);
  endfunction

  // SERIALIZER
  // The word taken at one SCLK rising edge leaves from the next one: D0 at
  // that edge, D1 to D6 on the six ECLK edges after it. An ECLK edge that
  // falls on the SCLK edge itself is skipped, whichever of the two the
  // simulator wakes first.
  logic [6:0] captured = '0;
  logic [6:0] shifter = '0;
  int         remaining = 0;
  longint     load_time = -1;
  logic       last_sclk = 1'b0;
  logic       last_eclk = 1'b0;
  logic       out = 1'b0;

  always @(SCLK or ECLK or RST) begin : serializer
    longint now;
    now = now_fs();
    if (RST === 1'b1) begin
      captured = '0;
      shifter = '0;
      remaining = 0;
      out = 1'b0;
    end else if (SCLK === 1'b1 && last_sclk === 1'b0) begin
      out = captured[0];
      shifter = captured >> 1;
      remaining = 6;
      captured = {D6, D5, D4, D3, D2, D1, D0};
      load_time = now;
    end else if (ECLK !== last_eclk && remaining > 0 && now != load_time) begin
      out = shifter[0];
      shifter = shifter >> 1;
      remaining = remaining - 1;
    end
    last_sclk = SCLK;
    last_eclk = ECLK;
  end

  assign Q = out;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */
