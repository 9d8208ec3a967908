// Crossing phase, TTC fast commands and BCID counter of core.
module ttc_unit
  import board_pkg::*;
(
  input  logic        clk,                // core
  input  logic        rst,
  input  logic        rst_por,

  input  logic        phase_ref,          // PLL C phase reference, sampled as data
  input  logic        pll_lock_c,         // unsynchronized
  input  logic [2:0]  ttc_cmd,            // pins, ttc clock
  input  logic        ttc_lost,           // osc, clock monitor
  input  logic [1:0]  ttc_phase,          // TTC_PHASE
  input  logic [11:0] bcid_preset,        // BCID_PRESET

  output logic [1:0]  ph,
  output logic        crossing_start,     // 1 exactly when ph is 0
  output logic [11:0] bcid,
  output logic        core_phase_ok,
  output logic        bcr_seen,

  output logic        l0_accept,
  output logic        bc_reset,
  output logic        ec_reset,

  output logic [31:0] bcr_count,
  output logic [31:0] bcr_errors,
  output logic [31:0] phase_errors
);

  // PHASE REFERENCE SAMPLE
  // Neither flop is reset, so the samples are already real when the power-on
  // reset ends (sync_reset holds the reset for three running clock edges).
  logic ref_phase;
  logic ref_sample;                       // sample of the previous cycle's phase

  always_ff @(posedge clk) begin
    ref_phase  <= phase_ref;
    ref_sample <= ref_phase;
  end

  // PLL C LOCK
  // The crossing phase and the command sampling outlive a register reset of
  // core, because PLL C keeps its edges. Only a loss of lock restarts them.
  logic lock_c_core;

  sync_bit u_lock_sync (.clk(clk), .rst(rst_por), .in(pll_lock_c), .out(lock_c_core));

  // CALIBRATION WINDOW
  // The samples of 8 crossings are gathered by the free-running value of ph.
  // A good window has one ph value that always sampled 1 and two that always
  // sampled 0. That value is where ph must read 2, because ref_sample lags
  // the phase-1 sample by one cycle.
  localparam int WINDOW_CYCLES = 24;

  logic [4:0] window_count;
  logic [2:0] seen_one;
  logic [2:0] seen_zero;
  logic [2:0] ph_onehot;
  logic [2:0] window_one;
  logic [2:0] window_zero;
  logic       window_done;
  logic       window_good;
  logic [1:0] one_slot;
  logic       phase_mismatch;
  logic       phase_error;

  assign ph_onehot   = 3'b001 << ph;
  assign window_one  = seen_one  | (ref_sample ? ph_onehot : 3'b000);
  assign window_zero = seen_zero | (ref_sample ? 3'b000 : ph_onehot);
  assign window_done = !core_phase_ok && window_count == 5'(WINDOW_CYCLES - 1);

  always_comb begin
    window_good = (window_one ^ window_zero) == 3'b111;
    one_slot    = 2'd0;
    case (window_one)
      3'b001:  one_slot = 2'd0;
      3'b010:  one_slot = 2'd1;
      3'b100:  one_slot = 2'd2;
      default: window_good = 1'b0;
    endcase
  end

  assign phase_mismatch = core_phase_ok && (ref_sample != (ph == 2'd2));
  assign phase_error    = phase_mismatch || (window_done && !window_good);

  // CROSSING PHASE
  logic [1:0] ph_next;

  always_comb begin
    ph_next = (ph == 2'd2) ? 2'd0 : ph + 2'd1;
    if (window_done && window_good) begin
      case (one_slot)
        2'd0:    ph_next = ph;
        2'd1:    ph_next = (ph == 2'd0) ? 2'd2 : ph - 2'd1;
        default: ph_next = (ph == 2'd2) ? 2'd0 : ph + 2'd1;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      ph             <= 2'd0;
      crossing_start <= 1'b1;
      core_phase_ok  <= 1'b0;
      window_count   <= '0;
      seen_one       <= '0;
      seen_zero      <= '0;
    end else begin
      ph             <= ph_next;
      crossing_start <= ph_next == 2'd0;

      if (!lock_c_core) begin
        core_phase_ok <= 1'b0;
        window_count  <= '0;
        seen_one      <= '0;
        seen_zero     <= '0;
      end else if (phase_mismatch) begin
        core_phase_ok <= 1'b0;
        window_count  <= '0;
        seen_one      <= '0;
        seen_zero     <= '0;
      end else if (!core_phase_ok) begin
        if (window_done) begin
          core_phase_ok <= window_good;
          window_count  <= '0;
          seen_one      <= '0;
          seen_zero     <= '0;
        end else begin
          window_count <= window_count + 5'd1;
          seen_one     <= window_one;
          seen_zero    <= window_zero;
        end
      end
    end
  end

  // FAST COMMANDS
  // A command register loads at the edge that starts the cycle with
  // ph == ttc_phase, so it is enabled in the cycle before.
  logic [1:0] load_ph;
  logic       command_load;
  logic [2:0] ttc_sample_cmd;
  logic       command_fresh;

  always_comb begin
    case (ttc_phase)
      2'd0:    load_ph = 2'd2;
      2'd1:    load_ph = 2'd0;
      default: load_ph = 2'd1;
    endcase
  end

  // A TTC receiver without its clock gives no defined command, and a BC
  // reset taken from it would move the count, so nothing is loaded from the
  // loss until the monitor is back on ttc.
  logic ttc_lost_core;

  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) u_lost_sync (
    .clk(clk), .rst(rst_por), .in(ttc_lost), .out(ttc_lost_core)
  );

  assign command_load = core_phase_ok && !ttc_lost_core && ph == load_ph;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      ttc_sample_cmd <= '0;
      command_fresh  <= 1'b0;
    end else begin
      command_fresh <= command_load;
      if (command_load) ttc_sample_cmd <= ttc_cmd;
    end
  end

  assign l0_accept = command_fresh && ttc_sample_cmd[0];
  assign bc_reset  = command_fresh && ttc_sample_cmd[1];
  assign ec_reset  = command_fresh && ttc_sample_cmd[2];

  // BCID COUNTER
  logic crossing_end;
  logic bcr_pending;
  logic load_preset;

  assign crossing_end = ph == 2'd2;
  assign load_preset  = crossing_end && (bc_reset || bcr_pending);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bcid        <= '0;
      bcr_pending <= 1'b0;
      bcr_seen    <= 1'b0;
    end else begin
      if (crossing_end)  bcr_pending <= 1'b0;
      else if (bc_reset) bcr_pending <= 1'b1;

      if (load_preset)       bcid <= bcid_preset;
      else if (crossing_end) bcid <= (bcid == 12'(ORBIT - 1)) ? '0 : bcid + 12'd1;

      // A phase loss may move the crossing boundary, so the BCID is not
      // trusted again until the next BC reset.
      if (phase_mismatch)   bcr_seen <= 1'b0;
      else if (load_preset) bcr_seen <= 1'b1;
    end
  end

  // An in-step BC reset finds the crossing just before the preset
  logic [11:0] preset_previous;
  assign preset_previous = (bcid_preset == '0) ? 12'(ORBIT - 1) : bcid_preset - 12'd1;

  // COUNTERS
  // Cleared by power-on only, so they keep the history across relocks. The
  // events are registered before they enable the counters, because the phase
  // check and the BCID compare are too deep to also drive 32 clock enables in
  // one cycle. Every count is therefore one cycle late, and the core snapshot
  // copies one cycle after its request to match.
  logic bcr_seen_event;
  logic bcr_error_seen;
  logic phase_error_seen;

  // A BC reset that meets a core reset is not taken, so its event register
  // is held by the core reset.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bcr_seen_event <= 1'b0;
      bcr_error_seen <= 1'b0;
    end else begin
      bcr_seen_event <= bc_reset;
      bcr_error_seen <= bc_reset && bcr_seen && bcid != preset_previous;
    end
  end

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      phase_error_seen <= 1'b0;
      bcr_count        <= '0;
      bcr_errors       <= '0;
      phase_errors     <= '0;
    end else begin
      phase_error_seen <= phase_error;
      if (bcr_seen_event)   bcr_count    <= bcr_count + 32'd1;
      if (bcr_error_seen)   bcr_errors   <= bcr_errors + 32'd1;
      if (phase_error_seen) phase_errors <= phase_errors + 32'd1;
    end
  end

endmodule
