// Register node of one link: control, lag window, receiver status and the link's snapshot counters.
module reg_link
  import board_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic            clk,                    // core
  input  logic            rst,
  input  logic            rst_por,

  input  reg_req_t        node_req,
  output reg_rsp_t        node_rsp,

  // RECEIVER, frame clock of the link's side
  input  logic            frame_up,               // side running, synchronized
  input  logic [31:0]     link_status,
  input  logic [7:0]      label_seen,
  input  logic [6:0][31:0] counters,              // snapshot, static; offsets 0x08 to 0x0D, then 0x10

  // REALIGNMENT COUNTERS, core snapshot
  input  logic [31:0]     mismatch_snapshot,
  input  logic [31:0]     lag_error_snapshot,

  // CONFIGURATION
  output logic [7:0]      cfg_label,
  output logic            cfg_prbs,
  output logic            retrain_toggle,

  // LAG WINDOW, held in the realignment
  output logic            lag_write,              // the write lands at the next edge
  output logic [5:0]      lag_data,               // lag_hi, lag_lo
  input  logic [2:0]      lag_lo,
  input  logic [2:0]      lag_hi
);

  localparam logic [19:0] BASE = 20'h01000 + 20'(LINK * 'h40);

  // OFFSETS
  localparam logic [4:0] LINK_CTRL       = 5'h00;
  localparam logic [4:0] LAG_WINDOW      = 5'h01;
  localparam logic [4:0] LINK_STATUS     = 5'h02;
  localparam logic [4:0] LABEL_SEEN      = 5'h03;
  localparam logic [4:0] PARITY_ERRORS   = 5'h08;
  localparam logic [4:0] TYPE_ERRORS     = 5'h09;
  localparam logic [4:0] BCID_ERRORS     = 5'h0A;
  localparam logic [4:0] LABEL_ERRORS    = 5'h0B;
  localparam logic [4:0] LOCK_LOSSES     = 5'h0C;
  localparam logic [4:0] PRBS_ERRORS     = 5'h0D;
  localparam logic [4:0] READ_MISMATCHES = 5'h0E;
  localparam logic [4:0] LAG_ERRORS      = 5'h0F;
  localparam logic [4:0] WORDS           = 5'h10;

  // Receiver status passes bit by bit. A read takes a frame-domain word only
  // once three samples in a row agree, so it never mixes two states.
  localparam int SAMPLES_MAX = 8;

  // STATUS SYNCHRONIZER
  logic [31:0] status_synced;
  logic [7:0]  label_synced;

  sync_bit #(.WIDTH(40)) u_status (
    .clk(clk), .rst(rst), .in({label_seen, link_status}), .out({label_synced, status_synced})
  );

  // ENTRY AND DECODE
  // The request is registered only when it falls in the window, so the
  // nodes of a branch keep their own copies.
  logic        hit;
  logic        request_we;
  logic [5:0]  request_addr;
  logic [9:0]  request_wdata;
  logic        in_window;
  logic [4:0]  offset;
  logic        mapped;
  logic        writable;
  logic        in_frame;

  assign in_window = node_req.valid && (node_req.addr[19:6] == BASE[19:6]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) hit <= 1'b0;
    else     hit <= in_window;
  end

  always_ff @(posedge clk) begin
    if (in_window) begin
      request_we    <= node_req.we;
      request_addr  <= node_req.addr[5:0];
      request_wdata <= node_req.wdata[9:0];
    end
  end

  assign offset = request_addr[4:0];

  always_comb begin
    mapped   = 1'b1;
    writable = 1'b0;
    in_frame = 1'b0;
    case (offset)
      LINK_CTRL, LAG_WINDOW:              writable = 1'b1;
      READ_MISMATCHES, LAG_ERRORS:        ;
      LINK_STATUS, LABEL_SEEN, WORDS,
      PARITY_ERRORS, TYPE_ERRORS, BCID_ERRORS,
      LABEL_ERRORS, LOCK_LOSSES, PRBS_ERRORS: in_frame = 1'b1;
      default:                            mapped   = 1'b0;
    endcase
    if (request_addr[5]) mapped = 1'b0;
  end

  // PIPELINE
  // Decode and read, then answer, one register stage each. A frame-domain
  // read samples every cycle, compares each sample with the one before in the
  // next cycle, and answers with the older sample of the pair once two
  // compares in a row have agreed. A write takes effect at the edge that
  // raises the ack.
  logic       decode_error;
  logic       finish;
  logic       finish_error;
  logic       sampling;
  logic [3:0] samples;
  logic       same;
  logic       agree;
  logic       steady;
  logic       answer;
  logic       answer_error;
  logic       commit;

  logic [31:0] read_word;
  logic [31:0] read_hold;
  logic [31:0] read_previous;

  assign decode_error = !mapped || (request_we && !writable) || (in_frame && !frame_up);
  assign steady       = sampling && ((same && agree) || samples == 4'(SAMPLES_MAX));
  assign answer       = finish || steady || (sampling && !frame_up);
  assign answer_error = finish ? finish_error : !frame_up;
  assign commit       = finish && request_we && !finish_error;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      finish       <= 1'b0;
      finish_error <= 1'b0;
      sampling     <= 1'b0;
      samples      <= '0;
      same         <= 1'b0;
      agree        <= 1'b0;
    end else begin
      finish <= 1'b0;
      if (hit) begin
        finish       <= decode_error || !in_frame || request_we;
        finish_error <= decode_error;
        sampling     <= !decode_error && in_frame && !request_we;
        samples      <= 4'd1;
        same         <= 1'b0;
        agree        <= 1'b0;
      end else if (answer) begin
        sampling <= 1'b0;
      end else if (sampling) begin
        samples <= samples + 4'd1;
        same    <= samples >= 4'd2 && read_hold == read_previous;
        agree   <= same;
      end
    end
  end

  // READ DATA
  // read_hold is the first core flop on the receiver's snapshot counters.
  always_comb begin
    case (offset)
      LINK_CTRL:       read_word = {23'd0, cfg_prbs, cfg_label};
      LAG_WINDOW:      read_word = {25'd0, lag_hi, 1'b0, lag_lo};
      LINK_STATUS:     read_word = status_synced;
      LABEL_SEEN:      read_word = {24'd0, label_synced};
      PARITY_ERRORS:   read_word = counters[0];
      TYPE_ERRORS:     read_word = counters[1];
      BCID_ERRORS:     read_word = counters[2];
      LABEL_ERRORS:    read_word = counters[3];
      LOCK_LOSSES:     read_word = counters[4];
      PRBS_ERRORS:     read_word = counters[5];
      READ_MISMATCHES: read_word = mismatch_snapshot;
      LAG_ERRORS:      read_word = lag_error_snapshot;
      WORDS:           read_word = counters[6];
      default:         read_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (hit || sampling) begin
      read_hold     <= read_word;
      read_previous <= read_hold;
    end
  end

  // ANSWER
  // The exit register runs from power-on, so that an answer given just
  // before a core reset still leaves the node.
  reg_rsp_t response;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      response <= '0;
    end else begin
      response.ack   <= answer;
      response.err   <= answer && answer_error;
      response.rdata <= '0;
      if (finish && !finish_error && !request_we) response.rdata <= read_hold;
      else if (steady && frame_up)                response.rdata <= read_previous;
    end
  end

  assign node_rsp = response;

  // WRITES
  // The lag window registers sit in the realignment beside the reads that
  // use them, and take the write at the same edge as the registers here.
  assign lag_write = commit && offset == LAG_WINDOW;
  assign lag_data  = {request_wdata[6:4], request_wdata[2:0]};

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      cfg_label      <= '0;
      cfg_prbs       <= 1'b0;
      retrain_toggle <= 1'b0;
    end else if (commit) begin
      if (offset == LINK_CTRL) begin
        cfg_label <= request_wdata[7:0];
        cfg_prbs  <= request_wdata[8];
        if (request_wdata[9]) retrain_toggle <= !retrain_toggle;
      end
    end
  end

endmodule
