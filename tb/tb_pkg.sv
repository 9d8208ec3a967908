// Stimulus tables, time line and helpers shared by the testbench modules.
`timescale 1ns/1fs

package tb_pkg;

  import board_pkg::*;

  // TIME UNITS (fs)
  localparam longint CROSSING_FS = 64'd24_950_100;
  localparam longint UI_FS       = CROSSING_FS / 14;
  localparam longint START_FS    = 2 * CROSSING_FS;   // rising ttc_clk edge of crossing 0
  localparam longint TOLERANCE_FS = 64'd10_000;       // latency tolerance, 10 ps

  // LINK FIELD ENCODING
  localparam int FIELD_ZERO = 28;   // cable pulled, constant 0
  localparam int FIELD_PRBS = 29;   // PRBS-7 on both pairs, bits 27:0 inverted where set

  // STIMULUS
  int           crossings;          // lines of links.hex
  logic [31:0]  link_field[];       // crossings x NUM_LINKS
  logic [3:0]   ttc_command[];
  bit           stimulus_loaded;

  // LINK DELAYS
  real          pair_base_ps[2*NUM_LINKS];
  real          drift_ps[NUM_LINKS];

  // TIME LINE: the offset applies from its crossing on
  longint       shift_crossing[$];
  longint       shift_fs[$];

  // DEAD LINKS
  int           dead_link[$];
  longint       dead_from_fs[$];
  int           dead_until[$];      // crossing of link_back, or -1

  // MESSAGE SLOTS SEEN AT THE PINS
  longint       slot_time_fs[$];    // first bit of pair 0
  logic [125:0] slot_message[$];

  // READOUT FRAMES SEEN AT THE PINS
  logic [23:0]  readout_number[$];
  bit           readout_marker[$];
  longint       readout_time_fs[$];    // first bit of the header
  logic [27:0]  readout_words[$];      // 18 a frame, events only
  int           readout_first[$];
  string        readout_faults[$];     // framing faults, with their time
  longint       readout_fault_fs[$];

  // CHECK COUNTS
  int           passed;
  int           failed;
  int           reported;
  int           report_limit = 40;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      reported++;
      if (reported <= report_limit) $display("FAIL %s", what);
      else if (reported == report_limit + 1) $display("FAIL ... further failures not listed");
    end
  endfunction

  // TOKENS OF THE LAST LINE SPLIT
  string        tokens[$];

  // RANDOM NUMBERS
  // xorshift64 so that both simulators draw the same sequence from one seed
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(longint unsigned seed);
    random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) random_state = 64'h1;
    repeat (4) void'(next_random());
  endfunction

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic longint random_below(longint limit);
    if (limit <= 0) return 0;
    return longint'((next_random() >> 1) % longint'(limit));
  endfunction

  // TIME LINE
  function automatic longint timeline_fs(longint n);
    longint offset;
    offset = 0;
    foreach (shift_crossing[i])
      if (n >= shift_crossing[i]) offset = shift_fs[i];
    return START_FS + n * CROSSING_FS + offset;
  endfunction

  // Crossing whose time-line start is nearest to a time
  function automatic longint nearest_crossing(longint time_fs);
    longint guess, best;
    longint best_distance, distance;
    guess = (time_fs - START_FS) / CROSSING_FS;
    best = guess;
    best_distance = -1;
    for (longint n = guess - 2; n <= guess + 2; n++) begin
      distance = timeline_fs(n) - time_fs;
      if (distance < 0) distance = -distance;
      if (best_distance < 0 || distance < best_distance) begin
        best = n;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  function automatic longint pair_delay_fs(int pair, longint n);
    real delay_ps;
    delay_ps = pair_base_ps[pair] + drift_ps[pair / 2] * real'(n) / 1000.0;
    return longint'(delay_ps * 1000.0);
  endfunction

  // First bit of the word of crossing n on one pair (pair index 2k + p)
  function automatic longint word_start_fs(int pair, longint n);
    return timeline_fs(n) + pair_delay_fs(pair, n);
  endfunction

  function automatic longint earliest_word_fs(longint n);
    longint earliest, start;
    earliest = word_start_fs(0, n);
    for (int pair = 1; pair < 2 * NUM_LINKS; pair++) begin
      start = word_start_fs(pair, n);
      if (start < earliest) earliest = start;
    end
    return earliest;
  endfunction

  function automatic bit link_dead_at(int link, longint n, longint time_fs);
    foreach (dead_link[i])
      if (dead_link[i] == link && time_fs >= dead_from_fs[i] &&
          (dead_until[i] < 0 || n < dead_until[i]))
        return 1;
    return 0;
  endfunction

  // WORD ERRORS
  // Every injected error leaves the other checks passing, so each one is
  // counted under exactly one kind.
  function automatic logic [27:0] even_parity(logic [27:0] word);
    word[PARITY_BIT] = 1'b0;
    word[PARITY_BIT] = ^word;
    return word;
  endfunction

  function automatic logic [27:0] parity_error(logic [27:0] word);
    return word ^ 28'h1;
  endfunction

  function automatic logic [27:0] type_error(logic [27:0] word);
    word[E_MSB:E_LSB]       = 8'h00;
    word[TYPE_MSB:TYPE_LSB] = TYPE_IDLE;
    word[A_MSB:A_LSB]       = 8'h00;
    word[SPD_BIT]           = 1'b0;
    return even_parity(word);
  endfunction

  function automatic logic [27:0] bcid_error(logic [27:0] word);
    word[BCHI_MSB] = ~word[BCHI_MSB];
    return even_parity(word);
  endfunction

  // MESSAGES
  function automatic bit message_crc_ok(logic [125:0] message);
    return crc8(message[125:8]) == message[7:0];
  endfunction

  function automatic logic [125:0] idle_message_bits();
    message_t message;
    message = idle_message();
    return message;
  endfunction

  // ETHERNET FRAMES
  // Frames are dynamic arrays, because Icarus passes no queue to a function.
  // Every field is big-endian, and each put returns the frame with the field
  // appended.
  typedef logic [7:0] octets_t [];

  function automatic octets_t put8(octets_t data, logic [7:0] value);
    octets_t grown;
    grown = new[data.size() + 1](data);
    grown[data.size()] = value;
    return grown;
  endfunction

  function automatic octets_t put16(octets_t data, logic [15:0] value);
    octets_t grown;
    grown = new[data.size() + 2](data);
    grown[data.size()] = value[15:8];
    grown[data.size() + 1] = value[7:0];
    return grown;
  endfunction

  function automatic octets_t put32(octets_t data, logic [31:0] value);
    return put16(put16(data, value[31:16]), value[15:0]);
  endfunction

  function automatic octets_t put48(octets_t data, logic [47:0] value);
    return put32(put16(data, value[47:32]), value[31:0]);
  endfunction

  function automatic octets_t patch16(octets_t data, int position, logic [15:0] value);
    data[position] = value[15:8];
    data[position + 1] = value[7:0];
    return data;
  endfunction

  function automatic logic [15:0] get16(octets_t data, int position);
    return {data[position], data[position + 1]};
  endfunction

  function automatic logic [31:0] get32(octets_t data, int position);
    return {data[position], data[position + 1], data[position + 2], data[position + 3]};
  endfunction

  function automatic logic [47:0] get48(octets_t data, int position);
    return {get16(data, position), get32(data, position + 2)};
  endfunction

  // Ones' complement sum of 16-bit words, an odd last byte padded with 0
  function automatic logic [31:0] octet_sum(octets_t data, int first, int count);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {16'd0, data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
    return sum;
  endfunction

  function automatic logic [15:0] fold(logic [31:0] sum);
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [7:0] data);
    crc ^= {24'd0, data};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  // FCS over the first count bytes, in the order it is sent (low byte first)
  function automatic logic [31:0] frame_fcs(octets_t data, int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) crc = crc32_step(crc, data[i]);
    return ~crc;
  endfunction

  // Padded to the 60 bytes of a minimum frame, then preamble, SFD and FCS
  function automatic octets_t wire_frame(octets_t data);
    octets_t line;
    logic [31:0] fcs;
    while (data.size() < 60) data = put8(data, 8'h00);
    fcs = frame_fcs(data, data.size());
    line = new[data.size() + 12];
    for (int i = 0; i < 7; i++) line[i] = 8'h55;
    line[7] = 8'hD5;
    foreach (data[i]) line[8 + i] = data[i];
    for (int i = 0; i < 4; i++) line[8 + data.size() + i] = fcs[8 * i +: 8];
    return line;
  endfunction

  // TEXT
  function automatic int split(string line);
    string word;
    byte   c;
    tokens.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      c = line[i];
      if (c == "#") break;
      if (c == 8'd32 || c == 8'd9 || c == 8'd10 || c == 8'd13) begin
        if (word.len() > 0) tokens.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
    if (word.len() > 0) tokens.push_back(word);
    return tokens.size();
  endfunction

  // Returns {ok, value}
  function automatic logic [128:0] parse_hex(string text);
    logic [127:0] value;
    logic [3:0]   digit;
    byte          c;
    value = '0;
    if (text.len() == 0 || text.len() > 32) return '0;
    for (int i = 0; i < text.len(); i++) begin
      c = text[i];
      if (c >= "0" && c <= "9")      digit = 4'(c - "0");
      else if (c >= "a" && c <= "f") digit = 4'(c - "a" + 10);
      else if (c >= "A" && c <= "F") digit = 4'(c - "A" + 10);
      else return '0;
      value = {value[123:0], digit};
    end
    return {1'b1, value};
  endfunction

  // Returns {ok, value}; decimal, optional sign
  function automatic logic [64:0] parse_decimal(string text);
    longint value;
    bit     negative;
    byte    c;
    int     first;
    value = 0;
    negative = 0;
    first = 0;
    if (text.len() == 0) return '0;
    if (text[0] == "-") begin
      negative = 1;
      first = 1;
      if (text.len() == 1) return '0;
    end
    for (int i = first; i < text.len(); i++) begin
      c = text[i];
      if (c < "0" || c > "9") return '0;
      value = value * 10 + longint'(c - "0");
    end
    if (negative) value = -value;
    return {1'b1, value};
  endfunction

  function automatic bit is_real(string text);
    byte c;
    bit  digits;
    digits = 0;
    if (text.len() == 0) return 0;
    for (int i = 0; i < text.len(); i++) begin
      c = text[i];
      if (c >= "0" && c <= "9") digits = 1;
      else if (!(c == "." || c == "-" || c == "+" || c == "e" || c == "E")) return 0;
    end
    return digits;
  endfunction

endpackage
