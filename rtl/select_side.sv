// Three tree levels and partial sums over the seven links of one side.
module select_side
  import board_pkg::*;
(
  input  logic         clk,               // core

  input  candidate_t   candidates [LINKS_PER_SIDE],
  input  logic [LINKS_PER_SIDE-1:0][2:0] candidate_member,
  input  logic [LINKS_PER_SIDE-1:0]      candidate_full,

  output side_result_t result_q
);

  localparam int TYPES   = 3;
  localparam int WIDTH_1 = 4;
  localparam int WIDTH_2 = 2;
  localparam int PAIRS_1 = LINKS_PER_SIDE / 2;

  // Candidate b replaces a only with more energy, so the lower link wins a tie.
  function automatic winner_t better(winner_t a, winner_t b);
    return (b.energy > a.energy) ? b : a;
  endfunction

  // LEAVES
  // Only the energy of a word outside the tree is forced to 0. Its address
  // can still reach the middle, but only when every energy is 0, and then
  // the last level clears it.
  logic        member [TYPES][LINKS_PER_SIDE];
  logic [7:0]  energy [LINKS_PER_SIDE];
  logic [13:0] cell_address [LINKS_PER_SIDE];
  logic [7:0]  cluster_energy [LINKS_PER_SIDE];
  logic        cluster_spd [LINKS_PER_SIDE];
  logic        flagged [LINKS_PER_SIDE];

  for (genvar link = 0; link < LINKS_PER_SIDE; link++) begin : g_leaf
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

  // LEVEL 1, 7 TO 4
  // One compare per pair serves all three types, so this level stays a
  // compare and a select after the route from the slices.
  logic [PAIRS_1-1:0] higher;

  for (genvar node = 0; node < PAIRS_1; node++) begin : g_pair
    assign higher[node] = energy[2*node+1] > energy[2*node];
  end

  winner_t    tree_1 [TYPES][WIDTH_1];
  logic [8:0] sum_1 [WIDTH_1];
  logic [1:0] spd_1 [WIDTH_1];
  logic [1:0] lost_1 [WIDTH_1];
  logic [WIDTH_1-1:0] full_1;

  always_ff @(posedge clk) begin
    for (int node = 0; node < PAIRS_1; node++) begin
      for (int kind = 0; kind < TYPES; kind++) begin
        if (member[kind][2*node+1] && (!member[kind][2*node] || higher[node]))
          tree_1[kind][node] <= {energy[2*node+1], cell_address[2*node+1]};
        else
          tree_1[kind][node] <= {member[kind][2*node] ? energy[2*node] : 8'd0, cell_address[2*node]};
      end
      sum_1[node]  <= 9'(cluster_energy[2*node]) + 9'(cluster_energy[2*node+1]);
      spd_1[node]  <= 2'(cluster_spd[2*node]) + 2'(cluster_spd[2*node+1]);
      lost_1[node] <= 2'(flagged[2*node]) + 2'(flagged[2*node+1]);
      full_1[node] <= candidate_full[2*node] || candidate_full[2*node+1];
    end

    for (int kind = 0; kind < TYPES; kind++)
      tree_1[kind][WIDTH_1-1] <= {member[kind][LINKS_PER_SIDE-1] ? energy[LINKS_PER_SIDE-1] : 8'd0,
                                  cell_address[LINKS_PER_SIDE-1]};
    sum_1[WIDTH_1-1]  <= 9'(cluster_energy[LINKS_PER_SIDE-1]);
    spd_1[WIDTH_1-1]  <= 2'(cluster_spd[LINKS_PER_SIDE-1]);
    lost_1[WIDTH_1-1] <= 2'(flagged[LINKS_PER_SIDE-1]);
    full_1[WIDTH_1-1] <= candidate_full[LINKS_PER_SIDE-1];
  end

  // LEVEL 2, 4 TO 2
  winner_t    tree_2 [TYPES][WIDTH_2];
  logic [9:0] sum_2 [WIDTH_2];
  logic [2:0] spd_2 [WIDTH_2];
  logic [2:0] lost_2 [WIDTH_2];
  logic       full_2;

  always_ff @(posedge clk) begin
    for (int node = 0; node < WIDTH_2; node++) begin
      for (int kind = 0; kind < TYPES; kind++)
        tree_2[kind][node] <= better(tree_1[kind][2*node], tree_1[kind][2*node+1]);
      sum_2[node]  <= 10'(sum_1[2*node]) + 10'(sum_1[2*node+1]);
      spd_2[node]  <= 3'(spd_1[2*node]) + 3'(spd_1[2*node+1]);
      lost_2[node] <= 3'(lost_1[2*node]) + 3'(lost_1[2*node+1]);
    end
    full_2 <= |full_1;
  end

  // LEVEL 3, 2 TO 1
  // These are the only outputs, placed at the inner edge of the side.
  winner_t tree_3 [TYPES];

  for (genvar kind = 0; kind < TYPES; kind++) begin : g_top
    assign tree_3[kind] = better(tree_2[kind][0], tree_2[kind][1]);
  end

  always_ff @(posedge clk) begin
    result_q.best       <= {tree_3[2], tree_3[1], tree_3[0]};
    result_q.energy_sum <= 11'(sum_2[0]) + 11'(sum_2[1]);
    result_q.full       <= full_2;
    result_q.spd_count  <= spd_2[0] + spd_2[1];
    result_q.lost_count <= lost_2[0] + lost_2[1];
  end

endmodule
