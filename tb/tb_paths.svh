// Signals inside board_top that the testbench reads or forces.
`ifndef TB_PATHS_SVH
`define TB_PATHS_SVH

`define TB_HOST          dut.u_host
`define TB_HOST_CLK      dut.u_host.clk
`define TB_CORE_RESET    dut.u_host.core_rst
`define TB_FRAME_L_RESET dut.u_clocks.rst_frame_l
`define TB_FRAME_R_RESET dut.u_clocks.rst_frame_r
`define TB_FLASH_CLK     dut.u_flash.u_mclk.MCLK

// CLOCK FAULTS
// The frame clocks are forced at the divider output, because Icarus cannot
// force the board_top variable that a port drives. The mock board has no PLL
// or divider models, and the netlist run has not been tried with them, so a
// case with clock faults fails in both. A build may give other paths, which
// is how the checks of the clock faults are shown to fail.
`ifndef TB_PLL_L
`define TB_PLL_L         dut.u_clocks.u_pll_l
`endif
`ifndef TB_PLL_R
`define TB_PLL_R         dut.u_clocks.u_pll_r
`endif
`ifndef TB_FRAME_L_CLK
`define TB_FRAME_L_CLK   dut.u_clocks.u_frame_l_div.CDIVX
`endif
`ifndef TB_FRAME_R_CLK
`define TB_FRAME_R_CLK   dut.u_clocks.u_frame_r_div.CDIVX
`endif

// CORE PHASE
// The readout check of a core scan takes the stretches in which core could
// not see its accepts from the phase flag of the board.
`ifndef TB_CORE_PHASE_OK
`define TB_CORE_PHASE_OK dut.u_core.core_phase_ok
`endif

// LINK EYES
// The eye check reads the DELAYF, the edge clock and the lock of every link
// by name, and the phase watch the flag above, which only the RTL of
// board_top has.
`ifdef TB_NETLIST
`define TB_NO_CLOCK_FAULTS
`define TB_NO_LINK_EYES
`define TB_NO_CORE_PHASE_WATCH
`endif
`ifdef TB_MOCK_BOARD
`define TB_NO_CLOCK_FAULTS
`define TB_NO_LINK_EYES
`define TB_NO_CORE_PHASE_WATCH
`endif

`endif
