// Ethernet MAC and stack behind the RGMII cells, with MDIO and the register node.
module eth_mac
  import board_pkg::*;
#(
  parameter int POWER_ON_BITS = 21
) (
  // CLOCKS AND RESETS
  input  logic              tx_clk,           // eth_tx, PLL E
  input  logic              rst_tx,
  input  logic              rst_rx,           // eth_rx, released on rx_clk
  input  logic              core_clk,
  input  logic              rst_core,
  input  logic              rst_por,

  input  logic [3:0]        board_addr,       // pins

  // REGISTER NODE AND SNAPSHOT, core
  input  reg_req_t          node_req,
  output reg_rsp_t          node_rsp,
  input  logic              snap_req_toggle,
  output logic              snap_done_toggle, // eth_tx, to the eth slot of the snapshot
  output logic              eth_running,      // core, eth_tx out of reset, for the snapshot
  input  logic [15:0]       boot_number,      // eth_tx

  // REGISTER PROTOCOL, eth_tx
  output logic              udp_rx_valid,
  input  logic              udp_rx_ready,
  output logic [7:0]        udp_rx_data,
  output logic              udp_rx_last,
  output logic [47:0]       udp_rx_src_mac,
  output logic [31:0]       udp_rx_src_ip,
  output logic [15:0]       udp_rx_src_port,

  input  logic              udp_tx_valid,
  output logic              udp_tx_ready,
  input  logic [7:0]        udp_tx_data,
  input  logic              udp_tx_last,
  input  logic [15:0]       udp_tx_length,
  input  logic [47:0]       udp_tx_dst_mac,
  input  logic [31:0]       udp_tx_dst_ip,
  input  logic [15:0]       udp_tx_dst_port,

  // RGMII CELLS
  input  logic              rx_clk,           // eth_rx, eth_rxc through the clock tree
  input  logic [7:0]        rx_data,
  input  logic              rx_valid,
  input  logic              rx_error,
  output logic [7:0]        tx_data,
  output logic              tx_enable,

  // PHY MANAGEMENT
  output logic              eth_mdc,
  output logic              mdio_out,
  output logic              mdio_enable,
  input  logic              mdio_in,
  output logic              eth_rst_n
);

  // RECEIVE, eth_rx
  logic             write_valid;
  logic [8:0]       write_data;
  logic             write_commit;
  logic             write_discard;
  logic             write_full;
  logic             rx_done_toggle;
  logic [6:0][31:0] rx_counters;

  eth_rx_check u_rx_check (
    .clk(rx_clk), .rst(rst_rx), .board_addr(board_addr),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error),
    .write_valid(write_valid), .write_data(write_data), .write_commit(write_commit),
    .write_discard(write_discard), .write_full(write_full),
    .snap_req_toggle(snap_req_toggle), .snap_done_toggle(rx_done_toggle), .snap_counters(rx_counters)
  );

  // FRAME BUFFER, eth_rx to eth_tx
  logic       read_valid;
  logic [8:0] read_data;
  logic       read_take;

  eth_frame_fifo u_fifo (
    .write_clk(rx_clk), .write_rst(rst_rx), .write_valid(write_valid), .write_data(write_data),
    .write_commit(write_commit), .write_discard(write_discard), .write_full(write_full),
    .read_clk(tx_clk), .read_rst(rst_tx), .read_valid(read_valid), .read_data(read_data),
    .read_take(read_take)
  );

  // STACK AND TRANSMIT, eth_tx
  logic             frame_valid;
  logic [7:0]       frame_data;
  logic             frame_last;
  logic             frame_take;
  logic             underrun;
  logic [5:0][31:0] tx_counters;
  logic             rx_missing;

  eth_stack u_stack (
    .clk(tx_clk), .rst(rst_tx), .board_addr(board_addr),
    .read_valid(read_valid), .read_data(read_data), .read_take(read_take),
    .udp_rx_valid(udp_rx_valid), .udp_rx_ready(udp_rx_ready), .udp_rx_data(udp_rx_data),
    .udp_rx_last(udp_rx_last), .udp_rx_src_mac(udp_rx_src_mac), .udp_rx_src_ip(udp_rx_src_ip),
    .udp_rx_src_port(udp_rx_src_port),
    .udp_tx_valid(udp_tx_valid), .udp_tx_ready(udp_tx_ready), .udp_tx_data(udp_tx_data),
    .udp_tx_last(udp_tx_last), .udp_tx_length(udp_tx_length), .udp_tx_dst_mac(udp_tx_dst_mac),
    .udp_tx_dst_ip(udp_tx_dst_ip), .udp_tx_dst_port(udp_tx_dst_port),
    .frame_valid(frame_valid), .frame_data(frame_data), .frame_last(frame_last),
    .frame_take(frame_take), .underrun(underrun),
    .snap_req_toggle(snap_req_toggle), .snap_done_toggle(snap_done_toggle),
    .rx_done_toggle(rx_done_toggle), .snap_counters(tx_counters), .snap_rx_missing(rx_missing)
  );

  eth_mac_tx u_mac_tx (
    .clk(tx_clk), .rst(rst_tx),
    .frame_valid(frame_valid), .frame_data(frame_data), .frame_last(frame_last),
    .frame_take(frame_take), .underrun(underrun),
    .tx_data(tx_data), .tx_enable(tx_enable)
  );

  // REGISTERS, MDIO AND PHY RESET, core
  eth_regs #(.POWER_ON_BITS(POWER_ON_BITS)) u_regs (
    .clk(core_clk), .rst(rst_core), .rst_por(rst_por),
    .node_req(node_req), .node_rsp(node_rsp),
    .board_addr(board_addr), .boot_number(boot_number), .rst_tx(rst_tx), .eth_running(eth_running),
    .rx_counters(rx_counters), .tx_counters(tx_counters), .rx_missing(rx_missing),
    .eth_mdc(eth_mdc), .mdio_out(mdio_out), .mdio_enable(mdio_enable), .mdio_in(mdio_in),
    .eth_rst_n(eth_rst_n)
  );

endmodule
