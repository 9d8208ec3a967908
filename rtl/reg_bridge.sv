// Register accesses of the protocol engine carried from eth_tx to the core register bus.
module reg_bridge #(
  parameter int TIMEOUT_CYCLES = 512     // eth_tx cycles from request to a bus error answer
) (
  // ETH_TX SIDE
  input  logic        eth_clk,
  input  logic        eth_rst,           // eth_tx reset

  input  logic        access_start,      // one cycle, only while access_ready
  input  logic        access_we,         // held from start to done
  input  logic [19:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_ready,
  output logic        access_done,       // one cycle per start
  output logic        access_err,
  output logic [31:0] access_rdata,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst,          // power-on

  output logic        bridge_req,
  output logic        bridge_we,
  output logic [19:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic        bridge_err,
  input  logic [31:0] bridge_rdata
);

  localparam int TIMER_BITS = $clog2(TIMEOUT_CYCLES + 1);
  localparam int ALIVE_EDGES = 15;        // heartbeat changes that prove core has run

  // ETH_TX REQUEST REGISTERS
  // Written only when the core side is known to be idle with the request
  // low, so core may copy them at any time while the request is high.
  logic        request;
  logic        request_we;
  logic [19:0] request_addr;
  logic [31:0] request_wdata;

  // CORE TO ETH_TX
  logic        answer_ack;
  logic        answer_err;
  logic [31:0] answer_rdata;
  logic        core_idle;
  logic        heartbeat;

  logic        answer_err_hold;
  logic [31:0] answer_rdata_hold;
  logic        ack_seen;
  logic        idle_seen;
  logic        heartbeat_seen;

  sync_bit #(.WIDTH(3), .RESET_VALUE(3'b100)) u_answer_sync (
    .clk(eth_clk), .rst(eth_rst),
    .in({answer_ack, core_idle, heartbeat}),
    .out({ack_seen, idle_seen, heartbeat_seen})
  );

  // ETH_TX HANDSHAKE
  // After a timeout or an eth_tx reset the state of core is unknown. The
  // side then waits in LOST until core has been seen running for
  // ALIVE_EDGES heartbeat changes with the request low, and is idle. Only
  // then can no late ack or stale request remain in flight, so the next
  // request cannot take an older answer. An access that arrives meanwhile
  // waits there, and gets an error if core does not appear in time.
  typedef enum logic [1:0] {
    ETH_LOST,
    ETH_IDLE,
    ETH_WAIT,
    ETH_RELEASE
  } eth_state_t;

  eth_state_t            eth_state;
  logic [TIMER_BITS-1:0] timer;
  logic [3:0]            alive_count;
  logic                  heartbeat_previous;
  logic                  pending;
  logic                  timer_expired;
  logic                  core_ready;
  logic                  launch;

  assign timer_expired = timer == TIMER_BITS'(TIMEOUT_CYCLES);
  assign core_ready    = alive_count == 4'(ALIVE_EDGES) && idle_seen && !ack_seen;
  assign launch        = (eth_state == ETH_IDLE && access_start)
                         || (eth_state == ETH_LOST && pending && core_ready);
  assign access_ready  = (eth_state == ETH_LOST && !pending) || eth_state == ETH_IDLE;
  assign access_err    = answer_err_hold;
  assign access_rdata  = answer_rdata_hold;

  always_ff @(posedge eth_clk or posedge eth_rst) begin
    if (eth_rst) begin
      eth_state          <= ETH_LOST;
      request            <= 1'b0;
      timer              <= '0;
      alive_count        <= '0;
      heartbeat_previous <= 1'b0;
      pending            <= 1'b0;
      access_done        <= 1'b0;
      answer_err_hold    <= 1'b0;
      answer_rdata_hold  <= '0;
    end else begin
      access_done        <= 1'b0;
      heartbeat_previous <= heartbeat_seen;
      timer              <= timer + 1'b1;

      if (launch) begin
        request   <= 1'b1;
        pending   <= 1'b0;
        timer     <= '0;
        eth_state <= ETH_WAIT;
      end else begin
        case (eth_state)
          ETH_LOST: begin
            if (heartbeat_seen != heartbeat_previous && alive_count != 4'(ALIVE_EDGES))
              alive_count <= alive_count + 4'd1;
            if (access_start) begin
              pending <= 1'b1;
              timer   <= '0;
            end else if (pending && timer_expired) begin
              pending           <= 1'b0;
              access_done       <= 1'b1;
              answer_err_hold   <= 1'b1;
              answer_rdata_hold <= '0;
            end else if (!pending && core_ready) begin
              eth_state <= ETH_IDLE;
            end
          end

          ETH_IDLE: timer <= '0;

          ETH_WAIT: begin
            if (ack_seen) begin
              request           <= 1'b0;
              timer             <= '0;
              access_done       <= 1'b1;
              answer_err_hold   <= answer_err;
              answer_rdata_hold <= answer_rdata;
              eth_state         <= ETH_RELEASE;
            end else if (timer_expired) begin
              request           <= 1'b0;
              alive_count       <= '0;
              access_done       <= 1'b1;
              answer_err_hold   <= 1'b1;
              answer_rdata_hold <= '0;
              eth_state         <= ETH_LOST;
            end
          end

          default: begin
            if (!ack_seen) begin
              eth_state <= ETH_IDLE;
            end else if (timer_expired) begin
              alive_count <= '0;
              eth_state   <= ETH_LOST;
            end
          end
        endcase
      end
    end
  end

  // The engine holds the access from its start to its done, and the
  // request data change only at a launch.
  always_ff @(posedge eth_clk) begin
    if (launch) begin
      request_we    <= access_we;
      request_addr  <= access_addr;
      request_wdata <= access_wdata;
    end
  end

  // ETH_TX TO CORE
  logic request_seen;

  sync_bit #(.WIDTH(1)) u_request_sync (
    .clk(core_clk), .rst(core_rst), .in(request), .out(request_seen)
  );

  // CORE HANDSHAKE
  // The request data have been stable for two core cycles when the
  // synchronized request is first seen, and the answer is stable from the
  // ack until the request falls.
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKED
  } core_state_t;

  core_state_t core_state;
  logic [52:0] request_hold;
  logic [1:0]  beat_count;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      core_state   <= CORE_IDLE;
      request_hold <= '0;
      bridge_req   <= 1'b0;
      answer_ack   <= 1'b0;
      answer_err   <= 1'b0;
      answer_rdata <= '0;
      core_idle    <= 1'b0;
      beat_count   <= '0;
    end else begin
      beat_count <= beat_count + 2'd1;
      core_idle  <= core_state == CORE_IDLE && !request_seen;

      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            request_hold <= {request_we, request_addr, request_wdata};
            bridge_req   <= 1'b1;
            core_state   <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (bridge_ack) begin
            bridge_req   <= 1'b0;
            answer_ack   <= 1'b1;
            answer_err   <= bridge_err;
            answer_rdata <= bridge_rdata;
            core_state   <= CORE_ACKED;
          end
        end

        default: begin
          if (!request_seen) begin
            answer_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  assign heartbeat    = beat_count[1];
  assign bridge_we    = request_hold[52];
  assign bridge_addr  = request_hold[51:32];
  assign bridge_wdata = request_hold[31:0];

endmodule
