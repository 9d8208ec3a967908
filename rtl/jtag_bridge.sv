// Register bus access through the ECP5 user JTAG register ER1.
module jtag_bridge (
  input  logic        clk,              // core
  input  logic        rst,              // power-on

  // JTAGG
  input  logic        jtck,
  input  logic        jtdi,
  input  logic        jshift,
  input  logic        jupdate,
  input  logic        jrstn,
  input  logic        jce1,
  output logic        jtdo1,

  // HOST PORT
  output logic        bridge_req,
  output logic        bridge_we,
  output logic [19:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic        bridge_err,
  input  logic [31:0] bridge_rdata
);

  localparam int         REQUEST_BITS  = 54;    // wdata, addr, we, start
  localparam int         REPLY_BITS    = 42;    // rdata, err, busy, done count
  localparam logic [5:0] COUNT_INVALID = 6'h3F;

  // JTCK RESETS
  // The handshake sees power-on only and the request data no reset at all, so
  // that a Test-Logic-Reset during an access neither cuts it short nor starts
  // another.
  logic jtag_por_rst;
  logic tap_rst;
  logic jtag_rst;

  sync_reset u_jtag_por_reset (.clk(jtck), .in(rst),    .out(jtag_por_rst));
  sync_reset u_tap_reset      (.clk(jtck), .in(!jrstn), .out(tap_rst));

  assign jtag_rst = jtag_por_rst || tap_rst;

  // TAP SAMPLES
  // The JTAGG outputs change just after the rising TCK edge, so they are
  // taken on the falling edge, half a period away from any change.
  logic tap_tdi;
  logic tap_capture;
  logic tap_shift;
  logic tap_update;

  always_ff @(negedge jtck or posedge jtag_rst) begin
    if (jtag_rst) begin
      tap_tdi     <= 1'b0;
      tap_capture <= 1'b0;
      tap_shift   <= 1'b0;
      tap_update  <= 1'b0;
    end else begin
      tap_tdi     <= jtdi;
      tap_capture <= jce1 && !jshift;
      tap_shift   <= jce1 && jshift;
      tap_update  <= jupdate;
    end
  end

  // HANDSHAKE, JTCK SIDE
  logic request_toggle;
  logic done_toggle;
  logic done_synced;
  logic done_seen;
  logic busy;
  logic launch;

  sync_bit #(.WIDTH(1)) u_done_sync (
    .clk(jtck), .rst(jtag_por_rst), .in(done_toggle), .out(done_synced)
  );

  assign busy = request_toggle != done_seen;

  always_ff @(posedge jtck or posedge jtag_por_rst) begin
    if (jtag_por_rst) begin
      request_toggle <= 1'b0;
      done_seen      <= 1'b0;
    end else begin
      if (launch) request_toggle <= !request_toggle;
      done_seen <= done_synced;
    end
  end

  // REQUEST SHIFT
  // JTDI lags TDI by one edge, so each bit is taken one edge after its
  // Shift-DR edge. While busy the register holds the request that core reads,
  // and a scan that meets it is void.
  logic                    shifted;
  logic [5:0]              shift_count;
  logic [REQUEST_BITS-1:0] request_shift;

  always_ff @(posedge jtck or posedge jtag_rst) begin
    if (jtag_rst) begin
      shifted     <= 1'b0;
      shift_count <= '0;
    end else begin
      shifted <= tap_shift;
      if (tap_capture || tap_update)                    shift_count <= '0;
      else if (shifted && busy)                         shift_count <= COUNT_INVALID;
      else if (shifted && shift_count != COUNT_INVALID) shift_count <= shift_count + 6'd1;
    end
  end

  always_ff @(posedge jtck) begin
    if (shifted && !busy) request_shift <= {tap_tdi, request_shift[REQUEST_BITS-1:1]};
  end

  assign launch = tap_update && !busy && shift_count == 6'(REQUEST_BITS)
                  && request_shift[REQUEST_BITS-1];

  // REPLY SHIFT
  // The answer of core is read only when not busy, when it has been static
  // since before the done toggle was synchronized.
  logic [7:0]            done_count;
  logic                  result_err;
  logic [31:0]           result_rdata;
  logic [32:0]           answer;
  logic [REPLY_BITS-1:0] reply_hold;

  assign answer = busy ? 33'd0 : {result_err, result_rdata};

  always_ff @(posedge jtck or posedge jtag_rst) begin
    if (jtag_rst) begin
      done_count <= '0;
      reply_hold <= '0;
    end else begin
      if (done_synced != done_seen) done_count <= done_count + 8'd1;
      if (tap_capture)    reply_hold <= {done_count, busy, answer};
      else if (tap_shift) reply_hold <= {1'b0, reply_hold[REPLY_BITS-1:1]};
    end
  end

  assign jtdo1 = reply_hold[0];

  // HANDSHAKE, CORE SIDE
  logic                    request_synced;
  logic                    start;
  logic [REQUEST_BITS-2:0] request_hold;

  sync_bit #(.WIDTH(1)) u_request_sync (
    .clk(clk), .rst(rst), .in(request_toggle), .out(request_synced)
  );

  assign start = request_synced != done_toggle && !bridge_req;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_hold <= '0;
      bridge_req   <= 1'b0;
      done_toggle  <= 1'b0;
      result_err   <= 1'b0;
      result_rdata <= '0;
    end else if (start) begin
      request_hold <= request_shift[REQUEST_BITS-2:0];
      bridge_req   <= 1'b1;
    end else if (bridge_req && bridge_ack) begin
      bridge_req   <= 1'b0;
      done_toggle  <= !done_toggle;
      result_err   <= bridge_err;
      result_rdata <= bridge_rdata;
    end
  end

  assign bridge_we    = request_hold[52];
  assign bridge_addr  = request_hold[51:32];
  assign bridge_wdata = request_hold[31:0];

endmodule
