// Reads the 14 realignment buffers at the target crossing and checks BCID, lag window and side status.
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

  localparam logic [1:0] STEP_TARGET = 2'd0;
  localparam logic [1:0] STEP_LOW    = 2'd1;
  localparam logic [1:0] STEP_HIGH   = 2'd2;
  localparam logic [1:0] STEP_NONE   = 2'd3;

  localparam int HOLD_CYCLES = 32 * 3;

  logic        trigger;

  // READ DELAY
  // D is taken at the start of a crossing. The first sequence started with a
  // new D is flagged on every link.
  logic [5:0]  delay_active;
  logic [1:0]  delay_phase;
  logic [11:0] delay_advance;       // 3,565 - floor(D/3)
  logic        delay_changed;
  logic        delay_update;

  assign delay_update = (ph == 2'd2) || !core_phase_ok;

  // D mod 3 and floor(D/3) come from a table of 64 entries, which maps to a
  // few LUTs where a divider by 3 would build a long carry chain.
  logic [6:0] delay_split;

  always_comb begin
    delay_split = '0;
    for (int value = 0; value < 64; value++)
      if (read_delay == 6'(value)) delay_split = {2'(value % 3), 5'(value / 3)};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      delay_active  <= '0;
      delay_phase   <= '0;
      delay_advance <= 12'(ORBIT + 1);
      delay_changed <= 1'b1;
    end else begin
      if (delay_update) begin
        delay_active  <= read_delay;
        delay_phase   <= delay_split[6:5];
        delay_advance <= 12'(ORBIT + 1) - {7'd0, delay_split[4:0]};
      end

      // A trigger in the cycle of the update still belongs to the old D.
      if (delay_update && read_delay != delay_active) delay_changed <= 1'b1;
      else if (trigger)                              delay_changed <= 1'b0;
    end
  end

  // SEQUENCE
  // The trigger comes in cycle R-3, the cycle of phase D mod 3 in crossing
  // t + floor(D/3) - 1. The target and both window slots are read into the
  // _rbuf registers at edges R and R+1; the step at R+2 only forms the result.
  logic [12:0] target_sum;
  logic [12:0] target_wrapped;
  logic [11:0] target_next;

  assign trigger        = core_phase_ok && (ph == delay_phase);
  assign target_sum     = {1'b0, bcid} + {1'b0, delay_advance};
  assign target_wrapped = target_sum - 13'(ORBIT);
  assign target_next    = target_wrapped[12] ? target_sum[11:0] : target_wrapped[11:0];

  logic [11:0] target;
  logic        target_synced;
  logic        target_flag_all;
  logic [1:0]  sequence_step;       // address computed in this cycle
  logic [1:0]  address_step;        // address presented to the buffers
  logic [1:0]  rbuf_step;           // entry held in the _rbuf registers

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      target          <= '0;
      target_synced   <= 1'b0;
      target_flag_all <= 1'b0;
      sequence_step   <= STEP_NONE;
      address_step    <= STEP_NONE;
      rbuf_step       <= STEP_NONE;
    end else begin
      if (trigger) begin
        target          <= target_next;
        target_synced   <= bcr_seen;
        target_flag_all <= delay_changed;
        sequence_step   <= STEP_TARGET;
      end else if (sequence_step != STEP_NONE) begin
        sequence_step <= sequence_step + 2'd1;
      end
      address_step <= sequence_step;
      rbuf_step    <= address_step;
    end
  end

  assign read_bcid = target;

  // WRAP AT THE ORBIT END
  // room is 3,563 - t when t is within 15 of the orbit end, else 15. An offset
  // beyond it crosses the wrap, and 3,564 mod 256 (0xEC) is taken off the byte
  // by adding 0x14. beyond[k] = (k > room) is registered from the target one
  // cycle after the trigger edge, because only the window steps that follow
  // use it. In the target step the offset is 0, which is never beyond.
  logic       near_end;
  logic [3:0] room;
  logic [8:0] beyond;

  assign near_end = (target[11:4] == 8'hDE) || (target[11:4] == 8'hDD && target[3:2] == 2'b11);
  assign room     = near_end ? 4'd11 - target[3:0] : 4'd15;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) beyond <= '0;
    else     for (int k = 0; k < 9; k++) beyond[k] <= 4'(k) > room;
  end

  // Crossing of the sequence in R+1 to R+3
  logic [11:0] hold_bcid;
  logic        hold_synced;
  logic        hold_flag_all;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hold_bcid     <= '0;
      hold_synced   <= 1'b0;
      hold_flag_all <= 1'b0;
    end else if (sequence_step == STEP_HIGH) begin
      hold_bcid     <= target;
      hold_synced   <= target_synced;
      hold_flag_all <= target_flag_all;
    end
  end

  // SIDE STATUS
  // hold_busy is hold_count != 0, kept as a register of its own so that the
  // side flag is one LUT on registers where it meets the data path.
  logic [1:0] side_flag;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [6:0] hold_count;
    logic       hold_busy;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        hold_count <= 7'(HOLD_CYCLES);
        hold_busy  <= HOLD_CYCLES != 0;
      end else if (!side_up[side]) begin
        hold_count <= 7'(HOLD_CYCLES);
        hold_busy  <= HOLD_CYCLES != 0;
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 7'd1;
        hold_busy  <= hold_count != 7'd1;
      end
    end

    assign side_flag[side] = !side_up[side] || hold_busy;
  end

  // LINKS
  // The strobes are registers, loaded from the step one stage ahead, because
  // they fan out to every link of the spy, cell path, histograms and readout.
  logic lookup_strobe_r;
  logic form_strobe_r;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lookup_strobe_r <= 1'b0;
      form_strobe_r   <= 1'b0;
    end else begin
      lookup_strobe_r <= (address_step == STEP_TARGET);
      form_strobe_r   <= (address_step == STEP_HIGH);
    end
  end

  assign lookup_strobe = lookup_strobe_r;
  assign form_strobe   = form_strobe_r;
  assign form_bcid     = hold_bcid;
  assign form_synced   = hold_synced;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    localparam int SIDE = link / LINKS_PER_SIDE;

    // Lag window of the link node, kept here with its derived offsets so that
    // the read address logic starts from registers beside it. offset_high is
    // lag_hi + 1, and the _wrapped forms have 0x14 added for a read past the
    // orbit end.
    logic [3:0] offset_high;
    logic [4:0] low_wrapped;
    logic [4:0] high_wrapped;

    always_ff @(posedge clk or posedge rst_por) begin
      if (rst_por) begin
        lag_lo[link] <= 3'd0;
        lag_hi[link] <= 3'd7;
        offset_high  <= 4'd8;
        low_wrapped  <= 5'h14;
        high_wrapped <= 5'h1C;
      end else if (lag_write[link]) begin
        lag_lo[link] <= lag_data[link][2:0];
        lag_hi[link] <= lag_data[link][5:3];
        offset_high  <= {1'b0, lag_data[link][5:3]} + 4'd1;
        low_wrapped  <= {1'b1, {1'b0, lag_data[link][2:0]} + 4'd4};
        high_wrapped <= {1'b1, {1'b0, lag_data[link][5:3]} + 4'd5};
      end
    end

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
    entry_t     entry_rbuf;
    logic [7:0] high_rbuf;

    always_comb begin
      if (sequence_step != STEP_LOW)          offset_adjusted = 5'd0;
      else if (beyond[{1'b0, lag_lo[link]}]) offset_adjusted = low_wrapped;
      else                                    offset_adjusted = {2'b00, lag_lo[link]};
      offset_high_adjusted = beyond[offset_high] ? high_wrapped : {1'b0, offset_high};
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        read_byte       <= '0;
        check_byte      <= '0;
        read_byte_high  <= '0;
        check_byte_high <= '0;
      end else begin
        read_byte       <= target[7:0] + {3'd0, offset_adjusted};
        check_byte      <= read_byte;
        read_byte_high  <= target[7:0] + {3'd0, offset_high_adjusted};
        check_byte_high <= read_byte_high;
      end
    end

    if (SIDE == 0) begin : g_left
      realign_buffer u_buffer (
        .write_clk(frame_l_clk), .write_enable(buf_we[link]), .write_addr(buf_addr[link]),
        .write_data(buf_data[link]),
        .clk(clk), .read_addr(read_byte[3:0]), .entry_rbuf(entry_rbuf),
        .check_addr(read_byte_high[3:0]), .check_rbuf(high_rbuf)
      );
    end else begin : g_right
      realign_buffer u_buffer (
        .write_clk(frame_r_clk), .write_enable(buf_we[link]), .write_addr(buf_addr[link]),
        .write_data(buf_data[link]),
        .clk(clk), .read_addr(read_byte[3:0]), .entry_rbuf(entry_rbuf),
        .check_addr(read_byte_high[3:0]), .check_rbuf(high_rbuf)
      );
    end

    // Checks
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
      if (rbuf_step == STEP_TARGET) begin
        good         <= entry_rbuf.good;
        target_match <= byte_match;
        word         <= entry_rbuf.word;
      end
      if (rbuf_step == STEP_LOW) begin
        ahead_low  <= byte_match;
        ahead_high <= (high_rbuf == check_byte_high);
        checks_ok  <= good && target_match && byte_match && (high_rbuf != check_byte_high);
      end
    end

    logic in_window;
    logic link_ok;

    assign in_window = ahead_low && !ahead_high;
    assign link_ok   = link_enable[link] && !side_flag[SIDE] && !hold_flag_all;

    assign lookup_address[link] = entry_rbuf.word.address;
    assign form_word[link]      = word;
    assign form_flagged[link]   = !(checks_ok && link_ok);

    // Counters
    // Cleared by power-on only, so they keep their history across relocks.
    // Each count is registered before it enables its counter and lands one
    // cycle late, so the copy into the snapshot is one cycle late as well.
    logic        count_enable;
    logic        mismatch_seen;
    logic        lag_error_seen;
    logic        snap_late;
    logic [31:0] mismatch_count;
    logic [31:0] lag_error_count;

    assign count_enable = form_strobe && hold_synced && good && link_ok;

    always_ff @(posedge clk or posedge rst_por) begin
      if (rst_por) begin
        mismatch_seen            <= 1'b0;
        lag_error_seen           <= 1'b0;
        snap_late                <= 1'b0;
        mismatch_count           <= '0;
        lag_error_count          <= '0;
        mismatch_snapshot[link]  <= '0;
        lag_error_snapshot[link] <= '0;
      end else begin
        mismatch_seen  <= count_enable && !target_match;
        lag_error_seen <= count_enable && !in_window;
        snap_late      <= snap_pulse;
        if (mismatch_seen)  mismatch_count  <= mismatch_count + 32'd1;
        if (lag_error_seen) lag_error_count <= lag_error_count + 32'd1;
        if (snap_late) begin
          mismatch_snapshot[link]  <= mismatch_count;
          lag_error_snapshot[link] <= lag_error_count;
        end
      end
    end
  end

endmodule
