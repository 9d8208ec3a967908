`timescale 1ns/1fs
// Unit test of the CLKDIVF model.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module tb_clkdivf;

  `include "prim_check.svh"

  localparam longint HALF = 1_782_150;   // edge clock half period, fs

  logic edge_clock = 1'b0;
  always #1.78215 edge_clock = !edge_clock;

  logic reset_frame = 1'b1;
  logic align_frame = 1'b0;
  logic reset_half = 1'b1;
  logic align_half = 1'b0;
  wire  frame;
  wire  half;

  CLKDIVF #(.DIV("3.5")) divide_frame (.CLKI(edge_clock), .RST(reset_frame), .ALIGNWD(align_frame), .CDIVX(frame));
  CLKDIVF #(.DIV("2.0")) divide_half (.CLKI(edge_clock), .RST(reset_half), .ALIGNWD(align_half), .CDIVX(half));

  clock_probe probe_edge (.clk(edge_clock));
  clock_probe probe_frame (.clk(frame));
  clock_probe probe_half (.clk(half));

  // EDGE LOG
  // Times and polarities of the divider edges, for the slip checks.
  longint frame_edges [64];
  bit     frame_levels [64];
  int     frame_count = 0;
  bit     frame_logging = 1'b0;

  always @(frame)
    if (frame_logging && frame_count < 64) begin
      frame_edges[frame_count] = now_fs();
      frame_levels[frame_count] = frame;
      frame_count = frame_count + 1;
    end

  longint half_edges [64];
  bit     half_levels [64];
  int     half_count = 0;
  bit     half_logging = 1'b0;

  always @(half)
    if (half_logging && half_count < 64) begin
      half_edges[half_count] = now_fs();
      half_levels[half_count] = half;
      half_count = half_count + 1;
    end

  longint half_first_rise = 0;
  always @(posedge half)
    if (half_first_rise < 0)
      half_first_rise = now_fs();

  function automatic longint positive_modulo(input longint value, input longint divisor);
    longint result;
    result = value % divisor;
    return (result < 0) ? result + divisor : result;
  endfunction

  // SEQUENCE
  bit     frame_phase_seen [7];
  bit     half_phase_seen [2];
  int     distinct;
  longint release_edge;
  longint start_steps;
  longint grid;
  longint half_grid;
  longint sample_edge;
  longint shift;
  bit     polarity_alternates;
  bit     last_polarity;
  longint signature = 0;
  longint frame_period;

  initial begin
    frame_period = 7 * HALF + (mutate ? 64'd1 : 64'd0);

    // Random start: release both dividers 70 times at the same point of the
    // edge clock and record where the first rising edge falls.
    for (int release_count = 0; release_count < 70; release_count++) begin
      @(posedge edge_clock);
      #0.3;
      reset_frame = 1'b1;
      reset_half = 1'b1;
      #0.001;
      check(frame === 1'b0 && half === 1'b0, "CDIVX low in reset");
      repeat (5) @(posedge edge_clock);
      #0.3;
      reset_frame = 1'b0;
      reset_half = 1'b0;
      half_first_rise = -1;
      @(edge_clock);
      release_edge = now_fs();
      wait (frame === 1'b1);
      #0.001;
      check(probe_frame.last_fall < release_edge, "DIV 3.5 low from release to its first rising edge");
      start_steps = (probe_frame.last_rise - release_edge) / HALF;
      check(probe_frame.last_rise == release_edge + start_steps * HALF && start_steps >= 0 && start_steps < 7,
            $sformatf("DIV 3.5 starts on one of the first 7 edges after release (%0d)", start_steps));
      if (start_steps >= 0 && start_steps < 7)
        frame_phase_seen[int'(start_steps)] = 1'b1;
      signature = signature * 7 + start_steps;
      wait (half_first_rise >= 0);
      start_steps = (half_first_rise - release_edge) / HALF;
      check(half_first_rise == release_edge + start_steps * HALF && (start_steps == 1 || start_steps == 3),
            $sformatf("DIV 2.0 starts on one of the first 2 rising edges after release (%0d)", start_steps));
      if (start_steps == 1 || start_steps == 3)
        half_phase_seen[int'(start_steps / 2)] = 1'b1;
    end
    distinct = 0;
    for (int index = 0; index < 7; index++)
      distinct = distinct + int'(frame_phase_seen[index]);
    check(distinct == 7, $sformatf("DIV 3.5 takes all 7 start phases in 70 releases (%0d)", distinct));
    check(half_phase_seen[0] && half_phase_seen[1], "DIV 2.0 takes both start phases");

    // Shape: period, high time and the polarity of the edge clock at each
    // rising edge
    probe_frame.start_check(frame_period);
    probe_half.start_check(4 * HALF);
    polarity_alternates = 1'b1;
    @(posedge frame);
    #0.001;
    last_polarity = edge_clock;
    repeat (20) begin
      @(posedge frame);
      #0.001;
      if (edge_clock === last_polarity)
        polarity_alternates = 1'b0;
      last_polarity = edge_clock;
      check(probe_edge.last_rise == probe_frame.last_rise || probe_edge.last_fall == probe_frame.last_rise,
            "DIV 3.5 rising edge on an edge clock edge");
    end
    @(negedge frame);
    #0.001;
    check(probe_frame.last_fall - probe_frame.last_rise == 4 * HALF, "DIV 3.5 high for 2 edge clock periods");
    check(polarity_alternates, "DIV 3.5 rises on rising and falling edge clock edges in turn");
    check(probe_frame.periods_checked >= 20 && probe_frame.periods_wrong == 0,
          $sformatf("DIV 3.5 period is 3.5 edge clock periods (%0d of %0d wrong)",
                    probe_frame.periods_wrong, probe_frame.periods_checked));
    check(probe_half.periods_checked >= 20 && probe_half.periods_wrong == 0, "DIV 2.0 period is 2 edge clock periods");
    check(probe_edge.last_rise == probe_half.last_rise || probe_half.last_rise < probe_edge.last_rise,
          "DIV 2.0 rises on rising edges");
    probe_frame.start_check(0);
    probe_half.start_check(0);

    // Slip: ALIGNWD rises after a falling edge, is first seen high at the
    // next rising edge and stays high for 5 frames. Every divider edge after
    // that sample moves by exactly one edge clock period, once.
    @(posedge half);
    half_grid = now_fs();
    @(posedge frame);
    grid = now_fs();
    frame_count = 0;
    half_count = 0;
    frame_logging = 1'b1;
    half_logging = 1'b1;
    repeat (3) @(posedge frame);
    @(negedge edge_clock);
    #0.3;
    align_frame = 1'b1;
    align_half = 1'b1;
    @(posedge edge_clock);
    sample_edge = now_fs();
    repeat (5) @(posedge frame);
    align_frame = 1'b0;
    align_half = 1'b0;
    repeat (5) @(posedge frame);
    frame_logging = 1'b0;
    half_logging = 1'b0;
    for (int index = 0; index < frame_count; index++) begin
      shift = (frame_edges[index] > sample_edge) ? 2 * HALF : 0;
      check(positive_modulo(frame_edges[index] - grid - shift, 7 * HALF) == (frame_levels[index] ? 0 : 4 * HALF),
            $sformatf("DIV 3.5 edge %0d on the grid, moved by %0d fs after the ALIGNWD sample", index, shift));
    end
    for (int index = 0; index < half_count; index++) begin
      shift = (half_edges[index] > sample_edge) ? 2 * HALF : 0;
      check(positive_modulo(half_edges[index] - half_grid - shift, 4 * HALF) == (half_levels[index] ? 0 : 2 * HALF),
            $sformatf("DIV 2.0 edge %0d moved by %0d fs after the ALIGNWD sample", index, shift));
    end
    check(frame_count >= 20 && half_count >= 40, "slip edges logged");

    $display("signature %h", signature);
    finish_test();
  end

  initial begin
    #20_000;
    $display("FAIL time-out");
    $fatal(1, "tb_clkdivf: time-out");
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
