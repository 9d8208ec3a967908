`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 JTAGG user JTAG access.
/* verilator lint_off PROCASSINIT */
module JTAGG #(
  parameter ER1 = "ENABLED",
  parameter ER2 = "ENABLED"
) (
  input  TCK,
  input  TMS,
  input  TDI,
  input  JTDO2,
  input  JTDO1,
  output TDO,
  output JTDI,
  output JTCK,
  output JRTI2,
  output JRTI1,
  output JSHIFT,
  output JUPDATE,
  output JRSTN,
  output JCE2,
  output JCE1
);

  localparam bit [63:0] ER1_NAME = 64'(ER1);
  localparam bit [63:0] ER2_NAME = 64'(ER2);
  localparam bit ER1_ON = ER1_NAME == 64'("ENABLED");
  localparam bit ER2_ON = ER2_NAME == 64'("ENABLED");

  initial begin
    if (!ER1_ON && ER1_NAME != 64'("DISABLED"))
      $fatal(1, "%m: ER1 \"%0s\" is not modelled", ER1);
    if (!ER2_ON && ER2_NAME != 64'("DISABLED"))
      $fatal(1, "%m: ER2 \"%0s\" is not modelled", ER2);
  end

  // INSTRUCTIONS
  localparam logic [7:0]  IR_ER1     = 8'h32;
  localparam logic [7:0]  IR_ER2     = 8'h38;
  localparam logic [7:0]  IR_IDCODE  = 8'hE0;
  localparam logic [7:0]  IR_CAPTURE = 8'h01;
  localparam logic [31:0] IDCODE     = 32'h41113043;   // LFE5U-85F

  // TAP STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  function automatic logic [3:0] next_state(input logic [3:0] state, input logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // PINS
  // The dedicated pins have pull-ups, so an open TMS or TDI reads 1. An open
  // TCK never rises, and the TAP stays in Test-Logic-Reset.
  wire tck = TCK === 1'b1;
  wire tms = TMS !== 1'b0;
  wire tdi = TDI !== 1'b0;

  // TAP CONTROLLER
  logic [3:0]  state    = TEST_LOGIC_RESET;
  logic [7:0]  ir       = IR_IDCODE;
  logic [7:0]  ir_shift = IR_CAPTURE;
  logic [31:0] id_shift = IDCODE;
  logic        bypass   = 1'b0;
  logic        jtdi_q   = 1'b0;
  logic        jrstn_q  = 1'b0;
  logic        tdo_q    = 1'b0;
  logic        tdo_on   = 1'b0;

  wire er1_selected = ER1_ON && ir == IR_ER1;
  wire er2_selected = ER2_ON && ir == IR_ER2;
  wire user_selected = er1_selected || er2_selected;

  always @(posedge tck) begin
    state  <= next_state(state, tms);
    jtdi_q <= tdi;
    case (state)
      CAPTURE_IR: ir_shift <= IR_CAPTURE;
      SHIFT_IR:   ir_shift <= {tdi, ir_shift[7:1]};
      CAPTURE_DR: begin
        id_shift <= IDCODE;
        bypass   <= 1'b0;
      end
      SHIFT_DR: begin
        id_shift <= {tdi, id_shift[31:1]};
        bypass   <= tdi;
      end
      default: ;
    endcase
  end

  // The instruction and TDO change on the falling edge, as IEEE 1149.1 has
  // them, and so does JRSTN (assumed).
  always @(negedge tck) begin
    jrstn_q <= state != TEST_LOGIC_RESET;
    if (state == TEST_LOGIC_RESET) ir <= IR_IDCODE;
    else if (state == UPDATE_IR)   ir <= ir_shift;

    tdo_on <= state == SHIFT_IR || state == SHIFT_DR;
    if (state == SHIFT_IR)          tdo_q <= ir_shift[0];
    else if (state == SHIFT_DR) begin
      if (er1_selected)             tdo_q <= JTDO1;
      else if (er2_selected)        tdo_q <= JTDO2;
      else if (ir == IR_IDCODE)     tdo_q <= id_shift[0];
      else                          tdo_q <= bypass;
    end
  end

  // FABRIC SIDE
  // JTDI is TDI as sampled on the rising edge of TCK (assumed), one edge
  // behind the pin.
  assign JTCK    = tck;
  assign JTDI    = jtdi_q;
  assign JRSTN   = jrstn_q;
  assign JSHIFT  = state == SHIFT_DR && user_selected;
  assign JUPDATE = state == UPDATE_DR && user_selected;
  assign JCE1    = (state == CAPTURE_DR || state == SHIFT_DR) && er1_selected;
  assign JCE2    = (state == CAPTURE_DR || state == SHIFT_DR) && er2_selected;
  assign JRTI1   = state == RUN_TEST_IDLE && er1_selected;
  assign JRTI2   = state == RUN_TEST_IDLE && er2_selected;
  assign TDO     = tdo_on ? tdo_q : 1'bz;

endmodule
/* verilator lint_on PROCASSINIT */
