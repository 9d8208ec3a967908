`timescale 1ns / 1ps

module tb_spy_restart;
  import board_pkg::*;

  localparam int ENTRIES   = 2048;
  localparam int LOG_SIZE  = 65536;
  localparam int PASS_TAIL = 40;

  localparam logic [19:0] SPY_MODE   = 20'h00180;
  localparam logic [19:0] SPY_START  = 20'h00181;
  localparam logic [19:0] SPY_LINKS  = 20'h00183;
  localparam logic [19:0] SPY_STATUS = 20'h00184;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 60) $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  function automatic int ring(input int index);
    return index & (LOG_SIZE - 1);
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

  // REALIGNMENT OUTPUTS
  // Lookup (R) in cycles with cycle mod 3 = 1, words formed in R+2.
  bit running = 1'b0;
  int crossing = -1;

  logic                 lookup_strobe = 1'b0;
  logic [7:0]           lookup_address [NUM_LINKS];
  logic                 form_strobe = 1'b0;
  logic [11:0]          form_bcid = '0;
  logic                 form_synced = 1'b0;
  link_word_t           form_word [NUM_LINKS];
  logic [NUM_LINKS-1:0] form_flagged = '1;

  logic [28:0] live_log [LOG_SIZE][NUM_LINKS];     // {flag, word}

  // Live words have bit 27 set and played words have it clear, so the two
  // can never be taken for each other.
  function automatic logic [28:0] live_entry(input int t, input int link);
    int unsigned random;
    random = hash(t * 16 + link + 1);
    return {random[31], 1'b1, random[26:0]};
  endfunction

  always @(posedge clk) begin
    lookup_strobe <= 1'b0;
    form_strobe   <= 1'b0;
    if (running && (cycle + 1) % 3 == 1) begin
      crossing <= crossing + 1;
      for (int link = 0; link < NUM_LINKS; link++) begin
        live_log[ring(crossing + 1)][link] = live_entry(crossing + 1, link);
        lookup_address[link] <= live_log[ring(crossing + 1)][link][13:6];
      end
      lookup_strobe <= 1'b1;
    end
    if (running && (cycle + 1) % 3 == 0 && crossing >= 0) begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        form_word[link]    <= live_log[ring(crossing)][link][27:0];
        form_flagged[link] <= live_log[ring(crossing)][link][28];
      end
      form_bcid   <= 12'((crossing + 100) % ORBIT);
      form_synced <= 1'b1;
      form_strobe <= 1'b1;
    end
  end

  // UNIT
  reg_req_t             node_req = '0;
  reg_rsp_t             node_rsp;
  logic [7:0]           cell_lookup_address [NUM_LINKS];
  link_word_t           cell_word [NUM_LINKS];
  logic [NUM_LINKS-1:0] cell_flagged;

  spy u_spy (
    .clk(clk), .rst(rst), .rst_por(rst_por),
    .lookup_strobe(lookup_strobe), .lookup_address(lookup_address),
    .form_strobe(form_strobe), .form_bcid(form_bcid), .form_synced(form_synced),
    .form_word(form_word), .form_flagged(form_flagged),
    .cell_lookup_address(cell_lookup_address), .cell_word(cell_word), .cell_flagged(cell_flagged),
    .node_req(node_req), .node_rsp(node_rsp)
  );

  // CELL PATH INPUT
  logic [7:0]  seen_lookup [LOG_SIZE][NUM_LINKS];
  logic [28:0] seen_word   [LOG_SIZE][NUM_LINKS];

  always @(posedge clk) begin
    if (lookup_strobe)
      for (int link = 0; link < NUM_LINKS; link++) seen_lookup[ring(crossing)][link] = cell_lookup_address[link];
    if (form_strobe)
      for (int link = 0; link < NUM_LINKS; link++)
        seen_word[ring(crossing)][link] = {cell_flagged[link], cell_word[link]};
  end

  // REGISTER ACCESS
  logic        bus_acked;
  logic        bus_err;
  logic [31:0] bus_rdata;
  int          bus_issue_cycle;
  int          bus_ack_cycle;
  int          bus_issue_crossing;
  int          bus_ack_crossing;

  task automatic bus(input bit we, input logic [19:0] addr, input logic [31:0] wdata);
    int waited;
    @(negedge clk);
    node_req = {1'b1, we, addr, wdata};
    bus_issue_cycle    = cycle;
    bus_issue_crossing = crossing;
    @(negedge clk);
    node_req.valid = 1'b0;
    bus_acked = 1'b0;
    waited = 0;
    while (!bus_acked && waited < 40) begin
      @(negedge clk);
      if (node_rsp.ack) begin
        bus_acked        = 1'b1;
        bus_err          = node_rsp.err;
        bus_rdata        = node_rsp.rdata;
        bus_ack_cycle    = cycle;
        bus_ack_crossing = crossing;
      end
      waited++;
    end
    if (!bus_acked) begin
      bus_err   = 1'b1;
      bus_rdata = '0;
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

  task automatic crossings(input int count);
    int target;
    target = crossing + count;
    while (crossing < target) @(posedge clk);
  endtask

  // PATTERN
  // Bits 26:16 of a played word hold its entry number and bit 27 is clear.
  logic [35:0] pattern [NUM_LINKS][ENTRIES];

  function automatic logic [35:0] pattern_entry(input int link, input int e);
    int unsigned low;
    int unsigned high;
    low  = hash(e * 16 + link + 7000);
    high = hash(e * 16 + link + 9000);
    return {high[3:0], 3'd0, (low[7:4] == 4'd0), 1'b0, 11'(e), low[15:0]};
  endfunction

  task automatic load_pattern;
    for (int link = 0; link < NUM_LINKS; link++)
      for (int e = 0; e < ENTRIES; e++) begin
        pattern[link][e] = pattern_entry(link, e);
        write_ok(20'h40000 + 20'(link * 4096 + e * 2), pattern[link][e][31:0]);
        write_ok(20'h40000 + 20'(link * 4096 + e * 2 + 1), {28'd0, pattern[link][e][35:32]});
      end
  endtask

  // CROSSING CLASSES
  // A crossing of a link is live, or plays entry e from its lookup to its
  // word, or is torn.
  localparam int LIVE = -1;
  localparam int TORN = -2;

  function automatic int crossing_class(input int t, input int link);
    logic [28:0] word;
    int          e;
    word = seen_word[ring(t)][link];
    if (word == live_log[ring(t)][link] && seen_lookup[ring(t)][link] == live_log[ring(t)][link][13:6]) return LIVE;
    e = int'(word[26:16]);
    if (!word[27] && word == pattern[link][e][28:0] && seen_lookup[ring(t)][link] == pattern[link][e][13:6]) return e;
    return TORN;
  endfunction

  function automatic string class_name(input int value);
    if (value == LIVE) return "live";
    if (value == TORN) return "torn";
    return $sformatf("entry %0d", value);
  endfunction

  function automatic string pass_name(input bit loop);
    if (loop) return "looping";
    return "single";
  endfunction

  // The class that a pass started at crossing first gives crossing t.
  function automatic int pass_class(input int t, input int first, input bit loop);
    if (t < first) return LIVE;
    if (loop) return (t - first) % ENTRIES;
    return (t - first < ENTRIES) ? t - first : LIVE;
  endfunction

  // RESTART DURING A PLAYBACK
  // The restart request is issued so that its ack edge lands in the R, R+1
  // or R+2 cycle of a crossing, position crossings after the first one of
  // the running pass.
  int landed [2][3];

  task automatic restart_run(input bit loop, input int position, input int landing);
    logic [31:0] value;
    int          start_issue;
    int          start_ack;
    int          old_first;
    int          issue_crossing;
    int          ack_crossing;
    int          new_first;
    int          phase;
    int          last;
    int          mismatches;
    string       name;

    name = $sformatf("%s pass, restart after %0d crossings, ack in R+%0d", pass_name(loop), position, landing);
    write_ok(SPY_MODE, loop ? 32'h22 : 32'h02);
    crossings(3);
    start_issue = crossing;
    write_ok(SPY_START, 32'd0);
    start_ack = bus_ack_crossing;

    // First pass, from idle
    crossings(4);
    old_first = -1;
    for (int t = start_issue; t <= start_ack + 1 && old_first < 0; t++)
      if (crossing_class(t, 0) == 0) old_first = t;
    check(old_first >= 0, {name, ": first pass starts between the start write and the crossing after its ack"});
    if (old_first < 0) begin
      write_ok(SPY_MODE, 32'd0);
      crossings(8);
      return;
    end

    // Restart: the node acks two cycles after the request
    while (crossing < old_first + position) @(posedge clk);
    do @(negedge clk); while (cycle % 3 != (landing + 1) % 3);
    write_ok(SPY_START, 32'd0);
    issue_crossing = bus_issue_crossing;
    ack_crossing   = bus_ack_crossing;
    phase = (bus_ack_cycle % 3 + 2) % 3;
    landed[loop][phase]++;
    check(phase == landing, $sformatf("%s: ack lands in R+%0d", name, phase));
    read_ok(SPY_STATUS, value);
    check((value[1:0] == 2'd1 || value[1:0] == 2'd2) && value[27:16] <= 12'd2,
          $sformatf("%s: SPY_STATUS right after the restart is armed or running with a count of 2 or less (0x%08h)",
                    name, value));

    last = loop ? ENTRIES + PASS_TAIL : ENTRIES + 8;
    crossings(last + 8);

    // Old pass up to the restart, then the new pass from entry 0. Where the
    // new pass repeats what the old one would have played, the earliest
    // start that fits is taken.
    new_first = -1;
    for (int first = issue_crossing; first <= ack_crossing + 1 && new_first < 0; first++) begin
      bit fits;
      fits = 1'b1;
      for (int t = old_first; t < first + last; t++)
        if (crossing_class(t, 0) != (t < first ? pass_class(t, old_first, loop) : pass_class(t, first, loop)))
          fits = 1'b0;
      if (fits) new_first = first;
    end
    check(new_first >= 0,
          $sformatf("%s: link 0 plays the old pass, then entry 0, 1, 2 from a crossing in %0d to %0d", name,
                    issue_crossing, ack_crossing + 1));
    if (new_first < 0) begin
      for (int t = old_first; t <= ack_crossing + 2 && new_first < 0; t++)
        if (crossing_class(t, 0) != pass_class(t, old_first, loop)) new_first = t;
      if (new_first < 0) new_first = ack_crossing + 1;
      $display("  %s: old pass from %0d, restart write at %0d, ack at %0d, first crossing off the old pass %0d",
               name, old_first, issue_crossing, ack_crossing, new_first);
      for (int t = issue_crossing - 2; t <= ack_crossing + 4; t++)
        $display("    crossing %0d: link 0 plays %s", t, class_name(crossing_class(t, 0)));
    end
    check(crossing_class(new_first, 0) == 0,
          $sformatf("%s: first crossing of the new pass (%0d) plays entry 0, not %s", name, new_first,
                    class_name(crossing_class(new_first, 0))));

    $display("  %s: write at %0d, ack at %0d, new pass from %0d after %s", name, issue_crossing - old_first,
             ack_crossing - old_first, new_first - old_first, class_name(crossing_class(new_first - 1, 0)));

    mismatches = 0;
    for (int t = old_first - 3; t < new_first + last; t++)
      for (int link = 0; link < NUM_LINKS; link++) begin
        int expected;
        int seen;
        expected = (t < new_first) ? pass_class(t, old_first, loop) : pass_class(t, new_first, loop);
        seen = crossing_class(t, link);
        if (seen != expected) begin
          mismatches++;
          if (mismatches <= 6)
            $display("  %s: crossing %0d of link %0d is %s, expected %s", name, t - new_first, link, class_name(seen),
                     class_name(expected));
        end
      end
    check(mismatches == 0,
          $sformatf("%s: every crossing around the restart is live or played whole, in pass order (%0d differ)",
                    name, mismatches));

    read_ok(SPY_STATUS, value);
    if (loop)
      check(value[1:0] == 2'd2, $sformatf("%s: looping playback still running (0x%08h)", name, value));
    else
      check(value == {4'd0, 12'(ENTRIES), 16'd3}, $sformatf("%s: SPY_STATUS done with 2,048 entries (0x%08h)",
                                                            name, value));
    write_ok(SPY_MODE, 32'd0);
    crossings(8);
  endtask

  // SEQUENCE
  initial begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      lookup_address[link] = '0;
      form_word[link] = '0;
    end
    repeat (5) @(posedge clk);
    rst_por = 1'b0;
    rst = 1'b0;
    running = 1'b1;
    crossings(20);

    $display("spy restart: loading 2,048 entries on every link");
    load_pattern();
    write_ok(SPY_LINKS, 32'h3FFF);

    foreach (landed[loop, phase]) landed[loop][phase] = 0;
    for (int loop = 0; loop < 2; loop++)
      for (int landing = 0; landing < 3; landing++) begin
        $display("spy restart: %s pass, ack in R+%0d", pass_name(loop[0]), landing);
        restart_run(loop[0], 0, landing);
        restart_run(loop[0], 5, landing);
        restart_run(loop[0], ENTRIES - 2, landing);
        restart_run(loop[0], ENTRIES, landing);
      end
    foreach (landed[loop, phase])
      check(landed[loop][phase] == 4, $sformatf("%0d restarts of the %s pass landed in R+%0d", landed[loop][phase],
                                                pass_name(loop[0]), phase));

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
