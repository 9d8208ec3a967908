// Spy memory of one link, with its capture write, playback fetch and register read.
module spy_link
  import board_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,                  // core
  input  spy_side_t   side_ctl,             // copy of this link's side

  // REALIGNED WORD
  input  logic        lookup_strobe,        // cycle R
  input  logic [7:0]  lookup_address,
  input  logic        form_strobe,          // cycle R+2
  input  link_word_t  form_word,
  input  logic        form_flagged,

  // TO THE CELL PATH, same cycles
  output logic [7:0]  cell_lookup_address,
  output link_word_t  cell_word,
  output logic        cell_flagged,

  // REGISTER READ
  output logic [35:0] access_data          // zero unless this link answers
);

  localparam int ENTRIES  = 2048;
  localparam int FLAG_BIT = WORD_BITS;

  (* no_rw_check *) logic [35:0] memory [ENTRIES];

  // WRITE
  // The data select is form_strobe while a run is armed or running. It
  // equals the capture strobe in every cycle that writes, because a register
  // write is refused during a run and a capture needs one.
  logic        capture_select;
  logic        write_enable;
  logic [35:0] write_data;

  assign capture_select = form_strobe && side_ctl.busy;
  assign write_enable   = side_ctl.write_capture
                          || (side_ctl.write_control && side_ctl.write_link == 4'(LINK));

  always_ff @(posedge clk) begin
    write_data <= capture_select ? {7'd0, form_flagged, form_word} : {side_ctl.write_high, side_ctl.staged_low};
  end

  always_ff @(posedge clk) begin
    if (write_enable) memory[side_ctl.write_entry] <= write_data;
  end

  // READ
  // Playback owns the read port in cycle R+1 and fetches the entry of the
  // next crossing, which reaches read_held in the next crossing's R. A start
  // written up to R+1 still gets entry 0 for the crossing after it. The
  // first register after the memory takes only the slow block RAM output.
  logic        fetch_strobe;                // cycle R+1
  logic [10:0] fetch_entry;
  logic [10:0] read_entry;
  logic [35:0] read_data;
  logic [35:0] read_held;                   // entry of this crossing in cycle R
  logic [35:0] play_word;

  assign fetch_entry = (side_ctl.play_now && !side_ctl.fetch_first) ? side_ctl.entry_after : 11'd0;
  assign read_entry  = fetch_strobe ? fetch_entry : side_ctl.access_entry;

  always_ff @(posedge clk) begin
    fetch_strobe <= lookup_strobe;
    read_data    <= memory[read_entry];
  end

  always_ff @(posedge clk) begin
    read_held <= read_data;
    if (lookup_strobe) play_word <= read_held;
    access_data <= (side_ctl.access_read && side_ctl.access_link == 4'(LINK)) ? read_held : 36'd0;
  end

  // LIVE OR PLAYED WORD
  logic played;

  assign played = side_ctl.play_now && side_ctl.play_mask[LINK % LINKS_PER_SIDE];

  assign cell_lookup_address = played ? read_held[A_MSB:A_LSB] : lookup_address;
  assign cell_word           = played ? play_word[WORD_BITS-1:0] : form_word;
  assign cell_flagged        = played ? play_word[FLAG_BIT] : form_flagged;

endmodule
