// Ethernet port: RGMII MAC at 1 Gb/s, ARP, ICMP echo, IPv4 and UDP, MDIO and the register node.
module eth_port
  import board_pkg::*;
#(
  parameter int POWER_ON_BITS = 21
) (
  // CLOCKS AND RESETS
  input  logic              tx_clk,           // eth_tx, PLL E
  input  logic              rst_tx,
  input  logic              rst_rx,           // eth_rx, released on eth_rxc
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

  // PHY
  input  logic              eth_rxc,
  input  logic [3:0]        eth_rxd,
  input  logic              eth_rx_ctl,
  output logic              eth_txc,
  output logic [3:0]        eth_txd,
  output logic              eth_tx_ctl,
  output logic              eth_mdc,
  inout  wire               eth_mdio,
  output logic              eth_rst_n
);

  // RGMII CELLS
  logic [7:0] rx_data;
  logic       rx_valid;
  logic       rx_error;
  logic [7:0] tx_data;
  logic       tx_enable;

  eth_rgmii_rx u_rgmii_rx (
    .clk(eth_rxc), .rst(rst_rx), .eth_rxd(eth_rxd), .eth_rx_ctl(eth_rx_ctl),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error)
  );

  eth_rgmii_tx u_rgmii_tx (
    .clk(tx_clk), .rst(rst_tx), .tx_data(tx_data), .tx_enable(tx_enable),
    .eth_txc(eth_txc), .eth_txd(eth_txd), .eth_tx_ctl(eth_tx_ctl)
  );

  // MAC
  logic mdio_out;
  logic mdio_enable;

  eth_mac #(.POWER_ON_BITS(POWER_ON_BITS)) u_mac (
    .tx_clk(tx_clk), .rst_tx(rst_tx), .rst_rx(rst_rx), .core_clk(core_clk), .rst_core(rst_core),
    .rst_por(rst_por), .board_addr(board_addr),
    .node_req(node_req), .node_rsp(node_rsp), .snap_req_toggle(snap_req_toggle),
    .snap_done_toggle(snap_done_toggle), .eth_running(eth_running), .boot_number(boot_number),
    .udp_rx_valid(udp_rx_valid), .udp_rx_ready(udp_rx_ready), .udp_rx_data(udp_rx_data),
    .udp_rx_last(udp_rx_last), .udp_rx_src_mac(udp_rx_src_mac), .udp_rx_src_ip(udp_rx_src_ip),
    .udp_rx_src_port(udp_rx_src_port),
    .udp_tx_valid(udp_tx_valid), .udp_tx_ready(udp_tx_ready), .udp_tx_data(udp_tx_data),
    .udp_tx_last(udp_tx_last), .udp_tx_length(udp_tx_length), .udp_tx_dst_mac(udp_tx_dst_mac),
    .udp_tx_dst_ip(udp_tx_dst_ip), .udp_tx_dst_port(udp_tx_dst_port),
    .rx_clk(eth_rxc), .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error),
    .tx_data(tx_data), .tx_enable(tx_enable),
    .eth_mdc(eth_mdc), .mdio_out(mdio_out), .mdio_enable(mdio_enable), .mdio_in(eth_mdio),
    .eth_rst_n(eth_rst_n)
  );

  assign eth_mdio = mdio_enable ? mdio_out : 1'bz;

endmodule
