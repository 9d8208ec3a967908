// Pins, clocking, link I/O and the units of the selection board.
module board_top
  import board_pkg::*;
#(
  parameter logic [15:0] FIRMWARE_VERSION = 16'h0001,
  parameter logic        IMAGE_FALLBACK   = 1'b0
) (
  // LVDS, positive pins
  input  logic [2*NUM_LINKS-1:0]  link_rx_p,
  output logic [MESSAGE_PAIRS-1:0] msg_tx_p,
  output logic [1:0]              ro_tx_p,

  // TTC AND BOARD
  input  logic                    ttc_clk,
  input  logic                    osc_clk,
  input  logic [3:0]              ttc_cmd,
  input  logic [3:0]              board_addr,
  output logic [3:0]              led,

  // ETHERNET PHY
  input  logic                    eth_clk125,
  input  logic                    eth_rxc,
  input  logic [3:0]              eth_rxd,
  input  logic                    eth_rx_ctl,
  output logic                    eth_txc,
  output logic [3:0]              eth_txd,
  output logic                    eth_tx_ctl,
  output logic                    eth_mdc,
  inout  wire                     eth_mdio,
  output logic                    eth_rst_n,

  // CONFIGURATION FLASH
  output logic                    flash_cs_n,
  output logic                    flash_mosi,
  input  logic                    flash_miso,
  output logic                    flash_wp_n,
  output logic                    flash_hold_n
);

  // BANKS OF THE PIN PLAN
  // An edge clock reaches only the I/O logic of its own bank, so each link
  // and output pair takes the edge clock of the bank that the pin plan gives
  // it. Left: links 0 to 3 and message pairs 0 to 4 in bank 7, the rest in
  // bank 6. Right: links 7 to 10 and the readout in bank 2, the rest in bank 3.
  localparam int LEFT_BANK7_LINKS  = 4;
  localparam int RIGHT_BANK2_LINKS = 4;
  localparam int MSG_BANK7_PAIRS   = 5;

  // CLOCKS AND RESETS
  logic        edge_bank7_clk, edge_bank6_clk, edge_bank2_clk, edge_bank3_clk;
  logic        frame_l_clk, frame_r_clk, core_clk, eth_tx_clk;
  logic        phase_ref_c;
  logic        frame_a_l, phase_ok_l, frame_a_r, phase_ok_r;
  logic [3:0]  pll_lock;
  logic        ttc_lost, on_osc;
  logic        rst_osc, rst_por, rst_frame_l, rst_frame_r, rst_eth_tx, rst_eth_rx;
  /* verilator lint_off SYNCASYNCNET */  // host_port reads the core reset as a level to answer err
  logic        rst_core;
  logic        rst_core_mid;                     // rst_core as the core units see it
  /* verilator lint_on SYNCASYNCNET */

  logic        reset_core_toggle;
  logic        cfg_reset_frame_l, cfg_reset_frame_r, cfg_reset_eth;
  logic [15:0] cfg_ttc_stable;
  logic        osc_snap_req_toggle, osc_snap_done_toggle;
  logic [31:0] osc_ttc_losses;
  logic [31:0] osc_lock_losses [4];
  reg_req_t    ext_req;                // register nodes outside core: Ethernet, flash, clocks
  reg_rsp_t    ext_rsp [3];

  board_clocks u_clocks (
    .ttc_clk(ttc_clk), .osc_clk(osc_clk), .eth_clk125(eth_clk125), .eth_rx_clk(eth_rxc),
    .reset_core_toggle(reset_core_toggle), .cfg_reset_frame_l(cfg_reset_frame_l),
    .cfg_reset_frame_r(cfg_reset_frame_r), .cfg_reset_eth(cfg_reset_eth),
    .cfg_ttc_stable(cfg_ttc_stable), .snap_req_toggle(osc_snap_req_toggle),
    .edge_bank7_clk(edge_bank7_clk), .edge_bank6_clk(edge_bank6_clk),
    .edge_bank2_clk(edge_bank2_clk), .edge_bank3_clk(edge_bank3_clk),
    .frame_l_clk(frame_l_clk), .frame_r_clk(frame_r_clk), .core_clk(core_clk),
    .eth_tx_clk(eth_tx_clk), .phase_ref_c(phase_ref_c),
    .frame_a_l(frame_a_l), .phase_ok_l(phase_ok_l), .frame_a_r(frame_a_r), .phase_ok_r(phase_ok_r),
    .pll_lock(pll_lock), .ttc_lost(ttc_lost), .on_osc(on_osc),
    .snap_done_toggle(osc_snap_done_toggle), .snap_ttc_losses(osc_ttc_losses),
    .snap_lock_losses(osc_lock_losses),
    .rst_osc(rst_osc), .rst_por(rst_por), .rst_core(rst_core),
    .rst_frame_l(rst_frame_l), .rst_frame_r(rst_frame_r),
    .rst_eth_tx(rst_eth_tx), .rst_eth_rx(rst_eth_rx),
    .node_req(ext_req), .node_rsp(ext_rsp[2])
  );

  // LINK RECEIVERS
  logic [NUM_LINKS-1:0] buf_we;
  logic [3:0]           buf_addr [NUM_LINKS];
  entry_t               buf_data [NUM_LINKS];
  logic [31:0]          link_status [NUM_LINKS];
  logic [7:0]           label_seen [NUM_LINKS];
  logic [NUM_LINKS-1:0] link_locked;
  logic [NUM_LINKS-1:0] link_snap_req_toggle;
  logic [NUM_LINKS-1:0] link_snap_done_toggle;
  logic [6:0][31:0]     link_snap_counters [NUM_LINKS];
  logic [7:0]           cfg_label [NUM_LINKS];
  logic [NUM_LINKS-1:0] cfg_prbs;
  logic [NUM_LINKS-1:0] cfg_enable;
  logic [NUM_LINKS-1:0] retrain_toggle;

  for (genvar n = 0; n < NUM_LINKS; n++) begin : g_link
    localparam bit LEFT = (n < LINKS_PER_SIDE);
    localparam bit FIRST_BANK = LEFT ? (n < LEFT_BANK7_LINKS)
                                     : (n < LINKS_PER_SIDE + RIGHT_BANK2_LINKS);

    logic       edge_clk;
    logic       frame_clk;
    logic       frame_rst;
    logic       frame_a;
    logic       phase_ok;
    logic [6:0] pair0_bits, pair1_bits;
    logic [1:0] iddr_alignwd;
    logic [1:0] delay_loadn, delay_move, delay_direction, delay_cflag;

    if (LEFT) begin : g_left
      assign edge_clk  = FIRST_BANK ? edge_bank7_clk : edge_bank6_clk;
      assign frame_clk = frame_l_clk;
      assign frame_rst = rst_frame_l;
      assign frame_a   = frame_a_l;
      assign phase_ok  = phase_ok_l;
    end else begin : g_right
      assign edge_clk  = FIRST_BANK ? edge_bank2_clk : edge_bank3_clk;
      assign frame_clk = frame_r_clk;
      assign frame_rst = rst_frame_r;
      assign frame_a   = frame_a_r;
      assign phase_ok  = phase_ok_r;
    end

    link_io u_link_io (
      .edge_clk(edge_clk), .frame_clk(frame_clk), .rst(frame_rst),
      .pad(link_rx_p[2*n+1:2*n]),
      .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
      .delay_cflag(delay_cflag), .iddr_alignwd(iddr_alignwd),
      .pair0_bits(pair0_bits), .pair1_bits(pair1_bits)
    );

    link_rx u_link (
      .clk(frame_clk), .rst(frame_rst), .frame_a(frame_a), .phase_ok(phase_ok),
      .pair0_bits(pair0_bits), .pair1_bits(pair1_bits), .iddr_alignwd(iddr_alignwd),
      .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
      .delay_cflag(delay_cflag),
      .cfg_label(cfg_label[n]), .cfg_prbs(cfg_prbs[n]), .cfg_enable(cfg_enable[n]),
      .retrain_toggle(retrain_toggle[n]),
      .buf_we(buf_we[n]), .buf_addr(buf_addr[n]), .buf_data(buf_data[n]),
      .link_status(link_status[n]), .label_seen(label_seen[n]), .locked(link_locked[n]),
      .snap_req_toggle(link_snap_req_toggle[n]), .snap_done_toggle(link_snap_done_toggle[n]),
      .snap_parity_errors(link_snap_counters[n][0]), .snap_type_errors(link_snap_counters[n][1]),
      .snap_bcid_errors(link_snap_counters[n][2]), .snap_label_errors(link_snap_counters[n][3]),
      .snap_lock_losses(link_snap_counters[n][4]), .snap_prbs_errors(link_snap_counters[n][5]),
      .snap_words(link_snap_counters[n][6])
    );
  end

  // REGISTER PROTOCOL, eth_tx
  logic        udp_rx_valid, udp_rx_ready, udp_rx_last;
  logic [7:0]  udp_rx_data;
  logic [47:0] udp_rx_src_mac;
  logic [31:0] udp_rx_src_ip;
  logic [15:0] udp_rx_src_port;
  logic        udp_tx_valid, udp_tx_ready, udp_tx_last;
  logic [7:0]  udp_tx_data;
  logic [15:0] udp_tx_length;
  logic [47:0] udp_tx_dst_mac;
  logic [31:0] udp_tx_dst_ip;
  logic [15:0] udp_tx_dst_port;
  logic [15:0] boot_number;
  logic        eth_snap_req_toggle, eth_snap_done_toggle, eth_running;

  logic        access_start, access_we, access_ready, access_done, access_err;
  logic [19:0] access_addr;
  logic [31:0] access_wdata, access_rdata;

  reg_protocol u_reg_protocol (
    .clk(eth_tx_clk), .rst(rst_eth_tx), .rst_por(rst_por),
    .udp_rx_valid(udp_rx_valid), .udp_rx_ready(udp_rx_ready), .udp_rx_data(udp_rx_data),
    .udp_rx_last(udp_rx_last), .udp_rx_src_mac(udp_rx_src_mac), .udp_rx_src_ip(udp_rx_src_ip),
    .udp_rx_src_port(udp_rx_src_port),
    .udp_tx_valid(udp_tx_valid), .udp_tx_ready(udp_tx_ready), .udp_tx_data(udp_tx_data),
    .udp_tx_last(udp_tx_last), .udp_tx_length(udp_tx_length), .udp_tx_dst_mac(udp_tx_dst_mac),
    .udp_tx_dst_ip(udp_tx_dst_ip), .udp_tx_dst_port(udp_tx_dst_port),
    .access_start(access_start), .access_we(access_we), .access_addr(access_addr),
    .access_wdata(access_wdata), .access_ready(access_ready), .access_done(access_done),
    .access_err(access_err), .access_rdata(access_rdata),
    .boot_number(boot_number)
  );

  // REGISTER BUS MASTERS
  // The Ethernet bridge and the JTAG bridge on the user register ER1 share
  // the host port through the arbiter. The testbench can also force the
  // sim_* wires inside u_host, which override both masters, and read the
  // answer there.
  logic        eth_bus_req, eth_bus_we, eth_bus_ack, eth_bus_err;
  logic [19:0] eth_bus_addr;
  logic [31:0] eth_bus_wdata, eth_bus_rdata;

  reg_bridge u_reg_bridge (
    .eth_clk(eth_tx_clk), .eth_rst(rst_eth_tx),
    .access_start(access_start), .access_we(access_we), .access_addr(access_addr),
    .access_wdata(access_wdata), .access_ready(access_ready), .access_done(access_done),
    .access_err(access_err), .access_rdata(access_rdata),
    .core_clk(core_clk), .core_rst(rst_por),
    .bridge_req(eth_bus_req), .bridge_we(eth_bus_we), .bridge_addr(eth_bus_addr),
    .bridge_wdata(eth_bus_wdata), .bridge_ack(eth_bus_ack), .bridge_err(eth_bus_err),
    .bridge_rdata(eth_bus_rdata)
  );

  logic        jtck, jtdi, jshift, jupdate, jrstn, jce1, jtdo1;
  logic        jtag_req, jtag_we, jtag_ack, jtag_err;
  logic [19:0] jtag_addr;
  logic [31:0] jtag_wdata, jtag_rdata;

  // TCK, TMS, TDI and TDO are the dedicated configuration pins and have no
  // port here.
  /* verilator lint_off PINCONNECTEMPTY */
  JTAGG u_jtag (
    .TCK(), .TMS(), .TDI(), .TDO(),
    .JTDO1(jtdo1), .JTDO2(1'b0), .JTDI(jtdi), .JTCK(jtck), .JSHIFT(jshift), .JUPDATE(jupdate),
    .JRSTN(jrstn), .JCE1(jce1), .JCE2(), .JRTI1(), .JRTI2()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  jtag_bridge u_jtag_bridge (
    .clk(core_clk), .rst(rst_por),
    .jtck(jtck), .jtdi(jtdi), .jshift(jshift), .jupdate(jupdate), .jrstn(jrstn), .jce1(jce1),
    .jtdo1(jtdo1),
    .bridge_req(jtag_req), .bridge_we(jtag_we), .bridge_addr(jtag_addr), .bridge_wdata(jtag_wdata),
    .bridge_ack(jtag_ack), .bridge_err(jtag_err), .bridge_rdata(jtag_rdata)
  );

  logic        host_req, host_we;
  logic [19:0] host_addr;
  logic [31:0] host_wdata;
  logic        sim_ack, sim_err;
  logic [31:0] sim_rdata;

  bus_arbiter u_bus_arbiter (
    .clk(core_clk), .rst(rst_por),
    .eth_req(eth_bus_req), .eth_we(eth_bus_we), .eth_addr(eth_bus_addr), .eth_wdata(eth_bus_wdata),
    .eth_ack(eth_bus_ack), .eth_err(eth_bus_err), .eth_rdata(eth_bus_rdata),
    .jtag_req(jtag_req), .jtag_we(jtag_we), .jtag_addr(jtag_addr), .jtag_wdata(jtag_wdata),
    .jtag_ack(jtag_ack), .jtag_err(jtag_err), .jtag_rdata(jtag_rdata),
    .host_req(host_req), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
    .host_ack(sim_ack), .host_err(sim_err), .host_rdata(sim_rdata)
  );

  logic        bus_req, bus_we, bus_ack, bus_err;
  logic [19:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;

  host_port u_host (
    .clk(core_clk), .rst(rst_por), .core_rst(rst_core_mid),
    .bridge_req(host_req), .bridge_we(host_we), .bridge_addr(host_addr), .bridge_wdata(host_wdata),
    .bridge_ack(sim_ack), .bridge_err(sim_err), .bridge_rdata(sim_rdata),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_err(bus_err), .bus_rdata(bus_rdata)
  );

  // CORE
  logic [MESSAGE_BITS-1:0] handoff_message;
  logic                    handoff_data;
  logic                    handoff_bcr;
  logic                    sending_data;
  logic [WORD_BITS-1:0]    handoff_readout_word;
  logic                    handoff_readout_valid;

  board_core #(.FIRMWARE_VERSION(FIRMWARE_VERSION), .IMAGE_FALLBACK(IMAGE_FALLBACK)) u_core (
    .clk(core_clk), .rst(rst_core), .rst_por(rst_por), .rst_mid(rst_core_mid),
    .frame_l_clk(frame_l_clk), .frame_l_rst(rst_frame_l),
    .frame_r_clk(frame_r_clk), .frame_r_rst(rst_frame_r),
    .buf_we(buf_we), .buf_addr(buf_addr), .buf_data(buf_data),
    .link_status(link_status), .label_seen(label_seen),
    .snap_req_toggle(link_snap_req_toggle), .snap_done_toggle(link_snap_done_toggle),
    .snap_counters(link_snap_counters),
    .cfg_label(cfg_label), .cfg_prbs(cfg_prbs), .cfg_enable(cfg_enable),
    .retrain_toggle(retrain_toggle),
    .pll_lock(pll_lock), .frame_phase_ok_l(phase_ok_l), .frame_phase_ok_r(phase_ok_r),
    .ttc_lost(ttc_lost), .on_osc(on_osc),
    .osc_snap_req_toggle(osc_snap_req_toggle), .osc_snap_done_toggle(osc_snap_done_toggle),
    .osc_ttc_losses(osc_ttc_losses), .osc_lock_losses(osc_lock_losses),
    .cfg_ttc_stable(cfg_ttc_stable),
    .ttc_cmd(ttc_cmd[2:0]), .phase_ref_c(phase_ref_c),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_err(bus_err), .bus_rdata(bus_rdata),
    .ext_req(ext_req), .ext_rsp(ext_rsp),
    .reset_core_toggle(reset_core_toggle), .cfg_reset_frame_l(cfg_reset_frame_l),
    .cfg_reset_frame_r(cfg_reset_frame_r), .cfg_reset_eth(cfg_reset_eth),
    .board_addr(board_addr), .sending_data(sending_data),
    .handoff_message(handoff_message), .handoff_data(handoff_data), .handoff_bcr(handoff_bcr),
    .handoff_readout_word(handoff_readout_word), .handoff_readout_valid(handoff_readout_valid),
    .eth_snap_req_toggle(eth_snap_req_toggle), .eth_snap_done_toggle(eth_snap_done_toggle),
    .eth_running(eth_running)
  );

  // OUTPUT SERIALIZERS
  // The gearboxes are never reset, because a reset would drive the pairs low
  // instead of the IDLE word that message_tx keeps selected through a reset
  // of frame_l.
  logic [6:0] msg_frames [MESSAGE_PAIRS];
  logic [6:0] ro_frames [2];

  message_tx u_message_tx (
    .clk(frame_l_clk), .rst(rst_frame_l), .frame_a(frame_a_l), .phase_ok(phase_ok_l),
    .ttc_lost(ttc_lost),
    .handoff_message(handoff_message), .handoff_data(handoff_data), .handoff_bcr(handoff_bcr),
    .pair_frames(msg_frames), .sending_data(sending_data)
  );

  readout_tx u_readout_tx (
    .clk(frame_r_clk), .rst(rst_frame_r), .frame_a(frame_a_r), .phase_ok(phase_ok_r), .ttc_lost(ttc_lost),
    .handoff_word(handoff_readout_word), .handoff_valid(handoff_readout_valid), .pair_frames(ro_frames)
  );

  // The serializers drive nets, which are then copied to the ports, because
  // Icarus does not take port bits of a variable from a generate loop.
  wire [MESSAGE_PAIRS-1:0] msg_serial;
  wire [1:0]               ro_serial;

  // Pairs 0 to 4 sit in bank 7, the rest in bank 6
  localparam logic [MESSAGE_PAIRS-1:0] MSG_IN_BANK7 = (1 << MSG_BANK7_PAIRS) - 1;

  for (genvar pair = 0; pair < MESSAGE_PAIRS; pair++) begin : g_msg_pair
    wire [6:0] frame = msg_frames[pair];
    wire       serial;

    ODDR71B u_oddr (
      .SCLK(frame_l_clk), .ECLK(MSG_IN_BANK7[pair] ? edge_bank7_clk : edge_bank6_clk), .RST(1'b0),
      .D0(frame[6]), .D1(frame[5]), .D2(frame[4]), .D3(frame[3]),
      .D4(frame[2]), .D5(frame[1]), .D6(frame[0]), .Q(serial)
    );

    assign msg_serial[pair] = serial;
  end

  for (genvar k = 0; k < 2; k++) begin : g_ro_pair
    wire [6:0] frame = ro_frames[k];
    wire       serial;

    ODDR71B u_oddr (
      .SCLK(frame_r_clk), .ECLK(edge_bank2_clk), .RST(1'b0),
      .D0(frame[6]), .D1(frame[5]), .D2(frame[4]), .D3(frame[3]),
      .D4(frame[2]), .D5(frame[1]), .D6(frame[0]), .Q(serial)
    );

    assign ro_serial[k] = serial;
  end

  assign msg_tx_p = msg_serial;
  assign ro_tx_p  = ro_serial;

  // ETHERNET
  eth_port u_eth (
    .tx_clk(eth_tx_clk), .rst_tx(rst_eth_tx), .rst_rx(rst_eth_rx),
    .core_clk(core_clk), .rst_core(rst_core_mid), .rst_por(rst_por), .board_addr(board_addr),
    .node_req(ext_req), .node_rsp(ext_rsp[0]),
    .snap_req_toggle(eth_snap_req_toggle), .snap_done_toggle(eth_snap_done_toggle),
    .eth_running(eth_running), .boot_number(boot_number),
    .udp_rx_valid(udp_rx_valid), .udp_rx_ready(udp_rx_ready), .udp_rx_data(udp_rx_data),
    .udp_rx_last(udp_rx_last), .udp_rx_src_mac(udp_rx_src_mac), .udp_rx_src_ip(udp_rx_src_ip),
    .udp_rx_src_port(udp_rx_src_port),
    .udp_tx_valid(udp_tx_valid), .udp_tx_ready(udp_tx_ready), .udp_tx_data(udp_tx_data),
    .udp_tx_last(udp_tx_last), .udp_tx_length(udp_tx_length), .udp_tx_dst_mac(udp_tx_dst_mac),
    .udp_tx_dst_ip(udp_tx_dst_ip), .udp_tx_dst_port(udp_tx_dst_port),
    .eth_rxc(eth_rxc), .eth_rxd(eth_rxd), .eth_rx_ctl(eth_rx_ctl),
    .eth_txc(eth_txc), .eth_txd(eth_txd), .eth_tx_ctl(eth_tx_ctl),
    .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n)
  );

  // CONFIGURATION FLASH
  flash_ctrl u_flash (
    .clk(core_clk), .rst(rst_core_mid), .rst_por(rst_por),
    .node_req(ext_req), .node_rsp(ext_rsp[1]),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
    .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n)
  );

  // LEDS
  // Each source is synchronized to osc, which runs whatever else is stopped.
  logic [3:0]           pll_lock_osc;
  logic [NUM_LINKS-1:0] link_locked_osc;
  logic [NUM_LINKS-1:0] link_enable_osc;
  logic                 sending_data_osc;

  sync_bit #(.WIDTH(4)) u_led_locks (
    .clk(osc_clk), .rst(rst_osc), .in(pll_lock), .out(pll_lock_osc)
  );

  sync_bit #(.WIDTH(2 * NUM_LINKS + 1)) u_led_links (
    .clk(osc_clk), .rst(rst_osc), .in({sending_data, cfg_enable, link_locked}),
    .out({sending_data_osc, link_enable_osc, link_locked_osc})
  );

  always_ff @(posedge osc_clk or posedge rst_osc) begin
    if (rst_osc) begin
      led <= '0;
    end else begin
      led[0] <= ~ttc_lost;
      led[1] <= &pll_lock_osc;
      led[2] <= &(link_locked_osc | ~link_enable_osc);
      led[3] <= sending_data_osc;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ttc_cmd[3];  // spare command
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
