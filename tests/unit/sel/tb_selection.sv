`timescale 1ns/1fs

module tb_selection;
  import board_pkg::*;

  localparam realtime CORE_HALF = 24.9501ns / 6;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CORE_HALF) clk = ~clk;

  candidate_t  candidates [NUM_LINKS];
  logic        candidates_valid;
  logic [11:0] target_bcid;
  logic        target_synced;
  winner_t     electron, photon, pi0;
  logic [11:0] energy_sum;
  logic [3:0]  spd_count, lost_count;
  logic        result_valid;
  logic [11:0] result_bcid;
  logic        result_synced;

  // Leaf decode as the cell path registers it with the candidates
  logic [NUM_LINKS-1:0][2:0] candidate_member;
  logic [NUM_LINKS-1:0]      candidate_full;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_leaf
    candidate_t candidate;
    assign candidate = candidates[link];
    for (genvar kind = 0; kind < 3; kind++) begin : g_kind
      assign candidate_member[link][kind] = candidate.word_class == CLASS_CLUSTER && candidate.kind == 2'(kind);
    end
    assign candidate_full[link] = candidate.word_class == CLASS_CLUSTER && candidate.energy == 8'hFF;
  end

  selection dut (.*);

  // REFERENCE
  typedef struct packed {
    winner_t     electron;
    winner_t     photon;
    winner_t     pi0;
    logic [11:0] energy_sum;
    logic [3:0]  spd_count;
    logic [3:0]  lost_count;
    logic [11:0] bcid;
    logic        synced;
  } result_t;

  function automatic result_t reference(candidate_t set [NUM_LINKS], logic [11:0] bcid, logic synced);
    result_t     result;
    winner_t     best [3];
    int          sum;
    bit          full;
    result = '0;
    sum    = 0;
    full   = 0;
    for (int kind = 0; kind < 3; kind++) best[kind] = '0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (set[link].word_class == CLASS_FLAGGED) result.lost_count++;
      if (set[link].word_class != CLASS_CLUSTER) continue;
      sum += set[link].energy;
      if (set[link].energy == 8'd255) full = 1;
      if (set[link].spd) result.spd_count++;
      for (int kind = 0; kind < 3; kind++)
        if (set[link].kind == 2'(kind) && set[link].energy > best[kind].energy)
          best[kind] = {set[link].energy, set[link].cell_address};
    end
    result.electron   = best[0];
    result.photon     = best[1];
    result.pi0        = best[2];
    result.energy_sum = full ? 12'd4095 : 12'(sum);
    result.bcid       = bcid;
    result.synced     = synced;
    return result;
  endfunction

  // STIMULUS QUEUE
  result_t expected [$];
  int      passed = 0;
  int      failed = 0;
  int      sent = 0;

  function automatic candidate_t make(word_class_t word_class, int kind, int energy, int address, bit spd);
    candidate_t candidate;
    candidate.word_class   = word_class;
    candidate.kind         = 2'(kind);
    candidate.energy       = 8'(energy);
    candidate.cell_address = 14'(address);
    candidate.spd          = spd;
    return candidate;
  endfunction

  function automatic candidate_t random_candidate(int energy_mode);
    candidate_t candidate;
    int roll;
    roll = $urandom_range(0, 99);
    candidate.word_class = roll < 70 ? CLASS_CLUSTER : roll < 80 ? CLASS_IDLE : roll < 90 ? CLASS_MASKED : CLASS_FLAGGED;
    candidate.kind = candidate.word_class == CLASS_IDLE ? TYPE_IDLE :
                     candidate.word_class == CLASS_CLUSTER ? 2'($urandom_range(0, 2)) : 2'($urandom_range(0, 3));
    case (energy_mode)
      0:       candidate.energy = 8'($urandom_range(0, 255));
      1:       candidate.energy = 8'($urandom_range(0, 3) * 85);
      default: candidate.energy = 8'($urandom_range(250, 254));
    endcase
    candidate.cell_address = 14'($urandom);
    candidate.spd          = 1'($urandom);
    return candidate;
  endfunction

  // One set per call, driven for one cycle with candidates_valid.
  task automatic drive(candidate_t set [NUM_LINKS], int hold_cycles);
    logic [11:0] bcid;
    logic        synced;
    bcid   = 12'($urandom_range(0, ORBIT - 1));
    synced = 1'($urandom);
    @(negedge clk);
    candidates       = set;
    candidates_valid = 1'b1;
    target_bcid      = bcid;
    target_synced    = synced;
    expected.push_back(reference(set, bcid, synced));
    sent++;
    for (int cycle = 0; cycle < hold_cycles; cycle++) begin
      @(negedge clk);
      candidates_valid = 1'b0;
    end
  endtask

  // CHECKER
  // Ages count the edges since each valid set, so a result four cycles
  // after its candidates reads 4.
  int cycles_since_valid [$];

  always @(posedge clk) begin
    if (!rst) begin
      for (int index = 0; index < cycles_since_valid.size(); index++)
        cycles_since_valid[index]++;
      if (candidates_valid) cycles_since_valid.push_back(1);
    end
  end

  always @(negedge clk) begin
    if (!rst && result_valid) begin
      result_t want;
      result_t got;
      int      latency;
      want    = expected.pop_front();
      latency = cycles_since_valid.pop_front();
      got     = {electron, photon, pi0, energy_sum, spd_count, lost_count, result_bcid, result_synced};
      if (got === want && latency == 4) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("FAIL result %0d: latency %0d, got %h, expected %h", passed + failed, latency, got, want);
      end
    end
  end

  // DIRECTED SETS
  candidate_t set [NUM_LINKS];

  task automatic fill(word_class_t word_class, int kind, int energy);
    for (int link = 0; link < NUM_LINKS; link++)
      set[link] = make(word_class, kind, energy, 100 + link, 1'b0);
  endtask

  initial begin
    candidates_valid = 1'b0;
    target_bcid      = '0;
    target_synced    = 1'b0;
    fill(CLASS_IDLE, 3, 0);
    candidates = set;
    repeat (5) @(posedge clk);
    rst = 1'b0;

    // equal energies, the lowest link wins
    fill(CLASS_CLUSTER, 0, 77);
    drive(set, 3);
    for (int low = 0; low < NUM_LINKS; low++) begin
      for (int high = low + 1; high < NUM_LINKS; high++) begin
        fill(CLASS_CLUSTER, 1, 10);
        set[low]  = make(CLASS_CLUSTER, 1, 200, 1000 + low, 1'b0);
        set[high] = make(CLASS_CLUSTER, 1, 200, 1000 + high, 1'b0);
        drive(set, 1);
      end
    end

    // words outside the trees carry the most energy
    for (int link = 0; link < NUM_LINKS; link++) begin
      fill(CLASS_CLUSTER, 2, 20);
      set[link] = make(CLASS_MASKED, 2, 254, 3000 + link, 1'b1);
      drive(set, 1);
      set[link] = make(CLASS_FLAGGED, 2, 254, 3000 + link, 1'b1);
      drive(set, 1);
      set[link] = make(CLASS_IDLE, 3, 254, 3000 + link, 1'b1);
      drive(set, 1);
      set[link] = make(CLASS_CLUSTER, 0, 254, 3000 + link, 1'b1);
      drive(set, 1);
    end

    // full scale forces the sum only for a cluster word
    for (int link = 0; link < NUM_LINKS; link++) begin
      fill(CLASS_CLUSTER, 0, 1);
      set[link] = make(CLASS_CLUSTER, link % 3, 255, 5, 1'b0);
      drive(set, 1);
      set[link] = make(CLASS_MASKED, link % 3, 255, 5, 1'b0);
      drive(set, 1);
      set[link] = make(CLASS_FLAGGED, link % 3, 255, 5, 1'b0);
      drive(set, 1);
    end
    fill(CLASS_CLUSTER, 1, 254);
    drive(set, 1);

    // counts at both ends, and energy-0 winners with an address
    fill(CLASS_FLAGGED, 0, 9);
    drive(set, 1);
    for (int link = 0; link < NUM_LINKS; link++) set[link] = make(CLASS_CLUSTER, 2, 0, 7 + link, 1'b1);
    drive(set, 1);
    fill(CLASS_MASKED, 1, 9);
    for (int link = 0; link < NUM_LINKS; link++) set[link].spd = 1'b1;
    drive(set, 1);

    // random sets, some back to back, some one per crossing
    for (int count = 0; count < 3000; count++) begin
      int mode;
      mode = $urandom_range(0, 2);
      for (int link = 0; link < NUM_LINKS; link++) set[link] = random_candidate(mode);
      drive(set, (count % 2 == 0) ? 1 : 3);
    end

    repeat (10) @(posedge clk);
    if (expected.size() != 0) begin
      failed += expected.size();
      $display("FAIL %0d results never appeared", expected.size());
    end
    if (passed + failed != sent) begin
      failed++;
      $display("FAIL %0d sets sent, %0d results", sent, passed + failed);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "selection unit test failed");
    $finish;
  end

endmodule
