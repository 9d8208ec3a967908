// Small design with core and frame clocks on which the flow's checks are shown to pass and to fail.
module board_top #(
  parameter logic IMAGE_FALLBACK = 1'b0
) (
  input  logic       ttc_clk, osc_clk,
  input  logic [3:0] ttc_cmd,
  output logic [3:0] led
);

  // PLL C
  logic core_clk, phase_c, feedback, locked;
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(5), .CLKOS_DIV(15), .CLKOS2_DIV(15),
            .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"),
            .CLKOP_CPHASE(4), .CLKOS_CPHASE(15), .CLKOS2_CPHASE(14), .FEEDBK_PATH("INT_OS2"))
    u_pll_c (.CLKI(ttc_clk), .CLKFB(feedback), .CLKINTFB(feedback), .CLKOP(core_clk), .CLKOS(phase_c),
             .LOCK(locked), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
             .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
             .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

  // PLL L AND THE FRAME CLOCK
  logic edge_pll, edge_clk, frame_clk, feedback_l;
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(2), .CLKOS2_DIV(14),
            .CLKOP_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"),
            .CLKOP_CPHASE(1), .CLKOS2_CPHASE(13), .FEEDBK_PATH("INT_OS2"))
    u_pll_l (.CLKI(ttc_clk), .CLKFB(feedback_l), .CLKINTFB(feedback_l), .CLKOP(edge_pll),
             .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
             .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
             .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));
  ECLKSYNCB u_eclk (.ECLKI(edge_pll), .STOP(1'b0), .ECLKO(edge_clk));
  CLKDIVF #(.DIV("3.5")) u_frame_div (.CLKI(edge_clk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(frame_clk));

  // The phase reference travels on a global like the clock that samples it.
  logic phase_global;
  DCCA u_phase_dcc (.CLKI(phase_c), .CE(1'b1), .CLKO(phase_global));

  // TTC COUNT, GRAY CODED
  logic [3:0] ttc_count, ttc_gray;
  always_ff @(posedge ttc_clk) begin
    ttc_count <= ttc_count + 4'd1;
    ttc_gray  <= ttc_count ^ (ttc_count >> 1);
  end

  // OSC MONITOR
  logic [3:0] gray_meta, gray_sync, gray_last;
  logic       lock_meta, lock_sync, stopped;
  always_ff @(posedge osc_clk) begin
    gray_meta <= ttc_gray;
    gray_sync <= gray_meta;
    gray_last <= gray_sync;
    lock_meta <= locked;
    lock_sync <= lock_meta;
    stopped   <= gray_sync == gray_last;
  end

  // CORE
  logic       status_meta, status_sync;
  logic [3:0] command_cmd;
  logic [2:0] reference_phase;
  logic [7:0] count;
  always_ff @(posedge core_clk) begin
    status_meta     <= stopped;
    status_sync     <= status_meta;
    command_cmd     <= ttc_cmd;
    reference_phase <= {reference_phase[1:0], phase_global};
    count           <= count + {7'd0, command_cmd[0] ^ reference_phase[2]};
  end

  // FRAME
  logic handoff_xfer, frame_word;
  always_ff @(posedge frame_clk) begin
    handoff_xfer <= count[0];
    frame_word   <= handoff_xfer ^ IMAGE_FALLBACK;
  end

  assign led = {lock_sync, status_sync, count[7], frame_word};

endmodule
