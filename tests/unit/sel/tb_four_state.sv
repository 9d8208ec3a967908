`timescale 1ns/1fs

module tb_four_state;
  import board_pkg::*;

  localparam realtime CROSSING = 24.9501ns;
  localparam realtime UI       = CROSSING / 14;

  localparam logic [MESSAGE_BITS-1:0] IDLE_MESSAGE = {2'b01, 116'd0, 8'h61};

  // CLOCKS
  logic core_clk = 1'b0;
  logic frame_clk = 1'b0;
  logic phase_ref = 1'b0;
  logic [2:0] ttc_cmd = 3'b000;

  initial begin
    #(CROSSING);
    forever begin
      core_clk = 1'b1;
      #(CROSSING / 6);
      core_clk = 1'b0;
      #(CROSSING / 6);
    end
  end

  initial begin
    #(CROSSING + UI);
    forever begin
      frame_clk = 1'b1;
      #(3.5 * UI);
      frame_clk = 1'b0;
      #(3.5 * UI);
    end
  end

  initial begin
    #(CROSSING + 2.08ns);
    forever begin
      phase_ref = 1'b1;
      #(CROSSING / 2);
      phase_ref = 1'b0;
      #(CROSSING / 2);
    end
  end

  int crossing = -1;
  int bcr_crossing = 60;

  initial begin
    #(CROSSING);
    forever begin
      crossing = crossing + 1;
      #1.5ns;
      ttc_cmd = (crossing == bcr_crossing) ? 3'b010 : 3'b000;
      #(CROSSING - 1.5ns);
    end
  end

  // UNITS
  logic        core_rst = 1'b1;
  logic        rst_por = 1'b1;
  logic        frame_rst = 1'b1;
  logic        frame_a = 1'b0;
  logic        frame_phase_ok = 1'b0;
  logic        ttc_lost = 1'b1;

  logic [1:0]  ph;
  logic        crossing_start;
  logic [11:0] bcid;
  logic        core_phase_ok;
  logic        bcr_seen;
  logic        l0_accept, bc_reset, ec_reset;
  logic [31:0] bcr_count, bcr_errors, phase_errors;

  ttc_unit u_ttc (
    .clk(core_clk), .rst(core_rst), .rst_por, .pll_lock_c(1'b1), .phase_ref, .ttc_cmd, .ttc_lost(1'b0), .ttc_phase(2'd2),
    .bcid_preset(12'd0), .ph, .crossing_start, .bcid, .core_phase_ok, .bcr_seen,
    .l0_accept, .bc_reset, .ec_reset, .bcr_count, .bcr_errors, .phase_errors
  );

  candidate_t  candidates [NUM_LINKS];
  logic        candidates_valid;
  winner_t     electron, photon, pi0;
  logic [11:0] energy_sum;
  logic [3:0]  spd_count, lost_count;
  logic        result_valid;
  logic [11:0] result_bcid;
  logic        result_synced;

  logic [NUM_LINKS-1:0][2:0] candidate_member;
  logic [NUM_LINKS-1:0]      candidate_full;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    assign candidates[link] = {CLASS_CLUSTER, 2'(link % 3), 8'(10 * link), 14'(link), 1'b1};
    for (genvar kind = 0; kind < 3; kind++) begin : g_kind
      assign candidate_member[link][kind] = (link % 3) == kind;
    end
    assign candidate_full[link] = 1'b0;
  end

  assign candidates_valid = core_phase_ok && ph == 2'd1;

  selection u_selection (
    .clk(core_clk), .rst(core_rst), .candidates, .candidates_valid,
    .candidate_member, .candidate_full,
    .target_bcid(bcid), .target_synced(bcr_seen),
    .electron, .photon, .pi0, .energy_sum, .spd_count, .lost_count,
    .result_valid, .result_bcid, .result_synced
  );

  logic [MESSAGE_BITS-1:0] handoff_message;
  logic        handoff_data, handoff_bcr;

  message_build u_build (
    .clk(core_clk), .rst(core_rst), .ph, .core_phase_ok, .ttc_lost, .bc_reset, .bcid_preset(12'd0),
    .electron, .photon, .pi0, .energy_sum, .spd_count, .lost_count,
    .result_valid, .result_bcid, .result_synced,
    .handoff_message, .handoff_data, .handoff_bcr
  );

  logic [6:0]  pair_frames [MESSAGE_PAIRS];
  logic        sending_data;
  logic [6:0]  readout_frames [2];

  message_tx u_tx (
    .clk(frame_clk), .rst(frame_rst), .frame_a, .phase_ok(frame_phase_ok), .ttc_lost,
    .handoff_message, .handoff_data, .handoff_bcr, .pair_frames, .sending_data
  );

  readout_tx u_readout (
    .clk(frame_clk), .rst(frame_rst), .frame_a, .phase_ok(1'b0), .ttc_lost(1'b1),
    .handoff_word('0), .handoff_valid(1'b0), .pair_frames(readout_frames)
  );

  always @(posedge frame_clk) begin
    #0.1ns;
    frame_a = frame_rst ? 1'b0 : !frame_a;
  end

  // CHECKS
  int passed = 0;
  int failed = 0;
  int checking = 0;
  int data_seen = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed = passed + 1;
    else begin
      failed = failed + 1;
      if (failed <= 10) $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check(!$isunknown({ph, crossing_start, bcid, core_phase_ok, bcr_seen, l0_accept, bc_reset, ec_reset}),
            "ttc_unit outputs known");
      check(!$isunknown({bcr_count, bcr_errors, phase_errors}), "counters known");
      check(!$isunknown({result_valid, result_synced, handoff_data, handoff_bcr}), "message controls known");
    end
  end

  always @(negedge frame_clk) begin
    if (checking) begin
      for (int pair = 0; pair < MESSAGE_PAIRS; pair++) begin
        check(!$isunknown(pair_frames[pair]), "message frames known");
        if (!sending_data)
          check(pair_frames[pair] === IDLE_MESSAGE[125 - 14 * pair -: 7] ||
                pair_frames[pair] === IDLE_MESSAGE[118 - 14 * pair -: 7], "IDLE frames while not sending");
      end
      check(!$isunknown({readout_frames[0], readout_frames[1], sending_data}), "readout frames known");
      if (sending_data === 1'b1) data_seen = data_seen + 1;
    end
  end

  // Checks start at the second clock edge, while every reset is still held,
  // and run through each release.
  initial begin
    repeat (2) @(posedge core_clk);
    repeat (2) @(posedge frame_clk);
    checking = 1;
    #(3 * CROSSING);
    rst_por = 1'b0;
    @(negedge core_clk);
    @(negedge core_clk);
    core_rst = 1'b0;
    @(negedge frame_clk);
    frame_rst = 1'b0;
    #(2 * CROSSING);
    #(10 * CROSSING);
    frame_phase_ok = 1'b1;
    ttc_lost = 1'b0;
    #((bcr_crossing + 40 - crossing) * CROSSING);
    check(bcr_seen === 1'b1 && data_seen > 0, "data sent after the BC reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four-state smoke test failed");
    $finish;
  end

endmodule
