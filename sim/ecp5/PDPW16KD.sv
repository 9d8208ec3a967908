`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 PDPW16KD block RAM.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module PDPW16KD #(
  parameter CLKRMUX = "CLKR",
  parameter CLKWMUX = "CLKW",
  parameter DATA_WIDTH_W = 36,
  parameter DATA_WIDTH_R = 36,
  parameter GSR = "ENABLED",
  parameter REGMODE = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_W = "0b000",
  parameter CSDECODE_R = "0b000",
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
  input  DI35,
  input  DI34,
  input  DI33,
  input  DI32,
  input  DI31,
  input  DI30,
  input  DI29,
  input  DI28,
  input  DI27,
  input  DI26,
  input  DI25,
  input  DI24,
  input  DI23,
  input  DI22,
  input  DI21,
  input  DI20,
  input  DI19,
  input  DI18,
  input  DI17,
  input  DI16,
  input  DI15,
  input  DI14,
  input  DI13,
  input  DI12,
  input  DI11,
  input  DI10,
  input  DI9,
  input  DI8,
  input  DI7,
  input  DI6,
  input  DI5,
  input  DI4,
  input  DI3,
  input  DI2,
  input  DI1,
  input  DI0,
  input  ADW8,
  input  ADW7,
  input  ADW6,
  input  ADW5,
  input  ADW4,
  input  ADW3,
  input  ADW2,
  input  ADW1,
  input  ADW0,
  input  BE3,
  input  BE2,
  input  BE1,
  input  BE0,
  input  CEW,
  input  CLKW,
  input  CSW2,
  input  CSW1,
  input  CSW0,
  input  ADR13,
  input  ADR12,
  input  ADR11,
  input  ADR10,
  input  ADR9,
  input  ADR8,
  input  ADR7,
  input  ADR6,
  input  ADR5,
  input  ADR4,
  input  ADR3,
  input  ADR2,
  input  ADR1,
  input  ADR0,
  input  CER,
  input  OCER,
  input  CLKR,
  input  CSR2,
  input  CSR1,
  input  CSR0,
  input  RST,
  output DO35,
  output DO34,
  output DO33,
  output DO32,
  output DO31,
  output DO30,
  output DO29,
  output DO28,
  output DO27,
  output DO26,
  output DO25,
  output DO24,
  output DO23,
  output DO22,
  output DO21,
  output DO20,
  output DO19,
  output DO18,
  output DO17,
  output DO16,
  output DO15,
  output DO14,
  output DO13,
  output DO12,
  output DO11,
  output DO10,
  output DO9,
  output DO8,
  output DO7,
  output DO6,
  output DO5,
  output DO4,
  output DO3,
  output DO2,
  output DO1,
  output DO0
);

  // SETTINGS
  localparam bit [127:0] REGMODE_NAME = 128'(REGMODE);
  localparam bit [127:0] RESETMODE_NAME = 128'(RESETMODE);
  localparam bit OUTPUT_REGISTER = REGMODE_NAME == 128'("OUTREG");
  localparam bit ASYNC_RESET = RESETMODE_NAME == 128'("ASYNC");
  localparam bit INVERT_WRITE_CLOCK = 128'(CLKWMUX) == 128'("INV");
  localparam bit INVERT_READ_CLOCK = 128'(CLKRMUX) == 128'("INV");

  // A chip-select decode string "0bXYZ" holds CS2, CS1 and CS0 in its last
  // three characters.
  function automatic logic [2:0] decode(input bit [127:0] text);
    return {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  localparam logic [2:0] WRITE_SELECT = decode(128'(CSDECODE_W));
  localparam logic [2:0] READ_SELECT = decode(128'(CSDECODE_R));

  initial begin
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36)
      $fatal(1, "%m: only DATA_WIDTH_W 36 and DATA_WIDTH_R 36 are modelled");
    if (REGMODE_NAME != 128'("NOREG") && !OUTPUT_REGISTER)
      $fatal(1, "%m: REGMODE \"%0s\" is not modelled", REGMODE);
    if (RESETMODE_NAME != 128'("SYNC") && !ASYNC_RESET)
      $fatal(1, "%m: RESETMODE \"%0s\" is not modelled", RESETMODE);
  end

  // STORAGE
  // 1,024 words of 18 bits in the INITVAL layout: 16 words to a parameter,
  // each in a 20-bit slot. A 36-bit word w is held in words 2w (bits 17 to
  // 0) and 2w+1 (bits 35 to 18).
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

  // PORT STATE
  wire [8:0]  read_address = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
  wire        read_clock = CLKR ^ INVERT_READ_CLOCK;
  logic [35:0] read_data = '0;
  logic [35:0] output_data = '0;
  longint     read_time = -1;
  logic [8:0] read_address_taken;
  longint     write_time = -1;
  logic [8:0] written_address;
  logic [3:0] written_lanes;

  // A read of a word that is written on the same edge gets undefined data in
  // the bytes written, whichever port the simulator wakes first.
  function automatic void spoil_read();
    for (int lane = 0; lane < 4; lane++)
      if (written_lanes[lane] === 1'b1)
        read_data[9 * lane +: 9] = 'x;
  endfunction

  // WRITE PORT
  wire [35:0] write_data = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  wire [8:0]  write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  wire [3:0]  byte_enable = {BE3, BE2, BE1, BE0};
  wire        write_clock = CLKW ^ INVERT_WRITE_CLOCK;

  function automatic longint now_fs();
    real ns;
    ns = $realtime;
    return longint'(ns * 1.0e6);
  endfunction

  always @(posedge write_clock)
    if (CEW === 1'b1 && {CSW2, CSW1, CSW0} === WRITE_SELECT) begin
      for (int index = 0; index < 4; index++)
        if (byte_enable[index] === 1'b1) begin
          if (index < 2)
            memory[2 * write_address][9 * index +: 9] = write_data[9 * index +: 9];
          else
            memory[2 * write_address + 1][9 * (index - 2) +: 9] = write_data[9 * index +: 9];
        end
      write_time = now_fs();
      written_address = write_address;
      written_lanes = byte_enable;
      if (read_time == write_time && read_address_taken == write_address)
        spoil_read();
    end

  // READ PORT
  // RST clears the output latch and the output register, on the read clock
  // or at once as RESETMODE says.

  function automatic void read_word();
    if (OUTPUT_REGISTER && OCER === 1'b1)
      output_data = read_data;
    if (CER === 1'b1 && {CSR2, CSR1, CSR0} === READ_SELECT) begin
      read_time = now_fs();
      read_address_taken = read_address;
      read_data = {memory[2 * read_address + 1], memory[2 * read_address]};
      if (write_time == read_time && written_address == read_address)
        spoil_read();
    end
  endfunction

  if (ASYNC_RESET) begin : asynchronous
    always @(posedge read_clock or posedge RST)
      if (RST === 1'b1) begin
        read_data = '0;
        output_data = '0;
      end else begin
        read_word();
      end
  end else begin : synchronous
    always @(posedge read_clock)
      if (RST === 1'b1) begin
        read_data = '0;
        output_data = '0;
      end else begin
        read_word();
      end
  end

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = OUTPUT_REGISTER ? output_data : read_data;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
