`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 USRMCLK configuration clock access.
module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);

  // The dedicated MCLK pin has no port in the design, so nothing is driven

endmodule
