// Signals inside board_top that the testbench reads or forces.
`ifndef TB_PATHS_SVH
`define TB_PATHS_SVH

`define TB_HOST          dut.u_host
`define TB_HOST_CLK      dut.u_host.clk
`define TB_CORE_RESET    dut.u_host.core_rst
`define TB_FRAME_L_RESET dut.u_clocks.rst_frame_l
`define TB_FRAME_R_RESET dut.u_clocks.rst_frame_r
`define TB_FLASH_CLK     dut.u_flash.u_mclk.MCLK

`endif
