`timescale 1ns/1fs

`define WAIT_FOR(COND, LIMIT, WHAT) \
  begin \
    real wait_start; \
    wait_start = $realtime; \
    while (!(COND) && ($realtime - wait_start) < (LIMIT)) #(1.0); \
    check((COND), WHAT); \
  end

module tb_board_clocks;
  import board_pkg::*;

  localparam real T       = 24.9501;         // crossing, ns
  localparam real UI      = T / 14.0;
  localparam real CORE_T  = T / 3.0;
  localparam real ETH_T   = 8.0;
  localparam real A_EDGE  = 1.0 * UI;        // stated A edge after the reference edge
  localparam real A_TOLERANCE = 0.25 * UI;
  int outages = 3;

  // RANDOM STREAM
  int unsigned seed = 1;
  int unsigned random_state;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real draw_real(real low, real high);
    return low + (high - low) * real'(draw() % 100000) / 100000.0;
  endfunction

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // CLOCKS
  logic ttc_clk = 1'b0;
  logic osc_clk = 1'b0;
  logic eth_clk125 = 1'b0;
  logic eth_rx_clk = 1'b0;
  bit   ttc_running = 1'b0;
  real  osc_period;

  always begin
    wait (ttc_running);
    ttc_clk = 1'b1;
    #(T / 2.0);
    ttc_clk = 1'b0;
    #(T / 2.0);
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("outages=%d", outages));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    osc_period = T * (1.0 + draw_real(-50.0e-6, 50.0e-6));
    #(draw_real(0.0, T));
    forever begin
      osc_clk = 1'b1;
      #(osc_period / 2.0);
      osc_clk = 1'b0;
      #(osc_period / 2.0);
    end
  end

  initial begin
    #(draw_real(0.0, ETH_T));
    forever begin
      eth_clk125 = ~eth_clk125;
      #(ETH_T / 2.0);
    end
  end

  initial begin
    #(draw_real(0.0, ETH_T));
    forever begin
      eth_rx_clk = ~eth_rx_clk;
      #(ETH_T / 2.0);
    end
  end

  // DEVICE UNDER TEST
  logic        reset_core_toggle = 1'b0;
  logic        cfg_reset_frame_l = 1'b0;
  logic        cfg_reset_frame_r = 1'b0;
  logic        cfg_reset_eth = 1'b0;
  logic [15:0] cfg_ttc_stable = 16'd256;
  logic        snap_req_toggle = 1'b0;
  reg_req_t    node_req = '0;
  reg_rsp_t    node_rsp;

  logic        edge_bank7_clk, edge_bank6_clk, edge_bank2_clk, edge_bank3_clk;
  logic        frame_l_clk, frame_r_clk, core_clk, eth_tx_clk;
  logic        phase_ref_c;
  logic        frame_a_l, phase_ok_l, frame_a_r, phase_ok_r;
  logic [3:0]  pll_lock;
  logic        ttc_lost, on_osc;
  logic        snap_done_toggle;
  logic [31:0] snap_ttc_losses;
  logic [31:0] snap_lock_losses [4];
  logic        rst_osc, rst_por, rst_core, rst_frame_l, rst_frame_r, rst_eth_tx, rst_eth_rx;

  board_clocks dut (.*);

  // REFERENCE PHASE
  // Time of an edge after the latest reference edge, in -0.5 UI to T - 0.5 UI.
  function automatic real reference_offset(input real edge_time, input real reference_time);
    real offset;
    offset = edge_time - reference_time;
    while (offset < -0.5 * UI) offset += T;
    while (offset >= T - 0.5 * UI) offset -= T;
    return offset;
  endfunction

  // STATED FRAME PHASE
  // Every A edge of a calibrated side must fall 1 UI after the reference edge
  // that the PLLs follow, and a core edge must fall on that reference edge.
  real last_ref_edge = -1.0e9;
  real last_core_edge = -1.0e9;
  int  a_edges [2];
  int  a_misplaced [2];
  real a_worst [2];
  int  core_misplaced = 0;
  int  core_checked = 0;

  always @(posedge dut.ref_clk) last_ref_edge = $realtime;

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
  end

  always @(posedge dut.ref_clk) begin
    real edge_time;
    edge_time = $realtime;
    #(0.05);
    if (pll_lock[2] && !rst_core) begin
      core_checked++;
      if (edge_time - last_core_edge > 0.1 && last_core_edge < edge_time) core_misplaced++;
    end
  end

  task automatic measure_a_edge(input int side, input real offset);
    a_edges[side]++;
    if (offset < A_EDGE - A_TOLERANCE || offset > A_EDGE + A_TOLERANCE) begin
      a_misplaced[side]++;
      if (a_misplaced[side] <= 4)
        $display("side %0d: A edge %0.3f ns after the reference edge", side, offset);
    end
    if ((offset - A_EDGE) > a_worst[side] || (A_EDGE - offset) > a_worst[side])
      a_worst[side] = (offset > A_EDGE) ? offset - A_EDGE : A_EDGE - offset;
  endtask

  always @(posedge frame_l_clk) begin
    real offset;
    offset = reference_offset($realtime, last_ref_edge);
    #(0.1);
    if (frame_a_l && phase_ok_l && pll_lock[0] && !rst_frame_l) measure_a_edge(0, offset);
  end

  always @(posedge frame_r_clk) begin
    real offset;
    offset = reference_offset($realtime, last_ref_edge);
    #(0.1);
    if (frame_a_r && phase_ok_r && pll_lock[1] && !rst_frame_r) measure_a_edge(1, offset);
  end

  // CHECK PERIOD
  // frame_phase_ok may rise only after 16 frame cycles of A samples at 0
  // that follow the last slip.
  realtime last_slip [2];
  int      early_ok [2];
  int      ok_rises [2];

  initial begin
    last_slip = '{0.0, 0.0};
    early_ok  = '{0, 0};
    ok_rises  = '{0, 0};
  end

  always @(posedge dut.clkdiv_alignwd_l) last_slip[0] = $realtime;
  always @(posedge dut.clkdiv_alignwd_r) last_slip[1] = $realtime;

  always @(posedge phase_ok_l) begin
    ok_rises[0]++;
    if ($realtime - last_slip[0] < 16.0 * T / 2.0) early_ok[0]++;
  end

  always @(posedge phase_ok_r) begin
    ok_rises[1]++;
    if ($realtime - last_slip[1] < 16.0 * T / 2.0) early_ok[1]++;
  end

  // PLAIN SAMPLES
  // Before the first slip of each calibration the samples of the phase
  // reference must alternate. A calibration that only picked the frame whose
  // sample reads 0 as A would then land on whichever edge of the pair reads 0,
  // which differs from start to start.
  int  starts [2];
  int  start_position [14];     // side * 7 + position
  int  naive_position [28];     // side * 14 + position
  int  alternation_errors [2];

  task automatic next_frame_edge(input int side, output real offset, output logic sample);
    if (side == 0) @(posedge frame_l_clk);
    else           @(posedge frame_r_clk);
    offset = reference_offset($realtime, last_ref_edge);
    #(0.1);
    sample = (side == 0) ? dut.u_cal_l.sample_phase : dut.u_cal_r.sample_phase;
  endtask

  task automatic watch_start(input int side);
    real  first_offset;
    real  second_offset;
    logic first_sample;
    logic second_sample;
    int   position;
    next_frame_edge(side, first_offset, first_sample);
    next_frame_edge(side, second_offset, second_sample);
    if (!(first_sample === 1'b0 && second_sample === 1'b1) && !(first_sample === 1'b1 && second_sample === 1'b0))
      alternation_errors[side]++;
    start_position[side * 7 + int'(first_offset / UI) % 7]++;
    position = int'(((first_sample === 1'b0) ? first_offset : second_offset) / UI) % 14;
    naive_position[side * 14 + position]++;
    starts[side]++;
    if ($test$plusargs("verbose"))
      $display("start side %0d at %0.3f ns: edges %0.3f and %0.3f ns after the reference, samples %b %b",
               side, $realtime, first_offset, second_offset, first_sample, second_sample);
  endtask

  always @(negedge rst_frame_l) begin
    repeat (8) @(posedge frame_l_clk);
    watch_start(0);
  end

  always @(negedge rst_frame_r) begin
    repeat (8) @(posedge frame_r_clk);
    watch_start(1);
  end

  // GLITCH WATCH
  // The return to ttc is glitch free, so no pulse of ref_clk may be shorter
  // than a third of a period while it happens.
  bit  watch_glitch = 1'b0;
  real last_ref_change = 0.0;
  real shortest_pulse = 1.0e9;

  always @(dut.ref_clk) begin
    if (watch_glitch && ($realtime - last_ref_change) < shortest_pulse)
      shortest_pulse = $realtime - last_ref_change;
    last_ref_change = $realtime;
  end

  // WAITS AND CHECKS

  task automatic wait_calibrated(input string when);
    `WAIT_FOR(pll_lock[0] === 1'b1, 20000.0, {"PLL L locks ", when})
    `WAIT_FOR(pll_lock[1] === 1'b1, 20000.0, {"PLL R locks ", when})
    `WAIT_FOR(pll_lock[2] === 1'b1, 20000.0, {"PLL C locks ", when})
    `WAIT_FOR(rst_frame_l === 1'b0, 10000.0, {"frame_l reset ends ", when})
    `WAIT_FOR(rst_frame_r === 1'b0, 10000.0, {"frame_r reset ends ", when})
    `WAIT_FOR(rst_core === 1'b0, 10000.0, {"core reset ends ", when})
    // The specification's limit is 1,024 crossings from lock to calibrated.
    `WAIT_FOR(phase_ok_l === 1'b1, 1024.0 * T, {"left side calibrated ", when})
    `WAIT_FOR(phase_ok_r === 1'b1, 1024.0 * T, {"right side calibrated ", when})
  endtask

  task automatic check_phase(input string when);
    int edges_before [2];
    int misplaced_before [2];
    for (int side = 0; side < 2; side++) begin
      edges_before[side] = a_edges[side];
      misplaced_before[side] = a_misplaced[side];
    end
    #(64.0 * T);
    for (int side = 0; side < 2; side++) begin
      check(a_edges[side] - edges_before[side] >= 60,
            $sformatf("side %0d A edges seen %s (%0d)", side, when, a_edges[side] - edges_before[side]));
      check(a_misplaced[side] == misplaced_before[side],
            $sformatf("side %0d A edges at E0 + 1 UI %s", side, when));
    end
    check(phase_ok_l && phase_ok_r, {"calibration holds ", when});
  endtask

  task automatic expect_only(input logic [5:0] expected, input string what);
    logic [5:0] seen;
    seen = {rst_eth_rx, rst_eth_tx, rst_frame_r, rst_frame_l, rst_core, rst_por};
    check(seen === expected, $sformatf("%s: resets %b, expected %b (eth_rx eth_tx frame_r frame_l core por)",
                                       what, seen, expected));
  endtask

  task automatic take_snapshot();
    logic previous;
    previous = snap_done_toggle;
    @(posedge core_clk);
    snap_req_toggle = ~snap_req_toggle;
    `WAIT_FOR(snap_done_toggle === ~previous, 40.0 * T, "snapshot answered")
  endtask

  // TEST SEQUENCE
  real ttc_stop_time;
  real core_reset_start;
  real core_reset_length;
  real switch_time;

  initial begin
    for (int side = 0; side < 2; side++) begin
      a_edges[side] = 0;
      a_misplaced[side] = 0;
      a_worst[side] = 0.0;
      starts[side] = 0;
      alternation_errors[side] = 0;
      for (int k = 0; k < 14; k++) naive_position[side * 14 + k] = 0;
      for (int k = 0; k < 7; k++) start_position[side * 7 + k] = 0;
    end

    #(draw_real(0.0, T));
    ttc_running = 1'b1;

    // Power-on and first lock
    `WAIT_FOR(rst_osc === 1'b0, 20000.0, "osc reset ends")
    `WAIT_FOR(pll_lock[3] === 1'b1, 20000.0, "PLL E locks")
    wait_calibrated("after power-on");
    `WAIT_FOR(rst_por === 1'b0, 1000.0, "power-on reset of core ends")
    `WAIT_FOR(rst_eth_tx === 1'b0, 1000.0, "eth_tx reset ends")
    `WAIT_FOR(rst_eth_rx === 1'b0, 1000.0, "eth_rx reset ends")
    check(!ttc_lost && !on_osc, "running on ttc after power-on");
    check_phase("after power-on");
    check(core_checked > 0 && core_misplaced == 0, "a core edge falls on every reference edge");

    // Register reset of frame_l alone
    cfg_reset_frame_l = 1'b1;
    #(20.0 * T);
    expect_only(6'b000100, "frame_l register reset");
    check(!phase_ok_l, "left calibration cleared by its reset");
    check(phase_ok_r, "right calibration kept during the left reset");
    cfg_reset_frame_l = 1'b0;
    wait_calibrated("after a frame_l reset");
    check_phase("after a frame_l reset");

    // Register reset of frame_r alone
    cfg_reset_frame_r = 1'b1;
    #(20.0 * T);
    expect_only(6'b001000, "frame_r register reset");
    check(phase_ok_l, "left calibration kept during the right reset");
    cfg_reset_frame_r = 1'b0;
    wait_calibrated("after a frame_r reset");
    check_phase("after a frame_r reset");

    // Register reset of core: a pulse of 16 osc cycles
    @(posedge core_clk);
    reset_core_toggle = ~reset_core_toggle;
    `WAIT_FOR(rst_core === 1'b1, 10.0 * T, "core register reset asserts")
    core_reset_start = $realtime;
    expect_only(6'b000010, "core register reset");
    `WAIT_FOR(rst_core === 1'b0, 40.0 * T, "core register reset ends")
    core_reset_length = $realtime - core_reset_start;
    check(core_reset_length > 15.0 * osc_period && core_reset_length < 16.0 * osc_period + 4.0 * CORE_T,
          $sformatf("core reset lasts 16 osc cycles (%0.1f ns)", core_reset_length));
    check(phase_ok_l && phase_ok_r, "frame calibration kept through a core reset");
    check(ok_rises[0] > 0 && ok_rises[1] > 0 && early_ok[0] == 0 && early_ok[1] == 0,
          $sformatf("phase_ok rises at least 16 frame cycles after the last slip (early: %0d, %0d of %0d, %0d)",
                    early_ok[0], early_ok[1], ok_rises[0], ok_rises[1]));

    // Register reset of eth
    cfg_reset_eth = 1'b1;
    #(20.0 * T);
    expect_only(6'b110000, "eth register reset");
    cfg_reset_eth = 1'b0;
    `WAIT_FOR(rst_eth_tx === 1'b0, 1000.0, "eth_tx reset ends")
    `WAIT_FOR(rst_eth_rx === 1'b0, 1000.0, "eth_rx reset ends")
    check_phase("after the register resets");

    // TTC outages: switch to osc as a plain multiplexer, back glitch free
    for (int outage = 0; outage < outages; outage++) begin
      #(draw_real(0.0, 8.0 * T));
      ttc_running = 1'b0;
      ttc_stop_time = $realtime;
      `WAIT_FOR(ttc_lost === 1'b1, 10.0 * osc_period, $sformatf("ttc loss %0d seen", outage))
      check($realtime - ttc_stop_time >= 4.0 * osc_period, "ttc lost no sooner than 4 osc cycles");
      `WAIT_FOR(on_osc === 1'b1, 4.0 * osc_period, "switched to osc")
      check(dut.dcs_modesel === 1'b1, "DCSC is a plain multiplexer on osc");
      wait_calibrated($sformatf("on osc, outage %0d", outage));
      check_phase($sformatf("on osc, outage %0d", outage));
      check(ttc_lost && on_osc, "still on osc while ttc is stopped");

      // Restart ttc at a phase at least 3 ns away from the one it had
      @(posedge osc_clk);
      #(draw_real(3.0, T - 3.0));
      ttc_running = 1'b1;
      switch_time = $realtime;
      watch_glitch = 1'b1;
      shortest_pulse = 1.0e9;
      `WAIT_FOR(on_osc === 1'b0, 2.0 * (256.0 + 80.0) * osc_period, "switched back to ttc")
      check($realtime - switch_time >= 256.0 * osc_period,
            $sformatf("back to ttc after TTC_STABLE osc cycles (%0.1f ns)", $realtime - switch_time));
      #(4.0 * T);
      watch_glitch = 1'b0;
      check(shortest_pulse > T / 3.0,
            $sformatf("no glitch on ref_clk at the return (shortest %0.3f ns)", shortest_pulse));
      check(dut.dcs_modesel === 1'b0, "DCSC glitch-free mode on ttc");
      `WAIT_FOR(ttc_lost === 1'b0, 20000.0, "ttc_lost clears after PLL C relocks")
      wait_calibrated($sformatf("back on ttc, outage %0d", outage));
      check_phase($sformatf("back on ttc, outage %0d", outage));
    end

    // Snapshot of the monitor counters
    take_snapshot();
    check(snap_ttc_losses == 32'(outages), $sformatf("TTC_LOSSES %0d", snap_ttc_losses));
    // Every outage costs each reference PLL one lock at the stop and one at
    // the return, because ttc comes back at least 3 ns away from osc.
    for (int p = 0; p < 3; p++)
      check(snap_lock_losses[p] == 32'(2 * outages),
            $sformatf("LOCK_LOSSES of PLL %0d is %0d", p, snap_lock_losses[p]));
    check(snap_lock_losses[3] == 0, "PLL E never lost lock");
    check(rst_por === 1'b0, "power-on reset of core never asserted again");

    // Plain samples alternate and do not decide the phase
    for (int side = 0; side < 2; side++) begin
      int distinct;
      string line;
      distinct = 0;
      for (int k = 0; k < 14; k++) if (naive_position[side * 14 + k] != 0) distinct++;
      check(alternation_errors[side] == 0,
            $sformatf("side %0d samples alternate 0, 1 before calibration", side));
      check(starts[side] >= 2 + 2 * outages, $sformatf("side %0d calibration starts %0d", side, starts[side]));
      check(distinct >= 2, $sformatf("side %0d plain 0/1 decision at %0d position(s)", side, distinct));
      line = "";
      for (int k = 0; k < 7; k++) line = {line, $sformatf(" %0d", start_position[side * 7 + k])};
      $display("start positions side %0d:%s", side, line);
      line = "";
      for (int k = 0; k < 14; k++) line = {line, $sformatf(" %0d", naive_position[side * 14 + k])};
      $display("plain decisions side %0d:%s", side, line);
      $display("worst A edge error side %0d: %0.3f ns", side, a_worst[side]);
    end

    $display("seed %0d: %0d passed, %0d failed", seed, passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "board_clocks unit test failed");
    $finish;
  end

  initial begin
    #(4.0e6);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "board_clocks unit test timed out");
  end

endmodule
