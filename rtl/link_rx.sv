// Receiver of one front-end link: training, word checks, lock and buffer write port.
module link_rx
  import board_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_a,
  input  logic        phase_ok,

  input  logic [6:0]  pair0_bits,
  input  logic [6:0]  pair1_bits,
  output logic [1:0]  iddr_alignwd,
  output logic [1:0]  delay_loadn,
  output logic [1:0]  delay_move,
  output logic [1:0]  delay_direction,
  input  logic [1:0]  delay_cflag,

  input  logic [7:0]  cfg_label,
  input  logic        cfg_prbs,
  input  logic        cfg_enable,
  input  logic        retrain_toggle,

  output logic        buf_we,
  output logic [3:0]  buf_addr,
  output entry_t      buf_data,

  output logic [31:0] link_status,
  output logic [7:0]  label_seen,
  output logic        locked,

  input  logic        snap_req_toggle,
  output logic        snap_done_toggle,
  output logic [31:0] snap_parity_errors,
  output logic [31:0] snap_type_errors,
  output logic [31:0] snap_bcid_errors,
  output logic [31:0] snap_label_errors,
  output logic [31:0] snap_lock_losses,
  output logic [31:0] snap_prbs_errors,
  output logic [31:0] snap_words
);

  typedef enum logic [3:0] {
    STATE_RESET       = 4'd0,
    STATE_WAIT_CAL    = 4'd1,
    STATE_SLIP_SEARCH = 4'd2,
    STATE_EYE_SCAN    = 4'd3,
    STATE_WORD_CHECK  = 4'd4,
    STATE_LABEL_CHECK = 4'd5,
    STATE_LOCKED      = 4'd6,
    STATE_LABEL_ERROR = 4'd7,
    STATE_PRBS        = 4'd8
  } link_state_t;

  typedef enum logic [2:0] {
    SCAN_NEXT,
    SCAN_WAIT,
    SCAN_COUNT,
    SCAN_DECIDE,
    SCAN_CENTRE
  } scan_phase_t;

  localparam logic [6:0] PAIR0_ALIGNMENT = K_E[7:1];
  localparam logic [6:0] PAIR1_ALIGNMENT = K_A[7:1];

  link_state_t state;

  // CONFIGURATION
  logic [7:0] label_expected;
  logic       prbs_mode;
  logic       link_enabled;

  sync_static #(.WIDTH(10)) u_config_sync (
    .clk(clk), .rst(rst),
    .in({cfg_label, cfg_prbs, cfg_enable}),
    .out({label_expected, prbs_mode, link_enabled})
  );

  // The retrain follower is not reset, so a toggle that flipped while the
  // link was in reset does not start a retrain afterwards.
  logic retrain_level;
  logic retrain_seen;
  logic retrain;

  sync_bit #(.WIDTH(1)) u_retrain_sync (
    .clk(clk), .rst(1'b0), .in(retrain_toggle), .out(retrain_level)
  );

  always_ff @(posedge clk) retrain_seen <= retrain_level;

  assign retrain = retrain_level != retrain_seen;

  // CAPTURE
  // Each pair word is taken 0, 1 or 2 frames late from the history: frame A
  // at the A edge adds one, and holding the pair back a crossing adds two.
  logic [1:0][6:0]  pair_bits;
  logic [1:0][6:0]  history1;
  logic [1:0][6:0]  history2;
  logic [1:0][6:0]  history3;
  logic [1:0][13:0] pair_word;
  logic [1:0]  frame_late;        // frame A leaves the IDDR71B at an A edge
  logic [1:0]  pair_delay;        // held back a crossing to meet the other pair

  assign pair_bits[0] = pair0_bits;
  assign pair_bits[1] = pair1_bits;

  always_comb begin
    pair_word = '0;
    for (int p = 0; p < 2; p++) begin
      case ({pair_delay[p], frame_late[p]})
        2'b00:   pair_word[p] = {history1[p], pair_bits[p]};
        2'b01:   pair_word[p] = {history2[p], history1[p]};
        default: pair_word[p] = {history3[p], history2[p]};
      endcase
    end
  end

  // WORD REGISTER (S+1)
  link_word_t word;
  logic       word_valid;
  logic       word_parity;           // crossing count parity of word
  logic [1:0][1:0][6:0] candidate;   // frame A of each pair for frame 0 and frame 1

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      history1    <= '0;
      history2    <= '0;
      history3    <= '0;
      candidate   <= '0;
      word        <= '0;
      word_valid  <= 1'b0;
      word_parity <= 1'b0;
    end else begin
      word_valid <= frame_a;
      history1   <= pair_bits;
      history2   <= history1;
      history3   <= history2;
      if (frame_a) begin
        word_parity <= !word_parity;
        word        <= {pair_word[0], pair_word[1]};
        candidate   <= {history2[1], history1[1], history2[0], history1[0]};
      end
    end
  end

  // WORD CHECKS (S+1 to S+2)
  logic [11:0] bcid_count;           // expected BCID of word
  logic        orbit_known;
  logic        wrap_allowed;         // previous byte was 235 and the orbit is not yet known
  logic        load_pending;         // next word loads the BCID count
  logic        align_parity;         // crossing parity of alignment IDLE words
  logic        checking;
  logic        link_locked;

  logic [7:0]  byte_now;
  logic        parity_ok;
  logic        type_ok;
  logic        wrap_now;
  logic        bcid_ok;
  logic        label_word_now;
  logic        label_bad_now;
  logic        failed_now;
  logic [1:0]  reference_now;
  logic [1:0]  mismatch_now;

  assign checking    = state == STATE_WORD_CHECK || state == STATE_LABEL_CHECK
                    || state == STATE_LOCKED || state == STATE_LABEL_ERROR;
  assign link_locked = state == STATE_LOCKED;

  always_comb begin
    byte_now  = word_bcid(word);
    parity_ok = word_parity_ok(word);

    if (word.kind != TYPE_IDLE)   type_ok = 1'b1;
    else if (word.spd)            type_ok = 1'b0;
    else if (byte_now[0])         type_ok = word.energy == K_E && word.address == K_A;
    else                          type_ok = label_guards_ok(word);

    wrap_now       = checking && !load_pending && wrap_allowed && byte_now == 8'd0 && parity_ok && type_ok;
    bcid_ok        = load_pending || byte_now == bcid_count[7:0] || wrap_now;
    label_word_now = word.kind == TYPE_IDLE && !byte_now[0] && parity_ok && type_ok;
    label_bad_now  = label_word_now && word_label(word) != label_expected;
    failed_now     = !parity_ok || !type_ok || !bcid_ok;

    // An alignment IDLE word is recognised from the pair that is not being
    // judged, so a scan never trusts the bits it is moving.
    reference_now[0] = word[27:21] == PAIR0_ALIGNMENT && word[20:18] == 3'b011
                    && word_parity == align_parity;
    reference_now[1] = word[13:7] == PAIR1_ALIGNMENT && word[6] && word[2] && !word[1]
                    && word_parity == align_parity;
    mismatch_now[0]  = reference_now[1] && word[27:21] != PAIR0_ALIGNMENT;
    mismatch_now[1]  = reference_now[0] && word[13:7] != PAIR1_ALIGNMENT;
  end

  // BUFFER WRITE (S+2)
  // The entry goes to the LUT RAM straight from the word register and its
  // checks, so it is written on the A edge, 3.67 UI before the next core
  // edge (2.67 UI at k = 2). A register here would move the write to the
  // B edge, 1.33 UI before a core edge, which the core read cannot trust.
  always_comb begin
    buf_we = word_valid;
    if (load_pending)  buf_addr = byte_now[3:0];
    else if (wrap_now) buf_addr = 4'd0;
    else               buf_addr = bcid_count[3:0];
    buf_data.good = link_enabled && link_locked && !failed_now && !label_bad_now;
    buf_data.word = word;
  end

  // CHECK REGISTERS (S+2)
  logic       checked_valid;
  logic       parity_error;
  logic       type_error;
  logic       bcid_error;
  logic       word_failed;
  logic       label_word;
  logic       label_error;
  logic [7:0] label_value;
  logic       orbit_wrap;
  logic [7:0] checked_byte;
  logic       checked_load;
  logic       checked_parity;
  logic [1:0][1:0] hit;
  logic [1:0] eye_error;
  logic [1:0] eye_judged;       // an alignment IDLE word was recognised for judging the pair

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      checked_valid  <= 1'b0;
      parity_error   <= 1'b0;
      type_error     <= 1'b0;
      bcid_error     <= 1'b0;
      word_failed    <= 1'b0;
      label_word     <= 1'b0;
      label_error    <= 1'b0;
      label_value    <= '0;
      orbit_wrap     <= 1'b0;
      checked_byte   <= '0;
      checked_load   <= 1'b0;
      checked_parity <= 1'b0;
      hit            <= '0;
      eye_error      <= '0;
      eye_judged     <= '0;
    end else begin
      checked_valid <= word_valid;
      if (word_valid) begin
        parity_error   <= !parity_ok;
        type_error     <= !type_ok;
        bcid_error     <= !bcid_ok;
        word_failed    <= failed_now;
        label_word     <= label_word_now;
        label_error    <= label_bad_now;
        label_value    <= word_label(word);
        orbit_wrap     <= wrap_now;
        checked_byte   <= byte_now;
        checked_load   <= load_pending;
        checked_parity <= word_parity;
        eye_error      <= mismatch_now;
        eye_judged     <= {reference_now[0], reference_now[1]};
        hit[0]         <= {candidate[0][1] == PAIR0_ALIGNMENT, candidate[0][0] == PAIR0_ALIGNMENT};
        hit[1]         <= {candidate[1][1] == PAIR1_ALIGNMENT, candidate[1][0] == PAIR1_ALIGNMENT};
      end
    end
  end

  // BCID COUNT
  logic [11:0] count_now;
  logic        known_now;
  logic [11:0] count_next;

  always_comb begin
    count_now = orbit_wrap ? 12'd0 : bcid_count;
    known_now = orbit_known || orbit_wrap;
    if (checked_load) begin
      count_now = {4'd0, checked_byte};
      known_now = 1'b0;
    end
    if (!known_now)                       count_next = {4'd0, count_now[7:0] + 8'd1};
    else if (count_now == 12'(ORBIT - 1)) count_next = '0;
    else                                  count_next = count_now + 12'd1;
  end

  // LOCK SUPERVISION
  // The failure history is cleared synchronously whenever the link is not
  // locked, which also covers reset, so it needs no reset of its own.
  logic [255:0] fail_history;
  logic [5:0]   window_fails;
  logic [1:0]   fail_run;

  always_ff @(posedge clk) begin
    if (!link_locked)       fail_history <= '0;
    else if (checked_valid) fail_history <= {fail_history[254:0], word_failed};
  end

  // CONTROL DECISIONS
  logic       running;
  logic       calibration_lost;
  logic       mode_change;
  logic       lock_lost;
  logic       training_failed;
  logic       begin_training;
  logic       begin_prbs;
  logic       blame_pair;
  logic       blame_evidence;
  logic       last_blamed;
  logic [1:0] blame_repeats;
  logic       blame;
  logic [1:0] restart_pair;
  logic [1:0] pair_found;
  logic [1:0] pair_parity;
  logic [1:0] pair_busy;
  logic [1:0][4:0] found_step;
  logic [1:0][2:0] slip;
  logic [1:0][6:0] tap;

  always_comb begin
    running          = state >= STATE_SLIP_SEARCH;
    calibration_lost = state != STATE_RESET && !phase_ok;
    mode_change      = running && (retrain || prbs_mode != (state == STATE_PRBS));
    lock_lost        = checked_valid && link_locked
                    && (label_error
                        || (word_failed && fail_run == 2'd3)
                        || (word_failed && window_fails == 6'd31 && !fail_history[255]));
    training_failed  = checked_valid && word_failed && (checked_load || !load_pending)
                    && (state == STATE_WORD_CHECK || state == STATE_LABEL_CHECK
                        || state == STATE_LABEL_ERROR);
    begin_training   = !calibration_lost
                    && ((state == STATE_WAIT_CAL && phase_ok && !prbs_mode)
                        || (mode_change && !prbs_mode) || (!mode_change && lock_lost));
    begin_prbs       = !calibration_lost
                    && ((state == STATE_WAIT_CAL && phase_ok && prbs_mode) || (mode_change && prbs_mode));

    // Blame the pair whose alignment frame last went missing while the other
    // pair showed its own, or whose frame never showed in the other pair's
    // eye scan. Without either the default is pair 0 after a full training
    // and then the pair not restarted last time, so a word check that fails
    // at once cannot retry the same good pair forever.
    if (checked_valid && eye_error[0])      blame_evidence = 1'b0;
    else if (checked_valid && eye_error[1]) blame_evidence = 1'b1;
    else                                    blame_evidence = blame;

    // A false candidate at another slip can place one pair on the wrong
    // crossing parity, and the evidence then blames the good pair at every
    // failure. After two restarts of one pair in a row the other pair is
    // restarted, so both candidate lists are searched.
    blame_pair = blame_repeats == 2'd2 && blame_evidence == last_blamed ? !blame_evidence : blame_evidence;

    restart_pair[0] = !calibration_lost && !mode_change && training_failed && !blame_pair;
    restart_pair[1] = !calibration_lost && !mode_change && training_failed && blame_pair;
  end

  // TRAINING AND LOCK
  scan_phase_t scan_phase;
  logic        scan_pair;
  logic        scan_both;
  logic        scan_up;
  logic        scan_failed;
  logic        scan_judged;
  logic        scan_seen;        // the reference pair showed its alignment frame in this scan
  logic [5:0]  scan_count;
  logic [6:0]  upper_edge;
  logic [5:0]  check_count;
  logic [2:0]  label_count;
  logic [1:0]  label_run;
  logic [2:0]  reset_wait;
  logic [4:0]  scan_step;        // tap of the scan step divided by 4
  logic [1:0]  scan_drive;       // the eye scan steps this pair
  logic [1:0]  centre_load;
  logic [7:0]  edge_sum;
  logic [6:0]  centre;           // between the upper edge and the lower edge being judged
  logic [4:0]  step_next;
  logic        searching;

  assign edge_sum  = 8'(upper_edge) + 8'({scan_step, 2'b00});
  assign centre    = 7'(edge_sum >> 1);
  assign step_next = scan_up ? scan_step + 5'd1 : scan_step - 5'd1;

  assign scan_drive[0] = state == STATE_EYE_SCAN && !scan_pair && scan_phase != SCAN_CENTRE;
  assign scan_drive[1] = state == STATE_EYE_SCAN && scan_pair && scan_phase != SCAN_CENTRE;
  assign searching     = state == STATE_SLIP_SEARCH && !calibration_lost && !mode_change;

  // PAIRS
  for (genvar p = 0; p < 2; p++) begin : g_pair
    link_pair u_pair (
      .clk(clk), .rst(rst),
      .start(begin_training), .prbs_start(begin_prbs), .restart(restart_pair[p]), .searching(searching),
      .crossing(checked_valid), .hit(hit[p]), .crossing_parity(checked_parity),
      .scan_drive(scan_drive[p]), .scan_step(scan_step),
      .centre_load(centre_load[p]), .centre(centre),
      .found(pair_found[p]), .frame_late(frame_late[p]), .found_parity(pair_parity[p]),
      .found_step(found_step[p]), .slip(slip[p]), .tap(tap[p]), .busy(pair_busy[p]),
      .delay_loadn(delay_loadn[p]), .delay_move(delay_move[p]),
      .delay_direction(delay_direction[p]), .alignwd(iddr_alignwd[p])
    );
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= STATE_RESET;
      reset_wait     <= '0;
      pair_delay     <= '0;
      centre_load    <= '0;
      align_parity   <= 1'b0;
      scan_phase     <= SCAN_NEXT;
      scan_pair      <= 1'b0;
      scan_both      <= 1'b0;
      scan_up        <= 1'b0;
      scan_failed    <= 1'b0;
      scan_judged    <= 1'b0;
      scan_seen      <= 1'b0;
      scan_count     <= '0;
      upper_edge     <= '0;
      scan_step      <= '0;
      check_count    <= '0;
      label_count    <= '0;
      label_run      <= '0;
      blame          <= 1'b0;
      last_blamed    <= 1'b0;
      blame_repeats  <= '0;
      load_pending   <= 1'b0;
      bcid_count     <= '0;
      orbit_known    <= 1'b0;
      wrap_allowed   <= 1'b0;
      window_fails   <= '0;
      fail_run       <= '0;
      label_seen     <= '0;
    end else begin
      centre_load <= '0;

      // BCID count, one step per crossing
      if (checked_valid) begin
        bcid_count   <= count_next;
        orbit_known  <= known_now;
        wrap_allowed <= !known_now && count_now[7:0] == 8'd235;
        if (checked_load) load_pending <= 1'b0;
        if (checking && label_word) label_seen <= label_value;
      end

      // Failure window while locked
      if (!link_locked) begin
        window_fails <= '0;
        fail_run     <= '0;
      end else if (checked_valid) begin
        window_fails <= window_fails + 6'(word_failed) - 6'(fail_history[255]);
        fail_run     <= !word_failed ? 2'd0 : fail_run == 2'd3 ? 2'd3 : fail_run + 2'd1;
      end

      // Link state
      if (calibration_lost) begin
        state <= STATE_WAIT_CAL;
      end else if (begin_training) begin
        state        <= STATE_SLIP_SEARCH;
        scan_pair    <= 1'b0;
        scan_both    <= 1'b1;
        blame        <= 1'b0;
        blame_repeats <= '0;
      end else if (begin_prbs) begin
        state <= STATE_PRBS;
      end else if (restart_pair != 2'b00) begin
        // Both pairs are scanned again, because the scan of the pair that
        // stays placed was judged against the pair that failed.
        state     <= STATE_SLIP_SEARCH;
        scan_pair <= 1'b0;
        scan_both <= 1'b1;
        blame     <= !blame_pair;
        last_blamed   <= blame_pair;
        blame_repeats <= blame_pair != last_blamed ? 2'd1 : blame_repeats == 2'd2 ? 2'd2 : blame_repeats + 2'd1;
      end else begin
        case (state)
          STATE_RESET: begin
            reset_wait <= reset_wait + 3'd1;
            if (reset_wait == 3'd7) state <= STATE_WAIT_CAL;
          end

          STATE_SLIP_SEARCH: begin
            if (pair_found == 2'b11) begin
              // Pairs found a crossing apart: the pair with frame A at the B
              // edge is the earlier one and is held back.
              pair_delay[0] <= pair_parity[0] != pair_parity[1] && !frame_late[0] && frame_late[1];
              pair_delay[1] <= pair_parity[0] != pair_parity[1] && frame_late[0] && !frame_late[1];
              align_parity  <= pair_parity[0] ^ (pair_parity[0] != pair_parity[1] && !frame_late[0] && frame_late[1]);
              state         <= STATE_EYE_SCAN;
              scan_phase    <= SCAN_NEXT;
              scan_up       <= 1'b1;
              scan_step     <= found_step[scan_pair];
            end
          end

          STATE_EYE_SCAN: begin
            case (scan_phase)
              SCAN_NEXT: begin
                if (scan_up ? scan_step == 5'd31 : scan_step <= 5'd1) begin
                  if (scan_up) begin
                    upper_edge <= 7'd127;
                    scan_up    <= 1'b0;
                    scan_step  <= found_step[scan_pair];
                  end else begin
                    scan_step              <= '0;
                    centre_load[scan_pair] <= 1'b1;
                    scan_phase             <= SCAN_CENTRE;
                  end
                end else begin
                  scan_step  <= step_next;
                  scan_phase <= SCAN_WAIT;
                end
              end
              SCAN_WAIT: if (!pair_busy[scan_pair]) begin
                scan_count  <= '0;
                scan_failed <= 1'b0;
                scan_judged <= 1'b0;
                scan_phase  <= SCAN_COUNT;
              end
              SCAN_COUNT: if (checked_valid) begin
                if (eye_error[scan_pair]) scan_failed <= 1'b1;
                if (eye_judged[scan_pair]) scan_judged <= 1'b1;
                if (eye_judged[scan_pair]) scan_seen <= 1'b1;
                scan_count <= scan_count + 6'd1;
                if (scan_count[3:0] == 4'd15 && (scan_judged || eye_judged[scan_pair] || scan_count[5:4] == 2'd3))
                  scan_phase <= SCAN_DECIDE;
              end
              SCAN_DECIDE: begin
                // A step that judged no alignment IDLE word in its 16
                // crossings counts on for up to 64, and then counts as an
                // error. The other pair samples badly in that case, and a
                // blind scan would otherwise open to the full tap range.
                if (!scan_failed && scan_judged && !delay_cflag[scan_pair]) begin
                  scan_phase <= SCAN_NEXT;
                end else if (scan_up) begin
                  upper_edge <= {scan_step, 2'b00};
                  scan_up    <= 1'b0;
                  scan_step  <= found_step[scan_pair];
                  scan_phase <= SCAN_NEXT;
                end else begin
                  centre_load[scan_pair] <= 1'b1;
                  scan_phase             <= SCAN_CENTRE;
                end
              end
              default: if (!centre_load[scan_pair] && !pair_busy[scan_pair]) begin
                // A scan that never saw the other pair's alignment frame
                // counts as a failure of that pair's frame A.
                if (!scan_seen) blame <= !scan_pair;
                scan_seen <= 1'b0;
                if (scan_both) begin
                  scan_pair  <= 1'b1;
                  scan_both  <= 1'b0;
                  scan_up    <= 1'b1;
                  scan_step  <= found_step[1];
                  scan_phase <= SCAN_NEXT;
                end else begin
                  state        <= STATE_WORD_CHECK;
                  load_pending <= 1'b1;
                  check_count  <= '0;
                  label_count  <= '0;
                end
              end
            endcase
          end

          STATE_WORD_CHECK: begin
            if (checked_valid && (checked_load || !load_pending)) begin
              blame <= blame_pair;
              if (check_count != 6'd32) check_count <= check_count + 6'd1;
              if (label_word && label_count != 3'd4) label_count <= label_count + 3'd1;
            end else if (check_count == 6'd32 && label_count == 3'd4) begin
              state     <= STATE_LABEL_CHECK;
              label_run <= '0;
            end
          end

          STATE_LABEL_CHECK, STATE_LABEL_ERROR: begin
            if (checked_valid) begin
              blame <= blame_pair;
              if (label_error) begin
                state     <= STATE_LABEL_ERROR;
                label_run <= '0;
              end else if (label_word) begin
                label_run <= label_run + 2'd1;
                if (label_run == 2'd3) state <= STATE_LOCKED;
              end
            end
          end

          default: ;
        endcase
      end
    end
  end

  // PRBS CHECK
  // A checker starts only once its pair's delay tap is still. PRBS mode
  // returns the tap to the last eye centre, and a training that the mode cut
  // short may have left it anywhere, so the sample point would otherwise
  // sweep across a bit edge while the errors are counted.
  logic [1:0][2:0] prbs_pair_errors;
  logic [3:0] prbs_errors;

  for (genvar p = 0; p < 2; p++) begin : g_prbs
    prbs7_check u_prbs (
      .clk(clk), .rst(rst), .run(state == STATE_PRBS && !mode_change && !pair_busy[p]),
      .bits(pair_bits[p]), .error_count(prbs_pair_errors[p])
    );
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) prbs_errors <= '0;
    else     prbs_errors <= 4'(prbs_pair_errors[0]) + 4'(prbs_pair_errors[1]);
  end

  // COUNTERS
  logic count_parity;
  logic count_type;
  logic count_bcid;
  logic count_label;
  logic count_loss;
  logic count_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count_parity <= 1'b0;
      count_type   <= 1'b0;
      count_bcid   <= 1'b0;
      count_label  <= 1'b0;
      count_loss   <= 1'b0;
      count_word   <= 1'b0;
    end else begin
      count_parity <= checked_valid && link_locked && parity_error;
      count_type   <= checked_valid && link_locked && type_error;
      count_bcid   <= checked_valid && link_locked && bcid_error;
      count_label  <= checked_valid && label_error
                   && (state == STATE_LABEL_CHECK || state == STATE_LOCKED
                       || state == STATE_LABEL_ERROR);
      count_loss   <= lock_lost || (calibration_lost && link_locked);
      count_word   <= checked_valid && link_locked;
    end
  end

  link_counters u_counters (
    .clk(clk), .rst(rst),
    .parity_error(count_parity), .type_error(count_type), .bcid_error(count_bcid),
    .label_error(count_label), .lock_loss(count_loss), .prbs_errors(prbs_errors),
    .word(count_word),
    .snap_req_toggle(snap_req_toggle), .snap_done_toggle(snap_done_toggle),
    .snap_parity_errors(snap_parity_errors), .snap_type_errors(snap_type_errors),
    .snap_bcid_errors(snap_bcid_errors), .snap_label_errors(snap_label_errors),
    .snap_lock_losses(snap_lock_losses), .snap_prbs_errors(snap_prbs_errors),
    .snap_words(snap_words)
  );

  // STATUS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      link_status <= '0;
      locked      <= 1'b0;
    end else begin
      link_status <= {frame_late[1], slip[1], frame_late[0], slip[0],
                      1'b0, tap[1], 1'b0, tap[0],
                      orbit_known, state == STATE_PRBS, state == STATE_LABEL_ERROR,
                      link_locked, state};
      locked      <= link_locked;
    end
  end

endmodule
