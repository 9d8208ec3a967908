`timescale 1ns/1fs

`define WAIT_FOR(COND, LIMIT, WHAT) \
  begin \
    real wait_start; \
    wait_start = $realtime; \
    while (!(COND) && ($realtime - wait_start) < (LIMIT)) #(1.0); \
    check((COND), WHAT); \
  end

module tb_phase_scan;
  import board_pkg::*;

  localparam real T        = 24.9501;        // crossing, ns
  localparam real UI       = T / 14.0;
  localparam real CORE_T   = T / 3.0;
  localparam real STEP_LR  = UI / 8.0;       // one dynamic phase step of PLL L and R
  localparam real STEP_C   = T / 15.0 / 8.0; // and of PLL C
  localparam real ETH_T    = 8.0;
  localparam real ETH_RX_T = 7.9;
  localparam int  GATE_LOG2 = 10;
  localparam logic [19:0] BASE = 20'h00280;

  int offset_ps = 0;
  int relocks = 6;
  int side_setting = 0;
  bit write_sides = 1'b0;                    // sides written with side_setting instead of scanned
  bit scan_end = 1'b0;                       // only the scans that end, give up or are aborted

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
    void'($value$plusargs("clock_insertion_ps=%d", offset_ps));
    void'($value$plusargs("relocks=%d", relocks));
    write_sides = $value$plusargs("write_sides=%d", side_setting);
    scan_end = $test$plusargs("scan_end");
    random_state = 32'h5bd1_e995 ^ (seed * 32'h9e37_79b9);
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
    #(draw_real(0.0, ETH_RX_T));
    forever begin
      eth_rx_clk = ~eth_rx_clk;
      #(ETH_RX_T / 2.0);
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

  board_clocks #(.ETH_GATE_LOG2(GATE_LOG2)) dut (.*);

  // REFERENCE PHASE
  // Time of an edge after the latest reference edge, in -0.5 UI to T - 0.5 UI.
  real last_ref_edge = -1.0e9;

  always @(posedge dut.ref_clk) last_ref_edge = $realtime;

  function automatic real reference_offset(input real edge_time);
    real offset;
    offset = edge_time - last_ref_edge;
    while (offset < -0.5 * UI) offset += T;
    while (offset >= T - 0.5 * UI) offset -= T;
    return offset;
  endfunction

  // Distance of a time after the reference edge to the nearest point of a grid.
  function automatic real grid_margin(input real offset, input real grid);
    real fraction;
    fraction = offset / grid - $floor(offset / grid);
    return (fraction < 0.5) ? fraction * grid : (1.0 - fraction) * grid;
  endfunction

  // CROSSING PHASE
  // Side: position of the A edge after the reference edge in UI. Core: the
  // core edge of the crossing (0 to 2) whose sample of the reference is 1.
  int  a_position [2][14];
  int  core_ones [3];
  int  core_zeros [3];
  bit  watching = 1'b0;

  always @(posedge frame_l_clk) begin
    real offset;
    offset = reference_offset($realtime);
    #(0.1);
    if (watching && frame_a_l && phase_ok_l) a_position[0][int'($floor(offset / UI + 0.5)) % 14]++;
  end

  always @(posedge frame_r_clk) begin
    real offset;
    offset = reference_offset($realtime);
    #(0.1);
    if (watching && frame_a_r && phase_ok_r) a_position[1][int'($floor(offset / UI + 0.5)) % 14]++;
  end

  always @(posedge core_clk) begin
    int   phase;
    logic sample;
    sample = phase_ref_c;
    phase = int'($floor(reference_offset($realtime) / CORE_T + 0.5)) % 3;
    if (watching && !rst_core) begin
      if (sample) core_ones[phase]++;
      else        core_zeros[phase]++;
    end
  end

  // SAMPLE MARGINS
  // Distance of every transition of a reference, as it reaches its sampling
  // registers, from the nearest edge of the clock that samples it.
  real margin [3];

  always @(dut.phase_ref_l) if (watching) margin[0] = min_real(margin[0], grid_margin(reference_offset($realtime), UI));
  always @(dut.phase_ref_r) if (watching) margin[1] = min_real(margin[1], grid_margin(reference_offset($realtime), UI));
  always @(phase_ref_c)     if (watching) margin[2] = min_real(margin[2], grid_margin(reference_offset($realtime), CORE_T));

  function automatic real min_real(input real a, input real b);
    return (a < b) ? a : b;
  endfunction

  // Views of the crossing phase: 0 before the scans, 1 after them, 2 after
  // a relock
  localparam int BEFORE = 0;
  localparam int AFTER = 1;
  localparam int RELOCKED = 2;

  int  view_side [3][2];
  int  view_core [3];
  int  view_core_ones [3];                  // core edges that always sample 1, -1 if any is mixed
  real view_margin [3][3];

  // Watches 64 crossings. A position or phase that is not the same in every
  // crossing reads -1.
  task automatic observe(input int view);
    for (int side = 0; side < 2; side++)
      for (int k = 0; k < 14; k++) a_position[side][k] = 0;
    for (int p = 0; p < 3; p++) begin
      core_ones[p] = 0;
      core_zeros[p] = 0;
      margin[p] = 1.0e9;
    end
    watching = 1'b1;
    #(64.0 * T);
    watching = 1'b0;
    for (int side = 0; side < 2; side++) begin
      int used;
      used = 0;
      view_side[view][side] = -1;
      for (int k = 0; k < 14; k++)
        if (a_position[side][k] != 0) begin
          used++;
          view_side[view][side] = k;
        end
      if (used != 1) view_side[view][side] = -1;
    end
    view_core[view] = -1;
    view_core_ones[view] = 0;
    for (int p = 0; p < 3; p++) begin
      if (core_ones[p] != 0 && core_zeros[p] == 0) view_core_ones[view]++;
      else if (core_ones[p] != 0) view_core_ones[view] = -4;
    end
    if (view_core_ones[view] < 0) view_core_ones[view] = -1;
    for (int p = 0; p < 3; p++)
      if (core_ones[p] != 0 && core_zeros[p] == 0 && core_ones[(p + 1) % 3] == 0 && core_ones[(p + 2) % 3] == 0)
        view_core[view] = p;
    for (int p = 0; p < 3; p++) view_margin[view][p] = margin[p];
    $display("%0s: A edges at %0d and %0d UI, core phase %0d, margins %0.3f %0.3f %0.3f ns",
             (view == BEFORE) ? "before the scans" : (view == AFTER) ? "after the scans" : "after a relock",
             view_side[view][0], view_side[view][1], view_core[view],
             view_margin[view][0], view_margin[view][1], view_margin[view][2]);
  endtask

  function automatic bit same_phase(input int view);
    return view_side[view][0] == view_side[AFTER][0] && view_side[view][1] == view_side[AFTER][1]
           && view_core[view] == view_core[AFTER];
  endfunction

  // Written side settings are not centred, so only core is judged then
  function automatic bit centred(input int view);
    return (write_sides || (view_margin[view][0] > 0.36 * UI && view_margin[view][1] > 0.36 * UI))
           && view_margin[view][2] > 0.25 * CORE_T - 1.2 * STEP_C;
  endfunction

  // The core sample pattern of PHASE_SCAN holds as many ones as the core
  // edges of a crossing that sample 1.
  task automatic check_pattern(input int view);
    logic [31:0] status;
    reg_read(BASE + 20'h0, status, 1'b0, "status for the core sample pattern");
    check(view_core_ones[view] >= 1 && $countones(status[26:24]) == view_core_ones[view],
          $sformatf("core sample pattern %03b reads %0d ones, %0d seen", status[26:24],
                    $countones(status[26:24]), view_core_ones[view]));
  endtask

  // HOLD OF THE SIDE CALIBRATION
  // From the first step of a side scan until the reference has rested at its
  // setting for the 32 core cycles that a scan step takes to settle, the
  // calibration of that side must find its hold asserted at every frame edge.
  // The hold is sampled at the falling edge, for the rising edge after it.
  localparam real SETTLE_NS = 32.0 * CORE_T;

  bit  hold_watch [2];
  real watch_from [2];
  real first_step [2];
  real last_step [2];
  real hold_low_l [$];
  real hold_low_r [$];
  int  phase_ok_falls [2];

  always @(negedge frame_l_clk)
    if (hold_watch[0] && rst_frame_l === 1'b0 && dut.u_cal_l.hold !== 1'b1) hold_low_l.push_back($realtime);
  always @(negedge frame_r_clk)
    if (hold_watch[1] && rst_frame_r === 1'b0 && dut.u_cal_r.hold !== 1'b1) hold_low_r.push_back($realtime);

  // The PLL takes a step at the falling edge of PHASESTEP
  always @(negedge dut.phase_step[0])
    if (hold_watch[0]) begin
      if (first_step[0] < 0.0) first_step[0] = $realtime;
      last_step[0] = $realtime;
    end
  always @(negedge dut.phase_step[1])
    if (hold_watch[1]) begin
      if (first_step[1] < 0.0) first_step[1] = $realtime;
      last_step[1] = $realtime;
    end
  always @(negedge phase_ok_l) if (hold_watch[0]) phase_ok_falls[0]++;
  always @(negedge phase_ok_r) if (hold_watch[1]) phase_ok_falls[1]++;

  task automatic watch_start(input int side);
    if (side == 0) hold_low_l.delete();
    else           hold_low_r.delete();
    watch_from[side] = $realtime;
    first_step[side] = -1.0;
    last_step[side] = -1.0;
    phase_ok_falls[side] = 0;
    hold_watch[side] = 1'b1;
  endtask

  // Ends once the reference has not stepped for 2 us, or has not moved at
  // all within 100 us
  task automatic watch_end(input int side, input string what);
    int  moving_gaps;
    int  settling_gaps;
    real first_gap;
    real release_time;
    real low [$];
    while (last_step[side] < 0.0 ? $realtime - watch_from[side] < 100000.0 : $realtime - last_step[side] < 2000.0)
      #(100.0);
    hold_watch[side] = 1'b0;
    check(first_step[side] >= 0.0, $sformatf("%s: the reference of side %0d moved", what, side));
    if (side == 0) low = hold_low_l;
    else           low = hold_low_r;
    moving_gaps = 0;
    settling_gaps = 0;
    first_gap = -1.0;
    release_time = -1.0;
    foreach (low[i]) begin
      if (low[i] >= first_step[side] && low[i] <= last_step[side]) begin
        moving_gaps++;
        if (first_gap < 0.0) first_gap = low[i];
      end
      if (low[i] > last_step[side] && low[i] <= last_step[side] + SETTLE_NS) settling_gaps++;
      if (low[i] > last_step[side] && release_time < 0.0) release_time = low[i];
    end
    check(moving_gaps == 0,
          $sformatf("%s: hold of side %0d asserted from the first step to the last (%0d frame cycles without it, %s)",
                    what, side, moving_gaps,
                    $sformatf("the first %0.1f ns before the last step", last_step[side] - first_gap)));
    check(settling_gaps == 0,
          $sformatf("%s: hold of side %0d still asserted %0.0f ns after the last step (released after %0.1f ns)",
                    what, side, SETTLE_NS, release_time - last_step[side]));
    check(phase_ok_falls[side] == 0,
          $sformatf("%s: side %0d stays calibrated (frame_phase_ok fell %0d times)", what, side, phase_ok_falls[side]));
    $display("%s: reference moved for %0.1f us, hold released %0.1f ns after the last step", what,
             (last_step[side] - first_step[side]) / 1000.0,
             release_time < 0.0 ? -1.0 : release_time - last_step[side]);
  endtask

  // REGISTER ACCESS
  // The request is driven 1 ns after a core edge, and the answer is taken
  // from the cycle that shows ack. Every access counts its acks over 32 cycles.
  task automatic access(input bit write, input logic [19:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output int acks, output int latency);
    @(posedge core_clk);
    #1;
    node_req.valid = 1'b1;
    node_req.we    = write;
    node_req.addr  = address;
    node_req.wdata = data;
    @(posedge core_clk);
    #1;
    node_req.valid = 1'b0;
    acks = 0;
    latency = 0;
    read_data = '0;
    error = 1'b0;
    for (int cycle = 1; cycle <= 32; cycle++) begin
      if (node_rsp.ack) begin
        acks++;
        latency = cycle;
        read_data = node_rsp.rdata;
        error = node_rsp.err;
      end else if (node_rsp !== '0) begin
        acks += 100;
      end
      @(posedge core_clk);
      #1;
    end
  endtask

  // BUS FABRIC BRANCH
  // The branch OR register that takes node_rsp is reset by power-on only.
  reg_rsp_t branch_rsp;

  always_ff @(posedge core_clk or posedge rst_por) begin
    if (rst_por) branch_rsp <= '0;
    else         branch_rsp <= node_rsp;
  end

  // A write with core reset forced from 1 ns after the edge of the given
  // cycle (the ack edge is cycle 3) for 4 cycles. The answer is taken from
  // the branch register.
  task automatic write_around_reset(input logic [19:0] address, input logic [31:0] data, input int reset_cycle,
                                    output int acks, output bit error);
    @(posedge core_clk);
    #1;
    node_req.valid = 1'b1;
    node_req.we    = 1'b1;
    node_req.addr  = address;
    node_req.wdata = data;
    @(posedge core_clk);
    #1;
    node_req.valid = 1'b0;
    acks = 0;
    error = 1'b0;
    for (int cycle = 1; cycle <= 32; cycle++) begin
      if (cycle == reset_cycle) force dut.rst_core = 1'b1;
      if (cycle == reset_cycle + 4) release dut.rst_core;
      if (branch_rsp.ack) begin
        acks++;
        error = branch_rsp.err;
      end
      @(posedge core_clk);
      #1;
    end
  endtask

  task automatic reg_write(input logic [19:0] address, input logic [31:0] data, input bit expect_error,
                           input string what);
    logic [31:0] read_data;
    bit          error;
    int          acks;
    int          latency;
    access(1'b1, address, data, read_data, error, acks, latency);
    check(acks == 1 && latency <= NODE_LATENCY_MAX && error == expect_error && read_data == '0,
          $sformatf("%s: write 0x%05h, %0d acks after %0d cycles, err %0d, rdata %0h", what, address, acks,
                    latency, error, read_data));
  endtask

  task automatic reg_read(input logic [19:0] address, output logic [31:0] value, input bit expect_error,
                          input string what);
    bit error;
    int acks;
    int latency;
    access(1'b0, address, '0, value, error, acks, latency);
    check(acks == 1 && latency <= NODE_LATENCY_MAX && error == expect_error && (!error || value == '0),
          $sformatf("%s: read 0x%05h, %0d acks after %0d cycles, err %0d", what, address, acks, latency, error));
  endtask

  // WAITS
  task automatic wait_calibrated(input string when);
    `WAIT_FOR(pll_lock[2:0] === 3'b111, 40000.0, {"PLL L, R and C lock ", when})
    `WAIT_FOR(rst_core === 1'b0, 10000.0, {"core reset ends ", when})
    `WAIT_FOR(phase_ok_l === 1'b1 && phase_ok_r === 1'b1, 1024.0 * T, {"both sides calibrated ", when})
    #(8.0 * T);
  endtask

  // Waits for the given core edge (0 to 2) after a reference edge, so that a
  // scan or a reset starts at a chosen phase of the crossing.
  task automatic align(input int phase);
    @(posedge dut.ref_clk);
    repeat (phase) @(posedge core_clk);
  endtask

  // A scan of one reference, with its result
  task automatic scan(input int reference, output logic signed [7:0] low, output logic signed [7:0] high);
    scan_at(reference, -1, 3'b010, 2'd0, low, high);
  endtask

  task automatic scan_at(input int reference, input int phase, input logic [2:0] outcome, input logic [1:0] cause,
                         output logic signed [7:0] low, output logic signed [7:0] high);
    logic [31:0] status;
    logic [31:0] edges;
    real         start_time;
    if (reference < 2) watch_start(reference);
    if (phase >= 0) align(phase);
    reg_write(BASE + 20'h0, 32'(reference), 1'b0, $sformatf("scan start of reference %0d", reference));
    reg_write(BASE + 20'h0, 32'(reference), 1'b1, "a second start while the scan runs is refused");
    start_time = $realtime;
    status = 32'h1;
    while (status[0] && $realtime - start_time < 400000.0) begin
      #(2000.0);
      reg_read(BASE + 20'h0, status, 1'b0, "scan status");
    end
    reg_read(BASE + 20'h1, edges, 1'b0, "scan edges");
    low = edges[7:0];
    high = edges[15:8];
    check(status[2:0] == outcome && status[5:4] == 2'(reference) && status[9:8] == cause,
          $sformatf("scan of reference %0d ends with status %03b and cause %0d (status 0x%08h)", reference, outcome,
                    cause, status));
    $display("scan of reference %0d: edges %0d and %0d steps, %0.1f us", reference, low, high,
             ($realtime - start_time) / 1000.0);
    if (reference < 2 && phase >= 0)
      watch_end(reference, $sformatf("scan of side %0d from core edge %0d", reference, phase));
    else if (reference < 2)
      watch_end(reference, $sformatf("scan of side %0d", reference));
  endtask

  // A side scan cut on its way down by a core reset of 16 cycles, forced
  // from 1 ns after the given core edge of a crossing.
  task automatic abort_scan(input int side, input int phase);
    logic [31:0] status;
    logic [31:0] setting_before;
    logic [31:0] setting_after;
    reg_read(BASE + 20'(2 + side), setting_before, 1'b0, "setting before the aborted scan");
    watch_start(side);
    reg_write(BASE + 20'h0, 32'(side), 1'b0, $sformatf("scan start of side %0d", side));
    #(15000.0);
    align(phase);
    #1;
    force dut.rst_core = 1'b1;
    repeat (16) @(posedge core_clk);
    #1;
    release dut.rst_core;
    `WAIT_FOR(rst_core === 1'b0, 1000.0, "core reset ends")
    reg_read(BASE + 20'h0, status, 1'b0, "status after the core reset");
    check(status[0] == 1'b0, $sformatf("a core reset ends the scan of side %0d (status 0x%08h)", side, status));
    watch_end(side, $sformatf("scan of side %0d aborted at core edge %0d", side, phase));
    reg_read(BASE + 20'(2 + side), setting_after, 1'b0, "setting after the aborted scan");
    check(setting_after == setting_before,
          $sformatf("an aborted scan leaves setting %0d as it was (%0d, before %0d)", side,
                    $signed(setting_after[7:0]), $signed(setting_before[7:0])));
    reg_read(BASE + 20'h0, status, 1'b0, "status after the return");
    check(status[16 + side], $sformatf("setting %0d in force after the aborted scan (status 0x%08h)", side, status));
  endtask

  // Scans that end centred from every core edge of a crossing, a scan that
  // gives up because its samples never change, and scans aborted by a core
  // reset. The side must stay calibrated through each of them.
  task automatic scan_endings();
    logic signed [7:0] edge_low;
    logic signed [7:0] edge_high;
    logic [31:0]       setting;
    logic [31:0]       read_back;
    logic [31:0]       status;
    for (int side = 0; side < 2; side++)
      for (int phase = 0; phase < 3; phase++) begin
        wait_calibrated("before a scan");
        scan_at(side, phase, 3'b010, 2'd0, edge_low, edge_high);
      end

    // With its samples held at the record, a scan walks 63 steps down and
    // gives up.
    for (int phase = 0; phase < 3; phase++) begin
      int side;
      side = (phase == 1) ? 1 : 0;
      wait_calibrated("before a scan that gives up");
      reg_read(BASE + 20'(2 + side), setting, 1'b0, "setting before the scan that gives up");
      if (side == 0) force dut.u_phase_scan.samples_l = 2'b10;
      else           force dut.u_phase_scan.samples_r = 2'b10;
      scan_at(side, phase, 3'b100, 2'd2, edge_low, edge_high);
      release dut.u_phase_scan.samples_l;
      release dut.u_phase_scan.samples_r;
      reg_read(BASE + 20'(2 + side), read_back, 1'b0, "setting after the scan that gives up");
      check(read_back == setting, $sformatf("a scan that gives up leaves setting %0d as it was (%0d, before %0d)", side,
                                            $signed(read_back[7:0]), $signed(setting[7:0])));
      reg_read(BASE + 20'h0, status, 1'b0, "status after the scan that gives up");
      check(status[16 + side], $sformatf("setting %0d in force after the scan that gives up (status 0x%08h)", side,
                                         status));
    end

    for (int phase = 0; phase < 3; phase++) begin
      wait_calibrated("before an aborted scan");
      abort_scan(phase % 2 == 0 ? 1 : 0, phase);
    end
  endtask

  // TEST SEQUENCE
  logic signed [7:0] low [3];
  logic signed [7:0] high [3];
  logic [31:0]      value;
  real              ttc_stop_time;

  initial begin
    #(draw_real(0.0, T));
    ttc_running = 1'b1;
    $display("insertion offset %0d ps (%0.2f UI)", offset_ps, real'(offset_ps) / 1000.0 / UI);

    // Power-on at the static phases
    wait_calibrated("after power-on");
    observe(BEFORE);
    check(view_side[BEFORE][0] >= 0 && view_side[BEFORE][1] >= 0, "one crossing phase on each side before the scans");

    // The core window spans 2,079 ps either side of the static phase
    if (offset_ps > -2000 && offset_ps < 2000)
      check(view_core[BEFORE] >= 0, "a core phase before the scans");
    else if (offset_ps < -2160 || offset_ps > 2160)
      check(view_core[BEFORE] < 0 && view_core_ones[BEFORE] == 2,
            $sformatf("core reference outside its window before the scans (%0d ones)", view_core_ones[BEFORE]));
    check_pattern(BEFORE);

    if (scan_end) begin
      scan_endings();
      wait_calibrated("after the scan endings");
      observe(AFTER);
      check(view_side[AFTER][0] == view_side[BEFORE][0] && view_side[AFTER][1] == view_side[BEFORE][1],
            "the scan endings keep the crossing phase of each side");
      $display("offset %0d ps: %0d passed, %0d failed", offset_ps, passed, failed);
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0) $fatal(1, "phase scan unit test failed");
      $finish;
    end

    // Register node
    for (int p = 0; p < 3; p++) begin
      reg_read(BASE + 20'(2 + p), value, 1'b0, "setting after power-on");
      check(value == 0, $sformatf("setting %0d is 0 after power-on (%0h)", p, value));
    end
    reg_read(BASE + 20'h05, value, 1'b1, "unmapped address in the window");
    reg_read(BASE + 20'h3F, value, 1'b1, "last address of the window");
    reg_write(BASE + 20'h01, 32'h1, 1'b1, "write to the read-only edges");
    reg_write(BASE + 20'h0, 32'h3, 1'b1, "scan of reference 3");
    begin
      logic [31:0] read_data;
      bit          error;
      int          acks;
      int          latency;
      access(1'b0, 20'h002C0, '0, read_data, error, acks, latency);
      check(acks == 0, $sformatf("no answer outside the window (%0d)", acks));
      access(1'b0, 20'h0027F, '0, read_data, error, acks, latency);
      check(acks == 0, $sformatf("no answer below the window (%0d)", acks));
    end

    // Ethernet clock counts
    #(2.0 * 1024.0 * T + 2000.0);
    begin
      real expected_tx;
      real expected_rx;
      reg_read(BASE + 20'h0A, value, 1'b0, "ETH_GATE");
      check(value == 32'd1 << GATE_LOG2, $sformatf("gate of %0d osc cycles", value));
      expected_tx = real'(1 << GATE_LOG2) * osc_period / ETH_T;
      expected_rx = real'(1 << GATE_LOG2) * osc_period / ETH_RX_T;
      reg_read(BASE + 20'h08, value, 1'b0, "ETH_TX_FREQ");
      check(real'(value) > expected_tx - 2.0 && real'(value) < expected_tx + 2.0,
            $sformatf("eth_tx count %0d, expected %0.1f", value, expected_tx));
      reg_read(BASE + 20'h09, value, 1'b0, "ETH_RX_FREQ");
      check(real'(value) > expected_rx - 2.0 && real'(value) < expected_rx + 2.0,
            $sformatf("eth_rx count %0d, expected %0.1f", value, expected_rx));
      reg_write(BASE + 20'h08, 32'h0, 1'b1, "write to ETH_TX_FREQ");
    end

    // Commissioning scans, or stored side settings written as after a power-up
    if (write_sides) begin
      reg_write(BASE + 20'h02, 32'(side_setting), 1'b0, "left setting written");
      reg_write(BASE + 20'h03, 32'(side_setting), 1'b0, "right setting written");
      `WAIT_FOR(phase_ok_l === 1'b0 && phase_ok_r === 1'b0, 2000.0, "a written setting restarts both calibrations")
    end
    for (int reference = (write_sides ? 2 : 0); reference < 3; reference++) begin
      scan(reference, low[reference], high[reference]);
      reg_read(BASE + 20'(2 + reference), value, 1'b0, "setting after the scan");
      check(2 * int'($signed(value[7:0])) - int'(low[reference]) - int'(high[reference]) <= 1
            && 2 * int'($signed(value[7:0])) - int'(low[reference]) - int'(high[reference]) >= -1,
            $sformatf("setting %0d is halfway between the edges (%0d)", reference, $signed(value[7:0])));
    end

    wait_calibrated("after the scans");
    observe(AFTER);
    if (!write_sides) begin
      check(view_side[AFTER][0] == view_side[BEFORE][0] && view_side[AFTER][1] == view_side[BEFORE][1],
            "the scans keep the crossing phase of each side");
      check(view_margin[AFTER][0] > 0.36 * UI && view_margin[AFTER][1] > 0.36 * UI,
            $sformatf("side samples centred (%0.3f and %0.3f ns of %0.3f)", view_margin[AFTER][0],
                      view_margin[AFTER][1], 0.5 * UI));
      check(high[0] - low[0] >= 54 && high[0] - low[0] <= 56 && high[1] - low[1] >= 54 && high[1] - low[1] <= 56,
            "side windows 7 UI wide");
    end
    check(view_core[AFTER] >= 0, "a core phase after the scans");
    if (view_core[BEFORE] >= 0)
      check(view_core[AFTER] == view_core[BEFORE], "the scan keeps the core phase");
    check(view_margin[AFTER][2] > 0.25 * CORE_T - 1.2 * STEP_C,
          $sformatf("core samples centred (%0.3f ns of %0.3f)", view_margin[AFTER][2], 0.25 * CORE_T));
    check(high[2] - low[2] >= 18 && high[2] - low[2] <= 20, "core window half a core cycle wide");
    check_pattern(AFTER);

    // The nearest window is the one of the static phase, so the core setting
    // cancels the offset.
    reg_read(BASE + 20'h04, value, 1'b0, "core setting after the scan");
    begin
      real residue;
      residue = real'(offset_ps) / 1000.0 + real'($signed(value[7:0])) * STEP_C;
      check(residue > -1.2 * STEP_C && residue < 1.2 * STEP_C,
            $sformatf("core setting %0d cancels the offset within %0.3f ns", $signed(value[7:0]), residue));
    end

    // A written setting moves the reference by whole steps
    begin
      logic [31:0] setting_c;
      real         shift_seen;
      real         rise_before;
      reg_read(BASE + 20'h04, setting_c, 1'b0, "core setting");
      @(posedge phase_ref_c);
      rise_before = reference_offset($realtime);
      reg_write(BASE + 20'h04, 32'(8'($signed(setting_c[7:0]) + 8'sd3)), 1'b0, "core setting three steps later");
      #(4.0 * T);
      @(posedge phase_ref_c);
      shift_seen = reference_offset($realtime) - rise_before;
      check(shift_seen > 3.0 * STEP_C - 0.01 && shift_seen < 3.0 * STEP_C + 0.01,
            $sformatf("three steps move the core reference by %0.3f ns", shift_seen));
      reg_write(BASE + 20'h04, setting_c, 1'b0, "core setting restored");
      #(4.0 * T);
    end

    // Core reset around the ack of a write. Asserted in the cycle after the
    // ack edge, the write is done and answered without err, and the left
    // calibration still restarts. One cycle earlier, nothing is answered and
    // nothing changes.
    begin
      logic [31:0] setting_l;
      logic [31:0] setting_c;
      int          acks;
      bit          error;
      reg_read(BASE + 20'h02, setting_l, 1'b0, "left setting");
      reg_read(BASE + 20'h04, setting_c, 1'b0, "core setting");
      write_around_reset(BASE + 20'h02, setting_l, 3, acks, error);
      check(acks == 1 && !error, $sformatf("write acked before a core reset answered once without err (%0d acks, err %0d)",
                                           acks, error));
      `WAIT_FOR(phase_ok_l === 1'b0, 2000.0, "the left calibration restarts through the core reset")
      `WAIT_FOR(rst_core === 1'b0, 1000.0, "core reset ends")
      write_around_reset(BASE + 20'h04, 32'(8'($signed(setting_c[7:0]) + 8'sd2)), 2, acks, error);
      check(acks == 0, $sformatf("write cut by a core reset before its ack is not answered (%0d acks)", acks));
      `WAIT_FOR(rst_core === 1'b0, 1000.0, "core reset ends")
      reg_read(BASE + 20'h04, value, 1'b0, "core setting after the cut write");
      check(value == setting_c, $sformatf("write cut by a core reset has no effect (%0h)", value));
      wait_calibrated("after the core resets");
    end

    // Relocks: every outage costs a lock at the stop and one at the return
    for (int relock = 0; relock < relocks; relock += 2) begin
      #(draw_real(0.0, 8.0 * T));
      ttc_running = 1'b0;
      ttc_stop_time = $realtime;
      `WAIT_FOR(on_osc === 1'b1, 20.0 * osc_period, "switched to osc")
      `WAIT_FOR(pll_lock[2] === 1'b0, 200.0, "PLL C loses lock")
      wait_calibrated($sformatf("on osc, relock %0d", relock + 1));
      observe(RELOCKED);
      check(same_phase(RELOCKED), $sformatf("relock %0d keeps the crossing phase", relock + 1));
      check(centred(RELOCKED), $sformatf("relock %0d keeps the samples centred", relock + 1));

      @(posedge osc_clk);
      #(draw_real(3.0, T - 3.0));
      ttc_running = 1'b1;
      `WAIT_FOR(on_osc === 1'b0, 2.0 * (256.0 + 80.0) * osc_period, "switched back to ttc")
      `WAIT_FOR(ttc_lost === 1'b0, 20000.0, "ttc_lost clears")
      wait_calibrated($sformatf("back on ttc, relock %0d", relock + 2));
      observe(RELOCKED);
      check(same_phase(RELOCKED), $sformatf("relock %0d keeps the crossing phase", relock + 2));
      check(centred(RELOCKED), $sformatf("relock %0d keeps the samples centred", relock + 2));
    end

    reg_read(BASE + 20'h0, value, 1'b0, "status at the end");
    check(value[18:16] == 3'b111 && value[22:20] == 3'b111, $sformatf("stored settings in force (0x%08h)", value));

    $display("offset %0d ps: %0d passed, %0d failed", offset_ps, passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "phase scan unit test failed");
    $finish;
  end

  initial begin
    #(3.0e6);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "phase scan unit test timed out");
  end

endmodule
