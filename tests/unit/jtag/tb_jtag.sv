`timescale 1ns/1ps

module tb_jtag;

  localparam logic [7:0]  IR_ER1    = 8'h32;
  localparam logic [7:0]  IR_ER2    = 8'h38;
  localparam logic [7:0]  IR_BYPASS = 8'hFF;
  localparam logic [31:0] IDCODE    = 32'h41113043;
  localparam int          REQUEST_BITS = 54;
  localparam int          MAX_POLLS    = 40;
  localparam int          STUB_WORDS   = 16;

  int passed = 0;
  int failed = 0;
  bit mutate = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  // RANDOM NUMBERS
  // A plain LCG, so that both simulators draw the same sequence.
  int unsigned random_state = 1;

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state * 32'd1103515245 + 32'd12345;
    return (random_state >> 8) % range;
  endfunction

  // CLOCKS AND RESETS
  real  core_half = 4.1585;
  bit   core_run  = 1'b1;
  logic core_clk  = 1'b0;
  logic rst_por;
  logic core_rst;

  // The resets rise after time 0, so that Icarus sees the edge.
  initial begin
    #(0.5);
    rst_por  = 1'b1;
    core_rst = 1'b1;
  end

  initial begin
    #(1.3);
    forever begin
      #(core_half);
      if (core_run) core_clk = !core_clk;
    end
  end

  // DESIGN
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b1;
  wire         tdo;
  wire         jtck, jtdi, jshift, jupdate, jrstn, jce1, jce2, jrti1, jrti2, jtdo1;

  logic        bridge_req, bridge_we, bridge_ack, bridge_err;
  logic [19:0] bridge_addr;
  logic [31:0] bridge_wdata, bridge_rdata;
  logic        bus_req, bus_we;
  logic [19:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack = 1'b0;
  logic        bus_err = 1'b0;
  logic [31:0] bus_rdata = '0;

  JTAGG u_jtag (
    .TCK(tck), .TMS(tms), .TDI(tdi), .JTDO2(1'b0), .JTDO1(jtdo1), .TDO(tdo),
    .JTDI(jtdi), .JTCK(jtck), .JRTI2(jrti2), .JRTI1(jrti1), .JSHIFT(jshift),
    .JUPDATE(jupdate), .JRSTN(jrstn), .JCE2(jce2), .JCE1(jce1)
  );

  jtag_bridge u_bridge (
    .clk(core_clk), .rst(rst_por),
    .jtck(jtck), .jtdi(jtdi), .jshift(jshift), .jupdate(jupdate), .jrstn(jrstn),
    .jce1(jce1), .jtdo1(jtdo1),
    .bridge_req(bridge_req), .bridge_we(bridge_we), .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata), .bridge_ack(bridge_ack), .bridge_err(bridge_err),
    .bridge_rdata(bridge_rdata)
  );

  host_port u_host (
    .clk(core_clk), .rst(rst_por), .core_rst(core_rst),
    .bridge_req(bridge_req), .bridge_we(bridge_we), .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata), .bridge_ack(bridge_ack), .bridge_err(bridge_err),
    .bridge_rdata(bridge_rdata),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_err(bus_err), .bus_rdata(bus_rdata)
  );

  // REGISTER FILE STUB
  // Sixteen words at addresses 0 to 15, an error anywhere else, and an answer
  // after a set number of wait cycles.
  logic [31:0] stub_words [STUB_WORDS];
  int          stub_latency = 0;
  int          stub_wait = 0;
  int          bus_transfers = 0;
  logic        held_we;
  logic [19:0] held_addr;
  logic [31:0] held_wdata;
  bit          holding = 1'b0;

  initial begin
    for (int i = 0; i < STUB_WORDS; i++) stub_words[i] = '0;
  end

  always @(posedge core_clk) begin
    if (bus_ack) begin
      bus_ack   <= 1'b0;
      bus_err   <= 1'b0;
      bus_rdata <= '0;
    end else if (!bus_req) begin
      stub_wait <= 0;
    end else if (stub_wait < stub_latency) begin
      stub_wait <= stub_wait + 1;
    end else begin
      stub_wait     <= 0;
      bus_ack       <= 1'b1;
      bus_transfers <= bus_transfers + 1;
      if (bus_addr >= 20'(STUB_WORDS)) begin
        bus_err <= 1'b1;
      end else if (bus_we) begin
        stub_words[bus_addr[3:0]] <= bus_wdata;
      end else begin
        bus_rdata <= stub_words[bus_addr[3:0]];
      end
    end
  end

  // The request must stay unchanged from req to ack.
  int unstable_requests = 0;

  always @(posedge core_clk) begin
    if (bus_req && holding && {held_we, held_addr, held_wdata} != {bus_we, bus_addr, bus_wdata})
      unstable_requests <= unstable_requests + 1;
    holding    <= bus_req && !bus_ack;
    held_we    <= bus_we;
    held_addr  <= bus_addr;
    held_wdata <= bus_wdata;
  end

  // TAP SIGNAL MONITORS
  int jce1_edges = 0;
  int jce2_edges = 0;

  always @(posedge jtck) begin
    if (jce1) jce1_edges <= jce1_edges + 1;
    if (jce2) jce2_edges <= jce2_edges + 1;
  end

  // JTAG HOST
  // TMS and TDI change after the falling edge and TDO is read just before the
  // rising edge, as a JTAG cable does.
  real tck_half = 50.0;

  task automatic clock_tap(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(tck_half);
    tdo_value = tdo;
    tck = 1'b1;
    #(tck_half);
    tck = 1'b0;
  endtask

  task automatic idle_tap(input int cycles);
    bit unused;
    repeat (cycles) clock_tap(1'b0, 1'b0, unused);
  endtask

  task automatic reset_tap();
    bit unused;
    repeat (5) clock_tap(1'b1, 1'b1, unused);
  endtask

  task automatic scan_ir(input logic [7:0] instruction, output logic [7:0] captured);
    bit unused;
    bit out_bit;
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    for (int i = 0; i < 8; i++) begin
      clock_tap(i == 7, instruction[0], out_bit);
      instruction = instruction >> 1;
      captured = {out_bit, captured[7:1]};
    end
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through one DR scan of length bits back to
  // Run-Test/Idle. The bits move by shifts, because Icarus 13 crashes on a
  // bit select by an automatic loop index.
  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    bit out_bit;
    data_out = '0;
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      clock_tap(i == length - 1, data_in[0], out_bit);
      data_in = data_in >> 1;
      data_out = {out_bit, data_out[63:1]};
    end
    data_out = data_out >> (64 - length);
    clock_tap(1'b1, 1'b0, unused);
    clock_tap(1'b0, 1'b0, unused);
  endtask

  // BRIDGE ACCESS
  typedef struct packed {
    logic [31:0] rdata;
    bit          err;
    bit          busy;
    logic [7:0]  count;
    bit          upper_clear;
  } reply_t;

  function automatic reply_t decode(input logic [63:0] bits);
    reply_t reply;
    reply.rdata       = bits[31:0];
    reply.err         = bits[32];
    reply.busy        = bits[33];
    reply.count       = bits[41:34];
    reply.upper_clear = bits[REQUEST_BITS-1:42] == '0;
    return reply;
  endfunction

  function automatic logic [63:0] request(input bit start, input bit we, input logic [19:0] addr,
                                          input logic [31:0] wdata);
    return {10'd0, start, we, addr, wdata};
  endfunction

  task automatic poll(output reply_t reply);
    logic [63:0] bits;
    scan_dr(REQUEST_BITS, '0, bits);
    reply = decode(bits);
  endtask

  task automatic poll_until_done(output reply_t reply, output int polls);
    polls = 0;
    do begin
      poll(reply);
      polls++;
    end while (reply.busy && polls < MAX_POLLS);
  endtask

  // One access: the request scan, then polls until not busy. The first poll
  // must always find the bridge busy, because the done toggle needs three
  // JTCK edges to come back, and the second must find the answer.
  task automatic access(input bit we, input logic [19:0] addr, input logic [31:0] wdata,
                        output reply_t reply, input string what);
    logic [63:0] bits;
    reply_t      earlier;
    int          polls;
    int          transfers;
    poll(earlier);
    transfers = bus_transfers;
    scan_dr(REQUEST_BITS, request(1'b1, we, addr, wdata), bits);
    poll(reply);
    check(reply.busy && reply.rdata == 0 && !reply.err, {what, ": busy on the first poll, answer masked"});
    poll_until_done(reply, polls);
    check(!reply.busy && polls == 1, $sformatf("%s: done on the second poll (%0d polls)", what, polls + 1));
    check(reply.count == earlier.count + 8'd1, $sformatf("%s: done count %0d after %0d", what,
                                                        reply.count, earlier.count));
    check(reply.upper_clear, {what, ": reply bits 53 to 42 read 0"});
    check(bus_transfers == transfers || bus_transfers == transfers + 1,
          $sformatf("%s: at most one bus transfer (%0d)", what, bus_transfers - transfers));
  endtask

  task automatic write_word(input logic [19:0] addr, input logic [31:0] wdata, input string what);
    reply_t reply;
    int     transfers;
    transfers = bus_transfers;
    access(1'b1, addr, wdata, reply, what);
    check(!reply.err && reply.rdata == 0, {what, ": no error"});
    check(bus_transfers == transfers + 1, {what, ": one bus transfer"});
    check(stub_words[addr[3:0]] == wdata, $sformatf("%s: word %0d holds %h", what, addr,
                                                   stub_words[addr[3:0]]));
  endtask

  task automatic read_word(input logic [19:0] addr, input logic [31:0] expected, input string what);
    reply_t reply;
    access(1'b0, addr, 32'hFFFF_FFFF, reply, what);
    check(!reply.err, {what, ": no error"});
    check(reply.rdata == expected, $sformatf("%s: read %h, expected %h", what, reply.rdata, expected));
  endtask

  // A request scan that must not reach the bus.
  task automatic void_scan(input int length, input logic [63:0] bits_in, input string what);
    logic [63:0] bits;
    reply_t      earlier;
    reply_t      later;
    int          transfers;
    poll(earlier);
    transfers = bus_transfers;
    scan_dr(length, bits_in, bits);
    idle_tap(4);
    repeat (40) @(posedge core_clk);
    poll(later);
    check(!later.busy && later.count == earlier.count && bus_transfers == transfers,
          {what, ": no access"});
  endtask

  // TESTS
  initial begin
    logic [63:0] bits;
    logic [7:0]  ir_bits;
    logic [31:0] expected [STUB_WORDS];
    reply_t      reply;
    int          polls;
    int          transfers;
    int          seed;

    $timeformat(-9, 1, " ns", 0);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    mutate = $test$plusargs("mutate");
    random_state = seed;
    core_half = 4.1585 + 0.001 * draw(100);
    for (int i = 0; i < STUB_WORDS; i++) expected[i] = '0;

    // POWER-ON
    repeat (8) @(posedge core_clk);
    @(negedge core_clk) rst_por = 1'b0;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk) core_rst = 1'b0;
    check(jrstn === 1'b0, "JRSTN low before TCK runs");
    check(bridge_req === 1'b0 && jtdo1 === 1'b0, "bridge quiet before TCK runs");

    // TAP MODEL
    reset_tap();
    check(jrstn === 1'b0, "JRSTN low in Test-Logic-Reset");
    check(jtdo1 === 1'b0, "JTDO1 cleared in Test-Logic-Reset");
    idle_tap(2);
    check(jrstn === 1'b1, "JRSTN high in Run-Test/Idle");
    scan_dr(32, '0, bits);
    check(bits[31:0] == (mutate ? IDCODE + 1 : IDCODE), $sformatf("IDCODE after reset: %h", bits[31:0]));
    scan_ir(IR_BYPASS, ir_bits);
    check(ir_bits == 8'h01, $sformatf("instruction capture %h", ir_bits));
    scan_dr(9, 64'h1A5, bits);
    check(bits[8:0] == 9'h14A, $sformatf("bypass delays TDI by one bit: %h", bits[8:0]));
    scan_ir(IR_ER2, ir_bits);
    check(jrti2 && !jrti1, "JRTI2 in Run-Test/Idle under ER2");
    void_scan(REQUEST_BITS, request(1'b1, 1'b1, 20'd1, 32'h1111_1111), "request scan under ER2");
    check(jce2_edges > 0 && jce1_edges == 0, "JCE2 alone under ER2");
    scan_ir(IR_ER1, ir_bits);
    check(jrti1 && !jrti2, "JRTI1 in Run-Test/Idle under ER1");
    check(stub_words[1] == 0, "ER2 scan wrote nothing");

    // FIRST POLL
    poll(reply);
    check(!reply.busy && !reply.err && reply.rdata == 0 && reply.count == 0 && reply.upper_clear,
          "first poll after power-on reads all zero");

    // WRITES AND READS
    write_word(20'd3, 32'hDEAD_BEEF, "write word 3");
    expected[3] = 32'hDEAD_BEEF;
    read_word(20'd3, 32'hDEAD_BEEF, "read word 3");
    write_word(20'd15, 32'h8000_0001, "write word 15");
    expected[15] = 32'h8000_0001;
    read_word(20'd15, mutate ? 32'h8000_0000 : 32'h8000_0001, "read word 15");

    access(1'b0, 20'hF0000, 32'd0, reply, "read of an unmapped address");
    check(reply.err && reply.rdata == 0, "unmapped read answers err");
    access(1'b1, 20'd16, 32'h5555_5555, reply, "write of an unmapped address");
    check(reply.err, "unmapped write answers err");

    // RANDOM ACCESSES AT TWO TCK RATES
    for (int rate = 0; rate < 2; rate++) begin
      tck_half = rate == 0 ? 50.0 : 20.0;
      for (int n = 0; n < 24; n++) begin
        logic [3:0]  word;
        logic [31:0] value;
        word = 4'(draw(STUB_WORDS));
        value = {16'(draw(65536)), 16'(draw(65536))};
        stub_latency = int'(draw(13));
        if (draw(2) == 0) begin
          write_word(20'(word), value, $sformatf("random write %0d at %0.0f MHz", n, 500.0 / tck_half));
          expected[word] = value;
        end else begin
          read_word(20'(word), expected[word], $sformatf("random read %0d at %0.0f MHz", n, 500.0 / tck_half));
        end
        if (draw(3) == 0) idle_tap(int'(draw(5)));
      end
    end
    stub_latency = 2;

    // SCANS THAT START NOTHING
    void_scan(REQUEST_BITS - 1, request(1'b1, 1'b1, 20'd4, 32'h4444_4444) >> 1, "53-bit scan");
    void_scan(REQUEST_BITS + 1, {request(1'b1, 1'b1, 20'd4, 32'h4444_4444), 1'b1}, "55-bit scan");
    void_scan(REQUEST_BITS, request(1'b0, 1'b1, 20'd4, 32'h4444_4444), "scan without start");
    check(stub_words[4] == expected[4], "word 4 untouched by void scans");

    // REQUEST WHILE BUSY
    // With the core clock stopped the first request stays open, and a second
    // one is refused.
    poll(reply);
    transfers = bus_transfers;
    core_run = 1'b0;
    scan_dr(REQUEST_BITS, request(1'b1, 1'b1, 20'd5, 32'h0505_0505), bits);
    scan_dr(REQUEST_BITS, request(1'b1, 1'b1, 20'd6, 32'h0606_0606), bits);
    poll(reply);
    check(reply.busy, "busy while core is stopped");
    core_run = 1'b1;
    poll_until_done(reply, polls);
    check(!reply.busy && !reply.err, "stopped request completes");
    repeat (40) @(posedge core_clk);
    check(bus_transfers == transfers + 1, "one transfer for two requests");
    check(stub_words[5] == 32'h0505_0505 && stub_words[6] == expected[6],
          "the first request ran and the second did not");
    expected[5] = 32'h0505_0505;

    // TEST-LOGIC-RESET DURING AN ACCESS
    transfers = bus_transfers;
    core_run = 1'b0;
    scan_dr(REQUEST_BITS, request(1'b1, 1'b1, 20'd7, 32'h0707_0707), bits);
    reset_tap();
    idle_tap(1);
    scan_ir(IR_ER1, ir_bits);
    core_run = 1'b1;
    poll_until_done(reply, polls);
    check(!reply.busy && !reply.err && reply.count == 1,
          $sformatf("access across Test-Logic-Reset completes, count %0d", reply.count));
    repeat (40) @(posedge core_clk);
    check(bus_transfers == transfers + 1 && stub_words[7] == 32'h0707_0707,
          "access across Test-Logic-Reset ran exactly once");
    expected[7] = 32'h0707_0707;
    read_word(20'd7, 32'h0707_0707, "read after Test-Logic-Reset");

    // CORE IN RESET
    @(negedge core_clk) core_rst = 1'b1;
    repeat (4) @(posedge core_clk);
    transfers = bus_transfers;
    access(1'b1, 20'd8, 32'h0808_0808, reply, "write while core is in reset");
    check(reply.err && reply.rdata == 0, "write while core is in reset answers err");
    access(1'b0, 20'd3, 32'd0, reply, "read while core is in reset");
    check(reply.err && reply.rdata == 0, "read while core is in reset answers err");
    check(bus_transfers == transfers && stub_words[8] == expected[8], "nothing reached the bus in reset");

    // FIRST CYCLE AFTER THE CORE RESET
    // The reset ends at the core edge that raises the request, so the request
    // is seen in the first cycle out of reset and must run. One cycle later it
    // meets the reset and must be refused.
    transfers = bus_transfers;
    fork
      begin
        @(posedge bridge_req);
        check(u_host.in_reset === 1'b1, "core in reset up to the request edge");
        core_rst = 1'b0;
      end
      access(1'b1, 20'd9, 32'h0909_0909, reply, "write in the first cycle after the core reset");
    join
    check(!reply.err && stub_words[9] == 32'h0909_0909 && bus_transfers == transfers + 1,
          "write in the first cycle after the core reset runs");
    expected[9] = 32'h0909_0909;

    @(negedge core_clk) core_rst = 1'b1;
    repeat (4) @(posedge core_clk);
    transfers = bus_transfers;
    fork
      begin
        @(posedge bridge_req);
        @(posedge core_clk);
        core_rst = 1'b0;
      end
      access(1'b1, 20'd10, 32'h0A0A_0A0A, reply, "write in the last cycle of the core reset");
    join
    check(reply.err && stub_words[10] == expected[10] && bus_transfers == transfers,
          "write in the last cycle of the core reset is refused");
    read_word(20'd9, 32'h0909_0909, "read after the core reset");

    // CLOSING CHECKS
    check(unstable_requests == 0, $sformatf("request stable from req to ack (%0d changes)", unstable_requests));
    for (int i = 0; i < STUB_WORDS; i++)
      check(stub_words[i] == expected[i], $sformatf("word %0d at the end", i));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "jtag unit test failed");
    $finish;
  end

  initial begin
    #(20ms);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
