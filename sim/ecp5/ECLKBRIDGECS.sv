`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 ECLKBRIDGECS edge clock bridge.
module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
