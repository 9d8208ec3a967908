`timescale 1ps / 1ps

module tb_core;
  import board_pkg::*;

  // TIME BASE
  // One crossing is 3 core and 2 frame cycles. Core edges fall at
  // CORE_OFFSET + k * T_CORE, and every third one (k = 3n) is E0 of crossing n.
  localparam int T_CROSSING  = 24000;
  localparam int T_CORE      = 8000;
  localparam int T_FRAME     = 12000;
  localparam int CORE_OFFSET = 1000;
  localparam int BCID_START  = 3563 - 60;  // TTC BCID of crossing 0
  localparam int D_TEST      = 14;         // read delay in core cycles
  localparam int ORBIT_CYCLES = 3 * ORBIT;

  int passed = 0;
  int failed = 0;
  bit debug = 1'b0;

  initial debug = $test$plusargs("debug");

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  function automatic int wrap(int value, int modulus);
    int result;
    result = value % modulus;
    if (result < 0) result += modulus;
    return result;
  endfunction

  function automatic int ttc_bcid(int crossing);
    return wrap(crossing + BCID_START, ORBIT);
  endfunction

  // CLOCKS
  logic clk = 1'b0;
  logic phase_ref_c = 1'b0;
  logic [1:0] frame_clk = 2'b00;
  logic [1:0] frame_run = 2'b11;
  int   frame_phase [2];

  int   phase_left = 4300;
  int   phase_right = 7100;

  initial begin
    void'($value$plusargs("phase_l=%d", phase_left));
    void'($value$plusargs("phase_r=%d", phase_right));
    frame_phase[0] = phase_left;
    frame_phase[1] = phase_right;
  end

  initial begin
    #(CORE_OFFSET);
    forever begin
      clk = 1'b1;
      #(T_CORE / 2);
      clk = 1'b0;
      #(T_CORE / 2);
    end
  end

  // The phase reference rises a quarter core cycle after E0 and stays high
  // for half a crossing.
  initial begin
    #(CORE_OFFSET + T_CORE / 4);
    forever begin
      phase_ref_c = 1'b1;
      #(T_CROSSING / 2);
      phase_ref_c = 1'b0;
      #(T_CROSSING / 2);
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_frame_clock
    initial begin
      #1;
      #(frame_phase[side]);
      forever begin
        if (frame_run[side]) frame_clk[side] = 1'b1;
        #(T_FRAME / 2);
        frame_clk[side] = 1'b0;
        #(T_FRAME / 2);
      end
    end
  end

  // DUT
  logic                 rst = 1'b1;
  logic                 rst_por = 1'b1;
  logic [1:0]           frame_rst = 2'b11;
  logic [3:0]           pll_lock = 4'b1111;
  logic [1:0]           phase_ok = 2'b00;
  logic [2:0]           ttc_cmd = '0;

  logic [NUM_LINKS-1:0] buf_we = '0;
  logic [3:0]           buf_addr [NUM_LINKS];
  entry_t               buf_data [NUM_LINKS];
  logic [31:0]          link_status [NUM_LINKS];
  logic [7:0]           label_seen [NUM_LINKS];
  logic [NUM_LINKS-1:0] snap_req_toggle;
  logic [NUM_LINKS-1:0] snap_done_toggle = '0;
  logic [6:0][31:0]     snap_counters [NUM_LINKS];
  logic [7:0]           cfg_label [NUM_LINKS];
  logic [NUM_LINKS-1:0] cfg_prbs, cfg_enable, retrain_toggle;
  logic                 osc_snap_req_toggle;
  logic                 osc_snap_done_toggle = 1'b0;
  logic [31:0]          osc_ttc_losses = '0;
  logic [31:0]          osc_lock_losses [4];
  logic [15:0]          cfg_ttc_stable;
  logic                 reset_core_toggle, cfg_reset_frame_l, cfg_reset_frame_r, cfg_reset_eth;
  logic [MESSAGE_BITS-1:0] handoff_message;
  logic                 handoff_data, handoff_bcr;

  reg_req_t    ext_req;
  reg_rsp_t    ext_rsp [3];
  logic        bus_req, bus_we, bus_ack, bus_err;
  logic [19:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;

  // The bridge inputs stay low, as in the image. Accesses force the sim_*
  // signals of the host port.
  host_port u_host (
    .clk(clk), .rst(rst_por), .core_rst(rst),
    .bridge_req(1'b0), .bridge_we(1'b0), .bridge_addr(20'd0), .bridge_wdata(32'd0),
    .bridge_ack(), .bridge_err(), .bridge_rdata(),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_err(bus_err), .bus_rdata(bus_rdata)
  );

  board_core u_core (
    .clk(clk), .rst(rst), .rst_por(rst_por), .rst_mid(),
    .frame_l_clk(frame_clk[0]), .frame_l_rst(frame_rst[0]),
    .frame_r_clk(frame_clk[1]), .frame_r_rst(frame_rst[1]),
    .buf_we(buf_we), .buf_addr(buf_addr), .buf_data(buf_data),
    .link_status(link_status), .label_seen(label_seen),
    .snap_req_toggle(snap_req_toggle), .snap_done_toggle(snap_done_toggle),
    .snap_counters(snap_counters),
    .cfg_label(cfg_label), .cfg_prbs(cfg_prbs), .cfg_enable(cfg_enable),
    .retrain_toggle(retrain_toggle),
    .pll_lock(pll_lock), .frame_phase_ok_l(phase_ok[0]), .frame_phase_ok_r(phase_ok[1]),
    .ttc_lost(1'b0), .on_osc(1'b0),
    .osc_snap_req_toggle(osc_snap_req_toggle), .osc_snap_done_toggle(osc_snap_done_toggle),
    .osc_ttc_losses(osc_ttc_losses), .osc_lock_losses(osc_lock_losses),
    .cfg_ttc_stable(cfg_ttc_stable),
    .ttc_cmd(ttc_cmd), .phase_ref_c(phase_ref_c),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_err(bus_err), .bus_rdata(bus_rdata),
    .ext_req(ext_req), .ext_rsp(ext_rsp),
    .reset_core_toggle(reset_core_toggle), .cfg_reset_frame_l(cfg_reset_frame_l),
    .cfg_reset_frame_r(cfg_reset_frame_r), .cfg_reset_eth(cfg_reset_eth),
    .board_addr(4'hA), .sending_data(1'b1),
    .handoff_message(handoff_message), .handoff_data(handoff_data), .handoff_bcr(handoff_bcr),
    .handoff_readout_word(), .handoff_readout_valid(),
    .eth_snap_req_toggle(), .eth_snap_done_toggle(1'b0), .eth_running(1'b0)
  );

  // TTC COMMANDS
  // The command of crossing n is valid from 2 ns after its E0 phase reference
  // edge for one crossing, and BC reset is sent in the crossing of BCID 3,563.
  initial begin
    #(CORE_OFFSET + 2000);
    for (int crossing = 0; ; crossing++) begin
      ttc_cmd = {1'b0, ttc_bcid(crossing) == ORBIT - 1, 1'b0};
      #(T_CROSSING);
    end
  end

  // LINK MODELS
  // Link k writes crossing m - delay[k] at A edge m of its side. label_shift
  // moves the BCID it puts on the words, as a front end that took the BC
  // reset early (+1) or late (-1).
  int link_delay [NUM_LINKS] = '{0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 0, 1, 2, 3};
  int label_shift [NUM_LINKS];
  bit link_good [NUM_LINKS];
  bit writer_run [2] = '{1'b1, 1'b1};
  entry_t shadow [NUM_LINKS][BUFFER_DEPTH];
  bit     shadow_stale [NUM_LINKS][BUFFER_DEPTH];   // written before the side stopped
  logic [31:0] words_written [NUM_LINKS];

  initial begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      label_shift[link]   = 0;
      link_good[link]     = 1'b1;
      words_written[link] = '0;
      buf_addr[link]      = '0;
      buf_data[link]      = '0;
      link_status[link]   = 32'h0100_0046 + link;
      label_seen[link]    = 8'h30 + 8'(link);
      for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
        shadow[link][slot]       = '0;
        shadow_stale[link][slot] = 1'b0;
      end
    end
  end

  // Cell addresses used by the links. Table entries are loaded for some of
  // them, so the others read masked.
  function automatic logic [7:0] local_address(int link, int crossing);
    return 8'((crossing * 7 + link * 3) % 24) + 8'h40;
  endfunction

  function automatic link_word_t make_word(int link, int crossing, int bcid);
    link_word_t word;
    int hash;
    hash = wrap(crossing * 97 + link * 31, 1024);
    word.energy    = 8'(hash % 200 + 1);
    word.kind      = (hash % 5 == 0) ? TYPE_IDLE : 2'(hash % 3);
    word.bcid_high = 4'(bcid >> 4);
    word.address   = local_address(link, crossing);
    word.bcid_low  = 4'(bcid);
    word.spd       = hash[3];
    word.parity    = 1'b0;
    word.parity    = ^word;
    return word;
  endfunction

  for (genvar side = 0; side < 2; side++) begin : g_writer
    always @(posedge frame_clk[side]) begin
      int frame_edge;
      frame_edge = ($time - 1 - frame_phase[side]) / T_FRAME;

      for (int link = side * LINKS_PER_SIDE; link < (side + 1) * LINKS_PER_SIDE; link++) begin
        if (buf_we[link]) begin
          shadow[link][buf_addr[link]]       = buf_data[link];
          shadow_stale[link][buf_addr[link]] = 1'b0;
          words_written[link]++;
        end

        // Present the entry for the next edge when it is an A edge.
        if ((frame_edge + 1) % 2 == 0 && writer_run[side]) begin
          int crossing;
          int bcid;
          entry_t entry;
          crossing   = (frame_edge + 1) / 2 - link_delay[link];
          bcid       = ttc_bcid(crossing + label_shift[link]);
          entry.good = link_good[link];
          entry.word = make_word(link, crossing, bcid);
          buf_we[link]   <= 1'b1;
          buf_addr[link] <= 4'(bcid % BUFFER_DEPTH);
          buf_data[link] <= entry;
        end else begin
          buf_we[link] <= 1'b0;
        end
      end
    end
  end

  // NODES OF BOARD_TOP
  // The Ethernet node is modelled at the window 0x00200 and answers every
  // access exactly NODE_LATENCY_MAX cycles after it sees valid. Flash and
  // clocks are absent and answer nothing.
  int ext_countdown = 0;
  reg_req_t ext_seen;

  initial for (int node = 0; node < 3; node++) ext_rsp[node] = '0;

  always @(posedge clk) begin
    reg_rsp_t answer;
    answer = '0;
    if (ext_countdown > 0) begin
      ext_countdown--;
      if (ext_countdown == 0) begin
        answer.ack   = 1'b1;
        answer.rdata = ext_seen.we ? 32'd0 : {12'hE7E, ext_seen.addr};
      end
    end
    if (ext_req.valid && ext_req.addr[19:6] == 14'h0008) begin
      ext_seen      = ext_req;
      ext_countdown = NODE_LATENCY_MAX - 1;
    end
    ext_rsp[0] <= answer;
  end

  // SNAPSHOT MODELS
  // Each receiver copies its counters when the synchronized request differs
  // from its done toggle and it is out of reset. In reset the done toggle
  // follows the request without a copy, as the link receivers do. A side can
  // be told to answer late.
  int snap_answer_delay [2] = '{0, 0};

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_snap_model
    localparam int SIDE = link / LINKS_PER_SIDE;
    logic request_meta, request_synced;
    int   wait_cycles = 0;

    initial request_meta = 1'b0;
    initial request_synced = 1'b0;
    initial for (int counter = 0; counter < 7; counter++) snap_counters[link][counter] = '0;

    always @(posedge frame_clk[SIDE]) begin
      request_meta   <= snap_req_toggle[link];
      request_synced <= request_meta;
      if (frame_rst[SIDE]) begin
        snap_done_toggle[link] <= request_synced;
        wait_cycles = 0;
      end else if (request_synced != snap_done_toggle[link]) begin
        if (wait_cycles < snap_answer_delay[SIDE]) begin
          wait_cycles++;
        end else begin
          for (int counter = 0; counter < 6; counter++)
            snap_counters[link][counter] <= 32'(link * 1000 + counter * 10) + words_written[link][7:0];
          snap_counters[link][6] <= words_written[link];
          snap_done_toggle[link] <= request_synced;
          wait_cycles = 0;
        end
      end
    end
  end

  // osc runs at 40.08 MHz with its own phase
  logic osc_clk = 1'b0;
  logic osc_meta = 1'b0, osc_level = 1'b0, osc_previous = 1'b0;
  int   osc_copies = 0;

  initial begin
    for (int pll = 0; pll < 4; pll++) osc_lock_losses[pll] = '0;
    #(5300);
    forever begin
      osc_clk = 1'b1;
      #(T_CROSSING / 2);
      osc_clk = 1'b0;
      #(T_CROSSING / 2);
    end
  end

  always @(posedge osc_clk) begin
    osc_meta     <= osc_snap_req_toggle;
    osc_level    <= osc_meta;
    osc_previous <= osc_level;
    if (osc_level != osc_previous) begin
      osc_snap_done_toggle <= osc_level;
      osc_ttc_losses       <= 32'h7700_0000 + 32'(osc_copies);
      for (int pll = 0; pll < 4; pll++) osc_lock_losses[pll] <= 32'(pll * 16 + osc_copies);
      osc_copies++;
    end
  end

  // REGISTER ACCESS
  // A request is raised just after an edge and held until the cycle of ack.
  // The answer is sampled in the middle of each cycle. Every access is
  // answered within ACK_LIMIT cycles (the root's time-out), a write of a core
  // node is answered after WRITE_CYCLES and takes effect at the edge that ends
  // cycle COMMIT_CYCLE of the access.
  localparam int ACK_LIMIT    = 32;
  localparam int WRITE_CYCLES = 5;
  localparam int COMMIT_CYCLE = 3;

  int          access_cycles;
  logic        commit_pending = 1'b0;
  logic [19:0] commit_address;
  logic [31:0] commit_data;
  logic        access_we;
  logic [19:0] access_address;
  logic [31:0] access_data;

  initial force u_host.sim_req = 1'b0;

  task automatic access(input bit write, input logic [19:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error);
    access_we      = write;
    access_address = address;
    access_data    = data;
    force u_host.sim_we    = access_we;
    force u_host.sim_addr  = access_address;
    force u_host.sim_wdata = access_data;
    force u_host.sim_req   = 1'b1;
    access_cycles = 0;
    @(negedge clk);
    while (!u_host.sim_ack && access_cycles <= ACK_LIMIT + 4) begin
      if (access_cycles == COMMIT_CYCLE && write) begin
        commit_pending = 1'b1;
        commit_address = address;
        commit_data    = data;
      end
      access_cycles++;
      @(negedge clk);
    end
    rdata = u_host.sim_rdata;
    error = u_host.sim_err;
    @(posedge clk);
    #1;
    force u_host.sim_req = 1'b0;
  endtask

  task automatic start_access();
    @(posedge clk);
    #1;
  endtask

  task automatic write_reg(input logic [19:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] rdata;
    logic        error;
    access(1'b1, address, data, rdata, error);
    check(access_cycles <= ACK_LIMIT, $sformatf("write %05h acknowledged after %0d cycles", address, access_cycles));
    check(error == expect_error, $sformatf("write %05h err %0b, expected %0b", address, error, expect_error));
    if (!error)
      check(access_cycles == WRITE_CYCLES,
            $sformatf("write %05h acknowledged after %0d cycles, expected %0d", address, access_cycles, WRITE_CYCLES));
  endtask

  task automatic read_reg(input logic [19:0] address, output logic [31:0] rdata, output logic error);
    access(1'b0, address, 32'd0, rdata, error);
    check(access_cycles <= ACK_LIMIT, $sformatf("read %05h acknowledged after %0d cycles", address, access_cycles));
  endtask

  task automatic expect_reg(input logic [19:0] address, input logic [31:0] expected, input bit expect_error = 0);
    logic [31:0] rdata;
    logic        error;
    read_reg(address, rdata, error);
    check(error == expect_error, $sformatf("read %05h err %0b, expected %0b", address, error, expect_error));
    check(rdata == (expect_error ? 32'd0 : expected),
          $sformatf("read %05h gave %08h, expected %08h", address, rdata, expect_error ? 32'd0 : expected));
  endtask

  function automatic logic [19:0] link_reg(int link, int offset);
    return 20'h01000 + 20'(link * 'h40 + offset);
  endfunction

  function automatic logic [19:0] table_reg(int link, int entry, int high);
    return 20'h10000 + 20'(link * 'h200 + entry * 2 + high);
  endfunction

  // CONFIGURATION MIRROR
  // Values the model uses, updated at the edge where the DUT commits them.
  // READ_DELAY takes effect at the next crossing start.
  int                   delay_model = 30;
  int                   delay_pending = 30;
  bit                   delay_changed_model = 1'b1;
  logic [2:0]           lag_lo_model [NUM_LINKS];
  logic [2:0]           lag_hi_model [NUM_LINKS];
  logic [NUM_LINKS-1:0] enable_model = '1;
  logic [35:0]          table_model [NUM_LINKS][256];

  initial begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      lag_lo_model[link] = 3'd0;
      lag_hi_model[link] = 3'd7;
      for (int entry = 0; entry < 256; entry++) table_model[link][entry] = '0;
    end
  end

  // The model takes a write at the edge where the node commits it, before
  // the lookups of that edge.
  logic [31:0] table_stage_model = '0;

  task automatic apply_commit();
    if (!commit_pending) return;
    commit_pending = 1'b0;
    if (commit_address == 20'h00004) delay_pending = int'(commit_data[5:0]);
    if (commit_address == 20'h00008) enable_model = commit_data[NUM_LINKS-1:0];
    if (commit_address >= 20'h01000 && commit_address < 20'h01380 && commit_address[5:0] == 6'h01) begin
      lag_lo_model[commit_address[9:6]] = commit_data[2:0];
      lag_hi_model[commit_address[9:6]] = commit_data[6:4];
    end
    if (commit_address[19:16] == 4'h1) begin
      if (!commit_address[0]) table_stage_model = commit_data;
      else table_model[commit_address[12:9]][commit_address[8:1]] = {commit_data[3:0], table_stage_model};
    end
  endtask

  // READ MODEL
  // The target of crossing t is read at core edge R = 3t + D and both lag
  // window bounds at R+1, counted on the local crossing count of ttc_unit.
  // The model evaluates the buffers as the links wrote them before each of
  // these edges.
  bit          rec_valid [64];
  int          rec_target [64];
  bit          rec_synced [64];
  bit          rec_flag_all [64];
  bit          rec_good [64][NUM_LINKS];
  bit          rec_stale [64][NUM_LINKS];
  bit          rec_target_ok [64][NUM_LINKS];
  bit          rec_ahead_low [64][NUM_LINKS];
  bit          rec_ahead_high [64][NUM_LINKS];
  link_word_t  rec_word [64][NUM_LINKS];
  logic [35:0] rec_table [64][NUM_LINKS];
  bit          rec_side_flag [64][2];
  bit          rec_enabled [64][NUM_LINKS];

  int  read_checks = 0;
  int  hold_until = 0;                   // no comparison before this edge count
  int  stale_passes_down = 0;            // reads a stopped side would have passed
  int  stale_passes_hold = 0;
  int  all_flagged_sets = 0;
  int  edge_count = 0;
  bit  model_on = 1'b0;                  // the model follows the DUT
  int  mismatch_model [NUM_LINKS];
  int  lag_error_model [NUM_LINKS];
  int  mismatch_copy [NUM_LINKS];
  int  lag_error_copy [NUM_LINKS];
  bit  increment_mismatch [NUM_LINKS];
  bit  increment_lag [NUM_LINKS];
  int  copies_seen = 0;

  // Side status: side_up is the level sampled at the previous edge, and the
  // hold runs 96 core cycles after it returns.
  bit [1:0] side_level;
  bit [1:0] side_level_previous = 2'b00;
  bit [1:0] side_up_model = 2'b00;
  int       side_hold_model [2] = '{96, 96};

  initial begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      mismatch_model[link]     = 0;
      lag_error_model[link]    = 0;
      mismatch_copy[link]      = 0;
      lag_error_copy[link]     = 0;
      increment_mismatch[link] = 1'b0;
      increment_lag[link]      = 1'b0;
    end
    for (int slot = 0; slot < 64; slot++) rec_valid[slot] = 1'b0;
  end

  function automatic bit byte_is(entry_t entry, int crossing_bcid);
    return word_bcid(entry.word) == 8'(crossing_bcid);
  endfunction

  always @(posedge clk) begin
    int edge_index;
    int phase;
    int bcid;
    bit core_copy_before;

    edge_count++;
    core_copy_before    = u_core.core_copy;
    side_level_previous = side_level;
    side_level = {pll_lock[1] && !frame_rst[1] && phase_ok[1], pll_lock[0] && !frame_rst[0] && phase_ok[0]};
    #1;

    // Counters: the copy takes the value before the increments of this edge
    if (core_copy_before) begin
      copies_seen++;
      for (int link = 0; link < NUM_LINKS; link++) begin
        mismatch_copy[link]  = mismatch_model[link];
        lag_error_copy[link] = lag_error_model[link];
      end
    end
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (increment_mismatch[link]) mismatch_model[link]++;
      if (increment_lag[link])      lag_error_model[link]++;
      increment_mismatch[link] = 1'b0;
      increment_lag[link]      = 1'b0;
    end

    phase = int'(u_core.u_ttc.ph);
    bcid  = int'(u_core.u_ttc.bcid);
    edge_index = 3 * bcid + phase;

    if (phase == 0 || !u_core.u_ttc.core_phase_ok) begin
      if (delay_pending != delay_model && debug) $display("%0t: D %0d taken", $time, delay_pending);
      if (delay_pending != delay_model) delay_changed_model = 1'b1;
      delay_model = delay_pending;
    end
    apply_commit();

    if (rst) begin
      side_up_model      = 2'b00;
      side_hold_model[0] = 96;
      side_hold_model[1] = 96;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (!side_up_model[side])           side_hold_model[side] = 96;
        else if (side_hold_model[side] > 0) side_hold_model[side]--;
      end
      side_up_model = side_level_previous;
    end

    if (model_on && !rst && u_core.u_ttc.core_phase_ok) begin
      int offset;
      int target;
      int slot;
      offset = wrap(edge_index - delay_model, ORBIT_CYCLES);
      target = offset / 3;
      slot   = target % 64;

      case (offset % 3)
        0: begin
          rec_valid[slot]    = 1'b1;
          rec_target[slot]   = target;
          rec_synced[slot]   = u_core.u_ttc.bcr_seen;
          rec_flag_all[slot] = delay_changed_model;
          delay_changed_model = 1'b0;
          for (int link = 0; link < NUM_LINKS; link++) begin
            entry_t entry;
            entry = shadow[link][target % BUFFER_DEPTH];
            rec_good[slot][link]      = entry.good;
            rec_stale[slot][link]     = shadow_stale[link][target % BUFFER_DEPTH];
            rec_target_ok[slot][link] = byte_is(entry, target);
            rec_word[slot][link]      = entry.word;
          end
        end
        1: begin
          for (int link = 0; link < NUM_LINKS; link++) begin
            int         ahead;
            link_word_t word;
            ahead = wrap(target + int'(lag_lo_model[link]), ORBIT);
            word  = rec_word[slot][link];
            rec_ahead_low[slot][link] = byte_is(shadow[link][ahead % BUFFER_DEPTH], ahead);
            rec_table[slot][link]     = table_model[link][word.address];
            // upper bound, on the byte port at the same edge
            ahead = wrap(target + int'(lag_hi_model[link]) + 1, ORBIT);
            rec_ahead_high[slot][link] = byte_is(shadow[link][ahead % BUFFER_DEPTH], ahead);
          end
        end
        default: begin
          for (int link = 0; link < NUM_LINKS; link++) begin
            rec_enabled[slot][link]    = enable_model[link];
          end
          for (int side = 0; side < 2; side++)
            rec_side_flag[slot][side] = !side_up_model[side] || side_hold_model[side] > 0;

          // Counted at the next edge
          if (rec_synced[slot] && !rec_flag_all[slot]) begin
            for (int link = 0; link < NUM_LINKS; link++) begin
              if (rec_good[slot][link] && rec_enabled[slot][link]
                  && !rec_side_flag[slot][link / LINKS_PER_SIDE]) begin
                increment_mismatch[link] = !rec_target_ok[slot][link];
                increment_lag[link]      = !(rec_ahead_low[slot][link] && !rec_ahead_high[slot][link]);
              end
            end
          end

          // Entries that a stopped side still holds and that pass both checks
          for (int link = 0; link < NUM_LINKS; link++) begin
            int side;
            side = link / LINKS_PER_SIDE;
            if (rec_stale[slot][link] && rec_synced[slot] && rec_good[slot][link]
                && rec_target_ok[slot][link] && rec_ahead_low[slot][link] && !rec_ahead_high[slot][link]) begin
              if (!side_up_model[side]) stale_passes_down++;
              else if (side_hold_model[side] > 0) stale_passes_hold++;
            end
          end
        end
      endcase
    end
  end

  // CANDIDATE CHECK
  function automatic word_class_t expected_class(int slot, int link);
    link_word_t  word;
    logic [35:0] table_entry;
    word        = rec_word[slot][link];
    table_entry = rec_table[slot][link];
    if (rec_flag_all[slot] || !rec_good[slot][link] || !rec_target_ok[slot][link]
        || !rec_ahead_low[slot][link] || rec_ahead_high[slot][link]
        || rec_side_flag[slot][link / LINKS_PER_SIDE] || !rec_enabled[slot][link])
      return CLASS_FLAGGED;
    if (word.kind == TYPE_IDLE) return CLASS_IDLE;
    if (!table_entry[14]) return CLASS_MASKED;
    return CLASS_CLUSTER;
  endfunction

  int  class_counts [4] = '{0, 0, 0, 0};
  bit  check_candidates = 1'b0;

  always @(negedge clk) begin
    if (u_core.candidates_valid) begin
      int slot;
      int target;
      bit all_flagged;
      target = int'(u_core.target_bcid);
      slot   = target % 64;
      all_flagged = 1'b1;
      for (int link = 0; link < NUM_LINKS; link++) begin
        candidate_t candidate;
        candidate = u_core.candidates[link];
        if (candidate.word_class != CLASS_FLAGGED) all_flagged = 1'b0;
      end
      if (all_flagged) all_flagged_sets++;
      if (all_flagged && debug) $display("all flagged at %0t target %0d", $time, target);

      if (check_candidates && edge_count >= hold_until) begin
        read_checks++;
        check(rec_valid[slot] && rec_target[slot] == target,
              $sformatf("candidates of crossing %0d come from a read the model made", target));
        if (rec_valid[slot] && rec_target[slot] == target) begin
          for (int link = 0; link < NUM_LINKS; link++) begin
            word_class_t expected;
            candidate_t  candidate;
            link_word_t  word;
            logic [35:0] table_entry;
            expected  = expected_class(slot, link);
            candidate = u_core.candidates[link];
            class_counts[expected]++;
            check(candidate.word_class == expected,
                  $sformatf("crossing %0d link %0d class %0d, expected %0d (good %0b, target %0b, low %0b, high %0b, side %0b)",
                            target, link, candidate.word_class, expected, rec_good[slot][link],
                            rec_target_ok[slot][link], rec_ahead_low[slot][link], rec_ahead_high[slot][link],
                            rec_side_flag[slot][link / LINKS_PER_SIDE]));
            word        = rec_word[slot][link];
            table_entry = rec_table[slot][link];
            if (expected == CLASS_CLUSTER) begin
              check(candidate.energy == word.energy && candidate.kind == word.kind
                    && candidate.spd == word.spd && candidate.cell_address == table_entry[13:0],
                    $sformatf("crossing %0d link %0d cluster fields", target, link));
            end
          end
        end
      end
      rec_valid[slot] = 1'b0;
    end
  end

  // WAITS
  task automatic wait_crossings(input int count);
    repeat (3 * count) @(posedge clk);
  endtask

  // Returns just after the edge that starts the cycle with the given local
  // count and phase.
  task automatic wait_edge(input int bcid, input int phase);
    @(posedge clk);
    #1;
    while (int'(u_core.u_ttc.bcid) != bcid || int'(u_core.u_ttc.ph) != phase) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Lag of a link at a read edge: the newest crossing written before core
  // cycle 3t + cycle, less t. Writes land at A edges, 1 + phase + m T.
  function automatic int lag_at(int link, int cycle);
    int read_time;
    int write_base;
    read_time  = CORE_OFFSET + cycle * T_CORE;
    write_base = 1 + frame_phase[link / LINKS_PER_SIDE] + link_delay[link] * T_CROSSING;
    return (read_time - write_base - 1) / T_CROSSING;
  endfunction

  task automatic commission_lags();
    for (int link = 0; link < NUM_LINKS; link++) begin
      int low;
      int high;
      low  = lag_at(link, D_TEST + 1);
      high = low;
      write_reg(link_reg(link, 'h01), 32'((high << 4) | low));
    end
  endtask

  // TEST SEQUENCE
  initial begin
    // POWER-ON
    #(20 * T_CORE);
    rst_por = 1'b0;
    #(3 * T_CORE + 300);
    frame_rst = 2'b00;
    #(4 * T_CROSSING);
    phase_ok = 2'b11;
    @(posedge clk);
    #1;
    rst = 1'b0;

    if (debug) $display("%0t: registers", $time);
    run_registers();

    // COMMISSIONING VALUES
    // lag_lo is the lag seen by the read at R+1, lag_hi the one at R+2. They
    // differ by one when a write falls between the two reads.
    write_reg(20'h00004, D_TEST);
    commission_lags();

    // TABLES
    // Even local addresses of every link are enabled, odd ones stay masked.
    for (int link = 0; link < NUM_LINKS; link++) begin
      for (int address = 'h40; address < 'h58; address += 2) begin
        write_reg(table_reg(link, address, 0), 32'h0000_4000 | 32'(link * 256 + address));
        write_reg(table_reg(link, address, 1), 32'h0000_0005);
      end
    end
    expect_reg(table_reg(6, 'h44, 0), 32'h0000_4000 | 32'(6 * 256 + 'h44));
    expect_reg(table_reg(6, 'h44, 1), 32'h0000_0005);
    expect_reg(table_reg(6, 'h45, 0), 32'h0);
    expect_reg(table_reg(6, 'h45, 1), 32'h0);

    // Wait for the BC reset, then check every candidate set
    model_on = 1'b1;
    wait (u_core.u_ttc.bcr_seen === 1'b1);
    wait_crossings(4);
    check_candidates = 1'b1;
    wait_crossings(60);
    check(read_checks > 50, $sformatf("candidate sets checked: %0d", read_checks));
    check(class_counts[CLASS_CLUSTER] > 100 && class_counts[CLASS_IDLE] > 20 && class_counts[CLASS_MASKED] > 20,
          $sformatf("clusters, idle and masked words all seen (%0d %0d %0d)", class_counts[CLASS_CLUSTER],
                    class_counts[CLASS_IDLE], class_counts[CLASS_MASKED]));
    for (int link = 0; link < NUM_LINKS; link++)
      check(lag_error_model[link] == 0 && mismatch_model[link] == 0,
            $sformatf("link %0d reads clean at the commissioned values", link));

    if (debug) $display("%0t: disabled and bad links", $time);
    run_disabled_links();
    if (debug) $display("%0t: lag offsets", $time);
    run_lag_offsets();
    if (debug) $display("%0t: read mismatch", $time);
    run_read_mismatch();
    if (debug) $display("%0t: table bypass", $time);
    run_table_bypass();
    if (debug) $display("%0t: snapshots", $time);
    run_snapshots();
    if (debug) $display("%0t: side stop", $time);
    run_side_stop();
    if (debug) $display("%0t: orbit wrap", $time);
    run_orbit_wrap();
    if (debug) $display("%0t: core reset", $time);
    run_core_reset();
    if (debug) $display("%0t: register map", $time);
    run_register_map();
    if (debug) $display("%0t: windows", $time);
    run_windows();

    $display("candidate sets checked %0d: %0d cluster, %0d idle, %0d masked, %0d flagged words",
             read_checks, class_counts[CLASS_CLUSTER], class_counts[CLASS_IDLE], class_counts[CLASS_MASKED],
             class_counts[CLASS_FLAGGED]);
    $display("stale entries that would have passed: %0d with the side down, %0d in the hold",
             stale_passes_down, stale_passes_hold);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "core unit test failed");
    $finish;
  end

  // REGISTER MAP
  // Every word of the global window, of the windows of links 0 and 13, and
  // every register of the other links, read and written back with its own
  // value, gives err exactly where the map has no register or the register
  // is read-only. A core word is read in 5 cycles, a receiver word in 8
  // to 12.
  function automatic bit global_mapped(int index);
    return index <= 'h0B || (index >= 'h10 && index <= 'h18);
  endfunction

  function automatic bit global_writable(int index);
    return index == 'h02 || index == 'h04 || index == 'h05 || index == 'h06 || index == 'h08
        || index == 'h09 || index == 'h0A || index == 'h18;
  endfunction

  function automatic bit link_mapped(int offset);
    return offset <= 'h03 || (offset >= 'h08 && offset <= 'h10);
  endfunction

  task automatic run_register_map();
    logic [31:0] value;
    logic        error;
    int          frame_cycles_min = 99;
    int          frame_cycles_max = 0;

    for (int index = 0; index < 'h100; index++) begin
      read_reg(20'(index), value, error);
      check(error == !global_mapped(index), $sformatf("global %02h read err %0b", index, error));
      if (!error) check(access_cycles == 5, $sformatf("global %02h read after %0d cycles", index, access_cycles));
      if (index == 'h0A) continue;      // a write starts a snapshot
      if (index == 'h02) value[0] = 1'b0;
      write_reg(20'(index), value, !global_writable(index));
    end

    for (int link = 0; link < NUM_LINKS; link++) begin
      if (debug) $display("%0t: map of link %0d", $time, link);
      for (int offset = 0; offset < 'h40; offset++) begin
        bit frame_word;
        if (link != 0 && link != NUM_LINKS - 1 && offset > 'h11 && offset != 'h3F) continue;
        frame_word = offset == 'h02 || offset == 'h03 || (offset >= 'h08 && offset <= 'h0D) || offset == 'h10;
        read_reg(link_reg(link, offset), value, error);
        check(error == !link_mapped(offset), $sformatf("link %0d offset %02h read err %0b", link, offset, error));
        if (!error && frame_word) begin
          if (access_cycles < frame_cycles_min) frame_cycles_min = access_cycles;
          if (access_cycles > frame_cycles_max) frame_cycles_max = access_cycles;
        end else if (!error) begin
          check(access_cycles == 5, $sformatf("link %0d offset %02h read after %0d cycles", link, offset, access_cycles));
        end
        if (!error && offset == 'h00) value[9] = 1'b0;
        write_reg(link_reg(link, offset), value, !(offset <= 'h01));
      end
      expect_reg(link_reg(link, 'h02), link_status[link]);
      expect_reg(link_reg(link, 'h03), {24'd0, label_seen[link]});
      expect_reg(link_reg(link, 'h01), {25'd0, lag_hi_model[link], 1'b0, lag_lo_model[link]});
    end
    check(frame_cycles_min >= 8 && frame_cycles_max <= 12,
          $sformatf("frame-domain reads after %0d to %0d cycles", frame_cycles_min, frame_cycles_max));
  endtask

  // WINDOWS WITHOUT A NODE
  // The units not built leave their windows unanswered, and the root gives
  // err at its time-out. The modelled Ethernet node answers at its limit.
  task automatic run_windows();
    logic [31:0] value;
    logic        error;

    for (int window = 0; window < 13; window++) begin
      logic [19:0] address;
      case (window)
        0:       address = 20'h00300;       // unassigned
        1:       address = 20'h20E00;       // histogram of link 14
        2:       address = 20'h4E000;       // spy memory of link 14
        3:       address = 20'h52000;       // above the output spy memory
        4:       address = 20'h00240;       // flash
        5:       address = 20'h00280;       // clocks
        6:       address = 20'h002C0;
        7:       address = 20'h01380;       // link 14
        8:       address = 20'h03000;       // flash page
        9:       address = 20'h20F00;       // histogram of link 15
        10:      address = 20'h4F000;       // spy memory of link 15
        11:      address = 20'h60000;
        default: address = 20'hFFFFF;
      endcase
      read_reg(address, value, error);
      check(error && value == 32'd0 && access_cycles == ACK_LIMIT,
            $sformatf("read %05h without a node: err %0b after %0d cycles", address, error, access_cycles));
      write_reg(address, 32'hFFFF_FFFF, 1);
      check(access_cycles == ACK_LIMIT, $sformatf("write %05h without a node answered after %0d cycles",
                                                   address, access_cycles));
    end
    expect_reg(20'h00000, 32'h4C30_530A);

    read_reg(20'h00213, value, error);
    check(!error && value == 32'hE7E0_0213 && access_cycles == NODE_LATENCY_MAX + 2,
          $sformatf("node at its latency limit: %08h err %0b after %0d cycles", value, error, access_cycles));
    access(1'b1, 20'h00201, 32'h1234_5678, value, error);
    check(!error && access_cycles == NODE_LATENCY_MAX + 2, "write to the node at its latency limit");

    // Table entries: low word through the read port, high word latched
    read_reg(table_reg(6, 'h44, 0), value, error);
    check(!error && (access_cycles == 8 || access_cycles == 9),
          $sformatf("table low word read after %0d cycles", access_cycles));
    read_reg(table_reg(6, 'h44, 1), value, error);
    check(!error && access_cycles == 5, $sformatf("table high word read after %0d cycles", access_cycles));

    // Table words beyond link 13 are refused by the table node itself
    read_reg(table_reg(15, 3, 0), value, error);
    check(error && access_cycles == 5, $sformatf("table of link 15: err %0b after %0d cycles", error, access_cycles));
    read_reg(20'h1E000, value, error);
    check(error && access_cycles == 5, "table window above the tables: err");
  endtask

  // REGISTERS
  task automatic run_registers();

    expect_reg(20'h00000, 32'h4C30_530A);
    expect_reg(20'h00001, 32'h0001_0000);
    expect_reg(20'h00004, 32'd30);
    expect_reg(20'h00005, 32'd2);
    expect_reg(20'h00008, 32'h0000_3FFF);
    expect_reg(20'h00009, 32'd256);
    expect_reg(20'h00018, 32'd160);
    expect_reg(link_reg(3, 'h01), 32'h0000_0070);
    write_reg(20'h00006, 32'hFFFF_F123);
    expect_reg(20'h00006, 32'h0000_0123);
    write_reg(20'h00006, 32'h0000_0000);
    write_reg(20'h00009, 32'h0001_0200);
    expect_reg(20'h00009, 32'h0000_0200);
    check(cfg_ttc_stable == 16'h0200, "TTC_STABLE reaches the clock monitor port");
    write_reg(20'h00018, 32'd100);
    expect_reg(20'h00018, 32'd100);
    write_reg(20'h00008, 32'hFFFF_0FFF);
    expect_reg(20'h00008, 32'h0000_0FFF);
    check(cfg_enable == 14'h0FFF, "LINK_ENABLE reaches the receivers");
    write_reg(20'h00008, 32'h0000_3FFF);

    // Read-only writes, unmapped words, links and tables beyond 13
    write_reg(20'h00003, 32'hFFFF_FFFF, 1);
    write_reg(20'h00000, 32'h0, 1);
    write_reg(link_reg(2, 'h02), 32'h0, 1);
    write_reg(link_reg(2, 'h0E), 32'h0, 1);
    expect_reg(20'h0000C, 32'h0, 1);
    expect_reg(20'h00019, 32'h0, 1);
    expect_reg(link_reg(4, 'h05), 32'h0, 1);
    expect_reg(link_reg(4, 'h11), 32'h0, 1);
    expect_reg(link_reg(14, 'h00), 32'h0, 1);
    expect_reg(table_reg(14, 0, 0), 32'h0, 1);
    expect_reg(20'h20E00, 32'h0, 1);
    expect_reg(20'h0000A, 32'h0);

    // Link control and status
    write_reg(link_reg(5, 'h00), 32'h0000_02A5);
    expect_reg(link_reg(5, 'h00), 32'h0000_00A5);
    check(cfg_label[5] == 8'hA5 && !cfg_prbs[5] && retrain_toggle[5], "label and retrain toggle of link 5");
    write_reg(link_reg(5, 'h00), 32'h0000_01A5);
    check(cfg_prbs[5] && retrain_toggle[5], "PRBS bit without a retrain");
    write_reg(link_reg(5, 'h00), 32'h0000_0000);
    expect_reg(link_reg(9, 'h02), 32'h0100_0046 + 9);
    expect_reg(link_reg(9, 'h03), 32'h30 + 9);
    link_status[9] = 32'h0000_0055;
    expect_reg(link_reg(9, 'h02), 32'h0000_0055);

    // RESET: bit 0 flips the request toggle and reads 0
    write_reg(20'h00002, 32'h0000_0001);
    check(reset_core_toggle == 1'b1, "RESET.core flips the toggle");
    write_reg(20'h00002, 32'h0000_000C);
    expect_reg(20'h00002, 32'h0000_000C);
    check(!cfg_reset_frame_l && cfg_reset_frame_r && cfg_reset_eth, "RESET levels");
    write_reg(20'h00002, 32'h0000_0000);
  endtask

  // DISABLED AND BAD LINKS
  // A disabled link and a link writing entries with good = 0 read flagged,
  // and neither is counted.
  task automatic run_disabled_links();
    int flagged_before;
    int counted_before;
    flagged_before = class_counts[CLASS_FLAGGED];
    counted_before = mismatch_model[12] + lag_error_model[12];
    write_reg(20'h00008, 32'h0000_3FDF);
    link_good[12] = 1'b0;
    wait_crossings(20);
    write_reg(20'h00008, 32'h0000_3FFF);
    link_good[12] = 1'b1;
    wait_crossings(20);
    check(class_counts[CLASS_FLAGGED] - flagged_before >= 30,
          $sformatf("disabled link 5 and bad link 12 read flagged (%0d words)",
                    class_counts[CLASS_FLAGGED] - flagged_before));
    check(mismatch_model[12] + lag_error_model[12] == counted_before, "entries with good = 0 are not counted");
  endtask

  // LAG WINDOW
  // Link 3 takes the BC reset one crossing early, then one late. It must be
  // flagged and counted, and the other links stay clean.
  task automatic run_lag_offsets();
    int errors_before [NUM_LINKS];
    for (int link = 0; link < NUM_LINKS; link++) errors_before[link] = lag_error_model[link];
    for (int shift = -1; shift <= 1; shift += 2) begin
      label_shift[3] = shift;
      wait_crossings(40);
      check(lag_error_model[3] - errors_before[3] >= 30,
            $sformatf("link 3 with offset %0d counted %0d lag errors", shift, lag_error_model[3] - errors_before[3]));
      label_shift[3] = 0;
      wait_crossings(20);
      errors_before[3] = lag_error_model[3];
    end
    for (int link = 0; link < NUM_LINKS; link++)
      if (link != 3) check(lag_error_model[link] == errors_before[link], $sformatf("link %0d has no lag error", link));
  endtask

  // READ MISMATCH
  // With D too small the latest links are read before they write the
  // target, which reads as a mismatch. The first crossing read with a new D
  // is flagged on every link.
  task automatic run_read_mismatch();
    int mismatches [NUM_LINKS];
    int flagged_sets;
    // Open windows, so only the crossing read with a new D has every link
    // flagged.
    for (int link = 0; link < NUM_LINKS; link++) begin
      mismatches[link] = mismatch_model[link];
      write_reg(link_reg(link, 'h01), 32'h0000_0070);
    end
    wait_crossings(4);
    flagged_sets = all_flagged_sets;
    hold_until = edge_count + 20;
    write_reg(20'h00004, 9);
    wait_crossings(20);
    check(all_flagged_sets == flagged_sets + 1,
          $sformatf("one crossing read with a new D is flagged on every link (%0d)", all_flagged_sets - flagged_sets));
    check(mismatch_model[4] - mismatches[4] >= 15 && mismatch_model[9] - mismatches[9] >= 15,
          "latest links counted read mismatches at D = 9");
    check(mismatch_model[0] == mismatches[0], "link 0 has no read mismatch at D = 9");
    flagged_sets = all_flagged_sets;
    hold_until = edge_count + 20;
    write_reg(20'h00004, D_TEST);
    wait_crossings(20);
    check(all_flagged_sets == flagged_sets + 1,
          $sformatf("the return to D = 14 flags one crossing (%0d)", all_flagged_sets - flagged_sets));
    commission_lags();
    wait_crossings(4);
  endtask

  // TABLE WRITE AGAINST THE LOOKUP
  // The entry used by link 2 in a chosen crossing is written with its commit
  // at R, R+1 and R+2 of that crossing. The lookup latches at R+1, so it sees
  // the first two and not the third.
  bit bypass_seen [3] = '{1'b0, 1'b0, 1'b0};
  int bypass_target [3] = '{-1, -1, -1};

  always @(negedge clk) begin
    candidate_t candidate;
    candidate = u_core.candidates[2];
    for (int variant = 0; variant < 3; variant++) begin
      if (u_core.candidates_valid && int'(u_core.target_bcid) == bypass_target[variant]
          && candidate.word_class == CLASS_CLUSTER && candidate.cell_address[13:8] == 6'h2E
          && candidate.cell_address[7:4] == 4'(variant))
        bypass_seen[variant] = 1'b1;
    end
  end

  task automatic run_table_bypass();
    for (int variant = 0; variant < 3; variant++) begin
      int target;
      int crossing;
      int entry;
      int commit_cycle;
      logic [31:0] low;
      link_word_t word;
      target   = wrap(int'(u_core.u_ttc.bcid) + 12, ORBIT);
      crossing = wrap(target - BCID_START, ORBIT);
      word     = make_word(2, crossing, target);
      while (word.kind == TYPE_IDLE) begin
        target   = wrap(target + 1, ORBIT);
        crossing = wrap(target - BCID_START, ORBIT);
        word     = make_word(2, crossing, target);
      end
      entry = int'(local_address(2, crossing));
      low   = 32'h0000_4000 | 32'('h2E00 + variant * 16 + entry % 16);
      write_reg(table_reg(2, entry, 0), low);
      bypass_target[variant] = target;
      // A write requested in cycle X commits at edge X + COMMIT_CYCLE + 1.
      commit_cycle = wrap(3 * target + D_TEST + variant - COMMIT_CYCLE - 1, ORBIT_CYCLES);
      if (debug) $display("bypass variant %0d target %0d entry %02h commit cycle %0d", variant, target, entry, commit_cycle);
      wait_edge(commit_cycle / 3, commit_cycle % 3);
      write_reg(table_reg(2, entry, 1), 32'h0000_0000);
      wait_crossings(8);
    end
    // Control reads share the read port with the lookups, which the candidate
    // check watches meanwhile. The reads start at each crossing phase in turn,
    // so that some of them meet a lookup whatever the access latency.
    for (int read = 0; read < 40; read++) begin
      int link;
      int entry;
      link  = (read * 5) % NUM_LINKS;
      entry = 'h40 + (read * 7) % 24;
      start_access();
      while (int'(u_core.u_ttc.ph) != read % 3) start_access();
      expect_reg(table_reg(link, entry, 0), table_model[link][entry][31:0]);
      expect_reg(table_reg(link, entry, 1), {28'd0, table_model[link][entry][35:32]});
    end
    check(bypass_seen[0] && bypass_seen[1] && !bypass_seen[2],
          $sformatf("lookup sees writes committed at R and R+1 only (%0b%0b%0b)",
                    bypass_seen[2], bypass_seen[1], bypass_seen[0]));
  endtask

  // SNAPSHOTS
  // Counter values are compared as differences between two snapshots, with
  // the model's counts at the copy edges.
  int mismatch_base [NUM_LINKS];
  int lag_error_base [NUM_LINKS];
  int model_mismatch_base [NUM_LINKS];
  int model_lag_error_base [NUM_LINKS];

  task automatic snapshot_counters(input bit compare);
    logic [31:0] value;
    logic        value_error;
    for (int link = 0; link < NUM_LINKS; link++) begin
      read_reg(link_reg(link, 'h0E), value, value_error);
      if (compare)
        check(int'(value) - mismatch_base[link] == mismatch_copy[link] - model_mismatch_base[link],
              $sformatf("READ_MISMATCHES of link %0d moved by %0d, model %0d", link,
                        int'(value) - mismatch_base[link], mismatch_copy[link] - model_mismatch_base[link]));
      mismatch_base[link]       = int'(value);
      model_mismatch_base[link] = mismatch_copy[link];
      read_reg(link_reg(link, 'h0F), value, value_error);
      if (compare)
        check(int'(value) - lag_error_base[link] == lag_error_copy[link] - model_lag_error_base[link],
              $sformatf("LAG_ERRORS of link %0d moved by %0d, model %0d", link,
                        int'(value) - lag_error_base[link], lag_error_copy[link] - model_lag_error_base[link]));
      lag_error_base[link]       = int'(value);
      model_lag_error_base[link] = lag_error_copy[link];
    end
  endtask

  task automatic take_snapshot();
    logic [31:0] status;
    logic        status_error;
    int          copies_before;
    copies_before = copies_seen;
    write_reg(20'h0000A, 32'd1);
    read_reg(20'h0000B, status, status_error);
    for (int poll = 0; poll < 50 && status[0]; poll++) read_reg(20'h0000B, status, status_error);
    check(!status[0], "snapshot completes");
    check(copies_seen == copies_before + 1, "one core copy per command");
  endtask

  task automatic run_snapshots();
    int copies_before;

    // Link 3 and link 11 make lag errors while the snapshots run.
    label_shift[3]  = 1;
    label_shift[11] = -1;

    // All domains up except Ethernet
    take_snapshot();
    expect_reg(20'h0000B, 32'h0000_1700);
    snapshot_counters(1'b0);
    expect_reg(link_reg(6, 'h10), snap_counters[6][6]);
    expect_reg(link_reg(6, 'h0A), 32'(6 * 1000 + 20) + {24'd0, snap_counters[6][6][7:0]});
    expect_reg(link_reg(12, 'h08), 32'(12 * 1000) + {24'd0, snap_counters[12][6][7:0]});
    expect_reg(link_reg(12, 'h0D), 32'(12 * 1000 + 50) + {24'd0, snap_counters[12][6][7:0]});
    expect_reg(20'h00013, 32'h7700_0000 + 32'(osc_copies - 1));
    expect_reg(20'h00017, 32'(3 * 16 + osc_copies - 1));
    wait_crossings(30);
    take_snapshot();
    snapshot_counters(1'b1);
    check(lag_error_base[3] > 0 && lag_error_base[11] > 0, "snapshots show the lag errors of links 3 and 11");

    // frame_r held in reset: left out, the rest completes
    frame_rst[1] = 1'b1;
    wait_crossings(2);
    take_snapshot();
    expect_reg(20'h0000B, 32'h0000_1300);
    snapshot_counters(1'b1);
    expect_reg(link_reg(10, 'h02), 32'h0, 1);
    expect_reg(link_reg(10, 'h10), 32'h0, 1);
    expect_reg(link_reg(10, 'h0E), 32'(mismatch_base[10]));
    expect_reg(link_reg(1, 'h10), snap_counters[1][6]);
    frame_rst[1] = 1'b0;
    wait_crossings(2);

    // frame_l answers late and loses its lock before it answers
    snap_answer_delay[0] = 40;
    copies_before = osc_copies;
    fork
      take_snapshot();
      begin
        wait_crossings(1);
        #(T_CORE / 3);
        pll_lock[0] = 1'b0;
      end
    join
    expect_reg(20'h0000B, 32'h0000_1500);
    check(osc_copies == copies_before + 1, "osc answered the snapshot");
    pll_lock[0] = 1'b1;
    snap_answer_delay[0] = 0;
    wait_crossings(40);

    // Both sides back: every running domain is valid again
    take_snapshot();
    expect_reg(20'h0000B, 32'h0000_1700);
    snapshot_counters(1'b1);
    label_shift[3]  = 0;
    label_shift[11] = 0;
    wait_crossings(20);
  endtask

  // SIDE STOP
  // The left side loses its PLL and its frame clock stops for long enough
  // that the stale entries repeat their BCID bytes. On return the links
  // write good entries at once, so only the hold keeps the stale slots out.
  task automatic stop_left_side(input int crossings);
    writer_run[0] = 1'b0;
    wait_crossings(1);
    #(T_CORE / 3);
    for (int link = 0; link < LINKS_PER_SIDE; link++)
      for (int slot = 0; slot < BUFFER_DEPTH; slot++) shadow_stale[link][slot] = 1'b1;
    pll_lock[0]  = 1'b0;
    frame_run[0] = 1'b0;
    frame_rst[0] = 1'b1;
    phase_ok[0]  = 1'b0;
    wait_crossings(crossings - 1);
    #(T_CORE / 3);
    frame_run[0] = 1'b1;
    pll_lock[0]  = 1'b1;
    #(2 * T_FRAME);
    frame_rst[0]  = 1'b0;
    phase_ok[0]   = 1'b1;
    writer_run[0] = 1'b1;
    wait_crossings(50);
  endtask

  // The first stop is long enough for reads of the stopped side to meet its
  // entries 256 crossings later. The second ends while such reads are still
  // due, so they fall in the hold.
  task automatic run_side_stop();
    stop_left_side(264);
    check(stale_passes_down > 0, $sformatf("stale entries matched while the side was down: %0d", stale_passes_down));
    stop_left_side(255);
    check(stale_passes_hold > 0, $sformatf("stale entries matched during the hold: %0d", stale_passes_hold));
  endtask

  // ORBIT WRAP
  // The slot and byte of t + lag cross the wrap from 3,563 to 0, where a slot
  // comes back after 12 crossings.
  task automatic run_orbit_wrap();
    int checks_before;
    wait_edge(ORBIT - 20, 0);
    checks_before = read_checks;
    wait_crossings(40);
    check(read_checks - checks_before >= 39, "candidate sets checked across the orbit wrap");
  endtask

  // CORE RESET
  // Requests during the reset get err two cycles after req. A request in the
  // first cycle after the release is executed.
  task automatic run_core_reset();
    logic [31:0] value;
    logic        value_error;
    int          cycles;

    check_candidates = 1'b0;
    model_on = 1'b0;
    #(T_CORE / 3);
    rst = 1'b1;
    wait_crossings(2);
    start_access();
    access(1'b1, 20'h00006, 32'h0000_0042, value, value_error);
    check(value_error && access_cycles == 2, $sformatf("write in reset: err after %0d cycles", access_cycles));
    start_access();
    access(1'b0, 20'h00000, 32'h0, value, value_error);
    check(value_error && value == 32'h0 && access_cycles == 2, "read in reset: err, rdata 0");
    check(u_core.u_global.bcid_preset == 12'h000, "write during the core reset had no effect");

    // Release on an edge and request in the same cycle
    @(posedge clk);
    #1;
    rst = 1'b0;
    access(1'b1, 20'h00006, 32'h0000_0077, value, value_error);
    check(!value_error, "write in the first cycle after the core reset is executed");
    expect_reg(20'h00006, 32'h0000_0077);
    expect_reg(20'h00004, D_TEST);
    expect_reg(table_reg(6, 'h44, 0), 32'h0000_4000 | 32'(6 * 256 + 'h44));

    // A reset that falls inside an access
    access_we      = 1'b1;
    access_address = 20'h00006;
    access_data    = 32'h0000_0055;
    force u_host.sim_we    = access_we;
    force u_host.sim_addr  = access_address;
    force u_host.sim_wdata = access_data;
    force u_host.sim_req   = 1'b1;
    @(negedge clk);
    rst = 1'b1;
    cycles = 1;
    @(negedge clk);
    while (!u_host.sim_ack && cycles <= ACK_LIMIT + 4) begin
      cycles++;
      @(negedge clk);
    end
    check(u_host.sim_ack && u_host.sim_err, "access caught by a core reset ends with err");
    @(posedge clk);
    #1;
    force u_host.sim_req = 1'b0;
    @(posedge clk);
    #1;
    rst = 1'b0;
    expect_reg(20'h00006, 32'h0000_0077);

    // A read in the first cycle after the release
    rst = 1'b1;
    wait_crossings(2);
    @(posedge clk);
    #1;
    rst = 1'b0;
    access(1'b0, 20'h00000, 32'h0, value, value_error);
    check(!value_error && value == 32'h4C30_530A, "read in the first cycle after the core reset is executed");

    // A reset that meets a write after its node has committed it gives no
    // err, one that comes before the commit gives err and no effect.
    write_with_reset(32'h0000_0011, COMMIT_CYCLE + 1, value_error);
    check(!value_error, "write committed before the reset is answered without err");
    expect_reg(20'h00006, 32'h0000_0011);
    write_with_reset(32'h0000_0022, COMMIT_CYCLE, value_error);
    check(value_error, "write caught by the reset before its commit ends with err");
    expect_reg(20'h00006, 32'h0000_0011);
    write_with_reset(32'h0000_0033, 1, value_error);
    check(value_error, "write caught by the reset in the root ends with err");
    expect_reg(20'h00006, 32'h0000_0011);
    write_reg(20'h00006, 32'h0000_0000);
  endtask

  // Core reset asserted in the middle of the given cycle of a BCID_PRESET
  // write, released four cycles after the answer.
  task automatic write_with_reset(input logic [31:0] data, input int reset_cycle, output logic error);
    int cycles;
    access_we      = 1'b1;
    access_address = 20'h00006;
    access_data    = data;
    force u_host.sim_we    = access_we;
    force u_host.sim_addr  = access_address;
    force u_host.sim_wdata = access_data;
    force u_host.sim_req   = 1'b1;
    cycles = 0;
    @(negedge clk);
    while (!u_host.sim_ack && cycles <= ACK_LIMIT + 4) begin
      if (cycles == reset_cycle) rst = 1'b1;
      cycles++;
      @(negedge clk);
    end
    check(u_host.sim_ack === 1'b1, $sformatf("write with a reset in cycle %0d is answered", reset_cycle));
    error = u_host.sim_err;
    @(posedge clk);
    #1;
    force u_host.sim_req = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #(400_000_000);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
