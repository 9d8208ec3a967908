// Decision message of one crossing and its hand-off register towards frame_l.
module message_build
  import board_pkg::*;
(
  input  logic        clk,                // core
  input  logic        rst,

  input  logic [1:0]  ph,
  input  logic        core_phase_ok,
  input  logic        ttc_lost,           // osc
  input  logic        bc_reset,
  input  logic [11:0] bcid_preset,        // BCID_PRESET

  input  winner_t     electron,
  input  winner_t     photon,
  input  winner_t     pi0,
  input  logic [11:0] energy_sum,
  input  logic [3:0]  spd_count,
  input  logic [3:0]  lost_count,
  input  logic        result_valid,
  input  logic [11:0] result_bcid,
  input  logic        result_synced,

  output logic [MESSAGE_BITS-1:0] handoff_message,
  output logic        handoff_data,
  output logic        handoff_bcr
);

  // TTC LOSS
  logic ttc_lost_core;

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ttc_lost (
    .clk(clk), .rst(rst), .in(ttc_lost), .out(ttc_lost_core)
  );

  // BC RESET MARKER
  // A BC reset arms the marker with the BCID it loads. The first synced
  // result that carries this BCID is the crossing that followed the BC
  // reset, because the read lags the local count by far less than an orbit.
  logic        marker_armed;
  logic [11:0] marker_bcid;
  logic        marker_hit;

  assign marker_hit = marker_armed && result_valid && result_synced && result_bcid == marker_bcid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      marker_armed <= 1'b0;
      marker_bcid  <= '0;
    end else if (bc_reset) begin
      marker_armed <= 1'b1;
      marker_bcid  <= bcid_preset;
    end else if (marker_hit) begin
      marker_armed <= 1'b0;
    end
  end

  // UPGRADE CROSSING, R+8 TO R+10
  // A plain delay of the results in this image. The global pi0 selection
  // takes these three cycles and fills its field at R+11.
  message_t delay_1;
  message_t delay_2;
  message_t delay_3;

  always_ff @(posedge clk) begin
    delay_1.frame_code <= FRAME_DATA;
    delay_1.bcid       <= result_bcid[7:0];
    delay_1.electron   <= electron;
    delay_1.photon     <= photon;
    delay_1.pi0        <= pi0;
    delay_1.global_pi0 <= '0;
    delay_1.energy_sum <= energy_sum;
    delay_1.spd_count  <= spd_count;
    delay_1.lost_count <= lost_count;
    delay_1.crc        <= '0;
    delay_2 <= delay_1;
    delay_3 <= delay_2;
  end

  // FIELDS, R+11
  message_t fields;

  always_ff @(posedge clk) fields <= delay_3;

  // CRC
  // With a zero initial value the CRC is linear in the data, so each CRC bit
  // is the XOR of a fixed set of message bits. The sets are found by running
  // the serial CRC of board_pkg on bit masks instead of bits, which keeps the
  // XOR trees balanced where the serial form would chain 118 steps.
  localparam int DATA_BITS = MESSAGE_BITS - 8;

  function automatic logic [DATA_BITS-1:0] crc_mask(logic [2:0] crc_bit);
    logic [DATA_BITS-1:0] state [8];
    logic [DATA_BITS-1:0] feedback;
    for (int position = 0; position < 8; position++) state[position] = '0;
    for (int index = DATA_BITS - 1; index >= 0; index--) begin
      feedback        = state[7];
      feedback[index] = ~feedback[index];
      for (int position = 7; position > 0; position--) state[position] = state[position-1];
      state[0] = feedback;
      state[1] = state[1] ^ feedback;
      state[2] = state[2] ^ feedback;
    end
    return state[crc_bit];
  endfunction

  logic [7:0] crc;

  for (genvar crc_bit = 0; crc_bit < 8; crc_bit++) begin : g_crc
    localparam logic [DATA_BITS-1:0] MASK = crc_mask(3'(crc_bit));
    assign crc[crc_bit] = ^(fields[MESSAGE_BITS-1:8] & MASK);
  end

  message_t formed;

  always_comb begin
    formed     = fields;
    formed.crc = crc;
  end

  // CROSSING TAGS, R+8 TO R+11
  logic [3:0] valid_pipe;
  logic [3:0] synced_pipe;
  logic [3:0] marker_pipe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_pipe  <= '0;
      synced_pipe <= '0;
      marker_pipe <= '0;
    end else begin
      valid_pipe  <= {valid_pipe[2:0], result_valid};
      synced_pipe <= {synced_pipe[2:0], result_synced};
      marker_pipe <= {marker_pipe[2:0], marker_hit};
    end
  end

  // MESSAGE, R+12
  // The message register holds its message until the next one, because the
  // hand-off can come up to two cycles after R+12.
  message_t message;
  logic     message_fresh;                // loaded since the last hand-off
  logic     message_synced;
  logic     message_marker;
  logic     hand_off;

  assign hand_off = ph == 2'd2;

  always_ff @(posedge clk) begin
    if (valid_pipe[3]) message <= formed;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      message_fresh  <= 1'b0;
      message_synced <= 1'b0;
      message_marker <= 1'b0;
    end else begin
      if (valid_pipe[3]) begin
        message_synced <= synced_pipe[3];
        message_marker <= marker_pipe[3];
      end

      if (hand_off)           message_fresh <= 1'b0;
      else if (valid_pipe[3]) message_fresh <= 1'b1;
    end
  end

  // HAND-OFF AT E0
  // When R+12 falls on E0 itself, the message is taken from the CRC stage
  // in the same edge that loads the message register. The CRC trees then
  // also drive the hand-off register, which is the longest path of the unit.
  logic bypass;
  logic fresh;
  logic synced;
  logic marker;

  assign bypass = valid_pipe[3];
  assign fresh  = bypass || message_fresh;
  assign synced = bypass ? synced_pipe[3] : message_synced;
  assign marker = bypass ? marker_pipe[3] : message_marker;

  always_ff @(posedge clk) begin
    if (hand_off) handoff_message <= bypass ? formed : message;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      handoff_data <= 1'b0;
      handoff_bcr  <= 1'b0;
    end else if (hand_off) begin
      handoff_data <= fresh && synced && core_phase_ok && !ttc_lost_core;
      handoff_bcr  <= fresh && marker;
    end
  end

endmodule
