// RGMII receiver: DDR input cells on the PHY's receive clock, one byte a cycle.
module eth_rgmii_rx (
  input  logic       clk,            // eth_rx, eth_rxc through the clock tree
  input  logic       rst,

  input  logic [3:0] eth_rxd,
  input  logic       eth_rx_ctl,

  output logic [7:0] rx_data,
  output logic       rx_valid,       // RX_DV
  output logic       rx_error        // RX_ER, only meaningful with rx_valid
);

  // INPUT CELLS
  logic [3:0] data_rise;
  logic [3:0] data_fall;
  logic       ctl_rise;
  logic       ctl_fall;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_data
    IDDRX1F u_data (
      .D(eth_rxd[bit_index]), .SCLK(clk), .RST(rst),
      .Q0(data_rise[bit_index]), .Q1(data_fall[bit_index])
    );
  end

  IDDRX1F u_ctl (.D(eth_rx_ctl), .SCLK(clk), .RST(rst), .Q0(ctl_rise), .Q1(ctl_fall));

  // BYTE
  // The low nibble and RX_DV come on the rising edge, the high nibble and
  // RX_DV xor RX_ER on the falling edge.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rx_data  <= '0;
      rx_valid <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_data  <= {data_fall, data_rise};
      rx_valid <= ctl_rise;
      rx_error <= ctl_rise ^ ctl_fall;
    end
  end

endmodule
