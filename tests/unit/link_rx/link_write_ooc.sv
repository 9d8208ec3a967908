// One link receiver with its realignment buffer, for timing the buffer write out of context.
module link_write_ooc
  import board_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_a,
  input  logic        phase_ok,

  input  logic [6:0]  pair0_bits,
  input  logic [6:0]  pair1_bits,
  output logic [1:0]  iddr_alignwd,
  output logic [1:0]  delay_loadn,
  output logic [1:0]  delay_move,
  output logic [1:0]  delay_direction,
  input  logic [1:0]  delay_cflag,

  input  logic [7:0]  cfg_label,
  input  logic        cfg_prbs,
  input  logic        cfg_enable,
  input  logic        retrain_toggle,

  output logic [31:0] link_status,
  output logic [7:0]  label_seen,
  output logic        locked,

  input  logic        snap_req_toggle,
  output logic        snap_done_toggle,
  output logic [31:0] snap_parity_errors,
  output logic [31:0] snap_type_errors,
  output logic [31:0] snap_bcid_errors,
  output logic [31:0] snap_label_errors,
  output logic [31:0] snap_lock_losses,
  output logic [31:0] snap_prbs_errors,
  output logic [31:0] snap_words,

  input  logic        read_clk,
  input  logic [3:0]  read_addr,
  output entry_t      entry_rbuf,
  input  logic [3:0]  check_addr,
  output logic [7:0]  check_rbuf
);

  logic       buf_we;
  logic [3:0] buf_addr;
  entry_t     buf_data;

  link_rx u_link (.*);

  realign_buffer u_buffer (
    .write_clk(clk), .write_enable(buf_we), .write_addr(buf_addr), .write_data(buf_data),
    .clk(read_clk), .read_addr(read_addr), .entry_rbuf(entry_rbuf),
    .check_addr(check_addr), .check_rbuf(check_rbuf)
  );

endmodule
