// Core logic of one link, from its realignment buffer to its registered candidate, with its memories and register node.
module link_slice
  import board_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic            clk,                    // core
  input  logic            rst_side,               // registered once a side
  input  logic            rst_por_side,

  // BUFFER WRITE PORT, frame clock of the link's side
  input  logic            write_clk,
  input  logic            buf_we,
  input  logic [3:0]      buf_addr,
  input  entry_t          buf_data,

  // SIDE COPIES OF THE SHARED CONTROL
  input  realign_side_t   realign_ctl,
  input  spy_side_t       spy_ctl,
  input  cell_side_t      cell_ctl,
  input  hist_side_t      hist_ctl,
  input  readout_side_t   ring_ctl,
  input  logic            side_up,                // registered once a side
  input  logic            frame_up,
  input  logic            link_enable,

  // RESULTS FOR THE MIDDLE, registered here
  output candidate_t      candidate,              // R+3
  output logic [2:0]      candidate_member,
  output logic            candidate_full,
  output logic [29:0]     ring_word,
  output logic [35:0]     spy_data,
  output logic [35:0]     table_data,
  output logic [31:0]     hist_data,

  // REGISTER NODE
  input  reg_req_t        node_req,
  output reg_rsp_t        node_rsp,

  // RECEIVER, frame clock of the link's side
  input  logic [31:0]     link_status,
  input  logic [7:0]      label_seen,
  input  logic [6:0][31:0] counters,
  output logic [7:0]      cfg_label,
  output logic            cfg_prbs,
  output logic            retrain_toggle
);

  // RESET STAGE
  logic rst, rst_por;

  side_copy #(.RESET_VALUE(1'b1)) u_rst (.clk(clk), .rst(rst_side), .enable(1'b1), .d(1'b0), .q(rst));
  side_copy #(.RESET_VALUE(1'b1)) u_rst_por (.clk(clk), .rst(rst_por_side), .enable(1'b1), .d(1'b0), .q(rst_por));

  // REALIGNMENT
  logic        lag_write;
  logic [5:0]  lag_data;
  logic [2:0]  lag_lo;
  logic [2:0]  lag_hi;
  logic [7:0]  lookup_address;
  link_word_t  form_word;
  logic        form_flagged;
  logic [31:0] mismatch_snapshot;
  logic [31:0] lag_error_snapshot;

  realign_link #(.LINK(LINK)) u_realign (
    .clk(clk), .rst(rst), .rst_por(rst_por),
    .write_clk(write_clk), .write_enable(buf_we), .write_addr(buf_addr), .write_data(buf_data),
    .side_ctl(realign_ctl), .side_up(side_up),
    .lag_write(lag_write), .lag_data(lag_data), .lag_lo(lag_lo), .lag_hi(lag_hi),
    .link_enable(link_enable),
    .lookup_address(lookup_address), .form_word(form_word), .form_flagged(form_flagged),
    .mismatch_snapshot(mismatch_snapshot), .lag_error_snapshot(lag_error_snapshot)
  );

  // SPY
  logic [7:0] cell_lookup_address;
  link_word_t cell_word;
  logic       cell_flagged;

  spy_link #(.LINK(LINK)) u_spy (
    .clk(clk), .side_ctl(spy_ctl),
    .lookup_strobe(realign_ctl.lookup_strobe), .lookup_address(lookup_address),
    .form_strobe(realign_ctl.form_strobe), .form_word(form_word), .form_flagged(form_flagged),
    .cell_lookup_address(cell_lookup_address), .cell_word(cell_word), .cell_flagged(cell_flagged),
    .access_data(spy_data)
  );

  // CELL PATH AND HISTOGRAM
  cell_link #(.LINK(LINK)) u_cell (
    .clk(clk), .rst(rst),
    .lookup_strobe(realign_ctl.lookup_strobe), .lookup_address(cell_lookup_address),
    .form_strobe(realign_ctl.form_strobe), .form_word(cell_word), .form_flagged(cell_flagged),
    .side_ctl(cell_ctl), .control_capture(table_data),
    .candidate(candidate), .candidate_member(candidate_member), .candidate_full(candidate_full)
  );

  hist_link #(.LINK(LINK)) u_hist (
    .clk(clk), .rst(rst),
    .form_strobe(realign_ctl.form_strobe), .form_word(cell_word), .form_flagged(cell_flagged),
    .side_ctl(hist_ctl), .read_result(hist_data)
  );

  // L0 RING
  // The ring is written with the candidate's class in R+3, one cycle after
  // form_strobe. The strobe is a kept copy, so the seven slices of a side do
  // not share one register.
  logic        candidate_written;
  word_class_t link_class;

  side_copy u_written (
    .clk(clk), .rst(rst), .enable(1'b1), .d(realign_ctl.form_strobe), .q(candidate_written)
  );

  assign link_class = candidate.word_class;

  l0_ring #(.LINK(LINK)) u_ring (
    .clk(clk), .form_strobe(realign_ctl.form_strobe), .form_word(cell_word),
    .candidates_valid(candidate_written), .link_class(link_class),
    .side_ctl(ring_ctl), .ring_word(ring_word)
  );

  // REGISTER NODE
  reg_link #(.LINK(LINK)) u_node (
    .clk(clk), .rst(rst), .rst_por(rst_por),
    .node_req(node_req), .node_rsp(node_rsp),
    .frame_up(frame_up), .link_status(link_status), .label_seen(label_seen), .counters(counters),
    .mismatch_snapshot(mismatch_snapshot), .lag_error_snapshot(lag_error_snapshot),
    .cfg_label(cfg_label), .cfg_prbs(cfg_prbs), .retrain_toggle(retrain_toggle),
    .lag_write(lag_write), .lag_data(lag_data), .lag_lo(lag_lo), .lag_hi(lag_hi)
  );

endmodule
