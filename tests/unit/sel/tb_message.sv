`timescale 1ns/1fs

module tb_message;
  import board_pkg::*;

  // CLOCKS
  // Crossing n starts at E0 = n T. Core edges fall on E0 and every T/3,
  // frame edges on E0 + 1 UI (A) and E0 + 8 UI (B). Inputs change 100 ps
  // after the edge of their own clock.
  localparam realtime CROSSING = 24.9501ns;
  localparam realtime UI       = CROSSING / 14;
  localparam realtime SETTLE   = 0.1ns;
  localparam int      RUN      = 600;       // crossings per read delay
  localparam int      LAST     = 3 * RUN;

  localparam logic [MESSAGE_BITS-1:0] IDLE_MESSAGE = {2'b01, 116'd0, 8'h61};
  localparam logic [27:0]             READOUT_IDLE = 28'hE4FC6FC;

  // Frame A of each pair in both frames, sent while the frame domain calibrates
  function automatic logic [MESSAGE_BITS-1:0] frame_a_repeated(logic [MESSAGE_BITS-1:0] message);
    logic [MESSAGE_BITS-1:0] repeated;
    for (int pair = 0; pair < MESSAGE_PAIRS; pair++) begin
      repeated[125 - 14 * pair -: 7] = message[125 - 14 * pair -: 7];
      repeated[118 - 14 * pair -: 7] = message[125 - 14 * pair -: 7];
    end
    return repeated;
  endfunction

  localparam logic [MESSAGE_BITS-1:0] IDLE_CALIBRATING   = frame_a_repeated(IDLE_MESSAGE);
  localparam logic [27:0]             READOUT_CALIBRATING = {READOUT_IDLE[27:21], READOUT_IDLE[27:21],
                                                             READOUT_IDLE[13:7], READOUT_IDLE[13:7]};

  logic core_clk = 1'b0;
  logic frame_clk = 1'b0;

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

  // DUT
  logic        core_rst = 1'b1;
  logic [1:0]  ph = 2'd0;
  logic        core_phase_ok = 1'b0;
  logic        ttc_lost = 1'b1;
  logic        frame_ttc_lost = 1'b1;
  logic        bc_reset = 1'b0;
  logic [11:0] bcid_preset = '0;
  winner_t     electron, photon, pi0;
  logic [11:0] energy_sum;
  logic [3:0]  spd_count, lost_count;
  logic        result_valid = 1'b0;
  logic [11:0] result_bcid;
  logic        result_synced;
  logic [MESSAGE_BITS-1:0] handoff_message;
  logic        handoff_data, handoff_bcr;

  logic        frame_rst = 1'b1;
  logic        frame_a = 1'b0;
  logic        phase_ok = 1'b0;
  logic [6:0]  pair_frames [MESSAGE_PAIRS];
  logic        sending_data;
  logic [6:0]  readout_frames [2];

  message_build u_build (
    .clk(core_clk), .rst(core_rst), .ph, .core_phase_ok, .ttc_lost, .bc_reset, .bcid_preset,
    .electron, .photon, .pi0, .energy_sum, .spd_count, .lost_count,
    .result_valid, .result_bcid, .result_synced,
    .handoff_message, .handoff_data, .handoff_bcr
  );

  message_tx u_tx (
    .clk(frame_clk), .rst(frame_rst), .frame_a, .phase_ok, .ttc_lost(frame_ttc_lost),
    .handoff_message, .handoff_data, .handoff_bcr, .pair_frames, .sending_data
  );

  readout_tx u_readout (
    .clk(frame_clk), .rst(frame_rst), .frame_a, .phase_ok(1'b0), .ttc_lost(1'b1),
    .handoff_word('0), .handoff_valid(1'b0), .pair_frames(readout_frames)
  );

  // SCENARIO
  // Three runs, one for each value of D mod 3, each opened by a reset of
  // both domains. Conditions are per crossing and applied at its E0.
  int   delay_at [int];
  bit   core_reset_at [int];
  bit   frame_reset_at [int];
  bit   core_ok_at [int];
  bit   frame_ok_at [int];
  bit   ttc_lost_at [int];
  bit   frame_ttc_lost_at [int];             // seen by message_tx alone
  int   bcr_preset_at [int];               // a BC reset in this crossing, with its preset
  int   local_bcid [int];
  bit   synced_read [int];
  bit   result_sent [int];
  bit   marker_at [int];
  logic [MESSAGE_BITS-1:0] message_of [int];

  function automatic logic [7:0] crc_of(logic [MESSAGE_BITS-1:0] message);
    logic [7:0] crc;
    crc = '0;
    for (int index = MESSAGE_BITS - 1; index >= 8; index--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ message[index]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  task automatic plan();
    for (int n = -RUN; n <= LAST + RUN; n++) begin
      int base;
      int step;
      base = n < 0 ? 0 : (n / RUN) * RUN;
      step = n - base;
      delay_at[n]       = 30 + (n < 0 ? 0 : n / RUN);
      core_reset_at[n]  = n < 0 || step < 6 || (step >= 400 && step < 405);
      frame_reset_at[n] = n < 0 || step < 6 || (step >= 300 && step < 305);
      core_ok_at[n]     = step >= 8 && !(step >= 150 && step < 160);
      frame_ok_at[n]    = step >= 8 && !(step >= 200 && step < 210);
      ttc_lost_at[n]    = n < 0 || step < 8 || (step >= 100 && step < 110);
      frame_ttc_lost_at[n] = ttc_lost_at[n] || (step >= 120 && step < 130);
      result_sent[n]    = 0;
      synced_read[n]    = 0;
      marker_at[n]      = 0;
      local_bcid[n]     = 0;
      if (n >= 0 && step == 20)  bcr_preset_at[n] = 0;
      if (n >= 0 && step == 240) bcr_preset_at[n] = 5;
      if (n >= 0 && step == 340) bcr_preset_at[n] = 0;
      if (n >= 0 && step == 440) bcr_preset_at[n] = 7;
    end
  endtask

  // DRIVERS
  int crossing = -1;
  int cycle = -1;                          // core cycle count, 3 per crossing
  int read_delay = 30;

  always @(posedge core_clk) begin
    cycle++;
    if (cycle % 3 == 0) begin
      crossing++;
      if (crossing < LAST) begin
        fork
          decode_slot(crossing);
        join_none
      end
    end
    #(SETTLE);
    ph = 2'(cycle % 3);
    if (ph == 2'd0) begin
      core_rst       = core_reset_at[crossing];
      core_phase_ok  = core_ok_at[crossing];
      ttc_lost       = ttc_lost_at[crossing];
      frame_ttc_lost = frame_ttc_lost_at[crossing];
      read_delay    = delay_at[crossing];
      if (core_reset_at[crossing])
        local_bcid[crossing] = 0;
      else if (bcr_preset_at.exists(crossing - 1))
        local_bcid[crossing] = bcr_preset_at[crossing - 1];
      else
        local_bcid[crossing] = (local_bcid[crossing - 1] + 1) % ORBIT;
    end
    bc_reset = ph == 2'd2 && bcr_preset_at.exists(crossing);
    if (bc_reset) bcid_preset = 12'(bcr_preset_at[crossing]);
    drive_result();
  end

  // The result of crossing t appears in cycle 3t + D + 7.
  task automatic drive_result();
    int  target;
    int  read_cycle;
    bit  synced;
    logic [MESSAGE_BITS-1:0] message;
    result_valid = 1'b0;
    if (core_rst || cycle < read_delay + 7 || (cycle - read_delay - 7) % 3 != 0) return;
    target     = (cycle - read_delay - 7) / 3;
    read_cycle = 3 * target + read_delay;

    // synced when a BC reset was taken after the last core reset and before the read
    synced = 0;
    for (int n = crossing; n >= 0; n--) begin
      if (core_reset_at[n]) break;
      if (bcr_preset_at.exists(n) && 3 * n + 2 < read_cycle) begin
        synced = 1;
        break;
      end
    end

    electron   = winner_t'($urandom);
    photon     = winner_t'($urandom);
    pi0        = winner_t'($urandom);
    energy_sum = 12'($urandom);
    spd_count  = 4'($urandom);
    lost_count = 4'($urandom);
    result_bcid   = 12'(local_bcid[target]);
    result_synced = synced;
    result_valid  = 1'b1;

    message = {FRAME_DATA, result_bcid[7:0], electron, photon, pi0, 22'd0,
               energy_sum, spd_count, lost_count, 8'd0};
    message[7:0] = crc_of(message);
    message_of[target]  = message;
    synced_read[target] = synced;
    result_sent[target] = 1;
    marker_at[target]   = synced && bcr_preset_at.exists(target - 1);
  endtask

  int frame_cycle = -1;

  always @(posedge frame_clk) begin
    frame_cycle++;
    #(SETTLE);
    frame_a = frame_cycle % 2 == 0;
    if (frame_a) begin
      frame_rst = frame_reset_at[crossing];
      phase_ok  = frame_ok_at[crossing];
    end
  end

  // SERIALIZER MODEL
  // The ODDR71B takes D0..D6 at each frame edge and sends them from one
  // frame cycle later, D0 (bit 6) first. The inputs are copied at the
  // falling edge, where they hold the value that the next rising edge takes.
  logic [MESSAGE_PAIRS-1:0] message_pins = '0;
  logic [1:0]               readout_pins = '0;
  logic [6:0]               message_inputs [MESSAGE_PAIRS];
  logic [6:0]               readout_inputs [2];

  always @(negedge frame_clk) begin
    message_inputs = pair_frames;
    readout_inputs = readout_frames;
  end

  always @(posedge frame_clk) begin
    fork
      begin
        automatic logic [6:0] message_bits [MESSAGE_PAIRS] = message_inputs;
        automatic logic [6:0] readout_bits [2] = readout_inputs;
        #(7 * UI);
        for (int position = 6; position >= 0; position--) begin
          for (int pair = 0; pair < MESSAGE_PAIRS; pair++) message_pins[pair] = message_bits[pair][position];
          for (int pair = 0; pair < 2; pair++) readout_pins[pair] = readout_bits[pair][position];
          #(UI);
        end
      end
    join_none
  end

  // CHECKS
  int passed = 0;
  int failed = 0;
  int data_slots = 0;
  int idle_slots = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL D=%0d crossing %0d: %s", read_delay, crossing, what);
    end
  endtask

  // Crossings near a change of condition may go either way.
  function automatic bit settled(int slot, int target);
    for (int n = slot - 2; n <= slot + 1; n++) begin
      if (ttc_lost_at[n] != ttc_lost_at[slot] || frame_ttc_lost_at[n] != frame_ttc_lost_at[slot] ||
          core_ok_at[n] != core_ok_at[slot] ||
          frame_ok_at[n] != frame_ok_at[slot] || frame_reset_at[n] != frame_reset_at[slot])
        return 0;
    end
    for (int n = target - 1; n <= slot + 1; n++)
      if (core_reset_at[n]) return 0;
    return 1;
  endfunction

  bit started = 0;

  // Decodes the slot whose first bit leaves at E0 + 22 UI of this crossing.
  task automatic decode_slot(int slot);
    logic [MESSAGE_BITS-1:0] seen;
    logic [27:0]             readout;
    int                      target;
    bit                      core_data;
    bit                      blocked;
    bit                      send;
    logic [MESSAGE_BITS-1:0] expected;
    #(22.5 * UI);
    for (int position = 0; position < 14; position++) begin
      for (int pair = 0; pair < MESSAGE_PAIRS; pair++) seen[MESSAGE_BITS - 1 - 14 * pair - position] = message_pins[pair];
      for (int pair = 0; pair < 2; pair++) readout[27 - 14 * pair - position] = readout_pins[pair];
      #(UI);
    end

    // message_tx flow of the slot
    target    = slot - 4 - (delay_at[slot] + 2) / 3;
    core_data = result_sent.exists(target) && synced_read[target] && core_ok_at[slot - 1] && !ttc_lost_at[slot - 1];
    blocked   = frame_reset_at[slot] || !frame_ok_at[slot];
    if (blocked) started = 0;
    send = !blocked && !frame_ttc_lost_at[slot] && core_data && (started || marker_at[target]);
    if (!blocked && core_data && marker_at[target]) started = 1;
    expected = send ? message_of[target] : (frame_ok_at[slot] ? IDLE_MESSAGE : IDLE_CALIBRATING);

    // a frame reset tears the slot in flight
    if (frame_reset_at[slot - 1] || frame_reset_at[slot] || frame_reset_at[slot + 1]) return;
    check(readout === READOUT_CALIBRATING, $sformatf("readout word %h", readout));
    if (!settled(slot, target)) return;
    check(seen === expected, $sformatf("slot of crossing %0d: %h, expected %h", target, seen, expected));
    if (send) data_slots++;
    else      idle_slots++;
  endtask

  // Held in reset, the data registers carry one frame of the IDLE message.
  always @(negedge frame_clk) begin
    if (frame_rst && crossing > 0) begin
      bit frame_a_match;
      bit frame_b_match;
      frame_a_match = 1;
      frame_b_match = 1;
      for (int pair = 0; pair < MESSAGE_PAIRS; pair++) begin
        if (pair_frames[pair] !== IDLE_MESSAGE[125 - 14 * pair -: 7]) frame_a_match = 0;
        if (pair_frames[pair] !== IDLE_MESSAGE[118 - 14 * pair -: 7]) frame_b_match = 0;
      end
      check(frame_a_match || frame_b_match, "IDLE frames while frame_l is in reset");
    end
  end

  initial begin
    message_t constant;
    plan();
    constant = idle_message();
    check(constant === IDLE_MESSAGE, $sformatf("IDLE message %h", constant));
    check(crc_of(IDLE_MESSAGE) == 8'h61, "CRC of the IDLE message is 0x61");

    for (int run = 0; run < 3; run++) begin
      wait (crossing == (run + 1) * RUN);
      check(data_slots > 250 && idle_slots > 150,
            $sformatf("run %0d slots: %0d data, %0d IDLE", run, data_slots, idle_slots));
      data_slots = 0;
      idle_slots = 0;
    end
    #(3 * CROSSING);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "message unit test failed");
    $finish;
  end

endmodule
