// Serial transmitter of one link pair, driven from the stimulus tables.
`timescale 1ns/1fs

module pair_tx #(
  parameter int LINK = 0,
  parameter int PAIR = 0
) (
  output logic pin
);

  import board_pkg::*;
  import tb_pkg::*;

  localparam int INDEX = 2 * LINK + PAIR;

  function automatic longint now_fs();
    real now;
    now = $realtime;
    return longint'(now * 1e6);
  endfunction

  task automatic wait_until(longint target_fs);
    real delay;
    longint now;
    now = now_fs();
    if (target_fs > now) begin
      delay = real'(target_fs - now) * 1e-6;
      #(delay);
    end
  endtask

  // PRBS-7, x^7 + x^6 + 1, starting from 7'h7F at crossing 0 and advancing
  // 14 bits every crossing of the run, the same on both pairs
  function automatic logic [13:0] prbs_bits(longint n);
    logic [13:0] bits;
    logic [6:0]  state;
    logic        feedback;
    int          skip;
    state = 7'h7F;
    skip = int'((14 * n) % 127);
    for (int i = 0; i < skip + 14; i++) begin
      feedback = state[6] ^ state[5];
      state = {state[5:0], feedback};
      if (i >= skip) bits[13 - (i - skip)] = feedback;
    end
    return bits;
  endfunction

  function automatic logic [13:0] crossing_bits(longint n);
    logic [31:0] field;
    logic [13:0] bits;
    field = link_field[n * NUM_LINKS + LINK];
    if (field[FIELD_PRBS]) begin
      bits = prbs_bits(n) ^ ((PAIR == 0) ? field[27:14] : field[13:0]);
    end else if (field[FIELD_ZERO]) begin
      bits = '0;
    end else begin
      bits = (PAIR == 0) ? field[27:14] : field[13:0];
    end
    return bits;
  endfunction

  // SEND
  // Only transitions are scheduled, each at its absolute time, so neither the
  // drift nor the rounding of a delay accumulates.
  initial begin
    logic [13:0] bits;
    logic        value;
    longint      start, at;

    pin = 1'b0;
    wait (stimulus_loaded);

    for (longint n = 0; n < crossings; n++) begin
      start = word_start_fs(INDEX, n);
      bits  = crossing_bits(n);
      for (int i = 0; i < 14; i++) begin
        at = start + i * UI_FS;
        value = bits[13 - i];
        if (link_dead_at(LINK, n, at)) value = 1'b0;
        if (value != pin) begin
          wait_until(at);
          pin = value;
        end
      end
    end

    wait_until(word_start_fs(INDEX, crossings));
    pin = 1'b0;
  end

endmodule
