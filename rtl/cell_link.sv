// Address table, lookup and candidate of one link.
module cell_link
  import board_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,                 // core
  input  logic        rst,

  // LOOKUP, cycle R
  input  logic        lookup_strobe,
  input  logic [7:0]  lookup_address,

  // WORD, cycle R+2
  input  logic        form_strobe,
  input  link_word_t  form_word,
  input  logic        form_flagged,

  // CONTROL
  input  cell_side_t  side_ctl,
  output logic [35:0] control_capture,     // 0 unless this link was read

  // CANDIDATE, registered at R+3
  output candidate_t  candidate,
  output logic [2:0]  candidate_member,    // cluster of type k
  output logic        candidate_full       // cluster of energy 0xFF
);

  localparam int ENABLE_BIT = 14;
  localparam candidate_t FLAGGED_CANDIDATE = {CLASS_FLAGGED, {($bits(candidate_t) - 2){1'b0}}};

  // CONTROL SELECT
  logic control_hit;
  logic write_enable;

  assign control_hit  = side_ctl.control_link == 4'(LINK);
  assign write_enable = side_ctl.write_commit && control_hit;

  // TABLE
  // Collisions on one entry are resolved by the bypass below, so the block
  // RAM needs no read-during-write behaviour of its own.
  (* no_rw_check *) logic [35:0] table_memory [256];

  // Block RAM contents are 0 after configuration, which masks every cell.
  initial begin
    for (int entry = 0; entry < 256; entry++) table_memory[entry] = '0;
  end

  // Every cycle without a lookup reads the control entry, or clears the
  // output of a table that the control port does not address (block RAM
  // output reset). Only the read of the issue cycle is captured, so the
  // table needs no strobe from the middle in the cycle of the read.
  logic        read_clear;
  logic [7:0]  read_address;
  logic [35:0] table_data;

  assign read_clear   = !lookup_strobe && !control_hit;
  assign read_address = lookup_strobe ? lookup_address : side_ctl.control_entry;

  always_ff @(posedge clk) begin
    if (write_enable) table_memory[side_ctl.write_entry] <= side_ctl.write_data;
  end

  always_ff @(posedge clk) begin
    if (read_clear) table_data <= '0;
    else            table_data <= table_memory[read_address];
  end

  // CAPTURES
  // The block RAM output is slow, so it goes only to capture registers, one
  // for the lookup and one for the control read. The control capture has an
  // enable, so synthesis cannot merge the two.
  logic [14:0] table_capture;

  always_ff @(posedge clk) begin
    table_capture <= table_data[14:0];
    if (side_ctl.control_issued) control_capture <= table_data;
  end

  // WRITE BYPASS
  // A write committed at the edge that latches the lookup address is not
  // seen by the block RAM read, so its entry is taken from the write data.
  // The entry compare is registered in two halves and joined in R+1, so
  // that the lookup address reaches only the block RAM and one LUT level.
  logic        bypass_write;
  logic [1:0]  bypass_match;
  logic [14:0] bypass_data;
  logic        lookup_bypass;
  logic [14:0] lookup_bypass_data;
  logic [14:0] lookup_data;              // enable and cell address, valid in R+2

  always_ff @(posedge clk) begin
    bypass_write <= lookup_strobe && write_enable;
    bypass_match <= {side_ctl.write_entry[7:4] == lookup_address[7:4], side_ctl.write_entry[3:0] == lookup_address[3:0]};
    bypass_data  <= side_ctl.write_data[14:0];
    if (side_ctl.lookup_latched) begin
      lookup_bypass      <= bypass_write && (&bypass_match);
      lookup_bypass_data <= bypass_data;
    end
  end

  assign lookup_data = lookup_bypass ? lookup_bypass_data : table_capture;

  // WORD CLASS
  /* verilator lint_off UNUSEDSIGNAL */  // only kind, energy and SPD of the word are used
  link_word_t word;
  /* verilator lint_on UNUSEDSIGNAL */
  candidate_t formed;

  assign word = form_word;

  always_comb begin
    if (form_flagged)                   formed.word_class = CLASS_FLAGGED;
    else if (word.kind == TYPE_IDLE)    formed.word_class = CLASS_IDLE;
    else if (!lookup_data[ENABLE_BIT])  formed.word_class = CLASS_MASKED;
    else                                formed.word_class = CLASS_CLUSTER;
    formed.kind         = word.kind;
    formed.energy       = word.energy;
    formed.cell_address = lookup_data[13:0];
    formed.spd          = word.spd;
  end

  // SELECTION LEAF
  // The type decode is registered with the candidate, because the first
  // level of the selection tree sits at the end of a long route from here.
  logic [2:0] member_next;
  logic       full_next;

  assign full_next = formed.word_class == CLASS_CLUSTER && formed.energy == 8'hFF;

  for (genvar kind = 0; kind < 3; kind++) begin : g_kind
    assign member_next[kind] = formed.word_class == CLASS_CLUSTER && formed.kind == 2'(kind);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      candidate        <= FLAGGED_CANDIDATE;
      candidate_member <= '0;
      candidate_full   <= 1'b0;
    end else if (form_strobe) begin
      candidate        <= formed;
      candidate_member <= member_next;
      candidate_full   <= full_next;
    end
  end

endmodule
