// Behavioural stand-in for board_top that loops the link words to the message pins.
`timescale 1ns/1fs

// HOST PORT
// The answer comes from board_top, two cycles after the request.
module mock_host (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        ack_in,
  input  logic        err_in,
  input  logic [31:0] rdata_in
);

  logic        bridge_req = 1'b0;
  logic        bridge_we = 1'b0;
  logic [19:0] bridge_addr = '0;
  logic [31:0] bridge_wdata = '0;
  logic        sim_req;
  logic        sim_we;
  logic [19:0] sim_addr;
  logic [31:0] sim_wdata;
  logic        sim_ack;
  logic        sim_err;
  logic [31:0] sim_rdata;

  assign sim_req   = 1'b0;
  assign sim_we    = 1'b0;
  assign sim_addr  = '0;
  assign sim_wdata = '0;
  assign sim_ack   = ack_in;
  assign sim_err   = err_in;
  assign sim_rdata = rdata_in;

endmodule

module mock_clocks (
  input  logic frame_l_in,
  input  logic frame_r_in,
  output logic rst_frame_l,
  output logic rst_frame_r
);
  assign rst_frame_l = frame_l_in;
  assign rst_frame_r = frame_r_in;
endmodule

// Flash controller stand-in with the clock net that the testbench reads
module mock_mclk;
  wire MCLK = 1'b0;
endmodule

module mock_flash;
  mock_mclk u_mclk ();
endmodule

// PAIR RECEIVER
// Edge-tracking sampler; the 14-bit boundary is taken from the head of the
// alignment IDLE word.
module mock_pair_rx #(
  parameter int PAIR = 0
) (
  input  logic        pin,
  input  logic        rst,
  input  logic        unlock,        // flips to restart the search
  output logic [13:0] segment,
  output longint      segment_fs,
  output int          segments,
  output logic        locked
);

  localparam longint UI_FS = 64'd1_782_150;

  longint edge_fs = 0;
  logic [13:0] shift = '0;
  longint count = 0;
  int     phase;
  int     hits [14];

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

  function automatic bit head_match(logic [13:0] bits);
    if (PAIR == 0) return bits[13:4] == 10'b1110010011;
    return bits[13:6] == 8'b00011011;
  endfunction

  always @(posedge pin or negedge pin) edge_fs = now_fs();

  always @(posedge rst or unlock) begin
    locked = 0;
    foreach (hits[i]) hits[i] = 0;
  end

  initial begin
    longint sample_fs, previous_fs, since;
    locked = 0;
    segments = 0;
    foreach (hits[i]) hits[i] = 0;
    @(pin);
    previous_fs = now_fs();
    sample_fs = previous_fs + UI_FS / 2;
    forever begin
      wait_until(sample_fs);
      since = -1;
      if (edge_fs > previous_fs) since = (sample_fs - edge_fs) / UI_FS;
      shift = {shift[12:0], pin};
      count++;
      if (!rst) begin
        if (locked && count % 14 == phase) begin
          segment = shift;
          segment_fs = sample_fs;
          segments++;
        end else if (!locked && head_match(shift)) begin
          hits[count % 14]++;
          if (hits[count % 14] >= 8) begin
            locked = 1;
            phase = int'(count % 14);
          end
        end
      end
      previous_fs = sample_fs;
      sample_fs = since >= 0 ? edge_fs + (since + 1) * UI_FS + UI_FS / 2 : sample_fs + UI_FS;
    end
  end

endmodule

module board_top #(
  parameter logic IMAGE_FALLBACK = 1'b0
) (
  input  logic [27:0] link_rx_p,
  output logic [8:0]  msg_tx_p,
  output logic [1:0]  ro_tx_p,
  input  logic        ttc_clk,
  input  logic        osc_clk,
  input  logic [3:0]  ttc_cmd,
  input  logic [3:0]  board_addr,
  output logic [3:0]  led,
  input  logic        eth_clk125,
  input  logic        eth_rxc,
  input  logic [3:0]  eth_rxd,
  input  logic        eth_rx_ctl,
  output logic        eth_txc,
  output logic [3:0]  eth_txd,
  output logic        eth_tx_ctl,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n
);

  import board_pkg::*;
  import tb_pkg::octets_t, tb_pkg::put8, tb_pkg::put16, tb_pkg::put32, tb_pkg::put48, tb_pkg::patch16,
         tb_pkg::get16, tb_pkg::get32, tb_pkg::get48, tb_pkg::octet_sum, tb_pkg::fold, tb_pkg::frame_fcs,
         tb_pkg::wire_frame;

  localparam longint CROSSING_FS = 64'd24_950_100;
  localparam longint UI_FS       = CROSSING_FS / 14;
  localparam longint CORE_FS     = CROSSING_FS / 3;
  localparam longint CORE_PHASE_FS = 64'd500_000;
  localparam int     RELOCK      = 20;

  // Faults for the negative tests of the testbench
  string  bug;
  longint bug_crossing;
  int     pipeline = 2;         // crossings from the read to the serializer
  logic   unknown_led = 1'b0;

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

  assign led = unknown_led ? 4'bxxxx : 4'h0;
  assign eth_txc = eth_clk125;
  assign eth_mdc = 1'b0;
  assign eth_mdio = 1'bz;
  assign eth_rst_n = 1'b0;
  assign flash_cs_n = 1'b1;
  assign flash_mosi = 1'b0;
  assign flash_wp_n = 1'b1;
  assign flash_hold_n = 1'b1;

  mock_flash u_flash ();

  // CLOCKS AND RESETS
  logic   core_clk = 1'b0;
  logic   core_rst = 1'b1;
  logic   core_pulse = 1'b0;
  logic   ttc_lost = 1'b0;
  int     relock = RELOCK;
  logic   frame_l_reset = 1'b0;
  logic   frame_r_reset = 1'b0;
  longint last_ttc_fs = 0;
  int     good_ttc = 0;
  int     osc_since_ttc = 0;
  longint core_shift_fs = 0;

  mock_clocks u_clocks (
    .frame_l_in(frame_l_reset), .frame_r_in(frame_r_reset),
    .rst_frame_l(), .rst_frame_r()
  );

  always @(posedge ttc_clk) begin
    longint now;
    now = now_fs();
    if (now - last_ttc_fs > CROSSING_FS - 1000 && now - last_ttc_fs < CROSSING_FS + 1000) good_ttc++;
    else good_ttc = 0;
    last_ttc_fs = now;
    osc_since_ttc = 0;
  end

  always @(posedge osc_clk) begin
    osc_since_ttc++;
    if (!ttc_lost && osc_since_ttc > 4) begin
      ttc_lost = 1;
      good_ttc = 0;
      relock = RELOCK;
    end else if (ttc_lost && good_ttc >= 64) begin
      ttc_lost = 0;
      relock = RELOCK;
    end
  end

  event crossing_start;
  longint crossing_fs;
  longint crossing_count = 0;

  always @(posedge ttc_clk) if (!ttc_lost) begin
    crossing_fs = now_fs();
    -> crossing_start;
  end

  always @(posedge osc_clk) if (ttc_lost) begin
    crossing_fs = now_fs();
    -> crossing_start;
  end

  // CONFIGURATION
  logic [31:0] reset_levels = '0;
  logic [5:0]  read_delay = 6'd30;
  logic [11:0] bcid_preset = '0;
  logic [13:0] link_enable = 14'h3FFF;
  logic [7:0]  l0_depth = 8'd160;
  logic [6:0]  lag_window [NUM_LINKS];
  logic [9:0]  link_ctrl [NUM_LINKS];
  logic [31:0] snap_status = 32'h0;
  logic [15:0] ttc_stable = 16'd256;
  logic        eth_reset = 1'b0;
  logic [3:0]  tx_nibble = 4'h0;
  logic        tx_enable = 1'b0;

  // LINKS
  logic [13:0] segment [2*NUM_LINKS];
  longint      segment_fs [2*NUM_LINKS];
  int          segments [2*NUM_LINKS];
  logic        pair_locked [2*NUM_LINKS];
  logic        pair_reset [2*NUM_LINKS];
  logic [NUM_LINKS-1:0] link_unlock = '0;

  for (genvar pair = 0; pair < 2 * NUM_LINKS; pair++) begin : g_pair
    assign pair_reset[pair] = (pair < 2 * LINKS_PER_SIDE) ? frame_l_reset : frame_r_reset;
    mock_pair_rx #(.PAIR(pair % 2)) u_rx (
      .pin(link_rx_p[pair]), .rst(pair_reset[pair]), .unlock(link_unlock[pair / 2]),
      .segment(segment[pair]), .segment_fs(segment_fs[pair]), .segments(segments[pair]),
      .locked(pair_locked[pair])
    );
  end

  logic [27:0] buffer_word [NUM_LINKS][16];
  logic        buffer_good [NUM_LINKS][16];
  logic [7:0]  expected_byte [NUM_LINKS];
  logic [7:0]  newest_byte [NUM_LINKS];
  bit          link_locked [NUM_LINKS];
  int          fail_run [NUM_LINKS];
  logic [31:0] counter [NUM_LINKS][8];     // parity, type, bcid, -, -, -, mismatches, lag errors
  logic [31:0] words [NUM_LINKS];
  logic [31:0] snap_counter [NUM_LINKS][8];
  logic [31:0] snap_words [NUM_LINKS];

  function automatic bit type_ok(logic [27:0] word);
    if (word[19:18] != 2'd3) return 1;
    if (word[1]) return 0;
    if (word[2]) return word[27:20] == K_E && word[13:6] == K_A;
    return label_guards_ok(link_word_t'(word));
  endfunction

  task automatic take_word(int link, logic [27:0] word);
    logic [7:0] byte_seen;
    logic [3:0] slot;
    bit         parity_ok, kind_ok, sequence_ok;
    byte_seen = {word[17:14], word[5:2]};
    if (!link_locked[link]) begin
      if (^word == 1'b0 && type_ok(word)) begin
        link_locked[link] = 1;
        expected_byte[link] = byte_seen;
        fail_run[link] = 0;
      end else begin
        return;
      end
    end
    parity_ok = ^word == 1'b0;
    kind_ok = type_ok(word);
    sequence_ok = byte_seen == expected_byte[link] || (byte_seen == 8'd0 && expected_byte[link] == 8'd236);
    if (!parity_ok) counter[link][0]++;
    else if (!kind_ok) counter[link][1]++;
    else if (!sequence_ok) counter[link][2]++;
    if (bug == "counter" && link == 0 && !parity_ok && counter[link][0] == 1) counter[link][0]++;
    words[link]++;
    if (sequence_ok) expected_byte[link] = byte_seen;
    slot = expected_byte[link][3:0];
    buffer_word[link][slot] = word;
    buffer_good[link][slot] = parity_ok && kind_ok && sequence_ok;
    newest_byte[link] = expected_byte[link];
    expected_byte[link] = expected_byte[link] == 8'd235 ? 8'd236 : expected_byte[link] + 8'd1;
    if (parity_ok && kind_ok && sequence_ok) fail_run[link] = 0;
    else fail_run[link]++;
    if (fail_run[link] >= 4) begin
      link_locked[link] = 0;
      link_unlock[link] = ~link_unlock[link];
    end
  endtask

  // Words are assembled when both pairs have delivered a segment within a
  // quarter crossing of each other.
  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    int taken0 = 0;
    int taken1 = 0;
    always @(segments[2 * link] or segments[2 * link + 1]) begin
      if (segments[2 * link] != taken0 && segments[2 * link + 1] != taken1) begin
        if (segment_fs[2 * link] - segment_fs[2 * link + 1] < CROSSING_FS / 4 &&
            segment_fs[2 * link + 1] - segment_fs[2 * link] < CROSSING_FS / 4)
          take_word(link, {segment[2 * link], segment[2 * link + 1]});
        taken0 = segments[2 * link];
        taken1 = segments[2 * link + 1];
      end
      if (!pair_locked[2 * link] || !pair_locked[2 * link + 1]) link_locked[link] = 0;
    end
  end

  always @(posedge frame_l_reset) for (int k = 0; k < LINKS_PER_SIDE; k++) link_locked[k] = 0;
  always @(posedge frame_r_reset) for (int k = LINKS_PER_SIDE; k < NUM_LINKS; k++) link_locked[k] = 0;

  // CORE
  logic [11:0]  bcid_now = '0;
  logic [11:0]  bcid_next = '0;
  bit           bcr_seen = 0;
  logic [125:0] out_message [8];
  bit           out_valid [8];
  bit           shifted = 0;

  function automatic logic [7:0] low_byte(logic [11:0] bcid);
    return bcid[7:0];
  endfunction

  task automatic read_crossing();
    logic [11:0]  target;
    logic [7:0]   target_byte, lag;
    logic [27:0]  fold, word, chosen;
    logic [11:0]  sum;
    logic [3:0]   spd, lost;
    bit           valid;
    message_t     message;
    target = 12'((int'(bcid_now) + ORBIT - int'(read_delay) / 3) % ORBIT);
    target_byte = low_byte(target);
    fold = '0;
    chosen = '0;
    sum = '0;
    spd = '0;
    lost = '0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      word = buffer_word[link][target_byte[3:0]];
      lag = 8'hFF;
      for (int ahead = -8; ahead <= 16; ahead++)
        if (low_byte(12'((int'(target) + ORBIT + ahead) % ORBIT)) == newest_byte[link]) lag = 8'(ahead);
      valid = link_enable[link] && link_locked[link] && buffer_good[link][target_byte[3:0]] &&
              {word[17:14], word[5:2]} == target_byte;
      if (link_locked[link] && buffer_good[link][target_byte[3:0]] && {word[17:14], word[5:2]} != target_byte)
        counter[link][6]++;
      if (bug == "lag") counter[link][7]++;
      if (valid && !(lag >= lag_window[link][2:0] && lag <= lag_window[link][6:4])) begin
        counter[link][7]++;
        valid = 0;
      end
      if (valid) begin
        fold ^= word;
        if (link == int'(target) % NUM_LINKS) chosen = word;
        if (word[19:18] != 2'd3) begin
          sum += word[27:20];
          if (word[1]) spd++;
        end
      end else begin
        lost++;
      end
    end
    message = '0;
    message.frame_code = bcr_seen ? FRAME_DATA : FRAME_IDLE;
    if (bcr_seen) begin
      message.bcid = target_byte;
      message[115:88] = fold;
      message[87:60] = chosen;
      message.energy_sum = sum;
      message.spd_count = spd;
      message.lost_count = lost;
    end
    if (bug == "bcid" && bcr_seen && target == bug_crossing) message.bcid = message.bcid + 8'd1;
    message.crc = crc8(message[125:8]);
    if (bug == "crc" && bcr_seen && target == bug_crossing) message.crc = ~message.crc;
    out_message[(crossing_count + pipeline) % 8] = message;
    out_valid[(crossing_count + pipeline) % 8] = 1;
  endtask

  // Core edges follow the reference edge by a fixed phase, three a crossing.
  logic [125:0] send_message [$];
  logic [27:0]  send_readout [$];
  longint       send_fs [$];
  event         send_ready;

  initial begin
    longint   start;
    message_t idle;
    idle = idle_message();
    forever begin
      @(crossing_start);
      start = crossing_fs + CORE_PHASE_FS;
      crossing_count++;
      if (bug == "unknown" && crossing_count > 200) unknown_led = 1'bx;
      if (relock > 0) relock--;
      if (relock > 0) begin
        core_rst = 1;
        bcr_seen = 0;
        for (int i = 0; i < 8; i++) out_valid[i] = 0;
        continue;
      end

      send_fs.push_back(crossing_fs + 22 * UI_FS + core_shift_fs);
      send_readout.push_back(readout_word(crossing_count));
      if (!ttc_lost && out_valid[crossing_count % 8]) send_message.push_back(out_message[crossing_count % 8]);
      else send_message.push_back(idle);
      out_valid[crossing_count % 8] = 0;
      -> send_ready;

      for (int edge_index = 0; edge_index < 3; edge_index++) begin
        wait_until(start + edge_index * CORE_FS);
        core_clk = 1'b1;
        if (edge_index == 0) begin
          if (!core_pulse) core_rst = 0;
          bcid_now = bcid_next;
          bcid_next = bcid_now == 12'(ORBIT - 1) ? 12'd0 : bcid_now + 12'd1;
        end
        if (!core_rst && edge_index == int'(read_delay % 3)) read_crossing();
        if (!core_rst && edge_index == 2 && ttc_cmd[1] && !ttc_lost) begin
          bcid_next = bcid_preset;
          bcr_seen = 1;
        end
        host_cycle();
        wait_until(start + edge_index * CORE_FS + CORE_FS / 2);
        core_clk = 1'b0;
      end
    end
  end

  // A register reset of core is a pulse of 16 osc cycles.
  task automatic pulse_core_reset();
    repeat (3) @(posedge osc_clk);
    core_pulse = 1;
    core_rst = 1;
    bcr_seen = 0;
    if (bug == "latency") core_shift_fs = CORE_FS;
    repeat (16) @(posedge osc_clk);
    core_pulse = 0;
    @(posedge core_clk);
    core_rst = 0;
  endtask

  // READOUT
  // From crossing 300 on, one frame every 50 crossings: every fifth a marker,
  // the others an event of 18 words. The body words are a hash of the event
  // number and the word index with bit 27 clear and even parity, so none of
  // them is a header or the readout IDLE word.
  localparam logic [27:0] READOUT_IDLE = 28'hE4FC6FC;
  int readout_events = 0;

  function automatic logic [27:0] readout_header(int number, bit marker);
    logic [27:0] word;
    word = {2'b11, marker, 24'(number), 1'b0};
    word[0] = ~^word;
    return word;
  endfunction

  function automatic logic [27:0] readout_body(int number, int index);
    longint      hash;
    logic [27:0] word;
    hash = longint'(number) * 64'd2654435761 + longint'(index) * 64'd40503;
    word = 28'((hash >> 4) & 64'h7FF_FFFF);
    word[0] = 1'b0;
    word[0] = ^word;
    return word;
  endfunction

  function automatic logic [27:0] readout_word(longint crossing);
    int number, offset;
    logic [27:0] word;
    if (crossing < 300) return READOUT_IDLE;
    number = int'((crossing - 300) / 50);
    offset = int'((crossing - 300) % 50);
    if (number >= readout_events) return READOUT_IDLE;
    if (number % 5 == 4) return offset == 0 ? readout_header(number, 1) : READOUT_IDLE;
    if (offset == 0) return readout_header(number, 0);
    if (offset >= 18) return READOUT_IDLE;
    word = readout_body(number, offset);
    if (bug == "readout" && number == 5 && offset == 7) word[12] = ~word[12];
    return word;
  endfunction

  // SERIALIZER
  initial begin
    logic [125:0] message;
    logic [27:0]  readout;
    longint       start;
    msg_tx_p = '0;
    ro_tx_p = '0;
    forever begin
      while (send_fs.size() == 0) @(send_ready);
      start = send_fs.pop_front();
      message = send_message.pop_front();
      readout = send_readout.pop_front();
      for (int i = 0; i < 14; i++) begin
        wait_until(start + i * UI_FS);
        for (int k = 0; k < 9; k++) msg_tx_p[k] = message[125 - 14 * k - i];
        ro_tx_p[0] = readout[27 - i];
        ro_tx_p[1] = readout[13 - i];
      end
    end
  end

  // REGISTERS
  logic        host_ack = 1'b0;
  logic        host_err = 1'b0;
  logic [31:0] host_rdata = '0;
  int          host_state = 0;
  bit          first_after_reset = 0;
  int          snap_busy = 0;

  mock_host u_host (
    .clk(core_clk), .core_rst(core_rst), .ack_in(host_ack), .err_in(host_err), .rdata_in(host_rdata)
  );

  always @(negedge core_rst) first_after_reset = 1;

  function automatic logic [32:0] read_register(logic [19:0] address);
    int link;
    if (address >= 20'h01000 && address < 20'h01000 + 20'h40 * NUM_LINKS) begin
      link = int'((address - 20'h01000) / 20'h40);
      case (address[5:0])
        6'h00: return {1'b0, 22'd0, link_ctrl[link]};
        6'h01: return {1'b0, 25'd0, lag_window[link]};
        6'h02: return {1'b0, 27'd0, link_locked[link], 4'd6};
        6'h08: return {1'b0, snap_counter[link][0]};
        6'h09: return {1'b0, snap_counter[link][1]};
        6'h0A: return {1'b0, snap_counter[link][2]};
        6'h0E: return {1'b0, snap_counter[link][6]};
        6'h0F: return {1'b0, snap_counter[link][7]};
        6'h10: return {1'b0, snap_words[link]};
        default: return {1'b1, 32'd0};
      endcase
    end
    if (address >= 20'h10000 && address < 20'h10000 + 20'h200 * NUM_LINKS) return {1'b0, 32'd0};
    case (address)
      20'h00000: return {1'b0, 24'h4C3053, 4'd0, board_addr};
      20'h00001: return {1'b0, 16'h0001, 15'd0, IMAGE_FALLBACK};
      20'h00002: return {1'b0, reset_levels};
      20'h00003: return {1'b0, 21'd0, 1'b0, bcr_seen, 8'd0, ttc_lost};
      20'h00004: return {1'b0, 26'd0, read_delay};
      20'h00006: return {1'b0, 20'd0, bcid_preset};
      20'h00008: return {1'b0, 18'd0, link_enable};
      20'h00009: return {1'b0, 16'd0, ttc_stable};
      20'h0000A: return {1'b0, 32'd0};
      20'h0000B: return {1'b0, snap_status};
      20'h00018: return {1'b0, 24'd0, l0_depth};
      default:   return {1'b1, 32'd0};
    endcase
  endfunction

  task automatic write_register(logic [19:0] address, logic [31:0] data);
    int link;
    link = int'((address - 20'h01000) / 20'h40);
    case (address)
      20'h00002: begin
        reset_levels = data & 32'hE;
        frame_l_reset = data[1];
        frame_r_reset = data[2];
        eth_reset = data[3];
        if (data[0]) fork pulse_core_reset(); join_none
      end
      20'h00004: read_delay = data[5:0];
      20'h00006: bcid_preset = data[11:0];
      20'h00008: link_enable = data[13:0];
      20'h00009: if (!(bug == "outage_write" && ttc_lost)) ttc_stable = data[15:0];
      20'h0000A: begin
        for (int k = 0; k < NUM_LINKS; k++) begin
          snap_words[k] = words[k];
          for (int c = 0; c < 8; c++) snap_counter[k][c] = counter[k][c];
        end
        snap_status = 32'h701;
        snap_busy = 4;
      end
      20'h00018: l0_depth = data[7:0];
      default: begin
        if (address >= 20'h01000 && address[5:0] == 6'h00) link_ctrl[link] = data[9:0];
        if (address >= 20'h01000 && address[5:0] == 6'h01) lag_window[link] = data[6:0];
      end
    endcase
  endtask

  // One step of the host port at each core edge: request seen, wait, answer.
  task automatic host_cycle();
    logic [32:0] result;
    bit          refuse;
    if (snap_busy > 0) begin
      snap_busy--;
      if (snap_busy == 0 && bug != "snapshot") snap_status = 32'h700;
    end
    host_ack = 1'b0;
    host_err = 1'b0;
    host_rdata = '0;
    case (host_state)
      0: if (u_host.sim_req === 1'b1) host_state = 1;
      1: if (!(bug == "outage" && ttc_lost)) host_state = 2;
      2: begin
        result = read_register(u_host.sim_addr);
        refuse = core_rst || result[32] || (bug == "host" && first_after_reset) ||
                 (bug == "write" && u_host.sim_we && u_host.sim_addr == 20'h00004);
        if (!core_rst) first_after_reset = 0;
        if (!refuse && u_host.sim_we) write_register(u_host.sim_addr, u_host.sim_wdata);
        host_ack = 1'b1;
        host_err = refuse;
        host_rdata = refuse || u_host.sim_we ? 32'd0 : result[31:0];
        host_state = 3;
      end
      default: host_state = 0;
    endcase
  endtask

  initial begin
    if (!$value$plusargs("mock_bug=%s", bug)) bug = "";
    if (!$value$plusargs("mock_bug_crossing=%d", bug_crossing)) bug_crossing = -1;
    if (!$value$plusargs("mock_readout=%d", readout_events)) readout_events = 0;
    if (bug == "slow") pipeline = 6;
    for (int k = 0; k < NUM_LINKS; k++) begin
      lag_window[k] = 7'h70;
      link_ctrl[k] = '0;
      link_locked[k] = 0;
      words[k] = '0;
      snap_words[k] = '0;
      newest_byte[k] = '0;
      for (int c = 0; c < 8; c++) begin
        counter[k][c] = '0;
        snap_counter[k][c] = '0;
      end
      for (int s = 0; s < 16; s++) begin
        buffer_word[k][s] = '0;
        buffer_good[k][s] = 0;
      end
    end
    for (int i = 0; i < 8; i++) out_valid[i] = 0;
  end

  // ETHERNET
  // Behavioural MAC and register protocol. Frames are taken at both eth_rxc
  // edges and sent edge-aligned on eth_txc.
  localparam logic [47:0] BROADCAST = 48'hFF_FF_FF_FF_FF_FF;
  localparam logic [15:0] REGISTER_PORT = 16'd50000;

  logic [15:0] boot = 16'd1;
  bit          cache_valid = 0;
  logic [31:0] cache_serial;
  logic [7:0]  cache [$];
  octets_t     frame_in;
  octets_t     frame_out;
  logic [7:0]  payload [$];
  int          responses_sent = 0;

  assign eth_txd = tx_nibble;
  assign eth_tx_ctl = tx_enable;

  always @(negedge eth_reset) begin
    boot = boot == 16'hFFFF ? 16'd1 : boot + 16'd1;
    cache_valid = 0;
  end

  function automatic logic [47:0] mock_mac();
    return {40'h02_4C_30_53_00, 4'h0, board_addr};
  endfunction

  function automatic logic [31:0] mock_ip();
    return {24'h0A_4C_30, 8'd16 + {4'h0, board_addr}};
  endfunction

  task automatic transmit(bit spoil);
    octets_t    line;
    logic [7:0] octet;
    line = wire_frame(frame_out);
    if (spoil) line[line.size() - 4] = line[line.size() - 4] ^ 8'h08;
    foreach (line[i]) begin
      octet = line[i];
      @(posedge eth_clk125);
      tx_nibble = octet[3:0];
      tx_enable = 1'b1;
      @(negedge eth_clk125);
      tx_nibble = octet[7:4];
    end
    @(posedge eth_clk125);
    tx_nibble = 4'h0;
    tx_enable = 1'b0;
    repeat (12) @(posedge eth_clk125);
  endtask

  task automatic ip_out(logic [47:0] mac, logic [31:0] ip, int length, logic [7:0] protocol);
    frame_out.delete();
    frame_out = put48(frame_out, mac);
    frame_out = put48(frame_out, mock_mac());
    frame_out = put16(frame_out, 16'h0800);
    frame_out = put16(frame_out, 16'h4500);
    frame_out = put16(frame_out, 16'(20 + length));
    frame_out = put16(frame_out, 16'h0000);
    frame_out = put16(frame_out, 16'h4000);
    frame_out = put8(frame_out, 8'd64);
    frame_out = put8(frame_out, protocol);
    frame_out = put16(frame_out, 16'h0000);
    frame_out = put32(frame_out, mock_ip());
    frame_out = put32(frame_out, ip);
    frame_out = patch16(frame_out, 24, ~fold(octet_sum(frame_out, 14, 20)));
  endtask

  // REGISTER PROTOCOL
  task automatic answer_header(logic [31:0] serial, logic [7:0] status);
    payload.delete();
    for (int i = 24; i >= 0; i -= 8) payload.push_back(serial[i +: 8]);
    payload.push_back(boot[15:8]);
    payload.push_back(boot[7:0]);
    payload.push_back(status);
    payload.push_back(8'd0);
  endtask

  task automatic last_taken(logic [31:0] serial);
    logic [31:0] taken;
    taken = cache_valid ? cache_serial : serial - 32'd1;
    for (int i = 24; i >= 0; i -= 8) payload.push_back(taken[i +: 8]);
  endtask

  task automatic execute(logic [31:0] serial, output bit send);
    int          count, words, size, position;
    logic [31:0] header, value;
    logic [32:0] result;
    bit          error;
    send = 1;
    count = int'(get16(frame_in, 48));
    size = 8;
    position = 50;
    for (int op = 0; op < count; op++) begin
      header = get32(frame_in, position);
      words = header[31:28] == 4'd1 ? 1 : header[31:28] == 4'd3 ? (header[27:20] == 0 ? 256 : int'(header[27:20])) : 0;
      size += 8 + 4 * words;
      position += header[31:28] == 4'd2 ? 8 : 4;
    end
    if (size > 1472 || count < 1 || count > 64) begin
      answer_header(serial, 8'd2);
      return;
    end
    if (get16(frame_in, 46) != boot) begin
      answer_header(serial, 8'd1);
      if (bug != "short_refusal") last_taken(serial);
      return;
    end
    if (cache_valid && serial == cache_serial && bug != "repeat") begin
      payload = cache;
      return;
    end
    if (cache_valid && serial != cache_serial + 1 && bug == "silent") begin
      send = 0;
      return;
    end
    if (cache_valid && serial != cache_serial + 1 && bug != "repeat") begin
      answer_header(serial, 8'd3);
      last_taken(serial);
      return;
    end
    answer_header(serial, 8'd0);
    position = 50;
    for (int op = 0; op < count; op++) begin
      header = get32(frame_in, position);
      words = header[31:28] == 4'd1 ? 1 : header[31:28] == 4'd3 ? (header[27:20] == 0 ? 256 : int'(header[27:20])) : 0;
      error = 0;
      frame_out.delete();
      if (header[31:28] == 4'd2) begin
        value = get32(frame_in, position + 4);
        result = read_register(header[19:0]);
        error = core_rst || (result[32] && header[19:0] != 20'h0000A);
        if (!error) write_register(header[19:0], value);
      end
      for (int w = 0; w < words; w++) begin
        result = read_register(header[19:0] + 20'(w));
        if (core_rst || result[32]) error = 1;
        frame_out = put32(frame_out, core_rst || result[32] ? 32'd0 : result[31:0]);
      end
      for (int i = 24; i >= 0; i -= 8) payload.push_back(header[i +: 8]);
      for (int i = 24; i >= 0; i -= 8) payload.push_back(i == 0 ? {7'd0, error} : 8'd0);
      foreach (frame_out[i]) payload.push_back(frame_out[i]);
      position += header[31:28] == 4'd2 ? 8 : 4;
    end
    cache = payload;
    cache_serial = serial;
    cache_valid = 1;
  endtask

  task automatic answer_frame();
    int          size;
    logic [31:0] crc;
    bit          send;
    size = frame_in.size();
    if (size < 64) return;
    crc = frame_fcs(frame_in, size - 4);
    if ({frame_in[size - 1], frame_in[size - 2], frame_in[size - 3], frame_in[size - 4]} != crc) return;
    if (get48(frame_in, 0) != mock_mac() && get48(frame_in, 0) != BROADCAST) return;

    // ARP request for the board
    if (get16(frame_in, 12) == 16'h0806 && get16(frame_in, 20) == 16'd1 && get32(frame_in, 38) == mock_ip()) begin
      frame_out.delete();
      frame_out = put48(frame_out, get48(frame_in, 22));
      frame_out = put48(frame_out, mock_mac());
      frame_out = put16(frame_out, 16'h0806);
      frame_out = put16(frame_out, 16'd1);
      frame_out = put16(frame_out, 16'h0800);
      frame_out = put8(frame_out, 8'd6);
      frame_out = put8(frame_out, 8'd4);
      frame_out = put16(frame_out, 16'd2);
      frame_out = put48(frame_out, mock_mac());
      frame_out = put32(frame_out, mock_ip());
      frame_out = put48(frame_out, get48(frame_in, 22));
      frame_out = put32(frame_out, get32(frame_in, 28));
      transmit(0);
      return;
    end
    if (get16(frame_in, 12) != 16'h0800 || get32(frame_in, 30) != mock_ip()) return;

    // ICMP echo
    if (frame_in[23] == 8'd1 && frame_in[34] == 8'd8) begin
      size = int'(get16(frame_in, 16)) - 20;
      ip_out(get48(frame_in, 6), get32(frame_in, 26), size, 8'd1);
      frame_out = put16(frame_out, 16'h0000);
      frame_out = put16(frame_out, 16'h0000);
      for (int i = 4; i < size; i++) frame_out = put8(frame_out, frame_in[34 + i]);
      frame_out = patch16(frame_out, 36, ~fold(octet_sum(frame_out, 34, size)));
      transmit(0);
      return;
    end

    // Register port
    if (frame_in[23] != 8'd17 || get16(frame_in, 36) != REGISTER_PORT) return;
    execute(get32(frame_in, 42), send);
    if (!send) return;
    if (bug == "mute" && get32(frame_in, 42) == 32'd5) return;
    ip_out(get48(frame_in, 6), get32(frame_in, 26), 8 + payload.size(), 8'd17);
    frame_out = put16(frame_out, REGISTER_PORT);
    frame_out = put16(frame_out, get16(frame_in, 34));
    frame_out = put16(frame_out, 16'(8 + payload.size()));
    frame_out = put16(frame_out, 16'h0000);
    foreach (payload[i]) frame_out = put8(frame_out, payload[i]);
    responses_sent++;
    transmit(bug == "fcs" && responses_sent == 3);
  endtask

  // Received frames wait in one byte list, without preamble and SFD, so the
  // receiver never stops while an answer is sent.
  logic [7:0] arrived [$];
  int         arrived_size [$];
  int         arrived_frames = 0;
  int         answered_frames = 0;

  initial begin
    logic [3:0] low;
    logic       valid;
    int         count;
    bit         good;
    count = -1;
    forever begin
      @(posedge eth_rxc);
      low = eth_rxd;
      valid = eth_rx_ctl;
      @(negedge eth_rxc);
      if (valid === 1'b1) begin
        if (count < 0) begin
          count = 0;
          good = 1;
        end
        if (count < 7 && {eth_rxd, low} != 8'h55 || count == 7 && {eth_rxd, low} != 8'hD5) good = 0;
        if (count >= 8) arrived.push_back({eth_rxd, low});
        count++;
      end else if (count >= 0) begin
        if (good && !eth_reset && count > 8) begin
          arrived_size.push_back(count - 8);
          arrived_frames++;
        end else repeat (count > 8 ? count - 8 : 0) void'(arrived.pop_back());
        count = -1;
      end
    end
  end

  initial begin
    int size;
    forever begin
      wait (arrived_frames > answered_frames);
      size = arrived_size[0];
      frame_in = new[size];
      foreach (frame_in[i]) frame_in[i] = arrived.pop_front();
      void'(arrived_size.pop_front());
      answered_frames++;
      answer_frame();
    end
  end

endmodule
