`timescale 1ns/1fs
// Unit test of the IDDR71B model.
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module tb_iddr71b;

  `include "prim_check.svh"

  localparam longint HALF = 1_782_150;   // one bit, fs

  task automatic wait_until(input longint target);
    real delay_ns;
    delay_ns = real'(target - now_fs()) * 1.0e-6;
    if (delay_ns > 0.0)
      #(delay_ns);
  endtask

  // DIRECT CLOCKS
  // Edge i of the edge clock is at i half periods. SCLK rises on every edge
  // i that is a multiple of 7.
  logic   edge_clock = 1'b0;
  logic   frame_clock = 1'b0;
  longint half_count = 0;

  always begin
    #1.78215;
    half_count = half_count + 1;
    edge_clock = !edge_clock;
    frame_clock = (half_count % 7) < 4;
  end

  // DIRECT DATA
  // Bit i of a PRBS-7 stream is on D from edge i plus a signed offset, so
  // the sample at edge i is bit i for a negative offset and bit i-1 for a
  // positive one.
  logic   stream [4096];
  longint offset = -400_000;
  logic   data = 1'b0;

  initial begin
    logic [6:0] state;
    state = 7'h7f;
    for (int index = 0; index < 4096; index++) begin
      stream[index] = state[6];
      state = {state[5:0], state[6] ^ state[5]};
    end
  end

  always begin : driver
    longint index;
    index = (now_fs() - offset) / HALF + 1;
    wait_until(index * HALF + offset);
    data = stream[int'(index % 4096)];
  end

  // ALIGNWD comes from a register on SCLK, as in the receiver logic.
  logic reset = 1'b1;
  logic align = 1'b0;
  logic align_request = 1'b0;

  always @(posedge frame_clock)
    align <= align_request;
  wire [6:0] word;

  IDDR71B capture (
    .D(data), .SCLK(frame_clock), .ECLK(edge_clock), .RST(reset), .ALIGNWD(align),
    .Q6(word[6]), .Q5(word[5]), .Q4(word[4]), .Q3(word[3]), .Q2(word[2]), .Q1(word[1]), .Q0(word[0])
  );

  // Expected sample at edge i for the current offset
  function automatic logic sample(input longint index);
    return (offset < 0) ? stream[int'(index % 4096)] : stream[int'((index + 4095) % 4096)];
  endfunction

  // Expected word at the SCLK edge on edge i with a slip count: Q0 holds the
  // earliest bit.
  function automatic logic [6:0] expected_word(input longint index, input longint slip);
    logic [6:0] value;
    for (int position = 0; position < 7; position++)
      value[mutate ? 6 - position : position] = sample(index - slip - 6 + longint'(position));
    return value;
  endfunction

  // Reads the word 1 ns after an SCLK edge and returns the edge index.
  task automatic next_word(output longint index, output logic [6:0] value);
    @(posedge frame_clock);
    index = half_count;
    #1;
    value = word;
  endtask

  // Counts, over 50 words, how the samples that fall on a D edge resolve.
  task automatic window_run(input longint new_offset, output int edges, output int took_new,
                            output int steady_wrong);
    longint     index;
    logic [6:0] value;
    offset = new_offset;
    repeat (3) @(posedge frame_clock);
    edges = 0;
    took_new = 0;
    steady_wrong = 0;
    repeat (50) begin
      next_word(index, value);
      for (int position = 0; position < 7; position++) begin
        longint edge_index;
        logic   newer;
        logic   older;
        edge_index = index - 6 + longint'(position);
        newer = stream[int'(edge_index % 4096)];
        older = stream[int'((edge_index + 4095) % 4096)];
        if (newer != older) begin
          edges = edges + 1;
          if (value[position] == newer)
            took_new = took_new + 1;
        end else if (value[position] != newer) begin
          steady_wrong = steady_wrong + 1;
        end
      end
    end
  endtask

  // LOOPBACK
  // PLL L and a CLKDIVF make the clocks, an ODDR71B sends a PRBS word
  // stream, a DELAYF delays it and a second IDDR71B takes it back.
  logic ref_clk = 1'b0;
  always #12.47505 ref_clk = !ref_clk;

  wire pll_edge;
  wire pll_lock;
  wire link_edge;
  wire link_frame;
  logic divider_reset = 1'b1;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OS2"), .CLKOP_DIV(2),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(14)
  ) pll (
    .CLKI(ref_clk), .CLKFB(1'b0), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_edge), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  ECLKSYNCB edge_sync (.ECLKI(pll_edge), .STOP(1'b0), .ECLKO(link_edge));
  CLKDIVF #(.DIV("3.5")) frame_divider (.CLKI(link_edge), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(link_frame));

  // The sender's words are a PRBS word stream sent with its boundary a
  // number of bits off the SCLK edge, so that the receiver has to slip.
  logic [6:0] tx_word = '0;
  logic [6:0] true_words [8192];
  logic [6:0] rx_history [8192];
  int         frames = 0;
  int         bit_offset;
  wire  [6:0] rx_word;
  wire        serial;
  wire        delayed;
  logic       link_reset = 1'b1;
  logic       link_align = 1'b0;
  logic       link_align_request = 1'b0;
  logic       tap_load_n = 1'b1;
  logic       tap_move = 1'b0;
  logic       tap_down = 1'b0;

  initial begin
    logic [6:0] state;
    state = 7'h35;
    for (int index = 0; index < 8192; index++) begin
      true_words[index] = {state[2:0], state[6:3]};
      state = {state[5:0], state[6] ^ state[5]};
    end
    bit_offset = 1 + int'(next_random() % 6);
  end

  // Bit p of the serializer word of frame g is bit 7g - offset + p of the
  // stream, with bit 0 of each true word sent first.
  function automatic logic [6:0] sent_word(input int frame);
    logic [6:0] value;
    for (int position = 0; position < 7; position++)
      value[position] = (position >= bit_offset)
                        ? true_words[frame % 8192][position - bit_offset]
                        : true_words[(frame + 8191) % 8192][7 - bit_offset + position];
    return value;
  endfunction

  // Frame register: the deserializer word seen at frame f is logged under f,
  // and the serializer word for frame f+1 is set up.
  always @(posedge link_frame) begin
    link_align <= link_align_request;
    rx_history[frames % 8192] = rx_word;
    frames = frames + 1;
    tx_word <= sent_word(frames);
  end

  ODDR71B transmit (
    .SCLK(link_frame), .ECLK(link_edge), .RST(link_reset),
    .D6(tx_word[6]), .D5(tx_word[5]), .D4(tx_word[4]), .D3(tx_word[3]),
    .D2(tx_word[2]), .D1(tx_word[1]), .D0(tx_word[0]), .Q(serial)
  );

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(36)) line_delay (
    .A(serial), .LOADN(tap_load_n), .MOVE(tap_move), .DIRECTION(tap_down), .Z(delayed), .CFLAG()
  );

  IDDR71B receive (
    .D(delayed), .SCLK(link_frame), .ECLK(link_edge), .RST(link_reset), .ALIGNWD(link_align),
    .Q6(rx_word[6]), .Q5(rx_word[5]), .Q4(rx_word[4]), .Q3(rx_word[3]),
    .Q2(rx_word[2]), .Q1(rx_word[1]), .Q0(rx_word[0])
  );

  // Number of mismatches between the received words and the sent words
  // delayed by lag frames, over the last count frames.
  function automatic int mismatches(input int lag, input int count);
    int wrong;
    wrong = 0;
    for (int index = frames - count; index < frames; index++)
      if (rx_history[index % 8192] != true_words[(index - lag) % 8192])
        wrong = wrong + 1;
    return wrong;
  endfunction

  task automatic frames_wait(input int count);
    repeat (count) @(posedge link_frame);
  endtask

  task automatic tap_step(input logic down);
    @(posedge link_frame);
    #1;
    tap_down = down;
    @(posedge link_frame);
    #1;
    tap_move = 1'b1;
    @(posedge link_frame);
    #1;
    tap_move = 1'b0;
  endtask

  // SEQUENCE
  longint     index;
  logic [6:0] value;
  int         wrong;
  int         edges;
  int         took_new;
  int         steady_wrong;
  int         found_lag;
  int         found_slips;
  int         tap_errors [128];
  bit         eye_clean;
  int         eye_low;
  int         eye_high;
  bit         edges_dirty;
  longint     signature = 0;

  initial begin
    // Direct drive: order, window and slip
    repeat (3) @(posedge frame_clock);
    #1;
    check(word === 7'd0, "Q cleared in reset");
    reset = 1'b0;

    wrong = 0;
    repeat (2) @(posedge frame_clock);
    repeat (40) begin
      next_word(index, value);
      if (value !== expected_word(index, 0))
        wrong = wrong + 1;
    end
    check(wrong == 0, $sformatf("words with Q0 the earliest bit, D stable (%0d of 40 wrong)", wrong));

    // ALIGNWD: a rise first seen at SCLK edge k shifts the word from edge
    // k+1 on by one bit, once; seven slips come back to the start.
    for (longint slip = 1; slip <= 7; slip++) begin
      @(posedge frame_clock);
      #1;
      align_request = 1'b1;
      @(posedge frame_clock);
      #1;
      align_request = 1'b0;
      next_word(index, value);
      check(value === expected_word(index, slip - 1), $sformatf("word at the ALIGNWD sample edge keeps slip %0d", slip - 1));
      wrong = 0;
      repeat (10) begin
        next_word(index, value);
        if (value !== expected_word(index, slip % 7))
          wrong = wrong + 1;
      end
      check(wrong == 0, $sformatf("words after the slip take slip %0d (%0d of 10 wrong)", slip % 7, wrong));
    end

    // Sampling window: D edges 60 ps or closer to an edge clock edge give
    // random samples, farther ones none.
    window_run(-400_000, edges, took_new, steady_wrong);
    check(took_new == edges && steady_wrong == 0 && edges > 100, "D edge 400 ps before the clock edge: new bit");
    window_run(-61_000, edges, took_new, steady_wrong);
    check(took_new == edges && steady_wrong == 0, "D edge 61 ps before: new bit");
    window_run(60_000, edges, took_new, steady_wrong);
    check(took_new == 0 && steady_wrong == 0, "D edge 60 ps after: old bit");
    window_run(400_000, edges, took_new, steady_wrong);
    check(took_new == 0 && steady_wrong == 0, "D edge 400 ps after: old bit");
    window_run(-60_000, edges, took_new, steady_wrong);
    check(took_new > edges / 5 && took_new < edges * 4 / 5 && steady_wrong == 0,
          $sformatf("D edge 60 ps before: random (%0d of %0d new)", took_new, edges));
    window_run(0, edges, took_new, steady_wrong);
    check(took_new > edges / 5 && took_new < edges * 4 / 5 && steady_wrong == 0,
          $sformatf("D edge on the clock edge: random (%0d of %0d new)", took_new, edges));
    window_run(59_000, edges, took_new, steady_wrong);
    check(took_new > edges / 5 && took_new < edges * 4 / 5 && steady_wrong == 0,
          $sformatf("D edge 59 ps after: random (%0d of %0d new)", took_new, edges));
    signature = longint'(took_new);

    // Reset clears Q and the slip count.
    offset = -400_000;
    @(posedge frame_clock);
    #1;
    align_request = 1'b1;
    @(posedge frame_clock);
    #1;
    align_request = 1'b0;
    repeat (3) @(posedge frame_clock);
    #3;
    reset = 1'b1;
    #0.001;
    check(word === 7'd0, "Q cleared at once by RST");
    repeat (2) @(posedge frame_clock);
    #3;
    reset = 1'b0;
    repeat (2) @(posedge frame_clock);
    next_word(index, value);
    check(value === expected_word(index, 0), "slip count 0 after RST");

    // Loopback: wait for lock, start the divider and the gearboxes.
    wait (pll_lock === 1'b1);
    frames_wait(0);
    #5;
    divider_reset = 1'b0;
    frames_wait(4);
    link_reset = 1'b0;
    frames_wait(8);

    // Slip search: at most 6 slips find the lag at which every word matches.
    found_lag = -1;
    found_slips = -1;
    for (int slips = 0; slips < 7 && found_lag < 0; slips++) begin
      frames_wait(16);
      for (int lag = 1; lag <= 5; lag++)
        if (found_lag < 0 && mismatches(lag, 16) == 0) begin
          found_lag = lag;
          found_slips = slips;
        end
      if (found_lag < 0) begin
        #1;
        link_align_request = 1'b1;
        frames_wait(1);
        #1;
        link_align_request = 1'b0;
        frames_wait(3);
      end
    end
    check(found_lag > 0 && found_slips == 7 - bit_offset,
          $sformatf("loopback word %0d bits off recovered after %0d slips at a lag of %0d frames",
                    bit_offset, found_slips, found_lag));
    frames_wait(200);
    check(found_lag > 0 && mismatches(found_lag, 200) == 0, "loopback holds for 200 words at tap 36");

    // Eye scan: load tap 36, step down to 0, then up through every tap.
    @(posedge link_frame);
    #1;
    tap_load_n = 1'b0;
    @(posedge link_frame);
    #1;
    tap_load_n = 1'b1;
    for (int step = 0; step < 36; step++)
      tap_step(1'b1);
    for (int tap = 0; tap < 128; tap++) begin
      frames_wait(12);
      tap_errors[tap] = mismatches(found_lag, 8);
      if (tap == 1)
        for (int index = frames - 8; index < frames; index++)
          signature = signature * 131 + longint'(rx_history[index % 8192]);
      if (tap < 127)
        tap_step(1'b0);
    end
    eye_low = 36;
    while (eye_low > 0 && tap_errors[eye_low - 1] == 0)
      eye_low = eye_low - 1;
    eye_high = 36;
    while (eye_high < 127 && tap_errors[eye_high + 1] == 0)
      eye_high = eye_high + 1;
    $display("loopback: %0d bits off, %0d slips, lag %0d frames, error-free taps %0d to %0d",
             bit_offset, found_slips, found_lag, eye_low, eye_high);
    eye_clean = 1'b1;
    for (int tap = (mutate ? 2 : 3); tap <= 68; tap++)
      if (tap_errors[tap] != 0)
        eye_clean = 1'b0;
    check(eye_clean, "no error from tap 3 to tap 68 (75 ps to 1,700 ps from the launching edge)");
    edges_dirty = 1'b1;
    for (int tap = 69; tap < 128; tap++)
      if (tap_errors[tap] == 0)
        edges_dirty = 1'b0;
    check(edges_dirty, "errors from tap 69 up (sample within 60 ps of the next edge, or one bit late)");
    check(tap_errors[0] + tap_errors[1] + tap_errors[2] > 0, "errors at taps 0 to 2 (within 60 ps of the launching edge)");

    $display("signature %h", signature);
    finish_test();
  end

  initial begin
    #100_000;
    $display("FAIL time-out");
    $fatal(1, "tb_iddr71b: time-out");
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */
