// Slip search and delay control of one pair of a link.
module link_pair (
  input  logic       clk,
  input  logic       rst,

  input  logic       start,            // training from step 1
  input  logic       prbs_start,       // PRBS mode: back to the last eye centre
  input  logic       restart,          // go on from the next candidate
  input  logic       searching,        // link is in the slip search
  input  logic       crossing,         // one checked crossing
  input  logic [1:0] hit,              // frame A of frame 1 and frame 0 showed the alignment frame
  input  logic       crossing_parity,
  input  logic       scan_drive,       // the eye scan steps this pair
  input  logic [4:0] scan_step,
  input  logic       centre_load,
  input  logic [6:0] centre,

  output logic       found,
  output logic       frame_late,       // frame A leaves the IDDR71B at an A edge
  output logic       found_parity,     // crossing parity of its alignment frames
  output logic [4:0] found_step,       // tap of the search round divided by 4
  output logic [2:0] slip,
  output logic [6:0] tap,
  output logic       busy,

  output logic       delay_loadn,
  output logic       delay_move,
  output logic       delay_direction,
  output logic       alignwd
);

  localparam logic [1:0] SEARCH_WAIT   = 2'd0;
  localparam logic [1:0] SEARCH_WATCH  = 2'd1;
  localparam logic [1:0] SEARCH_DECIDE = 2'd2;
  localparam logic [1:0] SEARCH_FOUND  = 2'd3;

  // Tap of each round divided by 4: 64, 96, 32, 0
  function automatic logic [4:0] search_step(logic [1:0] round);
    case (round)
      2'd0:    return 5'd16;
      2'd1:    return 5'd24;
      2'd2:    return 5'd8;
      default: return 5'd0;
    endcase
  endfunction

  logic [1:0] phase;
  logic [5:0] window;
  logic [3:0] hits_frame0;
  logic [3:0] hits_frame1;
  logic [1:0] last_hit;
  logic [1:0] double_hit;               // second hit in consecutive crossings seen
  logic [1:0] single_double;            // first one seen
  logic [1:0] hit_parity;
  logic       frame_first;             // frame 0 of this slip was already taken
  logic [1:0] round;
  logic [2:0] slips_done;
  logic [1:0] next_round;
  logic [6:0] tap_target;
  logic [6:0] trained_tap;             // centre of the last eye scan
  logic       tap_load;
  logic       tap_slip;
  logic       take_frame0;
  logic       take_frame1;
  logic       advance;

  // CANDIDATE DECISION
  // A slip that has shown the alignment frame less than twice in the first 32
  // crossings is dropped there. The right slip shows it about 8 times by then
  // at the lowest IDLE density, so the search takes half as long.
  // One pair of hits in consecutive crossings is forgiven, because a cluster
  // next to an alignment IDLE word repeats the frame by chance (1 in 128).
  // A pattern that appears in every crossing shows many such pairs.
  assign take_frame0 = hits_frame0[3] && !double_hit[0] && !frame_first;
  assign take_frame1 = !take_frame0 && hits_frame1[3] && !double_hit[1];
  assign advance     = (searching && phase == SEARCH_DECIDE && !take_frame0 && !take_frame1)
                    || (restart && frame_late);
  assign next_round  = slips_done == 3'd6 ? round + 2'd1 : round;

  assign found      = phase == SEARCH_FOUND;
  assign found_step = search_step(round);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase        <= SEARCH_WAIT;
      window       <= '0;
      hits_frame0  <= '0;
      hits_frame1  <= '0;
      last_hit     <= '0;
      double_hit   <= '0;
      single_double <= '0;
      hit_parity   <= '0;
      frame_first  <= 1'b0;
      frame_late   <= 1'b0;
      found_parity <= 1'b0;
      round        <= '0;
      slips_done   <= '0;
      slip         <= '0;
      tap_target   <= '0;
      trained_tap  <= 7'd64;
      tap_load     <= 1'b0;
      tap_slip     <= 1'b0;
    end else begin
      tap_load <= 1'b0;
      tap_slip <= 1'b0;

      if (start) begin
        tap_load    <= 1'b1;
        tap_target  <= 7'd64;
        phase       <= SEARCH_WAIT;
        round       <= '0;
        slips_done  <= '0;
        frame_first <= 1'b0;
      end else begin
        // Watch window of 64 crossings
        if (searching) begin
          case (phase)
            SEARCH_WAIT: if (!busy) begin
              window      <= '0;
              hits_frame0 <= '0;
              hits_frame1 <= '0;
              last_hit    <= '0;
              double_hit  <= '0;
              single_double <= '0;
              phase       <= SEARCH_WATCH;
            end
            SEARCH_WATCH: if (crossing) begin
              if (hit[0] && !hits_frame0[3]) hits_frame0 <= hits_frame0 + 4'd1;
              if (hit[1] && !hits_frame1[3]) hits_frame1 <= hits_frame1 + 4'd1;
              if (hit[0]) hit_parity[0] <= crossing_parity;
              if (hit[1]) hit_parity[1] <= crossing_parity;
              single_double <= single_double | (hit & last_hit);
              double_hit    <= double_hit | (hit & last_hit & single_double);
              last_hit   <= hit;
              window     <= window + 6'd1;
              if (window == 6'd63 || (window == 6'd31 && hits_frame0 < 4'd2 && hits_frame1 < 4'd2))
                phase <= SEARCH_DECIDE;
            end
            SEARCH_DECIDE: if (take_frame0 || take_frame1) begin
              frame_late   <= take_frame1;
              found_parity <= take_frame1 ? hit_parity[1] : hit_parity[0];
              phase        <= SEARCH_FOUND;
            end
            default: ;
          endcase
        end

        // Next candidate: the other frame, or the next slip
        if (restart) begin
          phase      <= SEARCH_WAIT;
          tap_target <= {search_step(round), 2'b00};
          if (!frame_late) frame_first <= 1'b1;
        end
        if (advance) begin
          tap_slip    <= 1'b1;
          slip        <= slip == 3'd6 ? 3'd0 : slip + 3'd1;
          frame_first <= 1'b0;
          phase       <= SEARCH_WAIT;
          slips_done  <= slips_done == 3'd6 ? 3'd0 : slips_done + 3'd1;
          round       <= next_round;
          tap_target  <= {search_step(next_round), 2'b00};
        end

        if (centre_load) begin
          tap_target  <= centre;
          trained_tap <= centre;
        end
        if (prbs_start) tap_target <= trained_tap;
      end
    end
  end

  // DELAY LINE
  link_tap u_tap (
    .clk(clk), .rst(rst),
    .load(tap_load), .slip(tap_slip),
    .target(scan_drive ? {scan_step, 2'b00} : tap_target),
    .tap(tap), .busy(busy),
    .delay_loadn(delay_loadn), .delay_move(delay_move),
    .delay_direction(delay_direction), .alignwd(alignwd)
  );

endmodule
