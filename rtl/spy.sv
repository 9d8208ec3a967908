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

  spy_side_t   side_ctl [2];
  logic [35:0] access_data [NUM_LINKS];

  spy_ctrl u_ctrl (
    .clk, .rst, .rst_por,
    .lookup_strobe, .form_strobe, .form_bcid, .form_synced,
    .side_ctl, .access_data,
    .node_req, .node_rsp
  );

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    spy_link #(.LINK(link)) u_link (
      .clk,
      .side_ctl            (side_ctl[link / LINKS_PER_SIDE]),
      .lookup_strobe,
      .lookup_address      (lookup_address[link]),
      .form_strobe,
      .form_word           (form_word[link]),
      .form_flagged        (form_flagged[link]),
      .cell_lookup_address (cell_lookup_address[link]),
      .cell_word           (cell_word[link]),
      .cell_flagged        (cell_flagged[link]),
      .access_data         (access_data[link])
    );
  end

endmodule
