// Hand-off capture and ODDR71B data of the two readout pairs.
module readout_tx
  import board_pkg::*;
(
  input  logic                 clk,                 // frame_r
  input  logic                 rst,
  input  logic                 frame_a,
  input  logic                 phase_ok,
  input  logic                 ttc_lost,            // osc

  input  logic [WORD_BITS-1:0] handoff_word,        // core
  input  logic                 handoff_valid,

  output logic [6:0]           pair_frames [2]      // bit 6 leaves first
);

  localparam logic [WORD_BITS-2:0] IDLE_BODY    = {K_E, TYPE_IDLE, 4'hF, K_A, 4'hF, 1'b0};
  localparam logic [WORD_BITS-1:0] READOUT_IDLE = {IDLE_BODY, ^IDLE_BODY};

  // TTC LOSS
  logic ttc_lost_frame;

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ttc_lost (
    .clk(clk), .rst(rst), .in(ttc_lost), .out(ttc_lost_frame)
  );

  // ODDR71B DATA
  // The word is chosen once per crossing at the B edge, where frame A is
  // loaded, and frame B follows at the A edge. The reset and the
  // calibration load IDLE frames, so the pairs repeat frame A of the readout
  // IDLE while frame_r is held and while its frame edges move.
  logic                 send;
  logic [WORD_BITS-1:0] word;
  logic [6:0]           frames_xfer [2];
  logic [6:0]           hold_xfer [2];

  assign send = phase_ok && !ttc_lost_frame && handoff_valid;
  assign word = send ? handoff_word : READOUT_IDLE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frames_xfer[0] <= READOUT_IDLE[27:21];
      frames_xfer[1] <= READOUT_IDLE[13:7];
      hold_xfer[0]   <= READOUT_IDLE[20:14];
      hold_xfer[1]   <= READOUT_IDLE[6:0];
    end else if (!phase_ok) begin
      frames_xfer[0] <= READOUT_IDLE[27:21];
      frames_xfer[1] <= READOUT_IDLE[13:7];
      hold_xfer[0]   <= READOUT_IDLE[20:14];
      hold_xfer[1]   <= READOUT_IDLE[6:0];
    end else if (frame_a) begin
      frames_xfer[0] <= word[27:21];
      frames_xfer[1] <= word[13:7];
      hold_xfer[0]   <= word[20:14];
      hold_xfer[1]   <= word[6:0];
    end else begin
      for (int pair = 0; pair < 2; pair++) frames_xfer[pair] <= hold_xfer[pair];
    end
  end

  assign pair_frames = frames_xfer;

endmodule
