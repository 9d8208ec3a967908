// Runs the counter snapshot command with a request toggle to each domain and a done toggle back.
module snapshot_ctrl
  import board_pkg::*;
(
  input  logic                       clk,              // core
  input  logic                       rst,
  input  logic                       rst_por,

  input  logic                       start,            // one cycle
  output logic                       core_copy,        // one cycle, core counters are copied

  // DOMAINS: frame_l, frame_r, eth, osc
  input  logic [3:0]                 domain_up,        // synchronized running status
  output logic [3:0]                 request_toggle,
  input  logic [LINKS_PER_SIDE-1:0]  done_frame_l,     // one per link receiver, unsynchronized
  input  logic [LINKS_PER_SIDE-1:0]  done_frame_r,
  input  logic                       done_eth,
  input  logic                       done_osc,

  output logic                       busy,
  output logic [4:0]                 valid             // core, frame_l, frame_r, eth, osc
);

  localparam int GUARD_CYCLES   = 4;
  localparam int TIMEOUT_CYCLES = 255;

  // DONE TOGGLES
  logic [LINKS_PER_SIDE-1:0] done_l_synced;
  logic [LINKS_PER_SIDE-1:0] done_r_synced;
  logic [1:0]                done_other_synced;

  sync_bit #(.WIDTH(LINKS_PER_SIDE)) u_done_l (
    .clk(clk), .rst(rst_por), .in(done_frame_l), .out(done_l_synced)
  );

  sync_bit #(.WIDTH(LINKS_PER_SIDE)) u_done_r (
    .clk(clk), .rst(rst_por), .in(done_frame_r), .out(done_r_synced)
  );

  sync_bit #(.WIDTH(2)) u_done_other (
    .clk(clk), .rst(rst_por), .in({done_osc, done_eth}), .out(done_other_synced)
  );

  // A domain is in step when every done toggle equals its request toggle.
  logic [3:0] in_step;

  assign in_step[0] = (done_l_synced == {LINKS_PER_SIDE{request_toggle[0]}});
  assign in_step[1] = (done_r_synced == {LINKS_PER_SIDE{request_toggle[1]}});
  assign in_step[2] = (done_other_synced[0] == request_toggle[2]);
  assign in_step[3] = (done_other_synced[1] == request_toggle[3]);

  // REQUESTS
  // The request toggles are cleared by power-on only. A domain brings its done
  // toggles back into step after its own reset, so a core reset must not move
  // the requests.
  logic       accept;
  logic [3:0] joining;

  assign accept  = start && !busy;
  assign joining = domain_up & in_step;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por)     request_toggle <= '0;
    else if (accept) request_toggle <= request_toggle ^ joining;
  end

  // COMPLETION
  // A done toggle that follows the request because its domain went into
  // reset looks like an answer. The command therefore waits a few cycles after
  // the last answer and drops a domain whose status fell meanwhile. A domain
  // that stays up without answering is dropped at the timeout.
  logic [3:0] pending;
  logic [3:0] alive;
  logic [2:0] guard;
  logic [7:0] wait_cycles;
  logic       complete;

  assign complete = busy && (pending == '0) && (guard == '0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy        <= 1'b0;
      pending     <= '0;
      alive       <= '0;
      guard       <= '0;
      wait_cycles <= '0;
      core_copy   <= 1'b0;
    end else begin
      core_copy <= accept;

      if (accept) begin
        busy        <= 1'b1;
        pending     <= joining;
        alive       <= joining;
        guard       <= 3'(GUARD_CYCLES);
        wait_cycles <= 8'(TIMEOUT_CYCLES);
      end else if (busy) begin
        if (wait_cycles != '0) begin
          wait_cycles <= wait_cycles - 8'd1;
          pending     <= pending & domain_up & ~in_step;
          alive       <= alive & domain_up;
        end else begin
          pending <= '0;
          alive   <= alive & ~pending & domain_up;
        end

        if (pending != '0)    guard <= 3'(GUARD_CYCLES);
        else if (guard != '0) guard <= guard - 3'd1;

        if (complete) busy <= 1'b0;
      end
    end
  end

  // The valid bits survive a core reset with the snapshot registers. A reset
  // during a command leaves them at 0.
  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por)       valid <= '0;
    else if (accept)   valid <= '0;
    else if (complete) valid <= {alive & domain_up, 1'b1};
  end

endmodule
