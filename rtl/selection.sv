// Highest-energy candidate of each type, energy sum and link counts of one crossing.
module selection
  import board_pkg::*;
(
  input  logic        clk,                // core
  input  logic        rst,

  input  candidate_t  candidates [NUM_LINKS],
  input  logic [NUM_LINKS-1:0][2:0] candidate_member,   // cluster of type k, registered with the candidates
  input  logic [NUM_LINKS-1:0]      candidate_full,     // cluster of energy 0xFF
  input  logic [NUM_LINKS/2-1:0]    candidate_higher,   // link 2n+1 above link 2n in energy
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

  localparam int TYPES   = 3;
  localparam int WIDTH_1 = 7;
  localparam int WIDTH_2 = 4;
  localparam int WIDTH_3 = 2;

  // Candidate b replaces a only with more energy, so the lower link wins a tie.
  function automatic winner_t better(winner_t a, winner_t b);
    return (b.energy > a.energy) ? b : a;
  endfunction

  // LEAVES
  // Only the energy of a word outside the tree is forced to 0. Its address
  // can still reach the top, but only when every energy is 0, and then the
  // last level clears it.
  logic        member [TYPES][NUM_LINKS];
  logic [7:0]  energy [NUM_LINKS];
  logic [13:0] cell_address [NUM_LINKS];
  logic [7:0]  cluster_energy [NUM_LINKS];
  logic        cluster_spd [NUM_LINKS];
  logic        flagged [NUM_LINKS];

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_leaf
    /* verilator lint_off UNUSEDSIGNAL */  // the type comes decoded in candidate_member
    candidate_t candidate;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       cluster;

    assign candidate = candidates[link];
    assign cluster   = candidate.word_class == CLASS_CLUSTER;

    for (genvar kind = 0; kind < TYPES; kind++) begin : g_type
      assign member[kind][link] = candidate_member[link][kind];
    end

    assign energy[link]         = candidate.energy;
    assign cell_address[link]   = candidate.cell_address;
    assign cluster_energy[link] = cluster ? candidate.energy : 8'd0;
    assign cluster_spd[link]    = cluster && candidate.spd;
    assign flagged[link]        = candidate.word_class == CLASS_FLAGGED;
  end

  // LEVEL 1, 14 TO 7
  winner_t    tree_1 [TYPES][WIDTH_1];
  logic [8:0] sum_1 [WIDTH_1];
  logic [1:0] spd_1 [WIDTH_1];
  logic [1:0] lost_1 [WIDTH_1];
  logic [WIDTH_1-1:0] full_1;         // per pair, so the OR of all links waits for level 2

  always_ff @(posedge clk) begin
    for (int node = 0; node < WIDTH_1; node++) begin
      for (int kind = 0; kind < TYPES; kind++) begin
        if (member[kind][2*node+1] && (!member[kind][2*node] || candidate_higher[node]))
          tree_1[kind][node] <= {energy[2*node+1], cell_address[2*node+1]};
        else
          tree_1[kind][node] <= {member[kind][2*node] ? energy[2*node] : 8'd0, cell_address[2*node]};
      end
      sum_1[node]  <= 9'(cluster_energy[2*node]) + 9'(cluster_energy[2*node+1]);
      spd_1[node]  <= 2'(cluster_spd[2*node]) + 2'(cluster_spd[2*node+1]);
      lost_1[node] <= 2'(flagged[2*node]) + 2'(flagged[2*node+1]);
      full_1[node] <= candidate_full[2*node] || candidate_full[2*node+1];
    end
  end

  // LEVEL 2, 7 TO 4
  winner_t     tree_2 [TYPES][WIDTH_2];
  logic [9:0]  sum_2 [WIDTH_2];
  logic [2:0]  spd_2 [WIDTH_2];
  logic [2:0]  lost_2 [WIDTH_2];
  logic        full_2;

  always_ff @(posedge clk) begin
    for (int node = 0; node < WIDTH_2 - 1; node++) begin
      for (int kind = 0; kind < TYPES; kind++)
        tree_2[kind][node] <= better(tree_1[kind][2*node], tree_1[kind][2*node+1]);
      sum_2[node]  <= 10'(sum_1[2*node]) + 10'(sum_1[2*node+1]);
      spd_2[node]  <= 3'(spd_1[2*node]) + 3'(spd_1[2*node+1]);
      lost_2[node] <= 3'(lost_1[2*node]) + 3'(lost_1[2*node+1]);
    end
    for (int kind = 0; kind < TYPES; kind++)
      tree_2[kind][WIDTH_2-1] <= tree_1[kind][WIDTH_1-1];
    sum_2[WIDTH_2-1]  <= 10'(sum_1[WIDTH_1-1]);
    spd_2[WIDTH_2-1]  <= 3'(spd_1[WIDTH_1-1]);
    lost_2[WIDTH_2-1] <= 3'(lost_1[WIDTH_1-1]);
    full_2 <= |full_1;
  end

  // LEVEL 3, 4 TO 2
  winner_t     tree_3 [TYPES][WIDTH_3];
  logic [10:0] sum_3 [WIDTH_3];
  logic [3:0]  spd_3 [WIDTH_3];
  logic [3:0]  lost_3 [WIDTH_3];
  logic        full_3;

  always_ff @(posedge clk) begin
    for (int node = 0; node < WIDTH_3; node++) begin
      for (int kind = 0; kind < TYPES; kind++)
        tree_3[kind][node] <= better(tree_2[kind][2*node], tree_2[kind][2*node+1]);
      sum_3[node]  <= 11'(sum_2[2*node]) + 11'(sum_2[2*node+1]);
      spd_3[node]  <= 4'(spd_2[2*node]) + 4'(spd_2[2*node+1]);
      lost_3[node] <= 4'(lost_2[2*node]) + 4'(lost_2[2*node+1]);
    end
    full_3 <= full_2;
  end

  // LEVEL 4, 2 TO 1
  // The zero test reads the two inputs, not the winner, to keep it beside
  // the compare.
  winner_t top [TYPES];

  for (genvar kind = 0; kind < TYPES; kind++) begin : g_top
    winner_t low;
    winner_t high;

    assign low       = tree_3[kind][0];
    assign high      = tree_3[kind][1];
    assign top[kind] = (low.energy == 8'd0 && high.energy == 8'd0) ? '0 : better(low, high);
  end

  always_ff @(posedge clk) begin
    electron   <= top[0];
    photon     <= top[1];
    pi0        <= top[2];
    energy_sum <= full_3 ? 12'hFFF : 12'(sum_3[0]) + 12'(sum_3[1]);
    spd_count  <= spd_3[0] + spd_3[1];
    lost_count <= lost_3[0] + lost_3[1];
  end

  // CROSSING TAGS
  logic [3:0]  valid_pipe;
  logic [11:0] bcid_pipe [4];
  logic [3:0]  synced_pipe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_pipe  <= '0;
      synced_pipe <= '0;
    end else begin
      valid_pipe  <= {valid_pipe[2:0], candidates_valid};
      synced_pipe <= {synced_pipe[2:0], target_synced};
    end
  end

  always_ff @(posedge clk) begin
    bcid_pipe[0] <= target_bcid;
    for (int stage = 1; stage < 4; stage++) bcid_pipe[stage] <= bcid_pipe[stage-1];
  end

  assign result_valid  = valid_pipe[3];
  assign result_synced = synced_pipe[3];
  assign result_bcid   = bcid_pipe[3];

endmodule
