// Delay tap and word slip control of one link pair.
module link_tap #(
  parameter int SETTLE_CYCLES = 8
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       load,             // return the DELAYF to tap 0
  input  logic       slip,             // one ALIGNWD pulse
  input  logic [6:0] target,
  output logic [6:0] tap,
  output logic       busy,
  output logic       delay_loadn,
  output logic       delay_move,
  output logic       delay_direction,  // 0 adds delay
  output logic       alignwd
);

  logic [3:0] settle;
  logic       down;
  logic [6:0] step;

  assign down = target < tap;
  assign step = down ? 7'h7F : 7'h01;

  // STEPPING
  // DIRECTION is set one cycle before the MOVE edge it applies to, and MOVE is
  // low for at least one cycle between steps.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tap             <= '0;
      settle          <= '0;
      delay_loadn     <= 1'b1;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      alignwd         <= 1'b0;
    end else begin
      delay_loadn <= 1'b1;
      delay_move  <= 1'b0;
      alignwd     <= 1'b0;

      if (load) begin
        delay_loadn <= 1'b0;
        tap         <= '0;
        settle      <= 4'(SETTLE_CYCLES);
      end else if (slip) begin
        alignwd <= 1'b1;
        settle  <= 4'(SETTLE_CYCLES);
      end else if (!delay_move && tap != target) begin
        if (delay_direction != down) begin
          delay_direction <= down;
        end else begin
          delay_move <= 1'b1;
          tap        <= tap + step;
          settle     <= 4'(SETTLE_CYCLES);
        end
      end else if (settle != 0) begin
        settle <= settle - 4'd1;
      end
    end
  end

  assign busy = load || slip || !delay_loadn || delay_move || alignwd
             || tap != target || settle != 0;

endmodule
