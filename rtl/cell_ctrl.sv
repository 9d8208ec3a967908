// Shared part of the cell path: control port of the address tables and the crossing tags.
module cell_ctrl
  import board_pkg::*;
(
  input  logic                       clk,                 // core
  input  logic                       rst,

  // STROBES
  input  logic                       lookup_strobe,       // cycle R
  input  logic                       form_strobe,         // cycle R+2
  input  logic [11:0]                form_bcid,
  input  logic                       form_synced,

  // CROSSING TAGS, registered at R+3
  output logic                       candidates_valid,
  output logic [11:0]                target_bcid,
  output logic                       target_synced,

  // CONTROL PORT
  input  logic [3:0]                 control_link,        // with control_write, or stable from the cycle before control_read
  input  logic [7:0]                 control_entry,       // with control_write, or stable from the cycle before control_read
  input  logic                       control_read,        // held until control_read_done
  output logic                       control_read_done,
  output logic [35:0]                control_read_data,
  input  logic                       control_write,       // the entry is written at the end of the next cycle
  input  logic [35:0]                control_write_data,

  // LINKS
  output cell_side_t [1:0]           side_ctl,            // links 0 to 6, links 7 to 13
  input  logic [NUM_LINKS-1:0][35:0] control_capture
);

  localparam logic [3:0] NO_LINK = 4'hF;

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

  // READ DATA
  // Every link that the read does not address has cleared its table output,
  // so the read data is the OR of all captures.
  logic [35:0] read_or;

  always_comb begin
    read_or = '0;
    for (int link = 0; link < NUM_LINKS; link++) read_or |= control_capture[link];
  end

  always_ff @(posedge clk) begin
    if (control_captured) control_read_data <= read_or;
  end

  // CROSSING TAGS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      candidates_valid <= 1'b0;
      target_bcid      <= '0;
      target_synced    <= 1'b0;
    end else begin
      candidates_valid <= form_strobe;
      if (form_strobe) begin
        target_bcid   <= form_bcid;
        target_synced <= form_synced;
      end
    end
  end

  // SIDE COPIES
  // The control port reaches the links one cycle late. Each link compares
  // the link copy with its own number, which gives the same hit and write
  // select as the registered compare of one shared decode. The entry copy
  // relies on control_entry being held from the cycle before control_read.
  // The link copy resets to a number that no link has, so no link is hit
  // in reset.
  for (genvar side = 0; side < 2; side++) begin : g_side
    side_copy #(.WIDTH(1)) u_lookup_latched (
      .clk(clk), .rst(rst), .enable(1'b1), .d(lookup_strobe), .q(side_ctl[side].lookup_latched)
    );
    side_copy #(.WIDTH(4), .RESET_VALUE(NO_LINK)) u_control_link (
      .clk(clk), .rst(rst), .enable(1'b1), .d(control_link), .q(side_ctl[side].control_link)
    );
    side_copy #(.WIDTH(8)) u_control_entry (
      .clk(clk), .rst(1'b0), .enable(1'b1), .d(control_entry), .q(side_ctl[side].control_entry)
    );
    side_copy #(.WIDTH(1)) u_control_issued (
      .clk(clk), .rst(rst), .enable(1'b1), .d(control_issue), .q(side_ctl[side].control_issued)
    );
    side_copy #(.WIDTH(1)) u_write_commit (
      .clk(clk), .rst(rst), .enable(1'b1), .d(control_write), .q(side_ctl[side].write_commit)
    );
    side_copy #(.WIDTH(8)) u_write_entry (
      .clk(clk), .rst(1'b0), .enable(control_write), .d(control_entry), .q(side_ctl[side].write_entry)
    );
    side_copy #(.WIDTH(36)) u_write_data (
      .clk(clk), .rst(1'b0), .enable(control_write), .d(control_write_data), .q(side_ctl[side].write_data)
    );
  end

endmodule
