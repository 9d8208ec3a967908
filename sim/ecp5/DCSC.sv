`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 DCSC clock switch.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module DCSC #(
  parameter DCSMODE = "POS"
) (
  input  CLK1,
  input  CLK0,
  input  SEL1,
  input  SEL0,
  input  MODESEL,
  output DCSOUT
);

  localparam bit [127:0] MODE_NAME = 128'(DCSMODE);
  localparam bit FALLING_SWITCH = MODE_NAME == 128'("POS");   // else "NEG"

  initial
    if (MODE_NAME != 128'("POS") && MODE_NAME != 128'("NEG"))
      $fatal(1, "%m: DCSMODE \"%0s\" is not modelled", DCSMODE);

  // SWITCH STATE
  localparam int FOLLOW = 0;     // output follows the selected clock
  localparam int LEAVE = 1;      // waiting for the idle edge of the outgoing clock
  localparam int ENTER = 2;      // output parked, waiting for the incoming clock

  int   phase = FOLLOW;
  logic source = 1'b0;
  logic target = 1'b0;
  logic last_clk0 = 1'b0;
  logic last_clk1 = 1'b0;
  bit   selected = 1'b0;     // first known SEL0 is taken without a switch

  // The glitch-free switch leaves a clock on its falling edge in POS mode
  // and on its rising edge in NEG mode, and joins the next clock on the same
  // kind of edge. The output is parked at the level of that edge meanwhile.
  always @(CLK0 or CLK1 or SEL0 or SEL1 or MODESEL) begin : control
    logic idle_edge0;
    logic idle_edge1;
    if (SEL1 === 1'b1)
      $fatal(1, "%m: SEL1 high is not modelled");
    idle_edge0 = FALLING_SWITCH ? (last_clk0 && !CLK0) : (!last_clk0 && CLK0);
    idle_edge1 = FALLING_SWITCH ? (last_clk1 && !CLK1) : (!last_clk1 && CLK1);
    last_clk0 = CLK0;
    last_clk1 = CLK1;

    if (!selected && (SEL0 === 1'b0 || SEL0 === 1'b1)) begin
      source = SEL0;
      selected = 1'b1;
    end

    if (MODESEL === 1'b1) begin
      phase = FOLLOW;
      source = SEL0;
    end else begin
      if (phase == FOLLOW && SEL0 !== source) begin
        target = SEL0;
        phase = LEAVE;
      end else if (phase == LEAVE && SEL0 === source) begin
        phase = FOLLOW;
      end else if (phase == ENTER) begin
        target = SEL0;
      end

      if (phase == LEAVE && (source ? idle_edge1 : idle_edge0))
        phase = ENTER;
      if (phase == ENTER && (target ? idle_edge1 : idle_edge0)) begin
        source = target;
        phase = FOLLOW;
      end
    end
  end

  assign DCSOUT = (phase == ENTER) ? !FALLING_SWITCH : (source ? CLK1 : CLK0);

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
