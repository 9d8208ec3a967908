// Realignment of the 14 links: the shared read sequence and one realign_link per link.
module realign
  import board_pkg::*;
(
  input  logic                 clk,                 // core
  input  logic                 rst,
  input  logic                 rst_por,

  // BUFFER WRITE PORTS
  input  logic                 frame_l_clk,
  input  logic                 frame_r_clk,
  input  logic [NUM_LINKS-1:0] buf_we,
  input  logic [3:0]           buf_addr [NUM_LINKS],
  input  entry_t               buf_data [NUM_LINKS],

  // CROSSING
  input  logic [1:0]           ph,
  input  logic [11:0]          bcid,
  input  logic                 core_phase_ok,
  input  logic                 bcr_seen,

  // CONFIGURATION
  input  logic [5:0]           read_delay,
  input  logic [NUM_LINKS-1:0] lag_write,           // from the link nodes, lands at the next edge
  input  logic [5:0]           lag_data [NUM_LINKS],  // lag_hi, lag_lo
  output logic [2:0]           lag_lo [NUM_LINKS],  // for the node readback
  output logic [2:0]           lag_hi [NUM_LINKS],
  input  logic [NUM_LINKS-1:0] link_enable,
  input  logic [1:0]           side_up,             // left, right, synchronized

  // TABLE LOOKUP, cycle R
  output logic                 lookup_strobe,
  output logic [7:0]           lookup_address [NUM_LINKS],

  // CANDIDATE INPUTS, cycle R+2
  output logic                 form_strobe,
  output logic [11:0]          form_bcid,
  output logic                 form_synced,
  output link_word_t           form_word [NUM_LINKS],
  output logic [NUM_LINKS-1:0] form_flagged,

  // STATUS AND COUNTERS
  output logic [11:0]          read_bcid,
  input  logic                 snap_pulse,
  output logic [31:0]          mismatch_snapshot  [NUM_LINKS],
  output logic [31:0]          lag_error_snapshot [NUM_LINKS]
);

  realign_side_t side_ctl [2];

  realign_seq u_ctrl (
    .clk(clk), .rst(rst), .rst_por(rst_por),
    .ph(ph), .bcid(bcid), .core_phase_ok(core_phase_ok), .bcr_seen(bcr_seen),
    .read_delay(read_delay), .side_up(side_up), .snap_pulse(snap_pulse),
    .lookup_strobe(lookup_strobe), .form_strobe(form_strobe), .form_bcid(form_bcid),
    .form_synced(form_synced), .read_bcid(read_bcid), .side_ctl(side_ctl)
  );

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    localparam int SIDE = link / LINKS_PER_SIDE;

    realign_link #(.LINK(link)) u_link (
      .clk(clk), .rst(rst), .rst_por(rst_por),
      .write_clk(SIDE == 0 ? frame_l_clk : frame_r_clk), .write_enable(buf_we[link]),
      .write_addr(buf_addr[link]), .write_data(buf_data[link]),
      .side_ctl(side_ctl[SIDE]), .side_up(side_up[SIDE]),
      .lag_write(lag_write[link]), .lag_data(lag_data[link]), .lag_lo(lag_lo[link]), .lag_hi(lag_hi[link]),
      .link_enable(link_enable[link]),
      .lookup_address(lookup_address[link]),
      .form_word(form_word[link]), .form_flagged(form_flagged[link]),
      .mismatch_snapshot(mismatch_snapshot[link]), .lag_error_snapshot(lag_error_snapshot[link])
    );
  end

endmodule
