// PRBS-7 (x^7 + x^6 + 1) bit error checker for the 7-bit frames of one pair.
module prbs7_check #(
  parameter int SYNC_FRAMES = 4,     // consecutive frames on the sequence to synchronize
  parameter int LOSS_FRAMES = 4      // consecutive frames with errors to lose it
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       run,            // 0 holds the checker unsynchronized
  input  logic [6:0] bits,           // bit 6 received first
  output logic [2:0] error_count     // bits of one frame that missed the prediction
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
  logic [2:0] match_run;
  logic [2:0] error_run;
  logic [6:0] errors;
  logic [2:0] frame_errors;
  logic       follows;
  logic       lost;

  // An all-zero frame never counts as following the sequence, because the
  // all-zero state predicts itself and a dead pair would otherwise lock.
  assign errors       = expected ^ bits;
  assign frame_errors = 3'($countones(errors));
  assign follows      = errors == 7'd0 && bits != 7'd0;
  assign lost         = run && synced && errors != 7'd0 && error_run == 3'(LOSS_FRAMES - 1);

  // PREDICTION
  // Unsynchronized, every frame seeds the prediction of the next one.
  // Synchronized, the prediction runs from its own previous value, so a bit
  // error is counted once and never propagates.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      synced    <= 1'b0;
      expected  <= '0;
      match_run <= '0;
      error_run <= '0;
    end else if (!run || lost) begin
      synced    <= 1'b0;
      expected  <= next_frame(bits);
      match_run <= '0;
      error_run <= '0;
    end else if (!synced) begin
      expected  <= next_frame(bits);
      match_run <= follows ? match_run + 3'd1 : 3'd0;
      synced    <= follows && match_run == 3'(SYNC_FRAMES - 1);
    end else begin
      expected  <= next_frame(expected);
      error_run <= errors != 7'd0 ? error_run + 3'd1 : 3'd0;
    end
  end

  // COUNT RELEASE
  // Errors wait LOSS_FRAMES - 1 frames before they are counted. A loss of the
  // sequence drops the waiting frames with the frame that declared it, so the
  // errors of a slipped bit or a restarted front end are never counted.
  logic [LOSS_FRAMES-2:0][2:0] waiting;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      waiting     <= '0;
      error_count <= '0;
    end else if (lost) begin
      waiting     <= '0;
      error_count <= '0;
    end else begin
      waiting     <= {waiting[LOSS_FRAMES-3:0], synced && run ? frame_errors : 3'd0};
      error_count <= waiting[LOSS_FRAMES-2];
    end
  end

endmodule
