// Occupancy histograms of the 14 links, one block RAM of 256 bins each, with their register node.
module histogram
  import board_pkg::*;
(
  input  logic                 clk,                 // core
  input  logic                 rst,
  input  logic                 rst_por,

  // WORDS OF THE CROSSING, cycle R+2
  input  logic                 form_strobe,
  input  link_word_t           form_word [NUM_LINKS],
  input  logic [NUM_LINKS-1:0] form_flagged,

  // REGISTER NODE
  input  reg_req_t             node_req,
  output reg_rsp_t             node_rsp
);

  hist_side_t [1:0]           side_ctl;
  logic [NUM_LINKS-1:0][31:0] read_result;

  // SHARED CONTROL
  hist_ctrl u_ctrl (
    .clk(clk), .rst(rst), .rst_por(rst_por),
    .form_strobe(form_strobe),
    .node_req(node_req), .node_rsp(node_rsp),
    .side_ctl(side_ctl), .read_result(read_result)
  );

  // LINKS
  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    hist_link #(.LINK(link)) u_link (
      .clk(clk), .rst(rst),
      .form_strobe(form_strobe), .form_word(form_word[link]), .form_flagged(form_flagged[link]),
      .side_ctl(side_ctl[link / LINKS_PER_SIDE]), .read_result(read_result[link])
    );
  end

endmodule
