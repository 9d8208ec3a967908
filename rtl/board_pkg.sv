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

endpackage
