// Shared read sequence of the realignment, with one copy of its link controls per side.
module realign_seq
  import board_pkg::*;
(
  input  logic          clk,                // core
  input  logic          rst,
  input  logic          rst_por,

  // CROSSING
  input  logic [1:0]    ph,
  input  logic [11:0]   bcid,
  input  logic          core_phase_ok,
  input  logic          bcr_seen,

  // CONFIGURATION AND STATUS
  input  logic [5:0]    read_delay,
  input  logic [1:0]    side_up,            // left, right, synchronized
  input  logic          snap_pulse,

  // MIDDLE
  output logic          lookup_strobe,      // cycle R
  output logic          form_strobe,        // cycle R+2
  output logic [11:0]   form_bcid,
  output logic          form_synced,
  output logic [11:0]   read_bcid,

  // LINK SLICES, left and right
  output realign_side_t side_ctl [2]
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
  // A BC reset loads the count at the end of its crossing, after the trigger
  // in it, so the read in the next crossing still has a target of the old
  // count and is not synced. After a core reset the readout serves no accept
  // that selects it.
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
  logic [1:0]  sequence_next;
  logic [1:0]  address_step;        // address presented to the buffers

  always_comb begin
    sequence_next = sequence_step;
    if (trigger)                         sequence_next = STEP_TARGET;
    else if (sequence_step != STEP_NONE) sequence_next = sequence_step + 2'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      target          <= '0;
      target_synced   <= 1'b0;
      target_flag_all <= 1'b0;
      sequence_step   <= STEP_NONE;
      address_step    <= STEP_NONE;
    end else begin
      if (trigger) begin
        target          <= target_next;
        target_synced   <= bcr_seen;
        target_flag_all <= delay_changed;
      end
      sequence_step <= sequence_next;
      address_step  <= sequence_step;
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
  logic [8:0] beyond_next;

  assign near_end = (target[11:4] == 8'hDE) || (target[11:4] == 8'hDD && target[3:2] == 2'b11);
  assign room     = near_end ? 4'd11 - target[3:0] : 4'd15;

  always_comb
    for (int k = 0; k < 9; k++) beyond_next[k] = 4'(k) > room;

  // Crossing of the sequence in R+1 to R+3
  logic        hold_load;
  logic [11:0] hold_bcid;
  logic        hold_synced;

  assign hold_load = sequence_step == STEP_HIGH;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hold_bcid   <= '0;
      hold_synced <= 1'b0;
    end else if (hold_load) begin
      hold_bcid   <= target;
      hold_synced <= target_synced;
    end
  end

  // STROBES
  // The strobes and their side copies are registers, loaded from the step one
  // stage ahead, because they fan out to every link of the spy, cell path,
  // histograms and readout.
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

  // SIDES
  // Each side gets its own copy of every register that its links read, loaded
  // from the same logic as the register it copies, so a slice sees the same
  // value in the same cycle. The hold counter already belongs to one side and
  // goes out without a copy. hold_busy is hold_count != 0, kept as a register
  // of its own so that the side flag is one LUT on registers where it meets
  // the data path.
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [6:0]    hold_count;
    logic          hold_busy;
    realign_side_t copy;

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

    // Read address and checks
    side_copy #(.WIDTH(8)) u_target (
      .clk(clk), .rst(rst), .enable(trigger), .d(target_next[7:0]), .q(copy.target_byte)
    );
    side_copy #(.WIDTH(9)) u_beyond (
      .clk(clk), .rst(rst), .enable(1'b1), .d(beyond_next), .q(copy.beyond)
    );
    side_copy u_sequence_low (
      .clk(clk), .rst(rst), .enable(1'b1), .d(sequence_next == STEP_LOW), .q(copy.sequence_low)
    );
    side_copy u_rbuf_low (
      .clk(clk), .rst(rst), .enable(1'b1), .d(address_step == STEP_LOW), .q(copy.rbuf_low)
    );
    side_copy u_hold_flag_all (
      .clk(clk), .rst(rst), .enable(hold_load), .d(target_flag_all), .q(copy.hold_flag_all)
    );
    assign copy.hold_busy = hold_busy;

    // Strobes and crossing of the slice
    side_copy u_lookup_strobe (
      .clk(clk), .rst(rst), .enable(1'b1), .d(address_step == STEP_TARGET), .q(copy.lookup_strobe)
    );
    side_copy u_form_strobe (
      .clk(clk), .rst(rst), .enable(1'b1), .d(address_step == STEP_HIGH), .q(copy.form_strobe)
    );
    side_copy #(.WIDTH(12)) u_form_bcid (
      .clk(clk), .rst(rst), .enable(hold_load), .d(target), .q(copy.form_bcid)
    );
    side_copy u_form_synced (
      .clk(clk), .rst(rst), .enable(hold_load), .d(target_synced), .q(copy.form_synced)
    );

    // Counter snapshot
    side_copy u_snap_late (
      .clk(clk), .rst(rst_por), .enable(1'b1), .d(snap_pulse), .q(copy.snap_late)
    );

    assign side_ctl[side] = copy;
  end

endmodule
