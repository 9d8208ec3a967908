`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 USRMCLK configuration clock access.
module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);

  // The dedicated MCLK pin has no port in the design. A testbench takes the
  // flash clock from this net by its hierarchical name. USRMCLKTS high
  // releases the pin (assumed).
  wire MCLK = (USRMCLKTS === 1'b0) ? USRMCLKI : 1'bz;

endmodule
