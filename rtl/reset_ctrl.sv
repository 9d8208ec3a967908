// Power-on reset and the per-domain resets of the board, run on the oscillator.
module reset_ctrl #(
  parameter int POWER_ON_CYCLES   = 256,
  parameter int CORE_PULSE_CYCLES = 16
) (
  input  logic       clk,                // osc
  input  logic [3:0] lock_osc,           // PLL L, R, C, E, synchronized to osc

  // RESET register, core domain
  input  logic       reset_core_toggle,  // flips once per write of RESET.core
  input  logic       reset_frame_l,      // levels, held while the bit is 1
  input  logic       reset_frame_r,
  input  logic       reset_eth,

  // destination clocks
  input  logic       core_clk,
  input  logic       frame_l_clk,
  input  logic       frame_r_clk,
  input  logic       eth_tx_clk,
  input  logic       eth_rx_clk,
  input  logic       ttc_clk,

  output logic       rst_osc,
  output logic       rst_por,            // core, power-on only
  output logic       rst_core,
  output logic       rst_frame_l,
  output logic       rst_frame_r,
  output logic       rst_eth_tx,
  output logic       rst_eth_rx,
  output logic       rst_ttc,
  output logic       clkdiv_rst_l,       // CLKDIVF resets, osc
  output logic       clkdiv_rst_r
);

  localparam int POWER_ON_BITS = $clog2(POWER_ON_CYCLES + 1);
  localparam int PULSE_BITS    = $clog2(CORE_PULSE_CYCLES + 1);

  // POWER-ON RESET
  // These three registers take their values from the configuration of the
  // device (GSR), which is the only reset the osc domain has. They are the
  // only registers of the board with intended power-on values. The ttc
  // counter of the monitor leaves reset halfway through, so that it already
  // counts when the monitor starts to watch it.
  /* verilator lint_off PROCASSINIT */  // power-on values from the configuration, no reset exists
  logic [POWER_ON_BITS-1:0] power_on_count = '0;
  logic                     power_on_done  = 1'b0;
  logic                     ttc_request    = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!power_on_done) begin
      power_on_count <= power_on_count + 1'b1;
      if (power_on_count == POWER_ON_BITS'(POWER_ON_CYCLES / 2)) ttc_request <= 1'b0;
      if (power_on_count == POWER_ON_BITS'(POWER_ON_CYCLES - 1)) power_on_done <= 1'b1;
    end
  end

  sync_reset u_osc_reset (.clk(clk), .in(~power_on_done), .out(rst_osc));

  // REGISTER REQUESTS
  logic core_request_pulse;
  logic core_request_level;

  sync_toggle u_core_request (
    .clk(clk), .rst(rst_osc), .toggle_in(reset_core_toggle),
    .level(core_request_level), .pulse(core_request_pulse)
  );

  logic [2:0] level_requests;

  sync_bit #(.WIDTH(3)) u_level_requests (
    .clk(clk), .rst(rst_osc),
    .in({reset_eth, reset_frame_r, reset_frame_l}),
    .out(level_requests)
  );

  // CORE PULSE
  logic [PULSE_BITS-1:0] core_pulse_count;

  always_ff @(posedge clk or posedge rst_osc) begin
    if (rst_osc) core_pulse_count <= '0;
    else if (core_request_pulse) core_pulse_count <= PULSE_BITS'(CORE_PULSE_CYCLES);
    else if (core_pulse_count != '0) core_pulse_count <= core_pulse_count - 1'b1;
  end

  // DOMAIN REQUESTS
  // Each request is a register, so the asynchronous inputs of the reset
  // synchronizers never see a combinational glitch.
  logic request_por;
  logic request_core;
  logic request_frame_l;
  logic request_frame_r;
  logic request_eth_tx;
  logic request_eth_rx;

  always_ff @(posedge clk or posedge rst_osc) begin
    if (rst_osc) begin
      request_por     <= 1'b1;
      request_core    <= 1'b1;
      request_frame_l <= 1'b1;
      request_frame_r <= 1'b1;
      request_eth_tx  <= 1'b1;
      request_eth_rx  <= 1'b1;
      clkdiv_rst_l    <= 1'b1;
      clkdiv_rst_r    <= 1'b1;
    end else begin
      request_por     <= 1'b0;
      request_core    <= ~lock_osc[2] | (core_pulse_count != '0);
      request_frame_l <= ~lock_osc[0] | level_requests[0];
      request_frame_r <= ~lock_osc[1] | level_requests[1];
      request_eth_tx  <= ~lock_osc[3] | level_requests[2];
      request_eth_rx  <= level_requests[2];
      clkdiv_rst_l    <= ~lock_osc[0];
      clkdiv_rst_r    <= ~lock_osc[1];
    end
  end

  // RELEASE IN EACH DOMAIN
  sync_reset u_por_reset     (.clk(core_clk),    .in(request_por),     .out(rst_por));
  sync_reset u_core_reset    (.clk(core_clk),    .in(request_core),    .out(rst_core));
  sync_reset u_frame_l_reset (.clk(frame_l_clk), .in(request_frame_l), .out(rst_frame_l));
  sync_reset u_frame_r_reset (.clk(frame_r_clk), .in(request_frame_r), .out(rst_frame_r));
  sync_reset u_eth_tx_reset  (.clk(eth_tx_clk),  .in(request_eth_tx),  .out(rst_eth_tx));
  sync_reset u_eth_rx_reset  (.clk(eth_rx_clk),  .in(request_eth_rx),  .out(rst_eth_rx));
  sync_reset u_ttc_reset     (.clk(ttc_clk),     .in(ttc_request),     .out(rst_ttc));

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = core_request_level;  // the pulse output is the one used
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
