// Bit recovery of a group of output pairs, re-centred on the edges of the tracked pairs.
`timescale 1ns/1fs

module pair_rx #(
  parameter int              PAIRS = 1,
  parameter logic [PAIRS-1:0] TRACK = '1       // pairs whose edges re-centre the sampler
) (
  input logic [PAIRS-1:0] pins
);

  import tb_pkg::*;

  longint edge_fs;          // last transition of a tracked pair
  bit     edge_seen;

  function automatic longint now_fs();
    real now;
    now = $realtime;
    return longint'(now * 1e6);
  endfunction

  task automatic wait_until(longint target_fs);
    real delay;
    longint now;
    now = now_fs();
    if (target_fs > now) begin
      delay = real'(target_fs - now) * 1e-6;
      #(delay);
    end
  endtask

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_track
    if (TRACK[pair]) begin : g_edge
      always @(posedge pins[pair] or negedge pins[pair]) begin
        edge_fs = now_fs();
        edge_seen = 1;
      end
    end
  end

  // SAMPLING
  // Samples stay in the middle of the bit by re-centring on every tracked
  // edge and run free between edges, which also follows the osc time base
  // while ttc is lost.
  bit     started = 0;
  longint sample_fs;
  longint previous_fs;

  // Waits for the middle of the next bit and returns the pins there with the
  // start time of that bit.
  task automatic next_bit(output logic [PAIRS-1:0] sample, output longint start_fs);
    longint bits_since_edge;
    if (!started) begin
      wait (edge_seen);
      previous_fs = now_fs();
      sample_fs = previous_fs + UI_FS / 2;
      started = 1;
    end

    wait_until(sample_fs);
    if (edge_fs > previous_fs) begin
      bits_since_edge = (sample_fs - edge_fs) / UI_FS;
      start_fs = edge_fs + bits_since_edge * UI_FS;
    end else begin
      bits_since_edge = -1;
      start_fs = sample_fs - UI_FS / 2;
    end
    sample = pins;

    previous_fs = sample_fs;
    if (bits_since_edge >= 0) sample_fs = edge_fs + (bits_since_edge + 1) * UI_FS + UI_FS / 2;
    else sample_fs = sample_fs + UI_FS;
  endtask

endmodule
