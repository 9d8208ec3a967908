`timescale 1ns/1ps

module tb_flash;
  import board_pkg::*;

  localparam logic [19:0] FLASH_COMMAND = 20'h00240;
  localparam logic [19:0] FLASH_ADDRESS = 20'h00241;
  localparam logic [19:0] FLASH_LENGTH  = 20'h00242;
  localparam logic [19:0] FLASH_STATUS  = 20'h00243;
  localparam logic [19:0] FLASH_DATA    = 20'h00244;
  localparam logic [19:0] FLASH_UNLOCK  = 20'h00245;
  localparam logic [19:0] PAGE_BUFFER   = 20'h03000;
  localparam int          POLL_LIMIT    = 64;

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

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst = 1'b0;
  logic rst_por = 1'b0;

  initial begin
    #(0.5);
    rst = 1'b1;
    rst_por = 1'b1;
  end

  initial forever #4.1584 clk = !clk;

  // DESIGN
  reg_req_t node_req = '0;
  reg_rsp_t node_rsp;
  logic     flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;

  flash_ctrl #(.POLL_LIMIT(POLL_LIMIT)) u_flash (
    .clk(clk), .rst(rst), .rst_por(rst_por),
    .node_req(node_req), .node_rsp(node_rsp),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
    .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n)
  );

  // USRMCLK has no pin in the model, so the flash takes the clock at its input
  wire flash_sck = u_flash.flash_clock;

  spi_flash u_model (.sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  // NODE PROTOCOL
  // Outside its ack cycle the response is all zero, and an access gets
  // exactly one ack within NODE_LATENCY_MAX cycles of valid.
  int acks = 0;

  always @(posedge clk) begin
    if (!node_rsp.ack && (node_rsp.err || node_rsp.rdata != 0)) check(1'b0, "response outside the ack cycle");
    if (node_rsp.ack) acks++;
    if (!rst && (flash_wp_n !== 1'b1 || flash_hold_n !== 1'b1)) check(1'b0, "WP or HOLD asserted");
  end

  task automatic access(input bit we, input logic [19:0] addr, input logic [31:0] wdata,
                        output bit err, output logic [31:0] rdata, output bit answered);
    int start;
    @(posedge clk);
    node_req.valid <= 1'b1;
    node_req.we    <= we;
    node_req.addr  <= addr;
    node_req.wdata <= wdata;
    @(posedge clk);
    node_req.valid <= 1'b0;
    start = acks;
    answered = 1'b0;
    err = 1'b0;
    rdata = '0;
    for (int c = 0; c < 32; c++) begin
      @(posedge clk);
      if (node_rsp.ack && !answered) begin
        answered = 1'b1;
        err = node_rsp.err;
        rdata = node_rsp.rdata;
        check(c < NODE_LATENCY_MAX, $sformatf("ack of %h after %0d cycles", addr, c + 1));
      end
    end
    check(acks - start == int'(answered), $sformatf("access to %h answered %0d times", addr, acks - start));
  endtask

  task automatic write_ok(input logic [19:0] addr, input logic [31:0] wdata, input string what);
    bit err, answered;
    logic [31:0] rdata;
    access(1'b1, addr, wdata, err, rdata, answered);
    check(answered && !err, {what, ": write refused"});
  endtask

  task automatic write_refused(input logic [19:0] addr, input logic [31:0] wdata, input string what);
    bit err, answered;
    logic [31:0] rdata;
    access(1'b1, addr, wdata, err, rdata, answered);
    check(answered && err, {what, ": write not refused"});
  endtask

  task automatic read(input logic [19:0] addr, output logic [31:0] rdata, input string what);
    bit err, answered;
    access(1'b0, addr, 32'd0, err, rdata, answered);
    check(answered && !err, {what, ": read refused"});
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      repeat (200) @(posedge clk);
      read(FLASH_STATUS, status, what);
      polls++;
    end while (status[0] && polls < 2000);
    check(!status[0], {what, ": still busy"});
  endtask

  task automatic command(input logic [7:0] opcode, input logic [23:0] address, input int length,
                         input string what);
    write_ok(FLASH_ADDRESS, {8'd0, address}, what);
    write_ok(FLASH_LENGTH, 32'(length % 256), what);
    write_ok(FLASH_COMMAND, {24'd0, opcode}, what);
    wait_idle(what);
  endtask

  task automatic fill_buffer(input int seed);
    for (int w = 0; w < 64; w++) write_ok(PAGE_BUFFER + 20'(w), 32'(seed) * 32'h01000193 ^ 32'(w), "buffer");
  endtask

  function automatic logic [7:0] buffer_byte(input int seed, input int index);
    logic [31:0] word;
    word = 32'(seed) * 32'h01000193 ^ 32'(index / 4);
    return word[8 * (3 - index % 4) +: 8];
  endfunction

  task automatic check_buffer_against(input logic [23:0] address, input int length, input string what);
    logic [31:0] word;
    int bad;
    bad = 0;
    for (int w = 0; w < (length + 3) / 4; w++) begin
      read(PAGE_BUFFER + 20'(w), word, what);
      for (int b = 0; b < 4 && 4 * w + b < length; b++)
        if (word[8 * (3 - b) +: 8] != u_model.memory[address + 24'(4 * w + b)]) bad++;
      if (4 * w + 3 >= length && length % 4 != 0)
        for (int b = length % 4; b < 4; b++) if (word[8 * (3 - b) +: 8] != 8'd0) bad++;
    end
    check(bad == 0, $sformatf("%s: %0d buffer bytes differ from the flash", what, bad));
  endtask

  // TESTS
  logic [31:0] value;
  bit          err, answered;
  int          erases, programs;

  initial begin
    if ($test$plusargs("mutate")) mutate = 1'b1;
    for (int a = 0; a < 'h2000; a++) begin
      u_model.memory[24'h000000 + 24'(a)] = 8'(a * 7 + 3);
      u_model.memory[24'h400000 + 24'(a)] = 8'(a * 5 + 1);
    end

    repeat (4) @(posedge clk);
    rst_por <= 1'b0;
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // IDENTIFICATION AND STATUS
    write_ok(FLASH_COMMAND, 32'h9F, "read ID");
    wait_idle("read ID");
    read(FLASH_DATA, value, "read ID");
    check(value == (mutate ? 32'h00EF4019 : 32'h00EF4018), $sformatf("JEDEC ID %h", value));
    read(FLASH_COMMAND, value, "last command");
    check(value == 32'h9F, "FLASH_COMMAND reads back the last command");

    write_ok(FLASH_COMMAND, 32'h05, "read status");
    wait_idle("read status");
    read(FLASH_DATA, value, "read status");
    check(value == 32'h0, $sformatf("flash status %h", value));

    // READS
    command(8'h03, 24'h000100, 256, "read 256");
    check_buffer_against(24'h000100, 256, "read 256");
    command(8'h03, 24'h400013, 7, "read 7 of the fallback");
    check_buffer_against(24'h400013, 7, "read 7 of the fallback");
    read(FLASH_LENGTH, value, "length");
    check(value == 32'd7, "FLASH_LENGTH reads back");
    read(FLASH_ADDRESS, value, "address");
    check(value == 32'h400013, "FLASH_ADDRESS reads back");

    // PROGRAM AND ERASE IN THE FIELD REGION
    fill_buffer(11);
    programs = u_model.programs;
    command(8'h02, 24'h000200, 256, "program a page");
    check(u_model.programs == programs + 1, "one page programmed");
    begin
      int bad;
      bad = 0;
      for (int i = 0; i < 256; i++)
        if (u_model.memory[24'h000200 + 24'(i)] != (buffer_byte(11, i) & 8'(i * 7 + 3 + 'h200 * 7))) bad++;
      check(bad == 0, $sformatf("programmed page: %0d bytes wrong", bad));
    end

    erases = u_model.erases;
    command(8'h20, 24'h001234, 0, "erase a sector");
    check(u_model.erases == erases + 1, "one sector erased");
    begin
      int bad;
      bad = 0;
      for (int a = 'h001000; a < 'h002000; a++) if (u_model.memory[a] != 8'hFF) bad++;
      if (u_model.memory[24'h000FFF] == 8'hFF || u_model.memory[24'h002000] != 8'hFF) bad++;
      check(bad == 0, "erase covers exactly its 4 KB sector");
    end

    fill_buffer(12);
    command(8'h02, 24'h001010, 10, "program 10 bytes");
    begin
      int bad;
      bad = 0;
      for (int i = 0; i < 256; i++) begin
        logic [7:0] want;
        want = i >= 'h10 && i < 'h1A ? buffer_byte(12, i - 'h10) : 8'hFF;
        if (u_model.memory[24'h001000 + 24'(i)] != want) bad++;
      end
      check(bad == 0, $sformatf("partial program: %0d bytes wrong", bad));
    end
    command(8'h03, 24'h001010, 10, "read back 10 bytes");
    check_buffer_against(24'h001010, 10, "read back 10 bytes");

    // PROTECTION
    erases = u_model.erases;
    programs = u_model.programs;
    write_ok(FLASH_ADDRESS, 32'h400000, "fallback erase");
    write_refused(FLASH_COMMAND, 32'h20, "fallback erase while locked");
    read(FLASH_STATUS, value, "refused");
    check(value[1] && !value[0], "refused erase sets the refused bit and starts nothing");
    write_ok(FLASH_ADDRESS, 32'h800000, "program above the field region");
    write_refused(FLASH_COMMAND, 32'h02, "program above the field region while locked");
    write_ok(FLASH_ADDRESS, 32'hFFFF00, "program in the last sector");
    write_refused(FLASH_COMMAND, 32'h02, "program in the last sector while locked");
    repeat (500) @(posedge clk);
    check(u_model.erases == erases && u_model.programs == programs, "locked regions untouched");

    // An interrupted sequence does not unlock
    write_ok(FLASH_UNLOCK, 32'h4C30_5346, "unlock, first key");
    write_ok(FLASH_ADDRESS, 32'h400000, "write between the keys");
    write_ok(FLASH_UNLOCK, 32'h4641_4C42, "unlock, second key");
    read(FLASH_UNLOCK, value, "unlock state");
    check(value == 0, "interrupted unlock sequence leaves the flash locked");
    write_refused(FLASH_COMMAND, 32'h20, "fallback erase after an interrupted unlock");
    write_ok(FLASH_UNLOCK, 32'h4641_4C42, "second key alone");
    write_refused(FLASH_COMMAND, 32'h20, "fallback erase after the second key alone");

    // The full sequence unlocks
    write_ok(FLASH_UNLOCK, 32'h4C30_5346, "unlock, first key");
    write_ok(FLASH_UNLOCK, 32'h4641_4C42, "unlock, second key");
    read(FLASH_STATUS, value, "unlocked");
    check(value[3], "unlocked bit set");
    command(8'h20, 24'h400000, 0, "fallback erase when unlocked");
    check(u_model.erases == erases + 1 && u_model.memory[24'h400FFF] == 8'hFF, "fallback sector erased");
    write_ok(FLASH_UNLOCK, 32'h0, "lock");
    write_ok(FLASH_ADDRESS, 32'h401000, "fallback erase");
    write_refused(FLASH_COMMAND, 32'h20, "fallback erase after locking again");

    // A core reset locks
    write_ok(FLASH_UNLOCK, 32'h4C30_5346, "unlock, first key");
    write_ok(FLASH_UNLOCK, 32'h4641_4C42, "unlock, second key");
    @(posedge clk) rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    read(FLASH_UNLOCK, value, "unlock after a core reset");
    check(value == 0, "core reset locks the flash");
    read(FLASH_ADDRESS, value, "address after a core reset");
    check(value == 32'h401000, "FLASH_ADDRESS kept through a core reset");

    // WHILE BUSY
    write_ok(FLASH_ADDRESS, 32'h002000, "erase for busy checks");
    write_ok(FLASH_COMMAND, 32'h20, "erase for busy checks");
    read(FLASH_STATUS, value, "status while busy");
    check(value[0], "busy bit while erasing");
    write_refused(FLASH_ADDRESS, 32'h400000, "address write while busy");
    write_refused(FLASH_LENGTH, 32'h1, "length write while busy");
    write_refused(FLASH_COMMAND, 32'h9F, "command while busy");
    write_refused(PAGE_BUFFER, 32'h1, "buffer write while busy");
    access(1'b0, PAGE_BUFFER, 0, err, value, answered);
    check(answered && err, "buffer read while busy refused");
    wait_idle("erase for busy checks");
    read(FLASH_ADDRESS, value, "address after busy");
    check(value == 32'h002000, "address unchanged by the refused write");

    // REGISTER MAP
    write_refused(FLASH_COMMAND, 32'h04, "unknown opcode");
    write_refused(FLASH_STATUS, 32'h0, "write to FLASH_STATUS");
    write_refused(FLASH_DATA, 32'h0, "write to FLASH_DATA");
    access(1'b0, 20'h00246, 0, err, value, answered);
    check(answered && err, "unmapped register refused");
    access(1'b0, 20'h0027F, 0, err, value, answered);
    check(answered && err, "last address of the window refused");
    access(1'b0, PAGE_BUFFER + 20'h40, 0, err, value, answered);
    check(answered && err, "buffer word 64 refused");
    begin
      logic [19:0] outside [4];
      outside = '{20'h0023F, 20'h00280, 20'h02FFF, 20'h03100};
      for (int i = 0; i < 4; i++) begin
        access(1'b0, outside[i], 0, err, value, answered);
        check(!answered, $sformatf("address %h outside the windows answered", outside[i]));
        access(1'b1, outside[i], 0, err, value, answered);
        check(!answered, $sformatf("write to %h outside the windows answered", outside[i]));
      end
    end

    // POLL LIMIT
    // The flash stays busy after the erase has been taken, so the status
    // reads run out and the controller gives up with the time-out bit.
    write_ok(FLASH_ADDRESS, 32'h003000, "erase with a stuck flash");
    write_ok(FLASH_COMMAND, 32'h20, "erase with a stuck flash");
    while (!u_model.in_progress) @(posedge clk);
    u_model.stuck_busy = 1'b1;
    wait_idle("erase with a stuck flash");
    read(FLASH_STATUS, value, "status after the poll limit");
    check(value[2] && value[8], $sformatf("poll time-out reported, status %h", value));
    u_model.stuck_busy = 1'b0;
    while (u_model.in_progress) @(posedge clk);
    write_ok(FLASH_COMMAND, 32'h06, "write enable");
    wait_idle("write enable");
    write_ok(FLASH_COMMAND, 32'h05, "status");
    wait_idle("status");
    read(FLASH_DATA, value, "status after write enable");
    check(value == 32'h02, $sformatf("write enable latched, status %h", value));
    read(FLASH_STATUS, value, "status after a good command");
    check(!value[2], "poll time-out cleared by the next command");

    // A core reset in a page program stops the transfer, and the first
    // access after the reset is served.
    fill_buffer(13);
    write_ok(FLASH_ADDRESS, 32'h004000, "program cut by a reset");
    write_ok(FLASH_LENGTH, 32'd0, "program cut by a reset");
    write_ok(FLASH_COMMAND, 32'h02, "program cut by a reset");
    repeat (600) @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    check(flash_cs_n, "select released in the reset");
    @(posedge clk);
    rst <= 1'b0;
    node_req.valid <= 1'b1;
    node_req.we    <= 1'b0;
    node_req.addr  <= FLASH_STATUS;
    @(posedge clk);
    node_req.valid <= 1'b0;
    begin
      bit got;
      got = 1'b0;
      repeat (24) begin
        @(posedge clk);
        if (node_rsp.ack) got = 1'b1;
      end
      check(got, "access in the first cycle after a core reset answered");
    end
    repeat (2000) @(posedge clk);
    command(8'h9F, 24'h0, 0, "read ID after a reset");
    read(FLASH_DATA, value, "read ID after a reset");
    check(value == 32'h00EF4018, "read ID after a reset");

    // CORE RESET IN AN ERASE
    // The flash ignores commands while busy, as the part does. A core reset
    // ends an erase on the controller side only, and the program that
    // follows at once must either wait for the flash or report an error.
    fill_buffer(14);
    u_model.ignore_busy = 1'b1;
    write_ok(FLASH_ADDRESS, 32'h005000, "erase cut by a reset");
    write_ok(FLASH_COMMAND, 32'h20, "erase cut by a reset");
    while (!u_model.in_progress) @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    write_ok(FLASH_LENGTH, 32'd0, "program after the cut erase");
    write_ok(FLASH_ADDRESS, 32'h006100, "program after the cut erase");
    write_ok(FLASH_COMMAND, 32'h02, "program after the cut erase");
    check(u_model.in_progress, "the erase is still running when the program starts");
    wait_idle("program after the cut erase");
    read(FLASH_STATUS, value, "status after the program");
    begin
      int bad;
      bad = 0;
      for (int i = 0; i < 256; i++) if (u_model.memory[24'h006100 + 24'(i)] != buffer_byte(14, i)) bad++;
      check(bad == 0 || value[4] || value[2],
            $sformatf("program after a cut erase: %0d bytes wrong and no error bit, status %h", bad, value));
      check(bad == 0, $sformatf("program after a cut erase waited for the flash: %0d bytes wrong", bad));
    end
    check(u_model.ignored == 0, $sformatf("%0d commands sent to a busy flash", u_model.ignored));

    // WRITE ENABLE NOT LATCHED
    u_model.enable_stuck = 1'b1;
    programs = u_model.programs;
    write_ok(FLASH_ADDRESS, 32'h006200, "program without write enable");
    write_ok(FLASH_COMMAND, 32'h02, "program without write enable");
    wait_idle("program without write enable");
    read(FLASH_STATUS, value, "status after the failed write enable");
    check(value[4] && !value[2], $sformatf("failed write enable reported, status %h", value));
    check(u_model.programs == programs && u_model.memory[24'h006200] == 8'hFF, "program sent without write enable");
    u_model.enable_stuck = 1'b0;
    u_model.ignore_busy = 1'b0;
    command(8'h05, 24'h0, 0, "status after the failed write enable");
    read(FLASH_STATUS, value, "error bit cleared");
    check(!value[4], "failed write enable bit cleared by the next command");

    // CORE RESET AROUND THE ACK
    // A reset asserted in the cycle after the ack edge keeps the answer
    // until the next edge, where the branch register takes it, and the
    // write has landed. Asserted in the cycle before, it cancels the access.
    begin
      bit got;
      for (int early = 0; early < 2; early++) begin
        @(posedge clk);
        node_req.valid <= 1'b1;
        node_req.we    <= 1'b1;
        node_req.addr  <= FLASH_ADDRESS;
        node_req.wdata <= early ? 32'h00ABCD : 32'h001234;
        fork
          begin
            @(posedge clk);
            node_req.valid <= 1'b0;
          end
          begin
            int cycles;
            cycles = 0;
            got = 1'b0;
            if (early) begin
              do begin @(negedge clk); cycles++; end while (!u_flash.request.valid && cycles < 8);
              rst = 1'b1;
              @(posedge clk);
              #1 got = node_rsp.ack;
            end else begin
              do begin @(negedge clk); cycles++; end while (!node_rsp.ack && cycles < 8);
              rst = 1'b1;
              #1 got = node_rsp.ack && !node_rsp.err;
            end
          end
        join
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);
        read(FLASH_ADDRESS, value, "address after a reset at the ack");
        if (early) check(!got && value == 32'h001234, $sformatf("reset before the ack edge: ack %0d, address %h", got, value));
        else       check(got && value == 32'h001234, $sformatf("reset after the ack edge: ack %0d, address %h", got, value));
      end
    end

    // SPI TIMING
    check(u_model.violations == 0, $sformatf("%0d flash protocol violations", u_model.violations));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "unit test failed");
    $finish;
  end

  initial begin
    #(20ms);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
