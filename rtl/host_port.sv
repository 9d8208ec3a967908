// Master port of the core register bus, answering with an error while core is in reset.
module host_port (
  input  logic        clk,              // core
  input  logic        rst,              // power-on
  input  logic        core_rst,

  // BRIDGE
  input  logic        bridge_req,
  input  logic        bridge_we,
  input  logic [19:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic        bridge_err,
  output logic [31:0] bridge_rdata,

  // REGISTER BUS
  output logic        bus_req,
  output logic        bus_we,
  output logic [19:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic        bus_err,
  input  logic [31:0] bus_rdata
);

  // SIMULATION ACCESS
  // The testbench forces the request side and reads the answer here. In the
  // built image these are plain wires from the JTAG bridge.
  wire         sim_req   /*verilator public_flat_rw*/;
  wire         sim_we    /*verilator public_flat_rw*/;
  wire  [19:0] sim_addr  /*verilator public_flat_rw*/;
  wire  [31:0] sim_wdata /*verilator public_flat_rw*/;
  logic        sim_ack   /*verilator public_flat_rw*/;
  logic        sim_err   /*verilator public_flat_rw*/;
  logic [31:0] sim_rdata /*verilator public_flat_rw*/;

  assign sim_req   = bridge_req;
  assign sim_we    = bridge_we;
  assign sim_addr  = bridge_addr;
  assign sim_wdata = bridge_wdata;

  assign bridge_ack   = sim_ack;
  assign bridge_err   = sim_err;
  assign bridge_rdata = sim_rdata;

  // CORE RESET
  // The core reset is asserted asynchronously and released on a core edge.
  // The synchronized copy masks the assertion until it is stable, and the raw
  // level ends it in the first cycle after the release.
  logic core_rst_synced;
  logic in_reset;

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_rst (
    .clk(clk), .rst(rst), .in(core_rst), .out(core_rst_synced)
  );

  assign in_reset = core_rst && core_rst_synced;

  // TRANSFER
  // An answer from the bus wins over a reset seen in the same cycle. The
  // register node acted on the access before the reset reached it, and the
  // bus drops every access that no node has answered yet.
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_PASS,
    PORT_REFUSE,
    PORT_ERROR
  } port_state_t;

  port_state_t port_state;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (sim_req && in_reset) port_state <= PORT_REFUSE;
          else if (sim_req)        port_state <= PORT_PASS;
        end
        PORT_PASS: begin
          if (bus_ack)       port_state <= PORT_IDLE;
          else if (in_reset) port_state <= PORT_REFUSE;
        end
        PORT_REFUSE: port_state <= PORT_ERROR;
        default:     port_state <= PORT_IDLE;
      endcase
    end
  end

  assign bus_req   = sim_req && !in_reset && (port_state == PORT_IDLE || port_state == PORT_PASS);
  assign bus_we    = sim_we;
  assign bus_addr  = sim_addr;
  assign bus_wdata = sim_wdata;

  always_comb begin
    sim_ack   = 1'b0;
    sim_err   = 1'b0;
    sim_rdata = '0;
    if (port_state == PORT_ERROR) begin
      sim_ack = 1'b1;
      sim_err = 1'b1;
    end else if (port_state == PORT_PASS && bus_ack) begin
      sim_ack   = 1'b1;
      sim_err   = bus_err;
      sim_rdata = bus_rdata;
    end
  end

endmodule
