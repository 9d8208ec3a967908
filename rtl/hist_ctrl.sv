// Shared part of the occupancy histograms: register node, configuration, clear sweep and operation entry.
module hist_ctrl
  import board_pkg::*;
(
  input  logic                       clk,                 // core
  input  logic                       rst,
  input  logic                       rst_por,

  input  logic                       form_strobe,         // cycle R+2

  // REGISTER NODE
  input  reg_req_t                   node_req,
  output reg_rsp_t                   node_rsp,

  // LINKS
  output hist_side_t [1:0]           side_ctl,            // links 0 to 6, links 7 to 13
  input  logic [NUM_LINKS-1:0][31:0] read_result
);

  localparam logic [19:0] ADDR_CTRL   = 20'h00140;
  localparam logic [19:0] ADDR_CLEAR  = 20'h00141;
  localparam logic [19:0] ADDR_STATUS = 20'h00142;

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_SET   = 2'd2;

  // REQUEST
  // The address is decoded on entry, because a bin access goes straight to
  // the entry registers of all 14 links.
  reg_req_t request;
  logic     in_control;
  logic     in_bins;
  logic     hit_ctrl;
  logic     hit_clear;
  logic     bins_decode;
  logic     bin_access;
  logic     bin_access_next;
  logic     ctrl_write;
  logic     clear_write;

  assign bins_decode = node_req.addr[19:12] == 8'h20 && node_req.addr[11:8] < 4'(NUM_LINKS);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request    <= '0;
      in_control <= 1'b0;
      in_bins    <= 1'b0;
      hit_ctrl   <= 1'b0;
      hit_clear  <= 1'b0;
    end else begin
      request    <= node_req;
      in_control <= node_req.addr[19:6] == ADDR_CTRL[19:6];
      in_bins    <= bins_decode;
      hit_ctrl   <= node_req.addr == ADDR_CTRL;
      hit_clear  <= node_req.addr == ADDR_CLEAR;
    end
  end

  assign bin_access      = request.valid && in_bins;
  assign bin_access_next = node_req.valid && bins_decode;
  assign ctrl_write      = request.valid && request.we && hit_ctrl;
  assign clear_write     = request.valid && request.we && hit_clear;

  // CONFIGURATION
  logic count_enable;
  logic read_clears;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      count_enable <= 1'b1;
      read_clears  <= 1'b0;
    end else if (ctrl_write) begin
      count_enable <= request.wdata[0];
      read_clears  <= request.wdata[1];
    end
  end

  // CONTROL OPERATION
  // A bin access enters in its own cycle unless a count update has it, and
  // then waits for the next one. The clear sweep takes the cycles that
  // neither uses.
  logic       control_pending;
  logic       control_issue;
  logic [3:0] control_link;
  logic [7:0] control_bin;
  logic [1:0] control_op;
  logic [1:0] issue_control_op;
  logic       sweep_active;
  logic       sweep_issue;
  logic [7:0] sweep_bin;

  assign control_issue    = (control_pending || bin_access) && !form_strobe;
  assign sweep_issue      = sweep_active && !control_pending && !bin_access && !form_strobe;
  assign issue_control_op = control_pending ? control_op : (request.we ? OP_SET : OP_READ);

  always_ff @(posedge clk) begin
    if (bin_access) begin
      control_link <= request.addr[11:8];
      control_bin  <= request.addr[7:0];
      control_op   <= request.we ? OP_SET : OP_READ;
    end
  end

  // A core reset clears every bin with a sweep, like a clear command.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      control_pending <= 1'b0;
      sweep_active    <= 1'b1;
      sweep_bin       <= '0;
    end else begin
      if (bin_access && form_strobe) control_pending <= 1'b1;
      else if (control_issue)        control_pending <= 1'b0;

      if (clear_write) begin
        sweep_active <= 1'b1;
        sweep_bin    <= '0;
      end else if (sweep_issue) begin
        sweep_bin <= sweep_bin + 8'd1;
        if (sweep_bin == 8'hFF) sweep_active <= 1'b0;
      end
    end
  end

  // NEXT ENTRY
  // The links join form_strobe with the entry of an operation in the cycle
  // it enters. The rest of that entry (ready flags, link, operation and
  // bin) is formed here one cycle ahead from the next register values, so
  // that it leaves from the side copies.
  logic       pending_next;
  logic       sweep_active_next;
  logic [7:0] sweep_bin_next;
  logic [7:0] other_bin_next;
  logic       ready_next;
  logic       sweep_ready_next;
  logic [3:0] link_next;
  logic [1:0] op_next;
  logic [7:0] bin_next;

  assign pending_next      = (bin_access && form_strobe) || (control_pending && !control_issue);
  assign sweep_active_next = clear_write || (sweep_active && !(sweep_issue && sweep_bin == 8'hFF));
  assign sweep_bin_next    = clear_write ? 8'd0
                           : sweep_issue ? sweep_bin + 8'd1 : sweep_bin;

  // Bin of a waiting control operation, or else of the sweep
  always_comb begin
    if (!pending_next)      other_bin_next = sweep_bin_next;
    else if (bin_access)    other_bin_next = request.addr[7:0];
    else                    other_bin_next = control_bin;
  end

  assign ready_next       = pending_next || bin_access_next;
  assign sweep_ready_next = sweep_active_next && !pending_next && !bin_access_next;
  assign link_next        = !pending_next ? node_req.addr[11:8]
                          : bin_access    ? request.addr[11:8] : control_link;
  assign op_next          = !pending_next ? (node_req.we ? OP_SET : OP_READ)
                          : bin_access    ? (request.we ? OP_SET : OP_READ) : control_op;
  assign bin_next         = bin_access_next ? node_req.addr[7:0] : other_bin_next;

  // SET VALUE
  logic [31:0] set_value;
  logic [31:0] set_value_plus_next;     // for a count right after a set of the same bin

  always_ff @(posedge clk) begin
    if (bin_access) set_value <= request.wdata;
  end

  assign set_value_plus_next = (set_value == 32'hFFFFFFFF) ? set_value : set_value + 32'd1;

  // SIDE COPIES
  // The reset values are those of the shared terms while core is in reset
  // (no operation waiting, sweep ready, a read of bin 0 of link 0).
  for (genvar side = 0; side < 2; side++) begin : g_side
    side_copy #(.WIDTH(1), .RESET_VALUE(1'b1)) u_count_enable (
      .clk(clk), .rst(rst_por), .enable(ctrl_write), .d(request.wdata[0]), .q(side_ctl[side].count_enable)
    );
    side_copy #(.WIDTH(1)) u_issue_ready (
      .clk(clk), .rst(rst), .enable(1'b1), .d(ready_next), .q(side_ctl[side].issue_ready)
    );
    side_copy #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sweep_ready (
      .clk(clk), .rst(rst), .enable(1'b1), .d(sweep_ready_next), .q(side_ctl[side].sweep_ready)
    );
    side_copy #(.WIDTH(4)) u_issue_link (
      .clk(clk), .rst(rst), .enable(1'b1), .d(link_next), .q(side_ctl[side].issue_link)
    );
    side_copy #(.WIDTH(2), .RESET_VALUE(OP_READ)) u_issue_op (
      .clk(clk), .rst(rst), .enable(1'b1), .d(op_next), .q(side_ctl[side].issue_op)
    );
    side_copy #(.WIDTH(8)) u_issue_bin (
      .clk(clk), .rst(rst), .enable(1'b1), .d(bin_next), .q(side_ctl[side].issue_bin)
    );
    side_copy #(.WIDTH(32)) u_set_value (
      .clk(clk), .rst(1'b0), .enable(bin_access), .d(request.wdata), .q(side_ctl[side].set_value)
    );
    side_copy #(.WIDTH(32)) u_set_value_plus (
      .clk(clk), .rst(1'b0), .enable(1'b1), .d(set_value_plus_next), .q(side_ctl[side].set_value_plus)
    );
    side_copy #(.WIDTH(1)) u_read_writes (
      .clk(clk), .rst(1'b0), .enable(1'b1), .d(read_clears), .q(side_ctl[side].read_writes)
    );
  end

  // Pipeline tags for the control result
  logic [4:0] control_stage;        // entry and stages 1 to 4 of a control operation
  logic       control_write;        // the operation in flight is a set

  always_ff @(posedge clk or posedge rst) begin
    if (rst) control_stage <= '0;
    else     control_stage <= {control_stage[3:0], control_issue};
  end

  always_ff @(posedge clk) begin
    if (control_issue) control_write <= (issue_control_op == OP_SET);
  end

  // RESPONSE
  // Every link that was not read holds a zero result, so the read data is
  // the OR of all links.
  logic [31:0] result_or;

  always_comb begin
    result_or = '0;
    for (int link = 0; link < NUM_LINKS; link++) result_or |= read_result[link];
  end

  logic        respond;
  logic        respond_err;
  logic [31:0] respond_data;

  always_comb begin
    respond      = 1'b0;
    respond_err  = 1'b0;
    respond_data = '0;
    if (control_stage[4]) begin
      respond      = 1'b1;
      respond_data = control_write ? 32'd0 : result_or;
    end else if (request.valid && in_control) begin
      respond = 1'b1;
      case (request.addr)
        ADDR_CTRL:   if (!request.we) respond_data = {30'd0, read_clears, count_enable};
        ADDR_CLEAR:  ;
        ADDR_STATUS: if (request.we) respond_err = 1'b1;
                     else            respond_data = {31'd0, sweep_active};
        default:     respond_err = 1'b1;
      endcase
    end
  end

  // Cleared by power-on only, so that an ack raised at the edge before a
  // core reset still reaches the bus. Every write of this node lands at its
  // ack edge.
  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) node_rsp <= '0;
    else         node_rsp <= {respond, respond_err, respond_data};
  end

endmodule
