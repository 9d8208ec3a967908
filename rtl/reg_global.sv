// Register node of the global window: identity, status, configuration and the TTC and clock counters.
module reg_global
  import board_pkg::*;
#(
  parameter logic [15:0] FIRMWARE_VERSION = 16'h0001,
  parameter logic        IMAGE_FALLBACK   = 1'b0
) (
  input  logic                 clk,               // core
  input  logic                 rst,
  input  logic                 rst_por,

  input  reg_req_t             node_req,
  output reg_rsp_t             node_rsp,

  // STATUS
  input  logic [3:0]           board_addr,        // pins, static
  input  logic [10:0]          status,            // STATUS bits, core
  input  logic [11:0]          read_bcid,

  // COUNTERS
  input  logic [31:0]          bcr_count,         // core, running
  input  logic [31:0]          bcr_errors,
  input  logic [31:0]          phase_errors,
  input  logic [31:0]          osc_ttc_losses,    // osc snapshot, static
  input  logic [31:0]          osc_lock_losses [4],

  // SNAPSHOT
  output logic                 snapshot_start,
  input  logic                 core_copy,
  input  logic                 snap_busy,
  input  logic [4:0]           snap_valid,

  // CONFIGURATION
  output logic [5:0]           read_delay,
  output logic [1:0]           ttc_phase,
  output logic [11:0]          bcid_preset,
  output logic [NUM_LINKS-1:0] link_enable,
  output logic [15:0]          ttc_stable,
  output logic [7:0]           l0_depth,
  output logic                 reset_core_toggle,
  output logic                 reset_frame_l,
  output logic                 reset_frame_r,
  output logic                 reset_eth
);

  localparam logic [23:0] BOARD_CODE = 24'h4C3053;

  // ADDRESSES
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

  // STATIC INPUTS
  logic [3:0] board_addr_synced;

  sync_bit #(.WIDTH(4)) u_board_addr (
    .clk(clk), .rst(rst_por), .in(board_addr), .out(board_addr_synced)
  );

  // CORE SNAPSHOT OF THE TTC COUNTERS
  // Taken one cycle after core_copy, because ttc_unit counts each event one
  // cycle after it happens.
  logic        copy_late;
  logic [31:0] bcr_count_snapshot;
  logic [31:0] bcr_errors_snapshot;
  logic [31:0] phase_errors_snapshot;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      copy_late             <= 1'b0;
      bcr_count_snapshot    <= '0;
      bcr_errors_snapshot   <= '0;
      phase_errors_snapshot <= '0;
    end else begin
      copy_late <= core_copy;
      if (copy_late) begin
        bcr_count_snapshot    <= bcr_count;
        bcr_errors_snapshot   <= bcr_errors;
        phase_errors_snapshot <= phase_errors;
      end
    end
  end

  // ENTRY AND DECODE
  // The request is registered only when it falls in the window, so the
  // nodes of a branch keep their own copies.
  logic        hit;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [15:0] request_wdata;
  logic [4:0]  index;
  logic        mapped;
  logic        writable;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) hit <= 1'b0;
    else     hit <= node_req.valid && node_req.addr[19:8] == '0;
  end

  always_ff @(posedge clk) begin
    if (node_req.valid && node_req.addr[19:8] == '0) begin
      request_we    <= node_req.we;
      request_addr  <= node_req.addr[7:0];
      request_wdata <= node_req.wdata[15:0];
    end
  end

  assign index = request_addr[4:0];

  always_comb begin
    mapped   = 1'b1;
    writable = 1'b0;
    case (index)
      ADDR_BOARD_ID, ADDR_VERSION, ADDR_STATUS, ADDR_BCID, ADDR_SNAP_STATUS,
      ADDR_BCR_COUNT, ADDR_BCR_ERRORS, ADDR_PHASE_ERRORS, ADDR_TTC_LOSSES,
      ADDR_LOCK_L, ADDR_LOCK_R, ADDR_LOCK_C, ADDR_LOCK_E: ;
      ADDR_RESET, ADDR_READ_DELAY, ADDR_TTC_PHASE, ADDR_BCID_PRESET, ADDR_LINK_ENABLE,
      ADDR_TTC_STABLE, ADDR_SNAPSHOT, ADDR_L0_DEPTH:      writable = 1'b1;
      default:                                           mapped   = 1'b0;
    endcase
    if (request_addr[7:5] != '0) mapped = 1'b0;
  end

  // PIPELINE
  // Decode and read, then answer, one register stage each. A write takes
  // effect at the edge that raises the ack.
  logic finish;
  logic finish_error;
  logic commit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      finish       <= 1'b0;
      finish_error <= 1'b0;
    end else begin
      finish       <= hit;
      finish_error <= !mapped || (request_we && !writable);
    end
  end

  assign commit = finish && request_we && !finish_error;

  // READ DATA
  // read_hold is the first core flop on the osc snapshot counters, which are
  // static while they are read.
  logic [31:0] read_word;
  logic [31:0] read_hold;

  always_comb begin
    case (index)
      ADDR_BOARD_ID:     read_word = {BOARD_CODE, 4'd0, board_addr_synced};
      ADDR_VERSION:      read_word = {FIRMWARE_VERSION, 15'd0, IMAGE_FALLBACK};
      ADDR_RESET:        read_word = {28'd0, reset_eth, reset_frame_r, reset_frame_l, 1'b0};
      ADDR_STATUS:       read_word = {21'd0, status};
      ADDR_READ_DELAY:   read_word = {26'd0, read_delay};
      ADDR_TTC_PHASE:    read_word = {30'd0, ttc_phase};
      ADDR_BCID_PRESET:  read_word = {20'd0, bcid_preset};
      ADDR_BCID:         read_word = {20'd0, read_bcid};
      ADDR_LINK_ENABLE:  read_word = {18'd0, link_enable};
      ADDR_TTC_STABLE:   read_word = {16'd0, ttc_stable};
      ADDR_SNAP_STATUS:  read_word = {19'd0, snap_valid, 7'd0, snap_busy};
      ADDR_BCR_COUNT:    read_word = bcr_count_snapshot;
      ADDR_BCR_ERRORS:   read_word = bcr_errors_snapshot;
      ADDR_PHASE_ERRORS: read_word = phase_errors_snapshot;
      ADDR_TTC_LOSSES:   read_word = osc_ttc_losses;
      ADDR_LOCK_L:       read_word = osc_lock_losses[0];
      ADDR_LOCK_R:       read_word = osc_lock_losses[1];
      ADDR_LOCK_C:       read_word = osc_lock_losses[2];
      ADDR_LOCK_E:       read_word = osc_lock_losses[3];
      ADDR_L0_DEPTH:     read_word = {24'd0, l0_depth};
      default:           read_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (hit) read_hold <= read_word;
  end

  // ANSWER
  // The exit register runs from power-on, so that an answer given just
  // before a core reset still leaves the node.
  reg_rsp_t response;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      response       <= '0;
      snapshot_start <= 1'b0;
    end else begin
      response.ack   <= finish;
      response.err   <= finish && finish_error;
      response.rdata <= (finish && !finish_error && !request_we) ? read_hold : '0;
      snapshot_start <= commit && index == ADDR_SNAPSHOT;
    end
  end

  assign node_rsp = response;

  // WRITES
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
    end else if (commit) begin
      case (index)
        ADDR_RESET: begin
          if (request_wdata[0]) reset_core_toggle <= !reset_core_toggle;
          reset_frame_l <= request_wdata[1];
          reset_frame_r <= request_wdata[2];
          reset_eth     <= request_wdata[3];
        end
        ADDR_READ_DELAY:  read_delay  <= request_wdata[5:0];
        ADDR_TTC_PHASE:   ttc_phase   <= request_wdata[1:0];
        ADDR_BCID_PRESET: bcid_preset <= request_wdata[11:0];
        ADDR_LINK_ENABLE: link_enable <= request_wdata[NUM_LINKS-1:0];
        ADDR_TTC_STABLE:  ttc_stable  <= request_wdata[15:0];
        ADDR_L0_DEPTH:    l0_depth    <= request_wdata[7:0];
        default: ;
      endcase
    end
  end

endmodule
