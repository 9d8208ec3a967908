// Realignment of one link: lag window, read address, buffer, checks and counters.
module realign_link
  import board_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LINK = 0                    // names the slice, the logic is the same on every link
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic          clk,                // core
  input  logic          rst,
  input  logic          rst_por,

  // BUFFER WRITE PORT, frame clock of the link's side
  input  logic          write_clk,
  input  logic          write_enable,
  input  logic [3:0]    write_addr,
  input  entry_t        write_data,

  // SHARED CONTROL
  /* verilator lint_off UNUSEDSIGNAL */     // form_bcid is for the other units of the slice
  input  realign_side_t side_ctl,           // copy of the link's side
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          side_up,            // the link's side, synchronized

  // CONFIGURATION
  input  logic          lag_write,          // from the link node, lands at the next edge
  input  logic [5:0]    lag_data,           // lag_hi, lag_lo
  output logic [2:0]    lag_lo,             // for the node readback
  output logic [2:0]    lag_hi,
  input  logic          link_enable,

  // TABLE LOOKUP, cycle R
  output logic [7:0]    lookup_address,

  // CANDIDATE INPUTS, cycle R+2
  output link_word_t    form_word,
  output logic          form_flagged,

  // COUNTERS
  output logic [31:0]   mismatch_snapshot,
  output logic [31:0]   lag_error_snapshot
);

  // LAG WINDOW
  // Lag window of the link node, kept here with its derived offsets so that
  // the read address logic starts from registers beside it. offset_high is
  // lag_hi + 1, and the _wrapped forms have 0x14 added for a read past the
  // orbit end.
  logic [3:0] offset_high;
  logic [4:0] low_wrapped;
  logic [4:0] high_wrapped;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      lag_lo       <= 3'd0;
      lag_hi       <= 3'd7;
      offset_high  <= 4'd8;
      low_wrapped  <= 5'h14;
      high_wrapped <= 5'h1C;
    end else if (lag_write) begin
      lag_lo       <= lag_data[2:0];
      lag_hi       <= lag_data[5:3];
      offset_high  <= {1'b0, lag_data[5:3]} + 4'd1;
      low_wrapped  <= {1'b1, {1'b0, lag_data[2:0]} + 4'd4};
      high_wrapped <= {1'b1, {1'b0, lag_data[5:3]} + 4'd5};
    end
  end

  // READ ADDRESS
  // Expected byte of the crossing read in this step. Its low nibble is the
  // slot. Both window bounds are read in the low step, the upper one on the
  // byte port, so that a write landing between two core edges cannot put
  // a link outside every one-wide window.
  logic [4:0] offset_adjusted;
  logic [4:0] offset_high_adjusted;
  logic [7:0] read_byte;
  logic [7:0] check_byte;
  logic [7:0] read_byte_high;
  logic [7:0] check_byte_high;
  logic [8:0] beyond;

  assign beyond = side_ctl.beyond;

  always_comb begin
    if (!side_ctl.sequence_low)          offset_adjusted = 5'd0;
    else if (beyond[{1'b0, lag_lo}])     offset_adjusted = low_wrapped;
    else                                 offset_adjusted = {2'b00, lag_lo};
    offset_high_adjusted = beyond[offset_high] ? high_wrapped : {1'b0, offset_high};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_byte       <= '0;
      check_byte      <= '0;
      read_byte_high  <= '0;
      check_byte_high <= '0;
    end else begin
      read_byte       <= side_ctl.target_byte + {3'd0, offset_adjusted};
      check_byte      <= read_byte;
      read_byte_high  <= side_ctl.target_byte + {3'd0, offset_high_adjusted};
      check_byte_high <= read_byte_high;
    end
  end

  // BUFFER
  entry_t     entry_rbuf;
  logic [7:0] high_rbuf;

  realign_buffer u_buffer (
    .write_clk(write_clk), .write_enable(write_enable), .write_addr(write_addr),
    .write_data(write_data),
    .clk(clk), .read_addr(read_byte[3:0]), .entry_rbuf(entry_rbuf),
    .check_addr(read_byte_high[3:0]), .check_rbuf(high_rbuf)
  );

  // CHECKS
  logic       byte_match;
  logic       good;
  logic       target_match;
  logic       ahead_low;
  logic       ahead_high;
  link_word_t word;

  assign byte_match = (word_bcid(entry_rbuf.word) == check_byte);

  // checks_ok joins the three reads at the edge of the low step, so that
  // only the link and side terms are left for the cycle of form_strobe.
  logic checks_ok;

  always_ff @(posedge clk) begin
    if (side_ctl.lookup_strobe) begin
      good         <= entry_rbuf.good;
      target_match <= byte_match;
      word         <= entry_rbuf.word;
    end
    if (side_ctl.rbuf_low) begin
      ahead_low  <= byte_match;
      ahead_high <= (high_rbuf == check_byte_high);
      checks_ok  <= good && target_match && byte_match && (high_rbuf != check_byte_high);
    end
  end

  logic in_window;
  logic side_flag;
  logic link_ok;

  assign in_window = ahead_low && !ahead_high;
  assign side_flag = !side_up || side_ctl.hold_busy;
  assign link_ok   = link_enable && !side_flag && !side_ctl.hold_flag_all;

  assign lookup_address = entry_rbuf.word.address;
  assign form_word      = word;
  assign form_flagged   = !(checks_ok && link_ok);

  // COUNTERS
  // Cleared by power-on only, so they keep their history across relocks.
  // Each count is registered before it enables its counter and lands one
  // cycle late, so the copy into the snapshot is one cycle late as well.
  logic        count_enable;
  logic        mismatch_seen;
  logic        lag_error_seen;
  logic [31:0] mismatch_count;
  logic [31:0] lag_error_count;

  assign count_enable = side_ctl.form_strobe && side_ctl.form_synced && good && link_ok;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      mismatch_seen      <= 1'b0;
      lag_error_seen     <= 1'b0;
      mismatch_count     <= '0;
      lag_error_count    <= '0;
      mismatch_snapshot  <= '0;
      lag_error_snapshot <= '0;
    end else begin
      mismatch_seen  <= count_enable && !target_match;
      lag_error_seen <= count_enable && !in_window;
      if (mismatch_seen)  mismatch_count  <= mismatch_count + 32'd1;
      if (lag_error_seen) lag_error_count <= lag_error_count + 32'd1;
      if (side_ctl.snap_late) begin
        mismatch_snapshot  <= mismatch_count;
        lag_error_snapshot <= lag_error_count;
      end
    end
  end

endmodule
