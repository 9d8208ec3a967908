// Sampler and frame finder for the two readout pairs.
`timescale 1ns/1fs

module readout_rx (
  input logic [1:0] pins
);

  import board_pkg::*;
  import tb_pkg::*;

  localparam logic [27:0] IDLE_WORD = 28'hE4FC6FC;   // alignment IDLE, BCID byte 0xFF
  localparam int          EVENT_WORDS = 18;

  // Statistics for the report
  int     framings;
  int     idle_words;
  int     events;
  int     markers;

  function automatic bit is_header(logic [27:0] word);
    return word[27:26] == 2'b11 && ^word == 1'b1;
  endfunction

  pair_rx #(.PAIRS(2), .TRACK(2'b11)) u_pairs (.pins(pins));

  // FRAMING STATE
  logic [13:0]  shift [2];
  longint       bit_start_fs [14];
  longint       bit_count;
  bit           framed;
  int           frame_phase;
  int           idle_runs [14];
  int           strays;             // words in a row that are neither IDLE nor a header
  int           in_event;           // words of the current event taken, 0 outside
  bit           after_frame;        // the word after an event or marker must be IDLE
  logic [27:0]  event_word [EVENT_WORDS];
  longint       event_fs;

  // Faults count once the pairs have carried 64 readout IDLE words in a row,
  // because the serializer output is not defined before the frame_r domain
  // has calibrated after power-on.
  int     idle_run;
  bit     settled;

  task automatic fault(string what, longint time_fs);
    if (!settled) return;
    readout_faults.push_back(what);
    readout_fault_fs.push_back(time_fs);
  endtask

  task automatic record(logic [23:0] number, bit marker, longint time_fs);
    readout_number.push_back(number);
    readout_marker.push_back(marker);
    readout_time_fs.push_back(time_fs);
    readout_first.push_back(readout_words.size());
    if (!marker)
      for (int i = 0; i < EVENT_WORDS; i++) readout_words.push_back(event_word[i]);
  endtask

  task automatic take_word(logic [27:0] word, longint start_fs);
    if (^word === 1'bx) begin
      fault($sformatf("unknown readout word at %0d fs", start_fs), start_fs);
      in_event = 0;
      after_frame = 0;
      return;
    end

    // Event body. Control words 1 to 3 may have odd parity and look like a
    // header, so only the cluster words, which are link words or empty
    // words, show an event cut short.
    if (in_event > 0) begin
      if (in_event >= 4 && (word == IDLE_WORD || is_header(word))) begin
        fault($sformatf("event %06h cut short after %0d words by %07h", event_word[0][24:1], in_event, word),
              start_fs);
        in_event = 0;
      end else begin
        event_word[in_event] = word;
        in_event++;
        if (in_event == EVENT_WORDS) begin
          record(event_word[0][24:1], 0, event_fs);
          events++;
          in_event = 0;
          after_frame = 1;
        end
        return;
      end
    end

    if (word == IDLE_WORD) begin
      idle_words++;
      idle_run++;
      if (idle_run >= 64) settled = 1;
      strays = 0;
      after_frame = 0;
      return;
    end
    idle_run = 0;
    if (after_frame) fault($sformatf("frame not followed by a readout IDLE (%07h)", word), start_fs);
    after_frame = 0;

    if (is_header(word)) begin
      strays = 0;
      if (word[25]) begin
        event_word[0] = word;
        record(word[24:1], 1, start_fs);
        markers++;
        after_frame = 1;
      end else begin
        event_word[0] = word;
        event_fs = start_fs;
        in_event = 1;
      end
      return;
    end

    fault($sformatf("readout word %07h is neither IDLE nor a header", word), start_fs);
    strays++;
    if (strays >= 2) framed = 0;
  endtask

  task automatic take_bit(logic [1:0] sample, longint start_fs);
    logic [27:0] word;
    int          phase;

    for (int k = 0; k < 2; k++) shift[k] = {shift[k][12:0], sample[k]};
    bit_start_fs[bit_count % 14] = start_fs;
    bit_count++;
    if (bit_count < 14) return;
    word = {shift[0], shift[1]};
    phase = int'(bit_count % 14);

    if (framed) begin
      if (phase == frame_phase) take_word(word, bit_start_fs[(bit_count - 14) % 14]);
      return;
    end

    // Framing is taken where two IDLE words follow each other.
    if (word !== IDLE_WORD) begin
      idle_runs[phase] = 0;
      return;
    end
    idle_runs[phase]++;
    if (idle_runs[phase] >= 2) begin
      framed = 1;
      frame_phase = phase;
      strays = 0;
      in_event = 0;
      after_frame = 0;
      framings++;
      foreach (idle_runs[i]) idle_runs[i] = 0;
    end
  endtask

  // SAMPLING
  // Either pair re-centres the sampler.
  initial begin
    logic [1:0] sample;
    longint     start_fs;

    framed = 0;
    foreach (idle_runs[i]) idle_runs[i] = 0;
    bit_count = 0;
    framings = 0;
    idle_words = 0;
    events = 0;
    markers = 0;
    in_event = 0;
    after_frame = 0;
    idle_run = 0;
    settled = 0;
    for (int k = 0; k < 2; k++) shift[k] = '0;

    forever begin
      u_pairs.next_bit(sample, start_fs);
      take_bit(sample, start_fs);
    end
  end

endmodule
