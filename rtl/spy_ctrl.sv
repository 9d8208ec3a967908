// Shared control of the spy memories, with one copy a side of the registers that the link memories use.
module spy_ctrl
  import board_pkg::*;
(
  input  logic        clk,                  // core
  input  logic        rst,
  input  logic        rst_por,

  // REALIGNMENT
  input  logic        lookup_strobe,        // cycle R
  input  logic        form_strobe,          // cycle R+2
  input  logic [11:0] form_bcid,
  input  logic        form_synced,

  // LINK MEMORIES
  output spy_side_t   side_ctl [2],         // links 0 to 6, links 7 to 13
  input  logic [35:0] access_data [NUM_LINKS],

  // REGISTER NODE
  input  reg_req_t    node_req,
  output reg_rsp_t    node_rsp
);

  localparam int ENTRIES = 2048;

  localparam logic [19:0] ADDR_MODE   = 20'h00180;
  localparam logic [19:0] ADDR_START  = 20'h00181;
  localparam logic [19:0] ADDR_BCID   = 20'h00182;
  localparam logic [19:0] ADDR_LINKS  = 20'h00183;
  localparam logic [19:0] ADDR_STATUS = 20'h00184;

  localparam logic [1:0] MODE_LIVE     = 2'd0;
  localparam logic [1:0] MODE_CAPTURE  = 2'd1;
  localparam logic [1:0] MODE_PLAYBACK = 2'd2;

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_ARMED   = 2'd1;
  localparam logic [1:0] STATE_RUNNING = 2'd2;
  localparam logic [1:0] STATE_DONE    = 2'd3;

  // REQUEST
  // The address decodes are registered beside the request, from the same
  // input, so they hold the values they would have as functions of it while
  // the run state logic starts from registers.
  reg_req_t request;
  logic     in_control;
  logic     in_memory;
  logic     mode_write;
  logic     start_write;
  logic     start_request;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request     <= '0;
      in_control  <= (14'd0 == ADDR_MODE[19:6]);
      in_memory   <= 1'b0;
      mode_write  <= 1'b0;
      start_write <= 1'b0;
    end else begin
      request     <= node_req;
      in_control  <= (node_req.addr[19:6] == ADDR_MODE[19:6]);
      in_memory   <= (node_req.addr[19:16] == 4'h4) && (node_req.addr[15:12] < 4'(NUM_LINKS));
      mode_write  <= node_req.valid && node_req.we && node_req.addr == ADDR_MODE;
      start_write <= start_request;
    end
  end

  assign start_request = node_req.valid && node_req.we && node_req.addr == ADDR_START;

  // CONFIGURATION
  logic [1:0]           mode;
  logic                 at_bcid;
  logic                 loop;
  logic [11:0]          start_bcid;
  logic [11:0]          bcid_before;          // crossing before start_bcid, for playback
  logic [NUM_LINKS-1:0] play_links;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      mode        <= MODE_LIVE;
      at_bcid     <= 1'b0;
      loop        <= 1'b0;
      start_bcid  <= '0;
      bcid_before <= 12'(ORBIT - 1);
      play_links  <= '1;
    end else begin
      if (mode_write) begin
        mode    <= (request.wdata[1:0] == 2'd3) ? MODE_LIVE : request.wdata[1:0];
        at_bcid <= request.wdata[4];
        loop    <= request.wdata[5];
      end
      if (request.valid && request.we && request.addr == ADDR_BCID) begin
        start_bcid  <= request.wdata[11:0];
        bcid_before <= (request.wdata[11:0] == 12'd0) ? 12'(ORBIT - 1) : request.wdata[11:0] - 12'd1;
      end
      if (request.valid && request.we && request.addr == ADDR_LINKS) play_links <= request.wdata[NUM_LINKS-1:0];
    end
  end

  // RUN STATE
  // Capture and playback change only at form_strobe, so that a crossing is
  // either played or live from its lookup to its word classes. The next
  // values are formed apart from the registers because the side copies load
  // them too.
  logic [1:0]  state;
  logic [10:0] entry;                 // entry captured or played in this crossing
  logic [10:0] entry_after;           // entry + 1, kept beside it for the playback fetch
  logic [11:0] entry_count;           // entries of the current pass
  logic        play_now;              // the crossing between lookup and form is played
  logic        capture_start;
  logic        capture_now;
  logic        play_start;
  logic        last_entry;
  logic        busy;

  logic [1:0]  state_next;
  logic [10:0] entry_next;
  logic [10:0] entry_after_next;
  logic [11:0] entry_count_next;
  logic        play_now_next;         // taken at form_strobe
  logic        busy_next;

  assign busy          = (state == STATE_ARMED) || (state == STATE_RUNNING);
  assign last_entry    = (entry == 11'(ENTRIES - 1));
  assign capture_start = (mode == MODE_CAPTURE) && (state == STATE_ARMED)
                         && (!at_bcid || (form_synced && form_bcid == start_bcid));
  assign capture_now   = form_strobe && (capture_start || (mode == MODE_CAPTURE && state == STATE_RUNNING));
  assign play_start    = (mode == MODE_PLAYBACK) && (state == STATE_ARMED)
                         && (!at_bcid || (form_synced && form_bcid == bcid_before));

  always_comb begin
    state_next       = state;
    entry_next       = entry;
    entry_after_next = entry_after;
    entry_count_next = entry_count;

    if (mode_write) begin
      state_next = STATE_IDLE;
    end else if (start_write) begin
      if (mode != MODE_LIVE) state_next = STATE_ARMED;
      entry_count_next = '0;
    end else if (capture_now) begin
      entry_next       = capture_start ? 11'd0 : entry + 11'd1;
      entry_after_next = capture_start ? 11'd1 : entry + 11'd2;
      entry_count_next = capture_start ? 12'd1 : entry_count + 12'd1;
      state_next       = (!capture_start && entry == 11'(ENTRIES - 2)) ? STATE_DONE : STATE_RUNNING;
    end else if (form_strobe && mode == MODE_PLAYBACK && state == STATE_RUNNING && play_now) begin
      if (!last_entry) begin
        entry_next       = entry + 11'd1;
        entry_after_next = entry + 11'd2;
        entry_count_next = entry_count + 12'd1;
      end else if (loop && !at_bcid) begin
        entry_next       = '0;
        entry_after_next = 11'd1;
        entry_count_next = 12'd1;
      end else begin
        state_next = loop ? STATE_ARMED : STATE_DONE;
      end
    end else if (form_strobe && play_start) begin
      entry_next       = '0;
      entry_after_next = 11'd1;
      entry_count_next = 12'd1;
      state_next       = STATE_RUNNING;
    end
  end

  assign busy_next     = (state_next == STATE_ARMED) || (state_next == STATE_RUNNING);
  assign play_now_next = (mode == MODE_PLAYBACK) && !mode_write
                         && ((state == STATE_RUNNING && play_now && (!last_entry || (loop && !at_bcid)))
                             || play_start);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= STATE_IDLE;
      entry       <= '0;
      entry_after <= 11'd1;
      entry_count <= '0;
      play_now    <= 1'b0;
    end else begin
      state       <= state_next;
      entry       <= entry_next;
      entry_after <= entry_after_next;
      entry_count <= entry_count_next;
      if (form_strobe) play_now <= play_now_next;
    end
  end

  // MEMORY ACCESS
  // A read waits for a cycle other than R+1, where playback owns the read
  // port.
  logic        fetch_strobe;
  logic        access_pending;
  logic        access_issue;
  logic        access_high;
  logic        memory_access;
  logic        memory_read;
  logic        memory_refused;
  logic        memory_stage;
  logic        memory_commit;
  logic [2:0]  read_stage;

  assign memory_access  = request.valid && in_memory;
  assign memory_read    = request.valid && in_memory && !request.we;
  assign memory_refused = request.valid && in_memory
                          && (request.we ? busy : (busy && mode == MODE_CAPTURE));
  assign memory_stage   = request.valid && in_memory && request.we && !memory_refused && !request.addr[0];
  assign memory_commit  = request.valid && in_memory && request.we && !memory_refused && request.addr[0];
  assign access_issue   = access_pending && !fetch_strobe;

  always_ff @(posedge clk) begin
    if (memory_access) access_high <= request.addr[0];
    fetch_strobe <= lookup_strobe;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      access_pending <= 1'b0;
      read_stage     <= '0;
    end else begin
      if (memory_read && !memory_refused) access_pending <= 1'b1;
      else if (access_issue)              access_pending <= 1'b0;
      read_stage <= {read_stage[1:0], access_issue};
    end
  end

  // WRITE ENTRY
  logic [10:0] capture_entry;
  logic        capture_select;
  logic [10:0] write_entry_next;

  assign capture_entry    = capture_start ? 11'd0 : entry_after;
  assign capture_select   = form_strobe && busy;
  assign write_entry_next = capture_select ? capture_entry : request.addr[11:1];

  // SIDE COPIES
  // Every register that the link memories use is kept once a side and
  // loaded from the same logic, so the route to a slice starts at a register
  // and no cycle is added.
  for (genvar side = 0; side < 2; side++) begin : g_side
    spy_side_t copy;

    // Write strobes and address
    side_copy #(.WIDTH(1)) u_write_capture (
      .clk, .rst, .enable(1'b1), .d(capture_now), .q(copy.write_capture)
    );

    side_copy #(.WIDTH(4)) u_write_link (
      .clk, .rst(1'b0), .enable(1'b1), .d(request.addr[15:12]), .q(copy.write_link)
    );

    side_copy #(.WIDTH(11)) u_write_entry (
      .clk, .rst(1'b0), .enable(1'b1), .d(write_entry_next), .q(copy.write_entry)
    );

    // Register write data
    side_copy #(.WIDTH(4)) u_write_high (
      .clk, .rst, .enable(1'b1), .d(node_req.wdata[3:0]), .q(copy.write_high)
    );

    side_copy #(.WIDTH(32)) u_staged_low (
      .clk, .rst(1'b0), .enable(memory_stage), .d(request.wdata), .q(copy.staged_low)
    );

    // Run state
    side_copy #(.WIDTH(1)) u_busy (
      .clk, .rst, .enable(1'b1), .d(busy_next), .q(copy.busy)
    );

    side_copy #(.WIDTH(1)) u_play_now (
      .clk, .rst, .enable(form_strobe), .d(play_now_next), .q(copy.play_now)
    );

    // A start written in R or R+1, or a run already armed, fetches entry 0
    // in R+1, because the crossing after it may be the first of a new pass.
    side_copy #(.WIDTH(1), .RESET_VALUE(1'b1)) u_fetch_first (
      .clk, .rst, .enable(1'b1), .d(start_request || start_write || state == STATE_ARMED), .q(copy.fetch_first)
    );

    side_copy #(.WIDTH(11), .RESET_VALUE(11'd1)) u_entry_after (
      .clk, .rst, .enable(1'b1), .d(entry_after_next), .q(copy.entry_after)
    );

    side_copy #(.WIDTH(LINKS_PER_SIDE)) u_play_mask (
      .clk, .rst, .enable(form_strobe), .d(play_links[side * LINKS_PER_SIDE +: LINKS_PER_SIDE]), .q(copy.play_mask)
    );

    // Register read
    side_copy #(.WIDTH(4)) u_access_link (
      .clk, .rst(1'b0), .enable(memory_access), .d(request.addr[15:12]), .q(copy.access_link)
    );

    side_copy #(.WIDTH(11)) u_access_entry (
      .clk, .rst(1'b0), .enable(memory_access), .d(request.addr[11:1]), .q(copy.access_entry)
    );

    side_copy #(.WIDTH(1)) u_access_read (
      .clk, .rst, .enable(1'b1), .d(read_stage[0]), .q(copy.access_read)
    );

    // A register write lands one cycle after its ack, so its strobe must
    // outlive a core reset that follows the ack.
    side_copy #(.WIDTH(1)) u_write_control (
      .clk, .rst(rst_por), .enable(1'b1), .d(memory_commit), .q(copy.write_control)
    );

    assign side_ctl[side] = copy;
  end

  // RESPONSE
  logic [35:0] access_or;

  always_comb begin
    access_or = '0;
    for (int link = 0; link < NUM_LINKS; link++) access_or |= access_data[link];
  end

  logic        respond;
  logic        respond_err;
  logic [31:0] respond_data;

  always_comb begin
    respond      = 1'b0;
    respond_err  = 1'b0;
    respond_data = '0;
    if (read_stage[2]) begin
      respond      = 1'b1;
      respond_data = access_high ? {28'd0, access_or[35:32]} : access_or[31:0];
    end else if (request.valid && in_memory && (request.we || memory_refused)) begin
      respond     = 1'b1;
      respond_err = memory_refused;
    end else if (request.valid && in_control) begin
      respond = 1'b1;
      case (request.addr)
        ADDR_MODE:   if (!request.we) respond_data = {26'd0, loop, at_bcid, 2'd0, mode};
        ADDR_START:  ;
        ADDR_BCID:   if (!request.we) respond_data = {20'd0, start_bcid};
        ADDR_LINKS:  if (!request.we) respond_data = {{(32 - NUM_LINKS){1'b0}}, play_links};
        ADDR_STATUS: if (request.we) respond_err = 1'b1;
                     else            respond_data = {4'd0, entry_count, 14'd0, state};
        default:     respond_err = 1'b1;
      endcase
    end
  end

  // Cleared by power-on only, so that an ack raised at the edge before a
  // core reset still reaches the bus.
  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) node_rsp <= '0;
    else         node_rsp <= {respond, respond_err, respond_data};
  end

endmodule
