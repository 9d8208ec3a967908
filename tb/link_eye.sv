// Eye check of one link pair: the trained delay tap against the eye that its arrival phase gives.
`timescale 1ns/1fs

module link_eye #(
  parameter int LINK = 0,
  parameter int PAIR = 0
) (
  input  bit         enabled,
  input  longint     insertion_fs,      // pin to tap chain, as set in the DELAYF
  input  logic       pin,
  input  logic       sample_clk,        // edge clock of the IDDR71B, both edges sample
  input  logic       locked,
  input  int         tap,               // tap in force in the DELAYF
  input  logic [6:0] status_tap,        // tap field of LINK_STATUS
  input  logic [4:0] start_step,        // search round where the slip search found the pair, tap / 4
  output int         checks
);

  import tb_pkg::*;

  // Figures of the DELAYF and IDDR71B models
  localparam longint TAP_FS    = 25_000;
  localparam longint WINDOW_FS = 60_000;
  localparam int     LAST_TAP  = 127;

  // Eye scan of the specification
  localparam int STEP      = 4;
  localparam int LAST_STEP = 124;        // highest tap a step reaches, 127 is then the edge

  // The 4-tap steps place each edge up to 3 taps beyond the last clean tap,
  // or on it at tap 0 or 127, and the centre is rounded down, so a scan that
  // starts on a clean tap ends within 2.5 taps of the middle of the clean
  // taps. A start inside the window puts the edge on its own side at the
  // next step, up to 9 taps beyond the last clean tap, which allows 5 taps.
  // Both are kept in half taps.
  localparam int CENTRE_HALF_TAPS        = 5;
  localparam int WINDOW_START_HALF_TAPS  = 10;

  function automatic longint now_fs();
    real now;
    now = $realtime;
    return longint'(now * 1e6);
  endfunction

  // MEASURED PHASE
  // Every transition of the pair sits on the same phase of the sample
  // edges, because the bits and the edge clock are both whole UI apart.
  longint pin_edge_fs;
  longint sample_edge_fs;

  // Time from a sample edge to a data edge through the given tap. The pin
  // edge is taken after the sample edge, so it is never negative, and its
  // whole UI count tells which bit the sample edge takes.
  function automatic longint arrival_fs(int delay_tap);
    return pin_edge_fs + insertion_fs + longint'(delay_tap) * TAP_FS - sample_edge_fs;
  endfunction

  function automatic longint phase_fs(int delay_tap);
    return arrival_fs(delay_tap) % UI_FS;
  endfunction

  function automatic longint eye_of(int delay_tap);
    return arrival_fs(delay_tap) / UI_FS;
  endfunction

  // The IDDR71B samples a random bit when a data edge lies from 60 ps before
  // a sample edge up to, but not including, 60 ps after it.
  function automatic bit clean(int delay_tap);
    longint phase;
    phase = phase_fs(delay_tap);
    return phase >= WINDOW_FS && phase < UI_FS - WINDOW_FS;
  endfunction

  // A step fails inside the window, and beyond it, where the sample edge
  // takes another bit than the one the slip was found on.
  function automatic bit step_fails(int delay_tap, longint eye);
    return !clean(delay_tap) || eye_of(delay_tap) != eye;
  endfunction

  function automatic int scan_centre(int start, longint eye);
    int upper, lower;
    upper = LAST_TAP;
    for (int step_tap = start + STEP; step_tap <= LAST_STEP; step_tap += STEP)
      if (step_fails(step_tap, eye)) begin
        upper = step_tap;
        break;
      end
    lower = 0;
    for (int step_tap = start - STEP; step_tap >= STEP; step_tap -= STEP)
      if (step_fails(step_tap, eye)) begin
        lower = step_tap;
        break;
      end
    return (upper + lower) / 2;
  endfunction

  // CHECK AT EVERY LOCK
  // The phase is taken from the next sample edge and the next pin edge after
  // the lock, which holds as long as the pair does not drift.
  initial begin
    int     trained, reported, start, expected, other, eye_low, eye_high, tolerance;
    longint crossing, offset_fs;
    bit     rule_ok, centred;

    checks = 0;
    forever begin
      @(posedge locked);
      if (!enabled) continue;
      crossing = nearest_crossing(now_fs());
      trained = tap;
      reported = int'(status_tap);
      start = STEP * int'(start_step);
      @(posedge sample_clk or negedge sample_clk);
      sample_edge_fs = now_fs();
      @(posedge pin or negedge pin);
      pin_edge_fs = now_fs();

      // The scan starts at the tap of the search round that found the pair.
      // That is 64 unless tap 64 samples inside the window or a failed word
      // check sent the search on to a later round. A search that passes
      // inside the window on random bits may have found the slip of the bit
      // on either side of it.
      expected = scan_centre(start, eye_of(start));
      other = expected;
      if (!clean(start))
        other = scan_centre(start, phase_fs(start) < WINDOW_FS ? eye_of(start) - 1 : eye_of(start) + 1);
      rule_ok = trained == expected || trained == other;

      eye_low = trained;
      while (eye_low > 0 && clean(eye_low - 1)) eye_low--;
      eye_high = trained;
      while (eye_high < LAST_TAP && clean(eye_high + 1)) eye_high++;
      tolerance = clean(start) ? CENTRE_HALF_TAPS : WINDOW_START_HALF_TAPS;
      centred = clean(trained) && (2 * trained - eye_low - eye_high <= tolerance)
                               && (eye_low + eye_high - 2 * trained <= tolerance);

      // Positive when the sample edge lies late in the bit
      offset_fs = UI_FS / 2 - phase_fs(trained);

      $display("eye link %0d pair %0d crossing %0d: tap %0d, register %0d, scan from tap %0d gives %0d or %0d, start %s, clean taps %0d to %0d, sample %s ps from the bit centre",
               LINK, PAIR, crossing, trained, reported, start, expected, other, clean(start) ? "clean" : "in the window",
               eye_low, eye_high, $sformatf("%0.1f", real'(offset_fs) / 1000.0));
      check(reported == trained, $sformatf("eye link %0d pair %0d crossing %0d: LINK_STATUS tap %0d is the DELAYF tap %0d",
                                           LINK, PAIR, crossing, reported, trained));
      check(rule_ok, $sformatf("eye link %0d pair %0d crossing %0d: tap %0d is the eye scan result %0d or %0d from tap %0d",
                               LINK, PAIR, crossing, trained, expected, other, start));
      check(centred, $sformatf("eye link %0d pair %0d crossing %0d: tap %0d lies within %0d half taps of the middle of the clean taps %0d to %0d",
                               LINK, PAIR, crossing, trained, tolerance, eye_low, eye_high));
      checks++;
    end
  end

endmodule
