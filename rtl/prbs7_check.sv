// PRBS-7 (x^7 + x^6 + 1) bit error checker for the 7-bit frames of one pair.
module prbs7_check (
  input  logic       clk,
  input  logic       rst,
  input  logic       run,            // 0 holds the checker unsynchronized
  input  logic [6:0] bits,           // bit 6 received first
  output logic [2:0] error_count     // bits of the last frame that missed the prediction
);

  // Frame that follows the given one in the sequence
  function automatic logic [6:0] next_frame(logic [6:0] frame);
    logic [13:0] sequence_bits;
    logic [6:0]  result;
    sequence_bits = '0;
    for (int i = 0; i < 7; i++) sequence_bits[i] = frame[6 - i];
    for (int i = 7; i < 14; i++) sequence_bits[i] = sequence_bits[i - 6] ^ sequence_bits[i - 7];
    for (int i = 0; i < 7; i++) result[6 - i] = sequence_bits[i + 7];
    return result;
  endfunction

  logic       synced;
  logic [6:0] expected;              // prediction for the frame now at bits
  logic [6:0] errors;

  // PREDICTION
  // The first frame after run rises seeds the prediction. From then on it
  // runs from its own previous value, so a bit error is counted once.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      synced      <= 1'b0;
      expected    <= '0;
      errors      <= '0;
      error_count <= '0;
    end else begin
      synced      <= run;
      expected    <= synced ? next_frame(expected) : next_frame(bits);
      errors      <= synced && run ? expected ^ bits : 7'd0;
      error_count <= 3'($countones(errors));
    end
  end

endmodule
