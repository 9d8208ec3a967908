// Run-time phase of the three phase references, their commissioning scan and the clock registers.
module phase_scan
  import board_pkg::*;
#(
  parameter int SETTLE        = 32,   // core cycles after a step before the samples count
  parameter int OBSERVE       = 64,   // core cycles of samples per setting
  parameter int RANGE         = 63,   // steps from the start setting before a scan gives up
  parameter int ETH_GATE_LOG2 = 16    // osc cycles of the Ethernet clock gate, log2
) (
  input  logic        clk,                // core
  input  logic        rst,
  input  logic        rst_por,

  input  reg_req_t    node_req,
  output reg_rsp_t    node_rsp,

  // PLL L, R, C
  input  logic [2:0]  step_rst,           // PLL unlocked, released on core
  output logic [2:0]  phase_dir,          // 1 advance
  output logic [2:0]  phase_step,
  output logic [2:0]  phase_load,
  output logic [2:0]  ref_settled,        // stored setting in force for SETTLE cycles, no scan
  output logic [1:0]  restart_cal,        // L, R, calibration restart after a written setting
  output logic        applied_c,          // stored setting of PLL C in force since its lock

  // phase references
  input  logic        phase_ref_c,
  input  logic [1:0]  samples_l,          // frame_l, last B and A sample
  input  logic [1:0]  samples_r,
  input  logic        phase_ok_l,         // frame_l
  input  logic        phase_ok_r,

  // Ethernet clock counts, osc, static after each toggle
  input  logic        eth_count_toggle,
  input  logic [23:0] eth_tx_count,
  input  logic [23:0] eth_rx_count
);

  localparam logic [13:0] WINDOW = 14'(20'h00280 >> 6);

  // FRAME SIDE STATUS
  logic [1:0] samples_l_core;
  logic [1:0] samples_r_core;
  logic [1:0] phase_ok_core;

  sync_bit #(.WIDTH(6)) u_side_sync (
    .clk(clk), .rst(rst_por), .in({samples_r, samples_l, phase_ok_r, phase_ok_l}),
    .out({samples_r_core, samples_l_core, phase_ok_core})
  );

  // CORE REFERENCE SAMPLES
  // The pattern holds the sample of each of the three core edges of a
  // crossing, taken in slots of a free-running count.
  logic       ref_c_phase;
  logic [1:0] slot;
  logic [2:0] pattern;

  always_ff @(posedge clk) ref_c_phase <= phase_ref_c;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      slot    <= '0;
      pattern <= '0;
    end else begin
      slot          <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
      pattern[slot] <= ref_c_phase;
    end
  end

  // SETTINGS AND SCAN CONTROL
  logic signed [7:0] setting [3];
  logic signed [7:0] scan_position;
  logic [1:0]        scan_ref;
  logic              scanning;
  logic [2:0]        scan_hold;
  logic              write_setting;
  logic [1:0]        write_ref;
  logic [7:0]        write_value;

  // STEPPERS
  // After every lock the output is loaded back to its static phase and then
  // stepped to the target, because the PLL may not keep a dynamic phase
  // through a new lock. PHASEDIR changes two cycles before PHASESTEP rises,
  // and PHASESTEP and PHASELOADREG stay high for two cycles (16.6 ns).
  typedef enum logic [2:0] {
    STEP_LOAD,
    STEP_LOAD_HOLD,
    STEP_LOAD_END,
    STEP_IDLE,
    STEP_RAISE,
    STEP_HOLD,
    STEP_FALL
  } step_state_t;

  logic [2:0] applied;
  logic [2:0] at_target;
  logic [1:0] restart_pending;
  logic [2:0] restart_hold;

  for (genvar p = 0; p < 3; p++) begin : g_stepper
    step_state_t       state;
    logic signed [7:0] position;
    logic signed [7:0] target;
    logic signed [7:0] target_q;
    logic              advance;
    logic              step;
    logic              load;
    logic              done;

    assign target = (scanning && scan_ref == 2'(p)) ? scan_position : setting[p];

    always_ff @(posedge clk) target_q <= target;

    always_ff @(posedge clk or posedge step_rst[p]) begin
      if (step_rst[p]) begin
        state    <= STEP_LOAD;
        position <= '0;
        advance  <= 1'b0;
        step     <= 1'b0;
        load     <= 1'b0;
        done     <= 1'b0;
      end else begin
        case (state)
          STEP_LOAD: begin
            load  <= 1'b1;
            state <= STEP_LOAD_HOLD;
          end
          STEP_LOAD_HOLD: state <= STEP_LOAD_END;
          STEP_LOAD_END: begin
            load     <= 1'b0;
            position <= '0;
            state    <= STEP_IDLE;
          end
          STEP_IDLE: begin
            if (position != target_q) begin
              advance <= (target_q < position);
              state   <= STEP_RAISE;
            end else begin
              done <= 1'b1;
            end
          end
          STEP_RAISE: begin
            step  <= 1'b1;
            state <= STEP_HOLD;
          end
          STEP_HOLD: state <= STEP_FALL;
          STEP_FALL: begin
            step     <= 1'b0;
            position <= advance ? position - 8'sd1 : position + 8'sd1;
            state    <= STEP_IDLE;
          end
          default: state <= STEP_LOAD;
        endcase
      end
    end

    assign phase_dir[p]  = advance;
    assign phase_step[p] = step;
    assign phase_load[p] = load;
    assign applied[p]    = done;

    assign at_target[p] = (state == STEP_IDLE) && (position == target_q);

    // SETTLED FLAG
    // The flag drives the frame calibration hold, so it is a register and no
    // glitch of the stepper compare reaches the frame synchronizer. It rises
    // only after SETTLE cycles at target. at_target alone would release the
    // hold too early, because target_q lags a new target by one cycle and
    // then reads as arrived at the old one, such as the last scan position.
    logic [6:0] settle_count;
    logic       settled;
    logic       settle_hold;

    assign settle_hold = scan_hold[p] || (write_setting && write_ref == 2'(p));

    always_ff @(posedge clk or posedge step_rst[p]) begin
      if (step_rst[p]) begin
        settle_count <= 7'(SETTLE);
        settled      <= 1'b0;
      end else if (!at_target[p] || settle_hold) begin
        settle_count <= 7'(SETTLE);
        settled      <= 1'b0;
      end else begin
        if (settle_count != '0) settle_count <= settle_count - 7'd1;
        settled <= (settle_count == '0) && !restart_hold[p];
      end
    end

    assign ref_settled[p] = settled;
  end

  // CALIBRATION RESTART
  // A written side setting restarts the calibration of that side once the
  // move is done, so that every calibration is taken at the stored setting
  // and a later relock lands on the same A edge. The request is held for 16
  // cycles after the move so that the frame clock sees it. It is cleared by
  // power-on only because the write is acked before the request ends, and a
  // core reset must not drop it.
  logic [3:0] restart_count [2];

  for (genvar p = 0; p < 2; p++) begin : g_restart
    always_ff @(posedge clk or posedge rst_por) begin
      if (rst_por) begin
        restart_pending[p] <= 1'b0;
        restart_count[p]   <= '0;
      end else if (write_setting && write_ref == 2'(p)) begin
        restart_pending[p] <= 1'b1;
        restart_count[p]   <= '0;
      end else if (restart_pending[p] && at_target[p]) begin
        restart_count[p] <= restart_count[p] + 4'd1;
        if (restart_count[p] == 4'd15) restart_pending[p] <= 1'b0;
      end
    end
  end

  assign restart_hold = {1'b0, restart_pending};
  assign restart_cal  = restart_pending;

  assign applied_c = applied[2];

  // OBSERVED SAMPLES
  logic [2:0] observed;
  logic       calibrated;

  always_comb begin
    case (scan_ref)
      2'd0:    observed = {1'b0, samples_l_core};
      2'd1:    observed = {1'b0, samples_r_core};
      default: observed = pattern;
    endcase
    case (scan_ref)
      2'd0:    calibrated = phase_ok_core[0] && samples_l_core == 2'b10;
      2'd1:    calibrated = phase_ok_core[1] && samples_r_core == 2'b10;
      default: calibrated = pattern == 3'b001 || pattern == 3'b010 || pattern == 3'b100;
    endcase
  end

  // SCAN
  // The scan walks down from the setting in force until the samples change,
  // then up, and settles halfway between the last good settings. Only CLKOS
  // moves, and the halfway setting lies within the window of the start
  // setting, so every sample keeps its side of each transition.
  // A core reference outside its window is first sought from setting 0 in
  // both directions (0, -1, +1, -2, ...), so the nearest window is taken.
  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_STEP,
    SCAN_MOVE,
    SCAN_SETTLE,
    SCAN_OBSERVE,
    SCAN_SUM,
    SCAN_STORE,
    SCAN_CENTRE
  } scan_state_t;

  localparam logic [1:0] CAUSE_NOT_READY = 2'd1;
  localparam logic [1:0] CAUSE_NO_EDGE   = 2'd2;
  localparam logic [1:0] CAUSE_ABORTED   = 2'd3;

  scan_state_t       scan_state;
  logic signed [7:0] scan_origin;
  logic signed [7:0] low_edge;
  logic signed [7:0] high_edge;
  logic [2:0]        expected;
  logic              going_up;
  logic              seeking;
  logic              deviation;
  logic [6:0]        scan_timer;
  logic              scan_done;
  logic              scan_failed;
  logic [1:0]        fail_cause;
  logic              start_scan;
  logic [1:0]        start_ref;
  logic              scan_lost;
  logic [6:0]        scan_steps;
  logic signed [8:0] edge_sum;
  logic signed [7:0] centre;

  assign scan_lost = step_rst[scan_ref] || (scan_ref != 2'd2 && !phase_ok_core[scan_ref[0]]);

  // Taken from the start checks, because the settled register adds a cycle
  for (genvar p = 0; p < 3; p++) begin : g_scan_hold
    assign scan_hold[p] = (scanning || scan_state == SCAN_STEP) && scan_ref == 2'(p);
  end

  // Halfway between the last good settings. A tie goes toward the setting
  // the scan started from.
  always_comb begin
    centre = 8'(edge_sum >>> 1);
    if (edge_sum[0] && centre < scan_origin) centre = centre + 8'sd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan_state    <= SCAN_IDLE;
      scanning      <= 1'b0;
      scan_ref      <= 2'd0;
      scan_position <= '0;
      scan_origin   <= '0;
      low_edge      <= '0;
      high_edge     <= '0;
      edge_sum      <= '0;
      scan_steps    <= '0;
      expected      <= '0;
      going_up      <= 1'b0;
      seeking       <= 1'b0;
      deviation     <= 1'b0;
      scan_timer    <= '0;
      scan_done     <= 1'b0;
      scan_failed   <= 1'b0;
      fail_cause    <= '0;
    end else begin
      if (scan_timer != '0) scan_timer <= scan_timer - 7'd1;

      case (scan_state)
        SCAN_IDLE: begin
          if (start_scan) begin
            scan_ref    <= start_ref;
            scan_done   <= 1'b0;
            scan_failed <= 1'b0;
            fail_cause  <= '0;
            low_edge    <= '0;
            high_edge   <= '0;
            scan_state  <= SCAN_STEP;
          end
        end

        // The start checks wait one cycle, so that scan_ref selects the
        // samples of the new reference. A started scan passes here once
        // more, so that SCAN_MOVE sees the stepper after target_q has taken
        // the first position.
        SCAN_STEP: begin
          if (!scanning) begin
            if (!ref_settled[scan_ref] || (!calibrated && scan_ref != 2'd2)) begin
              scan_failed <= 1'b1;
              fail_cause  <= CAUSE_NOT_READY;
              scan_state  <= SCAN_IDLE;
            end else if (!calibrated) begin
              scanning      <= 1'b1;
              seeking       <= 1'b1;
              scan_position <= '0;
            end else begin
              scanning      <= 1'b1;
              scan_steps    <= '0;
              expected      <= observed;
              going_up      <= 1'b0;
              scan_origin   <= setting[scan_ref];
              scan_position <= setting[scan_ref] - 8'sd1;
            end
          end else if (!seeking && scan_steps == 7'(RANGE)) begin
            scanning    <= 1'b0;
            scan_failed <= 1'b1;
            fail_cause  <= CAUSE_NO_EDGE;
            scan_state  <= SCAN_IDLE;
          end else begin
            scan_state <= SCAN_MOVE;
          end
        end

        SCAN_MOVE: begin
          if (at_target[scan_ref]) begin
            scan_timer <= 7'(SETTLE);
            scan_state <= SCAN_SETTLE;
          end
        end

        SCAN_SETTLE: begin
          if (scan_timer == '0) begin
            deviation  <= 1'b0;
            scan_timer <= 7'(OBSERVE);
            scan_state <= SCAN_OBSERVE;
          end
        end

        SCAN_OBSERVE: begin
          if (seeking ? !calibrated : observed != expected) deviation <= 1'b1;
          if (scan_timer == '0) begin
            if (seeking) begin
              if (!deviation && calibrated) begin
                seeking       <= 1'b0;
                going_up      <= 1'b0;
                expected      <= observed;
                scan_origin   <= scan_position;
                scan_position <= scan_position - 8'sd1;
                scan_steps    <= '0;
                scan_state    <= SCAN_STEP;
              end else if (scan_position == 8'(RANGE)) begin
                scanning    <= 1'b0;
                seeking     <= 1'b0;
                scan_failed <= 1'b1;
                fail_cause  <= CAUSE_NO_EDGE;
                scan_state  <= SCAN_IDLE;
              end else begin
                scan_position <= (scan_position < 0) ? -scan_position : -scan_position - 8'sd1;
                scan_state    <= SCAN_STEP;
              end
            end else if (!deviation && observed == expected) begin
              scan_position <= going_up ? scan_position + 8'sd1 : scan_position - 8'sd1;
              scan_steps    <= scan_steps + 7'd1;
              scan_state    <= SCAN_STEP;
            end else if (!going_up) begin
              low_edge      <= scan_position + 8'sd1;
              going_up      <= 1'b1;
              scan_position <= scan_origin + 8'sd1;
              scan_steps    <= '0;
              scan_state    <= SCAN_STEP;
            end else begin
              high_edge  <= scan_position - 8'sd1;
              scan_state <= SCAN_SUM;
            end
          end
        end

        SCAN_SUM: begin
          edge_sum   <= 9'(low_edge) + 9'(high_edge);
          scan_state <= SCAN_STORE;
        end

        SCAN_STORE: begin
          scanning   <= 1'b0;
          scan_state <= SCAN_CENTRE;
        end

        // Done once the reference has settled at the stored centre
        SCAN_CENTRE: begin
          if (ref_settled[scan_ref]) begin
            scan_done  <= 1'b1;
            scan_state <= SCAN_IDLE;
          end
        end

        default: scan_state <= SCAN_IDLE;
      endcase

      if (scanning && scan_lost) begin
        scanning    <= 1'b0;
        seeking     <= 1'b0;
        scan_failed <= 1'b1;
        fail_cause  <= CAUSE_ABORTED;
        scan_state  <= SCAN_IDLE;
      end
    end
  end

  // STORED SETTINGS
  // Written by the host or at the end of a scan. They survive a core reset.
  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      for (int p = 0; p < 3; p++) setting[p] <= '0;
    end else if (write_setting) begin
      setting[write_ref] <= write_value;
    end else if (scan_state == SCAN_STORE) begin
      setting[scan_ref] <= centre;
    end
  end

  // ETHERNET CLOCK COUNTS
  logic        eth_count_pulse;
  logic [23:0] eth_tx_count_hold;
  logic [23:0] eth_rx_count_hold;

  /* verilator lint_off PINCONNECTEMPTY */
  sync_toggle u_eth_toggle (
    .clk(clk), .rst(rst_por), .toggle_in(eth_count_toggle), .level(), .pulse(eth_count_pulse)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      eth_tx_count_hold <= '0;
      eth_rx_count_hold <= '0;
    end else if (eth_count_pulse) begin
      eth_tx_count_hold <= eth_tx_count;
      eth_rx_count_hold <= eth_rx_count;
    end
  end

  // REGISTER NODE
  // The window decode takes its own cycle, so an access is answered three
  // cycles after valid.
  reg_req_t    request;
  logic        in_window;
  logic        access_we;
  logic [5:0]  access_offset;
  logic [7:0]  access_wdata;
  logic        scan_busy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request       <= '0;
      in_window     <= 1'b0;
      access_we     <= 1'b0;
      access_offset <= '0;
      access_wdata  <= '0;
    end else begin
      request       <= node_req;
      in_window     <= request.valid && request.addr[19:6] == WINDOW;
      access_we     <= request.we;
      access_offset <= request.addr[5:0];
      access_wdata  <= request.wdata[7:0];
    end
  end

  assign scan_busy = scan_state != SCAN_IDLE;

  logic        access_err;
  logic [31:0] access_data;

  always_comb begin
    access_err    = 1'b0;
    access_data   = '0;
    start_scan    = 1'b0;
    start_ref     = access_wdata[1:0];
    write_setting = 1'b0;
    write_ref     = access_offset[2] ? 2'd2 : {1'b0, access_offset[0]};
    write_value   = access_wdata[7:0];

    case (access_offset)
      6'h00: begin
        if (access_we) begin
          if (scan_busy || access_wdata[1:0] == 2'd3) access_err = 1'b1;
          else start_scan = in_window;
        end
        access_data = {5'd0, pattern, 1'b0, applied, 1'b0, ref_settled, 6'd0, fail_cause, 2'd0, scan_ref, 1'b0,
                       scan_failed, scan_done, scan_busy};
      end
      6'h01: begin
        access_err  = access_we;
        access_data = {16'd0, high_edge, low_edge};
      end
      6'h02, 6'h03, 6'h04: begin
        if (access_we) begin
          if (scan_busy) access_err = 1'b1;
          else write_setting = in_window;
        end
        access_data = {24'd0, setting[write_ref]};
      end
      6'h08: begin
        access_err  = access_we;
        access_data = {8'd0, eth_tx_count_hold};
      end
      6'h09: begin
        access_err  = access_we;
        access_data = {8'd0, eth_rx_count_hold};
      end
      6'h0A: begin
        access_err  = access_we;
        access_data = 32'd1 << ETH_GATE_LOG2;
      end
      default: access_err = 1'b1;
    endcase

    if (access_err || access_we) access_data = '0;
  end

  // The bus fabric takes the answer one cycle after the ack edge, so the
  // answer is kept through a core reset that starts in between.
  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      node_rsp <= '0;
    end else begin
      node_rsp.ack   <= in_window;
      node_rsp.err   <= in_window && access_err;
      node_rsp.rdata <= in_window ? access_data : 32'd0;
    end
  end

endmodule
