`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 DCCA clock enable.
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  assign CLKO = CLKI && CE;

endmodule
