// Shared constants, word layouts and helper functions of the selection board.
package board_pkg;

  // SIZES
  localparam int NUM_LINKS      = 14;
  localparam int LINKS_PER_SIDE = 7;
  localparam int ORBIT          = 3564;
  localparam int WORD_BITS      = 28;
  localparam int MESSAGE_BITS   = 126;
  localparam int MESSAGE_PAIRS  = 9;
  localparam int BUFFER_DEPTH   = 16;

  // LINK WORD FIELDS
  localparam int E_MSB     = 27, E_LSB = 20;
  localparam int TYPE_MSB  = 19, TYPE_LSB = 18;
  localparam int BCHI_MSB  = 17, BCHI_LSB = 14;
  localparam int A_MSB     = 13, A_LSB = 6;
  localparam int BCLO_MSB  = 5,  BCLO_LSB = 2;
  localparam int SPD_BIT   = 1;
  localparam int PARITY_BIT = 0;

  localparam logic [1:0] TYPE_ELECTRON = 2'd0;
  localparam logic [1:0] TYPE_PHOTON   = 2'd1;
  localparam logic [1:0] TYPE_PI0      = 2'd2;
  localparam logic [1:0] TYPE_IDLE     = 2'd3;

  // Alignment IDLE contents; frame A of each pair is the Barker-7 sequence or its complement
  localparam logic [7:0] K_E = 8'hE4;
  localparam logic [7:0] K_A = 8'h1B;

  // Label IDLE contents: E = 11 L[7:5] 110 and A = 1 L[4:0] 00. The guard
  // bits keep every label word, at every slip, off the alignment frames.
  localparam logic [7:0] LABEL_E_GUARD = 8'hC6, LABEL_E_MASK = 8'hC7;
  localparam logic [7:0] LABEL_A_GUARD = 8'h80, LABEL_A_MASK = 8'h83;

  function automatic logic [7:0] label_energy(logic [7:0] label);
    return LABEL_E_GUARD | {2'b00, label[7:5], 3'b000};
  endfunction

  function automatic logic [7:0] label_address(logic [7:0] label);
    return LABEL_A_GUARD | {1'b0, label[4:0], 2'b00};
  endfunction

  typedef struct packed {
    logic [7:0] energy;
    logic [1:0] kind;
    logic [3:0] bcid_high;
    logic [7:0] address;
    logic [3:0] bcid_low;
    logic       spd;
    logic       parity;
  } link_word_t;

  // Realignment buffer entry
  typedef struct packed {
    logic       good;
    link_word_t word;
  } entry_t;

  // Word classes after the realignment read and the table lookup
  typedef enum logic [1:0] {
    CLASS_CLUSTER = 2'd0,
    CLASS_IDLE    = 2'd1,
    CLASS_MASKED  = 2'd2,
    CLASS_FLAGGED = 2'd3
  } word_class_t;

  // Selection input, one per link
  typedef struct packed {
    word_class_t word_class;
    logic [1:0]  kind;
    logic [7:0]  energy;
    logic [13:0] cell_address;
    logic        spd;
  } candidate_t;

  typedef struct packed {
    logic [7:0]  energy;
    logic [13:0] cell_address;
  } winner_t;

  // REGISTER BUS NODES
  // The request fields stay stable from valid until the access is answered,
  // and a response is all zero outside its ack cycle, so responses of the
  // nodes are combined by OR.
  localparam int NODE_LATENCY_MAX = 24;   // core cycles from valid at a node to its ack

  typedef struct packed {
    logic        valid;                   // one cycle per access
    logic        we;
    logic [19:0] addr;
    logic [31:0] wdata;
  } reg_req_t;

  typedef struct packed {
    logic        ack;                     // one cycle, once per access in the node's window
    logic        err;
    logic [31:0] rdata;
  } reg_rsp_t;

  // MESSAGE FIELDS
  localparam logic [1:0] FRAME_DATA = 2'b10;
  localparam logic [1:0] FRAME_IDLE = 2'b01;

  typedef struct packed {
    logic [1:0]  frame_code;
    logic [7:0]  bcid;
    winner_t     electron;
    winner_t     photon;
    winner_t     pi0;
    winner_t     global_pi0;
    logic [11:0] energy_sum;
    logic [3:0]  spd_count;
    logic [3:0]  lost_count;
    logic [7:0]  crc;
  } message_t;

  function automatic logic [7:0] word_bcid(link_word_t word);
    return {word.bcid_high, word.bcid_low};
  endfunction

  function automatic logic word_parity_ok(link_word_t word);
    return ~^word;
  endfunction

  function automatic logic label_guards_ok(link_word_t word);
    return (word.energy & LABEL_E_MASK) == LABEL_E_GUARD && (word.address & LABEL_A_MASK) == LABEL_A_GUARD;
  endfunction

  function automatic logic [7:0] word_label(link_word_t word);
    return {word.energy[5:3], word.address[6:2]};
  endfunction

  // CRC-8, polynomial 0x07, initial 0, MSB first over message bits 125:8
  function automatic logic [7:0] crc8(logic [MESSAGE_BITS-9:0] data);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = MESSAGE_BITS - 9; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic message_t idle_message();
    message_t message;
    message = '0;
    message.frame_code = FRAME_IDLE;
    message.crc = crc8(message[MESSAGE_BITS-1:8]);
    return message;
  endfunction

  // Low byte of a BCID plus an offset, modulo the orbit
  function automatic logic [7:0] bcid_byte_plus(logic [11:0] bcid, int unsigned offset);
    int unsigned sum;
    sum = (int'(bcid) + offset) % ORBIT;
    return sum[7:0];
  endfunction

  // REALIGNMENT SIDE COPIES
  // Registers of realign_seq that the link slices of one side read. The
  // lookup and form fields serve the other units of the slice as well.
  typedef struct packed {
    logic [7:0]  target_byte;             // low byte of the target crossing
    logic [8:0]  beyond;                  // beyond[k]: offset k crosses the orbit end
    logic        sequence_low;            // cycle R-1, the low step's read address is formed
    logic        rbuf_low;                // cycle R+1, the low step's entry is in the read registers
    logic        lookup_strobe;           // cycle R, the target entry is in the read registers
    logic        form_strobe;             // cycle R+2
    logic [11:0] form_bcid;
    logic        form_synced;
    logic        hold_flag_all;           // first sequence after a read delay change
    logic        hold_busy;               // side hold after the side comes up
    logic        snap_late;               // snapshot copy pulse, one cycle late
  } realign_side_t;

  // SPY SIDE COPIES
  typedef struct packed {
    logic                      write_capture;
    logic                      write_control;
    logic [3:0]                write_link;
    logic [10:0]               write_entry;
    logic [3:0]                write_high;      // entry bits 35:32 of a register write
    logic [31:0]               staged_low;
    logic                      busy;            // capture or playback armed or running
    logic                      play_now;
    logic                      fetch_first;     // fetch entry 0, a pass may start
    logic [10:0]               entry_after;
    logic [LINKS_PER_SIDE-1:0] play_mask;       // links of this side only
    logic [3:0]                access_link;
    logic [10:0]               access_entry;
    logic                      access_read;     // read_stage[1]
  } spy_side_t;

  // READOUT
  // Ring addresses that readout_core registers once for each side
  typedef struct packed {
    logic [9:0] write_address;            // entry of the crossing read at R, written at R+3
    logic [9:0] read_address;             // entry of the event whose header is out
  } readout_side_t;

  // CELL PATH SIDE COPIES
  typedef struct packed {
    logic        lookup_latched;      // cycle R+1
    logic [3:0]  control_link;        // control port, one cycle late
    logic [7:0]  control_entry;
    logic        control_issued;      // the table outputs hold a control read
    logic        write_commit;        // the entry is written at the end of this cycle
    logic [7:0]  write_entry;
    logic [35:0] write_data;
  } cell_side_t;

  // HISTOGRAM SIDE COPIES
  typedef struct packed {
    logic        count_enable;
    logic        issue_ready;         // a bin operation waits to enter
    logic        sweep_ready;         // the sweep may take a cycle without form_strobe
    logic [3:0]  issue_link;
    logic [1:0]  issue_op;
    logic [7:0]  issue_bin;
    logic [31:0] set_value;
    logic [31:0] set_value_plus;
    logic        read_writes;
  } hist_side_t;

  // SELECTION SIDES
  typedef struct packed {
    winner_t [2:0] best;                  // indexed by type code
    logic [10:0]   energy_sum;
    logic          full;                  // a cluster of energy 0xFF on this side
    logic [2:0]    spd_count;
    logic [2:0]    lost_count;
  } side_result_t;

endpackage
