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

  localparam logic [19:0] ADDR_CTRL   = 20'h00140;
  localparam logic [19:0] ADDR_CLEAR  = 20'h00141;
  localparam logic [19:0] ADDR_STATUS = 20'h00142;

  localparam logic [1:0] OP_COUNT = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_SET   = 2'd2;

  // REQUEST
  // The address is decoded on entry, because a bin access goes straight to
  // the entry registers of all 14 links.
  reg_req_t request;
  logic     in_control;
  logic     in_bins;
  logic     hit_ctrl;
  logic     hit_clear;
  logic     bin_access;
  logic     ctrl_write;
  logic     clear_write;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request    <= '0;
      in_control <= 1'b0;
      in_bins    <= 1'b0;
      hit_ctrl   <= 1'b0;
      hit_clear  <= 1'b0;
    end else begin
      request    <= node_req;
      in_control <= node_req.addr[19:6] == ADDR_CTRL[19:6];
      in_bins    <= node_req.addr[19:12] == 8'h20 && node_req.addr[11:8] < 4'(NUM_LINKS);
      hit_ctrl   <= node_req.addr == ADDR_CTRL;
      hit_clear  <= node_req.addr == ADDR_CLEAR;
    end
  end

  assign bin_access  = request.valid && in_bins;
  assign ctrl_write  = request.valid && request.we && hit_ctrl;
  assign clear_write = request.valid && request.we && hit_clear;

  // CONFIGURATION
  logic count_enable;
  logic read_clears;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      count_enable <= 1'b1;
      read_clears  <= 1'b0;
    end else if (ctrl_write) begin
      count_enable <= request.wdata[0];
      read_clears  <= request.wdata[1];
    end
  end

  // CONTROL OPERATION
  // A bin access enters in its own cycle unless a count update has it, and
  // then waits for the next one. The clear sweep takes the cycles that
  // neither uses.
  logic       control_pending;
  logic       control_issue;
  logic [3:0] control_link;
  logic [7:0] control_bin;
  logic [1:0] control_op;
  logic [3:0] issue_link;
  logic [1:0] issue_control_op;
  logic       sweep_active;
  logic       sweep_issue;
  logic [7:0] sweep_bin;

  assign control_issue    = (control_pending || bin_access) && !form_strobe;
  assign sweep_issue      = sweep_active && !control_pending && !bin_access && !form_strobe;
  assign issue_link       = control_pending ? control_link : request.addr[11:8];
  assign issue_control_op = control_pending ? control_op : (request.we ? OP_SET : OP_READ);

  always_ff @(posedge clk) begin
    if (bin_access) begin
      control_link <= request.addr[11:8];
      control_bin  <= request.addr[7:0];
      control_op   <= request.we ? OP_SET : OP_READ;
    end
  end

  // A core reset clears every bin with a sweep, like a clear command.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      control_pending <= 1'b0;
      sweep_active    <= 1'b1;
      sweep_bin       <= '0;
    end else begin
      if (bin_access && form_strobe) control_pending <= 1'b1;
      else if (control_issue)        control_pending <= 1'b0;

      if (clear_write) begin
        sweep_active <= 1'b1;
        sweep_bin    <= '0;
      end else if (sweep_issue) begin
        sweep_bin <= sweep_bin + 8'd1;
        if (sweep_bin == 8'hFF) sweep_active <= 1'b0;
      end
    end
  end

  // Bin of a waiting control operation, or else of the sweep, formed one
  // cycle ahead from the next register values. With the bin of a new access
  // it drives the entry multiplexers of all 14 links.
  logic       pending_next;
  logic [7:0] sweep_bin_next;
  logic [7:0] other_bin;
  logic [7:0] control_issue_bin;

  assign pending_next      = (bin_access && form_strobe) || (control_pending && !control_issue);
  assign control_issue_bin = bin_access ? request.addr[7:0] : other_bin;
  assign sweep_bin_next    = clear_write ? 8'd0
                           : sweep_issue ? sweep_bin + 8'd1 : sweep_bin;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                other_bin <= '0;
    else if (!pending_next) other_bin <= sweep_bin_next;
    else if (bin_access)    other_bin <= request.addr[7:0];
    else                    other_bin <= control_bin;
  end

  // SET VALUE
  logic [31:0] set_value;
  logic [31:0] set_value_plus;      // for a count right after a set of the same bin
  logic        read_writes;         // a read clears its bin

  always_ff @(posedge clk) begin
    if (bin_access) set_value <= request.wdata;
    set_value_plus <= (set_value == 32'hFFFFFFFF) ? set_value : set_value + 32'd1;
    read_writes    <= read_clears;
  end

  // Pipeline tags for the control result
  logic [4:0] control_stage;        // entry and stages 1 to 4 of a control operation
  logic       control_write;        // the operation in flight is a set

  always_ff @(posedge clk or posedge rst) begin
    if (rst) control_stage <= '0;
    else     control_stage <= {control_stage[3:0], control_issue};
  end

  always_ff @(posedge clk) begin
    if (control_issue) control_write <= (issue_control_op == OP_SET);
  end

  // BINS
  logic [NUM_LINKS-1:0][31:0] read_result;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    // The pipeline bypass below covers every write that the block RAM read
    // cannot see yet.
    (* no_rw_check *) logic [31:0] bin_memory [256];

    initial begin
      for (int bin = 0; bin < 256; bin++) bin_memory[bin] = '0;
    end

    /* verilator lint_off UNUSEDSIGNAL */  // only the type and the local address count
    link_word_t word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       counts;
    logic       control_here;
    logic       entry_valid;
    logic [1:0] issue_op;
    logic [7:0] issue_bin;

    assign word         = form_word[link];
    assign counts       = form_strobe && count_enable && !form_flagged[link] && (word.kind != TYPE_IDLE);
    assign control_here = control_issue && (issue_link == 4'(link));

    // The flag of a count is applied one stage later, so that the entry
    // register does not wait for the realignment checks. A flagged count
    // enters, reads its bin and is dropped at stage 1.
    assign entry_valid  = form_strobe ? count_enable && (word.kind != TYPE_IDLE) : control_here || sweep_issue;

    // The select is form_strobe rather than counts, which keeps the enable,
    // flag and type decode off the bin address. Nothing else issues in a
    // form_strobe cycle, so the two give the same operations.
    always_comb begin
      if (form_strobe) begin
        issue_op  = OP_COUNT;
        issue_bin = word.address;
      end else begin
        issue_op  = control_issue ? issue_control_op : OP_SET;
        issue_bin = control_issue_bin;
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

    assign write_3 = valid_3 && (op_3 != OP_READ || read_writes);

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
      flagged_0 <= form_strobe && form_flagged[link];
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
        OP_SET:   updated = sweep_3 ? 32'd0 : set_value;
        default:  updated = 32'd0;
      endcase
    end

    // The block RAM takes its write data from a register of its own, so that
    // data_4 stays beside the logic that it feeds back to.
    always_ff @(posedge clk) begin
      bin_4       <= bin_3;
      data_4      <= updated;
      data_4_plus <= (op_3 == OP_SET && !sweep_3) ? set_value_plus : 32'd1;
      if (write_3) ram_write_data <= updated;
      bin_5       <= bin_4;
      data_5      <= data_4;
      data_6      <= data_5;
      read_result[link] <= (valid_3 && op_3 == OP_READ && !sweep_3) ? current : 32'd0;
    end

    always_ff @(posedge clk) begin
      if (write_4) bin_memory[bin_4] <= ram_write_data;
    end

`ifndef SYNTHESIS
    // Count spacing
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
               link, recent_counts[0] ? 1 : 2);
    end
`endif
  end

  // RESPONSE
  // Every link that was not read holds a zero result, so the read data is
  // the OR of all links.
  logic [31:0] result_or;

  always_comb begin
    result_or = '0;
    for (int link = 0; link < NUM_LINKS; link++) result_or |= read_result[link];
  end

  logic        respond;
  logic        respond_err;
  logic [31:0] respond_data;

  always_comb begin
    respond      = 1'b0;
    respond_err  = 1'b0;
    respond_data = '0;
    if (control_stage[4]) begin
      respond      = 1'b1;
      respond_data = control_write ? 32'd0 : result_or;
    end else if (request.valid && in_control) begin
      respond = 1'b1;
      case (request.addr)
        ADDR_CTRL:   if (!request.we) respond_data = {30'd0, read_clears, count_enable};
        ADDR_CLEAR:  ;
        ADDR_STATUS: if (request.we) respond_err = 1'b1;
                     else            respond_data = {31'd0, sweep_active};
        default:     respond_err = 1'b1;
      endcase
    end
  end

  // Cleared by power-on only, so that an ack raised at the edge before a
  // core reset still reaches the bus. Every write of this node lands at its
  // ack edge.
  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) node_rsp <= '0;
    else         node_rsp <= {respond, respond_err, respond_data};
  end

endmodule
