// RGMII transmitter: DDR output cells on eth_tx, clock sent edge-aligned with the data.
module eth_rgmii_tx (
  input  logic       clk,            // eth_tx, 125 MHz
  input  logic       rst,

  input  logic [7:0] tx_data,
  input  logic       tx_enable,

  output logic       eth_txc,
  output logic [3:0] eth_txd,
  output logic       eth_tx_ctl
);

  // OUTPUT REGISTER
  logic [7:0] data;
  logic       enable;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      data   <= '0;
      enable <= 1'b0;
    end else begin
      data   <= tx_data;
      enable <= tx_enable;
    end
  end

  // OUTPUT CELLS
  // The clock leaves through the same cell type as the data, so both see the
  // same output delay. The PHY adds the 2 ns skew with its own transmit delay.
  // The clock cell is never reset, so eth_txc keeps running through a reset.
  ODDRX1F u_txc (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_data
    ODDRX1F u_data (
      .SCLK(clk), .RST(rst), .D0(data[bit_index]), .D1(data[bit_index + 4]), .Q(eth_txd[bit_index])
    );
  end

  // TX_ER is never sent, so the falling half repeats TX_EN.
  ODDRX1F u_ctl (.SCLK(clk), .RST(rst), .D0(enable), .D1(enable), .Q(eth_tx_ctl));

endmodule
