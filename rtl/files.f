rtl/board_pkg.sv
rtl/eth_pkg.sv
rtl/cdc.sv
rtl/side_copy.sv
rtl/reset_ctrl.sv
rtl/clock_monitor.sv
rtl/frame_phase_cal.sv
rtl/phase_scan.sv
rtl/board_clocks.sv
rtl/link_io.sv
rtl/link_tap.sv
rtl/link_counters.sv
rtl/prbs7_check.sv
rtl/link_pair.sv
rtl/link_rx.sv
rtl/realign_buffer.sv
rtl/realign_seq.sv
rtl/realign_link.sv
rtl/realign.sv
rtl/hist_ctrl.sv
rtl/hist_link.sv
rtl/histogram.sv
rtl/cell_ctrl.sv
rtl/cell_link.sv
rtl/cell_path.sv
rtl/ttc_unit.sv
rtl/select_side.sv
rtl/select_middle.sv
rtl/selection.sv
rtl/message_build.sv
rtl/l0_ring.sv
rtl/readout_core.sv
rtl/snapshot_ctrl.sv
rtl/reg_global.sv
rtl/reg_link.sv
rtl/reg_table.sv
rtl/core_regs.sv
rtl/host_port.sv
rtl/spy_ctrl.sv
rtl/spy_link.sv
rtl/spy.sv
rtl/output_spy.sv
rtl/link_slice.sv
rtl/board_core.sv
rtl/message_tx.sv
rtl/readout_tx.sv
rtl/eth_rgmii_rx.sv
rtl/eth_rgmii_tx.sv
rtl/eth_rx_check.sv
rtl/eth_read_ahead.sv
rtl/eth_frame_fifo.sv
rtl/eth_stack.sv
rtl/eth_mac_tx.sv
rtl/eth_mdio.sv
rtl/eth_regs.sv
rtl/eth_mac.sv
rtl/eth_port.sv
rtl/flash_ctrl.sv
rtl/jtag_bridge.sv
rtl/reg_protocol.sv
rtl/reg_bridge.sv
rtl/bus_arbiter.sv
rtl/board_top.sv
