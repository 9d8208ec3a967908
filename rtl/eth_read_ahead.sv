// Read-ahead queue behind a block RAM, so that consumers see a register and never the RAM output.
module eth_read_ahead (
  input  logic       clk,
  input  logic       rst,

  input  logic       available,      // the memory holds a word at its read address
  output logic       fetch,          // read the memory at its read address and advance it
  input  logic [8:0] memory_data,    // memory output, the cycle after fetch

  output logic       out_valid,
  output logic [8:0] out_data,
  input  logic       take
);

  localparam int DEPTH = 4;

  // The RAM output goes straight into a register, because its clock-to-out
  // leaves little of the cycle. A fetch claims a queue place four cycles
  // before its word can be taken, so four credits keep one word a cycle.
  logic             fetched;
  logic             landed_valid;
  logic [8:0]       landed;
  logic [2:0]       credits;
  logic [8:0]       queue [DEPTH];
  logic [2:0]       count;
  logic             pop;

  assign fetch     = available && credits != 3'd0;
  assign pop       = take && count != 3'd0;
  assign out_valid = count != 3'd0;
  assign out_data  = queue[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fetched      <= 1'b0;
      landed_valid <= 1'b0;
      landed       <= '0;
      credits      <= 3'(DEPTH);
      count        <= '0;
      for (int i = 0; i < DEPTH; i++) queue[i] <= '0;
    end else begin
      fetched      <= fetch;
      landed_valid <= fetched;
      if (fetched) landed <= memory_data;

      credits <= credits - {2'd0, fetch} + {2'd0, pop};
      count   <= count + {2'd0, landed_valid} - {2'd0, pop};

      for (int i = 0; i < DEPTH; i++) begin
        if (landed_valid && 3'(i) == count - {2'd0, pop})
          queue[i] <= landed;
        else if (pop)
          queue[i] <= (i == DEPTH - 1) ? queue[i] : queue[i + 1];
      end
    end
  end

endmodule
