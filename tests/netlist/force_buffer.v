// Kept LUT4 buffer for a wire that the testbench forces.
module \$buf (A, Y);
  parameter WIDTH = 1;

  input  [WIDTH-1:0] A;
  output [WIDTH-1:0] Y;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : slice
      (* keep *)
      LUT4 #(.INIT(16'hAAAA)) buffer (.A(A[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(Y[i]));
    end
  endgenerate
endmodule
