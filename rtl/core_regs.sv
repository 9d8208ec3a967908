// Register bus target in core, with the configuration, status and snapshot registers and the table access.
module core_regs
  import board_pkg::*;
#(
  parameter logic [15:0] FIRMWARE_VERSION = 16'h0001,
  parameter logic        IMAGE_FALLBACK   = 1'b0
) (
  input  logic                        clk,                // core
  input  logic                        rst,
  input  logic                        rst_por,

  // REGISTER BUS
  input  logic                        bus_req,
  input  logic                        bus_we,
  input  logic [19:0]                 bus_addr,
  input  logic [31:0]                 bus_wdata,
  output logic                        bus_ack,
  output logic                        bus_err,
  output logic [31:0]                 bus_rdata,

  // STATUS
  input  logic [3:0]                  board_addr,         // pins, static
  input  logic [10:0]                 status,             // STATUS bits, core
  input  logic [1:0]                  frame_up,           // left, right, synchronized
  input  logic [11:0]                 read_bcid,
  input  logic [31:0]                 link_status [NUM_LINKS],   // frame
  input  logic [7:0]                  label_seen  [NUM_LINKS],   // frame

  // COUNTERS
  input  logic [31:0]                 bcr_count,          // core, running
  input  logic [31:0]                 bcr_errors,
  input  logic [31:0]                 phase_errors,
  input  logic [31:0]                 mismatch_snapshot  [NUM_LINKS],
  input  logic [31:0]                 lag_error_snapshot [NUM_LINKS],
  input  logic [6:0][31:0]            link_counters [NUM_LINKS],  // frame snapshot, static
  input  logic [31:0]                 osc_ttc_losses,             // osc snapshot, static
  input  logic [31:0]                 osc_lock_losses [4],

  // SNAPSHOT
  output logic                        snapshot_start,
  input  logic                        core_copy,
  input  logic                        snap_busy,
  input  logic [4:0]                  snap_valid,

  // CONFIGURATION
  output logic [5:0]                  read_delay,
  output logic [1:0]                  ttc_phase,
  output logic [11:0]                 bcid_preset,
  output logic [NUM_LINKS-1:0]        link_enable,
  output logic [15:0]                 ttc_stable,
  output logic [7:0]                  l0_depth,
  output logic                        reset_core_toggle,
  output logic                        reset_frame_l,
  output logic                        reset_frame_r,
  output logic                        reset_eth,
  output logic [7:0]                  cfg_label [NUM_LINKS],
  output logic [NUM_LINKS-1:0]        cfg_prbs,
  output logic [NUM_LINKS-1:0]        retrain_toggle,
  output logic [2:0]                  lag_lo [NUM_LINKS],
  output logic [2:0]                  lag_hi [NUM_LINKS],

  // TABLE PORT
  output logic [3:0]                  control_link,
  output logic [7:0]                  control_entry,
  output logic                        control_read,
  input  logic                        control_read_done,
  input  logic [35:0]                 control_read_data,
  output logic                        control_write,
  output logic [35:0]                 control_write_data
);

  localparam logic [23:0] BOARD_CODE = 24'h4C3053;

  // GLOBAL ADDRESSES
  localparam logic [4:0] ADDR_BOARD_ID     = 5'h00;
  localparam logic [4:0] ADDR_VERSION      = 5'h01;
  localparam logic [4:0] ADDR_RESET        = 5'h02;
  localparam logic [4:0] ADDR_STATUS       = 5'h03;
  localparam logic [4:0] ADDR_READ_DELAY   = 5'h04;
  localparam logic [4:0] ADDR_TTC_PHASE    = 5'h05;
  localparam logic [4:0] ADDR_BCID_PRESET  = 5'h06;
  localparam logic [4:0] ADDR_BCID         = 5'h07;
  localparam logic [4:0] ADDR_LINK_ENABLE  = 5'h08;
  localparam logic [4:0] ADDR_TTC_STABLE   = 5'h09;
  localparam logic [4:0] ADDR_SNAPSHOT     = 5'h0A;
  localparam logic [4:0] ADDR_SNAP_STATUS  = 5'h0B;
  localparam logic [4:0] ADDR_BCR_COUNT    = 5'h10;
  localparam logic [4:0] ADDR_BCR_ERRORS   = 5'h11;
  localparam logic [4:0] ADDR_PHASE_ERRORS = 5'h12;
  localparam logic [4:0] ADDR_TTC_LOSSES   = 5'h13;
  localparam logic [4:0] ADDR_LOCK_L       = 5'h14;
  localparam logic [4:0] ADDR_LOCK_R       = 5'h15;
  localparam logic [4:0] ADDR_LOCK_C       = 5'h16;
  localparam logic [4:0] ADDR_LOCK_E       = 5'h17;
  localparam logic [4:0] ADDR_L0_DEPTH     = 5'h18;

  // LINK OFFSETS
  localparam logic [5:0] LINK_CTRL        = 6'h00;
  localparam logic [5:0] LAG_WINDOW       = 6'h01;
  localparam logic [5:0] LINK_STATUS      = 6'h02;
  localparam logic [5:0] LABEL_SEEN       = 6'h03;
  localparam logic [5:0] COUNTER_FIRST    = 6'h08;    // PARITY_ERRORS to PRBS_ERRORS
  localparam logic [5:0] COUNTER_LAST     = 6'h0D;
  localparam logic [5:0] READ_MISMATCHES  = 6'h0E;
  localparam logic [5:0] LAG_ERRORS       = 6'h0F;
  localparam logic [5:0] WORDS            = 6'h10;

  localparam int WORDS_COUNTER = 6;

  // STATIC INPUTS
  logic [3:0] board_addr_synced;

  sync_bit #(.WIDTH(4)) u_board_addr (
    .clk(clk), .rst(rst_por), .in(board_addr), .out(board_addr_synced)
  );

  // Receiver status passes bit by bit. A read takes it only once it has
  // stayed the same for three cycles, so it never mixes two states.
  logic [31:0] status_synced [NUM_LINKS];
  logic [7:0]  label_synced  [NUM_LINKS];

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_status
    sync_bit #(.WIDTH(40)) u_status (
      .clk(clk), .rst(rst),
      .in({label_seen[link], link_status[link]}),
      .out({label_synced[link], status_synced[link]})
    );
  end

  // CORE SNAPSHOT OF THE TTC COUNTERS
  logic [31:0] bcr_count_snapshot;
  logic [31:0] bcr_errors_snapshot;
  logic [31:0] phase_errors_snapshot;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      bcr_count_snapshot    <= '0;
      bcr_errors_snapshot   <= '0;
      phase_errors_snapshot <= '0;
    end else if (core_copy) begin
      bcr_count_snapshot    <= bcr_count;
      bcr_errors_snapshot   <= bcr_errors;
      phase_errors_snapshot <= phase_errors;
    end
  end

  // BUS STATE
  typedef enum logic [3:0] {
    BUS_IDLE,
    BUS_DECODE,
    BUS_SELECT,
    BUS_WRITE,
    BUS_GATHER,
    BUS_MERGE,
    BUS_COLLECT,
    BUS_STEADY,
    BUS_TABLE,
    BUS_ACK
  } bus_state_t;

  bus_state_t  bus_state;
  logic        access_we;
  logic [19:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_error;

  // ADDRESS FIELDS
  logic       is_global;
  logic       is_link;
  logic       is_table;
  logic [4:0] global_index;
  logic [3:0] link_index;
  logic [5:0] link_offset;
  logic       table_high_word;

  assign global_index    = access_addr[4:0];
  assign link_index      = access_addr[9:6];
  assign link_offset     = access_addr[5:0];
  assign table_high_word = access_addr[0];

  assign is_global = (access_addr[19:5] == '0);
  assign is_link   = (access_addr[19:12] == 8'h01) && (access_addr[11:10] == 2'b00)
                     && (link_index < 4'(NUM_LINKS));
  assign is_table  = (access_addr[19:16] == 4'h1) && (access_addr[15:13] == 3'b000)
                     && (access_addr[12:9] < 4'(NUM_LINKS));

  assign control_link  = access_addr[12:9];
  assign control_entry = access_addr[8:1];

  // Mapped, writable and frame-domain registers
  logic global_mapped;
  logic global_writable;
  logic link_mapped;
  logic link_writable;
  logic offset_in_frame;

  always_comb begin
    case (global_index)
      ADDR_BOARD_ID, ADDR_VERSION, ADDR_STATUS, ADDR_BCID, ADDR_SNAP_STATUS,
      ADDR_BCR_COUNT, ADDR_BCR_ERRORS, ADDR_PHASE_ERRORS, ADDR_TTC_LOSSES,
      ADDR_LOCK_L, ADDR_LOCK_R, ADDR_LOCK_C, ADDR_LOCK_E: begin
        global_mapped   = 1'b1;
        global_writable = 1'b0;
      end
      ADDR_RESET, ADDR_READ_DELAY, ADDR_TTC_PHASE, ADDR_BCID_PRESET, ADDR_LINK_ENABLE,
      ADDR_TTC_STABLE, ADDR_SNAPSHOT, ADDR_L0_DEPTH: begin
        global_mapped   = 1'b1;
        global_writable = 1'b1;
      end
      default: begin
        global_mapped   = 1'b0;
        global_writable = 1'b0;
      end
    endcase

    link_mapped     = 1'b1;
    link_writable   = 1'b0;
    offset_in_frame = 1'b0;
    case (link_offset)
      LINK_CTRL, LAG_WINDOW:          link_writable   = 1'b1;
      LINK_STATUS, LABEL_SEEN, WORDS: offset_in_frame = 1'b1;
      READ_MISMATCHES, LAG_ERRORS:    ;
      default: begin
        offset_in_frame = 1'b1;
        link_mapped     = (link_offset >= COUNTER_FIRST) && (link_offset <= COUNTER_LAST);
      end
    endcase
  end

  logic address_error;

  always_comb begin
    if (is_global)     address_error = !global_mapped || (access_we && !global_writable);
    else if (is_link)  address_error = !link_mapped || (access_we && !link_writable);
    else if (is_table) address_error = 1'b0;
    else               address_error = 1'b1;
  end

  // Offsets of the link terms: control, window, status, label, the six
  // receiver counters, the two core counters, WORDS.
  localparam int GLOBAL_TERMS = 21;
  localparam int LINK_TERMS   = 13;

  function automatic logic [5:0] link_term_offset(int term);
    if (term < 4)   return 6'(term);
    if (term < 12)  return COUNTER_FIRST + 6'(term - 4);
    return WORDS;
  endfunction

  // DECODE REGISTERS
  // The address is decoded into one-hot registers in the decode cycle. The
  // selects of the 14 tables, the readback terms and the write enables are
  // formed from these in the next cycle, one LUT deep, because the address
  // decode and the fan-out across the device do not fit in one core cycle.
  logic [31:0]           global_hit;        // one bit per global address
  logic [NUM_LINKS-1:0]  link_hit;
  logic [LINK_TERMS-1:0] offset_hit;        // one bit per link term
  logic                  table_hit;
  logic                  static_error;      // unmapped or read-only
  logic                  link_in_frame;
  logic                  link_side;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      global_hit    <= '0;
      link_hit      <= '0;
      offset_hit    <= '0;
      table_hit     <= 1'b0;
      static_error  <= 1'b0;
      link_in_frame <= 1'b0;
      link_side     <= 1'b0;
    end else if (bus_state == BUS_DECODE) begin
      global_hit    <= is_global ? (32'd1 << global_index) : '0;
      link_hit      <= is_link ? NUM_LINKS'(1 << link_index) : '0;
      for (int word = 0; word < LINK_TERMS; word++)
        offset_hit[word] <= (link_offset == link_term_offset(word));
      table_hit     <= is_table;
      static_error  <= address_error;
      link_in_frame <= is_link && offset_in_frame;
      link_side     <= (link_index >= 4'(LINKS_PER_SIDE));
    end
  end

  // An access to a receiver register of a frame domain that is down is refused.
  logic decode_error;

  assign decode_error = static_error
                        || (link_in_frame && !frame_up[link_side]);

  // READ DATA
  // Every readable word is one term with its own select bit, registered from
  // the decode. The terms are ANDed with their selects in pairs and the pairs
  // ORed together. keep holds each pair in one LUT4, because abc otherwise
  // folds the whole multiplexer into 2:1 trees of about one LUT per input bit.
  localparam int TERMS      = GLOBAL_TERMS + NUM_LINKS * LINK_TERMS + 1;
  localparam int PAIRS      = (TERMS + 1) / 2;
  localparam int TABLE_TERM = TERMS - 1;

  function automatic logic [4:0] global_address(int term);
    case (term)
      0:       return ADDR_BOARD_ID;
      1:       return ADDR_VERSION;
      2:       return ADDR_RESET;
      3:       return ADDR_STATUS;
      4:       return ADDR_READ_DELAY;
      5:       return ADDR_TTC_PHASE;
      6:       return ADDR_BCID_PRESET;
      7:       return ADDR_BCID;
      8:       return ADDR_LINK_ENABLE;
      9:       return ADDR_TTC_STABLE;
      10:      return ADDR_SNAPSHOT;
      11:      return ADDR_SNAP_STATUS;
      12:      return ADDR_BCR_COUNT;
      13:      return ADDR_BCR_ERRORS;
      14:      return ADDR_PHASE_ERRORS;
      15:      return ADDR_TTC_LOSSES;
      16:      return ADDR_LOCK_L;
      17:      return ADDR_LOCK_R;
      18:      return ADDR_LOCK_C;
      19:      return ADDR_LOCK_E;
      default: return ADDR_L0_DEPTH;
    endcase
  endfunction

  logic [3:0] table_high;           // high bits of the last entry read

  logic [TERMS-1:0]       decode_select;
  logic [TERMS-1:0]       term_select;
  logic [TERMS-1:0][31:0] terms;

  always_comb begin
    decode_select = '0;
    for (int term = 0; term < GLOBAL_TERMS; term++)
      decode_select[term] = global_hit[global_address(term)];
    for (int link = 0; link < NUM_LINKS; link++)
      for (int word = 0; word < LINK_TERMS; word++)
        decode_select[GLOBAL_TERMS + link * LINK_TERMS + word] = link_hit[link] && offset_hit[word];
    decode_select[TABLE_TERM] = table_hit;
  end

  always_comb begin
    terms     = '0;
    terms[0]  = {BOARD_CODE, 4'd0, board_addr_synced};
    terms[1]  = {FIRMWARE_VERSION, 15'd0, IMAGE_FALLBACK};
    terms[2]  = {28'd0, reset_eth, reset_frame_r, reset_frame_l, 1'b0};
    terms[3]  = {21'd0, status};
    terms[4]  = {26'd0, read_delay};
    terms[5]  = {30'd0, ttc_phase};
    terms[6]  = {20'd0, bcid_preset};
    terms[7]  = {20'd0, read_bcid};
    terms[8]  = {18'd0, link_enable};
    terms[9]  = {16'd0, ttc_stable};
    terms[10] = '0;                 // SNAPSHOT reads 0
    terms[11] = {19'd0, snap_valid, 7'd0, snap_busy};
    terms[12] = bcr_count_snapshot;
    terms[13] = bcr_errors_snapshot;
    terms[14] = phase_errors_snapshot;
    terms[15] = osc_ttc_losses;
    terms[16] = osc_lock_losses[0];
    terms[17] = osc_lock_losses[1];
    terms[18] = osc_lock_losses[2];
    terms[19] = osc_lock_losses[3];
    terms[20] = {24'd0, l0_depth};
    for (int link = 0; link < NUM_LINKS; link++) begin
      int base;
      base = GLOBAL_TERMS + link * LINK_TERMS;
      terms[base]      = {23'd0, cfg_prbs[link], cfg_label[link]};
      terms[base + 1]  = {25'd0, lag_hi[link], 1'b0, lag_lo[link]};
      terms[base + 2]  = status_synced[link];
      terms[base + 3]  = {24'd0, label_synced[link]};
      for (int counter = 0; counter < 6; counter++)
        terms[base + 4 + counter] = link_counters[link][counter];
      terms[base + 10] = mismatch_snapshot[link];
      terms[base + 11] = lag_error_snapshot[link];
      terms[base + 12] = link_counters[link][WORDS_COUNTER];
    end
    terms[TABLE_TERM] = {28'd0, table_high};
  end

  (* keep *) logic [PAIRS-1:0][31:0] pairs;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pairs[pair] = terms[2*pair] & {32{term_select[2*pair]}};
      if (2*pair + 1 < TERMS) pairs[pair] |= terms[2*pair+1] & {32{term_select[2*pair+1]}};
    end
  end

  // The pairs are ORed in groups of 7 into gather_hold, the groups in fours
  // into merge_hold, and the last four into read_hold, one register stage
  // each, because the terms are spread over the whole device.
  // gather_hold is the first core flop on the receiver and osc snapshot
  // counters, which are static while they are read.
  localparam int GROUP_PAIRS  = 7;
  localparam int GROUPS       = (PAIRS + GROUP_PAIRS - 1) / GROUP_PAIRS;
  localparam int MERGE_GROUPS = 4;
  localparam int MERGES       = (GROUPS + MERGE_GROUPS - 1) / MERGE_GROUPS;

  logic [GROUPS-1:0][31:0] group_or;
  logic [GROUPS-1:0][31:0] gather_hold;
  logic [MERGES-1:0][31:0] merge_or;
  logic [MERGES-1:0][31:0] merge_hold;
  logic [31:0]             gathered;

  always_comb begin
    group_or = '0;
    for (int pair = 0; pair < PAIRS; pair++) group_or[pair / GROUP_PAIRS] |= pairs[pair];
    merge_or = '0;
    for (int group = 0; group < GROUPS; group++) merge_or[group / MERGE_GROUPS] |= gather_hold[group];
    gathered = '0;
    for (int merge = 0; merge < MERGES; merge++) gathered |= merge_hold[merge];
  end

  always_ff @(posedge clk) begin
    gather_hold <= group_or;
    merge_hold  <= merge_or;
  end

  // BUS SEQUENCE
  // Receiver status is sampled again until three samples in a row agree.
  localparam int STEADY_TRIES = 8;

  logic [31:0] read_hold;
  logic [31:0] read_previous;
  logic [1:0]  steady_count;
  logic [3:0]  steady_tries;
  logic        commit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_state     <= BUS_IDLE;
      access_we     <= 1'b0;
      access_addr   <= '0;
      access_wdata  <= '0;
      access_error  <= 1'b0;
      term_select   <= '0;
      read_hold     <= '0;
      read_previous <= '0;
      table_high    <= '0;
      steady_count  <= '0;
      steady_tries  <= '0;
      commit        <= 1'b0;
      control_read  <= 1'b0;
      control_write <= 1'b0;
    end else begin
      commit <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          if (bus_req) begin
            access_we    <= bus_we;
            access_addr  <= bus_addr;
            access_wdata <= bus_wdata;
            bus_state    <= BUS_DECODE;
          end
        end
        BUS_DECODE: begin
          bus_state <= BUS_SELECT;
        end
        BUS_SELECT: begin
          access_error <= decode_error;
          term_select  <= decode_select;
          if (decode_error) begin
            bus_state <= BUS_ACK;
          end else if (access_we) begin
            control_write <= table_hit && table_high_word;
            bus_state     <= BUS_WRITE;
          end else if (table_hit && !table_high_word) begin
            control_read <= 1'b1;
            bus_state    <= BUS_TABLE;
          end else begin
            bus_state <= BUS_GATHER;
          end
        end
        BUS_WRITE: begin
          control_write <= 1'b0;
          commit        <= 1'b1;
          bus_state     <= BUS_ACK;
        end
        BUS_GATHER: begin
          bus_state <= BUS_MERGE;
        end
        BUS_MERGE: begin
          bus_state <= BUS_COLLECT;
        end
        BUS_COLLECT: begin
          read_hold    <= gathered;
          steady_count <= '0;
          steady_tries <= '0;
          if (link_in_frame) bus_state <= BUS_STEADY;
          else               bus_state <= BUS_ACK;
        end
        BUS_STEADY: begin
          steady_tries <= steady_tries + 4'd1;
          if (!frame_up[link_side]) access_error <= 1'b1;
          if (steady_tries != '0 && read_hold == read_previous && steady_count == 2'd1) begin
            bus_state <= BUS_ACK;
          end else begin
            read_hold     <= gathered;
            read_previous <= read_hold;
            if (steady_tries != '0 && read_hold == read_previous) steady_count <= steady_count + 2'd1;
            else                                                  steady_count <= '0;
            if (steady_tries == 4'(STEADY_TRIES - 1)) bus_state <= BUS_ACK;
          end
        end
        BUS_TABLE: begin
          if (control_read_done) begin
            control_read <= 1'b0;
            read_hold    <= control_read_data[31:0];
            table_high   <= control_read_data[35:32];
            bus_state    <= BUS_ACK;
          end
        end
        default: bus_state <= BUS_IDLE;
      endcase
    end
  end

  assign bus_ack   = (bus_state == BUS_ACK);
  assign bus_err   = bus_ack && access_error;
  assign bus_rdata = (bus_ack && !access_error && !access_we) ? read_hold : '0;

  // WRITES
  // Every write takes effect at the end of its ack cycle. commit is set for
  // the ack cycle only and cleared at once by a core reset, so an access
  // caught by the reset has no effect. A table entry write leaves here in the
  // cycle before the ack, and cell_path registers it once, so the table is
  // written at the same edge.
  logic write_control;
  logic write_window;
  logic write_stage;
  logic [31:0] table_stage;         // low word of the next entry written

  assign write_control = offset_hit[0];   // LINK_CTRL
  assign write_window  = offset_hit[1];   // LAG_WINDOW
  assign write_stage   = table_hit && !table_high_word;

  assign snapshot_start     = commit && global_hit[ADDR_SNAPSHOT];
  assign control_write_data = {access_wdata[3:0], table_stage};

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      read_delay        <= 6'd30;
      ttc_phase         <= 2'd2;
      bcid_preset       <= '0;
      link_enable       <= '1;
      ttc_stable        <= 16'd256;
      l0_depth          <= 8'd160;
      reset_core_toggle <= 1'b0;
      reset_frame_l     <= 1'b0;
      reset_frame_r     <= 1'b0;
      reset_eth         <= 1'b0;
      table_stage       <= '0;
    end else if (commit) begin
      if (global_hit[ADDR_RESET]) begin
        if (access_wdata[0]) reset_core_toggle <= !reset_core_toggle;
        reset_frame_l <= access_wdata[1];
        reset_frame_r <= access_wdata[2];
        reset_eth     <= access_wdata[3];
      end
      if (global_hit[ADDR_READ_DELAY])  read_delay  <= access_wdata[5:0];
      if (global_hit[ADDR_TTC_PHASE])   ttc_phase   <= access_wdata[1:0];
      if (global_hit[ADDR_BCID_PRESET]) bcid_preset <= access_wdata[11:0];
      if (global_hit[ADDR_LINK_ENABLE]) link_enable <= access_wdata[NUM_LINKS-1:0];
      if (global_hit[ADDR_TTC_STABLE])  ttc_stable  <= access_wdata[15:0];
      if (global_hit[ADDR_L0_DEPTH])    l0_depth    <= access_wdata[7:0];
      if (write_stage)                  table_stage <= access_wdata;
    end
  end

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    always_ff @(posedge clk or posedge rst_por) begin
      if (rst_por) begin
        cfg_label[link]      <= '0;
        cfg_prbs[link]       <= 1'b0;
        retrain_toggle[link] <= 1'b0;
        lag_lo[link]         <= 3'd0;
        lag_hi[link]         <= 3'd7;
      end else if (commit && link_hit[link]) begin
        if (write_control) begin
          cfg_label[link] <= access_wdata[7:0];
          cfg_prbs[link]  <= access_wdata[8];
          if (access_wdata[9]) retrain_toggle[link] <= !retrain_toggle[link];
        end
        if (write_window) begin
          lag_lo[link] <= access_wdata[2:0];
          lag_hi[link] <= access_wdata[6:4];
        end
      end
    end
  end

endmodule
