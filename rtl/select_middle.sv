// Last tree level joining the two side results, and the crossing tags of the selection.
module select_middle
  import board_pkg::*;
(
  input  logic         clk,               // core
  input  logic         rst,

  input  side_result_t left_result,       // links 0 to 6
  input  side_result_t right_result,      // links 7 to 13
  input  logic         candidates_valid,
  input  logic [11:0]  target_bcid,
  input  logic         target_synced,

  output winner_t      electron,
  output winner_t      photon,
  output winner_t      pi0,
  output logic [11:0]  energy_sum,
  output logic [3:0]   spd_count,
  output logic [3:0]   lost_count,
  output logic         result_valid,
  output logic [11:0]  result_bcid,
  output logic         result_synced
);

  localparam int TYPES  = 3;
  localparam int STAGES = 4;

  // LEVEL 4, 2 TO 1
  // The right side wins only with more energy, so the lower link keeps every
  // tie. The zero test reads the two inputs, not the winner, to keep it
  // beside the compare.
  winner_t top [TYPES];

  for (genvar kind = 0; kind < TYPES; kind++) begin : g_top
    winner_t left;
    winner_t right;

    assign left  = left_result.best[kind];
    assign right = right_result.best[kind];

    assign top[kind] = (left.energy == 8'd0 && right.energy == 8'd0) ? '0
                     : (right.energy > left.energy) ? right : left;
  end

  always_ff @(posedge clk) begin
    electron   <= top[0];
    photon     <= top[1];
    pi0        <= top[2];
    energy_sum <= (left_result.full || right_result.full) ? 12'hFFF
                  : 12'(left_result.energy_sum) + 12'(right_result.energy_sum);
    spd_count  <= 4'(left_result.spd_count) + 4'(right_result.spd_count);
    lost_count <= 4'(left_result.lost_count) + 4'(right_result.lost_count);
  end

  // CROSSING TAGS
  logic [STAGES-1:0] valid_pipe;
  logic [11:0]       bcid_pipe [STAGES];
  logic [STAGES-1:0] synced_pipe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_pipe  <= '0;
      synced_pipe <= '0;
    end else begin
      valid_pipe  <= {valid_pipe[STAGES-2:0], candidates_valid};
      synced_pipe <= {synced_pipe[STAGES-2:0], target_synced};
    end
  end

  always_ff @(posedge clk) begin
    bcid_pipe[0] <= target_bcid;
    for (int stage = 1; stage < STAGES; stage++) bcid_pipe[stage] <= bcid_pipe[stage-1];
  end

  assign result_valid  = valid_pipe[STAGES-1];
  assign result_synced = synced_pipe[STAGES-1];
  assign result_bcid   = bcid_pipe[STAGES-1];

endmodule
