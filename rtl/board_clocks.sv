// Clock generation, reference selection, frame calibration and resets of the board.
module board_clocks
  import board_pkg::*;
#(
  parameter int ETH_GATE_LOG2 = 16   // osc cycles of the Ethernet clock gate, log2
) (
  input  logic        ttc_clk,
  input  logic        osc_clk,
  input  logic        eth_clk125,
  input  logic        eth_rx_clk,

  // core configuration and requests
  input  logic        reset_core_toggle,
  input  logic        cfg_reset_frame_l,
  input  logic        cfg_reset_frame_r,
  input  logic        cfg_reset_eth,
  input  logic [15:0] cfg_ttc_stable,
  input  logic        snap_req_toggle,

  // clock registers, core
  input  reg_req_t    node_req,
  output reg_rsp_t    node_rsp,

  // clocks
  output logic        edge_bank7_clk,     // left
  output logic        edge_bank6_clk,
  output logic        edge_bank2_clk,     // right
  output logic        edge_bank3_clk,
  output logic        frame_l_clk,
  output logic        frame_r_clk,
  output logic        core_clk,
  output logic        eth_tx_clk,

  // phase of each domain in the crossing
  output logic        phase_ref_c,        // to core, rises a quarter core cycle after E0
  output logic        frame_a_l,
  output logic        phase_ok_l,
  output logic        frame_a_r,
  output logic        phase_ok_r,

  // status, osc domain except the raw lock levels
  output logic [3:0]  pll_lock,           // L, R, C, E, unsynchronized
  output logic        ttc_lost,
  output logic        on_osc,
  output logic        snap_done_toggle,
  output logic [31:0] snap_ttc_losses,
  output logic [31:0] snap_lock_losses [4],

  // resets
  output logic        rst_osc,
  output logic        rst_por,
  output logic        rst_core,
  output logic        rst_frame_l,
  output logic        rst_frame_r,
  output logic        rst_eth_tx,
  output logic        rst_eth_rx
);

  // REFERENCE SELECT
  // The DCSC output must stay a net of this module and keep the global
  // attribute, or nextpnr leaves it off the global network and fails to
  // route it into the PLLs.
  logic dcs_modesel;
  logic dcs_sel;
  (* ECP5_IS_GLOBAL = 1 *) logic ref_clk;

  DCSC #(.DCSMODE("POS")) u_ref_select (
    .CLK0(ttc_clk), .CLK1(osc_clk), .SEL0(dcs_sel), .SEL1(1'b0), .MODESEL(dcs_modesel),
    .DCSOUT(ref_clk)
  );

  // PHASE STEPS
  // PHASESEL 0 picks CLKOS, the phase reference, on PLL L, R and C.
  logic [2:0] phase_dir;
  logic [2:0] phase_step;
  logic [2:0] phase_load;

  /* verilator lint_off PINCONNECTEMPTY */  // unused PLL outputs stay open

  // PLL L AND R
  // VCO 561.12 MHz. CLKOP is the edge clock, CLKOS2 the unshifted feedback at
  // 40.08 MHz, and CLKOS the phase reference, 4.5 VCO cycles (4.5 UI) late.
  logic edge_l_pll;
  logic feedback_l;
  logic phase_ref_l_pll;
  logic phase_ref_l;
  logic edge_r_pll;
  logic feedback_r;
  logic phase_ref_r_pll;
  logic phase_ref_r;

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OS2"), .DPHASE_SOURCE("ENABLED"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(2),   .CLKOP_CPHASE(1),   .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(14),  .CLKOS_CPHASE(17),  .CLKOS_FPHASE(4),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(14), .CLKOS2_CPHASE(13), .CLKOS2_FPHASE(0)
  ) u_pll_l (
    .CLKI(ref_clk), .CLKFB(feedback_l), .CLKINTFB(feedback_l),
    .CLKOP(edge_l_pll), .CLKOS(phase_ref_l_pll), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_lock[0]), .INTLOCK(), .REFCLK(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(phase_dir[0]),
    .PHASESTEP(phase_step[0]), .PHASELOADREG(phase_load[0]), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OS2"), .DPHASE_SOURCE("ENABLED"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(2),   .CLKOP_CPHASE(1),   .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(14),  .CLKOS_CPHASE(17),  .CLKOS_FPHASE(4),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(14), .CLKOS2_CPHASE(13), .CLKOS2_FPHASE(0)
  ) u_pll_r (
    .CLKI(ref_clk), .CLKFB(feedback_r), .CLKINTFB(feedback_r),
    .CLKOP(edge_r_pll), .CLKOS(phase_ref_r_pll), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_lock[1]), .INTLOCK(), .REFCLK(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(phase_dir[1]),
    .PHASESTEP(phase_step[1]), .PHASELOADREG(phase_load[1]), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // PLL C
  // VCO 601.2 MHz. CLKOS is 1.25 VCO cycles late, a quarter core cycle.
  logic feedback_c;
  logic phase_ref_c_pll;

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OS2"), .DPHASE_SOURCE("ENABLED"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(5),   .CLKOP_CPHASE(4),   .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(15),  .CLKOS_CPHASE(15),  .CLKOS_FPHASE(2),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(15), .CLKOS2_CPHASE(14), .CLKOS2_FPHASE(0)
  ) u_pll_c (
    .CLKI(ref_clk), .CLKFB(feedback_c), .CLKINTFB(feedback_c),
    .CLKOP(core_clk), .CLKOS(phase_ref_c_pll), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_lock[2]), .INTLOCK(), .REFCLK(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(phase_dir[2]),
    .PHASESTEP(phase_step[2]), .PHASELOADREG(phase_load[2]), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // PHASE REFERENCES
  // Each reference reaches its sampling register on a global, like the clock
  // that samples it. Through general routing it arrived 1.5 to 4.4 ns late,
  // outside the sampling window of the frame sides.
  DCCA u_phase_l (.CLKI(phase_ref_l_pll), .CE(1'b1), .CLKO(phase_ref_l));
  DCCA u_phase_r (.CLKI(phase_ref_r_pll), .CE(1'b1), .CLKO(phase_ref_r));
  DCCA u_phase_c (.CLKI(phase_ref_c_pll), .CE(1'b1), .CLKO(phase_ref_c));

  // PLL E
  // VCO 625 MHz, 125 MHz out with feedback from CLKOP.
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0)
  ) u_pll_e (
    .CLKI(eth_clk125), .CLKFB(eth_tx_clk), .CLKINTFB(),
    .CLKOP(eth_tx_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_lock[3]), .INTLOCK(), .REFCLK(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // EDGE CLOCKS
  // The edge clock of a bank reaches only the I/O logic of that bank, so every
  // bank has its own ECLKSYNCB. The divider of each side hangs on one of them.
  ECLKSYNCB u_eclk_bank7 (.ECLKI(edge_l_pll), .STOP(1'b0), .ECLKO(edge_bank7_clk));
  ECLKSYNCB u_eclk_bank6 (.ECLKI(edge_l_pll), .STOP(1'b0), .ECLKO(edge_bank6_clk));
  ECLKSYNCB u_eclk_bank2 (.ECLKI(edge_r_pll), .STOP(1'b0), .ECLKO(edge_bank2_clk));
  ECLKSYNCB u_eclk_bank3 (.ECLKI(edge_r_pll), .STOP(1'b0), .ECLKO(edge_bank3_clk));

  // FRAME CLOCKS
  logic clkdiv_rst_l;
  logic clkdiv_rst_r;
  logic clkdiv_alignwd_l;
  logic clkdiv_alignwd_r;

  CLKDIVF #(.DIV("3.5")) u_frame_l_div (
    .CLKI(edge_bank7_clk), .RST(clkdiv_rst_l), .ALIGNWD(clkdiv_alignwd_l), .CDIVX(frame_l_clk)
  );

  CLKDIVF #(.DIV("3.5")) u_frame_r_div (
    .CLKI(edge_bank2_clk), .RST(clkdiv_rst_r), .ALIGNWD(clkdiv_alignwd_r), .CDIVX(frame_r_clk)
  );

  // LOCK LEVELS
  logic [3:0] lock_osc;

  sync_bit #(.WIDTH(4)) u_lock_sync (.clk(osc_clk), .rst(rst_osc), .in(pll_lock), .out(lock_osc));

  // RESETS
  logic rst_ttc;
  logic rst_core_request;

  reset_ctrl u_reset (
    .clk(osc_clk), .lock_osc(lock_osc),
    .reset_core_toggle(reset_core_toggle), .reset_frame_l(cfg_reset_frame_l),
    .reset_frame_r(cfg_reset_frame_r), .reset_eth(cfg_reset_eth),
    .core_clk(core_clk), .frame_l_clk(frame_l_clk), .frame_r_clk(frame_r_clk),
    .eth_tx_clk(eth_tx_clk), .eth_rx_clk(eth_rx_clk), .ttc_clk(ttc_clk),
    .rst_osc(rst_osc), .rst_por(rst_por), .rst_core(rst_core_request),
    .rst_frame_l(rst_frame_l), .rst_frame_r(rst_frame_r),
    .rst_eth_tx(rst_eth_tx), .rst_eth_rx(rst_eth_rx), .rst_ttc(rst_ttc),
    .clkdiv_rst_l(clkdiv_rst_l), .clkdiv_rst_r(clkdiv_rst_r)
  );

  // CLOCK MONITOR
  logic        eth_count_toggle;
  logic [23:0] eth_tx_count;
  logic [23:0] eth_rx_count;

  clock_monitor #(.ETH_GATE_LOG2(ETH_GATE_LOG2)) u_monitor (
    .clk(osc_clk), .rst(rst_osc), .ttc_clk(ttc_clk), .ttc_rst(rst_ttc),
    .lock_osc(lock_osc), .cfg_ttc_stable(cfg_ttc_stable),
    .snap_req_toggle(snap_req_toggle), .snap_done_toggle(snap_done_toggle),
    .snap_ttc_losses(snap_ttc_losses), .snap_lock_losses(snap_lock_losses),
    .dcs_modesel(dcs_modesel), .dcs_sel(dcs_sel),
    .ttc_lost(ttc_lost), .on_osc(on_osc),
    .eth_tx_clk(eth_tx_clk), .eth_tx_rst(rst_eth_tx), .eth_rx_clk(eth_rx_clk), .eth_rx_rst(rst_eth_rx),
    .eth_count_toggle(eth_count_toggle), .eth_tx_count(eth_tx_count), .eth_rx_count(eth_rx_count)
  );

  // REFERENCE PHASE ADJUST
  // Each stepper restarts when its PLL loses lock, seen in osc, and loads the
  // stored setting again after the lock.
  logic [2:0] step_rst;
  /* verilator lint_off UNUSEDSIGNAL */  // core checks its own samples
  logic [2:0] ref_settled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       applied_c;
  logic [1:0] restart_cal;
  logic [1:0] samples_l;
  logic [1:0] samples_r;

  for (genvar p = 0; p < 3; p++) begin : g_step_reset
    sync_reset u_step_reset (.clk(core_clk), .in(!lock_osc[p]), .out(step_rst[p]));
  end

  phase_scan #(.ETH_GATE_LOG2(ETH_GATE_LOG2)) u_phase_scan (
    .clk(core_clk), .rst(rst_core), .rst_por(rst_por),
    .node_req(node_req), .node_rsp(node_rsp),
    .step_rst(step_rst), .phase_dir(phase_dir), .phase_step(phase_step), .phase_load(phase_load),
    .ref_settled(ref_settled), .restart_cal(restart_cal), .applied_c(applied_c),
    .phase_ref_c(phase_ref_c), .samples_l(samples_l), .samples_r(samples_r),
    .phase_ok_l(phase_ok_l), .phase_ok_r(phase_ok_r),
    .eth_count_toggle(eth_count_toggle), .eth_tx_count(eth_tx_count), .eth_rx_count(eth_rx_count)
  );

  // CORE RESET
  // Core leaves reset only once the stored setting of PLL C is in force after
  // its lock, so the crossing phase is never taken from an unadjusted
  // reference. The register is set at once and clears on core.
  always_ff @(posedge core_clk or posedge rst_core_request) begin
    if (rst_core_request) rst_core <= 1'b1;
    else                  rst_core <= !applied_c;
  end

  // FRAME CALIBRATION
  // While its reference moves, a side neither starts a calibration nor
  // checks its A samples. A written setting also restarts it. The settled
  // flags cross as plain register outputs and are inverted on the frame side.
  logic settled_l;
  logic settled_r;
  logic hold_l;
  logic hold_r;
  logic restart_l;
  logic restart_r;

  sync_bit u_hold_l (.clk(frame_l_clk), .rst(rst_frame_l), .in(ref_settled[0]), .out(settled_l));
  sync_bit u_hold_r (.clk(frame_r_clk), .rst(rst_frame_r), .in(ref_settled[1]), .out(settled_r));

  assign hold_l = !settled_l;
  assign hold_r = !settled_r;

  sync_bit u_restart_l (.clk(frame_l_clk), .rst(rst_frame_l), .in(restart_cal[0]), .out(restart_l));
  sync_bit u_restart_r (.clk(frame_r_clk), .rst(rst_frame_r), .in(restart_cal[1]), .out(restart_r));

  frame_phase_cal u_cal_l (
    .clk(frame_l_clk), .rst(rst_frame_l), .phase_ref(phase_ref_l), .hold(hold_l), .restart(restart_l),
    .frame_a(frame_a_l), .phase_ok(phase_ok_l), .clkdiv_alignwd(clkdiv_alignwd_l),
    .ref_samples(samples_l)
  );

  frame_phase_cal u_cal_r (
    .clk(frame_r_clk), .rst(rst_frame_r), .phase_ref(phase_ref_r), .hold(hold_r), .restart(restart_r),
    .frame_a(frame_a_r), .phase_ok(phase_ok_r), .clkdiv_alignwd(clkdiv_alignwd_r),
    .ref_samples(samples_r)
  );

endmodule
