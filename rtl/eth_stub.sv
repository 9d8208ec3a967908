// Holds the RGMII port of the PHY idle until the Ethernet MAC is built.
module eth_stub (
  input  logic       clk,          // eth_tx, 125 MHz
  input  logic       rst,

  input  logic       eth_rxc,
  input  logic [3:0] eth_rxd,
  input  logic       eth_rx_ctl,

  output logic       eth_txc,
  output logic [3:0] eth_txd,
  output logic       eth_tx_ctl,
  output logic       eth_mdc,
  inout  wire        eth_mdio,
  output logic       eth_rst_n
);

  // TRANSMIT CLOCK
  // The clock leaves through an output DDR register so that it has the same
  // output path as the data will have.
  ODDRX1F u_txc (.SCLK(clk), .RST(rst), .D0(1'b1), .D1(1'b0), .Q(eth_txc));

  // IDLE LINE
  assign eth_txd    = 4'd0;
  assign eth_tx_ctl = 1'b0;
  assign eth_mdc    = 1'b0;
  assign eth_mdio   = 1'bz;
  assign eth_rst_n  = 1'b0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{eth_rxc, eth_rxd, eth_rx_ctl, eth_mdio};  // receive side not built
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
