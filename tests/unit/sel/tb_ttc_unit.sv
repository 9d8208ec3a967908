`timescale 1ns/1fs

module tb_ttc_unit;
  import board_pkg::*;

  // TIME LINE
  // Every crossing starts at E0. The phase reference rises a quarter core
  // cycle after E0, and ttc_cmd changes 2 ns after a ttc edge taken 0.5 ns
  // before E0.
  localparam realtime CROSSING  = 24.9501ns;
  localparam realtime CORE_HALF = CROSSING / 6;
  localparam realtime REF_RISE  = 2.08ns;
  localparam realtime CMD_DELAY = 1.5ns;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_por = 1'b1;
  logic phase_ref = 1'b0;
  logic pll_lock_c = 1'b1;
  logic [2:0] ttc_cmd = '0;
  logic ttc_lost = 1'b0;
  logic [1:0] ttc_phase = 2'd2;
  logic [11:0] bcid_preset = '0;

  logic [1:0]  ph;
  logic        crossing_start;
  logic [11:0] bcid;
  logic        core_phase_ok;
  logic        bcr_seen;
  logic        l0_accept, bc_reset, ec_reset;
  logic [31:0] bcr_count, bcr_errors, phase_errors;

  ttc_unit dut (.*);

  int  crossing = 0;                      // crossing of the current E0
  int  phase_now = 0;                     // phase of the current core cycle
  int  ref_mode = 0;                      // 0 normal, 1 stuck at 0, 2 stuck at 1, 3 skip one pulse
  int  bcid0 = 1000;
  logic [2:0] command [int];              // ttc_cmd of each crossing

  function automatic int ttc_bcid(int n);
    return (n + bcid0) % ORBIT;
  endfunction

  task automatic wait_time(realtime delay);
    #(delay);
  endtask

  initial begin
    forever begin
      crossing++;
      clk       = 1'b1;
      phase_now = 0;
      fork
        begin
          wait_time(CMD_DELAY);
          ttc_cmd = command.exists(crossing) ? command[crossing] : 3'b000;
        end
        begin
          wait_time(REF_RISE);
          if (ref_mode == 0 || ref_mode == 2) phase_ref = 1'b1;
          if (ref_mode == 3) ref_mode = 0;
          wait_time(CROSSING / 2);
          if (ref_mode != 2) phase_ref = 1'b0;
        end
      join_none
      wait_time(CORE_HALF);
      clk = 1'b0;
      wait_time(CORE_HALF);
      clk       = 1'b1;
      phase_now = 1;
      wait_time(CORE_HALF);
      clk = 1'b0;
      wait_time(CORE_HALF);
      clk       = 1'b1;
      phase_now = 2;
      wait_time(CORE_HALF);
      clk = 1'b0;
      wait_time(CORE_HALF);
    end
  end

  // REFERENCE
  // Local BCID, flags and counters as the specification defines them, from
  // the commands the testbench sends.
  int   passed = 0;
  int   failed = 0;
  logic model_ok = 1'b0;
  bit   model_seen = 0;
  int   model_bcid = 0;
  bit   model_pending = 0;
  int   model_bcr_count = 0;
  int   shown_bcr_count = 0;
  int   shown_bcr_errors = 0;
  int   model_bcr_errors = 0;
  bit   checking = 0;                     // compare every cycle

  function automatic int effective_phase();
    return ttc_phase == 2'd3 ? 2 : int'(ttc_phase);
  endfunction

  // Command seen by a sample in crossing n at the given phase.
  function automatic logic [2:0] sampled_command(int n, int phase);
    int source;
    source = phase == 0 ? n - 1 : n;
    return command.exists(source) ? command[source] : 3'b000;
  endfunction

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL %0t crossing %0d phase %0d: %s", $realtime, crossing, phase_now, what);
    end
  endtask

  // The pulses of a cycle are compared at its falling edge, and the model
  // takes them at the next rising edge, where the core reset is settled.
  logic [2:0] model_want = '0;
  int         model_phase = 0;
  bit         model_step = 0;

  always @(negedge clk) begin
    model_step = 0;
    if (checking) begin
      logic [2:0] pulses;
      logic [2:0] want;
      pulses = {ec_reset, bc_reset, l0_accept};
      want   = (phase_now == effective_phase()) ? sampled_command(crossing, phase_now) : 3'b000;
      check(core_phase_ok === 1'b1 && ph === 2'(phase_now) && crossing_start === (phase_now == 0),
            $sformatf("ph %0d ok %b start %b rst %b", ph, core_phase_ok, crossing_start, rst));
      check(pulses === want, $sformatf("pulses %b, expected %b, rst %b", pulses, want, rst));

      check(bcr_seen === model_seen && (!model_seen || bcid === 12'(model_bcid)),
            $sformatf("bcid %0d seen %b, expected %0d seen %b", bcid, bcr_seen, model_bcid, model_seen));
      check(bcr_count == 32'(shown_bcr_count) && bcr_errors == 32'(shown_bcr_errors),
            $sformatf("bcr count %0d errors %0d, expected %0d %0d", bcr_count, bcr_errors, shown_bcr_count, shown_bcr_errors));

      // counters show a pulse from the second cycle on, because the event is
      // registered before it enables the counter
      shown_bcr_count  = model_bcr_count;
      shown_bcr_errors = model_bcr_errors;
      model_want  = want;
      model_phase = phase_now;
      model_step  = 1;
    end
  end

  // A BC reset that meets a core reset is not taken, and the BCID stays 0
  always @(posedge clk) begin
    if (model_step && rst) begin
      model_seen    = 0;
      model_pending = 0;
      model_bcid    = 0;
    end else if (model_step) begin
      if (model_want[1]) begin
        model_bcr_count++;
        if (model_seen && model_bcid != (bcid_preset == '0 ? ORBIT - 1 : int'(bcid_preset) - 1)) model_bcr_errors++;
        model_pending = 1;
      end

      if (model_phase == 2) begin
        if (model_pending) begin
          model_bcid = int'(bcid_preset);
          model_seen = 1;
        end else begin
          model_bcid = (model_bcid + 1) % ORBIT;
        end
        model_pending = 0;
      end
    end
  end

  // STEPS
  // The reset changes just after a falling edge, so the checker of that edge
  // still sees the old level.
  task automatic core_reset_at_random(int hold);
    @(negedge clk);
    #(1ps);
    rst = 1'b1;
    repeat (hold) @(negedge clk);
    #(1ps);
    rst = 1'b0;
  endtask

  // Waits for the phase calibration and checks that it took at most the
  // stated 8 crossings plus the sample pipeline.
  task automatic wait_calibration(int limit);
    int cycles;
    cycles = 0;
    while (core_phase_ok !== 1'b1 && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    check(core_phase_ok === 1'b1, $sformatf("calibration done within %0d cycles (took %0d)", limit, cycles));
    model_seen    = 0;
    model_pending = 0;
    checking      = 1;
  endtask

  task automatic send_bcr(int n);
    command[n] = command.exists(n) ? (command[n] | 3'b010) : 3'b010;
  endtask

  // BC resets at TTC BCID 3,563 of each orbit from crossing first to last
  task automatic schedule_orbit_bcr(int first, int last);
    for (int n = first; n <= last; n++)
      if (ttc_bcid(n) == ORBIT - 1) send_bcr(n);
  endtask

  task automatic wait_crossing(int n);
    while (crossing < n) @(negedge clk);
  endtask

  initial begin
    int start;
    int errors_before;

    // power-on, random release
    repeat (3) @(negedge clk);
    rst_por = 1'b0;
    repeat ($urandom_range(1, 9)) @(negedge clk);
    rst = 1'b0;
    wait_calibration(30);
    check(phase_errors == 0, "no phase error after power-on");

    // random commands on every phase setting
    for (int phase_setting = 0; phase_setting < 4; phase_setting++) begin
      @(negedge clk);
      while (phase_now != 2) @(negedge clk);
      ttc_phase = 2'(phase_setting);
      start = crossing + 2;
      for (int n = start; n < start + 300; n++) command[n] = 3'($urandom_range(0, 7)) & 3'b101;
      wait_crossing(start + 302);
    end
    ttc_phase = 2'd2;

    // orbits with a BC reset at 3,563, preset 0 and then 100
    start = crossing + 2;
    schedule_orbit_bcr(start, start + 2 * ORBIT + 10);
    wait_crossing(start + ORBIT + 5);
    check(bcr_seen === 1'b1, "BC reset taken");
    bcid_preset = 12'd100;
    wait_crossing(start + 2 * ORBIT + 20);
    // the first BC reset after the preset change moves the count, once
    check(bcr_errors == 1, "one BC reset error at the preset change");

    // no BC reset for more than an orbit, so the counter wraps by itself
    start = crossing + 2;
    wait_crossing(start + ORBIT + 400);
    check(bcr_errors == 1 && bcr_seen === 1'b1, "free-running wrap");

    // a BC reset out of step, and the next one in step, are both errors
    bcid_preset = 12'd0;
    start = crossing + 5;
    send_bcr(start);
    schedule_orbit_bcr(start + 1, start + ORBIT + 10);
    wait_crossing(start + ORBIT + 20);
    check(bcr_errors == 3, $sformatf("two more BC reset errors (%0d)", bcr_errors));

    // Register resets of core at random phases, with random commands in every
    // crossing around them. The phase and the command sampling run on, and
    // every pulse is compared in every cycle. The BCID and its flag are
    // cleared, and the counters are kept.
    for (int trial = 0; trial < 24; trial++) begin
      int hold;
      errors_before = int'(phase_errors);
      start = crossing + 2;
      for (int n = start; n < start + 40; n++) command[n] = 3'($urandom_range(0, 7));
      wait_crossing(start + 2 + trial % 3);
      hold = trial < 12 ? 48 + $urandom_range(0, 2) : $urandom_range(1, 40);
      core_reset_at_random(hold);
      check(bcr_seen === 1'b0 && bcid === 12'd0, "core reset clears BCID and flag");
      check(bcr_count != 0, "counters kept through core reset");
      wait_crossing(start + 45);
      check(int'(phase_errors) == errors_before, "no phase error after core reset");
    end

    // A loss of PLL C lock holds the core reset and restarts the calibration
    for (int trial = 0; trial < 4; trial++) begin
      errors_before = int'(phase_errors);
      @(negedge clk);
      checking = 0;
      #(1ps);
      rst = 1'b1;
      pll_lock_c = 1'b0;
      repeat (3) @(negedge clk);
      check(core_phase_ok === 1'b0, "lock loss clears core_phase_ok");
      repeat ($urandom_range(10, 200)) @(negedge clk);
      #(1ps);
      pll_lock_c = 1'b1;
      repeat ($urandom_range(3, 9)) @(negedge clk);
      #(1ps);
      rst = 1'b0;
      wait_calibration(40);
      check(int'(phase_errors) == errors_before, "no phase error across a relock");
      start = crossing + 2;
      for (int n = start; n < start + 20; n++) command[n] = 3'($urandom_range(0, 7));
      wait_crossing(start + 25);
    end

    // reference faults count an error per window and recalibrate
    errors_before = int'(phase_errors);
    checking = 0;
    ref_mode = 1;
    repeat (3 * 24 + 6) @(negedge clk);
    check(core_phase_ok === 1'b0, "stuck reference clears core_phase_ok");
    check(int'(phase_errors) >= errors_before + 3, $sformatf("stuck-at-0 windows counted (%0d)", int'(phase_errors) - errors_before));
    ref_mode = 2;
    errors_before = int'(phase_errors);
    repeat (3 * 24 + 6) @(negedge clk);
    check(core_phase_ok === 1'b0 && int'(phase_errors) >= errors_before + 2, "stuck-at-1 windows counted");
    ref_mode = 0;
    wait_calibration(60);

    // one missing pulse while calibrated
    start = crossing + 2;
    schedule_orbit_bcr(start, start + ORBIT + 5);
    wait_crossing(start + ORBIT + 5);
    check(bcr_seen === 1'b1, "BC reset taken before the missing pulse");
    errors_before = int'(phase_errors);
    checking = 0;
    ref_mode = 3;
    repeat (9) @(negedge clk);
    check(core_phase_ok === 1'b0 && bcr_seen === 1'b0, "missing pulse clears core_phase_ok and bcr_seen");
    check(int'(phase_errors) == errors_before + 1, "missing pulse counted once");
    wait_calibration(30);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ttc_unit unit test failed");
    $finish;
  end

endmodule
