`timescale 1ns/1fs
// Unit test of the DP16KD model.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module tb_dp16kd;

  `include "prim_check.svh"

  logic clock = 1'b0;
  always #5 clock = !clock;

  // NETLIST AGAINST RTL
  // ram_shapes_netlist is the yosys synth_ecp5 netlist of ram_shapes with
  // every cell but DP16KD flattened into plain logic, so its memories run on
  // this model with the INITVAL contents that yosys wrote.
  logic        write_enable = 1'b0;
  logic [13:0] write_address = '0;
  logic [13:0] read_address = '0;
  logic [35:0] write_data = '0;
  logic [3:0]  byte_enable = '0;
  wire  [0:0]  rtl_1, net_1;
  wire  [3:0]  rtl_4, net_4;
  wire  [8:0]  rtl_9, net_9;
  wire  [17:0] rtl_18, net_18;
  wire  [35:0] rtl_36, net_36;

  ram_shapes rtl (
    .clock, .write_enable, .write_address, .read_address, .write_data, .byte_enable,
    .data_1(rtl_1), .data_4(rtl_4), .data_9(rtl_9), .data_18(rtl_18), .data_36(rtl_36)
  );

  ram_shapes_netlist netlist (
    .clock, .write_enable, .write_address, .read_address, .write_data, .byte_enable,
    .data_1(net_1), .data_4(net_4), .data_9(net_9), .data_18(net_18), .data_36(net_36)
  );

  // A flop on the same clock behind the RAM must take the word of the
  // previous read, whichever process the simulator runs first. So the pins
  // must keep their old value until the nonblocking updates of the edge,
  // and #0 looks at them after every process woken by the edge has run.
  logic [35:0] before_edge = '0;
  int          early_changes = 0;

  always @(negedge clock) before_edge = net_36;

  always @(posedge clock) begin
    #0;
    early_changes += int'(net_36 !== before_edge);
  end

  // TRUE DUAL PORT
  // Three 18-bit memories, one for each write mode of port A. Port B of the
  // first has its output register, the second resets asynchronously, the
  // third takes port A only with chip select 101.
  logic [17:0] data_a = '0;
  logic [13:0] address_a = '0;
  logic [13:0] address_b = '0;
  logic        write_a = 1'b0;
  logic        enable_b = 1'b1;
  logic        output_enable_b = 1'b1;
  logic        reset_b = 1'b0;
  logic [2:0]  select_a = 3'b000;
  wire  [17:0] normal_a, normal_b, through_a, through_b, before_a, before_b;

  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .WRITEMODE_A("NORMAL"), .REGMODE_B("OUTREG")) normal (
    .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]), .DIA13(data_a[13]), .DIA12(data_a[12]),
    .DIA11(data_a[11]), .DIA10(data_a[10]), .DIA9(data_a[9]), .DIA8(data_a[8]), .DIA7(data_a[7]), .DIA6(data_a[6]),
    .DIA5(data_a[5]), .DIA4(data_a[4]), .DIA3(data_a[3]), .DIA2(data_a[2]), .DIA1(data_a[1]), .DIA0(data_a[0]),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]), .ADA9(address_a[9]),
    .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]), .ADA5(address_a[5]), .ADA4(address_a[4]),
    .ADA3(address_a[3]), .ADA2(address_a[2]), .ADA1(address_a[1]), .ADA0(address_a[0]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clock), .WEA(write_a), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(normal_a[17]), .DOA16(normal_a[16]), .DOA15(normal_a[15]), .DOA14(normal_a[14]), .DOA13(normal_a[13]),
    .DOA12(normal_a[12]), .DOA11(normal_a[11]), .DOA10(normal_a[10]), .DOA9(normal_a[9]), .DOA8(normal_a[8]),
    .DOA7(normal_a[7]), .DOA6(normal_a[6]), .DOA5(normal_a[5]), .DOA4(normal_a[4]), .DOA3(normal_a[3]),
    .DOA2(normal_a[2]), .DOA1(normal_a[1]), .DOA0(normal_a[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0),
    .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0),
    .DIB1(1'b0), .DIB0(1'b0),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]), .ADB9(address_b[9]),
    .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]), .ADB5(address_b[5]), .ADB4(address_b[4]),
    .ADB3(address_b[3]), .ADB2(address_b[2]), .ADB1(address_b[1]), .ADB0(address_b[0]),
    .CEB(enable_b), .OCEB(output_enable_b), .CLKB(clock), .WEB(1'b0), .RSTB(reset_b),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(normal_b[17]), .DOB16(normal_b[16]), .DOB15(normal_b[15]), .DOB14(normal_b[14]), .DOB13(normal_b[13]),
    .DOB12(normal_b[12]), .DOB11(normal_b[11]), .DOB10(normal_b[10]), .DOB9(normal_b[9]), .DOB8(normal_b[8]),
    .DOB7(normal_b[7]), .DOB6(normal_b[6]), .DOB5(normal_b[5]), .DOB4(normal_b[4]), .DOB3(normal_b[3]),
    .DOB2(normal_b[2]), .DOB1(normal_b[1]), .DOB0(normal_b[0])
  );

  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .WRITEMODE_A("WRITETHROUGH"), .RESETMODE("ASYNC")) through (
    .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]), .DIA13(data_a[13]), .DIA12(data_a[12]),
    .DIA11(data_a[11]), .DIA10(data_a[10]), .DIA9(data_a[9]), .DIA8(data_a[8]), .DIA7(data_a[7]), .DIA6(data_a[6]),
    .DIA5(data_a[5]), .DIA4(data_a[4]), .DIA3(data_a[3]), .DIA2(data_a[2]), .DIA1(data_a[1]), .DIA0(data_a[0]),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]), .ADA9(address_a[9]),
    .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]), .ADA5(address_a[5]), .ADA4(address_a[4]),
    .ADA3(address_a[3]), .ADA2(address_a[2]), .ADA1(address_a[1]), .ADA0(address_a[0]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clock), .WEA(write_a), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(through_a[17]), .DOA16(through_a[16]), .DOA15(through_a[15]), .DOA14(through_a[14]), .DOA13(through_a[13]),
    .DOA12(through_a[12]), .DOA11(through_a[11]), .DOA10(through_a[10]), .DOA9(through_a[9]), .DOA8(through_a[8]),
    .DOA7(through_a[7]), .DOA6(through_a[6]), .DOA5(through_a[5]), .DOA4(through_a[4]), .DOA3(through_a[3]),
    .DOA2(through_a[2]), .DOA1(through_a[1]), .DOA0(through_a[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0),
    .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0),
    .DIB1(1'b0), .DIB0(1'b0),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]), .ADB9(address_b[9]),
    .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]), .ADB5(address_b[5]), .ADB4(address_b[4]),
    .ADB3(address_b[3]), .ADB2(address_b[2]), .ADB1(address_b[1]), .ADB0(address_b[0]),
    .CEB(enable_b), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .RSTB(reset_b),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(through_b[17]), .DOB16(through_b[16]), .DOB15(through_b[15]), .DOB14(through_b[14]), .DOB13(through_b[13]),
    .DOB12(through_b[12]), .DOB11(through_b[11]), .DOB10(through_b[10]), .DOB9(through_b[9]), .DOB8(through_b[8]),
    .DOB7(through_b[7]), .DOB6(through_b[6]), .DOB5(through_b[5]), .DOB4(through_b[4]), .DOB3(through_b[3]),
    .DOB2(through_b[2]), .DOB1(through_b[1]), .DOB0(through_b[0])
  );

  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .WRITEMODE_A("READBEFOREWRITE"), .CSDECODE_A("0b101")) keep_old (
    .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]), .DIA13(data_a[13]), .DIA12(data_a[12]),
    .DIA11(data_a[11]), .DIA10(data_a[10]), .DIA9(data_a[9]), .DIA8(data_a[8]), .DIA7(data_a[7]), .DIA6(data_a[6]),
    .DIA5(data_a[5]), .DIA4(data_a[4]), .DIA3(data_a[3]), .DIA2(data_a[2]), .DIA1(data_a[1]), .DIA0(data_a[0]),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]), .ADA9(address_a[9]),
    .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]), .ADA5(address_a[5]), .ADA4(address_a[4]),
    .ADA3(address_a[3]), .ADA2(address_a[2]), .ADA1(address_a[1]), .ADA0(address_a[0]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clock), .WEA(write_a), .RSTA(1'b0),
    .CSA2(select_a[2]), .CSA1(select_a[1]), .CSA0(select_a[0]),
    .DOA17(before_a[17]), .DOA16(before_a[16]), .DOA15(before_a[15]), .DOA14(before_a[14]), .DOA13(before_a[13]),
    .DOA12(before_a[12]), .DOA11(before_a[11]), .DOA10(before_a[10]), .DOA9(before_a[9]), .DOA8(before_a[8]),
    .DOA7(before_a[7]), .DOA6(before_a[6]), .DOA5(before_a[5]), .DOA4(before_a[4]), .DOA3(before_a[3]),
    .DOA2(before_a[2]), .DOA1(before_a[1]), .DOA0(before_a[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0),
    .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0),
    .DIB1(1'b0), .DIB0(1'b0),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]), .ADB9(address_b[9]),
    .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]), .ADB5(address_b[5]), .ADB4(address_b[4]),
    .ADB3(address_b[3]), .ADB2(address_b[2]), .ADB1(address_b[1]), .ADB0(address_b[0]),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(before_b[17]), .DOB16(before_b[16]), .DOB15(before_b[15]), .DOB14(before_b[14]), .DOB13(before_b[13]),
    .DOB12(before_b[12]), .DOB11(before_b[11]), .DOB10(before_b[10]), .DOB9(before_b[9]), .DOB8(before_b[8]),
    .DOB7(before_b[7]), .DOB6(before_b[6]), .DOB5(before_b[5]), .DOB4(before_b[4]), .DOB3(before_b[3]),
    .DOB2(before_b[2]), .DOB1(before_b[1]), .DOB0(before_b[0])
  );

  // One clock cycle: inputs change at the falling edge, outputs are read
  // 1 ns after the rising edge.
  task automatic cycle();
    @(posedge clock);
    #1;
  endtask

  // An 18-bit word address sits on AD13 to AD4, with both byte enables set.
  function automatic logic [13:0] word_address(input int word);
    return {10'(word), 4'b0011};
  endfunction

  // SEQUENCE
  int          mismatches [5];
  logic [17:0] previous;

  initial begin
    // Netlist: read every word, then mixed random writes and reads
    for (int step = 0; step < 16384 + 3000; step++) begin
      @(negedge clock);
      if (step < 16384) begin
        read_address = 14'(step);
      end else begin
        write_enable = next_random() % 2 == 1;
        write_address = 14'(next_random());
        write_data = {4'(next_random()), 32'(next_random())};
        byte_enable = 4'(next_random());
        read_address = (next_random() % 2 == 1) ? write_address : 14'(next_random());
      end
      cycle();
      mismatches[0] += int'(rtl_1 !== net_1);
      mismatches[1] += int'(rtl_4 !== net_4);
      mismatches[2] += int'(rtl_9 !== net_9);
      mismatches[3] += int'(rtl_18 !== net_18);
      mismatches[4] += int'(rtl_36 !== net_36);
    end
    write_enable = 1'b0;
    check(mismatches[0] == 0, $sformatf("x1 netlist matches its RTL (%0d of 19384 reads differ)", mismatches[0]));
    check(mismatches[1] == 0, $sformatf("x4 netlist matches its RTL (%0d differ)", mismatches[1]));
    check(mismatches[2] == 0, $sformatf("x9 netlist matches its RTL (%0d differ)", mismatches[2]));
    check(mismatches[3] == 0, $sformatf("x18 netlist with byte enables matches its RTL (%0d differ)", mismatches[3]));
    check(mismatches[4] == 0, $sformatf("x36 netlist with byte enables matches its RTL (%0d differ)", mismatches[4]));
    check(early_changes == 0, $sformatf("x36 netlist pins keep their value until the nonblocking updates of the edge (%0d edges changed them earlier)", early_changes));

    // Write modes: word 5 holds 0x00555, then port A writes 0x2aaaa to it.
    @(negedge clock);
    select_a = 3'b101;
    address_a = word_address(5);
    data_a = 18'h00555;
    write_a = 1'b1;
    cycle();
    @(negedge clock);
    write_a = 1'b0;
    cycle();
    previous = normal_a;
    @(negedge clock);
    data_a = 18'h2aaaa;
    write_a = 1'b1;
    cycle();
    check(normal_a === previous, "NORMAL write keeps the port A output");
    check(through_a === (mutate ? 18'h00555 : 18'h2aaaa), "WRITETHROUGH write shows the new word");
    check(before_a === 18'h00555, "READBEFOREWRITE write shows the old word");
    @(negedge clock);
    write_a = 1'b0;

    // Chip select: with CSA other than 101 the third memory takes no write.
    select_a = 3'b001;
    data_a = 18'h11111;
    write_a = 1'b1;
    cycle();
    @(negedge clock);
    write_a = 1'b0;
    select_a = 3'b101;
    address_b = word_address(5);
    cycle();
    check(before_b === 18'h2aaaa, "no write while the chip select differs from CSDECODE_A");
    check(through_b === 18'h11111, "port B reads the word written by port A");

    // Output register: the word appears one cycle later, and only with OCEB.
    cycle();
    check(normal_b === 18'h11111, "OUTREG output one cycle after the read");
    @(negedge clock);
    address_b = word_address(6);
    output_enable_b = 1'b0;
    cycle();
    cycle();
    check(normal_b === 18'h11111, "OUTREG output held while OCEB is low");
    @(negedge clock);
    output_enable_b = 1'b1;

    // Reset: synchronous on the clock edge, asynchronous at once.
    address_b = word_address(5);
    cycle();
    cycle();
    @(negedge clock);
    reset_b = 1'b1;
    #0.1;
    check(through_b === 18'h0 && normal_b === 18'h11111, "asynchronous reset clears at once, synchronous waits");
    cycle();
    check(normal_b === 18'h0, "synchronous reset clears on the clock edge");
    @(negedge clock);
    reset_b = 1'b0;

    // A port B read of the word that port A writes on the same edge is
    // undefined: X in Icarus, 0 in Verilator, never the old or new word.
    address_a = word_address(7);
    address_b = word_address(7);
    data_a = 18'h0f0f0;
    write_a = 1'b1;
    cycle();
    @(negedge clock);
    address_b = word_address(6);
    write_a = 1'b0;
    cycle();
    @(negedge clock);
    address_b = word_address(7);
    data_a = 18'h3c3c3;
    write_a = 1'b1;
    cycle();
    check(through_b !== 18'h0f0f0 && through_b !== 18'h3c3c3, "read of a word written on the same edge is undefined");
    @(negedge clock);
    write_a = 1'b0;
    cycle();
    check(through_b === 18'h3c3c3, "the write itself completes");

    finish_test();
  end

  initial begin
    #300_000;
    $display("FAIL time-out");
    $fatal(1, "tb_dp16kd: time-out");
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
