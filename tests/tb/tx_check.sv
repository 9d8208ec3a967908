// Checks the link pair transmitters of the testbench bit by bit against their own expectation.
`timescale 1ns/1fs

module tx_check;

  import board_pkg::*;
  import tb_pkg::*;

`ifdef VERILATOR
  import "DPI-C" function void tb_exit(input int code);
`define TB_EXIT(code) tb_exit(code)
`else
`define TB_EXIT(code) $tb_exit(code)
`endif

  localparam int RUN = 48;

  wire [2*NUM_LINKS-1:0] pins;

  for (genvar pair = 0; pair < 2 * NUM_LINKS; pair++) begin : g_tx
    pair_tx #(.LINK(pair / 2), .PAIR(pair % 2)) u_tx (.pin(pins[pair]));
  end

  int passed = 0;
  int failed = 0;
  bit reversed;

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

  task automatic check(bit ok, string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %s", what);
    end
  endtask

  // EXPECTED BITS
  // PRBS-7 written out again: seven ones at crossing 0, one new bit per UI
  // for the whole run, the new bit being the XOR of the two oldest.
  function automatic logic [13:0] prbs_crossing(int n);
    logic [6:0]  state;
    logic [13:0] bits;
    logic        value;
    state = 7'h7F;
    for (int i = 0; i < 14 * (n + 1); i++) begin
      value = state[6] ^ state[5];
      state = {state[5:0], value};
      if (i >= 14 * n) bits[13 - (i - 14 * n)] = value;
    end
    return bits;
  endfunction

  function automatic logic [27:0] word_of(int n, int link);
    return 28'((n * 28'h0123457 + link * 28'h0F0F0F3) ^ 28'h5A5A5A5);
  endfunction

  logic [31:0] plan [RUN][2];
  int          mismatches [RUN][2][2];
  int          samplers_done = 0;

  // Every bit is sampled in its middle, where the transmitter must hold it.
  for (genvar index = 0; index < 4; index++) begin : g_sample
    initial begin
      longint at;
      wait (stimulus_loaded);
      for (int n = 0; n < RUN; n++) begin
        mismatches[n][index / 2][index % 2] = 0;
        for (int position = 0; position < 14; position++) begin
          at = word_start_fs(index, n) + position * UI_FS + UI_FS / 2;
          wait_until(at);
          if (pins[index] !== expected_bit(n, index / 2, index % 2, position, at - UI_FS / 2))
            mismatches[n][index / 2][index % 2]++;
        end
      end
      samplers_done++;
    end
  end

  // A dead link goes to 0 from the first bit that starts after the cut.
  function automatic logic expected_bit(int n, int link, int pair, int position, longint start_fs);
    logic [31:0] field;
    logic [13:0] bits;
    field = plan[n][link];
    if (link == 1 && n >= 30 && n < 36 && start_fs >= dead_from_fs[0]) return 1'b0;
    if (field[FIELD_ZERO]) return 1'b0;
    if (field[FIELD_PRBS]) bits = prbs_crossing(n) ^ (pair == 0 ? field[27:14] : field[13:0]);
    else bits = pair == 0 ? field[27:14] : field[13:0];
    return reversed ? bits[position] : bits[13 - position];
  endfunction

  initial begin
    reversed = $test$plusargs("reversed");

    // STIMULUS TABLES
    crossings = RUN;
    link_field = new[RUN * NUM_LINKS];
    for (int n = 0; n < RUN; n++) begin
      for (int link = 0; link < NUM_LINKS; link++) link_field[n * NUM_LINKS + link] = '0;
      plan[n][0] = {4'd0, word_of(n, 0)};
      plan[n][1] = {4'd0, word_of(n, 1)};
      if (n == 5 || n == 6) plan[n][0] = 32'h1 << FIELD_ZERO;
      if (n >= 10 && n < 16) plan[n][0] = 32'h1 << FIELD_PRBS;
      if (n == 12) plan[n][0] = (32'h1 << FIELD_PRBS) | 32'h0004001;
      if (n == 0) plan[n][1] = 32'h1 << FIELD_PRBS;
      link_field[n * NUM_LINKS + 0] = plan[n][0];
      link_field[n * NUM_LINKS + 1] = plan[n][1];
    end
    foreach (pair_base_ps[i]) pair_base_ps[i] = 0.0;
    foreach (drift_ps[i]) drift_ps[i] = 0.0;
    pair_base_ps[0] = 2.0 * 24950.1 + 1234.5;
    pair_base_ps[1] = 2.0 * 24950.1 + 1234.5 + 800.0;
    pair_base_ps[2] = 4.0 * 24950.1 + 24000.0;
    pair_base_ps[3] = 4.0 * 24950.1 + 24000.0 + 1100.0;
    drift_ps[1] = 2500.0;
    shift_crossing.push_back(40);
    shift_fs.push_back(64'd7_000_000);
    dead_link.push_back(1);
    dead_until.push_back(36);
    dead_from_fs.push_back(word_start_fs(2, 30) + 64'd9_000_000);
    stimulus_loaded = 1;

    check(prbs_crossing(0) == 14'b00000010000011, "PRBS-7 starts 00000010000011");

    wait_until(word_start_fs(2, RUN) + 64'd1_000_000);
    wait (samplers_done == 4);
    for (int n = 0; n < RUN; n++)
      for (int link = 0; link < 2; link++)
        for (int pair = 0; pair < 2; pair++)
          check(mismatches[n][link][pair] == 0,
                $sformatf("crossing %0d link %0d pair %0d: %0d bits differ", n, link, pair, mismatches[n][link][pair]));
    $display("%0d passed, %0d failed", passed, failed);
    `TB_EXIT((failed > 0 || passed == 0) ? 1 : 0);
  end

endmodule
