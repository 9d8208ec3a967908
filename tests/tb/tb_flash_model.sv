`timescale 1ns/1ps
// Self-test of the SPI flash model.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module tb_flash_model;

  localparam real SCK_T = 40.0;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.1f ns: %s", $realtime, what);
    end
  endtask

  logic sck = 1'b0;
  logic cs_n = 1'b1;
  logic mosi = 1'b0;
  wire  miso;

  flash_model #(.STOP_ON_ERROR(1'b0)) flash (
    .sck(sck), .cs_n(cs_n), .mosi(mosi), .wp_n(1'b1), .hold_n(1'b1), .miso(miso)
  );

  // SPI MASTER, MODE 0
  // The bytes to send are gathered with put, because Icarus cannot pass a
  // queue literal to a task.
  logic [7:0] out_bytes [320];
  int         out_count = 0;
  logic [7:0] received [256];

  function automatic void put(input logic [7:0] value);
    out_bytes[out_count] = value;
    out_count++;
  endfunction

  task automatic transfer(input int read_bytes);
    logic [7:0] value;
    cs_n = 1'b0;
    #(SCK_T / 2.0);
    for (int n = 0; n < out_count; n++) begin
      value = out_bytes[n];
      for (int b = 7; b >= 0; b--) begin
        mosi = value[b];
        #(SCK_T / 2.0);
        sck = 1'b1;
        #(SCK_T / 2.0);
        sck = 1'b0;
      end
    end
    out_count = 0;
    for (int n = 0; n < read_bytes; n++) begin
      for (int b = 7; b >= 0; b--) begin
        #(SCK_T / 2.0);
        sck = 1'b1;
        value[b] = miso;
        #(SCK_T / 2.0);
        sck = 1'b0;
      end
      received[n] = value;
    end
    #(SCK_T / 2.0);
    cs_n = 1'b1;
    #(SCK_T);
  endtask

  task automatic read_status(output logic [7:0] value);
    put(8'h05); transfer(1);
    value = received[0];
  endtask

  task automatic wait_ready();
    logic [7:0] value;
    int         polls;
    polls = 0;
    read_status(value);
    while (value[0] && polls < 10000) begin
      read_status(value);
      polls++;
    end
    check(!value[0], "busy ends");
  endtask

  task automatic expect_errors(input int count, input string what);
    check(flash.errors == count, $sformatf("%s: %0d protocol errors, expected %0d", what, flash.errors, count));
  endtask

  // TEST
  logic [7:0] value;
  logic [7:0] expected [256];

  initial begin
    // Identification and erased contents
    put(8'h9F); transfer(3);
    check({received[0], received[1], received[2]} == 24'hEF4018,
          $sformatf("JEDEC ID %02h %02h %02h", received[0], received[1], received[2]));
    read_status(value);
    check(value == 8'h00, $sformatf("status 0x%02h after power-up", value));
    put(8'h03); put(8'hFF); put(8'hFF); put(8'hFE); transfer(4);
    check(received[0] == 8'hFF && received[1] == 8'hFF && received[2] == 8'hFF && received[3] == 8'hFF,
          "erased bytes read 0xFF, and the read wraps at the end of the array");
    expect_errors(0, "reads");

    // Program without write enable
    put(8'h02); put(8'h00); put(8'h00); put(8'h10); put(8'h55); transfer(0);
    expect_errors(1, "page program without WEL");
    check(flash.peek(32'h10) == 8'hFF, "nothing programmed without WEL");

    // Page program of 300 bytes from offset 0xF0 wraps in its page
    put(8'h06); transfer(0);
    read_status(value);
    check(value == 8'h02, $sformatf("WEL after write enable (0x%02h)", value));
    put(8'h02); put(8'h00); put(8'h20); put(8'hF0);
    for (int i = 0; i < 300; i++) begin
      put(8'(i * 7 + 3));
      expected[(32'hF0 + i) % 256] = 8'(i * 7 + 3);
    end
    transfer(0);
    read_status(value);
    check(value == 8'h03, $sformatf("WIP and WEL while programming (0x%02h)", value));
    put(8'h03); put(8'h00); put(8'h20); put(8'h00); transfer(1);
    expect_errors(2, "read while busy");
    wait_ready();
    read_status(value);
    check(value == 8'h00, $sformatf("WEL clears after the program (0x%02h)", value));
    put(8'h03); put(8'h00); put(8'h20); put(8'h00); transfer(256);
    begin
      int wrong;
      wrong = 0;
      for (int i = 0; i < 256; i++) if (received[i] != expected[i]) wrong++;
      check(wrong == 0, $sformatf("page holds the last 256 bytes sent (%0d wrong)", wrong));
    end
    check(flash.peek(32'h001F_FF) == 8'hFF && flash.peek(32'h0021_00) == 8'hFF, "neighbour pages untouched");

    // Programming only clears bits
    flash.poke(32'h0003_00, 8'hF0);
    put(8'h06); transfer(0);
    put(8'h02); put(8'h00); put(8'h03); put(8'h00); put(8'h3C); transfer(0);
    wait_ready();
    put(8'h03); put(8'h00); put(8'h03); put(8'h00); transfer(1);
    check(received[0] == 8'h30, $sformatf("0xF0 programmed with 0x3C reads 0x%02h", received[0]));

    // Sector erase of the 4 KB sector around 0x002345
    flash.poke(32'h0010_00, 8'h12);
    flash.poke(32'h0030_00, 8'h34);
    flash.poke(32'h002F_FF, 8'h56);
    put(8'h06); transfer(0);
    put(8'h20); put(8'h00); put(8'h23); put(8'h45); transfer(0);
    read_status(value);
    check(value == 8'h03, $sformatf("WIP and WEL while erasing (0x%02h)", value));
    wait_ready();
    check(flash.peek(32'h0020_F0) == 8'hFF && flash.peek(32'h002F_FF) == 8'hFF, "sector erased to 0xFF");
    check(flash.peek(32'h0010_00) == 8'h12 && flash.peek(32'h0030_00) == 8'h34, "other sectors untouched");
    check(flash.erases == 1 && flash.programs == 2, $sformatf("%0d erases, %0d programs", flash.erases, flash.programs));

    // Write disable, then an erase is refused
    put(8'h06); transfer(0);
    put(8'h04); transfer(0);
    read_status(value);
    check(value == 8'h00, $sformatf("WEL clears on write disable (0x%02h)", value));
    put(8'h20); put(8'h00); put(8'h10); put(8'h00); transfer(0);
    expect_errors(3, "sector erase without WEL");
    check(flash.peek(32'h0010_00) == 8'h12, "refused erase leaves the sector");

    // Protocol faults
    put(8'h77); transfer(0);
    expect_errors(4, "unknown command");
    sck = 1'b1;
    #(SCK_T);
    cs_n = 1'b0;
    #(SCK_T);
    sck = 1'b0;
    #(SCK_T);
    cs_n = 1'b1;
    #(SCK_T);
    expect_errors(5, "select with the clock high");
    cs_n = 1'b0;
    for (int b = 7; b >= 4; b--) begin
      mosi = 1'b1;
      #(SCK_T / 2.0);
      sck = 1'b1;
      #(SCK_T / 2.0);
      sck = 1'b0;
    end
    cs_n = 1'b1;
    #(SCK_T);
    put(8'h06); transfer(0);
    put(8'h20); put(8'h00); put(8'h10); transfer(0);
    expect_errors(7, "a short write enable and a short erase");

    if ($test$plusargs("mutate")) check(1'b0, "planted failure");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "flash model self-test failed");
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL: time-out");
    $fatal(1, "flash model self-test timed out");
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
