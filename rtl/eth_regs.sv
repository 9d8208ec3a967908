// Register node of the Ethernet window in core: addresses, PHY reset, MDIO and the snapshot counters.
module eth_regs
  import board_pkg::*;
  import eth_pkg::*;
#(
  parameter int POWER_ON_BITS = 21         // PHY reset pulse of 2^21 cycles (17.4 ms)
) (
  input  logic              clk,              // core
  input  logic              rst,
  input  logic              rst_por,

  input  reg_req_t          node_req,
  output reg_rsp_t          node_rsp,

  input  logic [3:0]        board_addr,       // pins, static
  input  logic [15:0]       boot_number,      // eth_tx, static between Ethernet resets
  input  logic              rst_tx,           // eth_tx reset, for the snapshot
  output logic              eth_running,      // eth_tx out of reset, synchronized

  input  logic [6:0][31:0]  rx_counters,      // eth_rx snapshot, static while read
  input  logic [5:0][31:0]  tx_counters,      // eth_tx snapshot, static while read
  input  logic              rx_missing,

  output logic              eth_mdc,
  output logic              mdio_out,
  output logic              mdio_enable,
  input  logic              mdio_in,
  output logic              eth_rst_n
);

  localparam logic [19:0] WINDOW_BASE = 20'h00200;

  // ADDRESSES
  logic [3:0]  board_addr_synced;
  logic [15:0] boot_synced;

  sync_bit #(.WIDTH(4)) u_board_addr (
    .clk(clk), .rst(rst_por), .in(board_addr), .out(board_addr_synced)
  );

  sync_bit #(.WIDTH(1)) u_running (
    .clk(clk), .rst(rst_por), .in(!rst_tx), .out(eth_running)
  );

  sync_static #(.WIDTH(16)) u_boot (
    .clk(clk), .rst(rst), .in(boot_number), .out(boot_synced)
  );

  // REQUEST REGISTER
  reg_req_t request;
  logic     in_window;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) request <= '0;
    else     request <= node_req;
  end

  assign in_window = request.valid && request.addr[19:6] == WINDOW_BASE[19:6];

  // PHY RESET
  // A write of 1 to PHY_RESET.pulse restarts the power-on count, so the pulse
  // ends by itself. A level held by a register could only be ended by another
  // access, and the port may be the only way to reach the board.
  logic                   write_phy;
  logic [26:0]            write_value;
  logic [POWER_ON_BITS:0] hold_count;
  logic                   phy_hold;
  logic                   phy_pulse;      // pulse started by the register

  assign phy_hold = !hold_count[POWER_ON_BITS];

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por)                          hold_count <= '0;
    else if (write_phy && write_value[0]) hold_count <= '0;
    else if (phy_hold)                    hold_count <= hold_count + 1'b1;
  end

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      eth_rst_n <= 1'b0;
      phy_pulse <= 1'b0;
    end else begin
      eth_rst_n <= !phy_hold;
      if (write_phy && write_value[0]) phy_pulse <= 1'b1;
      else if (!phy_hold)              phy_pulse <= 1'b0;
    end
  end

  // MDIO
  logic        mdio_start;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;
  logic [26:0] mdio_command;

  // The master runs on power-on reset, so a frame started by an answered
  // write is not cut by a core reset.
  eth_mdio u_mdio (
    .clk(clk), .rst(rst_por), .start(mdio_start),
    .read(mdio_command[26]), .phy_address(mdio_command[25:21]),
    .register_address(mdio_command[20:16]), .write_data(mdio_command[15:0]),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc(eth_mdc), .mdio_out(mdio_out), .mdio_enable(mdio_enable), .mdio_in(mdio_in)
  );

  // DECODE
  logic [5:0]  offset;
  logic [47:0] mac;
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;

  assign offset = request.addr[5:0];
  assign mac    = board_mac(board_addr_synced);

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b0;
    case (offset)
      6'h00: read_value = {16'd0, mac[47:32]};
      6'h01: read_value = mac[31:0];
      6'h02: read_value = board_ip(board_addr_synced);
      6'h03: read_value = {16'd0, REGISTER_PORT};
      6'h04: read_value = {16'd0, boot_synced};
      6'h05: begin
        read_value = {30'd0, !eth_rst_n, phy_pulse};
        writable   = 1'b1;
      end
      6'h06: begin
        read_value = {5'd0, mdio_command};
        writable   = 1'b1;
      end
      6'h07: read_value = {15'd0, mdio_busy, mdio_read_data};
      6'h08: read_value = {31'd0, rx_missing};
      6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16:
             read_value = rx_counters[offset[2:0]];
      6'h18, 6'h19, 6'h1A, 6'h1B, 6'h1C, 6'h1D:
             read_value = tx_counters[offset[2:0]];
      default: mapped = 1'b0;
    endcase
  end

  // ACCESS
  // A write to MDIO_COMMAND while a frame is running is refused.
  // The write takes effect a cycle after the decode, from registered strobes.
  logic        refused;
  logic        write_mdio;

  assign refused  = !mapped || (request.we && !writable) || (request.we && offset == 6'h06 && mdio_busy);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_phy   <= 1'b0;
      write_mdio  <= 1'b0;
      write_value <= '0;
    end else begin
      write_phy   <= in_window && request.we && !refused && offset == 6'h05;
      write_mdio  <= in_window && request.we && !refused && offset == 6'h06;
      write_value <= request.wdata[26:0];
    end
  end

  // The start strobe follows the ack edge, so it must outlive a core reset
  // asserted just after that edge, as the stored command does.
  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      mdio_command <= '0;
      mdio_start   <= 1'b0;
    end else begin
      if (write_mdio) mdio_command <= write_value;
      mdio_start <= write_mdio;
    end
  end

  // RESPONSE
  // The read value and the outcome are registered separately and combined in
  // the response register, to keep the readback multiplexer out of the bus
  // timing.
  logic        answer;
  logic        answer_err;
  logic        answer_read;
  logic [31:0] answer_hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      answer      <= 1'b0;
      answer_err  <= 1'b0;
      answer_read <= 1'b0;
      answer_hold <= '0;
    end else begin
      answer      <= in_window;
      answer_err  <= refused;
      answer_read <= !request.we;
      answer_hold <= read_value;
    end
  end

  // The response register is cleared by power-on only. The write lands on the
  // ack edge, and a core reset asserted in the next cycle must not take back
  // the ack of a write that has already been executed.
  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) node_rsp <= '0;
    else begin
      node_rsp.ack   <= answer;
      node_rsp.err   <= answer && answer_err;
      node_rsp.rdata <= (answer && !answer_err && answer_read) ? answer_hold : 32'd0;
    end
  end

endmodule
