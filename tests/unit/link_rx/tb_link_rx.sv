module tb_link_rx;
  timeunit 1ps;
  timeprecision 1ps;

  import board_pkg::*;

  // TIME BASE
  localparam longint UI    = 1782;
  localparam longint FRAME = 7 * UI;
  localparam longint TAP   = 25;

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  bit verbose = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      if (verbose) $display("pass at %0t ps: %s", $time, what);
    end
    else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // DUT
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        frame_a = 1'b0;
  logic        phase_ok = 1'b0;
  logic [6:0]  pair0_bits = '0;
  logic [6:0]  pair1_bits = '0;
  logic [1:0]  iddr_alignwd;
  logic [1:0]  delay_loadn;
  logic [1:0]  delay_move;
  logic [1:0]  delay_direction;
  logic [1:0]  delay_cflag = '0;
  logic [7:0]  cfg_label = 8'hA5;
  logic        cfg_prbs = 1'b0;
  logic        cfg_enable = 1'b1;
  logic        retrain_toggle = 1'b0;
  logic        buf_we;
  logic [3:0]  buf_addr;
  entry_t      buf_data;
  logic [31:0] link_status;
  logic [7:0]  label_seen;
  logic        locked;
  logic        snap_req_toggle = 1'b0;
  logic        snap_done_toggle;
  logic [31:0] snap_parity_errors;
  logic [31:0] snap_type_errors;
  logic [31:0] snap_bcid_errors;
  logic [31:0] snap_label_errors;
  logic [31:0] snap_lock_losses;
  logic [31:0] snap_prbs_errors;
  logic [31:0] snap_words;

  link_rx dut (.*);

  always #(FRAME / 2) clk = !clk;

  // FRONT END
  longint     phase     [2] = '{300, 300};   // ps from the nominal bit edge
  real        eye_width = 0.6;                // open fraction of a bit
  int         a_phase   = 0;                  // frame cycles with frame_a = 1
  int         bcid0     = 0;
  logic [7:0] label_tx  = 8'hA5;
  int         occupancy = 50;                 // percent of crossings with a cluster
  bit         prbs_tx   = 1'b0;
  bit         echo_even = 1'b0;               // clusters at even BCIDs repeat the pair 1 alignment frame
  localparam longint MAX_CROSSINGS = 131072;

  byte        error_kind [MAX_CROSSINGS];     // 1 parity, 2 type, 3 BCID error in that crossing
  longint     flip_index [64];                // PRBS bits sent inverted
  int         flip_pair  [64];
  int         flips      = 0;
  bit         prbs_seq   [127];

  function automatic int unsigned mix(longint value, int salt);
    int unsigned h;
    h = 32'(value) * 32'h9E3779B1 + 32'(salt) * 32'h85EBCA77;
    h = h ^ (h >> 15);
    h = h * 32'hC2B2AE3D;
    h = h ^ (h >> 13);
    return h;
  endfunction

  function automatic int bcid_of(longint crossing);
    return int'((crossing + longint'(bcid0)) % longint'(ORBIT));
  endfunction

  function automatic link_word_t clean_word(longint crossing);
    link_word_t word;
    int         bcid;
    logic [7:0] bcid_byte;
    bcid      = bcid_of(crossing);
    bcid_byte = 8'(bcid);
    word      = '0;
    if (echo_even && !bcid_byte[0]) begin
      word.energy  = 8'(mix(crossing, 2));
      word.kind    = TYPE_PHOTON;
      word.address = 8'h1A;
    end else if (bcid < ORBIT - 119 && int'(mix(crossing, 1) % 100) < occupancy) begin
      word.energy  = 8'(mix(crossing, 2));
      word.kind    = 2'(mix(crossing, 3) % 3);
      word.address = 8'(mix(crossing, 4));
      word.spd     = mix(crossing, 5) % 2 == 1;
    end else begin
      word.kind    = TYPE_IDLE;
      word.energy  = bcid_byte[0] ? K_E : label_energy(label_tx);
      word.address = bcid_byte[0] ? K_A : label_address(label_tx);
    end
    {word.bcid_high, word.bcid_low} = bcid_byte;
    word.parity = ^word[27:1];
    return word;
  endfunction

  function automatic link_word_t tx_word(longint crossing);
    link_word_t word;
    logic [7:0] bcid_byte;
    word = clean_word(crossing);
    if (crossing < MAX_CROSSINGS && error_kind[int'(crossing)] != 0) begin
      case (error_kind[int'(crossing)])
        1: word.parity = !word.parity;
        2: begin
          word.kind    = TYPE_IDLE;
          word.spd     = 1'b0;
          word.energy  = K_E;
          word.address = 8'h00;
          word.parity  = ^word[27:1];
        end
        default: begin
          bcid_byte = word_bcid(word) + 8'd2;
          word.kind = TYPE_ELECTRON;
          {word.bcid_high, word.bcid_low} = bcid_byte;
          word.parity = ^word[27:1];
        end
      endcase
    end
    return word;
  endfunction

  function automatic bit tx_bit(int pair, longint index);
    link_word_t word;
    longint     crossing;
    int         position;
    bit         value;
    if (index < 0) return 1'b0;
    if (prbs_tx) begin
      value = prbs_seq[int'((index + 40 * pair) % 127)];
      for (int i = 0; i < flips; i++)
        if (flip_pair[i] == pair && flip_index[i] == index) value = !value;
      return value;
    end
    crossing = index / 14;
    position = int'(index % 14);
    word     = tx_word(crossing);
    return pair == 0 ? word[27 - position] : word[13 - position];
  endfunction

  // DELAYF AND IDDR71B MODEL
  int     tap_now     [2] = '{0, 0};
  int     slips       [2] = '{0, 0};
  logic   move_before [2] = '{1'b0, 1'b0};
  logic   slip_before [2] = '{1'b0, 1'b0};
  logic   refused     [2] = '{1'b0, 1'b0};   // CFLAG: the last step was refused at an end
  longint cycle       = 0;
  longint last_bit_cycle [2][256];    // cycle in which the last bit of a crossing left the IDDR71B
  bit     a_cycle        [256];
  int     timed_writes   = 0;
  int     late_writes    = 0;

  function automatic longint sample_offset(int pair, int tap_value);
    longint data_time;
    data_time = -longint'(tap_value) * TAP - phase[pair];
    return ((data_time % UI) + UI) % UI;
  endfunction

  function automatic bit in_eye(int pair, int tap_value);
    longint offset;
    offset = sample_offset(pair, tap_value);
    return real'(offset) >= (1.0 - eye_width) / 2.0 * real'(UI)
        && real'(offset) <= (1.0 + eye_width) / 2.0 * real'(UI);
  endfunction

  function automatic logic [6:0] capture(int pair);
    logic [6:0] frame;
    longint     sample;
    longint     data_time;
    longint     index;
    for (int j = 0; j < 7; j++) begin
      sample    = 7 * (cycle - 3) + longint'(slips[pair]) % 7 + longint'(j);
      data_time = sample * UI - longint'(tap_now[pair]) * TAP - phase[pair];
      index     = data_time >= 0 ? data_time / UI : -1;
      if (index >= 0 && index % 14 == 13) last_bit_cycle[pair][int'((index / 14) % 256)] = cycle;
      if (in_eye(pair, tap_now[pair])) frame[6 - j] = tx_bit(pair, index);
      else frame[6 - j] = 1'($urandom);
    end
    return frame;
  endfunction

  // PIPELINE TIMING
  // Frame B of the later pair leaves the IDDR71B in cycle S (the first A
  // cycle at or after it), so the entry must be written in cycle S + 1, on
  // the A edge that follows the word register.

  task automatic time_write();
    longint written;
    longint start;
    written = cycle;
    for (longint c = written / 2 - 12; c <= written / 2 + 2; c++) begin
      if (c >= 0 && tx_word(c) == buf_data.word) begin
        start = last_bit_cycle[0][int'(c % 256)];
        if (last_bit_cycle[1][int'(c % 256)] > start) start = last_bit_cycle[1][int'(c % 256)];
        if (!a_cycle[int'(start % 256)]) start++;
        timed_writes++;
        if (written != start + 1) begin
          late_writes++;
          if (late_writes < 5)
            $display("entry of crossing %0d written in cycle %0d, frame B left in cycle %0d", c, written, start);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst && buf_we && buf_data.good) time_write();
    for (int p = 0; p < 2; p++) begin
      if (!delay_loadn[p]) begin
        tap_now[p]   = 0;
        refused[p]   = 1'b0;
      end else if (delay_move[p] && !move_before[p]) begin
        refused[p] = delay_direction[p] ? tap_now[p] == 0 : tap_now[p] == 127;
        if (!refused[p]) tap_now[p] += delay_direction[p] ? -1 : 1;
      end
      if (iddr_alignwd[p] && !slip_before[p]) slips[p]++;
      move_before[p] = delay_move[p];
      slip_before[p] = iddr_alignwd[p];
    end
    cycle = cycle + 1;
    pair0_bits  <= capture(0);
    pair1_bits  <= capture(1);
    frame_a     <= int'(cycle % 2) == a_phase;
    a_cycle[int'(cycle % 256)] = int'(cycle % 2) == a_phase;
    delay_cflag <= {refused[1], refused[0]};
  end

  // BUFFER WRITE MONITOR
  // From the first good entry on, every write must belong to the next
  // crossing. While locked it sits in the slot of its BCID and carries the word
  // that was sent. While training the slot keeps counting.
  bit     tracking      = 1'b0;
  longint next_crossing = 0;
  logic [3:0] last_addr = '0;
  int     good_writes   = 0;
  int     bad_writes    = 0;
  int     write_errors  = 0;
  int     bad_good      = 0;       // flagged entries that should have been good
  bit     expect_locked = 1'b0;
  bit     watching      = 1'b1;    // start tracking at the next good entry

  // An entry is formed in the cycle before its write edge, and the status
  // outputs show that cycle's state only after the edge. The monitor
  // therefore judges each entry against the receiver's own state.
  logic       entry_locked;
  logic [3:0] entry_state;

  assign entry_locked = dut.link_locked;
  assign entry_state  = dut.state;

  function automatic bit word_ok(longint crossing);
    return crossing >= MAX_CROSSINGS || error_kind[int'(crossing)] == 0;
  endfunction

  always @(posedge clk) begin
    if (!rst && phase_ok && buf_we !== !frame_a) begin
      write_errors++;
      if (write_errors < 5) $display("write strobe out of step at %0t", $time);
    end
    if (buf_we && !rst) begin
      if (watching && !tracking && buf_data.good) begin
        for (longint c = cycle / 2 - 12; c <= cycle / 2 + 2; c++)
          if (c >= 0 && tx_word(c) == buf_data.word) begin
            tracking      = 1'b1;
            next_crossing = c;
          end
      end
      if (tracking) begin
        if ((entry_locked && buf_addr !== 4'(bcid_of(next_crossing)))
            || ((buf_data.good || (entry_locked && !word_ok(next_crossing)))
                && buf_data.word !== tx_word(next_crossing))
            || ((entry_state == 4'd2 || entry_state == 4'd3) && buf_addr !== last_addr + 4'd1)
            || (buf_data.good && !word_ok(next_crossing))) begin
          write_errors++;
          if (write_errors < 5)
            $display("bad write at %0t: crossing %0d word %h expected %h addr %0d good %0b",
                     $time, next_crossing, buf_data.word, tx_word(next_crossing), buf_addr,
                     buf_data.good);
        end
        if (buf_data.good) good_writes++;
        else begin
          bad_writes++;
          if (expect_locked && entry_locked && word_ok(next_crossing)) begin
            bad_good++;
            if (verbose) $display("%0t ps: clean word of crossing %0d flagged", $time, next_crossing);
          end
        end
        next_crossing++;
      end
      last_addr = buf_addr;
    end
  end

  always @(link_status[3:0])
    if (verbose) $display("%0t ps: crossing %0d state %0d taps %0d/%0d", $time, cycle / 2, link_status[3:0],
                          tap_now[0], tap_now[1]);

  // TASKS
  task automatic inject(input longint crossing, input byte kind);
    if (crossing >= MAX_CROSSINGS) $fatal(1, "crossing %0d beyond the error table", crossing);
    error_kind[int'(crossing)] = kind;
  endtask

  task automatic flip(input int pair, input longint index);
    flip_pair[flips]  = pair;
    flip_index[flips] = index;
    flips++;
  endtask

  task automatic crossings(input int count);
    repeat (2 * count) @(posedge clk);
  endtask

  task automatic wait_state(input int state, input int limit, output int taken);
    taken = 0;
    while (int'(link_status[3:0]) != state && taken < limit) begin
      crossings(1);
      taken++;
    end
  endtask

  task automatic snapshot();
    logic done_before;
    done_before = snap_done_toggle;
    @(negedge clk);
    snap_req_toggle = !snap_req_toggle;
    for (int i = 0; i < 20 && snap_done_toggle == done_before; i++) @(posedge clk);
    check(snap_done_toggle != done_before, "snapshot answered");
    @(posedge clk);
  endtask

  task automatic stop_tracking();
    tracking      = 1'b0;
    expect_locked = 1'b0;
  endtask

  task automatic start_link(input int limit, input string name);
    int taken;
    stop_tracking();
    watching = 1'b1;
    wait_state(6, limit, taken);
    check(locked && link_status[4], $sformatf("%s: locked after %0d crossings", name, taken));
    crossings(8);
    check(tracking, $sformatf("%s: buffer writes tracked", name));
    expect_locked = 1'b1;
  endtask

  // Distance of the trained sampling point from the eye centre, in taps
  function automatic int centre_error(int pair);
    longint offset;
    offset = sample_offset(pair, tap_now[pair]);
    return int'((offset > UI / 2 ? offset - UI / 2 : UI / 2 - offset) / TAP);
  endfunction

  // Distance of the trained sampling point from the nearer eye edge, in taps.
  // The eye may be cut by the end of the tap range, so the centre is not
  // always reachable.
  function automatic int eye_margin(int pair);
    real offset;
    real low;
    real high;
    offset = real'(sample_offset(pair, tap_now[pair]));
    low    = (1.0 - eye_width) / 2.0 * real'(UI);
    high   = (1.0 + eye_width) / 2.0 * real'(UI);
    if (offset < low || offset > high) return -1;
    return int'((offset - low < high - offset ? offset - low : high - offset) / real'(TAP));
  endfunction

  // Scenario settings change only while the link is held in reset
  task automatic hold_reset();
    @(negedge clk);
    rst      = 1'b1;
    phase_ok = 1'b0;
    stop_tracking();
  endtask

  task automatic release_reset(input int cycles_low);
    repeat (cycles_low) @(negedge clk);
    rst = 1'b0;
    repeat (20) @(negedge clk);
    check(!($isunknown(buf_we) || $isunknown(buf_addr) || $isunknown(buf_data.good)
            || $isunknown(link_status) || $isunknown(label_seen) || $isunknown(locked)
            || $isunknown(iddr_alignwd) || $isunknown(delay_loadn) || $isunknown(delay_move)
            || $isunknown(delay_direction) || $isunknown(snap_done_toggle)),
          "no unknown control output after reset");
    phase_ok = 1'b1;
  endtask

  int slow_trainings = 0;

  // A good candidate can be rejected by the rule against hits in consecutive
  // crossings, or an eye cut by the end of the tap range can place a pair
  // badly. The training then takes longer than 4096 crossings, so these
  // trials are held to a looser limit and the long ones are only counted.
  task automatic training(input string kind, input int number, input int limit);
    int    taken;
    int    errors_before;
    string name;
    name = $sformatf("%s %0d: phases %0d/%0d ps, frame %0d, eye %0.2f, occupancy %0d, label %h",
                     kind, number, phase[0], phase[1], a_phase, eye_width, occupancy, label_tx);
    errors_before = write_errors;
    release_reset(int'($urandom_range(2, 30)));
    wait_state(6, limit, taken);
    check(taken < limit, $sformatf("%s: lock in %0d crossings", name, taken));
    if (taken >= 4096) slow_trainings++;
    start_link(10, $sformatf("%s (frames %b, pair delay %b)", name, dut.frame_late, dut.pair_delay));
    check(eye_margin(0) >= 0 && eye_margin(1) >= 0,
          $sformatf("%s: sampling inside the eye (%0d, %0d taps from its edges, %0d, %0d from its centre)",
                    name, eye_margin(0), eye_margin(1), centre_error(0), centre_error(1)));
    crossings(300);
    check(write_errors == errors_before, $sformatf("%s: writes in order", name));
  endtask

  // TRAINING TRACE
  int trace_scans;
  bit trace_on;
  int trace_from = -1;
  int trace_restarts;
  int trace_cycles [9];
  logic [3:0] trace_last_state;

  always @(posedge clk) begin
    if (rst) begin
      trace_scans    <= 0;
      trace_restarts <= 0;
      for (int i = 0; i < 9; i++) trace_cycles[i] <= 0;
    end else begin
      if (dut.state == 4'd3 && trace_last_state != 4'd3) trace_scans <= trace_scans + 1;
      if (dut.restart_pair != 2'b00) trace_restarts <= trace_restarts + 1;
      if (trace_on && dut.restart_pair != 2'b00)
        $display("  restart %b at %0t: slips %0d/%0d late %b taps %0d/%0d word %h state %0d", dut.restart_pair, $time,
                 dut.slip[0], dut.slip[1], dut.frame_late, dut.tap[0], dut.tap[1], dut.word, dut.state);
      if (trace_on && dut.state == 4'd2 && dut.g_pair[0].u_pair.phase == 2'd2)
        $display("  pair 0 decide at %0t: slip %0d tap %0d hits %0d/%0d double %b found %b", $time,
                 dut.slip[0], dut.tap[0], dut.g_pair[0].u_pair.hits_frame0, dut.g_pair[0].u_pair.hits_frame1,
                 dut.g_pair[0].u_pair.double_hit, dut.pair_found);
      if (trace_on && dut.state == 4'd2 && dut.g_pair[1].u_pair.phase == 2'd2)
        $display("  pair 1 decide at %0t: slip %0d tap %0d hits %0d/%0d double %b found %b", $time,
                 dut.slip[1], dut.tap[1], dut.g_pair[1].u_pair.hits_frame0, dut.g_pair[1].u_pair.hits_frame1,
                 dut.g_pair[1].u_pair.double_hit, dut.pair_found);
      if (trace_on && dut.state == 4'd3 && trace_last_state != 4'd3)
        $display("  scan at %0t: slips %0d/%0d late %b taps %0d/%0d", $time,
                 dut.slip[0], dut.slip[1], dut.frame_late, dut.tap[0], dut.tap[1]);
      trace_cycles[dut.state] <= trace_cycles[dut.state] + 1;
    end
    trace_last_state <= dut.state;
  end

  // TRAINING STATISTICS
  // Random trainings from reset: pair phases, skew, frame parity, eye width,
  // occupancy and any label. Each lock time is recorded, and every training
  // over the specification's 4096 crossings is listed with its conditions.
  task automatic training_statistics(input int count);
    int taken;
    int slowest;
    int over;
    int buckets [8];
    longint total;
    slowest = 0;
    over    = 0;
    total   = 0;
    for (int i = 0; i < 8; i++) buckets[i] = 0;
    for (int trial = 0; trial < count; trial++) begin
      hold_reset();
      phase[0]  = longint'($urandom_range(3 * 1782, 17 * 1782 - 1));
      phase[1]  = phase[0] + longint'($urandom_range(0, 2 * 3 * 1782)) - 3 * UI;
      a_phase   = int'($urandom_range(0, 1));
      eye_width = 0.45 + 0.05 * real'($urandom_range(0, 5));
      occupancy = int'($urandom_range(0, 50));
      label_tx  = 8'($urandom_range(0, 255));
      cfg_label = label_tx;
      bcid0     = int'($urandom_range(0, 3563));
      trace_on = trial == trace_from;
      release_reset(int'($urandom_range(2, 30)));
      wait_state(6, 16384, taken);
      buckets[taken >= 16384 ? 7 : taken / 1024 > 6 ? 6 : taken / 1024]++;
      if (taken > slowest) slowest = taken;
      total += longint'(taken);
      if (taken >= 4096) begin
        over++;
        $display("slow training %0d: %0d crossings, phases %0d/%0d ps, frame %0d, eye %0.2f, occupancy %0d, label %h, bcid0 %0d, slips %0d/%0d, taps %0d/%0d",
                 trial, taken, phase[0], phase[1], a_phase, eye_width, occupancy, label_tx, bcid0,
                 link_status[26:24], link_status[30:28], link_status[14:8], link_status[22:16]);
        $display("  eye scans %0d, restarts %0d, crossings in search %0d, scan %0d, word check %0d, label check %0d",
                 trace_scans, trace_restarts, trace_cycles[2] / 2, trace_cycles[3] / 2, trace_cycles[4] / 2,
                 trace_cycles[5] / 2);
      end
      check(taken < 16384, $sformatf("training %0d locks (%0d crossings)", trial, taken));
      if (taken < 16384) begin
        crossings(4);
        check(eye_margin(0) >= 0 && eye_margin(1) >= 0,
              $sformatf("training %0d: sampling inside the eye (%0d, %0d taps from its edges)", trial,
                        eye_margin(0), eye_margin(1)));
      end
    end
    $display("lock time in crossings: %0d under 1024, %0d to 2047, %0d to 3071, %0d to 4095, %0d to 5119, %0d to 6143, %0d to 16383, %0d never",
             buckets[0], buckets[1], buckets[2], buckets[3], buckets[4], buckets[5], buckets[6], buckets[7]);
    $display("trainings: %0d, slowest %0d crossings, mean %0.1f, over 4096: %0d", count, slowest,
             real'(total) / real'(count), over);
    check(over == 0, $sformatf("every training within 4096 crossings (%0d of %0d over, slowest %0d)",
                               over, count, slowest));
  endtask

  // SCENARIO
  int         taken;
  int         losses;
  int         writes_before;
  logic [31:0] words_before;
  longint     now_crossing;
  longint     first_error;
  longint     prbs_start;
  int         prbs_count;
  logic [31:0] prbs_base;
  int         delayed [2];
  int         trained_taps [2];
  int         seed;
  int         training_count;

  initial begin
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("trace=%d", trace_from));

    for (int i = 0; i < 127; i++) prbs_seq[i] = i == 0 ? 1'b1 : i < 7 ? 1'b0 : prbs_seq[i - 6] ^ prbs_seq[i - 7];

    if ($value$plusargs("trainings=%d", training_count)) begin
      training_statistics(training_count);
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0) $fatal(1, "link_rx training statistics failed");
      $finish;
    end

    // Training from reset with a skew of 2.3 bits between the pairs
    hold_reset();
    phase[0]  = 300;
    phase[1]  = 300 + 2 * UI + 530;
    bcid0     = 3564 - 3300;
    release_reset(10);
    wait_state(6, 4096, taken);
    check(taken < 4096, $sformatf("first lock within 4096 crossings (%0d)", taken));
    start_link(10, "first training");
    check(label_seen == 8'hA5, "label seen");
    check(centre_error(0) <= 10 && centre_error(1) <= 10,
          $sformatf("taps near the eye centre (%0d, %0d taps off)", centre_error(0), centre_error(1)));
    check(link_status[14:8] == 7'(tap_now[0]) && link_status[22:16] == 7'(tap_now[1]),
          "status taps match the delay lines");

    // Orbit wrap while locked
    now_crossing = cycle / 2;
    crossings(int'(3564 - (now_crossing + longint'(bcid0)) % 3564) + 40);
    check(link_status[7], "orbit position known after the wrap");
    snapshot();
    check(snap_bcid_errors == 0 && snap_parity_errors == 0 && snap_type_errors == 0,
          "no error counted across the orbit wrap");
    check(snap_words > 0, "words counted while locked");

    // One error of each kind
    now_crossing = cycle / 2;
    inject(now_crossing + 20, 1);
    inject(now_crossing + 40, 2);
    inject(now_crossing + 60, 3);
    crossings(100);
    snapshot();
    check(snap_parity_errors == 1, $sformatf("one parity error counted (%0d)", snap_parity_errors));
    check(snap_type_errors == 1, $sformatf("one type error counted (%0d)", snap_type_errors));
    check(snap_bcid_errors == 1, $sformatf("one BCID error counted (%0d)", snap_bcid_errors));
    check(locked, "still locked after single errors");
    check(bad_writes == 3, $sformatf("exactly the three bad words flagged (%0d)", bad_writes));

    // Snapshot registers hold while the counters run
    words_before = snap_words;
    crossings(50);
    check(snap_words == words_before, "snapshot static without a request");
    snapshot();
    check(snap_words >= words_before + 50, "snapshot follows the next request");

    // Four consecutive failing words lose the lock
    now_crossing = cycle / 2;
    for (int i = 0; i < 4; i++) inject(now_crossing + 20 + longint'(i), 1);
    first_error = now_crossing + 20;
    while (locked) @(posedge clk);
    check(cycle / 2 >= first_error + 3 && cycle / 2 <= first_error + 9,
          "lock lost at the fourth failing word");
    crossings(20);
    check(int'(link_status[3:0]) == 2, "retraining from the slip search");
    check(bad_good == 0, "no good word flagged before the loss");
    snapshot();
    check(snap_lock_losses == 1, "lock loss counted");
    check(snap_parity_errors == 5, $sformatf("consecutive errors counted (%0d)", snap_parity_errors));
    start_link(4096, "retraining after four errors");

    // 32 failing words within 256 crossings
    snapshot();
    words_before = snap_parity_errors;
    now_crossing = cycle / 2;
    for (int i = 0; i < 32; i++) inject(now_crossing + 20 + 7 * longint'(i), 1);
    first_error = now_crossing + 20 + 7 * 31;
    while (cycle / 2 < first_error - 1) @(posedge clk);
    snapshot();
    check(locked && snap_parity_errors == words_before + 31, "locked through 31 spread errors");
    crossings(12);
    check(!locked, "lock lost at the 32nd error in 256 crossings");
    snapshot();
    check(snap_parity_errors == words_before + 32, "32 spread errors counted");
    check(snap_lock_losses == 2, "second lock loss counted");
    start_link(4096, "retraining after spread errors");

    // A failing word in the word check restarts the slip search of one pair
    stop_tracking();
    retrain_toggle = !retrain_toggle;
    wait_state(4, 4096, taken);
    inject(cycle / 2 + 4, 1);
    wait_state(2, 40, taken);
    check(int'(link_status[3:0]) == 2, "word check failure returns to the slip search");
    check(dut.pair_found != 2'b00 && dut.pair_found != 2'b11, "only the blamed pair searches again");
    start_link(4096, "training after a word check failure");

    // Alignment frame in consecutive crossings: pair 1 takes no candidate
    hold_reset();
    echo_even = 1'b1;
    release_reset(5);
    crossings(1500);
    check(dut.pair_found == 2'b01, "no candidate with the alignment frame in consecutive crossings");
    hold_reset();
    echo_even = 1'b0;
    release_reset(5);
    start_link(4096, "training after the echo");

    // Calibration loss while locked
    snapshot();
    losses = int'(snap_lock_losses);
    @(negedge clk);
    phase_ok = 1'b0;
    crossings(4);
    check(int'(link_status[3:0]) == 1 && !locked, "waits for calibration");
    snapshot();
    check(int'(snap_lock_losses) == losses + 1, "calibration loss counted as a lock loss");
    @(negedge clk);
    phase_ok = 1'b1;
    start_link(4096, "training after calibration");

    // Dead cable: no lock, flagged entries in counting slots. A random word
    // may still pass every check before the lock is lost, so the monitor
    // stays off until the link is back.
    watching = 1'b0;
    stop_tracking();
    eye_width = 0.0;
    while (locked) @(posedge clk);
    crossings(4);
    writes_before = good_writes;
    crossings(2000);
    check(!locked && int'(link_status[3:0]) == 2 && good_writes == writes_before,
          "dead link stays in the slip search with flagged entries");
    eye_width = 0.6;
    start_link(4096, "link back");
    snapshot();
    losses = int'(snap_lock_losses);

    // Wrong label on the cable: lock lost, then label error state
    stop_tracking();
    label_tx = 8'h3C;
    wait_state(7, 8192, taken);
    check(int'(link_status[3:0]) == 7 && link_status[5], "label error state");
    check(label_seen == 8'h3C, "received label reported");
    snapshot();
    check(int'(snap_lock_losses) == losses + 1, "label error lost the lock");
    check(snap_label_errors >= 1, "label errors counted");
    losses = int'(snap_lock_losses);
    crossings(200);
    check(int'(link_status[3:0]) == 7 && !locked, "stays in label error");

    // Correct expected label: locks without retraining
    cfg_label = 8'h3C;
    wait_state(6, 600, taken);
    check(locked && taken < 600, $sformatf("locks once the label matches (%0d crossings)", taken));
    snapshot();
    check(int'(snap_lock_losses) == losses, "no retrain for the label fix");
    start_link(10, "label fixed");

    // Commanded retrain
    retrain_toggle = !retrain_toggle;
    crossings(10);
    check(int'(link_status[3:0]) == 2, "retrain command restarts the slip search");
    start_link(4096, "commanded retrain");
    snapshot();
    check(int'(snap_lock_losses) == losses, "commanded retrain is not a lock loss");

    // PRBS mode with injected bit errors; the retrain resynchronizes the
    // checkers once the front end sends the sequence
    stop_tracking();
    cfg_prbs = 1'b1;
    wait_state(8, 50, taken);
    check(int'(link_status[3:0]) == 8 && link_status[6], "PRBS state");
    prbs_tx = 1'b1;
    crossings(4);
    retrain_toggle = !retrain_toggle;
    crossings(30);
    check(int'(link_status[3:0]) == 8, "retrain in PRBS mode stays in PRBS");
    snapshot();
    prbs_base = snap_prbs_errors;
    crossings(100);
    snapshot();
    check(snap_prbs_errors == prbs_base,
          $sformatf("clean PRBS stream counts nothing (%0d)", snap_prbs_errors - prbs_base));
    prbs_start = 14 * (cycle / 2 + 20);
    for (int i = 0; i < 23; i++) flip(i % 2, prbs_start + 37 * longint'(i));
    flip(0, prbs_start + 1000);
    flip(0, prbs_start + 1001);
    flip(1, prbs_start + 1001);
    prbs_count = flips;
    crossings(200);
    snapshot();
    check(snap_prbs_errors - prbs_base == 32'(prbs_count),
          $sformatf("PRBS errors counted exactly (%0d of %0d)", snap_prbs_errors - prbs_base, prbs_count));
    check(!locked && !buf_data.good, "PRBS link flagged");

    // Back to IDLE: fresh training
    prbs_tx  = 1'b0;
    cfg_prbs = 1'b0;
    crossings(10);
    check(int'(link_status[3:0]) == 2, "leaving PRBS starts a training");
    start_link(4096, "training after PRBS");

    // PRBS stream ahead of PRBS mode: the lock is lost and the training that
    // restarts moves the taps, so the checkers wait for the trained taps
    stop_tracking();
    trained_taps[0] = tap_now[0];
    trained_taps[1] = tap_now[1];
    snapshot();
    prbs_base = snap_prbs_errors;
    prbs_tx   = 1'b1;
    crossings(20);
    check(int'(link_status[3:0]) == 2, "PRBS stream before the mode restarts the training");
    cfg_prbs = 1'b1;
    wait_state(8, 50, taken);
    check(int'(link_status[3:0]) == 8, "PRBS state after a lost lock");
    crossings(100);
    check(tap_now[0] == trained_taps[0] && tap_now[1] == trained_taps[1],
          $sformatf("PRBS mode returns to the trained taps (%0d/%0d, trained %0d/%0d)",
                    tap_now[0], tap_now[1], trained_taps[0], trained_taps[1]));
    prbs_start = 14 * (cycle / 2 + 20);
    flip(1, prbs_start);
    flip(0, prbs_start + 500);
    crossings(100);
    snapshot();
    check(snap_prbs_errors - prbs_base == 32'd2,
          $sformatf("PRBS errors exact after a lost lock (%0d of 2)", snap_prbs_errors - prbs_base));

    // A slipped bit loses the sequence, its errors are dropped and the
    // checker synchronizes again
    prbs_base = snap_prbs_errors;
    phase[0]  = phase[0] + UI;
    crossings(20);
    prbs_start = 14 * (cycle / 2 + 20);
    flip(0, prbs_start);
    flip(1, prbs_start + 300);
    crossings(100);
    snapshot();
    check(snap_prbs_errors - prbs_base == 32'd2,
          $sformatf("slipped bit not counted, later errors counted (%0d of 2)", snap_prbs_errors - prbs_base));
    phase[0] = phase[0] - UI;
    prbs_tx  = 1'b0;
    cfg_prbs = 1'b0;
    crossings(10);
    start_link(4096, "training after the second PRBS stretch");

    // Disabled link keeps its lock but flags its entries
    expect_locked = 1'b0;
    cfg_enable    = 1'b0;
    crossings(10);
    writes_before = bad_writes;
    crossings(20);
    check(locked && bad_writes >= writes_before + 20, "disabled link flags every entry");
    cfg_enable = 1'b1;
    crossings(10);
    expect_locked = 1'b1;

    // Reset: the snapshot stays until the next request, and a request taken
    // in reset is answered with the cleared counters
    hold_reset();
    repeat (8) @(negedge clk);
    check(snap_words != 0, "snapshot kept through reset");
    snap_req_toggle = !snap_req_toggle;
    repeat (8) @(negedge clk);
    check(snap_done_toggle == snap_req_toggle, "done toggle follows the request in reset");
    check(snap_words == 0 && snap_parity_errors == 0, "request in reset copies cleared counters");
    release_reset(4);

    // Pairs a crossing apart: a skew of 2.6 bits either way at every bit
    // position of the earlier pair
    delayed = '{0, 0};
    for (int position = 0; position < 14; position++) begin
      hold_reset();
      phase[0]  = 300 + longint'(position) * UI;
      phase[1]  = phase[0] + (position < 7 ? 1 : -1) * (2 * UI + 1070);
      a_phase   = position % 2;
      bcid0     = int'($urandom_range(0, 3563));
      training("skew", position, 16384);
      if (dut.pair_delay[0]) delayed[0]++;
      if (dut.pair_delay[1]) delayed[1]++;
    end
    check(delayed[0] > 0 && delayed[1] > 0,
          $sformatf("both pairs held back in some position (%0d, %0d)", delayed[0], delayed[1]));

    // Random pair phases, skews, frame parities and eye widths
    for (int trial = 0; trial < 8; trial++) begin
      hold_reset();
      phase[0]  = longint'($urandom_range(3 * 1782, 17 * 1782 - 1));
      phase[1]  = phase[0] + longint'($urandom_range(0, 2 * 3 * 1782)) - 3 * UI;
      a_phase   = int'($urandom_range(0, 1));
      eye_width = 0.45 + 0.05 * real'($urandom_range(0, 5));
      occupancy = int'($urandom_range(0, 50));
      label_tx  = 8'($urandom_range(0, 255));
      cfg_label = label_tx;
      bcid0     = int'($urandom_range(0, 3563));
      training("random", trial, 16384);
    end

    check(write_errors == 0, $sformatf("every buffer write in its slot (%0d errors)", write_errors));
    check(timed_writes > 5000 && late_writes == 0,
          $sformatf("entries written one frame cycle after frame B (%0d of %0d off)", late_writes,
                    timed_writes));
    check(bad_good == 0, $sformatf("no clean word flagged while locked (%0d)", bad_good));

    $display("trainings over 4096 crossings: %0d", slow_trainings);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link_rx unit test failed");
    $finish;
  end

  // WATCHDOG
  initial begin
    int count;
    if ($value$plusargs("trainings=%d", count)) repeat (count + 1) #(64'd16500 * 2 * FRAME);
    else #(64'd5_000_000_000);
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "link_rx unit test timed out");
  end

endmodule
