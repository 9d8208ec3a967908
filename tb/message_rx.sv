// Sampler and slot finder for the nine decision message pairs.
`timescale 1ns/1fs

module message_rx (
  input logic [8:0] pins
);

  import board_pkg::*;
  import tb_pkg::*;

  // Statistics for the report
  int     framings;
  int     lost_framings;

  pair_rx #(.PAIRS(9), .TRACK(9'b1)) u_pairs (.pins(pins));

  // FRAMING STATE
  logic [13:0]  shift [9];
  longint       bit_start_fs [14];    // start of each of the last 14 bits
  longint       bit_count;
  bit           framed;
  int           frame_phase;
  int           misses;
  int           phase_runs [14];        // consecutive valid windows at each phase
  logic [125:0] phase_message [14];
  longint       phase_time_fs [14];

  function automatic logic [125:0] window();
    logic [125:0] message;
    for (int k = 0; k < 9; k++) message[125 - 14 * k -: 14] = shift[k];
    return message;
  endfunction

  function automatic bit code_valid(logic [125:0] message);
    if (^message[125:124] === 1'bx) return 0;
    return message[125:124] == FRAME_DATA || message[125:124] == FRAME_IDLE;
  endfunction

  function automatic bit window_valid(logic [125:0] message);
    if (!code_valid(message)) return 0;
    if (^message === 1'bx) return 0;
    return message_crc_ok(message);
  endfunction

  // A valid frame code always has a transition between bits 0 and 1 of
  // pair 0, so the start of bit 1 is an observed edge and the departure is
  // taken one UI before it.
  function automatic longint departure_fs();
    return bit_start_fs[(bit_count - 13) % 14] - UI_FS;
  endfunction

  task automatic record(logic [125:0] message, longint time_fs);
    slot_time_fs.push_back(time_fs);
    slot_message.push_back(message);
  endtask

  task automatic take_bit(logic [8:0] sample, longint start_fs);
    logic [125:0] message;
    longint       departure;
    int           phase;

    for (int k = 0; k < 9; k++) shift[k] = {shift[k][12:0], sample[k]};
    bit_start_fs[bit_count % 14] = start_fs;
    bit_count++;
    if (bit_count < 14) return;

    message = window();
    departure = departure_fs();

    if (framed) begin
      if (bit_count % 14 != frame_phase) return;
      if (code_valid(message)) record(message, departure);
      if (window_valid(message)) begin
        misses = 0;
      end else begin
        misses++;
        if (misses >= 2) begin
          framed = 0;
          foreach (phase_runs[i]) phase_runs[i] = 0;
          lost_framings++;
        end
      end
      return;
    end

    // An IDLE stream is also valid one bit later, read as an all-zero data
    // message, because the CRC is linear and the IDLE message ends in zeros.
    // The earlier phase, which reads as IDLE, is taken.
    phase = int'(bit_count % 14);
    if (!window_valid(message)) begin
      phase_runs[phase] = 0;
      return;
    end
    phase_runs[phase]++;
    if (phase_runs[phase] >= 2 && (message[125:124] == FRAME_IDLE || phase_runs[(phase + 13) % 14] == 0)) begin
      framed = 1;
      frame_phase = phase;
      misses = 0;
      framings++;
      record(phase_message[phase], phase_time_fs[phase]);
      record(message, departure);
      return;
    end
    phase_message[phase] = message;
    phase_time_fs[phase] = departure;
  endtask

  // SAMPLING
  // Pair 0 re-centres the sampler.
  initial begin
    logic [8:0] sample;
    longint     start_fs;

    framed = 0;
    foreach (phase_runs[i]) phase_runs[i] = 0;
    bit_count = 0;
    framings = 0;
    lost_framings = 0;
    for (int k = 0; k < 9; k++) shift[k] = '0;

    forever begin
      u_pairs.next_bit(sample, start_fs);
      take_bit(sample, start_fs);
    end
  end

endmodule
