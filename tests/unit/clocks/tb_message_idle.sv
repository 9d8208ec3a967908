`timescale 1ns/1fs

`define WAIT_FOR(COND, LIMIT, WHAT) \
  begin \
    real wait_start; \
    wait_start = $realtime; \
    while (!(COND) && ($realtime - wait_start) < (LIMIT)) #(1.0); \
    check((COND), WHAT); \
  end

module tb_message_idle;
  import board_pkg::*;

  localparam real T     = 24.9501;          // crossing, ns
  localparam real UI    = T / 14.0;
  localparam real ETH_T = 8.0;
  localparam int  LOG   = 1 << 16;          // crossings kept in the logs
  localparam int  FIRST_BIT = 22;           // UI from E0 of its hand-off to the first message bit
  localparam int  PAIRS = MESSAGE_PAIRS;
  localparam int  BANK7_PAIRS = 5;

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
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 60) $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  function automatic int ring(input int index);
    return index & (LOG - 1);
  endfunction

  // MESSAGE FORMAT
  // CRC-8 with polynomial 0x07, initial value 0, over bits 125 down to 8.
  function automatic logic [7:0] message_crc(input logic [125:0] message);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 125; i >= 8; i--) begin
      logic feedback;
      feedback = crc[7] ^ message[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic bit is_data(input logic [125:0] message);
    return message[125:124] == 2'b10 && message[7:0] == message_crc(message);
  endfunction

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
    random_state = 32'h6a09_e667 ^ (seed * 32'h9e37_79b9);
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

  // CLOCKS AND FRAME CALIBRATION OF THE BOARD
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

  // HAND-OFF FROM CORE
  // A data message in every crossing and the BC reset marker once an orbit,
  // loaded at E0 and held for the crossing.
  logic [125:0] handoff_message = '0;
  logic         handoff_data = 1'b0;
  logic         handoff_bcr = 1'b0;

  int           crossing = -1;
  real          edge_time [LOG];
  logic [125:0] sent_log [LOG];
  bit           marker_log [LOG];
  int           bcr_phase = 0;

  function automatic logic [125:0] data_message(input int c);
    logic [125:0] message;
    message = {draw(), draw(), draw(), draw()};
    message[125:124] = 2'b10;
    message[123:116] = 8'((c + ORBIT - bcr_phase) % ORBIT);
    message[7:0] = message_crc(message);
    return message;
  endfunction

  // SERIALIZER OF THE NINE PAIRS
  logic [6:0]       pair_frames [PAIRS];
  logic             sending_data;
  wire [PAIRS-1:0]  msg_serial;

  message_tx u_message_tx (
    .clk(frame_l_clk), .rst(rst_frame_l), .frame_a(frame_a_l), .phase_ok(phase_ok_l), .ttc_lost(ttc_lost),
    .handoff_message(handoff_message), .handoff_data(handoff_data), .handoff_bcr(handoff_bcr),
    .pair_frames(pair_frames), .sending_data(sending_data)
  );

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    wire [6:0] frame = pair_frames[pair];
    ODDR71B u_oddr (
      .SCLK(frame_l_clk), .ECLK(pair < BANK7_PAIRS ? edge_bank7_clk : edge_bank6_clk), .RST(1'b0),
      .D0(frame[6]), .D1(frame[5]), .D2(frame[4]), .D3(frame[3]),
      .D4(frame[2]), .D5(frame[1]), .D6(frame[0]), .Q(msg_serial[pair])
    );
  end

  // CROSSINGS AND PIN SAMPLER
  // The PLL models put a core edge on every ttc edge, which is therefore E0.
  // Every pair is sampled in the middle of each UI, so bit n of the log left
  // the pins n UI after the edge of crossing 0.
  logic [PAIRS-1:0] bit_log [LOG * 14];
  real              first_edge = 0.0;

  always @(posedge ttc_clk) begin
    longint base;
    crossing = crossing + 1;
    if (crossing == 0) first_edge = $realtime;
    edge_time[ring(crossing)]  = $realtime;
    sent_log[ring(crossing)]   = data_message(crossing);
    marker_log[ring(crossing)] = ((crossing - bcr_phase) % ORBIT == 0);
    base = longint'(crossing) * 14;
    #(0.3);
    handoff_message = sent_log[ring(crossing)];
    handoff_data    = 1'b1;
    handoff_bcr     = marker_log[ring(crossing)];
    #(0.5 * UI - 0.3);
    for (int i = 0; i < 14; i++) begin
      bit_log[(base + i) % (LOG * 14)] = msg_serial;
      if (i < 13) #(UI);
    end
  end

  function automatic logic [125:0] window(input longint start);
    logic [125:0] message;
    for (int pair = 0; pair < PAIRS; pair++)
      for (int i = 0; i < 14; i++)
        message[125 - 14 * pair - i] = bit_log[(start + i) % (LOG * 14)][pair];
    return message;
  endfunction

  // Bit index of the first bit that leaves at or after a time
  function automatic longint bit_at(input real when);
    real offset;
    offset = (when - first_edge) / UI;
    return longint'($ceil(offset));
  endfunction

  // A EDGE POSITION
  // k is the A edge position after E0 in UI, read at every A-labelled frame
  // edge.
  bit positions_seen [14];

  always @(posedge frame_l_clk) begin
    real offset;
    offset = $realtime - edge_time[ring(crossing)];
    #(0.1);
    if (frame_a_l === 1'b1 && pll_lock[0] === 1'b1 && !phase_ok_l)
      positions_seen[$rtoi(offset / UI + 0.5) % 14] = 1'b1;
  end

  // CALIBRATION EDGES
  real last_slip = 0.0;
  real ok_fall = 0.0;
  real reset_rise = 0.0;

  always @(posedge dut.clkdiv_alignwd_l) last_slip = $realtime;
  always @(negedge phase_ok_l) ok_fall = $realtime;
  always @(posedge rst_frame_l) reset_rise = $realtime;

  // CLOCK REGISTER WRITE
  task automatic clock_write(input logic [19:0] addr, input logic [31:0] wdata);
    bit acked;
    @(negedge core_clk);
    node_req = {1'b1, 1'b1, addr, wdata};
    @(negedge core_clk);
    node_req.valid = 1'b0;
    acked = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 16 && !acked; wait_cycles++) begin
      if (node_rsp.ack) begin
        acked = 1'b1;
        check(!node_rsp.err, $sformatf("clock register 0x%05h written without err", addr));
      end
      @(negedge core_clk);
    end
    check(acked, $sformatf("clock register 0x%05h answers", addr));
  endtask

  // CHECKS AT THE PINS
  task automatic wait_crossing(input int target);
    while (crossing < target) @(posedge ttc_clk);
  endtask

  function automatic int next_marker(input int from);
    for (int c = from; c < from + ORBIT + 1; c++)
      if ((c - bcr_phase) % ORBIT == 0) return c;
    return -1;
  endfunction

  // Data messages at the calibrated phase, each exactly the one handed off.
  task automatic expect_data(input int first, input int count, input string what);
    int wrong;
    wrong = 0;
    wait_crossing(first + count + 3);
    for (int c = first; c < first + count; c++)
      if (window(longint'(c) * 14 + FIRST_BIT) != sent_log[ring(c)]) begin
        wrong++;
        if (wrong <= 3)
          $display("  crossing %0d: calibrated window reads %h, handed off %h", c,
                   window(longint'(c) * 14 + FIRST_BIT), sent_log[ring(c)]);
      end
    check(wrong == 0, $sformatf("%s: %0d crossings from %0d read as the messages handed off (%0d differ)", what,
                                count, first, wrong));
  endtask

  // From the start of a calibration (its reset, the fall of phase_ok after
  // a setting write, or the first frame edge after a lock) to the BC reset
  // marker after it, the receiver at the calibrated phase must never see a
  // data message. The windows of the first two crossings may still hold the
  // message that was leaving, which a reset or a stopped frame clock cuts,
  // so they are only counted. From the third crossing to the last slip the
  // frames may sit at any position, so every window of that stretch is
  // decoded at every bit offset.
  int events_checked = 0;
  int total_calibrated = 0;
  int total_shifted = 0;

  task automatic check_calibration(input string what, input real start, input bit cut);
    int     marker;
    int     first;
    int     calibrated_data;
    int     cut_data;
    int     shifted_data;
    longint shift_first;
    longint shift_last;
    string  seen;
    string  summary;
    real    limit;

    `WAIT_FOR(phase_ok_l === 1'b0, 600.0 * T, {what, ": frame_l calibration starts"})
    if (start < ok_fall) start = ok_fall;
    limit = start + 1024.0 * T - $realtime;
    `WAIT_FOR(phase_ok_l === 1'b1, limit, {what, ": frame_l calibrated again within 1,024 crossings"})
    if (!phase_ok_l) return;
    marker = next_marker(crossing + 1);
    wait_crossing(marker + 4);

    first = 0;
    while (edge_time[ring(first)] + FIRST_BIT * UI < start + 2.0 * T) first++;
    cut_data = 0;
    for (int c = first - 3; c < first; c++)
      if (edge_time[ring(c)] + (FIRST_BIT + 14) * UI > start && is_data(window(longint'(c) * 14 + FIRST_BIT)))
        cut_data++;
    calibrated_data = 0;
    for (int c = first; c < marker; c++) begin
      logic [125:0] message;
      message = window(longint'(c) * 14 + FIRST_BIT);
      if (is_data(message)) begin
        calibrated_data++;
        if (calibrated_data <= 3)
          $display("  %s: crossing %0d, %0.1f crossings after the start, reads data %h", what, c,
                   (edge_time[ring(c)] - start) / T, message);
      end
    end

    shift_first = bit_at(start + 3.0 * T);
    shift_last  = bit_at(last_slip) - 14;
    shifted_data = 0;
    for (longint s = shift_first; s <= shift_last; s++)
      if (is_data(window(s))) begin
        shifted_data++;
        if (shifted_data <= 3)
          $display("  %s: window at bit %0d (%0d UI off the calibrated phase) reads data %h", what, s,
                   (s - FIRST_BIT) % 14, window(s));
      end

    seen = "";
    for (int k = 0; k < 14; k++) if (positions_seen[k]) seen = {seen, $sformatf(" %0d", k)};
    summary = $sformatf("%s: A edge at%s UI, %0d crossings to the marker", what, seen, marker - first);
    summary = {summary, $sformatf(", data messages: %0d at the calibrated phase, %0d at any offset", calibrated_data,
                                  shifted_data)};
    if (cut) $display("%s, %0d in the windows over the start (not judged)", summary, cut_data);
    else     $display("%s", summary);
    check(shift_last - shift_first > 14 * 40, $sformatf("%s: every offset is decoded over the calibration", what));
    check(calibrated_data == 0, $sformatf("%s: no data message at the calibrated phase before the marker (%0d)", what,
                                          calibrated_data));
    check(shifted_data == 0, $sformatf("%s: no data message at any offset before the last slip (%0d)", what,
                                       shifted_data));
    expect_data(marker, 64, {what, ": data again from the marker"});
    events_checked++;
    total_calibrated += calibrated_data;
    total_shifted += shifted_data;
  endtask

  task automatic clear_positions;
    for (int k = 0; k < 14; k++) positions_seen[k] = 1'b0;
  endtask

  // SEQUENCE
  int marker;

  initial begin
    bcr_phase = 1000 + int'(seed % 500);
    clear_positions();
    #(draw_real(0.0, T));
    ttc_running = 1'b1;

    `WAIT_FOR(pll_lock[0] === 1'b1, 20000.0, "PLL L locks")
    `WAIT_FOR(rst_frame_l === 1'b0, 10000.0, "frame_l reset ends")
    `WAIT_FOR(phase_ok_l === 1'b1, 1024.0 * T, "frame_l calibrated after power-on")
    marker = next_marker(crossing + 1);
    expect_data(marker, 200, "power-on");

    for (int round = 0; round < 2; round++) begin
      marker = next_marker(crossing + 1);
      wait_crossing(marker + 20 + int'(draw() % 20));
      clear_positions();
      cfg_reset_frame_l = 1'b1;
      wait_crossing(crossing + 20);
      cfg_reset_frame_l = 1'b0;
      check_calibration($sformatf("frame_l reset %0d", round), reset_rise, 1'b1);

      marker = next_marker(crossing + 1);
      wait_crossing(marker + 20 + int'(draw() % 20));
      clear_positions();
      clock_write(20'h00282, 32'd0);
      check_calibration($sformatf("PHASE_SETTING_L write %0d", round), $realtime, 1'b0);

      marker = next_marker(crossing + 1);
      wait_crossing(marker + 20 + int'(draw() % 20));
      clear_positions();
      dut.u_pll_l.reference_blocked = 1'b1;
      `WAIT_FOR(pll_lock[0] === 1'b0, 10.0 * T, "PLL L loses lock")
      wait_crossing(crossing + 30);
      dut.u_pll_l.reference_blocked = 1'b0;
      `WAIT_FOR(pll_lock[0] === 1'b1, 400.0 * T, "PLL L locks again")
      @(posedge frame_l_clk);
      check_calibration($sformatf("PLL L lock %0d", round), $realtime, 1'b1);
    end

    check(events_checked == 6, $sformatf("every calibration was judged (%0d of 6)", events_checked));
    $display("data messages: %0d at the calibrated phase, %0d at any offset", total_calibrated, total_shifted);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd2_000_000);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
