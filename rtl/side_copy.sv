// Register of which each side of the device keeps a copy of its own.
(* keep_hierarchy *)
module side_copy #(
  parameter int              WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Synthesis merges registers with equal inputs, which would leave one
  // register driving both sides. The kept hierarchy stops that.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)         q <= RESET_VALUE;
    else if (enable) q <= d;
  end

endmodule
