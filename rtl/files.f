rtl/board_pkg.sv
rtl/cdc.sv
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
rtl/realign.sv
rtl/cell_path.sv
rtl/ttc_unit.sv
rtl/selection.sv
rtl/message_build.sv
rtl/readout_core.sv
rtl/snapshot_ctrl.sv
rtl/reg_global.sv
rtl/reg_link.sv
rtl/reg_table.sv
rtl/core_regs.sv
rtl/host_port.sv
rtl/board_core.sv
rtl/message_tx.sv
rtl/readout_tx.sv
rtl/eth_stub.sv
rtl/flash_stub.sv
rtl/jtag_bridge.sv
rtl/board_top.sv
