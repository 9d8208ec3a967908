// Register of which each side of the device keeps a copy of its own.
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
  // register driving both sides. The flow scripts keep every register named
  // copy_q, because read_slang flattens the hierarchy before synthesis.
  logic [WIDTH-1:0] copy_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)         copy_q <= RESET_VALUE;
    else if (enable) copy_q <= d;
  end

  assign q = copy_q;

endmodule
