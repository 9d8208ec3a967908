// MDIO master for clause 22 register access to the PHY, MDC at core / 50.
module eth_mdio (
  input  logic        clk,            // core
  input  logic        rst,

  input  logic        start,          // one cycle, ignored while busy
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in         // pin, unsynchronized
);

  localparam int HALF_CYCLES = 25;    // 2.4048 MHz from 120.24 MHz
  localparam int FRAME_BITS  = 64;

  logic mdio_synced;

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) u_mdio_in (
    .clk(clk), .rst(rst), .in(mdio_in), .out(mdio_synced)
  );

  // FRAME
  // Each bit is a low half, in which MDIO changes, and a high half. The PHY
  // drives read data up to 300 ns after the rising edge, so it is sampled
  // one full MDC period later, as MDC rises again.
  logic [63:0] shift;
  logic [5:0]  bit_index;
  logic [4:0]  half_count;
  logic        high_half;
  logic        reading;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy        <= 1'b0;
      shift       <= '0;
      bit_index   <= '0;
      half_count  <= '0;
      high_half   <= 1'b0;
      reading     <= 1'b0;
      read_data   <= '0;
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_enable <= 1'b0;
    end else if (!busy) begin
      mdc         <= 1'b0;
      mdio_enable <= 1'b0;
      if (start) begin
        busy       <= 1'b1;
        reading    <= read;
        shift      <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                       2'b10, write_data};
        bit_index  <= '0;
        half_count <= '0;
        high_half  <= 1'b0;
      end
    end else begin
      half_count <= half_count + 5'd1;

      if (half_count == 5'd0 && !high_half) begin
        mdio_out    <= shift[63];
        mdio_enable <= !reading || bit_index < 6'd46;
      end

      if (half_count == 5'(HALF_CYCLES - 1)) begin
        half_count <= '0;
        high_half  <= !high_half;
        mdc        <= !high_half;
        if (!high_half && reading && bit_index >= 6'd48)
          read_data <= {read_data[14:0], mdio_synced};
        if (high_half) begin
          shift     <= {shift[62:0], 1'b1};
          bit_index <= bit_index + 6'd1;
          if (bit_index == 6'(FRAME_BITS - 1)) begin
            busy        <= 1'b0;
            mdio_enable <= 1'b0;
          end
        end
      end
    end
  end

endmodule
