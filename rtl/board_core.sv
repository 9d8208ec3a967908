// Core of the board: the fourteen link slices and the shared logic between them on the core clock.
module board_core
  import board_pkg::*;
#(
  parameter logic [15:0] FIRMWARE_VERSION = 16'h0001,
  parameter logic        IMAGE_FALLBACK   = 1'b0
) (
  // CORE CLOCK AND RESETS
  input  logic                    clk,                    // core, 120.24 MHz
  input  logic                    rst,                    // data path
  input  logic                    rst_por,                // configuration, power-on only
  output logic                    rst_mid,                // rst through the two stages of the middle

  // FRAME CLOCKS AND RESETS
  input  logic                    frame_l_clk,
  input  logic                    frame_l_rst,
  input  logic                    frame_r_clk,
  input  logic                    frame_r_rst,

  // BUFFER WRITE PORTS, frame clock of the link's side
  input  logic [NUM_LINKS-1:0]    buf_we,
  input  logic [3:0]              buf_addr [NUM_LINKS],
  input  entry_t                  buf_data [NUM_LINKS],

  // LINK RECEIVERS, frame clock
  input  logic [31:0]             link_status [NUM_LINKS],   // LINK_STATUS
  input  logic [7:0]              label_seen [NUM_LINKS],
  output logic [NUM_LINKS-1:0]    snap_req_toggle,
  input  logic [NUM_LINKS-1:0]    snap_done_toggle,
  input  logic [6:0][31:0]        snap_counters [NUM_LINKS], // offsets 0x08 to 0x0D, then 0x10

  // LINK CONFIGURATION, static while used
  output logic [7:0]              cfg_label [NUM_LINKS],
  output logic [NUM_LINKS-1:0]    cfg_prbs,
  output logic [NUM_LINKS-1:0]    cfg_enable,
  output logic [NUM_LINKS-1:0]    retrain_toggle,

  // SIDE STATUS
  input  logic [3:0]              pll_lock,               // L, R, C, E, unsynchronized
  input  logic                    frame_phase_ok_l,       // frame_l
  input  logic                    frame_phase_ok_r,       // frame_r

  // CLOCK MONITOR, osc
  input  logic                    ttc_lost,
  input  logic                    on_osc,
  output logic                    osc_snap_req_toggle,
  input  logic                    osc_snap_done_toggle,
  input  logic [31:0]             osc_ttc_losses,
  input  logic [31:0]             osc_lock_losses [4],
  output logic [15:0]             cfg_ttc_stable,

  // TTC
  input  logic [2:0]              ttc_cmd,                // pins: L0 accept, BC reset, EC reset
  input  logic                    phase_ref_c,            // PLL C phase reference

  // REGISTER BUS, from host_port
  input  logic                    bus_req,
  input  logic                    bus_we,
  input  logic [19:0]             bus_addr,
  input  logic [31:0]             bus_wdata,
  output logic                    bus_ack,
  output logic                    bus_err,
  output logic [31:0]             bus_rdata,

  // REGISTER NODES OF BOARD_TOP: Ethernet, flash, clocks
  output reg_req_t                ext_req,
  input  reg_rsp_t                ext_rsp [3],

  // RESET REGISTER, to the reset controller in osc
  output logic                    reset_core_toggle,
  output logic                    cfg_reset_frame_l,
  output logic                    cfg_reset_frame_r,
  output logic                    cfg_reset_eth,

  // BOARD
  input  logic [3:0]              board_addr,             // pins
  input  logic                    sending_data,           // frame_l, from message_tx

  // MESSAGE HAND-OFF, to message_tx in frame_l
  output logic [MESSAGE_BITS-1:0] handoff_message,
  output logic                    handoff_data,
  output logic                    handoff_bcr,

  // READOUT HAND-OFF, to readout_tx in frame_r
  output logic [WORD_BITS-1:0]    handoff_readout_word,
  output logic                    handoff_readout_valid,

  // ETHERNET SNAPSHOT
  output logic                    eth_snap_req_toggle,
  input  logic                    eth_snap_done_toggle,   // eth_tx
  input  logic                    eth_running             // core, synchronized
);

  // STATUS SYNCHRONIZERS
  logic [3:0] lock_synced;
  logic [1:0] frame_running;        // left, right: out of reset
  logic [1:0] phase_ok_synced;
  logic       ttc_lost_synced;
  logic       on_osc_synced;
  logic       sending_synced;

  // RESET TREE
  // The slices take the core and power-on resets through one register a side
  // and one in the slice, and the middle through two, so that every part
  // leaves reset in the same cycle. A stage sets at once and clears on the
  // clock, so the resets still assert without a clock.
  logic       rst_early, rst_por_early, rst_por_mid;
  logic [1:0] rst_side, rst_por_side;

  side_copy #(.RESET_VALUE(1'b1)) u_rst_early (.clk(clk), .rst(rst), .enable(1'b1), .d(1'b0), .q(rst_early));
  side_copy #(.RESET_VALUE(1'b1)) u_rst_mid (.clk(clk), .rst(rst_early), .enable(1'b1), .d(1'b0), .q(rst_mid));
  side_copy #(.RESET_VALUE(1'b1)) u_rst_por_early (
    .clk(clk), .rst(rst_por), .enable(1'b1), .d(1'b0), .q(rst_por_early)
  );
  side_copy #(.RESET_VALUE(1'b1)) u_rst_por_mid (
    .clk(clk), .rst(rst_por_early), .enable(1'b1), .d(1'b0), .q(rst_por_mid)
  );

  for (genvar side = 0; side < 2; side++) begin : g_reset_side
    side_copy #(.RESET_VALUE(1'b1)) u_rst (.clk(clk), .rst(rst), .enable(1'b1), .d(1'b0), .q(rst_side[side]));
    side_copy #(.RESET_VALUE(1'b1)) u_rst_por (
      .clk(clk), .rst(rst_por), .enable(1'b1), .d(1'b0), .q(rst_por_side[side])
    );
  end

  sync_bit #(.WIDTH(11)) u_status_sync (
    .clk(clk), .rst(rst_mid),
    .in({sending_data, on_osc, ttc_lost, frame_phase_ok_r, frame_phase_ok_l,
         !frame_r_rst, !frame_l_rst, pll_lock}),
    .out({sending_synced, on_osc_synced, ttc_lost_synced, phase_ok_synced,
          frame_running, lock_synced})
  );

  // FRAME CLOCK WATCH
  // Each frame domain flips a toggle in every cycle, with no reset, so that
  // it keeps going through a reset of its domain. A side whose toggle
  // has not changed for four core cycles is dropped, because a frame clock
  // that stops with its lock and reset looking good would leave 16 frozen
  // entries that match the target again every 256 crossings.
  localparam int ALIVE_CYCLES = 4;

  // The toggles take their start value from the configuration, not from a
  // reset, which would be a reset from another clock domain.
  logic       frame_toggle_l;
  logic       frame_toggle_r;
  logic [1:0] toggle_synced;
  logic [1:0] toggle_seen;
  logic [1:0] frame_alive;

  initial begin
    frame_toggle_l = 1'b0;
    frame_toggle_r = 1'b0;
  end

  always_ff @(posedge frame_l_clk) frame_toggle_l <= !frame_toggle_l;
  always_ff @(posedge frame_r_clk) frame_toggle_r <= !frame_toggle_r;

  sync_bit #(.WIDTH(2)) u_toggle_sync (.clk(clk), .rst(rst_mid), .in({frame_toggle_r, frame_toggle_l}), .out(toggle_synced));

  for (genvar side = 0; side < 2; side++) begin : g_watch
    logic [2:0] quiet_cycles;

    always_ff @(posedge clk or posedge rst_mid) begin
      if (rst_mid) begin
        toggle_seen[side] <= 1'b0;
        quiet_cycles      <= '0;
        frame_alive[side] <= 1'b1;
      end else begin
        toggle_seen[side] <= toggle_synced[side];
        if (toggle_synced[side] != toggle_seen[side]) begin
          quiet_cycles      <= '0;
          frame_alive[side] <= 1'b1;
        end else if (quiet_cycles != 3'(ALIVE_CYCLES)) begin
          quiet_cycles      <= quiet_cycles + 3'd1;
          frame_alive[side] <= quiet_cycles != 3'(ALIVE_CYCLES - 1);
        end else begin
          frame_alive[side] <= 1'b0;
        end
      end
    end
  end

  // A frame domain runs when its PLL is locked and it is out of reset. Its
  // buffer entries are trusted only once its phase is calibrated as well,
  // because the receivers write nothing before.
  logic [1:0] frame_up;
  logic [1:0] side_up;

  assign frame_up = lock_synced[1:0] & frame_running;
  assign side_up  = frame_up & phase_ok_synced & frame_alive;

  // TTC
  logic [1:0]  ph;
  logic [11:0] bcid;
  logic        core_phase_ok;
  logic        bcr_seen;
  logic        bc_reset;
  logic        l0_accept;
  logic        ec_reset;
  logic [31:0] bcr_count;
  logic [31:0] bcr_errors;
  logic [31:0] phase_errors;
  logic [1:0]  ttc_phase;
  logic [11:0] bcid_preset;

  /* verilator lint_off PINCONNECTEMPTY */
  ttc_unit u_ttc (
    .clk(clk), .rst(rst_mid), .rst_por(rst_por_mid), .pll_lock_c(pll_lock[2]),
    .phase_ref(phase_ref_c), .ttc_cmd(ttc_cmd), .ttc_lost(ttc_lost), .ttc_phase(ttc_phase), .bcid_preset(bcid_preset),
    .ph(ph), .crossing_start(), .bcid(bcid), .core_phase_ok(core_phase_ok), .bcr_seen(bcr_seen),
    .l0_accept(l0_accept), .bc_reset(bc_reset), .ec_reset(ec_reset),
    .bcr_count(bcr_count), .bcr_errors(bcr_errors), .phase_errors(phase_errors)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SIDE STATUS COPIES
  // The side status enters the flag of every link in the cycle it is used,
  // so each side takes it from a register of its own.
  logic [1:0] side_up_q;
  logic [1:0] frame_up_q;

  for (genvar side = 0; side < 2; side++) begin : g_side_up
    side_copy #(.WIDTH(2)) u_copy (
      .clk(clk), .rst(rst_mid), .enable(1'b1), .d({frame_up[side], side_up[side]}),
      .q({frame_up_q[side], side_up_q[side]})
    );
  end

  // REALIGNMENT SEQUENCE
  logic [5:0]    read_delay;
  logic          lookup_strobe;
  logic          form_strobe;
  logic [11:0]   form_bcid;
  logic          form_synced;
  logic [11:0]   read_bcid;
  logic          core_copy;
  realign_side_t realign_side [2];

  realign_seq u_realign (
    .clk(clk), .rst(rst_mid), .rst_por(rst_por_mid),
    .ph(ph), .bcid(bcid), .core_phase_ok(core_phase_ok), .bcr_seen(bcr_seen),
    .read_delay(read_delay), .side_up(side_up_q), .snap_pulse(core_copy),
    .lookup_strobe(lookup_strobe), .form_strobe(form_strobe), .form_bcid(form_bcid),
    .form_synced(form_synced), .read_bcid(read_bcid),
    .side_ctl(realign_side)
  );

  // SHARED CONTROL OF THE SLICES
  // The request of the local register branch is declared here, because the
  // spy, the histograms and the output spy take their nodes from it.
  reg_req_t   unit_req;
  reg_rsp_t   histogram_rsp;
  reg_rsp_t   spy_rsp;
  reg_rsp_t   output_spy_rsp;
  spy_side_t  spy_side [2];
  cell_side_t [1:0] cell_side;
  hist_side_t [1:0] hist_side;
  readout_side_t    ring_side [2];
  logic [35:0]      spy_data [NUM_LINKS];
  logic [NUM_LINKS-1:0][35:0] table_data;
  logic [NUM_LINKS-1:0][31:0] hist_data;
  logic [29:0]      ring_word [NUM_LINKS];

  spy_ctrl u_spy (
    .clk(clk), .rst(rst_mid), .rst_por(rst_por_mid),
    .lookup_strobe(lookup_strobe), .form_strobe(form_strobe),
    .form_bcid(form_bcid), .form_synced(form_synced),
    .side_ctl(spy_side), .access_data(spy_data),
    .node_req(unit_req), .node_rsp(spy_rsp)
  );

  logic        candidates_valid;
  logic [11:0] target_bcid;
  logic        target_synced;
  logic [3:0]  control_link;
  logic [7:0]  control_entry;
  logic        control_read;
  logic        control_read_done;
  logic [35:0] control_read_data;
  logic        control_write;
  logic [35:0] control_write_data;

  cell_ctrl u_cell (
    .clk(clk), .rst(rst_mid),
    .lookup_strobe(lookup_strobe), .form_strobe(form_strobe),
    .form_bcid(form_bcid), .form_synced(form_synced),
    .candidates_valid(candidates_valid), .target_bcid(target_bcid), .target_synced(target_synced),
    .control_link(control_link), .control_entry(control_entry),
    .control_read(control_read), .control_read_done(control_read_done),
    .control_read_data(control_read_data),
    .control_write(control_write), .control_write_data(control_write_data),
    .side_ctl(cell_side), .control_capture(table_data)
  );

  hist_ctrl u_hist (
    .clk(clk), .rst(rst_mid), .rst_por(rst_por_mid),
    .form_strobe(form_strobe),
    .node_req(unit_req), .node_rsp(histogram_rsp),
    .side_ctl(hist_side), .read_result(hist_data)
  );

  // LINK SLICES
  // Slices 0 to 6 sit on the left of the device and 7 to 13 on the right,
  // each beside its receiver and its block RAMs.
  reg_req_t             left_req;
  reg_req_t             right_req;
  reg_rsp_t             left_rsp  [LINKS_PER_SIDE];
  reg_rsp_t             right_rsp [LINKS_PER_SIDE];
  logic [NUM_LINKS-1:0] link_enable;
  candidate_t           candidates [NUM_LINKS];
  logic [NUM_LINKS-1:0][2:0] candidate_member;
  logic [NUM_LINKS-1:0]      candidate_full;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_slice
    localparam int SIDE = link / LINKS_PER_SIDE;
    localparam int SLOT = link % LINKS_PER_SIDE;

    logic     write_clk;
    reg_req_t node_req;
    reg_rsp_t node_rsp;

    if (SIDE == 0) begin : g_left
      assign write_clk      = frame_l_clk;
      assign node_req       = left_req;
      assign left_rsp[SLOT] = node_rsp;
    end else begin : g_right
      assign write_clk       = frame_r_clk;
      assign node_req        = right_req;
      assign right_rsp[SLOT] = node_rsp;
    end

    link_slice #(.LINK(link)) u_slice (
      .clk(clk), .rst_side(rst_side[SIDE]), .rst_por_side(rst_por_side[SIDE]),
      .write_clk(write_clk), .buf_we(buf_we[link]), .buf_addr(buf_addr[link]), .buf_data(buf_data[link]),
      .realign_ctl(realign_side[SIDE]), .spy_ctl(spy_side[SIDE]), .cell_ctl(cell_side[SIDE]),
      .hist_ctl(hist_side[SIDE]), .ring_ctl(ring_side[SIDE]),
      .side_up(side_up_q[SIDE]), .frame_up(frame_up_q[SIDE]), .link_enable(link_enable[link]),
      .candidate(candidates[link]), .candidate_member(candidate_member[link]),
      .candidate_full(candidate_full[link]),
      .ring_word(ring_word[link]), .spy_data(spy_data[link]), .table_data(table_data[link]),
      .hist_data(hist_data[link]),
      .node_req(node_req), .node_rsp(node_rsp),
      .link_status(link_status[link]), .label_seen(label_seen[link]), .counters(snap_counters[link]),
      .cfg_label(cfg_label[link]), .cfg_prbs(cfg_prbs[link]), .retrain_toggle(retrain_toggle[link])
    );
  end

  assign cfg_enable = link_enable;

  // SELECTION
  // Each side reduces its own seven candidates, and the middle joins them.
  side_result_t left_result;
  side_result_t right_result;
  winner_t      electron;
  winner_t      photon;
  winner_t      pi0;
  logic [11:0]  energy_sum;
  logic [3:0]   spd_count;
  logic [3:0]   lost_count;
  logic         result_valid;
  logic [11:0]  result_bcid;
  logic         result_synced;

  // Icarus cannot connect a slice of an unpacked array to a port, so each
  // side takes its own copy of the candidate wires.
  candidate_t left_candidates  [LINKS_PER_SIDE];
  candidate_t right_candidates [LINKS_PER_SIDE];

  for (genvar slot = 0; slot < LINKS_PER_SIDE; slot++) begin : g_side_candidates
    assign left_candidates[slot]  = candidates[slot];
    assign right_candidates[slot] = candidates[LINKS_PER_SIDE + slot];
  end

  select_side u_sel_left (
    .clk(clk), .candidates(left_candidates),
    .candidate_member(candidate_member[LINKS_PER_SIDE-1:0]),
    .candidate_full(candidate_full[LINKS_PER_SIDE-1:0]),
    .result_q(left_result)
  );

  select_side u_sel_right (
    .clk(clk), .candidates(right_candidates),
    .candidate_member(candidate_member[NUM_LINKS-1:LINKS_PER_SIDE]),
    .candidate_full(candidate_full[NUM_LINKS-1:LINKS_PER_SIDE]),
    .result_q(right_result)
  );

  select_middle u_sel_middle (
    .clk(clk), .rst(rst_mid),
    .left_result(left_result), .right_result(right_result),
    .candidates_valid(candidates_valid), .target_bcid(target_bcid), .target_synced(target_synced),
    .electron(electron), .photon(photon), .pi0(pi0),
    .energy_sum(energy_sum), .spd_count(spd_count), .lost_count(lost_count),
    .result_valid(result_valid), .result_bcid(result_bcid), .result_synced(result_synced)
  );

  // MESSAGE
  message_build u_message (
    .clk(clk), .rst(rst_mid),
    .ph(ph), .core_phase_ok(core_phase_ok), .ttc_lost(ttc_lost), .bc_reset(bc_reset),
    .bcid_preset(bcid_preset),
    .electron(electron), .photon(photon), .pi0(pi0),
    .energy_sum(energy_sum), .spd_count(spd_count), .lost_count(lost_count),
    .result_valid(result_valid), .result_bcid(result_bcid), .result_synced(result_synced),
    .handoff_message(handoff_message), .handoff_data(handoff_data), .handoff_bcr(handoff_bcr)
  );

  // OUTPUT SPY
  output_spy u_output_spy (
    .clk(clk), .rst(rst_mid), .rst_por(rst_por_mid),
    .ph(ph), .core_phase_ok(core_phase_ok),
    .result_valid(result_valid), .result_bcid(result_bcid), .result_synced(result_synced),
    .handoff_message(handoff_message),
    .node_req(unit_req), .node_rsp(output_spy_rsp)
  );


  // SNAPSHOT
  // Domains in order frame_l, frame_r, eth, osc. The osc domain runs from
  // power-on.
  logic       snapshot_start;
  logic       snap_busy;
  logic [4:0] snap_valid;
  logic [3:0] request_toggle;

  snapshot_ctrl u_snapshot (
    .clk(clk), .rst(rst_mid), .rst_por(rst_por_mid),
    .start(snapshot_start), .core_copy(core_copy),
    .domain_up({1'b1, eth_running, frame_up}),
    .request_toggle(request_toggle),
    .done_frame_l(snap_done_toggle[LINKS_PER_SIDE-1:0]),
    .done_frame_r(snap_done_toggle[NUM_LINKS-1:LINKS_PER_SIDE]),
    .done_eth(eth_snap_done_toggle), .done_osc(osc_snap_done_toggle),
    .busy(snap_busy), .valid(snap_valid)
  );

  assign snap_req_toggle     = {{LINKS_PER_SIDE{request_toggle[1]}}, {LINKS_PER_SIDE{request_toggle[0]}}};
  assign osc_snap_req_toggle = request_toggle[3];

  assign eth_snap_req_toggle = request_toggle[2];

  // REGISTER BUS
  // Node order on the local branch: global, table, readout, histograms, spy,
  // output spy.
  localparam int LOCAL_NODES = 6;

  reg_rsp_t local_rsp [LOCAL_NODES];
  reg_rsp_t global_rsp;
  reg_rsp_t table_rsp;
  reg_rsp_t readout_rsp;

  assign local_rsp[0] = global_rsp;
  assign local_rsp[1] = table_rsp;
  assign local_rsp[2] = readout_rsp;
  assign local_rsp[3] = histogram_rsp;
  assign local_rsp[4] = spy_rsp;
  assign local_rsp[5] = output_spy_rsp;

  core_regs #(.LOCAL_NODES(LOCAL_NODES), .EXT_NODES(3)) u_regs (
    .clk(clk), .rst(rst_mid), .rst_por(rst_por_mid),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_err(bus_err), .bus_rdata(bus_rdata),
    .local_req(unit_req), .local_rsp(local_rsp),
    .left_req(left_req), .left_rsp(left_rsp),
    .right_req(right_req), .right_rsp(right_rsp),
    .ext_req(ext_req), .ext_rsp(ext_rsp)
  );

  // Global node
  logic [10:0] status;
  logic [7:0]  l0_depth;

  assign status = {sending_synced, bcr_seen, phase_ok_synced, core_phase_ok,
                   lock_synced, on_osc_synced, ttc_lost_synced};

  reg_global #(
    .FIRMWARE_VERSION(FIRMWARE_VERSION), .IMAGE_FALLBACK(IMAGE_FALLBACK)
  ) u_global (
    .clk(clk), .rst(rst_mid), .rst_por(rst_por_mid),
    .node_req(unit_req), .node_rsp(global_rsp),
    .board_addr(board_addr), .status(status), .read_bcid(read_bcid),
    .bcr_count(bcr_count), .bcr_errors(bcr_errors), .phase_errors(phase_errors),
    .osc_ttc_losses(osc_ttc_losses), .osc_lock_losses(osc_lock_losses),
    .snapshot_start(snapshot_start), .core_copy(core_copy),
    .snap_busy(snap_busy), .snap_valid(snap_valid),
    .read_delay(read_delay), .ttc_phase(ttc_phase), .bcid_preset(bcid_preset),
    .link_enable(link_enable), .ttc_stable(cfg_ttc_stable), .l0_depth(l0_depth),
    .reset_core_toggle(reset_core_toggle), .reset_frame_l(cfg_reset_frame_l),
    .reset_frame_r(cfg_reset_frame_r), .reset_eth(cfg_reset_eth)
  );

  // Table node
  reg_table u_table (
    .clk(clk), .rst(rst_mid), .rst_por(rst_por_mid),
    .node_req(unit_req), .node_rsp(table_rsp),
    .control_link(control_link), .control_entry(control_entry),
    .control_read(control_read), .control_read_done(control_read_done),
    .control_read_data(control_read_data),
    .control_write(control_write), .control_write_data(control_write_data)
  );

  // READOUT
  // The rings sit in the slices. The readout unit gives them their addresses
  // through a register of each side and takes their words back.
  link_word_t no_words [NUM_LINKS];

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_no_word
    assign no_words[link] = '0;
  end

  readout_core #(.INTERNAL_RINGS(1'b0)) u_readout (
    .clk(clk), .rst(rst_mid), .rst_por(rst_por_mid),
    .ph(ph), .core_phase_ok(core_phase_ok),
    .l0_accept(l0_accept), .bc_reset(bc_reset), .ec_reset(ec_reset),
    .l0_depth(l0_depth), .ttc_lost(ttc_lost), .pll_lock_c(pll_lock[2]),
    .lookup_strobe(lookup_strobe), .form_strobe(form_strobe), .form_word(no_words),
    .candidates_valid(candidates_valid), .candidates(candidates),
    .result_valid(result_valid), .result_bcid(result_bcid),
    .energy_sum(energy_sum), .spd_count(spd_count), .lost_count(lost_count),
    .snap_pulse(core_copy),
    .side_ctl(ring_side), .ring_word(ring_word),
    .node_req(unit_req), .node_rsp(readout_rsp),
    .handoff_word(handoff_readout_word), .handoff_valid(handoff_readout_valid)
  );

endmodule
