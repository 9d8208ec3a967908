// Address tables and occupancy histograms of the 14 links, the cell lookup of each crossing and the word classes.
module cell_path
  import board_pkg::*;
(
  input  logic                 clk,                 // core
  input  logic                 rst,
  input  logic                 rst_por,

  // LOOKUP, cycle R
  input  logic                 lookup_strobe,
  input  logic [7:0]           lookup_address [NUM_LINKS],

  // CANDIDATE INPUTS, cycle R+2
  input  logic                 form_strobe,
  input  logic [11:0]          form_bcid,
  input  logic                 form_synced,
  input  link_word_t           form_word [NUM_LINKS],
  input  logic [NUM_LINKS-1:0] form_flagged,

  // CANDIDATES, registered at R+3
  output candidate_t           candidates [NUM_LINKS],
  output logic                 candidates_valid,
  output logic [11:0]          target_bcid,
  output logic                 target_synced,
  output logic [NUM_LINKS-1:0][2:0]   candidate_member,   // cluster of type k
  output logic [NUM_LINKS-1:0]        candidate_full,     // cluster of energy 0xFF

  // CONTROL PORT
  input  logic [3:0]           control_link,        // with control_write, or stable from the cycle before control_read
  input  logic [7:0]           control_entry,       // with control_write, or stable from the cycle before control_read
  input  logic                 control_read,        // held until control_read_done
  output logic                 control_read_done,
  output logic [35:0]          control_read_data,
  input  logic                 control_write,       // the entry is written at the end of the next cycle
  input  logic [35:0]          control_write_data,

  // HISTOGRAM REGISTER NODE
  input  reg_req_t             hist_req,
  output reg_rsp_t             hist_rsp
);

  cell_side_t [1:0]           side_ctl;
  logic [NUM_LINKS-1:0][35:0] control_capture;

  // SHARED CONTROL
  cell_ctrl u_ctrl (
    .clk(clk), .rst(rst),
    .lookup_strobe(lookup_strobe),
    .form_strobe(form_strobe), .form_bcid(form_bcid), .form_synced(form_synced),
    .candidates_valid(candidates_valid), .target_bcid(target_bcid), .target_synced(target_synced),
    .control_link(control_link), .control_entry(control_entry),
    .control_read(control_read), .control_read_done(control_read_done),
    .control_read_data(control_read_data),
    .control_write(control_write), .control_write_data(control_write_data),
    .side_ctl(side_ctl), .control_capture(control_capture)
  );

  // LINKS
  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    cell_link #(.LINK(link)) u_link (
      .clk(clk), .rst(rst),
      .lookup_strobe(lookup_strobe), .lookup_address(lookup_address[link]),
      .form_strobe(form_strobe), .form_word(form_word[link]), .form_flagged(form_flagged[link]),
      .side_ctl(side_ctl[link / LINKS_PER_SIDE]), .control_capture(control_capture[link]),
      .candidate(candidates[link]), .candidate_member(candidate_member[link]),
      .candidate_full(candidate_full[link])
    );
  end

  // OCCUPANCY HISTOGRAMS
  histogram u_histogram (
    .clk(clk), .rst(rst), .rst_por(rst_por),
    .form_strobe(form_strobe), .form_word(form_word), .form_flagged(form_flagged),
    .node_req(hist_req), .node_rsp(hist_rsp)
  );

endmodule
