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
  output logic [NUM_LINKS/2-1:0]      candidate_higher,   // link 2n+1 above link 2n in energy

  // CONTROL PORT
  input  logic [3:0]           control_link,        // stable from the cycle before control_read or control_write
  input  logic [7:0]           control_entry,
  input  logic                 control_read,        // held until control_read_done
  output logic                 control_read_done,
  output logic [35:0]          control_read_data,
  input  logic                 control_write,       // the entry is written at the end of the next cycle
  input  logic [35:0]          control_write_data,

  // HISTOGRAM REGISTER NODE
  input  reg_req_t             hist_req,
  output reg_rsp_t             hist_rsp
);

  localparam int ENABLE_BIT = 14;

  // CONTROL REGISTERS
  // The link select and the whole table write are registered here, next to
  // the tables, so that no path runs from the register decode to the 14
  // block RAMs in one cycle.
  logic [NUM_LINKS-1:0] control_hit;
  logic [NUM_LINKS-1:0] write_select;
  logic [7:0]           write_entry;
  logic [35:0]          write_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      control_hit  <= '0;
      write_select <= '0;
    end else begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        control_hit[link]  <= (control_link == 4'(link));
        write_select[link] <= control_write && (control_link == 4'(link));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (control_write) begin
      write_entry <= control_entry;
      write_data  <= control_write_data;
    end
  end

  // CONTROL READ SLOT
  // The lookup owns the read port in cycle R. A control read is issued in any
  // other cycle and its data is ready three cycles later.
  logic control_issue;
  logic control_pending;
  logic control_issued;
  logic control_captured;

  assign control_issue = control_read && !control_pending && !lookup_strobe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      control_pending   <= 1'b0;
      control_issued    <= 1'b0;
      control_captured  <= 1'b0;
      control_read_done <= 1'b0;
    end else begin
      if (control_issue)          control_pending <= 1'b1;
      else if (control_read_done) control_pending <= 1'b0;
      control_issued    <= control_issue;
      control_captured  <= control_issued;
      control_read_done <= control_captured;
    end
  end

  logic                             lookup_latched;   // cycle R+1, the read port shows the lookup
  logic [NUM_LINKS-1:0][35:0]       table_data;
  logic [NUM_LINKS-1:0][14:0]       lookup_data;      // enable and cell address, valid in R+2
  candidate_t [NUM_LINKS-1:0]       candidate_regs;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) lookup_latched <= 1'b0;
    else     lookup_latched <= lookup_strobe;
  end

  // The tables that a control read does not address clear their outputs in
  // the same edge (block RAM output reset), so the read data is the OR of all
  // outputs. The lookup has already taken its data by then. The block RAM
  // output is slow, so it goes only to capture registers, one for the lookup
  // and one for the control read. Separate registers keep the OR of the 14
  // tables from pulling the lookup capture away from its block RAM. The
  // control capture has an enable, so synthesis cannot merge the two.
  logic [NUM_LINKS-1:0][35:0] control_capture;
  logic [35:0]                read_or;

  always_comb begin
    read_or = '0;
    for (int link = 0; link < NUM_LINKS; link++) read_or |= control_capture[link];
  end

  always_ff @(posedge clk) begin
    if (control_issued) control_capture <= table_data;
    if (control_captured) control_read_data <= read_or;
  end

  // TABLES
  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    // Collisions on one entry are resolved by the bypass below, so the block
    // RAM needs no read-during-write behaviour of its own.
    (* no_rw_check *) logic [35:0] table_memory [256];

    // Block RAM contents are 0 after configuration, which masks every cell.
    initial begin
      for (int entry = 0; entry < 256; entry++) table_memory[entry] = '0;
    end

    logic       write_enable;
    logic       read_enable;
    logic       read_clear;
    logic [7:0] read_address;

    assign write_enable = write_select[link];
    assign read_enable  = lookup_strobe || (control_issue && control_hit[link]);
    assign read_clear   = control_issue && !control_hit[link];
    assign read_address = lookup_strobe ? lookup_address[link] : control_entry;

    always_ff @(posedge clk) begin
      if (write_enable) table_memory[write_entry] <= write_data;
    end

    always_ff @(posedge clk) begin
      if (read_clear)       table_data[link] <= '0;
      else if (read_enable) table_data[link] <= table_memory[read_address];
    end

    logic [14:0] table_capture;

    always_ff @(posedge clk) begin
      table_capture <= table_data[link][14:0];
    end

    // Write bypass
    // A write committed at the edge that latches the lookup address is not
    // seen by the block RAM read, so its entry is taken from the write data.
    // The entry compare is registered in two halves and joined in R+1, so
    // that the lookup address reaches only the block RAM and one LUT level.
    logic        bypass_write;
    logic [1:0]  bypass_match;
    logic [14:0] bypass_data;
    logic        lookup_bypass;
    logic [14:0] lookup_bypass_data;

    always_ff @(posedge clk) begin
      bypass_write <= lookup_strobe && write_enable;
      bypass_match <= {write_entry[7:4] == lookup_address[link][7:4], write_entry[3:0] == lookup_address[link][3:0]};
      bypass_data  <= write_data[14:0];
      if (lookup_latched) begin
        lookup_bypass      <= bypass_write && (&bypass_match);
        lookup_bypass_data <= bypass_data;
      end
    end

    assign lookup_data[link] = lookup_bypass ? lookup_bypass_data : table_capture;
  end

  // OCCUPANCY HISTOGRAMS
  histogram u_histogram (
    .clk(clk), .rst(rst), .rst_por(rst_por),
    .form_strobe(form_strobe), .form_word(form_word), .form_flagged(form_flagged),
    .node_req(hist_req), .node_rsp(hist_rsp)
  );

  // WORD CLASSES
  localparam candidate_t FLAGGED_CANDIDATE = {CLASS_FLAGGED, {($bits(candidate_t) - 2){1'b0}}};

  candidate_t [NUM_LINKS-1:0] formed;

  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      candidate_t  candidate;
      /* verilator lint_off UNUSEDSIGNAL */  // only kind, energy and SPD of the word are used
      link_word_t  word;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [14:0] entry;
      word  = form_word[link];
      entry = lookup_data[link];
      if (form_flagged[link])          candidate.word_class = CLASS_FLAGGED;
      else if (word.kind == TYPE_IDLE) candidate.word_class = CLASS_IDLE;
      else if (!entry[ENABLE_BIT])     candidate.word_class = CLASS_MASKED;
      else                             candidate.word_class = CLASS_CLUSTER;
      candidate.kind         = word.kind;
      candidate.energy       = word.energy;
      candidate.cell_address = entry[13:0];
      candidate.spd          = word.spd;
      formed[link] = candidate;
    end
  end

  // SELECTION LEAVES
  // The type decode and the energy compare of each link pair are registered
  // with the candidates, because the first level of the selection tree sits
  // at the end of a long route from here.
  logic [NUM_LINKS-1:0][2:0]   member_next;
  logic [NUM_LINKS-1:0]        full_next;
  logic [NUM_LINKS/2-1:0]      higher_next;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_leaf
    /* verilator lint_off UNUSEDSIGNAL */  // only class, type and energy are decoded
    candidate_t candidate;
    /* verilator lint_on UNUSEDSIGNAL */

    assign candidate       = formed[link];
    assign full_next[link] = candidate.word_class == CLASS_CLUSTER && candidate.energy == 8'hFF;

    for (genvar kind = 0; kind < 3; kind++) begin : g_kind
      assign member_next[link][kind] = candidate.word_class == CLASS_CLUSTER && candidate.kind == 2'(kind);
    end
  end

  for (genvar node = 0; node < NUM_LINKS / 2; node++) begin : g_pair
    /* verilator lint_off UNUSEDSIGNAL */  // only the energies are compared
    candidate_t low;
    candidate_t high;
    /* verilator lint_on UNUSEDSIGNAL */

    assign low               = formed[2*node];
    assign high              = formed[2*node+1];
    assign higher_next[node] = high.energy > low.energy;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      candidates_valid <= 1'b0;
      target_bcid      <= '0;
      target_synced    <= 1'b0;
      candidate_regs   <= {NUM_LINKS{FLAGGED_CANDIDATE}};
      candidate_member <= '0;
      candidate_full   <= '0;
      candidate_higher <= '0;
    end else begin
      candidates_valid <= form_strobe;
      if (form_strobe) begin
        target_bcid      <= form_bcid;
        target_synced    <= form_synced;
        candidate_regs   <= formed;
        candidate_member <= member_next;
        candidate_full   <= full_next;
        candidate_higher <= higher_next;
      end
    end
  end

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_out
    assign candidates[link] = candidate_regs[link];
  end

endmodule
