// Root of the core register bus, with the registered request fan-out and response OR trees.
module core_regs
  import board_pkg::*;
#(
  parameter int LOCAL_NODES = 6,
  parameter int EXT_NODES   = 3
) (
  input  logic     clk,                             // core
  input  logic     rst,
  input  logic     rst_por,

  // HOST PORT
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [19:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic        bus_err,
  output logic [31:0] bus_rdata,

  // NODES
  output reg_req_t local_req,                       // global, table and the core units
  input  reg_rsp_t local_rsp [LOCAL_NODES],
  output reg_req_t left_req,                        // links 0 to 6
  input  reg_rsp_t left_rsp  [LINKS_PER_SIDE],
  output reg_req_t right_req,                       // links 7 to 13
  input  reg_rsp_t right_rsp [LINKS_PER_SIDE],
  output reg_req_t ext_req,                         // units of board_top
  input  reg_rsp_t ext_rsp   [EXT_NODES]
);

  localparam int TIMEOUT_CYCLES = 32;

  // CORE RESET
  // The root and the response path run from power-on, so that an answer a
  // node gave just before a core reset still reaches the host port. An access
  // still open when the reset is seen here can no longer be answered, and is
  // dropped with the host port's own err.
  logic rst_synced;
  logic in_reset;

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) u_rst (
    .clk(clk), .rst(rst_por), .in(rst), .out(rst_synced)
  );

  assign in_reset = rst && rst_synced;

  // ROOT AND REQUEST FAN-OUT
  // The root issues each access into the one branch whose windows hold its
  // address, through a register per branch. A branch register loads only for
  // its own accesses, which also keeps synthesis from merging the four copies
  // into one register that would fan out across the device.
  logic       waiting;
  logic [5:0] wait_cycles;
  logic       timed_out;
  logic       issue;
  logic       to_left;
  logic       to_right;
  logic       to_ext;
  logic       to_local;
  reg_rsp_t   tree_rsp;

  assign issue     = bus_req && !waiting && !in_reset;
  assign timed_out = wait_cycles == 6'(TIMEOUT_CYCLES - 1);

  assign to_left  = bus_addr[19:12] == 8'h01 && bus_addr[11:6] < 6'(LINKS_PER_SIDE);
  assign to_right = bus_addr[19:12] == 8'h01 && !to_left;
  assign to_ext   = bus_addr[19:8] == 12'h002 || bus_addr[19:8] == 12'h030;
  assign to_local = !to_left && !to_right && !to_ext;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      local_req <= '0;
      left_req  <= '0;
      right_req <= '0;
      ext_req   <= '0;
    end else begin
      local_req.valid <= issue && to_local;
      left_req.valid  <= issue && to_left;
      right_req.valid <= issue && to_right;
      ext_req.valid   <= issue && to_ext;
      if (issue && to_local) {local_req.we, local_req.addr, local_req.wdata} <= {bus_we, bus_addr, bus_wdata};
      if (issue && to_left)  {left_req.we, left_req.addr, left_req.wdata}    <= {bus_we, bus_addr, bus_wdata};
      if (issue && to_right) {right_req.we, right_req.addr, right_req.wdata} <= {bus_we, bus_addr, bus_wdata};
      if (issue && to_ext)   {ext_req.we, ext_req.addr, ext_req.wdata}       <= {bus_we, bus_addr, bus_wdata};
    end
  end

  // ANSWER
  // The answer passes to the host port in the cycle it arrives, even when the
  // reset is seen in that cycle, because its node has already acted on it.
  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      waiting     <= 1'b0;
      wait_cycles <= '0;
    end else if (waiting && (tree_rsp.ack || timed_out)) begin
      waiting <= 1'b0;
    end else if (in_reset) begin
      waiting <= 1'b0;
    end else if (issue) begin
      waiting     <= 1'b1;
      wait_cycles <= '0;
    end else if (waiting) begin
      wait_cycles <= wait_cycles + 6'd1;
    end
  end

  assign bus_ack   = waiting && (tree_rsp.ack || timed_out);
  assign bus_err   = bus_ack && (tree_rsp.err || !tree_rsp.ack);
  assign bus_rdata = (bus_ack && tree_rsp.ack && !tree_rsp.err) ? tree_rsp.rdata : '0;

  // RESPONSE TREE
  // Responses are all zero outside their ack cycle, so each branch ORs its
  // nodes and the root ORs the branches.
  reg_rsp_t local_any, left_any, right_any, ext_any;
  reg_rsp_t local_or, left_or, right_or, ext_or;

  always_comb begin
    local_any = '0;
    for (int node = 0; node < LOCAL_NODES; node++) local_any |= local_rsp[node];
    left_any  = '0;
    right_any = '0;
    for (int node = 0; node < LINKS_PER_SIDE; node++) begin
      left_any  |= left_rsp[node];
      right_any |= right_rsp[node];
    end
    ext_any = '0;
    for (int node = 0; node < EXT_NODES; node++) ext_any |= ext_rsp[node];
  end

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      local_or <= '0;
      ext_or   <= '0;
    end else begin
      local_or <= local_any;
      ext_or   <= ext_any;
    end
  end

  // The answer registers of the link branches are kept by name, so that the
  // floorplan places them at the inner edge of their side.
  side_copy #(.WIDTH($bits(reg_rsp_t))) u_left_or (
    .clk(clk), .rst(rst_por), .enable(1'b1), .d(left_any), .q(left_or)
  );

  side_copy #(.WIDTH($bits(reg_rsp_t))) u_right_or (
    .clk(clk), .rst(rst_por), .enable(1'b1), .d(right_any), .q(right_or)
  );

  assign tree_rsp = local_or | left_or | right_or | ext_or;

endmodule
