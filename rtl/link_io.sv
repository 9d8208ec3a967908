// Input delay and 7:1 capture of the two pairs of one link.
module link_io (
  input  logic       edge_clk,           // edge clock of the link's bank
  input  logic       frame_clk,
  input  logic       rst,
  input  logic [1:0] pad,                // positive pins, pair 0 and pair 1

  input  logic [1:0] delay_loadn,
  input  logic [1:0] delay_move,
  input  logic [1:0] delay_direction,
  output logic [1:0] delay_cflag,
  input  logic [1:0] iddr_alignwd,

  output logic [6:0] pair0_bits,         // bit 6 received first
  output logic [6:0] pair1_bits
);

  logic [1:0] delayed;
  logic [6:0] captured [2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(pad[p]), .LOADN(delay_loadn[p]), .MOVE(delay_move[p]), .DIRECTION(delay_direction[p]),
      .Z(delayed[p]), .CFLAG(delay_cflag[p])
    );

    // Q0 is the earliest bit of the frame.
    IDDR71B u_iddr (
      .D(delayed[p]), .SCLK(frame_clk), .ECLK(edge_clk), .RST(rst), .ALIGNWD(iddr_alignwd[p]),
      .Q0(captured[p][6]), .Q1(captured[p][5]), .Q2(captured[p][4]), .Q3(captured[p][3]),
      .Q4(captured[p][2]), .Q5(captured[p][1]), .Q6(captured[p][0])
    );
  end

  assign pair0_bits = captured[0];
  assign pair1_bits = captured[1];

endmodule
