// ODDR71B data of the two readout pairs, which send the readout IDLE word.
module readout_tx
  import board_pkg::*;
(
  input  logic       clk,                 // frame_r
  input  logic       rst,
  input  logic       frame_a,

  output logic [6:0] pair_frames [2]      // bit 6 leaves first
);

  localparam logic [WORD_BITS-2:0] IDLE_BODY = {K_E, TYPE_IDLE, 4'hF, K_A, 4'hF, 1'b0};
  localparam logic [WORD_BITS-1:0] READOUT_IDLE = {IDLE_BODY, ^IDLE_BODY};

  // FRAMES
  // Frame A is loaded at the B edge and frame B at the A edge, as for the
  // message pairs.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pair_frames[0] <= READOUT_IDLE[27:21];
      pair_frames[1] <= READOUT_IDLE[13:7];
    end else if (frame_a) begin
      pair_frames[0] <= READOUT_IDLE[27:21];
      pair_frames[1] <= READOUT_IDLE[13:7];
    end else begin
      pair_frames[0] <= READOUT_IDLE[20:14];
      pair_frames[1] <= READOUT_IDLE[6:0];
    end
  end

endmodule
