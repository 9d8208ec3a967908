// Spy memories of the 14 links between the realignment and the cell path, for capture and playback.
module spy
  import board_pkg::*;
(
  input  logic                 clk,                 // core
  input  logic                 rst,
  input  logic                 rst_por,

  // REALIGNED WORDS
  input  logic                 lookup_strobe,       // cycle R
  input  logic [7:0]           lookup_address [NUM_LINKS],
  input  logic                 form_strobe,         // cycle R+2
  input  logic [11:0]          form_bcid,
  input  logic                 form_synced,
  input  link_word_t           form_word [NUM_LINKS],
  input  logic [NUM_LINKS-1:0] form_flagged,

  // TO THE CELL PATH, same cycles
  output logic [7:0]           cell_lookup_address [NUM_LINKS],
  output link_word_t           cell_word [NUM_LINKS],
  output logic [NUM_LINKS-1:0] cell_flagged,

  // REGISTER NODE
  input  reg_req_t             node_req,
  output reg_rsp_t             node_rsp
);

  localparam int ENTRIES = 2048;
  localparam int FLAG_BIT = WORD_BITS;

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
  reg_req_t request;
  logic     in_control;
  logic     in_memory;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) request <= '0;
    else     request <= node_req;
  end

  assign in_control = (request.addr[19:6] == ADDR_MODE[19:6]);
  assign in_memory  = (request.addr[19:16] == 4'h4) && (request.addr[15:12] < 4'(NUM_LINKS));

  logic mode_write;
  logic start_write;

  assign mode_write  = request.valid && request.we && request.addr == ADDR_MODE;
  assign start_write = request.valid && request.we && request.addr == ADDR_START;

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
  // either played or live from its lookup to its word classes.
  logic [1:0]  state;
  logic [10:0] entry;                 // entry captured or played in this crossing
  logic [10:0] entry_after;           // entry + 1, kept beside it for the playback fetch
  logic [11:0] entry_count;           // entries of the current pass
  logic        capture_start;
  logic        capture_now;
  logic        play_start;
  logic        play_now;              // the crossing between lookup and form is played
  logic [NUM_LINKS-1:0] play_mask;
  logic        last_entry;
  logic        busy;

  assign busy          = (state == STATE_ARMED) || (state == STATE_RUNNING);
  assign last_entry    = (entry == 11'(ENTRIES - 1));
  assign capture_start = (mode == MODE_CAPTURE) && (state == STATE_ARMED)
                         && (!at_bcid || (form_synced && form_bcid == start_bcid));
  assign capture_now   = form_strobe && (capture_start || (mode == MODE_CAPTURE && state == STATE_RUNNING));
  assign play_start    = (mode == MODE_PLAYBACK) && (state == STATE_ARMED)
                         && (!at_bcid || (form_synced && form_bcid == bcid_before));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= STATE_IDLE;
      entry       <= '0;
      entry_after <= 11'd1;
      entry_count <= '0;
      play_now    <= 1'b0;
      play_mask   <= '0;
    end else begin
      if (mode_write) begin
        state <= STATE_IDLE;
      end else if (start_write) begin
        if (mode != MODE_LIVE) state <= STATE_ARMED;
        entry_count <= '0;
      end else if (capture_now) begin
        entry       <= capture_start ? 11'd0 : entry + 11'd1;
        entry_after <= capture_start ? 11'd1 : entry + 11'd2;
        entry_count <= capture_start ? 12'd1 : entry_count + 12'd1;
        state       <= (!capture_start && entry == 11'(ENTRIES - 2)) ? STATE_DONE : STATE_RUNNING;
      end else if (form_strobe && mode == MODE_PLAYBACK && state == STATE_RUNNING && play_now) begin
        if (!last_entry) begin
          entry       <= entry + 11'd1;
          entry_after <= entry + 11'd2;
          entry_count <= entry_count + 12'd1;
        end else if (loop && !at_bcid) begin
          entry       <= '0;
          entry_after <= 11'd1;
          entry_count <= 12'd1;
        end else begin
          state <= loop ? STATE_ARMED : STATE_DONE;
        end
      end else if (form_strobe && play_start) begin
        entry       <= '0;
        entry_after <= 11'd1;
        entry_count <= 12'd1;
        state       <= STATE_RUNNING;
      end

      if (form_strobe) begin
        play_now  <= (mode == MODE_PLAYBACK) && !mode_write
                     && ((state == STATE_RUNNING && play_now && (!last_entry || (loop && !at_bcid)))
                         || play_start);
        play_mask <= play_links;
      end
    end
  end

  // MEMORY ACCESS
  // A read waits for a cycle other than R, where playback owns the read
  // port.
  logic        access_pending;
  logic        access_issue;
  logic [3:0]  access_link;
  logic [10:0] access_entry;
  logic        access_high;
  logic        memory_read;
  logic        memory_refused;
  logic        memory_commit;
  logic [31:0] staged_low;
  logic [2:0]  read_stage;

  assign memory_read    = request.valid && in_memory && !request.we;
  assign memory_refused = request.valid && in_memory
                          && (request.we ? busy : (busy && mode == MODE_CAPTURE));
  assign memory_commit  = request.valid && in_memory && request.we && !memory_refused && request.addr[0];
  assign access_issue   = access_pending && !lookup_strobe;

  always_ff @(posedge clk) begin
    if (request.valid && in_memory) begin
      access_link  <= request.addr[15:12];
      access_entry <= request.addr[11:1];
      access_high  <= request.addr[0];
    end
    if (request.valid && in_memory && request.we && !memory_refused && !request.addr[0])
      staged_low <= request.wdata;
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

  // Playback fetch
  // The entry of the next crossing is read in R and reaches fetched in R+3,
  // the next crossing's R, after two registers. The first of them takes
  // only the slow block RAM output.
  logic [10:0] fetch_entry;

  assign fetch_entry = play_now ? entry_after : 11'd0;

  // Writes are registered next to the memories, because the capture address
  // and word reach all 56 block RAMs. The data select is form_strobe while a
  // run is armed or running, which is one LUT on registers. It equals
  // capture_now in every cycle that writes, because a register write is
  // refused during a run and a capture needs one.
  logic [10:0] capture_entry;
  logic        capture_select;
  logic        write_capture;
  logic        write_control;
  logic [3:0]  write_link;
  logic [10:0] write_entry;

  assign capture_entry  = capture_start ? 11'd0 : entry_after;
  assign capture_select = form_strobe && busy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_capture <= 1'b0;
    else     write_capture <= capture_now;
  end

  // A register write lands one cycle after its ack, so its strobe must
  // outlive a core reset that follows the ack.
  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) write_control <= 1'b0;
    else         write_control <= memory_commit;
  end

  always_ff @(posedge clk) begin
    write_link  <= request.addr[15:12];
    write_entry <= capture_select ? capture_entry : request.addr[11:1];
  end

  // MEMORIES
  logic [NUM_LINKS-1:0][35:0] access_data;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    (* no_rw_check *) logic [35:0] memory [ENTRIES];

    logic        write_enable;
    logic [35:0] write_data;
    logic [10:0] read_entry;
    logic [35:0] read_data;
    logic [35:0] read_held;
    logic [35:0] fetched;             // entry of this crossing in cycle R
    logic [35:0] play_word;
    logic        access_here;
    logic        played;

    always_ff @(posedge clk) begin
      write_data <= capture_select ? {7'd0, form_flagged[link], form_word[link]} : {request.wdata[3:0], staged_low};
    end

    assign access_here  = (access_link == 4'(link));
    assign write_enable = write_capture || (write_control && write_link == 4'(link));
    assign read_entry   = lookup_strobe ? fetch_entry : access_entry;

    always_ff @(posedge clk) begin
      if (write_enable) memory[write_entry] <= write_data;
    end

    always_ff @(posedge clk) begin
      read_data <= memory[read_entry];
    end

    always_ff @(posedge clk) begin
      read_held <= read_data;
      fetched   <= read_held;
      if (lookup_strobe) play_word <= fetched;
      access_data[link] <= (read_stage[1] && access_here) ? read_held : 36'd0;
    end

    // Live or played word
    assign played = play_now && play_mask[link];

    assign cell_lookup_address[link] = played ? fetched[A_MSB:A_LSB] : lookup_address[link];
    assign cell_word[link]           = played ? play_word[WORD_BITS-1:0] : form_word[link];
    assign cell_flagged[link]        = played ? play_word[FLAG_BIT] : form_flagged[link];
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
