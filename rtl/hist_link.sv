// Occupancy histogram of one link: its bins and the operation pipeline with its bypass.
module hist_link
  import board_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,                 // core
  input  logic        rst,

  // WORD OF THE CROSSING, cycle R+2
  input  logic        form_strobe,
  input  link_word_t  form_word,
  input  logic        form_flagged,

  // CONTROL
  input  hist_side_t  side_ctl,
  output logic [31:0] read_result          // 0 unless this link was read
);

  localparam logic [1:0] OP_COUNT = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_SET   = 2'd2;

  // BINS
  // The pipeline bypass below covers every write that the block RAM read
  // cannot see yet.
  (* no_rw_check *) logic [31:0] bin_memory [256];

  initial begin
    for (int bin = 0; bin < 256; bin++) bin_memory[bin] = '0;
  end

  // ENTRY
  /* verilator lint_off UNUSEDSIGNAL */  // only the type and the local address count
  link_word_t word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       control_issue;
  logic       sweep_issue;
  logic       counts;
  logic       control_here;
  logic       entry_valid;
  logic [1:0] issue_op;
  logic [7:0] issue_bin;

  assign word          = form_word;
  assign control_issue = side_ctl.issue_ready && !form_strobe;
  assign sweep_issue   = side_ctl.sweep_ready && !form_strobe;
  assign counts        = form_strobe && side_ctl.count_enable && !form_flagged && (word.kind != TYPE_IDLE);
  assign control_here  = control_issue && (side_ctl.issue_link == 4'(LINK));

  // The flag of a count is applied one stage later, so that the entry
  // register does not wait for the realignment checks. A flagged count
  // enters, reads its bin and is dropped at stage 1.
  assign entry_valid   = form_strobe ? side_ctl.count_enable && (word.kind != TYPE_IDLE) : control_here || sweep_issue;

  // The select is form_strobe rather than counts, which keeps the enable,
  // flag and type decode off the bin address. Nothing else issues in a
  // form_strobe cycle, so the two give the same operations.
  always_comb begin
    if (form_strobe) begin
      issue_op  = OP_COUNT;
      issue_bin = word.address;
    end else begin
      issue_op  = control_issue ? side_ctl.issue_op : OP_SET;
      issue_bin = side_ctl.issue_bin;
    end
  end

  // PIPELINE
  // An operation is registered on entry, next to the block RAM, because
  // the word address and the count enable come from the realignment and
  // the spy in the same cycle. It reads its bin in stage 0, forms the new
  // value in stage 3 and writes it in stage 4, so the four operations
  // before it may still be writing the bin it reads. The block RAM output
  // is slow and stage 2 only registers it.
  //
  // Stage 2 already merges the writes of the operations two to four
  // ahead, which are in data_4 to data_6 by then, and stage 3 only the
  // one just ahead. That operation is never a count when this one is, so
  // its value plus one is known in advance (data_4_plus), and no adder
  // sits in the bypass loop.
  logic        valid_0, valid_1, valid_2, valid_3;
  logic        flagged_0;
  logic [1:0]  op_0, op_1, op_2, op_3;
  logic [7:0]  bin_0, bin_1, bin_2, bin_3;
  logic        sweep_0, sweep_1, sweep_2, sweep_3;
  logic [31:0] ram_data;
  logic [31:0] stored_2;
  logic        write_3;

  always_ff @(posedge clk) begin
    ram_data <= bin_memory[bin_0];
  end

  logic        write_4, write_5;
  logic [7:0]  bin_4, bin_5;
  logic [31:0] data_4, data_5, data_6;
  logic [31:0] data_4_plus;
  logic [31:0] ram_write_data;

  assign write_3 = valid_3 && (op_3 != OP_READ || side_ctl.read_writes);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      write_4 <= 1'b0;
      write_5 <= 1'b0;
    end else begin
      valid_0 <= entry_valid;
      valid_1 <= valid_0 && !flagged_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      write_4 <= write_3;
      write_5 <= write_4;
    end
  end

  // Bypass selects, registered one stage ahead of their use
  logic [3:0] take_2;             // stored_2, data_4, data_5, data_6
  logic [3:0] take_next;
  logic       take_3;             // data_4
  logic       hit_2, hit_3, hit_4;

  assign hit_2 = write_3 && bin_3 == bin_1;
  assign hit_3 = write_4 && bin_4 == bin_1;
  assign hit_4 = write_5 && bin_5 == bin_1;

  assign take_next = {hit_4 && !hit_3 && !hit_2, hit_3 && !hit_2, hit_2, !hit_2 && !hit_3 && !hit_4};

  // The operation and sweep tags take this link's entry, which keeps them
  // distinct per link. Identical copies would be merged into one register
  // whose fanout spans all 14 block RAMs. Both are read only when valid.
  always_ff @(posedge clk) begin
    op_0      <= entry_valid ? issue_op : OP_READ;
    bin_0     <= issue_bin;
    sweep_0   <= entry_valid && !form_strobe && !control_here;
    flagged_0 <= form_strobe && form_flagged;
    op_1     <= op_0;
    bin_1    <= bin_0;
    sweep_1  <= sweep_0;
    op_2     <= op_1;
    bin_2    <= bin_1;
    sweep_2  <= sweep_1;
    stored_2 <= ram_data;
    take_2   <= take_next;
    op_3     <= op_2;
    bin_3    <= bin_2;
    sweep_3  <= sweep_2;
    take_3   <= write_3 && bin_3 == bin_2;
  end

  // Stage 2: value before the operation just ahead
  logic [31:0] merged_3;

  always_ff @(posedge clk) begin
    merged_3 <= ({32{take_2[0]}} & stored_2) | ({32{take_2[1]}} & data_4)
              | ({32{take_2[2]}} & data_5)   | ({32{take_2[3]}} & data_6);
  end

  // Stage 3: new value
  logic [31:0] current;
  logic [32:0] incremented;
  logic [31:0] counted;
  logic [31:0] updated;

  always_comb begin
    current     = take_3 ? data_4 : merged_3;
    incremented = {1'b0, merged_3} + 33'd1;
    if (take_3)               counted = data_4_plus;
    else if (incremented[32]) counted = merged_3;
    else                      counted = incremented[31:0];

    case (op_3)
      OP_COUNT: updated = counted;
      OP_SET:   updated = sweep_3 ? 32'd0 : side_ctl.set_value;
      default:  updated = 32'd0;
    endcase
  end

  // The block RAM takes its write data from a register of its own, so that
  // data_4 stays beside the logic that it feeds back to.
  always_ff @(posedge clk) begin
    bin_4       <= bin_3;
    data_4      <= updated;
    data_4_plus <= (op_3 == OP_SET && !sweep_3) ? side_ctl.set_value_plus : 32'd1;
    if (write_3) ram_write_data <= updated;
    bin_5       <= bin_4;
    data_5      <= data_4;
    data_6      <= data_5;
    read_result <= (valid_3 && op_3 == OP_READ && !sweep_3) ? current : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (write_4) bin_memory[bin_4] <= ram_write_data;
  end

`ifndef SYNTHESIS
  // COUNT SPACING
  // data_4_plus needs the operation just ahead of a count not to be a
  // count. Counts come once a crossing, so the check holds them to at
  // least three cycles apart.
  logic [1:0] recent_counts;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) recent_counts <= '0;
    else     recent_counts <= {recent_counts[0], counts};
  end

  always @(posedge clk) begin
    if (counts && recent_counts != 2'b00)
      $fatal(1, "histogram link %0d: count updates %0d cycles apart, at least 3 needed",
             LINK, recent_counts[0] ? 1 : 2);
  end
`endif

endmodule
