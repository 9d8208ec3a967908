`timescale 1ns/1fs

module tb_readout;
  import board_pkg::*;

  // CLOCKS
  // Crossing n starts at E0 = (n + 1) T. Core edges fall on E0 and every T/3,
  // frame_r edges on E0 + 1 UI (A) and E0 + 8 UI (B). Inputs change 100 ps
  // after the edge of their own clock.
  localparam realtime CROSSING = 24.9501ns;
  localparam realtime UI       = CROSSING / 14;
  localparam realtime SETTLE   = 0.1ns;
  localparam int      MAX_CROSSINGS = 200000;
  localparam int      PIN_DELAY = 2;                 // pins crossing of a step's word, after the step's crossing
  localparam logic [WORD_BITS-1:0] READOUT_IDLE = 28'hE4FC6FC;

  logic core_clk = 1'b0;
  logic frame_clk = 1'b0;

  initial begin
    #(CROSSING);
    forever begin
      core_clk = 1'b1;
      #(CROSSING / 6);
      core_clk = 1'b0;
      #(CROSSING / 6);
    end
  end

  initial begin
    #(CROSSING + UI);
    forever begin
      frame_clk = 1'b1;
      #(3.5 * UI);
      frame_clk = 1'b0;
      #(3.5 * UI);
    end
  end

  // DUT
  logic                 rst_por = 1'b1;
  logic                 core_rst = 1'b1;
  logic [1:0]           ph = 2'd0;
  logic                 core_phase_ok = 1'b0;
  logic                 l0_accept = 1'b0, bc_reset = 1'b0, ec_reset = 1'b0;
  logic [7:0]           l0_depth = 8'd160;
  logic                 ttc_lost = 1'b0;
  logic                 pll_lock_c = 1'b1;
  logic                 lookup_strobe = 1'b0, form_strobe = 1'b0, candidates_valid = 1'b0, result_valid = 1'b0;
  link_word_t           form_word [NUM_LINKS];
  candidate_t           candidates [NUM_LINKS];
  logic [11:0]          result_bcid = '0, energy_sum = '0;
  logic [3:0]           spd_count = '0, lost_count = '0;
  logic                 snap_pulse = 1'b0;
  reg_req_t             node_req = '0;
  reg_rsp_t             node_rsp;
  logic [WORD_BITS-1:0] handoff_word;
  logic                 handoff_valid;

  logic                 frame_rst = 1'b1;
  logic                 frame_a = 1'b0;
  logic                 phase_ok = 1'b0;
  logic [6:0]           pair_frames [2];

  readout_core u_core (
    .clk(core_clk), .rst(core_rst), .rst_por,
    .ph, .core_phase_ok, .l0_accept, .bc_reset, .ec_reset, .l0_depth, .ttc_lost, .pll_lock_c,
    .lookup_strobe, .form_strobe, .form_word, .candidates_valid, .candidates,
    .result_valid, .result_bcid, .energy_sum, .spd_count, .lost_count,
    .snap_pulse, .node_req, .node_rsp, .handoff_word, .handoff_valid
  );

  readout_tx u_tx (
    .clk(frame_clk), .rst(frame_rst), .frame_a, .phase_ok, .ttc_lost,
    .handoff_word, .handoff_valid, .pair_frames
  );

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %s", what);
    end
  endtask

  // STIMULUS FILES
  localparam int F_RESET = 1, F_OK = 2, F_READ = 4, F_ACCEPT = 8, F_BCR = 16, F_ECR = 32, F_SNAP = 64;
  localparam int F_FRAME_RESET = 128, F_TTC_LOST = 256;

  int                   crossings;
  logic [11:0]          flags [MAX_CROSSINGS];
  logic [7:0]           depth_of [MAX_CROSSINGS];
  logic [11:0]          bcid_of [MAX_CROSSINGS];
  logic [11:0]          sum_of [MAX_CROSSINGS];
  logic [3:0]           spd_of [MAX_CROSSINGS];
  logic [3:0]           lost_of [MAX_CROSSINGS];
  logic [27:0]          classes_of [MAX_CROSSINGS];
  logic [27:0]          words_of [MAX_CROSSINGS][NUM_LINKS];
  logic [WORD_BITS-1:0] expected [MAX_CROSSINGS];
  int                   snapshot_count;
  logic [31:0]          status_expected;
  int                   snapshot_at [8];
  logic [31:0]          snapshot_values [8][7];   // six counters and READOUT_STATUS bit 27
  int                   read_phase;
  int                   command_phase;

  task automatic load(string directory);
    int file;
    int items;
    logic [31:0] value_read;
    file = $fopen({directory, "/stimulus.txt"}, "r");
    if (file == 0) $fatal(1, "no stimulus in %s", directory);
    items = $fscanf(file, "%d\n", crossings);
    if (items != 1 || crossings > MAX_CROSSINGS) $fatal(1, "bad stimulus header");
    for (int n = 0; n < crossings; n++) begin
      items = $fscanf(file, "%h %h %h %h %h %h %h", flags[n], depth_of[n], bcid_of[n], sum_of[n],
                      spd_of[n], lost_of[n], classes_of[n]);
      for (int link = 0; link < NUM_LINKS; link++) begin
        items += $fscanf(file, " %h", value_read);
        words_of[n][link] = value_read[27:0];
      end
      if (items != 7 + NUM_LINKS) $fatal(1, "stimulus line %0d unparsed", n);
    end
    $fclose(file);

    file = $fopen({directory, "/expected.txt"}, "r");
    if (file == 0) $fatal(1, "no expected words in %s", directory);
    for (int n = 0; n < crossings; n++)
      if ($fscanf(file, "%h\n", expected[n]) != 1) $fatal(1, "expected word %0d unparsed", n);
    $fclose(file);

    file = $fopen({directory, "/registers.txt"}, "r");
    if (file == 0) $fatal(1, "no register file in %s", directory);
    if ($fscanf(file, "%d %h\n", snapshot_count, status_expected) != 2) $fatal(1, "register header unparsed");
    for (int index = 0; index < snapshot_count; index++) begin
      items = $fscanf(file, "%d", snapshot_at[index]);
      for (int value = 0; value < 7; value++) begin
        items += $fscanf(file, " %h", value_read);
        snapshot_values[index][value] = value_read;
      end
      if (items != 8) $fatal(1, "snapshot line %0d unparsed", index);
    end
    $fclose(file);
  endtask

  function automatic bit flag(int crossing, int mask);
    if (crossing < 0 || crossing >= crossings) return 0;
    return (flags[crossing] & mask) != 0;
  endfunction

  // CORE DRIVER
  // The pipeline of crossing t shows at R = 3t + read_phase (lookup), R+2
  // (words), R+3 (classes) and R+7 (message fields), with garbage in the
  // cycles between. The commands of a crossing pulse at command_phase.
  int cycle = -1;
  int reset_from = -1;                               // core reset of a directed case, in cycles
  int reset_until = -1;
  int extra_accept = -1;                             // accept after the plan, in crossings

  function automatic int pipeline_crossing(int offset);
    int base;
    base = cycle - read_phase - offset;
    if (base < 0 || base % 3 != 0) return -1;
    return flag(base / 3, F_READ) ? base / 3 : -1;
  endfunction

  always @(posedge core_clk) begin
    int crossing;
    int phase;
    int target;
    cycle++;
    #(SETTLE);
    crossing = cycle / 3;
    phase    = cycle % 3;
    rst_por  = cycle < 2;
    core_rst = cycle < 1 || flag((cycle - 1) / 3, F_RESET) || (cycle >= reset_from && cycle < reset_until);
    // The phase stays calibrated after the last crossing of the plan, where the status is read
    core_phase_ok = crossing >= crossings || flag(crossing, F_OK);
    ph = core_phase_ok ? 2'(phase) : 2'd0;
    if (crossing < crossings) l0_depth = phase == 0 && crossing > 0 ? depth_of[crossing - 1] : depth_of[crossing];

    l0_accept = phase == command_phase && (flag(crossing, F_ACCEPT) || crossing == extra_accept);
    bc_reset  = phase == command_phase && flag(crossing, F_BCR);
    ec_reset  = phase == command_phase && flag(crossing, F_ECR);
    snap_pulse = phase == 1 && flag(crossing, F_SNAP);
    ttc_lost   = flag(crossing, F_TTC_LOST);

    lookup_strobe = pipeline_crossing(0) >= 0;

    target = pipeline_crossing(2);
    form_strobe = target >= 0;
    for (int link = 0; link < NUM_LINKS; link++)
      form_word[link] = target >= 0 ? link_word_t'(words_of[target][link]) : link_word_t'($urandom);

    target = pipeline_crossing(3);
    candidates_valid = target >= 0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      candidates[link] = candidate_t'($urandom);
      if (target >= 0) candidates[link][$bits(candidate_t)-1 -: 2] = classes_of[target][2*link +: 2];
    end

    target = pipeline_crossing(7);
    result_valid = target >= 0;
    result_bcid  = target >= 0 ? bcid_of[target] : 12'($urandom);
    energy_sum   = target >= 0 ? sum_of[target] : 12'($urandom);
    spd_count    = target >= 0 ? spd_of[target] : 4'($urandom);
    lost_count   = target >= 0 ? lost_of[target] : 4'($urandom);
  end

  // PINS
  // Frame A of a word is loaded at the B edge and frame B at the next A
  // edge, so the word handed off at E0 of crossing c is whole after the A
  // edge of crossing c + 1.
  int                  frame_edge = -1;
  logic [6:0]          frame_a_bits [2];
  int                  words_checked = 0;
  int                  word_failures = 0;
  int                  idle_while_down = 0;

  // A frame_r reset or a ttc loss drops the words of its crossings; the
  // pins then carry the readout IDLE or, in reset, its frame A repeated.
  localparam logic [WORD_BITS-1:0] IDLE_FRAME_A = {READOUT_IDLE[27:21], READOUT_IDLE[27:21],
                                                   READOUT_IDLE[13:7], READOUT_IDLE[13:7]};

  function automatic bit disturbed(int crossing);
    for (int back = 0; back <= 6; back++)
      if (flag(crossing - back, F_FRAME_RESET | F_TTC_LOST)) return 1;
    return 0;
  endfunction

  function automatic bit frame_down(int crossing);
    for (int back = 0; back <= 4; back++)
      if (flag(crossing - back, F_FRAME_RESET)) return 1;
    return 0;
  endfunction

  always @(posedge frame_clk) begin
    frame_edge++;
    #(SETTLE);
    frame_rst = frame_edge < 4 || flag(frame_edge / 2, F_FRAME_RESET);
    phase_ok  = frame_edge >= 4 && !frame_down(frame_edge / 2);
    if (frame_edge % 2 == 1) begin
      frame_a = 1'b0;
      for (int pair = 0; pair < 2; pair++) frame_a_bits[pair] = pair_frames[pair];
    end else begin
      int pins_crossing;
      int step_crossing;
      logic [WORD_BITS-1:0] word;
      frame_a = 1'b1;
      pins_crossing = frame_edge / 2 - 1;
      step_crossing = pins_crossing - PIN_DELAY;
      word = {frame_a_bits[0], pair_frames[0], frame_a_bits[1], pair_frames[1]};
      if (disturbed(pins_crossing) && step_crossing < crossings) begin
        // Inside the window only IDLE may leave; at its edges the word may also have been sent.
        bit interior;
        interior = flag(pins_crossing, F_FRAME_RESET | F_TTC_LOST) && flag(pins_crossing - 2, F_FRAME_RESET | F_TTC_LOST);
        words_checked++;
        if (word === READOUT_IDLE || word === IDLE_FRAME_A) idle_while_down++;
        if (word !== READOUT_IDLE && word !== IDLE_FRAME_A && (interior || word !== expected[step_crossing])) begin
          word_failures++;
          if (word_failures <= 10)
            $display("FAIL word of crossing %0d: pins %07h while the readout pairs are down", step_crossing, word);
        end
      end else if (step_crossing >= 0 && step_crossing < crossings) begin
        words_checked++;
        if (word !== expected[step_crossing]) begin
          word_failures++;
          if (word_failures <= 10)
            $display("FAIL word of crossing %0d: pins %07h, model %07h", step_crossing, word, expected[step_crossing]);
        end
      end
    end
  end

  // REGISTER ACCESS
  task automatic access(input bit write, input logic [19:0] address, input logic [31:0] data,
                        output bit acked, output bit error, output logic [31:0] value);
    @(posedge core_clk);
    #(SETTLE);
    node_req.valid = 1'b1;
    node_req.we    = write;
    node_req.addr  = address;
    node_req.wdata = data;
    acked = 0;
    error = 0;
    value = '0;
    for (int wait_cycles = 0; wait_cycles < 32; wait_cycles++) begin
      @(posedge core_clk);
      #(SETTLE);
      node_req.valid = 1'b0;
      if (node_rsp.ack) begin
        acked = 1;
        error = node_rsp.err;
        value = node_rsp.rdata;
        break;
      end
    end
    node_req = '0;
  endtask

  task automatic read_check(input logic [19:0] address, input logic [31:0] want, input string what);
    bit acked, error;
    logic [31:0] value;
    access(0, address, '0, acked, error, value);
    check(acked && !error && value == want,
          $sformatf("%s: read %05h gave ack %0d err %0d data %08h, want %08h", what, address, acked, error, value, want));
  endtask

  task automatic snapshot_checks(int index);
    string names [6] = '{"EVENT_COUNT", "REFUSED", "ACCEPTS", "EVENTS_SENT", "MARKERS_SENT", "MARKERS_LOST"};
    bit acked, error;
    logic [31:0] value_read;
    wait (cycle >= 3 * snapshot_at[index] + 3);
    access(0, 20'h00100, '0, acked, error, value_read);
    check(acked && !error && value_read[27] == snapshot_values[index][6][0],
          $sformatf("READOUT_STATUS bit 27 (event numbers in doubt) after crossing %0d: ack %0d err %0d data %08h, want %0d",
                    snapshot_at[index], acked, error, value_read, snapshot_values[index][6][0]));
    for (int value = 0; value < 6; value++)
      read_check(20'h00102 + 20'(value), snapshot_values[index][value],
                 $sformatf("%s of the snapshot in crossing %0d", names[value], snapshot_at[index]));
  endtask

  // CORE RESET AROUND THE ACK EDGE
  // The request is high in cycle 0 and the node raises its ack at the edge
  // that ends cycle 1. The reset is asserted in cycle reset_cycle and lasts
  // 16 crossings. The response is sampled in the middle of each cycle, after
  // the reset of that cycle, as the branch register would take it at the
  // next edge.
  localparam int DIRECTED_RESET_CYCLES = 48;

  task automatic access_reset(input bit write, input logic [19:0] address, input int reset_cycle,
                              output bit acked, output bit error, output logic [31:0] value);
    @(posedge core_clk);
    #(SETTLE);
    reset_from     = cycle + reset_cycle;
    reset_until    = reset_from + DIRECTED_RESET_CYCLES;
    node_req.valid = 1'b1;
    node_req.we    = write;
    node_req.addr  = address;
    node_req.wdata = 32'h1;
    acked = 0;
    error = 0;
    value = '0;
    for (int wait_cycles = 0; wait_cycles < 32 && !acked; wait_cycles++) begin
      @(posedge core_clk);
      #(SETTLE);
      node_req.valid = 1'b0;
      #(CROSSING / 12);
      if (node_rsp.ack) begin
        acked = 1;
        error = node_rsp.err;
        value = node_rsp.rdata;
      end
    end
    node_req = '0;
    // Leave room for the status read that follows the end of the reset
    wait (cycle >= reset_until + 40);
  endtask

  // First cycle after each core reset ends: the node answers.
  always @(negedge core_rst) begin
    if (cycle > 3) begin
      bit acked, error;
      logic [31:0] value;
      acked = 0;
      error = 0;
      value = '0;
      #(SETTLE);
      node_req.valid = 1'b1;
      node_req.we    = 1'b0;
      node_req.addr  = 20'h00100;
      node_req.wdata = '0;
      for (int wait_cycles = 0; wait_cycles < 32 && !acked; wait_cycles++) begin
        @(posedge core_clk);
        #(SETTLE);
        node_req.valid = 1'b0;
        if (node_rsp.ack) begin
          acked = 1;
          error = node_rsp.err;
          value = node_rsp.rdata;
        end
      end
      node_req = '0;
      check(acked && !error && value[25] == 1'b0,
            $sformatf("status read in the first cycle after the core reset: ack %0d err %0d data %08h", acked, error, value));
    end
  end

  // RUN
  initial begin
    string directory;
    bit acked, error;
    logic [31:0] value;
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "+dir= missing");
    if (!$value$plusargs("read_phase=%d", read_phase)) read_phase = 0;
    if (!$value$plusargs("command_phase=%d", command_phase)) command_phase = 2;
    load(directory);
    $display("%0d crossings, read phase %0d, command phase %0d", crossings, read_phase, command_phase);
    fork
      begin
        #(CROSSING * (crossings + 2000));
        $display("FAIL time-out");
        $display("0 passed, 1 failed");
        $finish;
      end
    join_none

    for (int index = 0; index < snapshot_count; index++) snapshot_checks(index);
    wait (cycle >= 3 * crossings);
    repeat (12) @(posedge core_clk);

    // status, then the node's own rules
    read_check(20'h00100, status_expected, "READOUT_STATUS at the end");
    read_check(20'h00108, {24'd0, depth_of[crossings - 1]}, "L0 depth in use at the end");
    access(1, 20'h00101, 32'h1, acked, error, value);
    check(acked && !error, "write to DERAND_CLEAR answered without error");
    read_check(20'h00100, status_expected & ~32'h0400_3F00, "READOUT_STATUS after the clear");
    access(1, 20'h00100, 32'h0, acked, error, value);
    check(acked && error && value == 0, "write to the read-only READOUT_STATUS gives err");
    access(0, 20'h0013F, 32'h0, acked, error, value);
    check(acked && error && value == 0, "read of an unmapped address in the window gives err");
    access(0, 20'h00140, 32'h0, acked, error, value);
    check(!acked, "no answer outside the window");

    // Core reset around the ack edge. An accept after the plan leaves an
    // occupancy maximum of 1, which only READOUT_CLEAR and power-on clear.
    extra_accept = cycle / 3 + 2;
    wait (cycle >= 3 * (extra_accept + 25));
    access(0, 20'h00100, '0, acked, error, value);
    check(acked && !error && value[13:8] == 6'd1,
          $sformatf("occupancy maximum after the accept past the plan: ack %0d err %0d data %08h", acked, error, value));

    access_reset(0, 20'h00100, 2, acked, error, value);
    check(acked && !error && value[13:8] == 6'd1,
          $sformatf("READOUT_STATUS read with a core reset in the cycle after the ack edge: ack %0d err %0d data %08h",
                    acked, error, value));

    access_reset(1, 20'h00101, 1, acked, error, value);
    check(!acked, "READOUT_CLEAR with a core reset in the cycle before the ack edge is not answered");
    access(0, 20'h00100, '0, acked, error, value);
    check(acked && !error && value[13:8] == 6'd1,
          $sformatf("READOUT_CLEAR met by the reset before its ack has no effect: ack %0d err %0d data %08h",
                    acked, error, value));

    access_reset(1, 20'h00101, 2, acked, error, value);
    check(acked && !error && value == 0,
          $sformatf("READOUT_CLEAR with a core reset in the cycle after the ack edge: ack %0d err %0d data %08h",
                    acked, error, value));
    access(0, 20'h00100, '0, acked, error, value);
    check(acked && !error && value[13:8] == 6'd0 && !value[26],
          $sformatf("READOUT_CLEAR acked before the reset has cleared the maximum: ack %0d err %0d data %08h",
                    acked, error, value));

    check(words_checked == crossings, $sformatf("%0d of %0d words reached the pins", words_checked, crossings));
    check(word_failures == 0, $sformatf("%0d of %0d pin words differ from the model", word_failures, words_checked));
    $display("%0d words compared, %0d IDLE while the pairs were down", words_checked, idle_while_down);
    $display("%0d passed, %0d failed", passed + words_checked - word_failures, failed + word_failures);
    $finish;
  end

endmodule
