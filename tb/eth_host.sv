// RGMII PHY and control host: ARP, ICMP echo and the UDP register client.
`timescale 1ns/1fs

module eth_host (
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  input  logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl
);

  import tb_pkg::*;

  // ADDRESSES
  localparam logic [47:0] HOST_MAC      = 48'h02_00_4C_30_53_FE;
  localparam logic [31:0] HOST_IP       = 32'h0A_4C_30_02;      // 10.76.48.2
  localparam logic [15:0] HOST_PORT     = 16'd50001;
  localparam logic [15:0] REGISTER_PORT = 16'd50000;
  localparam logic [47:0] BROADCAST     = 48'hFF_FF_FF_FF_FF_FF;
  localparam longint      BYTE_FS       = 64'd8_000_000;
  localparam int          MAX_RESPONSE  = 1472;
  localparam int          MAX_OPERATIONS = 64;

  logic [3:0] board_addr = 4'h3;

  function automatic logic [47:0] board_mac();
    return {40'h02_4C_30_53_00, 4'h0, board_addr};
  endfunction

  function automatic logic [31:0] board_ip();
    return {24'h0A_4C_30, 8'd16 + {4'h0, board_addr}};
  endfunction

  // SETTINGS
  real    sample_delay_ns = 1.0;    // board transmit data sampled this long after each txc edge
  int     max_tries = 6;
  longint timeout_base_fs = 64'd10_000_000_000;   // 10 us
  longint timeout_word_fs = 64'd400_000_000;      // 0.4 us per word of the request
  longint bringup_fs = 64'd1_000_000_000_000;     // 1 ms

  // FAULT INJECTION
  int     drop_requests = 0;        // next request frames lost on the wire
  int     drop_responses = 0;       // next awaited responses lost on the wire
  bit     duplicate_requests = 0;   // every request frame sent twice

  // PLANTED FAULTS
  // +eth_fault=reply_byte flips the last byte of the first executed answer
  // that repeats the number of the executed answer before it, drop_retry
  // loses the second try of every request on the wire, and spy_word flips
  // bit 0 of the first word that a block read brings from a spy memory or
  // the output spy.
  string  fault = "";
  bit     fault_done = 0;

  // STATISTICS
  int     frames_sent = 0;
  int     frames_received = 0;
  int     frames_bad = 0;
  int     arp_replies = 0;
  int     echo_replies = 0;
  int     requests_sent = 0;
  int     requests_dropped = 0;
  int     responses_dropped = 0;
  int     retries = 0;
  int     refusals = 0;
  int     stray_responses = 0;
  int     out_of_sequence = 0;
  bit     link_up = 0;
  longint up_fs = -1;               // first ARP reply
  longint exchange_max_fs = 0;
  longint exchange_total_fs = 0;
  int     exchanges = 0;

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

  // Pseudo-header of the UDP checksum without the length
  function automatic logic [31:0] address_sum();
    logic [31:0] board;
    board = board_ip();
    return {16'd0, HOST_IP[31:16]} + {16'd0, HOST_IP[15:0]} + {16'd0, board[31:16]} + {16'd0, board[15:0]} + 32'd17;
  endfunction

  // TRANSMIT (host to board)
  octets_t outgoing;
  bit      transmitting = 0;

  initial begin
    rxd = 4'h0;
    rx_ctl = 1'b0;
  end

  // The data nibble changes midway between eth_rxc edges, as from a PHY with
  // its receive clock delay on, so the board may sample at either edge.
  task automatic send_outgoing();
    octets_t    line;
    logic [7:0] octet;
    wait (!transmitting);
    transmitting = 1;
    line = wire_frame(outgoing);
    outgoing.delete();
    foreach (line[i]) begin
      octet = line[i];
      @(negedge rxc);
      #2;
      rxd = octet[3:0];
      rx_ctl = 1'b1;
      @(posedge rxc);
      #2;
      rxd = octet[7:4];
      rx_ctl = 1'b1;
    end
    @(negedge rxc);
    #2;
    rxd = 4'h0;
    rx_ctl = 1'b0;
    repeat (12) @(posedge rxc);
    frames_sent++;
    transmitting = 0;
  endtask

  task automatic ethernet_header(logic [47:0] destination, logic [15:0] ethertype);
    outgoing.delete();
    outgoing = put48(outgoing, destination);
    outgoing = put48(outgoing, HOST_MAC);
    outgoing = put16(outgoing, ethertype);
  endtask

  logic [15:0] ip_identification = 16'h1000;

  task automatic ip_header(int payload_bytes, logic [7:0] protocol);
    outgoing = put16(outgoing, 16'h4500);
    outgoing = put16(outgoing, 16'(20 + payload_bytes));
    outgoing = put16(outgoing, ip_identification);
    ip_identification++;
    outgoing = put16(outgoing, 16'h4000);
    outgoing = put8(outgoing, 8'd64);
    outgoing = put8(outgoing, protocol);
    outgoing = put16(outgoing, 16'h0000);
    outgoing = put32(outgoing, HOST_IP);
    outgoing = put32(outgoing, board_ip());
    outgoing = patch16(outgoing, 24, ~fold(octet_sum(outgoing, 14, 20)));
  endtask

  task automatic udp_header(int payload_bytes, logic [15:0] destination_port);
    ethernet_header(board_mac(), 16'h0800);
    ip_header(8 + payload_bytes, 8'd17);
    outgoing = put16(outgoing, HOST_PORT);
    outgoing = put16(outgoing, destination_port);
    outgoing = put16(outgoing, 16'(8 + payload_bytes));
    outgoing = put16(outgoing, 16'h0000);
  endtask

  task automatic udp_checksum();
    logic [31:0] sum;
    logic [15:0] length, checksum;
    length = get16(outgoing, 38);
    sum = octet_sum(outgoing, 34, int'(length)) + address_sum() + {16'd0, length};
    checksum = ~fold(sum);
    outgoing = patch16(outgoing, 40, checksum == 16'h0000 ? 16'hFFFF : checksum);
  endtask

  // RECEIVE (board to host)
  logic [7:0] incoming [$];
  octets_t    frame;
  bit         in_frame = 0;
  longint     last_byte_fs = -1;
  longint     last_end_fs = -1;

  // Register responses, one after the other in one byte list
  logic [7:0] response_bytes [$];
  int         response_start [$];
  int         response_size [$];
  bit         response_taken [$];

  logic [15:0] echo_identifier;
  logic [15:0] echo_sequence;
  logic [7:0]  echo_data [$];

  function automatic bit frame_fault(bit bad, string what);
    if (bad) check(0, $sformatf("Ethernet frame %0d from the board: %s", frames_received, what));
    return bad;
  endfunction

  task automatic take_arp();
    if (frame_fault(frame.size() < 42, "ARP frame too short")) return;
    if (frame_fault(get16(frame, 14) != 16'd1 || get16(frame, 16) != 16'h0800 || frame[18] != 8'd6 || frame[19] != 8'd4,
                    "ARP hardware or protocol fields")) return;
    if (frame_fault(get16(frame, 20) != 16'd2, $sformatf("ARP opcode %0d, the board only replies", get16(frame, 20)))) return;
    if (frame_fault(get48(frame, 22) != board_mac() || get32(frame, 28) != board_ip(), "ARP sender is not the board")) return;
    if (frame_fault(get48(frame, 32) != HOST_MAC || get32(frame, 38) != HOST_IP || get48(frame, 0) != HOST_MAC,
                    "ARP reply not addressed to the host")) return;
    arp_replies++;
    check(1, "ARP reply");
  endtask

  task automatic take_udp(int length);
    logic [31:0] sum;
    int          udp_length;
    udp_length = int'(get16(frame, 38));
    if (frame_fault(get16(frame, 34) != REGISTER_PORT || get16(frame, 36) != HOST_PORT,
                    $sformatf("UDP ports %0d to %0d", get16(frame, 34), get16(frame, 36)))) return;
    if (frame_fault(udp_length != length - 20 || udp_length < 8,
                    $sformatf("UDP length %0d in an IP datagram of %0d bytes", udp_length, length))) return;
    if (get16(frame, 40) != 16'h0000) begin
      sum = octet_sum(frame, 34, udp_length) + address_sum() + 32'(udp_length);
      if (frame_fault(fold(sum) != 16'hFFFF, "UDP checksum")) return;
    end
    if (frame_fault(udp_length - 8 > MAX_RESPONSE, $sformatf("UDP payload of %0d bytes", udp_length - 8))) return;
    response_start.push_back(response_bytes.size());
    response_size.push_back(udp_length - 8);
    response_taken.push_back(0);
    for (int i = 42; i < 34 + udp_length; i++) response_bytes.push_back(frame[i]);
    check(1, "UDP frame");
    plant_reply_fault(response_size.size() - 1);
    judge_answer(response_size.size() - 1);
  endtask

  task automatic take_icmp(int length);
    if (frame_fault(frame[34] != 8'd0 || frame[35] != 8'd0,
                    $sformatf("ICMP type %0d code %0d, the board only replies", frame[34], frame[35]))) return;
    if (frame_fault(fold(octet_sum(frame, 34, length - 20)) != 16'hFFFF, "ICMP checksum")) return;
    echo_identifier = get16(frame, 38);
    echo_sequence = get16(frame, 40);
    echo_data.delete();
    for (int i = 42; i < 14 + length; i++) echo_data.push_back(frame[i]);
    echo_replies++;
    check(1, "ICMP echo reply");
  endtask

  task automatic take_ip();
    int length;
    if (frame_fault(frame.size() < 34 || frame[14] != 8'h45, "IPv4 version and header length")) return;
    length = int'(get16(frame, 16));
    if (frame_fault(length < 20 || length > frame.size() - 14 || (frame.size() > 60 && length != frame.size() - 14),
                    $sformatf("IP total length %0d in a frame of %0d bytes", length, frame.size() + 4))) return;
    if (frame_fault(fold(octet_sum(frame, 14, 20)) != 16'hFFFF, "IP header checksum")) return;
    if (frame_fault((get16(frame, 20) & 16'h3FFF) != 0, "IP fragment")) return;
    if (frame_fault(frame[22] == 8'd0, "IP time to live 0")) return;
    if (frame_fault(get32(frame, 26) != board_ip() || get32(frame, 30) != HOST_IP || get48(frame, 0) != HOST_MAC,
                    $sformatf("IP %08h to %08h, MAC %012h", get32(frame, 26), get32(frame, 30), get48(frame, 0)))) return;
    case (frame[23])
      8'd1:    take_icmp(length);
      8'd17:   take_udp(length);
      default: void'(frame_fault(1, $sformatf("IP protocol %0d", frame[23])));
    endcase
  endtask

  task automatic take_frame();
    logic [31:0] crc, sent;
    int          size, first;
    frames_received++;
    size = incoming.size();
    first = 0;
    while (first < size && incoming[first] == 8'h55) first++;
    if (frame_fault(first != 7 || first >= size || incoming[first] != 8'hD5,
                    $sformatf("preamble of %0d bytes 55 and no D5 after it", first))) return;
    first++;
    if (frame_fault(size - first < 64 || size - first > 1518, $sformatf("length %0d", size - first))) return;
    frame = new[size - 4 - first];
    foreach (frame[i]) frame[i] = incoming[first + i];
    crc = frame_fcs(frame, frame.size());
    sent = {incoming[size - 1], incoming[size - 2], incoming[size - 3], incoming[size - 4]};
    if (frame_fault(sent != crc, $sformatf("FCS %08h, computed %08h", sent, crc))) return;
    if (frame_fault(get48(frame, 6) != board_mac(), $sformatf("source MAC %012h", get48(frame, 6)))) return;
    if (frame_fault(get48(frame, 0) != HOST_MAC && get48(frame, 0) != BROADCAST, $sformatf("destination MAC %012h", get48(frame, 0))))
      return;
    case (get16(frame, 12))
      16'h0806: take_arp();
      16'h0800: take_ip();
      default:  void'(frame_fault(1, $sformatf("ethertype %04h", get16(frame, 12))));
    endcase
  endtask

  // The transmit control carries TX_EN at the rising edge and TX_EN xor
  // TX_ER at the falling edge.
  task automatic take_byte(logic enable, logic second, logic [7:0] data, longint time_fs);
    if (enable === 1'b1) begin
      if (!in_frame) begin
        in_frame = 1;
        incoming.delete();
        if (last_end_fs >= 0)
          check((time_fs - last_end_fs) / BYTE_FS - 1 >= 12,
                $sformatf("inter-frame gap of %0d bytes before frame %0d from the board",
                          (time_fs - last_end_fs) / BYTE_FS - 1, frames_received + 1));
      end
      if (second !== 1'b1) void'(frame_fault(1, "TX_ER asserted inside the frame"));
      if ($isunknown(data)) void'(frame_fault(1, "unknown data nibble"));
      incoming.push_back(data);
      last_byte_fs = time_fs;
    end else if (in_frame) begin
      in_frame = 0;
      last_end_fs = last_byte_fs;
      take_frame();
    end
  endtask

  initial begin
    logic [3:0] low;
    logic       enable;
    forever begin
      @(posedge txc);
      #(sample_delay_ns);
      low = txd;
      enable = tx_ctl;
      @(negedge txc);
      #(sample_delay_ns);
      take_byte(enable, tx_ctl, {txd, low}, now_fs());
    end
  end

  // ARP AND ECHO
  task automatic send_arp_request();
    ethernet_header(BROADCAST, 16'h0806);
    outgoing = put16(outgoing, 16'd1);
    outgoing = put16(outgoing, 16'h0800);
    outgoing = put8(outgoing, 8'd6);
    outgoing = put8(outgoing, 8'd4);
    outgoing = put16(outgoing, 16'd1);
    outgoing = put48(outgoing, HOST_MAC);
    outgoing = put32(outgoing, HOST_IP);
    outgoing = put48(outgoing, 48'd0);
    outgoing = put32(outgoing, board_ip());
    send_outgoing();
  endtask

  task automatic send_echo(logic [15:0] identifier, logic [15:0] serial, int bytes);
    ethernet_header(board_mac(), 16'h0800);
    ip_header(8 + bytes, 8'd1);
    outgoing = put8(outgoing, 8'd8);
    outgoing = put8(outgoing, 8'd0);
    outgoing = put16(outgoing, 16'h0000);
    outgoing = put16(outgoing, identifier);
    outgoing = put16(outgoing, serial);
    for (int i = 0; i < bytes; i++) outgoing = put8(outgoing, 8'(i * 7 + serial));
    outgoing = patch16(outgoing, 36, ~fold(octet_sum(outgoing, 34, 8 + bytes)));
    send_outgoing();
  endtask

  // The board answers once its Ethernet has left reset, so the first ARP
  // request is repeated every 10 us until the bring-up time runs out.
  task automatic bring_up(output bit ok);
    longint deadline, wait_end;
    int     replies, echoes;
    bit     echo_ok;
    ok = link_up;
    if (link_up) return;
    deadline = now_fs() + bringup_fs;
    replies = arp_replies;
    while (arp_replies == replies && now_fs() < deadline) begin
      send_arp_request();
      wait_end = now_fs() + timeout_base_fs;
      while (arp_replies == replies && now_fs() < wait_end) wait_until(now_fs() + 64'd100_000_000);
    end
    check(arp_replies > replies, "the board answers ARP");
    if (arp_replies == replies) return;
    up_fs = now_fs();

    echoes = echo_replies;
    send_echo(16'h4C30, 16'd1, 56);
    wait_end = now_fs() + timeout_base_fs;
    while (echo_replies == echoes && now_fs() < wait_end) wait_until(now_fs() + 64'd100_000_000);
    echo_ok = echo_replies > echoes && echo_identifier == 16'h4C30 && echo_sequence == 16'd1 &&
              echo_data.size() == 56;
    for (int i = 0; echo_ok && i < 56; i++) if (echo_data[i] != 8'(i * 7 + 1)) echo_ok = 0;
    check(echo_ok, "the board answers an ICMP echo request with the same payload");
    link_up = 1;
    ok = 1;
  endtask

  // REGISTER CLIENT
  logic [31:0] op_header [$];
  logic [31:0] op_data [$];
  logic [31:0] result_status [$];
  logic [31:0] result_word [$];
  logic [31:0] sequence_number = 0;
  logic [15:0] boot_number = 0;

  // Fields of the last decoded response
  logic [31:0] last_sequence;
  logic [15:0] last_boot;
  logic [7:0]  last_status;
  logic [31:0] last_taken;              // third word of a refusal or an out-of-sequence answer

  function automatic logic [3:0] opcode(int index);
    logic [31:0] header;
    header = op_header[index];
    return header[31:28];
  endfunction

  function automatic int operation_words(logic [31:0] header);
    if (header[31:28] == 4'd1) return 1;
    if (header[31:28] == 4'd3) return header[27:20] == 0 ? 256 : int'(header[27:20]);
    return 0;
  endfunction

  function automatic int response_bytes_needed();
    int total;
    total = 8;
    foreach (op_header[i]) total += 8 + 4 * operation_words(op_header[i]);
    return total;
  endfunction

  function automatic bit has_writes();
    foreach (op_header[i]) if (opcode(i) == 4'd2) return 1;
    return 0;
  endfunction

  task automatic clear_operations();
    op_header.delete();
    op_data.delete();
  endtask

  task automatic add_read(logic [19:0] address);
    op_header.push_back({4'd1, 8'd0, address});
    op_data.push_back(32'd0);
  endtask

  task automatic add_write(logic [19:0] address, logic [31:0] data);
    op_header.push_back({4'd2, 8'd0, address});
    op_data.push_back(data);
  endtask

  task automatic add_block(logic [19:0] address, int count);
    op_header.push_back({4'd3, 8'(count), address});
    op_data.push_back(32'd0);
  endtask

  // Whether one more operation of this many words still fits a request
  function automatic bit fits(int words);
    return op_header.size() < MAX_OPERATIONS && response_bytes_needed() + 8 + 4 * words <= MAX_RESPONSE;
  endfunction

  logic [31:0] try_serial = '1;
  int          try_count = 0;

  task automatic send_request(logic [31:0] serial, logic [15:0] boot);
    octets_t    copy;
    int         length;
    length = 8;
    foreach (op_header[i]) length += opcode(i) == 4'd2 ? 8 : 4;
    udp_header(length, REGISTER_PORT);
    outgoing = put32(outgoing, serial);
    outgoing = put16(outgoing, boot);
    outgoing = put16(outgoing, 16'(op_header.size()));
    foreach (op_header[i]) begin
      outgoing = put32(outgoing, op_header[i]);
      if (opcode(i) == 4'd2) outgoing = put32(outgoing, op_data[i]);
    end
    udp_checksum();
    requests_sent++;
    try_count = serial == try_serial ? try_count + 1 : 1;
    try_serial = serial;
    if (drop_requests > 0 || (fault == "drop_retry" && try_count == 2)) begin
      if (drop_requests > 0) drop_requests--;
      requests_dropped++;
      outgoing.delete();
      return;
    end
    copy = outgoing;
    on_wire(serial, boot);
    send_outgoing();
    if (duplicate_requests) begin
      outgoing = copy;
      on_wire(serial, boot);
      send_outgoing();
    end
  endtask

  function automatic logic [31:0] response_word(int index, int position);
    int base;
    base = response_start[index] + position;
    return {response_bytes[base], response_bytes[base + 1], response_bytes[base + 2], response_bytes[base + 3]};
  endfunction

  function automatic int count_responses(logic [31:0] serial);
    int count;
    count = 0;
    foreach (response_size[i]) if (response_size[i] >= 4 && response_word(i, 0) == serial) count++;
    return count;
  endfunction

  // Finds the first untaken response with this sequence number, waiting
  // until the deadline. Responses to other numbers are late answers to
  // earlier tries and are set aside.
  task automatic await_response(logic [31:0] serial, longint deadline_fs, output int found);
    found = -1;
    forever begin
      foreach (response_size[i]) begin
        if (response_taken[i] || found >= 0) continue;
        response_taken[i] = 1;
        if (response_size[i] < 4 || response_word(i, 0) != serial) begin
          stray_responses++;
          continue;
        end
        if (drop_responses > 0) begin
          drop_responses--;
          responses_dropped++;
          continue;
        end
        found = i;
      end
      if (found >= 0 || now_fs() >= deadline_fs) return;
      wait_until(now_fs() + 64'd64_000_000 < deadline_fs ? now_fs() + 64'd64_000_000 : deadline_fs);
    end
  endtask


  // PROTOCOL RULES
  // Every answer is judged by the lookup of the register protocol against the
  // state that the rules give the board: its boot number, the cache valid
  // bit, the cached sequence number and the cached bytes. The board takes
  // the requests in arrival order and answers each before it takes the next,
  // so an answer belongs to the oldest request on the wire.
  logic [15:0] rule_boot = 16'd1;          // the first boot after power-on
  bit          rule_valid = 0;
  logic [31:0] rule_serial = '0;
  logic [7:0]  rule_cache [$];
  int          rule_answers = 0;
  int          rule_count [5];             // answers by rule: malformed, stale boot, cached, out of sequence, executed
  int          rule_unanswered = 0;        // requests on the wire at an Ethernet reset, or lost just after it
  bit          rule_settling = 0;          // from an Ethernet reset to the first answer after it

  logic [31:0] wire_serial [$];
  logic [15:0] wire_boot [$];
  int          wire_bytes [$];             // answer length if executed, -1 for a malformed request
  int          wire_operations [$];
  logic [31:0] wire_headers [$];

  task automatic on_wire(logic [31:0] serial, logic [15:0] boot);
    int bytes;
    bytes = response_bytes_needed();
    if (op_header.size() < 1 || op_header.size() > MAX_OPERATIONS || bytes > MAX_RESPONSE) bytes = -1;
    wire_serial.push_back(serial);
    wire_boot.push_back(boot);
    wire_bytes.push_back(bytes);
    wire_operations.push_back(op_header.size());
    foreach (op_header[i]) wire_headers.push_back(op_header[i]);
  endtask

  // An Ethernet reset ends the request in progress without an answer, clears
  // the cache valid bit and moves the boot number on when it is released.
  // Tries sent before the first answer after it may be lost as well, so that
  // answer is taken for the newest try of its number.
  task automatic rule_reset();
    rule_unanswered += wire_serial.size();
    wire_serial.delete();
    wire_boot.delete();
    wire_bytes.delete();
    wire_operations.delete();
    wire_headers.delete();
    rule_valid = 0;
    rule_settling = 1;
    rule_boot = rule_boot == 16'hFFFF ? 16'd1 : rule_boot + 16'd1;
  endtask

  task automatic judge_answer(int index);
    logic [31:0] serial, sent, taken, header;
    logic [15:0] boot, sent_boot;
    logic [7:0]  status;
    int          size, start, bytes, operations, position, rule, newest;
    bit          ok;
    string       name;
    logic [31:0] headers [$];
    size = response_size[index];
    start = response_start[index];
    rule_answers++;
    serial = size >= 4 ? response_word(index, 0) : '0;
    newest = -1;
    foreach (wire_serial[i]) if (wire_serial[i] == serial) newest = i;
    if (!rule_settling || newest < 0) newest = 0;
    while (wire_serial.size() > 0 && (newest > 0 || wire_serial[0] != serial)) begin
      check(rule_settling, $sformatf("request %0d got no answer, and the next answer is to request %0d",
                                     wire_serial[0], serial));
      rule_unanswered++;
      newest--;
      operations = wire_operations[0];
      void'(wire_serial.pop_front());
      void'(wire_boot.pop_front());
      void'(wire_bytes.pop_front());
      void'(wire_operations.pop_front());
      repeat (operations) void'(wire_headers.pop_front());
    end
    rule_settling = 0;
    if (wire_serial.size() == 0) begin
      check(0, $sformatf("register answer %0d, to request %0d, has no request on the wire", rule_answers, serial));
      return;
    end
    sent = wire_serial.pop_front();
    sent_boot = wire_boot.pop_front();
    bytes = wire_bytes.pop_front();
    operations = wire_operations.pop_front();
    for (int i = 0; i < operations; i++) headers.push_back(wire_headers.pop_front());
    if (size < 8) begin
      check(0, $sformatf("register answer to request %0d has %0d bytes", sent, size));
      return;
    end
    {boot, status} = response_word(index, 4) >> 8;
    taken = size >= 12 ? response_word(index, 8) : '0;
    ok = serial == sent && response_bytes[start + 7] == 8'd0;

    // Lookup, first match
    if (bytes < 0) begin
      rule = 0;
      name = "malformed: status 2, 8 bytes";
      ok = ok && status == 8'd2 && size == 8 && boot == rule_boot;
    end else if (sent_boot != rule_boot) begin
      rule = 1;
      name = $sformatf("stale boot %0d: status 1 with boot %0d and last taken %0d", sent_boot, rule_boot,
                       rule_valid ? rule_serial : sent - 32'd1);
      ok = ok && status == 8'd1 && size == 12 && boot == rule_boot && taken == (rule_valid ? rule_serial : sent - 32'd1);
    end else if (rule_valid && sent == rule_serial) begin
      rule = 2;
      name = "cached: the bytes of the cached answer";
      ok = ok && size == rule_cache.size();
      for (int i = 0; ok && i < size; i++) if (response_bytes[start + i] != rule_cache[i]) ok = 0;
    end else if (rule_valid && sent != rule_serial + 32'd1) begin
      rule = 3;
      name = $sformatf("out of sequence: status 3 with last taken %0d", rule_serial);
      ok = ok && status == 8'd3 && size == 12 && boot == rule_boot && taken == rule_serial;
    end else begin
      rule = 4;
      name = $sformatf("executed: status 0, %0d bytes, headers as sent", bytes);
      ok = ok && status == 8'd0 && size == bytes && boot == rule_boot;
      position = 8;
      foreach (headers[i]) begin
        header = headers[i];
        if (!ok) break;
        if (response_word(index, position) != header) ok = 0;
        position += 8 + 4 * (header[31:28] == 4'd1 ? 1 : header[31:28] == 4'd3 ? (header[27:20] == 0 ? 256 : int'(header[27:20])) : 0);
      end
      if (ok) begin
        rule_valid = 1;
        rule_serial = sent;
        rule_cache.delete();
        for (int i = 0; i < size; i++) rule_cache.push_back(response_bytes[start + i]);
      end
    end
    rule_count[rule]++;
    check(ok, $sformatf("register answer to request %0d under boot %0d, rule %s; seen number %0d, status %0d, boot %0d, %0d bytes, last taken %0d",
                        sent, sent_boot, name, serial, status, boot, size, taken));
  endtask

  logic [31:0] executed_serial;
  bit          executed_seen = 0;

  task automatic plant_reply_fault(int index);
    int last;
    if (fault != "reply_byte" || fault_done || response_size[index] < 8) return;
    if (response_bytes[response_start[index] + 6] != 8'd0) return;
    if (executed_seen && response_word(index, 0) == executed_serial) begin
      last = response_start[index] + response_size[index] - 1;
      response_bytes[last] = ~response_bytes[last];
      fault_done = 1;
      $display("planted fault: last byte of the answer to request %0d flipped", executed_serial);
    end
    executed_serial = response_word(index, 0);
    executed_seen = 1;
  endtask

  function automatic longint response_timeout(int tries);
    longint words, timeout;
    words = 0;
    foreach (op_header[i]) words += operation_words(op_header[i]) + 1;
    timeout = timeout_base_fs + words * timeout_word_fs;
    return timeout << (tries < 3 ? tries : 2);
  endfunction

  // Checks one response against the operations sent and fills the results.
  task automatic decode_response(int index, logic [31:0] serial, output bit ok);
    int          size, position, words;
    logic [31:0] header, status, word;
    size = response_size[index];
    ok = 0;
    result_status.delete();
    result_word.delete();
    if (size < 8) begin
      check(0, $sformatf("register response of %0d bytes", size));
      return;
    end
    last_sequence = response_word(index, 0);
    {last_boot, last_status} = response_word(index, 4) >> 8;
    if (response_bytes[response_start[index] + 7] != 8'd0 || last_status > 8'd3 || last_boot == 16'd0) begin
      check(0, $sformatf("register response %0d: boot %0d, status %0d, byte 7 %0d", last_sequence, last_boot,
                         last_status, response_bytes[response_start[index] + 7]));
      return;
    end
    if (last_status != 8'd0) begin
      ok = size == (last_status == 8'd2 ? 8 : 12);
      check(ok, $sformatf("register response %0d with status %0d has %0d bytes", last_sequence, last_status, size));
      last_taken = ok && last_status != 8'd2 ? response_word(index, 8) : '0;
      return;
    end
    if (size != response_bytes_needed()) begin
      check(0, $sformatf("register response %0d has %0d bytes, %0d expected", last_sequence, size,
                         response_bytes_needed()));
      return;
    end
    position = 8;
    foreach (op_header[i]) begin
      header = response_word(index, position);
      status = response_word(index, position + 4);
      position += 8;
      words = operation_words(op_header[i]);
      if (header != op_header[i] || status > 32'd1) begin
        check(0, $sformatf("register response %0d operation %0d: header %08h status %08h, sent %08h",
                           last_sequence, i, header, status, op_header[i]));
        return;
      end
      result_status.push_back(status);
      for (int w = 0; w < words; w++) begin
        word = response_word(index, position);
        if (fault == "spy_word" && !fault_done && opcode(i) == 4'd3 && header[19:16] >= 4'h4 && header[19:16] <= 4'h5) begin
          word ^= 32'h1;
          fault_done = 1;
          $display("planted fault: bit 0 of word %0d of the block read from %05h flipped", w, header[19:0]);
        end
        result_word.push_back(word);
        if (opcode(i) == 4'd1 && status != 0 && response_word(index, position) != 0) begin
          check(0, $sformatf("register response %0d: read with a bus error returns %08h", last_sequence,
                             response_word(index, position)));
          return;
        end
        position += 4;
      end
    end
    ok = 1;
  endtask

  // Runs the operations until one response executes them. A refusal after an
  // unanswered try of a request with writes is not resent, because that try
  // may have run before the reset; the caller reads the state back instead.
  int  refusal_limit = 4;
  bit  ambiguous;

  task automatic run_exchange(output bit done);
    logic [31:0] serial;
    int          tries, refused, index;
    bit          maybe_ran, ok;
    done = 0;
    ambiguous = 0;
    bring_up(ok);
    if (!ok) return;
    serial = sequence_number;
    sequence_number++;
    tries = 0;
    refused = 0;
    maybe_ran = 0;
    while (tries < max_tries) begin
      send_request(serial, boot_number);
      await_response(serial, now_fs() + response_timeout(tries), index);
      tries++;
      if (index < 0) begin
        retries++;
        if (boot_number != 0) maybe_ran = 1;
        continue;
      end
      decode_response(index, serial, ok);
      if (!ok) return;
      if (last_status == 8'd1) begin
        refusals++;
        check(last_boot != boot_number, $sformatf("refusal of request %0d carries a new boot number (%0d)",
                                                  serial, last_boot));
        boot_number = last_boot;
        sequence_number = last_taken + 32'd1;
        refused++;
        if (maybe_ran && has_writes()) begin
          ambiguous = 1;
          return;
        end
        if (refused > refusal_limit) break;
        serial = sequence_number;
        sequence_number++;
        tries = 0;
        maybe_ran = 0;
        continue;
      end

      // Nothing ran, and the client goes on after the last number taken.
      if (last_status == 8'd3) begin
        out_of_sequence++;
        check(0, $sformatf("register request %0d answered out of sequence, last taken %0d", serial, last_taken));
        sequence_number = last_taken + 32'd1;
        refused++;
        if (maybe_ran && has_writes()) begin
          ambiguous = 1;
          return;
        end
        if (refused > refusal_limit) break;
        serial = sequence_number;
        sequence_number++;
        tries = 0;
        maybe_ran = 0;
        continue;
      end
      if (last_status == 8'd2) begin
        check(0, $sformatf("register request %0d of %0d operations refused as malformed", serial,
                           op_header.size()));
        return;
      end
      check(last_boot == boot_number, $sformatf("request %0d executed under boot %0d, sent with %0d", serial,
                                                last_boot, boot_number));
      done = 1;
      return;
    end
    check(0, $sformatf("no executed answer to register request %0d after %0d tries and %0d refusals", serial,
                       tries, refused));
  endtask

  // COMMANDS
  // Callers hand their work to one process, so that the long tasks exist once
  // and are not copied into every caller.
  localparam int DO_EXCHANGE = 1;
  localparam int DO_SEND     = 2;
  localparam int DO_RECEIVE  = 3;

  int          command_kind;
  int          command_count = 0;
  int          command_done = 0;
  logic [31:0] command_serial;
  logic [15:0] command_boot;
  int          command_index;
  bit          command_ok;

  task automatic exchange(output bit done);
    longint start_fs;
    start_fs = now_fs();
    command_kind = DO_EXCHANGE;
    command_count++;
    wait (command_done == command_count);
    done = command_ok;
    if (up_fs >= 0 && start_fs > up_fs) begin
      exchanges++;
      exchange_total_fs += now_fs() - start_fs;
      if (now_fs() - start_fs > exchange_max_fs) exchange_max_fs = now_fs() - start_fs;
    end
  endtask

  task automatic send(logic [31:0] serial, logic [15:0] boot);
    command_kind = DO_SEND;
    command_serial = serial;
    command_boot = boot;
    command_count++;
    wait (command_done == command_count);
  endtask

  // Waits for the first answer to a number and decodes it; index is -1 without one.
  task automatic receive(logic [31:0] serial, output int index, output bit ok);
    command_kind = DO_RECEIVE;
    command_serial = serial;
    command_count++;
    wait (command_done == command_count);
    index = command_index;
    ok = command_ok;
  endtask

  initial begin
    forever begin
      wait (command_done != command_count);
      case (command_kind)
        DO_EXCHANGE: run_exchange(command_ok);
        DO_SEND:     send_request(command_serial, command_boot);
        default: begin
          await_response(command_serial, now_fs() + response_timeout(1), command_index);
          command_ok = 0;
          if (command_index >= 0) decode_response(command_index, command_serial, command_ok);
        end
      endcase
      command_done = command_count;
    end
  end

  initial begin
    real    delay;
    longint value;
    if ($value$plusargs("eth_sample_ns=%f", delay)) sample_delay_ns = delay;
    if ($value$plusargs("eth_tries=%d", value)) max_tries = int'(value);
    if ($value$plusargs("eth_timeout_us=%d", value)) timeout_base_fs = value * 64'd1_000_000_000;
    if ($value$plusargs("eth_bringup_us=%d", value)) bringup_fs = value * 64'd1_000_000_000;
    if ($value$plusargs("eth_fault=%s", fault)) $display("planted fault in the Ethernet host: %s", fault);
  end

endmodule
