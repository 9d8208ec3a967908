// L0 rings, derandomizer, event assembly and readout hand-off towards frame_r.
module readout_core
  import board_pkg::*;
#(
  parameter bit INTERNAL_RINGS = 1'b1               // 0 when the rings are placed in the link slices
) (
  input  logic                 clk,                 // core
  input  logic                 rst,
  input  logic                 rst_por,

  // CROSSING AND TTC
  input  logic [1:0]           ph,
  input  logic                 core_phase_ok,
  input  logic                 l0_accept,
  input  logic                 bc_reset,
  input  logic                 ec_reset,
  input  logic [7:0]           l0_depth,            // L0_DEPTH
  input  logic                 ttc_lost,            // osc
  input  logic                 pll_lock_c,          // unsynchronized

  // PIPELINE OF THE TRIGGER PATH
  // The words and strobes of the rings are used only with INTERNAL_RINGS set,
  // and the ring words of the slices only without it.
  input  logic                 lookup_strobe,       // R
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 form_strobe,         // R+2
  input  link_word_t           form_word [NUM_LINKS],
  input  logic                 candidates_valid,    // R+3
  input  candidate_t           candidates [NUM_LINKS],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 result_valid,        // R+7
  input  logic [11:0]          result_bcid,
  input  logic [11:0]          energy_sum,
  input  logic [3:0]           spd_count,
  input  logic [3:0]           lost_count,

  // RINGS IN THE LINK SLICES
  output readout_side_t        side_ctl [2],        // left (links 0 to 6), right (7 to 13)
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [29:0]          ring_word [NUM_LINKS],
  /* verilator lint_on UNUSEDSIGNAL */

  // REGISTERS
  input  logic                 snap_pulse,
  input  reg_req_t             node_req,
  output reg_rsp_t             node_rsp,

  // HAND-OFF, to readout_tx in frame_r
  output logic [WORD_BITS-1:0] handoff_word,
  output logic                 handoff_valid
);

  localparam int RING_BITS      = 10;
  localparam int QUEUE_BITS     = 7;                  // 128 items
  localparam int QUEUE_ITEMS    = 1 << QUEUE_BITS;
  localparam int MAX_DEPTH      = 160;
  localparam int EVENT_WORDS    = 18;
  localparam int CRC_DATA_BITS  = 3 * WORD_BITS + 20 + NUM_LINKS * WORD_BITS;
  localparam int CRC_CHUNKS     = 8;
  localparam int CHUNK_BITS     = CRC_DATA_BITS / CRC_CHUNKS;

  localparam logic [WORD_BITS-2:0] IDLE_BODY    = {K_E, TYPE_IDLE, 4'hF, K_A, 4'hF, 1'b0};
  localparam logic [WORD_BITS-1:0] READOUT_IDLE = {IDLE_BODY, ^IDLE_BODY};

  function automatic logic [WORD_BITS-1:0] header_word(logic marker, logic [23:0] number);
    logic [WORD_BITS-2:0] body;
    body = {2'b11, marker, number};
    return {body, ~^body};
  endfunction

  function automatic logic [WORD_BITS-1:0] empty_word(logic [7:0] bcid_byte);
    logic [WORD_BITS-2:0] body;
    body = {8'h00, TYPE_IDLE, bcid_byte[7:4], 8'h00, bcid_byte[3:0], 1'b0};
    return {body, ^body};
  endfunction

  // STATUS SYNCHRONIZERS
  // The core reset is sampled as a level by the logic that outlives it.
  logic core_in_reset;
  logic ttc_lost_core;
  logic lock_c_core;

  sync_bit #(.WIDTH(3), .RESET_VALUE(3'b110)) u_status_sync (
    .clk(clk), .rst(rst_por), .in({rst, ttc_lost, pll_lock_c}),
    .out({core_in_reset, ttc_lost_core, lock_c_core})
  );

  // CROSSING PHASE
  // The hand-off keeps its E0 timing through a core reset on a copy of ph,
  // which follows ttc_unit whenever the phase is calibrated.
  logic [1:0] free_ph;
  logic [1:0] cycle_ph;
  logic       crossing_start;                       // registered, like step
  logic       crossing_end;
  logic       phase_trusted;

  assign cycle_ph       = core_phase_ok ? ph : free_ph;
  assign crossing_end   = cycle_ph == 2'd2;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      free_ph       <= 2'd0;
      phase_trusted <= 1'b0;
    end else begin
      free_ph <= crossing_end ? 2'd0 : cycle_ph + 2'd1;

      // A clock that stopped or slipped leaves the phase unknown until the
      // next calibration, and the hand-off is then held at IDLE.
      if (ttc_lost_core || !lock_c_core) phase_trusted <= 1'b0;
      else if (core_phase_ok)            phase_trusted <= 1'b1;
    end
  end

  // LOCAL CROSSING COUNT
  // The count stands while the phase is not calibrated, because no crossing
  // is read and no step sends a word then. An event queued before a phase
  // loss therefore keeps its ring entry however long the loss lasts.
  logic [RING_BITS-1:0] crossing;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por)                            crossing <= '0;
    else if (crossing_end && core_phase_ok) crossing <= crossing + 1'b1;
  end

  // COMMANDS OF THE CROSSING
  // The pulses of a crossing are gathered and acted on in the step, the
  // first cycle of the next crossing. Every calibrated crossing has a step,
  // also during a register reset of core, so that an accept then takes its
  // number and leaves a marker. A step in reset sends nothing. An accept
  // uses the L0_DEPTH of the crossing before it.
  logic       accept_pending, bcr_pending, ecr_pending;
  logic       accept_step, bcr_step, ecr_step;
  logic       step;
  logic [7:0] depth_next;
  logic [7:0] depth_step;
  logic [7:0] depth_clamped;
  logic [RING_BITS-1:0] selected;                   // ring entry an accept of this step selects

  assign depth_clamped = (l0_depth == 8'd0) ? 8'd1 : (l0_depth > 8'(MAX_DEPTH)) ? 8'(MAX_DEPTH) : l0_depth;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      accept_pending <= 1'b0;
      ecr_pending    <= 1'b0;
      accept_step    <= 1'b0;
      ecr_step       <= 1'b0;
      crossing_start <= 1'b0;
      step           <= 1'b0;
      depth_next     <= 8'(MAX_DEPTH);
      depth_step     <= 8'(MAX_DEPTH);
      selected       <= '0;
    end else if (crossing_end) begin
      accept_step    <= accept_pending || l0_accept;
      ecr_step       <= ecr_pending || ec_reset;
      crossing_start <= 1'b1;
      step           <= core_phase_ok;
      depth_next     <= depth_clamped;
      depth_step     <= depth_next;
      selected       <= crossing - RING_BITS'(depth_next);
      accept_pending <= 1'b0;
      ecr_pending    <= 1'b0;
    end else begin
      crossing_start <= 1'b0;
      step           <= 1'b0;
      if (l0_accept) accept_pending <= 1'b1;
      if (ec_reset)  ecr_pending    <= 1'b1;
    end
  end

  // The BC reset is gathered on the core reset, as in the BCID counter, so
  // that a command met by the end of a reset is taken by both or by neither.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bcr_pending <= 1'b0;
      bcr_step    <= 1'b0;
    end else if (crossing_end) begin
      bcr_pending <= 1'b0;
      bcr_step    <= bcr_pending || bc_reset;
    end else if (bc_reset) begin
      bcr_pending <= 1'b1;
    end
  end

  // RING READINESS
  // After a core reset or a phase loss only crossings read with a target of
  // the new BCID count are served. A phase loss leaves the crossings of its
  // gap unread and may move the count, so it clears the readiness like a
  // reset. The target is formed at R-3, in the crossing before the read, so
  // the read in the crossing after the BC reset still has a target of the
  // old count. The count therefore starts at 0 for a BC reset in c, and an
  // accept in u is ready from u = c + L0_DEPTH + 2 on. It saturates above the
  // largest depth, so the rule holds across L0_DEPTH writes.
  logic       bcr_taken;
  logic [7:0] since_bcr;                            // u - c - 1 at the end of crossing u
  logic       ring_ready;                           // for an accept of the current crossing
  logic       ready_step;

  assign ring_ready = bcr_taken && since_bcr > depth_next;

  // The step takes the readiness registered at the end of its crossing,
  // from the depth it is about to use.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)               ready_step <= 1'b0;
    else if (crossing_end) ready_step <= ring_ready;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bcr_taken <= 1'b0;
      since_bcr <= '0;
    end else if (!core_phase_ok) begin
      bcr_taken <= 1'b0;
      since_bcr <= '0;
    end else if (step) begin
      if (!bcr_taken && bcr_step) begin
        bcr_taken <= 1'b1;
        since_bcr <= 8'd0;
      end else if (bcr_taken && since_bcr != 8'hFF) begin
        since_bcr <= since_bcr + 8'd1;
      end
    end
  end

  // L0 RINGS
  // The crossing read at R names the ring entry. Words and their classes are
  // written at R+3 and the message fields of the crossing at R+8.
  logic [RING_BITS-1:0] read_crossing;
  logic [4:0][RING_BITS-1:0] tag_delay;
  logic                 fetch_read;                 // ring read of the next event
  logic [RING_BITS-1:0] event_addr;                 // ring entry of the event being sent
  logic [RING_BITS-1:0] fetch_addr;

  always_ff @(posedge clk) begin
    if (lookup_strobe) read_crossing <= crossing;
    tag_delay <= {tag_delay[3:0], read_crossing};
  end

  // Each link writes and reads its own ring. Its read word is registered in
  // the slice and comes back three cycles after the side copy of the read
  // address is loaded.
  logic [29:0] ring_read [NUM_LINKS];

  if (INTERNAL_RINGS) begin : g_rings
    for (genvar link = 0; link < NUM_LINKS; link++) begin : g_ring
      /* verilator lint_off UNUSEDSIGNAL */  // only the class of the candidate is kept
      candidate_t candidate;
      /* verilator lint_on UNUSEDSIGNAL */

      // Icarus cannot select a member of an array element here, so the
      // candidate is copied first.
      assign candidate = candidates[link];

      l0_ring #(.LINK(link)) u_ring (
        .clk(clk), .form_strobe(form_strobe), .form_word(form_word[link]),
        .candidates_valid(candidates_valid), .link_class(candidate.word_class),
        .side_ctl(side_ctl[link / LINKS_PER_SIDE]), .ring_word(ring_read[link])
      );
    end
  end else begin : g_rings
    for (genvar link = 0; link < NUM_LINKS; link++) begin : g_ring
      assign ring_read[link] = ring_word[link];
    end
  end

  // Control ring
  (* no_rw_check *) logic [31:0] control_ring [1 << RING_BITS];
  logic                 control_write;
  logic [RING_BITS-1:0] control_addr;
  logic [31:0]          control_data;
  logic [31:0]          control_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) control_write <= 1'b0;
    else     control_write <= result_valid;
  end

  always_ff @(posedge clk) begin
    control_addr <= tag_delay[4];
    control_data <= {result_bcid, energy_sum, spd_count, lost_count};
    if (control_write) control_ring[control_addr] <= control_data;
    fetch_addr <= event_addr;
    control_q  <= control_ring[fetch_addr];
  end

  // DERANDOMIZER QUEUE
  // Events and markers wait in accept order. An item holds the marker flag,
  // the event number, and for an event the ring entry, the occupancy and the
  // refused-accept byte at its accept.
  typedef struct packed {
    logic                 marker;
    logic [23:0]          number;
    logic [RING_BITS-1:0] addr;
    logic [5:0]           occupancy;
    logic [7:0]           refused;
  } item_t;

  item_t                  queue_memory [QUEUE_ITEMS];
  item_t                  head_q;
  item_t                  head;
  item_t                  pushed;
  logic [QUEUE_BITS-1:0]  write_pointer;
  logic [QUEUE_BITS-1:0]  read_pointer;
  logic [QUEUE_BITS:0]    item_count;
  logic [QUEUE_BITS:0]    stale_count;              // items queued at a core reset, sent as markers
  logic                   push;
  logic                   pop;

  // The head is read in every cycle and registered once more, because the
  // block RAM output is slow. An item pushed or popped in a step is seen by
  // the next step three cycles later.
  always_ff @(posedge clk) begin
    if (push) queue_memory[write_pointer] <= pushed;
    head_q <= queue_memory[read_pointer];
    head   <= head_q;
  end

  // SEQUENCER
  // In every step one word goes out, then the accept is judged, as in the
  // reference model. A core reset cuts the item being sent and turns every
  // queued event into a marker, so the event numbers stay aligned.
  logic [4:0]  remaining;                           // words of the item after this one
  logic        in_event;                            // an event is out and its IDLE word is still to come
  logic        current_event;                       // the item out is an event
  logic [4:0]  word_index;
  logic [31:0] event_counter;
  logic [31:0] refused_count;

  logic        start_item;
  logic        start_marker;
  logic        finishing;                           // the IDLE word of an event goes out
  logic [5:0]  occupancy;                           // events accepted and not yet out to their IDLE word
  logic [5:0]  occupancy_now;
  logic [5:0]  occupancy_next;
  logic        derandomizer_full;
  logic        room;
  logic        take_event;
  logic [31:0] number_now;
  logic [31:0] refused_now;

  // The occupancy changes only when an event is taken or sends its IDLE
  // word, so the accept does not wait for the head of the queue.
  assign start_item    = step && !core_in_reset && remaining == 5'd0 && item_count != '0;
  assign start_marker  = head.marker || stale_count != '0;
  assign pop           = start_item;
  assign finishing     = step && remaining == 5'd1 && in_event;
  assign occupancy_now = occupancy - 6'(finishing);

  // The occupancy never exceeds 32 and the queue never holds more than 128
  // items, so their top bits mark them full without a compare.
  assign derandomizer_full = occupancy[5] && !finishing;
  assign occupancy_next = occupancy_now + 6'(take_event);
  assign number_now    = ecr_step ? 32'd0 : event_counter;
  assign refused_now   = ecr_step ? 32'd0 : refused_count;
  assign room          = !item_count[QUEUE_BITS] || pop;
  assign take_event    = step && accept_step && ready_step && !derandomizer_full && room;
  assign push          = step && accept_step && room;

  always_comb begin
    pushed.marker    = !take_event;
    pushed.number    = number_now[23:0];
    pushed.addr      = selected;
    pushed.occupancy = occupancy_now + 6'd1;
    pushed.refused   = refused_now[7:0];
  end

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      remaining     <= '0;
      in_event      <= 1'b0;
      current_event <= 1'b0;
      word_index    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      item_count    <= '0;
      stale_count   <= '0;
      occupancy     <= '0;
      event_counter <= '0;
      refused_count <= '0;
    end else begin
      if (core_in_reset) begin
        remaining     <= '0;
        in_event      <= 1'b0;
        current_event <= 1'b0;
      end else if (step) begin
        if (start_item) begin
          remaining     <= start_marker ? 5'd1 : 5'(EVENT_WORDS);
          word_index    <= '0;
          current_event <= !start_marker;
          in_event      <= !start_marker;
        end else if (remaining != '0) begin
          remaining  <= remaining - 5'd1;
          word_index <= word_index + 5'd1;
          if (finishing) in_event <= 1'b0;
        end
      end

      if (step && accept_step) begin
        event_counter <= number_now + 32'd1;
        refused_count <= take_event ? refused_now : refused_now + 32'd1;
      end else if (step && ecr_step) begin
        event_counter <= '0;
        refused_count <= '0;
      end

      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop)  read_pointer  <= read_pointer + 1'b1;
      item_count <= item_count + (QUEUE_BITS+1)'(push) - (QUEUE_BITS+1)'(pop);

      if (core_in_reset)                   stale_count <= item_count;
      else if (pop && stale_count != '0)   stale_count <= stale_count - 1'b1;

      if (core_in_reset) occupancy <= '0;
      else if (step)     occupancy <= occupancy_next;
    end
  end

  // WORD DESCRIPTOR
  localparam logic [1:0] SEND_IDLE   = 2'd0;
  localparam logic [1:0] SEND_HEADER = 2'd1;
  localparam logic [1:0] SEND_BODY   = 2'd2;

  logic [1:0]  send_kind;
  logic [4:0]  send_index;
  logic [WORD_BITS-1:0] send_header;                // formed with its parity when the item starts

  logic        fetch_pending;
  logic        fetch_capture;
  logic [23:0] event_number;
  logic [5:0]  event_occupancy;
  logic [7:0]  event_refused;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      send_kind     <= SEND_IDLE;
      send_index    <= '0;
      send_header   <= header_word(1'b0, 24'd0);
      fetch_pending <= 1'b0;
    end else if (step && !core_in_reset) begin
      if (start_item) begin
        send_kind     <= SEND_HEADER;
        send_index    <= '0;
        send_header   <= header_word(start_marker, head.number);
        fetch_pending <= !start_marker;
      end else if (remaining > 5'd1 && current_event) begin
        send_kind     <= SEND_BODY;
        send_index    <= word_index + 5'd1;
      end else begin
        send_kind     <= SEND_IDLE;
      end
    end else if (crossing_start) begin
      send_kind     <= SEND_IDLE;
    end else if (fetch_read) begin
      fetch_pending <= 1'b0;
    end
  end

  logic take_head;                                  // an event starts, its ring entry is loaded

  assign take_head = step && start_item && !start_marker;

  always_ff @(posedge clk) begin
    if (take_head) begin
      event_addr      <= head.addr;
      event_number    <= head.number;
      event_occupancy <= head.occupancy;
      event_refused   <= head.refused;
    end
  end

  // SIDE COPIES OF THE RING ADDRESSES
  // Loaded like read_crossing and event_addr. The slices register them once
  // more, so a ring reads at the same edge as the control ring, which uses
  // fetch_addr.
  for (genvar side = 0; side < 2; side++) begin : g_side
    readout_side_t copy;

    side_copy #(.WIDTH(RING_BITS)) u_write_address (
      .clk(clk), .rst(1'b0), .enable(lookup_strobe), .d(crossing), .q(copy.write_address)
    );

    side_copy #(.WIDTH(RING_BITS)) u_read_address (
      .clk(clk), .rst(1'b0), .enable(take_head), .d(head.addr), .q(copy.read_address)
    );

    assign side_ctl[side] = copy;
  end

  // EVENT ASSEMBLY
  // The rings are read in the last cycle of the crossing after the header
  // step, which is after the control ring write of the newest crossing an
  // accept can select (depth 1, read phase 2). The block RAM outputs are
  // registered once before the words are formed, because they are slow.
  // The link words come two cycles after the control word, through the
  // register in their slice and the side stage. Control word 2 is still
  // ready one cycle before its hand-off edge needs it, and the CRC two.
  assign fetch_read = fetch_pending && crossing_end;

  logic fetch_stage;
  logic ring_capture;
  logic ring_stage;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      fetch_capture <= 1'b0;
      fetch_stage   <= 1'b0;
      ring_capture  <= 1'b0;
      ring_stage    <= 1'b0;
    end else begin
      fetch_capture <= fetch_read;
      fetch_stage   <= fetch_capture;
      ring_capture  <= fetch_stage;
      ring_stage    <= ring_capture;
    end
  end

  // Side stage, links 0 to 6 on the left and 7 to 13 on the right. Each
  // link has its own stage, named by link, so that the floorplan can place
  // it at the inner edge of its side.
  logic [NUM_LINKS-1:0][29:0] ring_side;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_side_stage
    side_copy #(.WIDTH(30)) u_stage (
      .clk(clk), .rst(1'b0), .enable(1'b1), .d(ring_read[link]), .q(ring_side[link])
    );
  end

  logic [NUM_LINKS-1:0][29:0] ring_r;
  logic [31:0] control_r;

  always_ff @(posedge clk) begin
    if (fetch_capture) control_r <= control_q;
    if (ring_capture)  ring_r    <= ring_side;
  end

  logic [WORD_BITS-1:0] event_header;
  logic [WORD_BITS-1:0] event_control1;
  logic [WORD_BITS-1:0] event_control2;
  logic [19:0]          event_control3;
  logic [NUM_LINKS-1:0][WORD_BITS-1:0] event_clusters;

  always_ff @(posedge clk) begin
    if (fetch_stage) begin
      event_header   <= header_word(1'b0, event_number);
      event_control1 <= {control_r[31:20], 2'b00, event_occupancy, event_refused};
      event_control3 <= control_r[19:0];
    end
    if (ring_stage) begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        logic [29:0] entry;
        entry = ring_r[link];
        event_control2[2*link +: 2] <= entry[29:28];
        event_clusters[link] <= (entry[29:28] == CLASS_CLUSTER) ? entry[27:0] : empty_word(control_r[27:20]);
      end
    end
  end

  // EVENT CRC
  // The CRC-8 is linear in the event bits, as for the message, so each bit
  // is an XOR over a fixed mask. The 496 bits are cut in 8 chunks to keep
  // each stage within a few LUT levels.
  function automatic logic [CRC_DATA_BITS-1:0] crc_mask(logic [2:0] crc_bit);
    logic [CRC_DATA_BITS-1:0] state [8];
    logic [CRC_DATA_BITS-1:0] feedback;
    for (int position = 0; position < 8; position++) state[position] = '0;
    for (int index = CRC_DATA_BITS - 1; index >= 0; index--) begin
      feedback        = state[7];
      feedback[index] = ~feedback[index];
      for (int position = 7; position > 0; position--) state[position] = state[position-1];
      state[0] = feedback;
      state[1] = state[1] ^ feedback;
      state[2] = state[2] ^ feedback;
    end
    return state[crc_bit];
  endfunction

  logic [CRC_DATA_BITS-1:0] crc_data;
  logic [7:0][CRC_CHUNKS-1:0] crc_partial;
  logic [7:0]               event_crc;

  always_comb begin
    crc_data = {event_header, event_control1, event_control2, event_control3,
                event_clusters[0], event_clusters[1], event_clusters[2], event_clusters[3],
                event_clusters[4], event_clusters[5], event_clusters[6], event_clusters[7],
                event_clusters[8], event_clusters[9], event_clusters[10], event_clusters[11],
                event_clusters[12], event_clusters[13]};
  end

  logic [7:0][CRC_CHUNKS-1:0] partial_next;

  for (genvar crc_bit = 0; crc_bit < 8; crc_bit++) begin : g_crc
    localparam logic [CRC_DATA_BITS-1:0] MASK = crc_mask(3'(crc_bit));

    for (genvar chunk = 0; chunk < CRC_CHUNKS; chunk++) begin : g_chunk
      assign partial_next[crc_bit][chunk] =
        ^(crc_data[chunk*CHUNK_BITS +: CHUNK_BITS] & MASK[chunk*CHUNK_BITS +: CHUNK_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    crc_partial <= partial_next;
    for (int crc_bit = 0; crc_bit < 8; crc_bit++) event_crc[crc_bit] <= ^crc_partial[crc_bit];
  end

  // HAND-OFF AT E0
  // The word of a step is loaded at the end of its crossing and held for the
  // whole next one, so frame_r captures it at E0 + 8 UI.
  logic [WORD_BITS-1:0] word_out;

  always_comb begin
    word_out = READOUT_IDLE;
    if (send_kind == SEND_HEADER) begin
      word_out = send_header;
    end else if (send_kind == SEND_BODY) begin
      case (send_index)
        5'd1:    word_out = event_control1;
        5'd2:    word_out = event_control2;
        5'd3:    word_out = {event_control3, event_crc};
        default: word_out = event_clusters[4'(send_index - 5'd4)];
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      handoff_word  <= READOUT_IDLE;
      handoff_valid <= 1'b0;
    end else if (crossing_end) begin
      handoff_word  <= word_out;
      handoff_valid <= phase_trusted;
    end
  end

  // EVENT NUMBERS IN DOUBT
  // Set in every cycle in which an accept could go unseen, and cleared only
  // by an event-counter reset, which realigns the numbers. A register reset
  // of core alone does not set it.
  logic numbers_doubtful;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por)                                              numbers_doubtful <= 1'b1;
    else if (!core_phase_ok || ttc_lost_core || !lock_c_core) numbers_doubtful <= 1'b1;
    else if (step && ecr_step)                                numbers_doubtful <= 1'b0;
  end

  // COUNTERS
  // The event counter and the refused accepts live through a core reset.
  // The others are cleared by it.
  logic [31:0] accepts_taken;
  logic [31:0] events_sent;
  logic [31:0] markers_sent;
  logic [31:0] markers_lost;
  logic [5:0]  occupancy_max;
  logic        clear_max;
  logic        lost_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      accepts_taken <= '0;
      events_sent   <= '0;
      markers_sent  <= '0;
      markers_lost  <= '0;
    end else begin
      if (take_event)                  accepts_taken <= accepts_taken + 32'd1;
      if (start_item && !start_marker) events_sent   <= events_sent + 32'd1;
      if (start_item && start_marker)  markers_sent  <= markers_sent + 32'd1;
      if (step && accept_step && !room) markers_lost <= markers_lost + 32'd1;
    end
  end

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      occupancy_max <= '0;
      lost_seen     <= 1'b0;
    end else if (clear_max) begin
      occupancy_max <= '0;
      lost_seen     <= 1'b0;
    end else begin
      if (occupancy > occupancy_max)    occupancy_max <= occupancy;
      if (step && accept_step && !room) lost_seen     <= 1'b1;
    end
  end

  logic [31:0] snap_events, snap_refused, snap_accepts, snap_sent, snap_markers, snap_lost;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      snap_events  <= '0;
      snap_refused <= '0;
      snap_accepts <= '0;
      snap_sent    <= '0;
      snap_markers <= '0;
      snap_lost    <= '0;
    end else if (snap_pulse) begin
      snap_events  <= event_counter;
      snap_refused <= refused_count;
      snap_accepts <= accepts_taken;
      snap_sent    <= events_sent;
      snap_markers <= markers_sent;
      snap_lost    <= markers_lost;
    end
  end

  // REGISTER NODE
  localparam logic [19:0] WINDOW_BASE = 20'h00100;

  /* verilator lint_off UNUSEDSIGNAL */  // a write carries no data into this node
  reg_req_t    request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  offset;
  logic        in_window;
  logic [31:0] status;

  assign offset           = request.addr[5:0];
  assign in_window        = request.valid && request.addr[19:6] == WINDOW_BASE[19:6];
  assign status           = {4'd0, numbers_doubtful, lost_seen, bcr_taken, ring_ready, item_count,
                             2'd0, occupancy_max, 2'd0, occupancy};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) request <= '0;
    else     request <= node_req;
  end

  // The exit register and the clear strobe are cleared by power-on only, so
  // that an access acked at the edge before a core reset is still answered,
  // and a clear acked then still acts one cycle later.
  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      node_rsp  <= '0;
      clear_max <= 1'b0;
    end else begin
      node_rsp  <= '0;
      clear_max <= 1'b0;
      if (in_window) begin
        node_rsp.ack <= 1'b1;
        if (request.we) begin
          if (offset == 6'h01) clear_max <= 1'b1;
          else                 node_rsp.err <= 1'b1;
        end else begin
          case (offset)
            6'h00:   node_rsp.rdata <= status;
            6'h02:   node_rsp.rdata <= snap_events;
            6'h03:   node_rsp.rdata <= snap_refused;
            6'h04:   node_rsp.rdata <= snap_accepts;
            6'h05:   node_rsp.rdata <= snap_sent;
            6'h06:   node_rsp.rdata <= snap_markers;
            6'h07:   node_rsp.rdata <= snap_lost;
            6'h08:   node_rsp.rdata <= {24'd0, depth_step};
            default: node_rsp.err <= 1'b1;
          endcase
        end
      end
    end
  end

endmodule
