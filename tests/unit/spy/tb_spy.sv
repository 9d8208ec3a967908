`timescale 1ns / 1ps

// The logs of crossings and hand-offs are rings, long enough for every
// look-back of the test. The short form needs less.
module tb_spy #(parameter int MAX_CROSSINGS = 65536);
  import board_pkg::*;

  localparam int MAX_HANDOFFS = MAX_CROSSINGS;
  localparam int ENTRIES       = 2048;
  localparam int BCID_START    = 3400;

  // PATTERNS OF LIVE WORDS
  localparam int PATTERN_QUIET  = 0;    // every link flagged
  localparam int PATTERN_RANDOM = 1;
  localparam int PATTERN_RULES  = 2;    // one counting rule per link
  localparam int PATTERN_HOT    = 3;    // links 0 and 7 hit one cell every crossing

  int  passed = 0;
  int  failed = 0;
  bit  short_run = 1'b0;

  initial short_run = $test$plusargs("short");

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 40) $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  function automatic int ring(input int index);
    return index & (MAX_CROSSINGS - 1);
  endfunction

  function automatic int unsigned hash(input int unsigned value);
    int unsigned x;
    x = value * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA77;
    x = x ^ (x >> 13);
    return x;
  endfunction

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_por = 1'b1;

  always #4 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // DRIVER OF THE REALIGNMENT OUTPUTS
  // Lookup in cycles with cycle mod 3 = 1 (R), words two cycles later.
  int         pattern = PATTERN_QUIET;
  bit         running = 1'b0;
  bit         synced = 1'b1;
  int         crossing = -1;
  logic [1:0] ph = 2'd0;

  logic                 lookup_strobe = 1'b0;
  logic [7:0]           lookup_address [NUM_LINKS];
  logic                 form_strobe = 1'b0;
  logic [11:0]          form_bcid = '0;
  logic                 form_synced = 1'b0;
  link_word_t           form_word [NUM_LINKS];
  logic [NUM_LINKS-1:0] form_flagged = '1;

  logic [28:0] live_log    [MAX_CROSSINGS][NUM_LINKS];   // {flag, word}
  int          bcid_log    [MAX_CROSSINGS];
  bit          synced_log  [MAX_CROSSINGS];
  int          form_cycle  [MAX_CROSSINGS];

  function automatic link_word_t make_word(input logic [1:0] kind, input logic [7:0] address,
                                           input logic [7:0] energy, input int bcid);
    link_word_t word;
    word.energy    = energy;
    word.kind      = kind;
    word.bcid_high = 4'(bcid >> 4);
    word.address   = address;
    word.bcid_low  = 4'(bcid);
    word.spd       = energy[0];
    word.parity    = 1'b0;
    word.parity    = ^word;
    return word;
  endfunction

  function automatic logic [28:0] live_entry(input int t, input int link);
    int unsigned random;
    int          bcid;
    logic        flag;
    link_word_t  word;
    random = hash(t * 16 + link + 1);
    bcid   = (t + BCID_START) % ORBIT;
    flag   = 1'b1;
    word   = make_word(2'(random >> 8), 8'(random >> 12), 8'(random >> 20), bcid);
    case (pattern)
      PATTERN_RANDOM: flag = (random[2:0] == 3'd0);
      PATTERN_RULES: begin
        case (link)
          0: begin word = make_word(TYPE_PHOTON, 8'h10, 8'd50, bcid); flag = 1'b0; end
          1: begin word = make_word(TYPE_IDLE, 8'h10, 8'd50, bcid);   flag = 1'b0; end
          2: begin word = make_word(TYPE_ELECTRON, 8'h10, 8'd50, bcid); flag = 1'b1; end
          3: begin word = make_word(TYPE_PI0, 8'(8'h20 + t % 8), 8'd9, bcid); flag = 1'b0; end
          4: begin
            word = make_word(2'(random >> 8), 8'(8'h40 + random[14:12]), 8'd7, bcid);
            flag = (random[1:0] == 2'd0);
          end
          default: flag = 1'b1;
        endcase
      end
      PATTERN_HOT: begin
        if (link == 0)      begin word = make_word(TYPE_ELECTRON, 8'h10, 8'd80, bcid); flag = 1'b0; end
        else if (link == 7) begin word = make_word(TYPE_PI0, 8'h99, 8'd80, bcid);      flag = 1'b0; end
      end
      default: flag = 1'b1;
    endcase
    return {flag, word};
  endfunction

  always @(posedge clk) begin
    lookup_strobe <= 1'b0;
    form_strobe   <= 1'b0;
    ph            <= 2'((cycle + 1) % 3);
    if (running && (cycle + 1) % 3 == 1) begin
      crossing <= crossing + 1;
      for (int link = 0; link < NUM_LINKS; link++) begin
        live_log[ring(crossing + 1)][link] = live_entry(crossing + 1, link);
        lookup_address[link] <= live_log[ring(crossing + 1)][link][13:6];
      end
      bcid_log[ring(crossing + 1)]   = (crossing + 1 + BCID_START) % ORBIT;
      synced_log[ring(crossing + 1)] = synced;
      lookup_strobe <= 1'b1;
    end
    if (running && (cycle + 1) % 3 == 0 && crossing >= 0) begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        form_word[link]    <= live_log[ring(crossing)][link][27:0];
        form_flagged[link] <= live_log[ring(crossing)][link][28];
      end
      form_bcid   <= 12'(bcid_log[ring(crossing)]);
      form_synced <= synced_log[ring(crossing)];
      form_cycle[ring(crossing)] = cycle + 1;
      form_strobe <= 1'b1;
    end
  end

  // DRIVER OF THE SELECTION RESULTS AND THE HAND-OFF
  // A result comes in every crossing at result_phase. The hand-off at the
  // end of phase 2 takes the newest result that is at least four cycles old.
  int         result_phase = 1;
  int         result_count = 0;
  logic       result_valid = 1'b0;
  logic [11:0] result_bcid = '0;
  logic       result_synced = 1'b0;
  logic [MESSAGE_BITS-1:0] handoff_message = '0;

  logic [MESSAGE_BITS-1:0] result_message [MAX_HANDOFFS];
  int          result_cycle  [MAX_HANDOFFS];
  int          result_bcid_log [MAX_HANDOFFS];
  logic [MESSAGE_BITS-1:0] handoff_log [MAX_HANDOFFS];
  int          handoff_bcid  [MAX_HANDOFFS];
  int          handoff_cycle [MAX_HANDOFFS];     // first cycle in which the message is held
  int          handoff_count = 0;

  always @(posedge clk) begin
    result_valid <= 1'b0;
    if (running && (cycle + 1) % 3 == result_phase) begin
      logic [MESSAGE_BITS-1:0] message;
      int bcid;
      bcid = (result_count + 100) % ORBIT;
      for (int part = 0; part < 4; part++)
        message[part*32 +: 32] = hash(result_count * 4 + part + 77777);
      message[125:124] = FRAME_DATA;
      message[123:116] = 8'(bcid);
      result_message[ring(result_count)]  = message;
      result_cycle[ring(result_count)]    = cycle + 1;
      result_bcid_log[ring(result_count)] = bcid;
      result_valid  <= 1'b1;
      result_bcid   <= 12'(bcid);
      result_synced <= synced;
      result_count  <= result_count + 1;
    end
    if (running && cycle % 3 == 2) begin
      int newest;
      newest = -1;
      for (int index = result_count - 1; index >= 0 && index >= result_count - 4; index--)
        if (newest < 0 && result_cycle[ring(index)] <= cycle - 4) newest = index;
      if (newest >= 0) begin
        handoff_message <= result_message[ring(newest)];
        handoff_log[ring(handoff_count)]   = result_message[ring(newest)];
        handoff_bcid[ring(handoff_count)]  = result_bcid_log[ring(newest)];
        handoff_cycle[ring(handoff_count)] = cycle + 1;
        handoff_count <= handoff_count + 1;
      end
    end
  end

  // UNITS
  reg_req_t   node_req = '0;
  reg_rsp_t   hist_rsp;
  reg_rsp_t   spy_rsp;
  reg_rsp_t   output_rsp;

  logic [7:0]           cell_lookup_address [NUM_LINKS];
  link_word_t           cell_word [NUM_LINKS];
  logic [NUM_LINKS-1:0] cell_flagged;

  spy u_spy (
    .clk(clk), .rst(rst), .rst_por(rst_por),
    .lookup_strobe(lookup_strobe), .lookup_address(lookup_address),
    .form_strobe(form_strobe), .form_bcid(form_bcid), .form_synced(form_synced),
    .form_word(form_word), .form_flagged(form_flagged),
    .cell_lookup_address(cell_lookup_address), .cell_word(cell_word), .cell_flagged(cell_flagged),
    .node_req(node_req), .node_rsp(spy_rsp)
  );

  candidate_t  candidates [NUM_LINKS];
  logic        candidates_valid;
  logic [11:0] target_bcid;
  logic        target_synced;
  logic        control_read_done;
  logic [35:0] control_read_data;

  cell_path u_cell_path (
    .clk(clk), .rst(rst), .rst_por(rst_por),
    .lookup_strobe(lookup_strobe), .lookup_address(cell_lookup_address),
    .form_strobe(form_strobe), .form_bcid(form_bcid), .form_synced(form_synced),
    .form_word(cell_word), .form_flagged(cell_flagged),
    .candidates(candidates), .candidates_valid(candidates_valid),
    .target_bcid(target_bcid), .target_synced(target_synced),
    .control_link(4'd0), .control_entry(8'd0), .control_read(1'b0),
    .control_read_done(control_read_done), .control_read_data(control_read_data),
    .control_write(1'b0), .control_write_data(36'd0),
    .hist_req(node_req), .hist_rsp(hist_rsp)
  );

  output_spy u_output_spy (
    .clk(clk), .rst(rst), .rst_por(rst_por),
    .ph(ph), .core_phase_ok(running),
    .result_valid(result_valid), .result_bcid(result_bcid), .result_synced(result_synced),
    .handoff_message(handoff_message),
    .node_req(node_req), .node_rsp(output_rsp)
  );

  // CELL PATH INPUT MONITOR AND HISTOGRAM MODEL
  candidate_t  first_candidate;

  assign first_candidate = candidates[0];

  logic [7:0]  seen_lookup [MAX_CROSSINGS][NUM_LINKS];
  logic [28:0] seen_word   [MAX_CROSSINGS][NUM_LINKS];
  longint      model [NUM_LINKS][256];
  bit          model_enable = 1'b1;
  int          monitor_crossing = -1;
  int          hot_hits = 0;                  // link 0, bin 0x10
  int          hot_hits_7 = 0;                // link 7, bin 0x99
  int          masked_seen = 0;

  always @(posedge clk) begin
    if (lookup_strobe) begin
      monitor_crossing = crossing;
      for (int link = 0; link < NUM_LINKS; link++) seen_lookup[ring(crossing)][link] = cell_lookup_address[link];
    end
    if (form_strobe) begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        link_word_t word;
        word = cell_word[link];
        seen_word[ring(crossing)][link] = {cell_flagged[link], word};
        if (model_enable && !rst && !cell_flagged[link] && word.kind != TYPE_IDLE) begin
          if (model[link][word.address] < 64'hFFFFFFFF) model[link][word.address]++;
          if (link == 0 && word.address == 8'h10) hot_hits++;
          if (link == 7 && word.address == 8'h99) hot_hits_7++;
        end
      end
    end
    if (candidates_valid && pattern == PATTERN_RULES && first_candidate.word_class == CLASS_MASKED) masked_seen++;
  end

  task automatic clear_model;
    for (int link = 0; link < NUM_LINKS; link++)
      for (int bin = 0; bin < 256; bin++) model[link][bin] = 0;
  endtask

  // REGISTER BUS MONITOR
  // Every node answers once, inside the latency limit, and drives zero
  // outside its ack cycle. Each access checks that all answers so far were
  // expected.
  reg_rsp_t rsp;
  int       ack_total = 0;
  int       expected_acks = 0;
  int       issue_cycle = 0;
  int       max_latency = 0;

  assign rsp = hist_rsp | spy_rsp | output_rsp;

  always @(negedge clk) begin
    if (!hist_rsp.ack)   check(hist_rsp == '0, "histogram response not zero outside ack");
    if (!spy_rsp.ack)    check(spy_rsp == '0, "spy response not zero outside ack");
    if (!output_rsp.ack) check(output_rsp == '0, "output spy response not zero outside ack");
    if (rsp.ack) begin
      ack_total++;
      check(32'(hist_rsp.ack) + 32'(spy_rsp.ack) + 32'(output_rsp.ack) == 1, "more than one node answered");
    end
  end

  logic        bus_acked;
  logic        bus_err;
  logic [31:0] bus_rdata;
  int          bus_ack_cycle;

  // The request is driven and the answer sampled at falling edges, so the
  // cycle of each is exact in every simulator.
  task automatic bus(input bit we, input logic [19:0] addr, input logic [31:0] wdata);
    int waited;
    @(negedge clk);
    check(ack_total == expected_acks, "every node answer belongs to an access, once");
    expected_acks = ack_total;
    node_req = {1'b1, we, addr, wdata};
    issue_cycle = cycle;
    @(negedge clk);
    node_req.valid = 1'b0;
    bus_acked = 1'b0;
    waited = 0;
    while (!bus_acked && waited < 40) begin
      @(negedge clk);
      if (rsp.ack) begin
        bus_acked     = 1'b1;
        bus_err       = rsp.err;
        bus_rdata     = rsp.rdata;
        bus_ack_cycle = cycle;
        expected_acks++;
      end
      waited++;
    end
    if (bus_acked && bus_ack_cycle - issue_cycle > max_latency) max_latency = bus_ack_cycle - issue_cycle;
    if (bus_acked && addr >= 20'h00140 && addr <= 20'h001FF)
      check(bus_ack_cycle - issue_cycle == 2, $sformatf("register 0x%05h answered 2 cycles after the request (%0d)",
                                                        addr, bus_ack_cycle - issue_cycle));
    if (!bus_acked) begin
      bus_err     = 1'b1;
      bus_rdata   = '0;
    end
  endtask

  task automatic write_ok(input logic [19:0] addr, input logic [31:0] wdata);
    bus(1'b1, addr, wdata);
    check(bus_acked && !bus_err, $sformatf("write 0x%05h acknowledged without error", addr));
  endtask

  task automatic read_ok(input logic [19:0] addr, output logic [31:0] rdata);
    bus(1'b0, addr, 32'd0);
    check(bus_acked && !bus_err, $sformatf("read 0x%05h acknowledged without error", addr));
    rdata = bus_rdata;
  endtask

  task automatic expect_read(input logic [19:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_ok(addr, value);
    check(value == expected, $sformatf("%s: 0x%05h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  task automatic expect_error(input bit we, input logic [19:0] addr, input string what);
    bus(we, addr, 32'h5A5A5A5A);
    check(bus_acked && bus_err && bus_rdata == 0, $sformatf("%s: 0x%05h answers err", what, addr));
  endtask

  task automatic expect_silence(input logic [19:0] addr);
    bus(1'b0, addr, 32'd0);
    check(!bus_acked, $sformatf("0x%05h lies outside every window and is not answered", addr));
  endtask

  // The core reset is asserted just after the node's request edge (1) or its
  // ack edge (2), for four cycles. No ack means that the root answers err.
  int reset_cycle = -10;
  int reset_pulses = 0;

  always @(posedge clk) begin
    if (cycle == reset_cycle) begin
      rst <= 1'b1;
      reset_pulses++;
    end
    if (cycle == reset_cycle + 4) rst <= 1'b0;
  end

  task automatic bus_reset(input bit we, input logic [19:0] addr, input logic [31:0] wdata, input int reset_edge);
    int pulses;
    pulses = reset_pulses;
    @(negedge clk);
    reset_cycle = cycle + reset_edge;
    bus(we, addr, wdata);
    while (rst || cycle <= reset_cycle + 4) @(negedge clk);
    check(reset_pulses == pulses + 1, "core reset pulse around the access");
    clear_model();
  endtask

  task automatic core_reset;
    @(posedge clk);
    #1 rst = 1'b1;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    clear_model();
  endtask

  task automatic crossings(input int count);
    int target;
    target = crossing + count;
    while (crossing < target) @(posedge clk);
  endtask

  task automatic gap;
    repeat ($urandom_range(0, 4)) @(posedge clk);
  endtask

  // ADDRESSES
  localparam logic [19:0] HIST_CTRL   = 20'h00140;
  localparam logic [19:0] HIST_CLEAR  = 20'h00141;
  localparam logic [19:0] HIST_STATUS = 20'h00142;
  localparam logic [19:0] SPY_MODE    = 20'h00180;
  localparam logic [19:0] SPY_START   = 20'h00181;
  localparam logic [19:0] SPY_BCID    = 20'h00182;
  localparam logic [19:0] SPY_LINKS   = 20'h00183;
  localparam logic [19:0] SPY_STATUS  = 20'h00184;
  localparam logic [19:0] OSPY_CTRL   = 20'h001C0;
  localparam logic [19:0] OSPY_START  = 20'h001C1;
  localparam logic [19:0] OSPY_BCID   = 20'h001C2;
  localparam logic [19:0] OSPY_STATUS = 20'h001C3;

  function automatic logic [19:0] bin_address(input int link, input int bin);
    return 20'h20000 + 20'(link * 256 + bin);
  endfunction

  function automatic logic [19:0] spy_address(input int link, input int entry, input int high);
    return 20'h40000 + 20'(link * 4096 + entry * 2 + high);
  endfunction

  function automatic logic [19:0] output_address(input int message, input int word);
    return 20'h50000 + 20'(message * 4 + word);
  endfunction

  task automatic wait_state(input logic [19:0] addr, input logic [1:0] state, input int limit_crossings);
    logic [31:0] value;
    int          start;
    start = crossing;
    value = '0;
    while (crossing - start < limit_crossings) begin
      read_ok(addr, value);
      if (value[1:0] == state) break;
      crossings(20);
    end
    check(value[1:0] == state, $sformatf("0x%05h reaches state %0d", addr, state));
  endtask

  task automatic read_entry(input int link, input int entry, output logic [35:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_ok(spy_address(link, entry, 0), low);
    read_ok(spy_address(link, entry, 1), high);
    check(high[31:4] == 0, "spy high word has only bits 3:0");
    value = {high[3:0], low};
  endtask

  // HISTOGRAM CHECKS
  task automatic check_bins(input int link, input int first, input int last, input string what);
    for (int bin = first; bin <= last; bin++)
      expect_read(bin_address(link, bin), 32'(model[link][bin]), $sformatf("%s, link %0d bin 0x%02h", what, link, bin));
  endtask

  task automatic test_histogram;
    logic [31:0] value;
    longint      total;
    longint      total_7;
    int          hits_before;
    int          hits_before_7;
    int          previous;
    int          issue_crossing;
    int          done_crossing;
    int          hits_at_issue;
    int          hits_at_done;

    $display("histogram: counting rules");
    pattern = PATTERN_RULES;
    crossings(300);
    pattern = PATTERN_QUIET;
    crossings(6);
    check(masked_seen > 250, "words of an unloaded table are masked in the cell path");
    for (int link = 0; link < 5; link++) check_bins(link, 0, 255, "counting rules");
    check(model[0][8'h10] >= 300, "the masked hot cell is counted");
    check(model[1][8'h10] == 0 && model[2][8'h10] == 0, "IDLE and flagged words are not counted");
    for (int link = 5; link < NUM_LINKS; link++) check_bins(link, 8'h10, 8'h10, "quiet link");

    $display("histogram: enable");
    write_ok(HIST_CTRL, 32'd0);
    model_enable = 1'b0;
    pattern = PATTERN_HOT;
    crossings(50);
    pattern = PATTERN_QUIET;
    crossings(6);
    model_enable = 1'b1;
    check_bins(0, 8'h10, 8'h10, "counting disabled");
    check_bins(7, 8'h99, 8'h99, "counting disabled");
    write_ok(HIST_CTRL, 32'd1);
    expect_read(HIST_CTRL, 32'd1, "HIST_CTRL");

    $display("histogram: set and read back");
    write_ok(bin_address(6, 8'h33), 32'h12345678);
    model[6][8'h33] = 32'h12345678;
    check_bins(6, 8'h33, 8'h33, "set bin");

    // A bin access enters in its own cycle or, under a count update, in the
    // next one, so the link of each is checked at every phase
    $display("histogram: writes to alternating links at every cycle phase");
    for (int round = 0; round < 12; round++) begin
      repeat (round % 3) @(posedge clk);
      write_ok(bin_address(3, 8'h40), 32'h100 + round);
      write_ok(bin_address(9, 8'h40), 32'h200 + round);
      model[3][8'h40] = 32'h100 + round;
      model[9][8'h40] = 32'h200 + round;
      check_bins(3, 8'h40, 8'h40, "alternating links");
      check_bins(9, 8'h40, 8'h40, "alternating links");
    end

    $display("histogram: saturation");
    write_ok(bin_address(0, 8'h10), 32'hFFFFFFFD);
    model[0][8'h10] = 32'hFFFFFFFD;
    pattern = PATTERN_HOT;
    crossings(5);
    pattern = PATTERN_QUIET;
    crossings(6);
    check(model[0][8'h10] == 64'hFFFFFFFF, "model saturates");
    check_bins(0, 8'h10, 8'h10, "saturated bin");

    $display("histogram: clear");
    write_ok(HIST_CLEAR, 32'd0);
    clear_model();
    expect_read(HIST_STATUS, 32'd1, "clear in progress");
    crossings(200);
    expect_read(HIST_STATUS, 32'd0, "clear done");
    for (int link = 0; link < NUM_LINKS; link += 3) check_bins(link, 0, 255, "after clear");

    // R8: a hot cell every crossing, read and cleared at every cycle phase
    $display("histogram: hot cell read and cleared every few cycles");
    write_ok(HIST_CTRL, 32'd3);
    hits_before   = hot_hits;
    hits_before_7 = hot_hits_7;
    total   = 0;
    total_7 = 0;
    pattern = PATTERN_HOT;
    for (int round = 0; round < (short_run ? 150 : 1500); round++) begin
      gap();
      read_ok(bin_address(round % 2 == 0 ? 0 : 7, round % 2 == 0 ? 8'h10 : 8'h99), value);
      if (round % 2 == 0) total += value;
      else                total_7 += value;
    end
    pattern = PATTERN_QUIET;
    crossings(6);
    read_ok(bin_address(0, 8'h10), value);
    total += value;
    read_ok(bin_address(7, 8'h99), value);
    total_7 += value;
    check(total == hot_hits - hits_before,
          $sformatf("hot cell read and cleared: sum of reads %0d, hits %0d", total, hot_hits - hits_before));
    check(total_7 == hot_hits_7 - hits_before_7,
          $sformatf("link 7 hot cell read and cleared: sum of reads %0d, hits %0d", total_7, hot_hits_7 - hits_before_7));
    check(hot_hits - hits_before > (short_run ? 100 : 1000), "hot cell hit in many crossings");
    expect_read(bin_address(0, 8'h10), 32'd0, "hot cell after the last clearing read");
    write_ok(HIST_CTRL, 32'd1);
    clear_model();

    $display("histogram: hot cell read without clearing");
    hits_before = hot_hits;
    previous = 0;
    pattern = PATTERN_HOT;
    for (int round = 0; round < (short_run ? 50 : 400); round++) begin
      gap();
      read_ok(bin_address(0, 8'h10), value);
      check(int'(value) >= previous && int'(value) <= hot_hits - hits_before,
            "hot cell count never falls and never runs ahead of the hits");
      previous = value;
    end
    pattern = PATTERN_QUIET;
    crossings(6);
    expect_read(bin_address(0, 8'h10), 32'(hot_hits - hits_before), "hot cell read without clearing");

    $display("histogram: clear during hits");
    pattern = PATTERN_HOT;
    crossings(30);
    hits_at_issue  = hot_hits;
    issue_crossing = crossing;
    write_ok(HIST_CLEAR, 32'd0);
    do read_ok(HIST_STATUS, value); while (value[0]);
    hits_at_done  = hot_hits;
    done_crossing = crossing;
    crossings(40);
    pattern = PATTERN_QUIET;
    crossings(6);
    read_ok(bin_address(0, 8'h10), value);
    check(int'(value) <= hot_hits - hits_at_issue && int'(value) >= hot_hits - hits_at_done,
          $sformatf("count after a clear during hits lies between %0d and %0d: %0d",
                    hot_hits - hits_at_done, hot_hits - hits_at_issue, value));
    check(done_crossing > issue_crossing, "clear takes more than one crossing");
    expect_read(bin_address(3, 8'h10), 32'd0, "cold bin after the clear");
    clear_model();
    model[0][8'h10] = value;
    read_ok(bin_address(7, 8'h99), value);
    model[7][8'h99] = value;
  endtask

  // SPY CHECKS
  logic [35:0] pattern_memory [NUM_LINKS][ENTRIES];

  function automatic logic [35:0] spy_entry(input logic [28:0] live);
    return {7'd0, live};
  endfunction

  task automatic test_capture(input bit at_bcid);
    logic [31:0] value;
    logic [35:0] entry;
    int          issue_crossing;
    int          ack_crossing;
    int          first;
    int          start_bcid;
    int          checked;

    $display("spy: capture on %s", at_bcid ? "BCID" : "command");
    pattern = PATTERN_RANDOM;
    write_ok(SPY_MODE, at_bcid ? 32'h11 : 32'h01);
    expect_read(SPY_MODE, at_bcid ? 32'h11 : 32'h01, "SPY_MODE");
    start_bcid = (bcid_log[ring(crossing)] + 200) % ORBIT;
    if (at_bcid) begin
      write_ok(SPY_BCID, 32'(start_bcid));
      synced = 1'b0;
    end
    issue_crossing = crossing;
    write_ok(SPY_START, 32'd0);
    ack_crossing = crossing;
    expect_error(1'b0, spy_address(3, 5, 0), "spy read while capturing");
    expect_error(1'b1, spy_address(3, 5, 0), "spy write while capturing");

    if (at_bcid) begin
      // Not synced: the BCID passes without a start
      crossings(400);
      expect_read(SPY_STATUS, 32'd1, "capture stays armed while not synced");
      synced = 1'b1;
    end
    wait_state(SPY_STATUS, 2'd3, at_bcid ? 6500 : 2300);
    expect_read(SPY_STATUS, {4'd0, 12'd2048, 16'd3}, "capture done with 2,048 entries");

    // Find the first captured crossing
    read_entry(0, 0, entry);
    first = -1;
    for (int t = issue_crossing - 2; t <= crossing && first < 0; t++)
      if (t >= 0 && spy_entry(live_log[ring(t)][0]) == entry) begin
        if (!at_bcid || (bcid_log[ring(t)] == start_bcid && synced_log[ring(t)])) first = t;
      end
    check(first >= 0, "first captured crossing found");
    if (first < 0) return;
    if (at_bcid) check(bcid_log[ring(first)] == start_bcid && synced_log[ring(first)], "capture starts at the BCID");
    else check(first >= issue_crossing && first <= ack_crossing + 1,
               $sformatf("capture starts between the start write and the crossing after its ack (%0d in %0d..%0d)",
                         first, issue_crossing, ack_crossing + 1));

    checked = 0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      int count;
      count = (short_run ? 16 : ((link == 0 || link == 13) ? ENTRIES : 64));
      for (int index = 0; index < count; index++) begin
        int e;
        e = (count == ENTRIES) ? index : (index * 97 + link * 31) % ENTRIES;
        if (count != ENTRIES && index == count - 1) e = ENTRIES - 1;
        read_entry(link, e, entry);
        check(entry == spy_entry(live_log[ring(first + e)][link]),
              $sformatf("captured entry %0d of link %0d: 0x%09h, expected 0x%09h", e, link, entry,
                        spy_entry(live_log[ring(first + e)][link])));
        checked++;
      end
    end
    $display("spy: %0d captured entries compared", checked);
    write_ok(SPY_MODE, 32'd0);
    expect_read(SPY_STATUS, {4'd0, 12'd2048, 16'd0}, "SPY_MODE write returns to idle");
  endtask

  task automatic load_pattern(input int link, input int count);
    for (int e = 0; e < count; e++) begin
      logic [35:0] value;
      value = {4'(hash(e * 8 + link + 500)), hash(e * 8 + link + 900)};
      value[28] = (value[7:5] == 3'd0);
      pattern_memory[link][e] = value;
      write_ok(spy_address(link, e, 0), value[31:0]);
      write_ok(spy_address(link, e, 1), {28'd0, value[35:32]});
    end
  endtask

  function automatic bit played_matches(input int t, input int link, input logic [35:0] value);
    return seen_lookup[ring(t)][link] == value[13:6] && seen_word[ring(t)][link] == value[28:0];
  endfunction

  function automatic bit live_matches(input int t, input int link);
    return seen_lookup[ring(t)][link] == live_log[ring(t)][link][13:6] && seen_word[ring(t)][link] == live_log[ring(t)][link];
  endfunction

  task automatic test_playback;
    logic [35:0] entry;
    logic [31:0] value;
    int          count;
    int          play_bcid;
    int          first;
    int          issue_crossing;
    int          ack_crossing;
    int          last_played;
    bit          consistent;
    int          links [3];

    links = '{2, 5, 13};
    count = short_run ? 64 : ENTRIES;
    $display("spy: pattern load and read back");
    pattern = PATTERN_RANDOM;
    write_ok(SPY_MODE, 32'd0);
    foreach (links[index]) load_pattern(links[index], count);
    for (int e = 0; e < count; e += (short_run ? 7 : 61)) begin
      read_entry(5, e, entry);
      check(entry == pattern_memory[5][e], $sformatf("pattern entry %0d reads back", e));
    end

    $display("spy: playback at BCID");
    write_ok(SPY_LINKS, 32'h2024);
    play_bcid = (bcid_log[ring(crossing)] + 150) % ORBIT;
    write_ok(SPY_BCID, 32'(play_bcid));
    write_ok(SPY_MODE, 32'h12);
    write_ok(SPY_START, 32'd0);
    expect_read(SPY_STATUS, 32'd1, "playback armed");
    expect_error(1'b1, spy_address(5, 0, 0), "spy write while playback is armed");
    crossings(200);
    read_entry(13, 3, entry);
    check(entry == pattern_memory[13][3], "spy read during playback");
    wait_state(SPY_STATUS, 2'd3, 2300);
    crossings(4);

    first = -1;
    for (int t = crossing - 2400; t < crossing; t++)
      if (t >= 0 && first < 0 && bcid_log[ring(t)] == play_bcid) first = t;
    check(first > 0, "crossing of the playback BCID found");
    if (first <= 0) return;
    for (int t = first - 3; t < first + ENTRIES + 3; t++) begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        bit chosen;
        chosen = (link == 2 || link == 5 || link == 13) && t >= first && t < first + ENTRIES;
        if (chosen && t - first < count)
          check(played_matches(t, link, pattern_memory[link][t - first]),
                $sformatf("played entry %0d of link %0d at the cell path input", t - first, link));
        else if (!chosen)
          check(live_matches(t, link), $sformatf("live word of link %0d in crossing %0d", link, t - first));
      end
    end

    // Command start, looping, and a mode change in mid-run
    $display("spy: looping playback on command, stopped by a mode write");
    write_ok(SPY_LINKS, 32'h0200);
    write_ok(SPY_MODE, 32'h22);
    load_pattern(9, count);
    issue_crossing = crossing;
    write_ok(SPY_START, 32'd0);
    ack_crossing = crossing;
    crossings(ENTRIES + 300);
    write_ok(SPY_MODE, 32'd0);
    crossings(10);
    read_ok(SPY_STATUS, value);
    check(value[1:0] == 2'd0, "stopped playback is idle");

    first = -1;
    for (int t = issue_crossing; t <= ack_crossing + 1 && first < 0; t++)
      if (played_matches(t, 9, pattern_memory[9][0]) && !live_matches(t, 9)) first = t;
    check(first >= 0, "looping playback starts between the start write and the crossing after its ack");
    if (first < 0) return;
    last_played = first - 1;
    for (int t = first; t < crossing; t++) begin
      int e;
      e = (t - first) % ENTRIES;
      if ((e >= count || played_matches(t, 9, pattern_memory[9][e])) && last_played == t - 1) last_played = t;
    end
    check(last_played >= first + ENTRIES + 250, $sformatf("playback loops without a gap (last %0d)", last_played - first));
    consistent = 1'b1;
    for (int t = last_played + 1; t < crossing; t++) if (!live_matches(t, 9)) consistent = 1'b0;
    check(consistent, "every crossing after the stop is live");
    for (int t = first - 3; t < crossing; t++)
      for (int link = 0; link < NUM_LINKS; link++)
        if (link != 9) check(live_matches(t, link), "links not chosen stay live");

    if (!short_run) begin
      $display("spy: looping playback at BCID repeats every orbit");
      write_ok(SPY_LINKS, 32'h0004);
      write_ok(SPY_BCID, 32'(play_bcid));
      write_ok(SPY_MODE, 32'h32);
      write_ok(SPY_START, 32'd0);
      crossings(2 * ORBIT + 2100);
      read_ok(SPY_STATUS, value);
      check(value[1:0] == 2'd1 || value[1:0] == 2'd2, "looping playback at BCID stays armed or running");
      write_ok(SPY_MODE, 32'd0);
      first = -1;
      for (int t = crossing - 2 * ORBIT - 2100; t < crossing; t++)
        if (first < 0 && bcid_log[ring(t)] == play_bcid && t > 0 && played_matches(t, 2, pattern_memory[2][0])) first = t;
      check(first > 0, "first BCID start found");
      if (first > 0) begin
        for (int e = 0; e < ENTRIES; e++) begin
          check(played_matches(first + e, 2, pattern_memory[2][e]), "first orbit plays the pattern");
          check(played_matches(first + ORBIT + e, 2, pattern_memory[2][e]), "next orbit plays the pattern again");
        end
        for (int t = first + ENTRIES; t < first + ORBIT; t++)
          check(live_matches(t, 2), "live between the passes of a looping BCID playback");
      end
    end
  endtask

  task automatic test_capture_reset;
    logic [31:0] value;
    logic [35:0] entry;
    int          issue_crossing;
    int          ack_crossing;
    int          captured;
    int          first;

    $display("spy: core reset during a capture");
    pattern = PATTERN_RANDOM;
    write_ok(SPY_MODE, 32'h01);
    write_ok(spy_address(0, ENTRIES - 1, 0), 32'hCAFE0123);
    write_ok(spy_address(0, ENTRIES - 1, 1), 32'h5);
    issue_crossing = crossing;
    write_ok(SPY_START, 32'd0);
    ack_crossing = crossing;
    crossings(short_run ? 150 : 700);
    read_ok(SPY_STATUS, value);
    check(value[1:0] == 2'd2, "capture running before the core reset");
    captured = value[27:16];
    core_reset();

    // First access right after the reset
    expect_read(SPY_STATUS, 32'd0, "capture idle with no entries after a core reset");
    expect_read(SPY_MODE, 32'h01, "SPY_MODE kept over a core reset");
    crossings(10);
    expect_read(SPY_STATUS, 32'd0, "capture stays idle after a core reset");

    read_entry(0, 0, entry);
    first = -1;
    for (int t = issue_crossing; t <= ack_crossing + 1 && first < 0; t++)
      if (spy_entry(live_log[ring(t)][0]) == entry) first = t;
    check(first >= 0, "first crossing of the cut capture found");
    if (first >= 0) begin
      for (int link = 0; link < NUM_LINKS; link += 13)
        for (int e = 0; e < captured; e += (short_run ? 13 : 3)) begin
          read_entry(link, e, entry);
          check(entry == spy_entry(live_log[ring(first + e)][link]),
                $sformatf("entry %0d of link %0d captured before the core reset is kept", e, link));
        end
    end
    read_entry(0, ENTRIES - 1, entry);
    check(entry == 36'h5CAFE0123, "entry beyond the cut capture is unchanged");

    write_ok(SPY_START, 32'd0);
    if (short_run) begin
      crossings(20);
      read_ok(SPY_STATUS, value);
      check(value[1:0] == 2'd2 && value[27:16] > 12'd15, "capture after a core reset runs");
    end else begin
      wait_state(SPY_STATUS, 2'd3, 2300);
      expect_read(SPY_STATUS, {4'd0, 12'd2048, 16'd3}, "capture after a core reset runs to 2,048 entries");
    end
    write_ok(SPY_MODE, 32'd0);
  endtask

  // Link 9 holds the pattern of the looping playback above.
  task automatic test_playback_reset;
    logic [31:0] value;
    logic [35:0] entry;
    int          reset_crossing;
    bit          live;

    $display("spy: core reset during a playback");
    pattern = PATTERN_RANDOM;
    write_ok(SPY_LINKS, 32'h0200);
    write_ok(SPY_MODE, 32'h22);
    write_ok(SPY_START, 32'd0);
    crossings(300);
    read_ok(SPY_STATUS, value);
    check(value[1:0] == 2'd2, "playback running before the core reset");
    reset_crossing = crossing;
    core_reset();

    expect_read(SPY_STATUS, 32'd0, "playback idle with no entries after a core reset");
    expect_read(SPY_MODE, 32'h22, "SPY_MODE kept over a core reset");
    expect_read(SPY_LINKS, 32'h0200, "SPY_LINKS kept over a core reset");
    crossings(100);
    live = 1'b1;
    for (int t = reset_crossing + 1; t < crossing; t++)
      for (int link = 0; link < NUM_LINKS; link++)
        if (!live_matches(t, link)) live = 1'b0;
    check(live, "every crossing looked up after the core reset is live");
    expect_read(SPY_STATUS, 32'd0, "playback stays idle after a core reset");
    for (int e = 0; e < (short_run ? 64 : ENTRIES); e += 37) begin
      read_entry(9, e, entry);
      check(entry == pattern_memory[9][e], "pattern kept over a core reset");
    end
    write_ok(SPY_MODE, 32'd0);
    write_ok(SPY_LINKS, 32'h3FFF);
  endtask

  // CORE RESET AROUND AN ACK
  // A write whose ack was raised before the reset is executed and answered.
  // One that the reset meets a cycle earlier is not answered and has no
  // effect.
  task automatic expect_reset_write(input logic [19:0] addr, input logic [31:0] wdata, input int reset_edge,
                                    input logic [19:0] read_addr, input logic [31:0] expected, input string what);
    bus_reset(1'b1, addr, wdata, reset_edge);
    if (reset_edge == 2)
      check(bus_acked && !bus_err, $sformatf("%s: write acknowledged before a core reset is answered without err", what));
    else
      check(!bus_acked, $sformatf("%s: write met by a core reset before its ack is not answered", what));
    expect_read(read_addr, expected, $sformatf("%s, core reset %0s the ack", what, reset_edge == 2 ? "after" : "before"));
  endtask

  task automatic test_reset_around_ack;
    logic [35:0] entry;

    $display("core reset after and before the ack of a write");
    pattern = PATTERN_QUIET;

    write_ok(HIST_CTRL, 32'd1);
    expect_reset_write(HIST_CTRL, 32'd3, 2, HIST_CTRL, 32'd3, "HIST_CTRL");
    expect_reset_write(HIST_CTRL, 32'd0, 1, HIST_CTRL, 32'd3, "HIST_CTRL");
    write_ok(HIST_CTRL, 32'd1);

    write_ok(SPY_MODE, 32'd0);
    expect_reset_write(SPY_MODE, 32'd2, 2, SPY_MODE, 32'd2, "SPY_MODE");
    expect_reset_write(SPY_MODE, 32'd1, 1, SPY_MODE, 32'd2, "SPY_MODE");
    write_ok(SPY_MODE, 32'd0);

    write_ok(spy_address(4, 77, 0), 32'h11111111);
    write_ok(spy_address(4, 77, 1), 32'h1);
    write_ok(spy_address(4, 77, 0), 32'h22222222);
    expect_reset_write(spy_address(4, 77, 1), 32'h2, 2, spy_address(4, 77, 0), 32'h22222222, "spy entry low word");
    read_entry(4, 77, entry);
    check(entry == 36'h222222222, "spy entry written by an access acknowledged before a core reset");
    write_ok(spy_address(4, 77, 0), 32'h33333333);
    expect_reset_write(spy_address(4, 77, 1), 32'h3, 1, spy_address(4, 77, 0), 32'h22222222, "spy entry low word");
    read_entry(4, 77, entry);
    check(entry == 36'h222222222, "spy entry not written by an access met by a core reset");

    write_ok(OSPY_BCID, 32'd0);
    expect_reset_write(OSPY_BCID, 32'd1234, 2, OSPY_BCID, 32'd1234, "OSPY_BCID");
    expect_reset_write(OSPY_BCID, 32'd99, 1, OSPY_BCID, 32'd1234, "OSPY_BCID");

    crossings(150);
    expect_read(HIST_STATUS, 32'd0, "sweep after the core resets done");
  endtask

  // OUTPUT SPY CHECKS
  task automatic test_output_spy(input bit at_bcid, input int phase);
    logic [31:0] words [4];
    logic [31:0] value;
    logic [MESSAGE_BITS-1:0] message;
    int          issue_cycle_start;
    int          ack_cycle_start;
    int          first;
    int          start_bcid;
    int          count;

    $display("output spy: capture on %s, results at phase %0d", at_bcid ? "BCID" : "command", phase);
    result_phase = phase;
    crossings(10);
    write_ok(OSPY_CTRL, at_bcid ? 32'h10 : 32'h0);
    expect_read(OSPY_CTRL, at_bcid ? 32'h10 : 32'h0, "OSPY_CTRL");
    start_bcid = (result_bcid + 120) % ORBIT;
    if (at_bcid) write_ok(OSPY_BCID, 32'(start_bcid));
    issue_cycle_start = cycle;
    write_ok(OSPY_START, 32'd0);
    ack_cycle_start = bus_ack_cycle;
    expect_error(1'b0, output_address(7, 0), "output spy read while capturing");
    wait_state(OSPY_STATUS, 2'd3, 2500);
    expect_read(OSPY_STATUS, {4'd0, 12'd2048, 16'd3}, "output spy done with 2,048 messages");
    expect_error(1'b1, output_address(7, 0), "output spy memory write");

    for (int word = 0; word < 4; word++) begin
      read_ok(output_address(0, word), value);
      words[word] = value;
    end
    message = {words[3][29:0], words[2], words[1], words[0]};
    check(words[3][31:30] == 2'd0, $sformatf("bits above 125 read 0: %h %h %h %h", words[3], words[2], words[1], words[0]));
    first = -1;
    for (int h = (handoff_count > 40000 ? handoff_count - 40000 : 0); h < handoff_count && first < 0; h++)
      if (handoff_log[ring(h)] == message && (!at_bcid || handoff_bcid[ring(h)] == start_bcid)) first = h;
    check(first >= 0, "first captured message found");
    if (first < 0) return;
    if (at_bcid) check(handoff_bcid[ring(first)] == start_bcid, "output capture starts at the BCID");
    else check(handoff_cycle[ring(first)] >= issue_cycle_start && handoff_cycle[ring(first)] <= ack_cycle_start + 3,
               "output capture starts between the start write and the first hand-off after its ack");
    count = short_run ? 32 : ENTRIES;
    for (int index = 0; index < count; index++) begin
      int m;
      m = short_run ? (index * 67) % ENTRIES : index;
      if (index == count - 1) m = ENTRIES - 1;
      for (int word = 0; word < 4; word++) begin
        read_ok(output_address(m, word), value);
        words[word] = value;
      end
      message = {words[3][29:0], words[2], words[1], words[0]};
      check(message == handoff_log[ring(first + m)], $sformatf("captured message %0d reads back", m));
    end
  endtask

  task automatic test_output_spy_reset;
    logic [31:0] words [4];
    logic [31:0] value;
    logic [MESSAGE_BITS-1:0] message;
    int          captured;
    int          first;

    $display("output spy: core reset during a capture");
    write_ok(OSPY_CTRL, 32'h0);
    write_ok(OSPY_BCID, 32'd777);
    write_ok(OSPY_START, 32'd0);
    crossings(300);
    read_ok(OSPY_STATUS, value);
    check(value[1:0] == 2'd2, "output capture running before the core reset");
    captured = value[27:16];
    core_reset();

    expect_read(OSPY_STATUS, 32'd0, "output capture idle with no messages after a core reset");
    expect_read(OSPY_BCID, 32'd777, "OSPY_BCID kept over a core reset");
    crossings(10);
    expect_read(OSPY_STATUS, 32'd0, "output capture stays idle after a core reset");

    for (int word = 0; word < 4; word++) begin
      read_ok(output_address(0, word), value);
      words[word] = value;
    end
    message = {words[3][29:0], words[2], words[1], words[0]};
    first = -1;
    for (int h = (handoff_count > 2000 ? handoff_count - 2000 : 0); h < handoff_count && first < 0; h++)
      if (handoff_log[ring(h)] == message) first = h;
    check(first >= 0, "first message of the cut output capture found");
    if (first < 0) return;
    for (int m = 0; m < captured; m += (short_run ? 29 : 7)) begin
      for (int word = 0; word < 4; word++) begin
        read_ok(output_address(m, word), value);
        words[word] = value;
      end
      message = {words[3][29:0], words[2], words[1], words[0]};
      check(message == handoff_log[ring(first + m)], $sformatf("message %0d captured before the core reset is kept", m));
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    clear_model();
    for (int link = 0; link < NUM_LINKS; link++) begin
      lookup_address[link] = '0;
      form_word[link] = '0;
    end
    repeat (5) @(posedge clk);
    rst_por = 1'b0;
    rst = 1'b0;
    running = 1'b1;

    $display("defaults and the node windows");
    crossings(200);
    expect_read(HIST_STATUS, 32'd0, "sweep after reset done");
    expect_read(HIST_CTRL, 32'd1, "HIST_CTRL default");
    expect_read(SPY_MODE, 32'd0, "SPY_MODE default");
    expect_read(SPY_LINKS, 32'h3FFF, "SPY_LINKS default");
    expect_read(SPY_STATUS, 32'd0, "SPY_STATUS default");
    expect_read(OSPY_STATUS, 32'd0, "OSPY_STATUS default");
    expect_error(1'b0, 20'h00150, "unmapped histogram register");
    expect_error(1'b1, HIST_STATUS, "write of HIST_STATUS");
    expect_error(1'b0, 20'h001A0, "unmapped spy register");
    expect_error(1'b1, SPY_STATUS, "write of SPY_STATUS");
    expect_error(1'b0, 20'h001FF, "unmapped output spy register");
    expect_error(1'b1, OSPY_STATUS, "write of OSPY_STATUS");
    expect_silence(20'h20E00);
    expect_silence(20'h4E000);
    expect_silence(20'h52000);
    expect_silence(20'h00200);
    expect_silence(20'h0013F);
    check_bins(13, 0, 255, "bins after reset");

    test_histogram();

    $display("histogram: core reset clears the bins and keeps the configuration");
    write_ok(HIST_CTRL, 32'd3);
    @(posedge clk);
    rst = 1'b1;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    clear_model();
    crossings(150);
    expect_read(HIST_CTRL, 32'd3, "HIST_CTRL kept over a core reset");
    write_ok(HIST_CTRL, 32'd1);
    check_bins(0, 8'h10, 8'h10, "bin after core reset");
    check_bins(7, 8'h99, 8'h99, "bin after core reset");

    test_reset_around_ack();
    test_capture(1'b0);
    test_capture(1'b1);
    test_playback();
    test_playback_reset();
    test_capture_reset();
    test_output_spy(1'b0, 0);
    test_output_spy(1'b1, 1);
    test_output_spy(1'b1, 2);
    test_output_spy_reset();

    repeat (40) @(posedge clk);
    check(ack_total == expected_acks, "no late answer");
    $display("largest node latency: %0d cycles", max_latency);
    check(max_latency <= 8 && max_latency <= NODE_LATENCY_MAX, "every answer within 8 cycles");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd400_000_000);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
