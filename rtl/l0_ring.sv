// L0 ring of one link, 1,024 aligned words with their classes, read for readout.
module l0_ring
  import board_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic          clk,                        // core
  input  logic          form_strobe,                // R+2
  input  link_word_t    form_word,
  input  logic          candidates_valid,           // R+3
  input  word_class_t   link_class,
  input  readout_side_t side_ctl,                   // copy of this link's side
  output logic [29:0]   ring_word                   // class and word, 3 cycles after side_ctl.read_address
);

  localparam int RING_BITS = 10;

  if (LINK < 0 || LINK >= NUM_LINKS) begin : g_bad_link
    $error("l0_ring: LINK %0d is not a link", LINK);
  end

  // ADDRESSES
  // Both addresses come from the middle of the device, so they are
  // registered again here before they reach the block RAMs.
  logic [RING_BITS-1:0] write_address;
  logic [RING_BITS-1:0] read_address;

  always_ff @(posedge clk) begin
    write_address <= side_ctl.write_address;
    read_address  <= side_ctl.read_address;
  end

  // WRITE
  // The word is held and written with its class, so that the realigned
  // word reaches only a register in its own cycle. The address written is
  // the copy of the cycle before, which still names the same crossing,
  // because a lookup never falls in the cycle of form_strobe.
  (* no_rw_check *) logic [17:0] ring_high [1 << RING_BITS];
  (* no_rw_check *) logic [11:0] ring_low  [1 << RING_BITS];
  logic [27:0] word_held;

  always_ff @(posedge clk) begin
    if (form_strobe) word_held <= form_word;
    if (candidates_valid) begin
      ring_high[write_address] <= word_held[27:10];
      ring_low[write_address]  <= {link_class, word_held[9:0]};
    end
  end

  // READ
  // Read in every cycle. The block RAM output is registered once more in
  // the slice, because its clock-to-output leaves no time for the route to
  // the middle.
  logic [17:0] high_q;
  logic [11:0] low_q;

  always_ff @(posedge clk) begin
    high_q    <= ring_high[read_address];
    low_q     <= ring_low[read_address];
    ring_word <= {low_q[11:10], high_q, low_q[9:0]};
  end

endmodule
