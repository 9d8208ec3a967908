`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 DP16KD block RAM.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter DIA17MUX = "DIA17",
  parameter DIA16MUX = "DIA16",
  parameter DIA15MUX = "DIA15",
  parameter DIA14MUX = "DIA14",
  parameter DIA13MUX = "DIA13",
  parameter DIA12MUX = "DIA12",
  parameter DIA11MUX = "DIA11",
  parameter DIA10MUX = "DIA10",
  parameter DIA9MUX = "DIA9",
  parameter DIA8MUX = "DIA8",
  parameter DIA7MUX = "DIA7",
  parameter DIA6MUX = "DIA6",
  parameter DIA5MUX = "DIA5",
  parameter DIA4MUX = "DIA4",
  parameter DIA3MUX = "DIA3",
  parameter DIA2MUX = "DIA2",
  parameter DIA1MUX = "DIA1",
  parameter DIA0MUX = "DIA0",
  parameter ADA13MUX = "ADA13",
  parameter ADA12MUX = "ADA12",
  parameter ADA11MUX = "ADA11",
  parameter ADA10MUX = "ADA10",
  parameter ADA9MUX = "ADA9",
  parameter ADA8MUX = "ADA8",
  parameter ADA7MUX = "ADA7",
  parameter ADA6MUX = "ADA6",
  parameter ADA5MUX = "ADA5",
  parameter ADA4MUX = "ADA4",
  parameter ADA3MUX = "ADA3",
  parameter ADA2MUX = "ADA2",
  parameter ADA1MUX = "ADA1",
  parameter ADA0MUX = "ADA0",
  parameter CEAMUX = "CEA",
  parameter OCEAMUX = "OCEA",
  parameter CLKAMUX = "CLKA",
  parameter WEAMUX = "WEA",
  parameter RSTAMUX = "RSTA",
  parameter CSA2MUX = "CSA2",
  parameter CSA1MUX = "CSA1",
  parameter CSA0MUX = "CSA0",
  parameter DOA17MUX = "DOA17",
  parameter DOA16MUX = "DOA16",
  parameter DOA15MUX = "DOA15",
  parameter DOA14MUX = "DOA14",
  parameter DOA13MUX = "DOA13",
  parameter DOA12MUX = "DOA12",
  parameter DOA11MUX = "DOA11",
  parameter DOA10MUX = "DOA10",
  parameter DOA9MUX = "DOA9",
  parameter DOA8MUX = "DOA8",
  parameter DOA7MUX = "DOA7",
  parameter DOA6MUX = "DOA6",
  parameter DOA5MUX = "DOA5",
  parameter DOA4MUX = "DOA4",
  parameter DOA3MUX = "DOA3",
  parameter DOA2MUX = "DOA2",
  parameter DOA1MUX = "DOA1",
  parameter DOA0MUX = "DOA0",
  parameter DIB17MUX = "DIB17",
  parameter DIB16MUX = "DIB16",
  parameter DIB15MUX = "DIB15",
  parameter DIB14MUX = "DIB14",
  parameter DIB13MUX = "DIB13",
  parameter DIB12MUX = "DIB12",
  parameter DIB11MUX = "DIB11",
  parameter DIB10MUX = "DIB10",
  parameter DIB9MUX = "DIB9",
  parameter DIB8MUX = "DIB8",
  parameter DIB7MUX = "DIB7",
  parameter DIB6MUX = "DIB6",
  parameter DIB5MUX = "DIB5",
  parameter DIB4MUX = "DIB4",
  parameter DIB3MUX = "DIB3",
  parameter DIB2MUX = "DIB2",
  parameter DIB1MUX = "DIB1",
  parameter DIB0MUX = "DIB0",
  parameter ADB13MUX = "ADB13",
  parameter ADB12MUX = "ADB12",
  parameter ADB11MUX = "ADB11",
  parameter ADB10MUX = "ADB10",
  parameter ADB9MUX = "ADB9",
  parameter ADB8MUX = "ADB8",
  parameter ADB7MUX = "ADB7",
  parameter ADB6MUX = "ADB6",
  parameter ADB5MUX = "ADB5",
  parameter ADB4MUX = "ADB4",
  parameter ADB3MUX = "ADB3",
  parameter ADB2MUX = "ADB2",
  parameter ADB1MUX = "ADB1",
  parameter ADB0MUX = "ADB0",
  parameter CEBMUX = "CEB",
  parameter OCEBMUX = "OCEB",
  parameter CLKBMUX = "CLKB",
  parameter WEBMUX = "WEB",
  parameter RSTBMUX = "RSTB",
  parameter CSB2MUX = "CSB2",
  parameter CSB1MUX = "CSB1",
  parameter CSB0MUX = "CSB0",
  parameter DOB17MUX = "DOB17",
  parameter DOB16MUX = "DOB16",
  parameter DOB15MUX = "DOB15",
  parameter DOB14MUX = "DOB14",
  parameter DOB13MUX = "DOB13",
  parameter DOB12MUX = "DOB12",
  parameter DOB11MUX = "DOB11",
  parameter DOB10MUX = "DOB10",
  parameter DOB9MUX = "DOB9",
  parameter DOB8MUX = "DOB8",
  parameter DOB7MUX = "DOB7",
  parameter DOB6MUX = "DOB6",
  parameter DOB5MUX = "DOB5",
  parameter DOB4MUX = "DOB4",
  parameter DOB3MUX = "DOB3",
  parameter DOB2MUX = "DOB2",
  parameter DOB1MUX = "DOB1",
  parameter DOB0MUX = "DOB0",
  parameter WID = 0,
  parameter GSR = "ENABLED",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0,
  parameter INIT_DATA = "STATIC"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // SETTINGS
  localparam bit ASYNC_RESET = 128'(RESETMODE) == 128'("ASYNC");
  localparam bit OUTPUT_REGISTER_A = 128'(REGMODE_A) == 128'("OUTREG");
  localparam bit OUTPUT_REGISTER_B = 128'(REGMODE_B) == 128'("OUTREG");
  localparam bit INVERT_CLOCK_A = 128'(CLKAMUX) == 128'("INV");
  localparam bit INVERT_CLOCK_B = 128'(CLKBMUX) == 128'("INV");

  // Write modes: 0 keeps the output, 1 shows the new data, 2 the old data
  localparam int WRITE_MODE_A = (128'(WRITEMODE_A) == 128'("WRITETHROUGH")) ? 1 :
                                (128'(WRITEMODE_A) == 128'("READBEFOREWRITE")) ? 2 : 0;
  localparam int WRITE_MODE_B = (128'(WRITEMODE_B) == 128'("WRITETHROUGH")) ? 1 :
                                (128'(WRITEMODE_B) == 128'("READBEFOREWRITE")) ? 2 : 0;

  // A chip-select decode string "0bXYZ" holds CS2, CS1 and CS0 in its last
  // three characters.
  function automatic logic [2:0] decode(input bit [127:0] text);
    return {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  localparam logic [2:0] SELECT_A = decode(128'(CSDECODE_A));
  localparam logic [2:0] SELECT_B = decode(128'(CSDECODE_B));

  function automatic bit width_known(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  initial begin
    if (!width_known(DATA_WIDTH_A) || !width_known(DATA_WIDTH_B))
      $fatal(1, "%m: data widths %0d and %0d, only 1, 2, 4, 9, 18 and 36 are modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
      $fatal(1, "%m: a 36-bit port B needs a 36-bit port A");
    if (128'(REGMODE_A) != 128'("NOREG") && !OUTPUT_REGISTER_A)
      $fatal(1, "%m: REGMODE_A \"%0s\" is not modelled", REGMODE_A);
    if (128'(REGMODE_B) != 128'("NOREG") && !OUTPUT_REGISTER_B)
      $fatal(1, "%m: REGMODE_B \"%0s\" is not modelled", REGMODE_B);
  end

  // STORAGE
  // 1,024 words of 18 bits in the INITVAL layout, 16 words to a parameter in
  // 20-bit slots. Each word holds two 9-bit bytes. A 9-bit port takes one
  // byte, an 18-bit port one word, a 36-bit port words 2w and 2w+1. A port
  // of 1, 2 or 4 bits takes bits of the low 8 bits of a byte.
  logic [17:0] memory [1024];

  function automatic logic [319:0] initial_value(input int index);
    case (index)
      0: return INITVAL_00;
      1: return INITVAL_01;
      2: return INITVAL_02;
      3: return INITVAL_03;
      4: return INITVAL_04;
      5: return INITVAL_05;
      6: return INITVAL_06;
      7: return INITVAL_07;
      8: return INITVAL_08;
      9: return INITVAL_09;
      10: return INITVAL_0A;
      11: return INITVAL_0B;
      12: return INITVAL_0C;
      13: return INITVAL_0D;
      14: return INITVAL_0E;
      15: return INITVAL_0F;
      16: return INITVAL_10;
      17: return INITVAL_11;
      18: return INITVAL_12;
      19: return INITVAL_13;
      20: return INITVAL_14;
      21: return INITVAL_15;
      22: return INITVAL_16;
      23: return INITVAL_17;
      24: return INITVAL_18;
      25: return INITVAL_19;
      26: return INITVAL_1A;
      27: return INITVAL_1B;
      28: return INITVAL_1C;
      29: return INITVAL_1D;
      30: return INITVAL_1E;
      31: return INITVAL_1F;
      32: return INITVAL_20;
      33: return INITVAL_21;
      34: return INITVAL_22;
      35: return INITVAL_23;
      36: return INITVAL_24;
      37: return INITVAL_25;
      38: return INITVAL_26;
      39: return INITVAL_27;
      40: return INITVAL_28;
      41: return INITVAL_29;
      42: return INITVAL_2A;
      43: return INITVAL_2B;
      44: return INITVAL_2C;
      45: return INITVAL_2D;
      46: return INITVAL_2E;
      47: return INITVAL_2F;
      48: return INITVAL_30;
      49: return INITVAL_31;
      50: return INITVAL_32;
      51: return INITVAL_33;
      52: return INITVAL_34;
      53: return INITVAL_35;
      54: return INITVAL_36;
      55: return INITVAL_37;
      56: return INITVAL_38;
      57: return INITVAL_39;
      58: return INITVAL_3A;
      59: return INITVAL_3B;
      60: return INITVAL_3C;
      61: return INITVAL_3D;
      62: return INITVAL_3E;
      63: return INITVAL_3F;
      default: return '0;
    endcase
  endfunction

  initial begin : load
    logic [319:0] value;
    for (int index = 0; index < 64; index++) begin
      value = initial_value(index);
      for (int slot = 0; slot < 16; slot++)
        memory[index * 16 + slot] = value[slot * 20 +: 18];
    end
  end

  function automatic int low_bits(input int width);
    case (width)
      1:       return 0;
      2:       return 1;
      4:       return 2;
      9:       return 3;
      18:      return 4;
      default: return 5;
    endcase
  endfunction

  // First and last bit that an access touches, counting 18 bits a word
  function automatic int first_bit(input int width, input logic [13:0] address);
    int unit;
    unit = int'(address) >> low_bits(width);
    if (width >= 9)
      return unit * width;
    return 9 * (int'(address) >> 3) + int'(address) % 8 / width * width;
  endfunction

  function automatic int last_bit(input int width, input logic [13:0] address);
    return first_bit(width, address) + width - 1;
  endfunction

  function automatic logic [35:0] read_memory(input int width, input logic [13:0] address);
    logic [35:0] value;
    int          unit;
    int          byte_index;
    int          offset;
    value = '0;
    unit = int'(address) >> low_bits(width);
    case (width)
      36: value = {memory[2 * unit + 1], memory[2 * unit]};
      18: value[17:0] = memory[unit];
      9:  value[8:0] = memory[unit / 2][9 * (unit % 2) +: 9];
      default: begin
        byte_index = int'(address) >> 3;
        offset = int'(address) % 8 / width * width;
        for (int index = 0; index < width; index++)
          value[index] = memory[byte_index / 2][9 * (byte_index % 2) + offset + index];
      end
    endcase
    return value;
  endfunction

  function automatic void write_memory(input int width, input logic [13:0] address,
                                       input logic [35:0] data, input logic [3:0] enables);
    int unit;
    int byte_index;
    int offset;
    unit = int'(address) >> low_bits(width);
    case (width)
      36:
        for (int lane = 0; lane < 4; lane++)
          if (enables[lane] === 1'b1)
            memory[2 * unit + lane / 2][9 * (lane % 2) +: 9] = data[9 * lane +: 9];
      18:
        for (int lane = 0; lane < 2; lane++)
          if (enables[lane] === 1'b1)
            memory[unit][9 * lane +: 9] = data[9 * lane +: 9];
      9:
        memory[unit / 2][9 * (unit % 2) +: 9] = data[8:0];
      default: begin
        byte_index = int'(address) >> 3;
        offset = int'(address) % 8 / width * width;
        for (int index = 0; index < width; index++)
          memory[byte_index / 2][9 * (byte_index % 2) + offset + index] = data[index];
      end
    endcase
  endfunction

  function automatic longint now_fs();
    real ns;
    ns = $realtime;
    return longint'(ns * 1.0e6);
  endfunction

  // PORT STATE
  // Index 0 is port A and 1 is port B. A read of bits that the other port
  // writes on the same edge gets undefined data in those bits, whichever
  // port the simulator wakes first, and so do bits that both ports write.
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clock_a = CLKA ^ INVERT_CLOCK_A;
  wire        clock_b = CLKB ^ INVERT_CLOCK_B;

  logic [35:0] latch [2];
  logic [35:0] register_q [2];
  longint      write_time [2];
  int          write_low [2];       // first bit, counting 18 bits a word
  logic [35:0] write_mask [2];      // bits written, from write_low
  longint      read_time [2];
  int          read_low [2];
  int          read_width [2];

  initial
    for (int port = 0; port < 2; port++) begin
      latch[port] = '0;
      register_q[port] = '0;
      write_time[port] = -1;
      read_time[port] = -1;
    end

  function automatic logic [35:0] lane_mask(input int width, input logic [3:0] enables);
    logic [35:0] mask;
    mask = '0;
    if (width == 36 || width == 18) begin
      for (int lane = 0; lane < width / 9; lane++)
        if (enables[lane] === 1'b1)
          mask[9 * lane +: 9] = '1;
    end else begin
      for (int index = 0; index < width; index++)
        mask[index] = 1'b1;
    end
    return mask;
  endfunction

  function automatic void spoil_read(input int reader, input int writer);
    int offset;
    for (int index = 0; index < read_width[reader]; index++) begin
      offset = read_low[reader] + index - write_low[writer];
      if (offset >= 0 && offset < 36 && write_mask[writer][offset])
        latch[reader][index] = 1'bx;
    end
  endfunction

  function automatic void spoil_write(input int writer, input int other);
    int position;
    int offset;
    for (int index = 0; index < 36; index++) begin
      position = write_low[writer] + index;
      offset = position - write_low[other];
      if (write_mask[writer][index] && offset >= 0 && offset < 36 && write_mask[other][offset])
        memory[position / 18][position % 18] = 1'bx;
    end
  endfunction

  function automatic void access(input int port, input int width, input int write_mode, input bit enable,
                                 input bit write, input logic [13:0] address, input logic [35:0] data,
                                 input logic [3:0] enables, input bit output_register, input bit output_enable);
    logic [35:0] old_data;
    logic [35:0] mask;
    longint      now;
    int          other;
    other = 1 - port;
    if (output_register && output_enable)
      register_q[port] = latch[port];
    if (!enable)
      return;
    now = now_fs();
    if (write) begin
      mask = lane_mask(width, enables);
      if (mask == '0)
        return;
      old_data = read_memory(width, address);
      write_memory(width, address, data, enables);
      write_time[port] = now;
      write_low[port] = first_bit(width, address);
      write_mask[port] = mask;
      if (write_time[other] == now)
        spoil_write(port, other);
      if (read_time[other] == now)
        spoil_read(other, port);
      if (write_mode == 1)
        latch[port] = read_memory(width, address);
      else if (write_mode == 2)
        latch[port] = old_data;
    end else begin
      latch[port] = read_memory(width, address);
      read_time[port] = now;
      read_low[port] = first_bit(width, address);
      read_width[port] = width;
      if (write_time[other] == now)
        spoil_read(port, other);
    end
  endfunction

  // A 36-bit port A writes DIA and DIB with byte enables on ADA3 to ADA0.
  // An 18-bit port takes its byte enables on AD1 and AD0.
  function automatic void access_a();
    access(0, DATA_WIDTH_A, WRITE_MODE_A, CEA === 1'b1 && {CSA2, CSA1, CSA0} === SELECT_A,
           WEA === 1'b1 || DATA_WIDTH_A == 36, address_a,
           (DATA_WIDTH_A == 36) ? {data_in_b, data_in_a} : {18'd0, data_in_a},
           (DATA_WIDTH_A >= 18) ? address_a[3:0] : 4'b0001, OUTPUT_REGISTER_A, OCEA === 1'b1);
  endfunction

  function automatic void access_b();
    access(1, DATA_WIDTH_B, WRITE_MODE_B, CEB === 1'b1 && {CSB2, CSB1, CSB0} === SELECT_B,
           WEB === 1'b1 && DATA_WIDTH_B != 36, address_b, {18'd0, data_in_b},
           (DATA_WIDTH_B >= 18) ? address_b[3:0] : 4'b0001, OUTPUT_REGISTER_B, OCEB === 1'b1);
  endfunction

  // CLOCKS AND RESETS
  // RST clears the output latch and register of its port, on the port's
  // clock or at once as RESETMODE says.
  function automatic void clear(input int port);
    latch[port] = '0;
    register_q[port] = '0;
  endfunction

  if (ASYNC_RESET) begin : asynchronous
    always @(posedge clock_a or posedge RSTA)
      if (RSTA === 1'b1)
        clear(0);
      else
        access_a();

    always @(posedge clock_b or posedge RSTB)
      if (RSTB === 1'b1)
        clear(1);
      else
        access_b();
  end else begin : synchronous
    always @(posedge clock_a)
      if (RSTA === 1'b1)
        clear(0);
      else
        access_a();

    always @(posedge clock_b)
      if (RSTB === 1'b1)
        clear(1);
      else
        access_b();
  end

  // OUTPUTS
  // The port state is kept with blocking assignments, so the pins follow it
  // 1 ps late, as the clock-to-output delay of the device does. Without the
  // delay, a flop on the same clock that the simulator runs after the RAM
  // takes the new word instead of the old one.
  // A 36-bit port B reads onto DOA (bits 17 to 0) and DOB (bits 35 to 18).
  wire [35:0] out_a;
  wire [35:0] out_b;

  assign #0.001 out_a = OUTPUT_REGISTER_A ? register_q[0] : latch[0];
  assign #0.001 out_b = OUTPUT_REGISTER_B ? register_q[1] : latch[1];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = (DATA_WIDTH_B == 36) ? out_b[17:0] : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = (DATA_WIDTH_B == 36) ? out_b[35:18] : out_b[17:0];

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
