`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 IDDRX1F input register.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);

  // D is sampled at the rising edge and at the falling edge that follows.
  // Both samples appear together after the next rising edge, Q0 the rising
  // one (assumed order and latency).
  reg rise_sample;
  reg fall_sample;
  reg out0;
  reg out1;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_sample <= 1'b0;
      out0        <= 1'b0;
      out1        <= 1'b0;
    end else begin
      rise_sample <= D;
      out0        <= rise_sample;
      out1        <= fall_sample;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;
  end

  assign Q0 = out0;
  assign Q1 = out1;

endmodule
