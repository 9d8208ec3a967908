`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 ODDRX1F output register.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  // D0 leaves while SCLK is high, D1 while it is low (assumed order)
  reg first;
  reg second;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;

endmodule
