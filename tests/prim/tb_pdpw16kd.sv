`timescale 1ns/1fs
// Unit test of the PDPW16KD model.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module tb_pdpw16kd;

  `include "prim_check.svh"

  logic clock = 1'b0;
  always #5 clock = !clock;

  // MEMORIES
  // Three memories with the same contents: a PDPW16KD without and one with
  // the output register, and a DP16KD in its 36-bit mode as yosys maps a
  // 36-bit memory. Reads need chip select 010.
  localparam logic [319:0] LOW_WORDS = 320'h0123456789abcdef0123456789abcdef0123456789abcdef0123456789abcdef0123456789abcdef;
  localparam logic [319:0] HIGH_WORDS = 320'hfedcba9876543210fedcba9876543210fedcba9876543210fedcba9876543210fedcba9876543210;
  `define INITIAL_CONTENTS .INITVAL_00(LOW_WORDS), .INITVAL_3F(HIGH_WORDS)

  logic        write_enable = 1'b0;
  logic [8:0]  write_address = '0;
  logic [35:0] write_data = '0;
  logic [3:0]  byte_enable = '0;
  logic        read_enable = 1'b1;
  logic [13:0] read_address = '0;
  logic [2:0]  read_select = 3'b010;
  logic        reset = 1'b0;
  wire  [35:0] plain_data;
  wire  [35:0] registered_data;
  wire  [35:0] wide_data;

  PDPW16KD #(.CSDECODE_R("0b010"), `INITIAL_CONTENTS) plain (
    .DI35(write_data[35]), .DI34(write_data[34]), .DI33(write_data[33]), .DI32(write_data[32]),
    .DI31(write_data[31]), .DI30(write_data[30]), .DI29(write_data[29]), .DI28(write_data[28]),
    .DI27(write_data[27]), .DI26(write_data[26]), .DI25(write_data[25]), .DI24(write_data[24]),
    .DI23(write_data[23]), .DI22(write_data[22]), .DI21(write_data[21]), .DI20(write_data[20]),
    .DI19(write_data[19]), .DI18(write_data[18]), .DI17(write_data[17]), .DI16(write_data[16]),
    .DI15(write_data[15]), .DI14(write_data[14]), .DI13(write_data[13]), .DI12(write_data[12]),
    .DI11(write_data[11]), .DI10(write_data[10]), .DI9(write_data[9]), .DI8(write_data[8]),
    .DI7(write_data[7]), .DI6(write_data[6]), .DI5(write_data[5]), .DI4(write_data[4]), .DI3(write_data[3]),
    .DI2(write_data[2]), .DI1(write_data[1]), .DI0(write_data[0]), .ADW8(write_address[8]),
    .ADW7(write_address[7]), .ADW6(write_address[6]), .ADW5(write_address[5]), .ADW4(write_address[4]),
    .ADW3(write_address[3]), .ADW2(write_address[2]), .ADW1(write_address[1]), .ADW0(write_address[0]),
    .BE3(byte_enable[3]), .BE2(byte_enable[2]), .BE1(byte_enable[1]), .BE0(byte_enable[0]),
    .CEW(write_enable), .CLKW(clock), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0), .ADR13(read_address[13]),
    .ADR12(read_address[12]), .ADR11(read_address[11]), .ADR10(read_address[10]), .ADR9(read_address[9]),
    .ADR8(read_address[8]), .ADR7(read_address[7]), .ADR6(read_address[6]), .ADR5(read_address[5]),
    .ADR4(read_address[4]), .ADR3(read_address[3]), .ADR2(read_address[2]), .ADR1(read_address[1]),
    .ADR0(read_address[0]), .CER(read_enable), .OCER(1'b1), .CLKR(clock), .CSR2(read_select[2]),
    .CSR1(read_select[1]), .CSR0(read_select[0]), .RST(reset), .DO35(plain_data[35]), .DO34(plain_data[34]),
    .DO33(plain_data[33]), .DO32(plain_data[32]), .DO31(plain_data[31]), .DO30(plain_data[30]),
    .DO29(plain_data[29]), .DO28(plain_data[28]), .DO27(plain_data[27]), .DO26(plain_data[26]),
    .DO25(plain_data[25]), .DO24(plain_data[24]), .DO23(plain_data[23]), .DO22(plain_data[22]),
    .DO21(plain_data[21]), .DO20(plain_data[20]), .DO19(plain_data[19]), .DO18(plain_data[18]),
    .DO17(plain_data[17]), .DO16(plain_data[16]), .DO15(plain_data[15]), .DO14(plain_data[14]),
    .DO13(plain_data[13]), .DO12(plain_data[12]), .DO11(plain_data[11]), .DO10(plain_data[10]),
    .DO9(plain_data[9]), .DO8(plain_data[8]), .DO7(plain_data[7]), .DO6(plain_data[6]), .DO5(plain_data[5]),
    .DO4(plain_data[4]), .DO3(plain_data[3]), .DO2(plain_data[2]), .DO1(plain_data[1]), .DO0(plain_data[0])
  );

  PDPW16KD #(.CSDECODE_R("0b010"), .REGMODE("OUTREG"), .RESETMODE("ASYNC"), `INITIAL_CONTENTS) registered (
    .DI35(write_data[35]), .DI34(write_data[34]), .DI33(write_data[33]), .DI32(write_data[32]),
    .DI31(write_data[31]), .DI30(write_data[30]), .DI29(write_data[29]), .DI28(write_data[28]),
    .DI27(write_data[27]), .DI26(write_data[26]), .DI25(write_data[25]), .DI24(write_data[24]),
    .DI23(write_data[23]), .DI22(write_data[22]), .DI21(write_data[21]), .DI20(write_data[20]),
    .DI19(write_data[19]), .DI18(write_data[18]), .DI17(write_data[17]), .DI16(write_data[16]),
    .DI15(write_data[15]), .DI14(write_data[14]), .DI13(write_data[13]), .DI12(write_data[12]),
    .DI11(write_data[11]), .DI10(write_data[10]), .DI9(write_data[9]), .DI8(write_data[8]),
    .DI7(write_data[7]), .DI6(write_data[6]), .DI5(write_data[5]), .DI4(write_data[4]), .DI3(write_data[3]),
    .DI2(write_data[2]), .DI1(write_data[1]), .DI0(write_data[0]), .ADW8(write_address[8]),
    .ADW7(write_address[7]), .ADW6(write_address[6]), .ADW5(write_address[5]), .ADW4(write_address[4]),
    .ADW3(write_address[3]), .ADW2(write_address[2]), .ADW1(write_address[1]), .ADW0(write_address[0]),
    .BE3(byte_enable[3]), .BE2(byte_enable[2]), .BE1(byte_enable[1]), .BE0(byte_enable[0]),
    .CEW(write_enable), .CLKW(clock), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0), .ADR13(read_address[13]),
    .ADR12(read_address[12]), .ADR11(read_address[11]), .ADR10(read_address[10]), .ADR9(read_address[9]),
    .ADR8(read_address[8]), .ADR7(read_address[7]), .ADR6(read_address[6]), .ADR5(read_address[5]),
    .ADR4(read_address[4]), .ADR3(read_address[3]), .ADR2(read_address[2]), .ADR1(read_address[1]),
    .ADR0(read_address[0]), .CER(read_enable), .OCER(1'b1), .CLKR(clock), .CSR2(read_select[2]),
    .CSR1(read_select[1]), .CSR0(read_select[0]), .RST(reset), .DO35(registered_data[35]),
    .DO34(registered_data[34]), .DO33(registered_data[33]), .DO32(registered_data[32]),
    .DO31(registered_data[31]), .DO30(registered_data[30]), .DO29(registered_data[29]),
    .DO28(registered_data[28]), .DO27(registered_data[27]), .DO26(registered_data[26]),
    .DO25(registered_data[25]), .DO24(registered_data[24]), .DO23(registered_data[23]),
    .DO22(registered_data[22]), .DO21(registered_data[21]), .DO20(registered_data[20]),
    .DO19(registered_data[19]), .DO18(registered_data[18]), .DO17(registered_data[17]),
    .DO16(registered_data[16]), .DO15(registered_data[15]), .DO14(registered_data[14]),
    .DO13(registered_data[13]), .DO12(registered_data[12]), .DO11(registered_data[11]),
    .DO10(registered_data[10]), .DO9(registered_data[9]), .DO8(registered_data[8]), .DO7(registered_data[7]),
    .DO6(registered_data[6]), .DO5(registered_data[5]), .DO4(registered_data[4]), .DO3(registered_data[3]),
    .DO2(registered_data[2]), .DO1(registered_data[1]), .DO0(registered_data[0])
  );

  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), `INITIAL_CONTENTS) wide (
    .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]),
    .DIA13(write_data[13]), .DIA12(write_data[12]), .DIA11(write_data[11]), .DIA10(write_data[10]),
    .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
    .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]),
    .DIA1(write_data[1]), .DIA0(write_data[0]), .DIB17(write_data[35]), .DIB16(write_data[34]),
    .DIB15(write_data[33]), .DIB14(write_data[32]), .DIB13(write_data[31]), .DIB12(write_data[30]),
    .DIB11(write_data[29]), .DIB10(write_data[28]), .DIB9(write_data[27]), .DIB8(write_data[26]),
    .DIB7(write_data[25]), .DIB6(write_data[24]), .DIB5(write_data[23]), .DIB4(write_data[22]),
    .DIB3(write_data[21]), .DIB2(write_data[20]), .DIB1(write_data[19]), .DIB0(write_data[18]),
    .ADA13(write_address[8]), .ADA12(write_address[7]), .ADA11(write_address[6]), .ADA10(write_address[5]),
    .ADA9(write_address[4]), .ADA8(write_address[3]), .ADA7(write_address[2]), .ADA6(write_address[1]),
    .ADA5(write_address[0]), .ADA4(1'b0), .ADA3(byte_enable[3]), .ADA2(byte_enable[2]),
    .ADA1(byte_enable[1]), .ADA0(byte_enable[0]), .CEA(write_enable), .OCEA(1'b1), .CLKA(clock), .WEA(1'b1),
    .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0), .DOA17(wide_data[17]), .DOA16(wide_data[16]),
    .DOA15(wide_data[15]), .DOA14(wide_data[14]), .DOA13(wide_data[13]), .DOA12(wide_data[12]),
    .DOA11(wide_data[11]), .DOA10(wide_data[10]), .DOA9(wide_data[9]), .DOA8(wide_data[8]),
    .DOA7(wide_data[7]), .DOA6(wide_data[6]), .DOA5(wide_data[5]), .DOA4(wide_data[4]), .DOA3(wide_data[3]),
    .DOA2(wide_data[2]), .DOA1(wide_data[1]), .DOA0(wide_data[0]), .ADB13(read_address[13]),
    .ADB12(read_address[12]), .ADB11(read_address[11]), .ADB10(read_address[10]), .ADB9(read_address[9]),
    .ADB8(read_address[8]), .ADB7(read_address[7]), .ADB6(read_address[6]), .ADB5(read_address[5]),
    .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]), .ADB1(read_address[1]),
    .ADB0(read_address[0]), .CEB(read_enable && read_select == 3'b010), .OCEB(1'b1), .CLKB(clock),
    .WEB(1'b0), .RSTB(reset), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0), .DOB17(wide_data[35]),
    .DOB16(wide_data[34]), .DOB15(wide_data[33]), .DOB14(wide_data[32]), .DOB13(wide_data[31]),
    .DOB12(wide_data[30]), .DOB11(wide_data[29]), .DOB10(wide_data[28]), .DOB9(wide_data[27]),
    .DOB8(wide_data[26]), .DOB7(wide_data[25]), .DOB6(wide_data[24]), .DOB5(wide_data[23]),
    .DOB4(wide_data[22]), .DOB3(wide_data[21]), .DOB2(wide_data[20]), .DOB1(wide_data[19]),
    .DOB0(wide_data[18])
  );

  // REFERENCE
  // Word w of a 36-bit memory is held in 18-bit words 2w and 2w+1, each in a
  // 20-bit slot of INITVAL_xx.
  logic [35:0] reference [512];

  initial begin
    for (int word = 0; word < 512; word++)
      reference[word] = '0;
    for (int word = 0; word < 8; word++) begin
      reference[word] = {LOW_WORDS[40 * word + 20 +: 18], LOW_WORDS[40 * word +: 18]};
      reference[504 + word] = {HIGH_WORDS[40 * word + 20 +: 18], HIGH_WORDS[40 * word +: 18]};
    end
  end

  // Byte lane n of the write covers bits 9n+8 to 9n.
  function automatic void write_reference(input int word, input logic [35:0] data, input logic [3:0] lanes);
    int lane_bits;
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) begin
        lane_bits = mutate ? 3 - lane : lane;
        reference[word][9 * lane_bits +: 9] = data[9 * lane_bits +: 9];
      end
  endfunction

  task automatic cycle();
    @(posedge clock);
    #1;
  endtask

  // SEQUENCE
  int          plain_wrong = 0;
  int          wide_wrong = 0;
  int          registered_wrong = 0;
  int          reads = 0;
  logic [35:0] expected;
  logic [35:0] expected_before;
  logic [35:0] held;

  initial begin
    // Initial contents
    for (int word = 0; word < 512; word++) begin
      @(negedge clock);
      read_address = {9'(word), 5'b0};
      cycle();
      plain_wrong += int'(plain_data !== reference[word]);
      wide_wrong += int'(wide_data !== reference[word]);
    end
    check(plain_wrong == 0, $sformatf("PDPW16KD initial contents from INITVAL (%0d of 512 differ)", plain_wrong));
    check(wide_wrong == 0, $sformatf("DP16KD 36-bit mode reads the same contents (%0d of 512 differ)", wide_wrong));

    // Random writes with byte enables, and reads of other words
    plain_wrong = 0;
    wide_wrong = 0;
    expected = '0;
    for (int step = 0; step < 3000; step++) begin
      @(negedge clock);
      write_enable = next_random() % 2 == 1;
      write_address = 9'(next_random() % 32);
      write_data = {4'(next_random()), 32'(next_random())};
      byte_enable = 4'(next_random());
      read_address = {9'(next_random() % 32), 5'(next_random())};
      if (write_enable && read_address[13:5] == write_address)
        read_address[13:5] = write_address + 9'd1;
      expected_before = expected;
      expected = reference[read_address[13:5]];
      if (write_enable)
        write_reference(int'(write_address), write_data, byte_enable);
      cycle();
      reads++;
      plain_wrong += int'(plain_data !== expected);
      wide_wrong += int'(wide_data !== expected);
      registered_wrong += int'(step > 0 && registered_data !== expected_before);
    end
    check(plain_wrong == 0, $sformatf("PDPW16KD reads after byte-enabled writes (%0d of %0d differ)", plain_wrong, reads));
    check(wide_wrong == 0, $sformatf("DP16KD 36-bit mode agrees (%0d of %0d differ)", wide_wrong, reads));
    check(registered_wrong == 0, $sformatf("OUTREG output one cycle later (%0d differ)", registered_wrong));

    // Chip select: a read with CSR other than 010 leaves the output as it is.
    @(negedge clock);
    write_enable = 1'b0;
    held = plain_data;
    read_select = 3'b011;
    read_address = {9'd3, 5'd0};
    cycle();
    check(plain_data === held, "no read while CSR differs from CSDECODE_R");
    @(negedge clock);
    read_select = 3'b010;

    // Reset: synchronous on the read clock, asynchronous at once.
    cycle();
    cycle();
    @(negedge clock);
    reset = 1'b1;
    #0.1;
    check(registered_data === 36'd0 && plain_data !== 36'd0, "asynchronous reset at once, synchronous waits");
    cycle();
    check(plain_data === 36'd0, "synchronous reset clears on the read clock");
    @(negedge clock);
    reset = 1'b0;

    // A read of the word written on the same edge is undefined.
    write_address = 9'd40;
    write_data = 36'h0f0f0f0f0;
    byte_enable = 4'hf;
    write_enable = 1'b1;
    cycle();
    @(negedge clock);
    write_data = 36'h123456789;
    read_address = {9'd40, 5'd0};
    cycle();
    check(plain_data !== 36'h0f0f0f0f0 && plain_data !== 36'h123456789, "read of a word written on the same edge is undefined");
    @(negedge clock);
    write_enable = 1'b0;
    cycle();
    check(plain_data === 36'h123456789, "the write itself completes");

    finish_test();
  end

  initial begin
    #100_000;
    $display("FAIL time-out");
    $fatal(1, "tb_pdpw16kd: time-out");
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
