// Highest-energy candidate of each type, energy sum and link counts of one crossing.
module selection
  import board_pkg::*;
(
  input  logic        clk,                // core
  input  logic        rst,

  input  candidate_t  candidates [NUM_LINKS],
  input  logic [NUM_LINKS-1:0][2:0] candidate_member,   // cluster of type k, registered with the candidates
  input  logic [NUM_LINKS-1:0]      candidate_full,     // cluster of energy 0xFF
  input  logic        candidates_valid,
  input  logic [11:0] target_bcid,
  input  logic        target_synced,

  output winner_t     electron,
  output winner_t     photon,
  output winner_t     pi0,
  output logic [11:0] energy_sum,
  output logic [3:0]  spd_count,
  output logic [3:0]  lost_count,
  output logic        result_valid,
  output logic [11:0] result_bcid,
  output logic        result_synced
);

  // SIDE SUBTREES
  side_result_t side_result [2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    candidate_t side_candidates [LINKS_PER_SIDE];

    for (genvar link = 0; link < LINKS_PER_SIDE; link++) begin : g_leaf
      assign side_candidates[link] = candidates[side*LINKS_PER_SIDE + link];
    end

    select_side u_side (
      .clk,
      .candidates       (side_candidates),
      .candidate_member (candidate_member[side*LINKS_PER_SIDE +: LINKS_PER_SIDE]),
      .candidate_full   (candidate_full[side*LINKS_PER_SIDE +: LINKS_PER_SIDE]),
      .result_q         (side_result[side])
    );
  end

  // MIDDLE LEVEL
  select_middle u_middle (
    .clk, .rst,
    .left_result  (side_result[0]),
    .right_result (side_result[1]),
    .candidates_valid, .target_bcid, .target_synced,
    .electron, .photon, .pi0, .energy_sum, .spd_count, .lost_count,
    .result_valid, .result_bcid, .result_synced
  );

endmodule
