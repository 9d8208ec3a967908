`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 ECLKSYNCB edge clock gate.
/* verilator lint_off LATCH */
/* verilator lint_off PROCASSINIT */
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP is taken only while ECLKI is low, so the gate never cuts a pulse.
  logic stopped = 1'b0;

  always @(ECLKI or STOP)
    if (ECLKI === 1'b0)
      stopped = (STOP === 1'b1);

  assign ECLKO = ECLKI && !stopped;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on LATCH */
