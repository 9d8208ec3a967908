`timescale 1ns/1fs
// Behavioural simulation model of the ECP5 EHXPLLL.
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // SETTINGS
  localparam bit [127:0] FEEDBACK_NAME = 128'(FEEDBK_PATH);
  localparam integer FEEDBACK_OUTPUT =
      (FEEDBACK_NAME == 128'("CLKOP")  || FEEDBACK_NAME == 128'("INT_OP"))  ? 0 :
      (FEEDBACK_NAME == 128'("CLKOS")  || FEEDBACK_NAME == 128'("INT_OS"))  ? 1 :
      (FEEDBACK_NAME == 128'("CLKOS2") || FEEDBACK_NAME == 128'("INT_OS2")) ? 2 :
      (FEEDBACK_NAME == 128'("CLKOS3") || FEEDBACK_NAME == 128'("INT_OS3")) ? 3 : -1;

  localparam bit [3:0] OUTPUT_ENABLED = {128'(CLKOS3_ENABLE) == 128'("ENABLED"),
                                         128'(CLKOS2_ENABLE) == 128'("ENABLED"),
                                         128'(CLKOS_ENABLE)  == 128'("ENABLED"),
                                         128'(CLKOP_ENABLE)  == 128'("ENABLED")};
  localparam bit RESET_ENABLED   = 128'(PLLRST_ENA) == 128'("ENABLED");
  localparam bit STANDBY_ENABLED = 128'(STDBY_ENABLE) == 128'("ENABLED");

  localparam real TOLERANCE_FS = 1.0e6;        // 1 ns, edge-to-prediction limit while locked
  localparam longint MISSING_NUMERATOR = 3;    // an edge missing for 3/2 periods drops the lock

  function automatic integer output_divider(input integer index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  // Output phase in sixteenths of a VCO cycle, so that the half period of an
  // odd divider and the eighth steps of FPHASE are both whole numbers.
  function automatic longint phase16(input integer index);
    longint value;
    case (index)
      0:       value = 16 * CLKOP_CPHASE  + 2 * CLKOP_FPHASE;
      1:       value = 16 * CLKOS_CPHASE  + 2 * CLKOS_FPHASE;
      2:       value = 16 * CLKOS2_CPHASE + 2 * CLKOS2_FPHASE;
      default: value = 16 * CLKOS3_CPHASE + 2 * CLKOS3_FPHASE;
    endcase
    return value % (16 * output_divider(index));
  endfunction

  localparam integer FEEDBACK_DIVIDER = (FEEDBACK_OUTPUT >= 0) ? output_divider(FEEDBACK_OUTPUT) : 1;
  localparam longint EPOCH16 = 16 * CLKFB_DIV * FEEDBACK_DIVIDER;   // one PFD period in VCO/16

  localparam bit [3:0] GENERATED = OUTPUT_ENABLED | ((FEEDBACK_OUTPUT >= 0) ? (4'b0001 << FEEDBACK_OUTPUT) : 4'b0000);

  initial begin
    if (FEEDBACK_OUTPUT < 0)
      $fatal(1, "%m: FEEDBK_PATH \"%0s\" is not modelled", FEEDBK_PATH);
    if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128)
      $fatal(1, "%m: CLKI_DIV %0d or CLKFB_DIV %0d out of 1 to 128", CLKI_DIV, CLKFB_DIV);
    for (int index = 0; index < 4; index++)
      if (output_divider(index) < 1 || output_divider(index) > 128)
        $fatal(1, "%m: output divider %0d is %0d, outside 1 to 128", index, output_divider(index));
    if (128'(DPHASE_SOURCE) != 128'("ENABLED") && 128'(DPHASE_SOURCE) != 128'("DISABLED"))
      $fatal(1, "%m: DPHASE_SOURCE \"%0s\" is not modelled", DPHASE_SOURCE);
    if (128'(OUTDIVIDER_MUXA) != 128'("DIVA") || 128'(OUTDIVIDER_MUXB) != 128'("DIVB") ||
        128'(OUTDIVIDER_MUXC) != 128'("DIVC") || 128'(OUTDIVIDER_MUXD) != 128'("DIVD"))
      $fatal(1, "%m: only the DIVA to DIVD output multiplexer settings are modelled");
  end

  // RANDOM STREAM
  int unsigned random_state;
  bit          random_seeded = 1'b0;

  function automatic void seed_stream();
    string       name;
    int unsigned seed;
    int unsigned hash;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    name = $sformatf("%m");
    hash = 32'h811c_9dc5;
    for (int i = 0; i < name.len(); i++)
      hash = (hash ^ {24'd0, name[i]}) * 32'h0100_0193;
    random_state = hash ^ (seed * 32'h9e37_79b9);
    random_seeded = 1'b1;
  endfunction

  // Icarus advances the seed argument of $urandom itself and Verilator does
  // not, so the state is also stepped here to give every instance its own
  // reproducible stream in both simulators.
  function automatic int unsigned draw_random();
    int unsigned value;
    if (!random_seeded)
      seed_stream();
    value = $urandom(random_state);
    random_state = random_state + 32'h9e37_79b9;
    return value;
  endfunction

  initial begin
    if (!random_seeded)
      seed_stream();
    if ($test$plusargs("prim_verbose"))
      $display("%m: EHXPLLL instance seed %0d", random_state);
  end

  // TIME
  function automatic longint now_fs();
    real ns;
    ns = $realtime;
    return longint'(ns * 1.0e6);
  endfunction

  task automatic wait_until(input longint target);
    longint now;
    real    delay_ns;
    now = now_fs();
    if (target > now) begin
      delay_ns = real'(target - now) * 1.0e-6;
      #(delay_ns);
    end
  endtask

  // LOCK TIME
  int lock_cycles = 64;
  initial begin
    void'($value$plusargs("pll_lock_cycles=%d", lock_cycles));
    if (lock_cycles < 1)
      $fatal(1, "%m: +pll_lock_cycles must be at least 1");
  end

  // SHARED STATE
  logic [3:0] level = 4'b0000;      // divider outputs
  logic       lock_q = 1'b0;
  bit         in_reset = 1'b0;
  bit         tracking = 1'b0;      // reference edges follow the loop's prediction
  int         schedule_id = 0;      // changes on every lock decision and reset
  bit         engine_running = 1'b0;
  bit         reference_blocked = 1'b0;   // testbench hook, edges ignored as on a lost reference

  bit         pending_valid = 1'b0; // lock decided, not yet taken over by the divider engine
  int         pending_id;
  longint     pending_origin;       // start of epoch 0, fs
  real        pending_vco;          // VCO period, fs

  // Epoch starts fixed by the compared reference edges, one slot for even
  // and one for odd epochs, so an edge that comes a little early does not
  // overwrite the start that the engine has yet to take.
  int         anchor_id [2];
  longint     anchor_epoch [2];
  longint     anchor_next_start [2];

  // REFERENCE EDGES
  bit     have_previous = 1'b0;
  longint previous_edge;
  real    reference_period;         // fs, mean over the lock time
  real    locked_vco;               // fs, fixed at lock
  longint deadline;                 // fs, missing-edge limit
  int     run_count = 0;            // regular intervals seen while acquiring
  longint run_start;
  longint run_interval;
  longint edge_count;               // edges since the lock decision
  longint anchor_phase;             // which of CLKI_DIV edges the PFD compares
  longint alignment16;              // position of the compared feedback edge in an epoch

  // DYNAMIC PHASE
  // Offsets of each output in VCO sixteenths, as requested by the phase
  // ports and as taken by the divider engine at its next edge.
  localparam bit DYNAMIC_ENABLED = 128'(DPHASE_SOURCE) == 128'("ENABLED");
  localparam real STEP_MIN_NS = 5.0;
  localparam real LOAD_MIN_NS = 10.0;

  bit     keep_dynamic = 1'b0;
  longint requested16 [4] = '{0, 0, 0, 0};
  longint dynamic16 [4] = '{0, 0, 0, 0};
  bit     dynamic_pending = 1'b0;

  initial keep_dynamic = $test$plusargs("pll_keep_dynamic_phase");

  function automatic void clear_dynamic();
    for (int index = 0; index < 4; index++)
      requested16[index] = 0;
    dynamic_pending = 1'b1;
  endfunction

  function automatic longint absolute(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic void lose_lock();
    tracking = 1'b0;
    lock_q = 1'b0;
    pending_valid = 1'b0;
    run_count = 0;
  endfunction

  function automatic void decide_lock(input longint edge_time);
    real    vco_mhz;
    longint feedback_edge16;
    int     alignment;
    int unsigned choice;

    reference_period = real'(edge_time - run_start) / real'(run_count);
    locked_vco = reference_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIVIDER);
    vco_mhz = 1.0e9 / locked_vco;
    if (vco_mhz < 400.0 || vco_mhz > 800.0)
      $fatal(1, "%m: VCO at %0.3f MHz is outside 400 to 800 MHz", vco_mhz);

    // The loop may settle on any of the CLKFB_DIV feedback edges and, with a
    // reference divider, on any of the CLKI_DIV reference edges.
    alignment = (CLKFB_DIV > 1) ? int'(draw_random() % CLKFB_DIV) : 0;
    choice = (CLKI_DIV > 1) ? draw_random() % CLKI_DIV : 0;
    anchor_phase = longint'(choice);
    feedback_edge16 = phase16(FEEDBACK_OUTPUT) + 16 * alignment * FEEDBACK_DIVIDER;
    alignment16 = feedback_edge16 % EPOCH16;

    if (!keep_dynamic)
      clear_dynamic();

    schedule_id = schedule_id + 1;
    pending_id = schedule_id;
    pending_vco = locked_vco;
    pending_origin = edge_time + longint'(anchor_phase * reference_period)
                     + longint'((EPOCH16 - alignment16) * locked_vco / 16.0);
    pending_valid = 1'b1;

    tracking = 1'b1;
    edge_count = 0;
    deadline = edge_time + longint'(MISSING_NUMERATOR * reference_period / 2.0);
  endfunction

  function automatic void take_anchor(input longint edge_time);
    longint epoch;
    int     slot;
    epoch = (edge_count - anchor_phase) / CLKI_DIV - 1;
    slot = int'(epoch & 1);
    anchor_next_start[slot] = edge_time + longint'((EPOCH16 - alignment16) * locked_vco / 16.0);
    anchor_epoch[slot] = epoch;
    anchor_id[slot] = schedule_id;
  endfunction

  always @(posedge CLKI) begin : reference
    longint now;
    longint interval;
    real    deviation;
    now = now_fs();
    if (!in_reset && !reference_blocked) begin
      if (tracking) begin
        deviation = real'(now - previous_edge) - reference_period;
        if (deviation > TOLERANCE_FS || deviation < -TOLERANCE_FS) begin
          // Phase jump: this edge starts the next acquisition.
          lose_lock();
          run_start = now;
        end else begin
          edge_count = edge_count + 1;
          if (edge_count >= anchor_phase && (edge_count - anchor_phase) % CLKI_DIV == 0)
            take_anchor(now);
          deadline = now + longint'(MISSING_NUMERATOR * reference_period / 2.0);
        end
      end else if (!have_previous) begin
        run_count = 0;
        run_start = now;
      end else begin
        interval = now - previous_edge;
        if (run_count > 0 && real'(absolute(interval - run_interval)) > TOLERANCE_FS) begin
          run_start = previous_edge;
          run_count = 0;
        end
        run_count = run_count + 1;
        run_interval = interval;
        if (run_count >= lock_cycles)
          decide_lock(now);
      end
      have_previous = 1'b1;
      previous_edge = now;
    end
  end

  // MISSING EDGE
  always begin : watchdog
    longint target;
    wait (tracking);
    target = deadline;
    wait_until(target);
    if (tracking && deadline == target) begin
      lose_lock();
      have_previous = 1'b0;
    end
  end

  // RESET
  always @(RST or STDBY) begin
    if (RST === 1'b1 && !RESET_ENABLED)
      $fatal(1, "%m: RST is driven high but PLLRST_ENA is \"%0s\"", PLLRST_ENA);
    if (RST === 1'b1 || (STDBY === 1'b1 && STANDBY_ENABLED)) begin
      in_reset = 1'b1;
      level = 4'b0000;
      engine_running = 1'b0;
      schedule_id = schedule_id + 1;
      lose_lock();
      have_previous = 1'b0;
      clear_dynamic();
    end else begin
      in_reset = 1'b0;
    end
  end

  // PHASE PORTS
  // PHASESEL 0 to 3 picks CLKOS, CLKOS2, CLKOS3 or CLKOP. The falling edge of
  // PHASESTEP moves that output by an eighth of a VCO cycle, later for
  // PHASEDIR 0, and the falling edge of PHASELOADREG returns it to its
  // CPHASE and FPHASE. Both need a high time and a settled select.
  real select_change = -1.0e9;
  real step_rise = -1.0;
  real load_rise = -1.0;

  function automatic integer selected_output();
    case ({PHASESEL1, PHASESEL0})
      2'd0:    return 1;
      2'd1:    return 2;
      2'd2:    return 3;
      default: return 0;
    endcase
  endfunction

  function automatic void check_phase_pulse(input string name, input real rise, input real high_min);
    real now;
    now = $realtime;
    if (now - rise < high_min)
      $fatal(1, "%m: %0s high for %0.3f ns, less than %0.1f ns", name, now - rise, high_min);
    if (now - select_change < STEP_MIN_NS)
      $fatal(1, "%m: PHASESEL or PHASEDIR changed %0.3f ns before the falling edge of %0s",
             now - select_change, name);
    if (^{PHASESEL1, PHASESEL0, PHASEDIR} === 1'bx)
      $fatal(1, "%m: PHASESEL or PHASEDIR unknown at the falling edge of %0s", name);
    if (selected_output() == FEEDBACK_OUTPUT)
      $fatal(1, "%m: a dynamic phase change of the feedback output is not modelled");
  endfunction

  always @(PHASESEL0 or PHASESEL1 or PHASEDIR) select_change = $realtime;

  always @(posedge PHASESTEP) if (PHASESTEP === 1'b1) step_rise = $realtime;
  always @(posedge PHASELOADREG) if (PHASELOADREG === 1'b1) load_rise = $realtime;

  always @(negedge PHASESTEP) begin
    if (DYNAMIC_ENABLED && PHASESTEP === 1'b0 && step_rise >= 0.0) begin
      check_phase_pulse("PHASESTEP", step_rise, STEP_MIN_NS);
      requested16[selected_output()] = requested16[selected_output()] + (PHASEDIR ? -2 : 2);
      dynamic_pending = 1'b1;
      step_rise = -1.0;
    end
  end

  always @(negedge PHASELOADREG) begin
    if (DYNAMIC_ENABLED && PHASELOADREG === 1'b0 && load_rise >= 0.0) begin
      check_phase_pulse("PHASELOADREG", load_rise, LOAD_MIN_NS);
      requested16[selected_output()] = 0;
      dynamic_pending = 1'b1;
      load_rise = -1.0;
    end
  end

  // DIVIDER ENGINE
  // Outputs run in epochs of one PFD period. Each epoch starts at a time
  // taken from the reference edge that the loop compares, and every edge in
  // it is placed from the epoch start by a whole count of VCO sixteenths, so
  // no rounding accumulates. Without a reference the epochs follow on from
  // the last period, which is the free-running state after a loss of lock.
  // A new lock is taken over at once by a running engine, so a relock on the
  // old alignment leaves the outputs untouched. A stopped engine waits for
  // epoch 0 and starts together with LOCK.
  int     engine_id = 0;
  longint engine_origin;
  longint epoch_index;
  longint epoch_start;
  longint epoch_base16;
  real    vco_period;
  longint next16 [4];
  bit     next_value [4];

  function automatic longint offset_fs(input longint cycles16);
    return longint'(cycles16 * vco_period / 16.0);
  endfunction

  function automatic longint floor_divide(input longint numerator, input longint denominator);
    return (numerator >= 0) ? numerator / denominator : -((denominator - 1 - numerator) / denominator);
  endfunction

  function automatic longint toggle_time(input longint cycle16);
    return epoch_start + offset_fs(cycle16 - epoch_base16);
  endfunction

  function automatic longint current_phase16(input integer index);
    return phase16(index) + dynamic16[index];
  endfunction

  function automatic void apply_dynamic();
    for (int index = 0; index < 4; index++) begin
      next16[index] = next16[index] + requested16[index] - dynamic16[index];
      dynamic16[index] = requested16[index];
    end
    dynamic_pending = 1'b0;
  endfunction

  function automatic void start_schedule(input longint now);
    longint epoch_length;
    longint half16;
    longint steps;
    longint elapsed16;
    for (int index = 0; index < 4; index++)
      dynamic16[index] = requested16[index];
    dynamic_pending = 1'b0;
    engine_id = pending_id;
    engine_origin = pending_origin;
    vco_period = pending_vco;
    pending_valid = 1'b0;
    epoch_length = offset_fs(EPOCH16);
    epoch_index = floor_divide(now - engine_origin, epoch_length);
    epoch_start = engine_origin + offset_fs(epoch_index * EPOCH16);
    epoch_base16 = epoch_index * EPOCH16;
    elapsed16 = longint'($floor(real'(now - epoch_start) * 16.0 / vco_period));
    // Each divider toggles at its phase plus n half periods, rising for even
    // n. Take the first toggle at or after now.
    for (int index = 0; index < 4; index++) begin
      half16 = 8 * output_divider(index);
      steps = floor_divide(epoch_base16 + elapsed16 - current_phase16(index), half16);
      while (toggle_time(current_phase16(index) + steps * half16) < now)
        steps = steps + 1;
      next16[index] = current_phase16(index) + steps * half16;
      next_value[index] = floor_divide(steps, 2) * 2 == steps;
    end
  endfunction

  function automatic int earliest_output();
    int found;
    found = -1;
    for (int index = 0; index < 4; index++)
      if (GENERATED[index] && next16[index] < epoch_base16 + EPOCH16 &&
          (found < 0 || next16[index] < next16[found]))
        found = index;
    return found;
  endfunction

  function automatic void next_epoch();
    int slot;
    slot = int'(epoch_index & 1);
    if (anchor_id[slot] == engine_id && anchor_epoch[slot] == epoch_index) begin
      epoch_start = anchor_next_start[slot];
    end else begin
      epoch_start = epoch_start + offset_fs(EPOCH16);
    end
    epoch_index = epoch_index + 1;
    epoch_base16 = epoch_base16 + EPOCH16;
  endfunction

  always begin : engine
    int     index;
    bit     lock_pending;
    longint next_time;
    wait (pending_valid);
    if (!engine_running)
      wait_until(pending_origin);
    if (pending_valid && pending_id == schedule_id) begin
      start_schedule(now_fs());
      engine_running = 1'b1;
      lock_pending = 1'b1;
      forever begin
        index = earliest_output();
        next_time = (index >= 0) ? toggle_time(next16[index]) : toggle_time(epoch_base16 + EPOCH16);
        if (lock_pending && engine_origin <= next_time) begin
          wait_until(engine_origin);
          if (engine_id != schedule_id)
            break;
          lock_q = tracking;
          lock_pending = 1'b0;
        end else begin
          wait_until(next_time);
          if (engine_id != schedule_id)
            break;
          // A phase change is taken at the first engine event after it, and
          // the schedule is then looked at again.
          if (dynamic_pending) begin
            apply_dynamic();
          end else if (index >= 0) begin
            level[index] = next_value[index];
            next_value[index] = !next_value[index];
            next16[index] = next16[index] + 8 * output_divider(index);
          end else begin
            next_epoch();
          end
        end
      end
    end
  end

  // OUTPUTS
  assign CLKOP    = OUTPUT_ENABLED[0] && level[0];
  assign CLKOS    = OUTPUT_ENABLED[1] && level[1];
  assign CLKOS2   = OUTPUT_ENABLED[2] && level[2];
  assign CLKOS3   = OUTPUT_ENABLED[3] && level[3];
  assign CLKINTFB = (FEEDBACK_OUTPUT >= 0) && level[FEEDBACK_OUTPUT[1:0]];
  assign LOCK     = lock_q;
  assign INTLOCK  = lock_q;
  assign REFCLK   = CLKI;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on ZERODLY */
