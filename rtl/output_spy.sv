// Output spy: captures 2,048 decision messages as they are handed to frame_l.
module output_spy
  import board_pkg::*;
(
  input  logic                    clk,              // core
  input  logic                    rst,
  input  logic                    rst_por,

  // CROSSING
  input  logic [1:0]              ph,
  input  logic                    core_phase_ok,

  // SELECTION RESULTS, for the BCID of each message
  input  logic                    result_valid,
  input  logic [11:0]             result_bcid,
  input  logic                    result_synced,

  // HAND-OFF REGISTER, loaded at the end of phase 2
  input  logic [MESSAGE_BITS-1:0] handoff_message,

  // REGISTER NODE
  input  reg_req_t                node_req,
  output reg_rsp_t                node_rsp
);

  localparam int ENTRIES = 2048;
  localparam int HISTORY = 4;

  localparam logic [19:0] ADDR_CTRL   = 20'h001C0;
  localparam logic [19:0] ADDR_START  = 20'h001C1;
  localparam logic [19:0] ADDR_BCID   = 20'h001C2;
  localparam logic [19:0] ADDR_STATUS = 20'h001C3;

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_ARMED   = 2'd1;
  localparam logic [1:0] STATE_RUNNING = 2'd2;
  localparam logic [1:0] STATE_DONE    = 2'd3;

  // REQUEST
  // The address is decoded on entry, so the capture state and the answer
  // start from registers.
  reg_req_t request;
  logic     in_control;
  logic     in_memory;
  logic     hit_ctrl;
  logic     hit_start;
  logic     hit_bcid;
  logic     hit_status;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request    <= '0;
      in_control <= 1'b0;
      in_memory  <= 1'b0;
      hit_ctrl   <= 1'b0;
      hit_start  <= 1'b0;
      hit_bcid   <= 1'b0;
      hit_status <= 1'b0;
    end else begin
      request    <= node_req;
      in_control <= node_req.addr[19:6] == ADDR_CTRL[19:6];
      in_memory  <= node_req.addr[19:13] == 7'h28;
      hit_ctrl   <= node_req.addr == ADDR_CTRL;
      hit_start  <= node_req.addr == ADDR_START;
      hit_bcid   <= node_req.addr == ADDR_BCID;
      hit_status <= node_req.addr == ADDR_STATUS;
    end
  end

  logic ctrl_write;
  logic start_write;

  assign ctrl_write  = request.valid && request.we && hit_ctrl;
  assign start_write = request.valid && request.we && hit_start;

  // CONFIGURATION
  logic        at_bcid;
  logic [11:0] start_bcid;
  logic [11:0] start_bcid_next;

  assign start_bcid_next = (request.valid && request.we && hit_bcid) ? request.wdata[11:0] : start_bcid;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      at_bcid    <= 1'b0;
      start_bcid <= '0;
    end else begin
      if (ctrl_write) at_bcid <= request.wdata[4];
      start_bcid <= start_bcid_next;
    end
  end

  // BCID OF THE HANDED-OFF MESSAGE
  // The message carries only the low byte. The last four results hold the
  // message's crossing and every newer one, and their low bytes differ, so
  // the byte picks the full BCID.
  logic [HISTORY-1:0][11:0] history_bcid;
  logic [HISTORY-1:0]       history_synced;
  logic [HISTORY-1:0][11:0] history_bcid_next;
  logic [HISTORY-1:0]       history_synced_next;

  assign history_bcid_next   = result_valid ? {history_bcid[HISTORY-2:0], result_bcid} : history_bcid;
  assign history_synced_next = result_valid ? {history_synced[HISTORY-2:0], result_synced} : history_synced;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      history_bcid   <= '0;
      history_synced <= '0;
    end else begin
      history_bcid   <= history_bcid_next;
      history_synced <= history_synced_next;
    end
  end

  // The compare with OSPY_BCID is registered from the next values of both
  // sides, so only the byte compare with the message is left for the
  // capture cycle.
  logic [HISTORY-1:0] history_start;    // synced and equal to OSPY_BCID

  always_ff @(posedge clk or posedge rst) begin
    if (rst) history_start <= '0;
    else
      for (int index = 0; index < HISTORY; index++)
        history_start[index] <= history_synced_next[index] && history_bcid_next[index] == start_bcid_next;
  end

  logic [7:0]         message_byte;
  logic [HISTORY-1:0] history_hit;
  logic               bcid_hit;

  assign message_byte = handoff_message[123:116];

  for (genvar index = 0; index < HISTORY; index++) begin : g_history
    logic [7:0] bcid_byte;

    assign bcid_byte          = history_bcid[index][7:0];
    assign history_hit[index] = history_start[index] && bcid_byte == message_byte;
  end

  assign bcid_hit = |history_hit;

  // CAPTURE
  logic        capture_strobe;
  logic [1:0]  state;
  logic [10:0] entry;                 // last entry written
  logic [11:0] entry_count;
  logic        capture_start;
  logic        capture_now;
  logic [10:0] capture_entry;
  logic        capturing;

  assign capture_strobe = core_phase_ok && (ph == 2'd0);
  assign capture_start  = (state == STATE_ARMED) && (!at_bcid || bcid_hit);
  assign capture_now    = capture_strobe && (capture_start || state == STATE_RUNNING);
  assign capture_entry  = capture_start ? 11'd0 : entry + 11'd1;
  assign capturing      = (state == STATE_ARMED) || (state == STATE_RUNNING);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= STATE_IDLE;
      entry       <= '0;
      entry_count <= '0;
    end else if (ctrl_write) begin
      state <= STATE_IDLE;
    end else if (start_write) begin
      state       <= STATE_ARMED;
      entry_count <= '0;
    end else if (capture_now) begin
      entry       <= capture_entry;
      entry_count <= capture_start ? 12'd1 : entry_count + 12'd1;
      state       <= (capture_entry == 11'(ENTRIES - 1)) ? STATE_DONE : STATE_RUNNING;
    end
  end

  // MEMORY
  // The write is registered next to the memories and lands in the cycle
  // after the capture strobe, while the hand-off register still holds the
  // same message. The read data is registered once before the word select,
  // because the block RAM output is slow.
  (* no_rw_check *) logic [MESSAGE_BITS-1:0] memory [ENTRIES];

  logic                    write_now;
  logic [10:0]             write_entry;
  logic [MESSAGE_BITS-1:0] read_data;
  logic [MESSAGE_BITS-1:0] read_held;
  logic [10:0]             read_entry;
  logic [1:0]              read_word;
  logic                    memory_read;
  logic                    memory_refused;
  logic [2:0]              read_stage;

  assign memory_read    = request.valid && in_memory && !request.we && !capturing;
  assign memory_refused = request.valid && in_memory && (request.we || capturing);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_now <= 1'b0;
    else     write_now <= capture_now;
  end

  always_ff @(posedge clk) begin
    write_entry <= capture_entry;
    if (write_now) memory[write_entry] <= handoff_message;
  end

  always_ff @(posedge clk) begin
    if (request.valid && in_memory) begin
      read_entry <= request.addr[12:2];
      read_word  <= request.addr[1:0];
    end
    read_data <= memory[read_entry];
    read_held <= read_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) read_stage <= '0;
    else     read_stage <= {read_stage[1:0], memory_read};
  end

  // RESPONSE
  logic        respond;
  logic        respond_err;
  logic [31:0] respond_data;

  always_comb begin
    respond      = 1'b0;
    respond_err  = 1'b0;
    respond_data = '0;
    if (read_stage[2]) begin
      respond = 1'b1;
      case (read_word)
        2'd0:    respond_data = read_held[31:0];
        2'd1:    respond_data = read_held[63:32];
        2'd2:    respond_data = read_held[95:64];
        default: respond_data = {2'd0, read_held[125:96]};
      endcase
    end else if (memory_refused) begin
      respond     = 1'b1;
      respond_err = 1'b1;
    end else if (request.valid && in_control) begin
      respond = 1'b1;
      if (hit_ctrl) begin
        if (!request.we) respond_data = {27'd0, at_bcid, 4'd0};
      end else if (hit_bcid) begin
        if (!request.we) respond_data = {20'd0, start_bcid};
      end else if (hit_status) begin
        if (request.we) respond_err = 1'b1;
        else            respond_data = {4'd0, entry_count, 14'd0, state};
      end else if (!hit_start) begin
        respond_err = 1'b1;
      end
    end
  end

  // Cleared by power-on only, so that an ack raised at the edge before a
  // core reset still reaches the bus.
  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) node_rsp <= '0;
    else         node_rsp <= {respond, respond_err, respond_data};
  end

endmodule
