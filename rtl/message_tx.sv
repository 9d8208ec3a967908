// Hand-off capture and ODDR71B data of the nine decision message pairs.
module message_tx
  import board_pkg::*;
(
  input  logic        clk,                // frame_l
  input  logic        rst,
  input  logic        frame_a,
  input  logic        phase_ok,
  input  logic        ttc_lost,           // osc

  input  logic [MESSAGE_BITS-1:0] handoff_message,   // core
  input  logic        handoff_data,
  input  logic        handoff_bcr,

  output logic [6:0]  pair_frames [MESSAGE_PAIRS],   // bit 6 leaves first
  output logic        sending_data
);

  localparam message_t IDLE = idle_message();

  function automatic logic [6:0] frame_bits(logic [MESSAGE_BITS-1:0] message, int pair, int frame);
    return message[MESSAGE_BITS - 1 - 14*pair - 7*frame -: 7];
  endfunction

  // TTC LOSS
  logic ttc_lost_frame;

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ttc_lost (
    .clk(clk), .rst(rst), .in(ttc_lost), .out(ttc_lost_frame)
  );

  // IDLE SELECTION
  // The choice is made once per crossing at the B edge and covers both
  // frames, so a message is never torn between data and IDLE.
  logic started_xfer;                     // a BC reset marker arrived since reset
  logic send_xfer;                        // this crossing sends data
  logic send;

  assign send = phase_ok && !ttc_lost_frame && handoff_data && (started_xfer || handoff_bcr);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                         started_xfer <= 1'b0;
    else if (!phase_ok)                              started_xfer <= 1'b0;
    else if (frame_a && handoff_data && handoff_bcr) started_xfer <= 1'b1;
  end

  // ODDR71B DATA
  // The reset and the calibration repeat frame A of the IDLE message in
  // every frame. The frame edges move while frame_l calibrates, and the
  // whole IDLE message read one UI early is a valid data message, whereas
  // the repeated frame A never decodes as data at any offset.
  logic [6:0] hold_xfer [MESSAGE_PAIRS];
  logic [6:0] frames_xfer [MESSAGE_PAIRS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int pair = 0; pair < MESSAGE_PAIRS; pair++) begin
        frames_xfer[pair] <= frame_bits(IDLE, pair, 0);
        hold_xfer[pair]   <= frame_bits(IDLE, pair, 1);
      end
      send_xfer <= 1'b0;
    end else if (!phase_ok) begin
      for (int pair = 0; pair < MESSAGE_PAIRS; pair++) begin
        frames_xfer[pair] <= frame_bits(IDLE, pair, 0);
        hold_xfer[pair]   <= frame_bits(IDLE, pair, 1);
      end
      send_xfer <= 1'b0;
    end else if (frame_a) begin
      for (int pair = 0; pair < MESSAGE_PAIRS; pair++) begin
        frames_xfer[pair] <= frame_bits(send ? handoff_message : IDLE, pair, 0);
        hold_xfer[pair]   <= frame_bits(send ? handoff_message : IDLE, pair, 1);
      end
      send_xfer <= send;
    end else begin
      for (int pair = 0; pair < MESSAGE_PAIRS; pair++) frames_xfer[pair] <= hold_xfer[pair];
    end
  end

  assign pair_frames  = frames_xfer;
  assign sending_data = send_xfer;

endmodule
