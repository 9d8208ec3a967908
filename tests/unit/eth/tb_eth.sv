module tb_eth;
  timeunit 1ps;
  timeprecision 1ps;

  import board_pkg::*;

  typedef byte unsigned bytes_t[$];

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // CLOCKS
  // The PHY's receive clock runs 125 ppm fast against PLL E, so the frame
  // buffer sees a slipping phase.
  localparam int TX_PERIOD   = 8000;
  localparam int RX_PERIOD   = 7999;
  localparam int CORE_PERIOD = 8317;
  localparam int POWER_ON_BITS = 11;

  bit loopback = 1'b0;

  logic tx_clk = 1'b0;
  logic rxc_phy = 1'b0;
  logic core_clk = 1'b0;

  always #(TX_PERIOD / 2) tx_clk = ~tx_clk;
  always #(RX_PERIOD / 2) rxc_phy = ~rxc_phy;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // DUT
  logic        rst_tx = 1'b1;
  logic        rst_rx = 1'b1;
  logic        rst_core = 1'b1;
  logic        rst_por = 1'b1;
  logic [3:0]  board_addr = 4'd5;
  reg_req_t    node_req = '0;
  reg_rsp_t    node_rsp;
  logic        snap_req_toggle = 1'b0;
  logic        snap_done_toggle;
  logic        eth_running;
  logic [15:0] boot_number = 16'd7;

  logic        udp_rx_valid;
  logic        udp_rx_ready = 1'b0;
  logic [7:0]  udp_rx_data;
  logic        udp_rx_last;
  logic [47:0] udp_rx_src_mac;
  logic [31:0] udp_rx_src_ip;
  logic [15:0] udp_rx_src_port;

  logic        udp_tx_valid = 1'b0;
  logic        udp_tx_ready;
  logic [7:0]  udp_tx_data = '0;
  logic        udp_tx_last = 1'b0;
  logic [15:0] udp_tx_length = '0;
  logic [47:0] udp_tx_dst_mac = '0;
  logic [31:0] udp_tx_dst_ip = '0;
  logic [15:0] udp_tx_dst_port = '0;

  logic        eth_rxc;
  logic [3:0]  eth_rxd;
  logic        eth_rx_ctl;
  logic        eth_txc;
  logic [3:0]  eth_txd;
  logic        eth_tx_ctl;
  logic        eth_mdc;
  wire         eth_mdio;
  logic        eth_rst_n;

  eth_port #(.POWER_ON_BITS(POWER_ON_BITS)) dut (
    .tx_clk(tx_clk), .rst_tx(rst_tx), .rst_rx(rst_rx), .core_clk(core_clk), .rst_core(rst_core),
    .rst_por(rst_por), .board_addr(board_addr),
    .node_req(node_req), .node_rsp(node_rsp), .snap_req_toggle(snap_req_toggle),
    .snap_done_toggle(snap_done_toggle), .eth_running(eth_running), .boot_number(boot_number),
    .udp_rx_valid(udp_rx_valid), .udp_rx_ready(udp_rx_ready), .udp_rx_data(udp_rx_data),
    .udp_rx_last(udp_rx_last), .udp_rx_src_mac(udp_rx_src_mac), .udp_rx_src_ip(udp_rx_src_ip),
    .udp_rx_src_port(udp_rx_src_port),
    .udp_tx_valid(udp_tx_valid), .udp_tx_ready(udp_tx_ready), .udp_tx_data(udp_tx_data),
    .udp_tx_last(udp_tx_last), .udp_tx_length(udp_tx_length), .udp_tx_dst_mac(udp_tx_dst_mac),
    .udp_tx_dst_ip(udp_tx_dst_ip), .udp_tx_dst_port(udp_tx_dst_port),
    .eth_rxc(eth_rxc), .eth_rxd(eth_rxd), .eth_rx_ctl(eth_rx_ctl),
    .eth_txc(eth_txc), .eth_txd(eth_txd), .eth_tx_ctl(eth_tx_ctl),
    .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n)
  );

  // ADDRESSES
  localparam logic [47:0] BOARD_MAC = 48'h02_4C_30_53_00_05;
  localparam logic [31:0] BOARD_IP  = {8'd10, 8'd76, 8'd48, 8'd21};
  localparam logic [47:0] HOST_MAC  = 48'h00_1B_21_3A_4C_5D;
  localparam logic [31:0] HOST_IP   = {8'd10, 8'd76, 8'd48, 8'd2};
  localparam logic [15:0] HOST_PORT = 16'd40123;
  localparam logic [15:0] PORT      = 16'd50000;

  // FRAME BUILDING
  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i]) begin
      crc = crc ^ {24'd0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ones_sum(bytes_t data);
    logic [31:0] sum = 0;
    for (int i = 0; i < data.size(); i += 2)
      sum += {data[i], (i + 1 < data.size()) ? data[i + 1] : 8'd0};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic bytes_t ethernet(logic [47:0] dst, logic [47:0] src, logic [15:0] kind,
                                     bytes_t body, bit bad_fcs = 0);
    bytes_t frame;
    logic [31:0] fcs;
    put48(frame, dst);
    put48(frame, src);
    put16(frame, kind);
    foreach (body[i]) frame.push_back(body[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame) ^ (bad_fcs ? 32'h0000_0100 : 32'h0);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8 * i +: 8]);
    return frame;
  endfunction

  function automatic bytes_t ipv4(logic [31:0] src, logic [31:0] dst, logic [7:0] protocol, bytes_t body,
                                  logic [15:0] flags = 16'h4000, bit bad_checksum = 0);
    bytes_t header;
    logic [15:0] checksum;
    put16(header, 16'h4500);
    put16(header, 16'(20 + body.size()));
    put16(header, 16'h1234);
    put16(header, flags);
    header.push_back(8'd64);
    header.push_back(protocol);
    put16(header, 16'h0000);
    put32(header, src);
    put32(header, dst);
    checksum = ~ones_sum(header) ^ (bad_checksum ? 16'h0001 : 16'h0);
    header[10] = checksum[15:8];
    header[11] = checksum[7:0];
    foreach (body[i]) header.push_back(body[i]);
    return header;
  endfunction

  function automatic bytes_t udp(logic [31:0] src, logic [31:0] dst, logic [15:0] sport, logic [15:0] dport,
                                 bytes_t payload, int checksum_mode = 1);
    bytes_t segment;
    bytes_t pseudo;
    logic [15:0] checksum;
    put16(segment, sport);
    put16(segment, dport);
    put16(segment, 16'(8 + payload.size()));
    put16(segment, 16'h0000);
    foreach (payload[i]) segment.push_back(payload[i]);
    put32(pseudo, src);
    put32(pseudo, dst);
    put16(pseudo, 16'd17);
    put16(pseudo, 16'(8 + payload.size()));
    foreach (segment[i]) pseudo.push_back(segment[i]);
    checksum = ~ones_sum(pseudo);
    if (checksum == 0) checksum = 16'hFFFF;
    if (checksum_mode == 2) checksum = checksum ^ 16'h0010;
    if (checksum_mode != 0) begin
      segment[6] = checksum[15:8];
      segment[7] = checksum[7:0];
    end
    return segment;
  endfunction

  function automatic bytes_t icmp_echo(logic [7:0] kind, bytes_t data);
    bytes_t message;
    logic [15:0] checksum;
    message.push_back(kind);
    message.push_back(8'd0);
    put16(message, 16'h0000);
    put16(message, 16'hBEEF);
    put16(message, 16'h0042);
    foreach (data[i]) message.push_back(data[i]);
    checksum = ~ones_sum(message);
    message[2] = checksum[15:8];
    message[3] = checksum[7:0];
    return message;
  endfunction

  function automatic bytes_t arp_request(logic [31:0] target, logic [15:0] operation = 16'd1);
    bytes_t body;
    put16(body, 16'd1);
    put16(body, 16'h0800);
    body.push_back(8'd6);
    body.push_back(8'd4);
    put16(body, operation);
    put48(body, HOST_MAC);
    put32(body, HOST_IP);
    put48(body, 48'h0);
    put32(body, target);
    return body;
  endfunction

  function automatic bytes_t pattern(int length, int seed);
    bytes_t data;
    for (int i = 0; i < length; i++) data.push_back(8'((i * 7 + seed * 13 + i / 5) & 8'hFF));
    return data;
  endfunction

  function automatic bytes_t host_udp(bytes_t payload, logic [15:0] dport = PORT, int checksum_mode = 1,
                                      logic [47:0] dst_mac = BOARD_MAC, logic [31:0] dst_ip = BOARD_IP);
    return ethernet(dst_mac, HOST_MAC, 16'h0800,
                    ipv4(HOST_IP, dst_ip, 8'd17, udp(HOST_IP, dst_ip, HOST_PORT, dport, payload, checksum_mode)));
  endfunction

  // PHY RECEIVE MODEL
  // One entry a cycle: bit 9 RX_DV, bit 8 RX_ER, then the byte. The low
  // nibble is set half a cycle before the rising edge that samples it.
  logic [9:0] rx_stream[$];
  logic [9:0] rx_current = '0;
  logic [3:0] phy_rxd = '0;
  logic       phy_rx_ctl = 1'b0;

  always @(negedge rxc_phy) begin
    rx_current = (rx_stream.size() != 0) ? rx_stream.pop_front() : 10'd0;
    phy_rxd    <= rx_current[3:0];
    phy_rx_ctl <= rx_current[9];
  end

  always @(posedge rxc_phy) begin
    phy_rxd    <= rx_current[7:4];
    phy_rx_ctl <= rx_current[9] ^ rx_current[8];
  end

  task automatic phy_send(bytes_t frame, int gap = 12, int error_at = -1);
    for (int i = 0; i < 7; i++) rx_stream.push_back({2'b10, 8'h55});
    rx_stream.push_back({2'b10, 8'hD5});
    foreach (frame[i]) rx_stream.push_back({1'b1, i == error_at, frame[i]});
    for (int i = 0; i < gap; i++) rx_stream.push_back(10'd0);
  endtask

  task automatic wait_rx_drained();
    while (rx_stream.size() != 0) @(posedge rxc_phy);
    repeat (40) @(posedge rxc_phy);
  endtask

  // LOOPBACK
  // The transmit pins come back delayed by a quarter cycle, as through a PHY
  // with its receive clock delay.
  logic       txc_late;
  logic [3:0] txd_late;
  logic       tx_ctl_late;

  always @(eth_txc)    txc_late    <= #2000 eth_txc;
  always @(eth_txd)    txd_late    <= #2000 eth_txd;
  always @(eth_tx_ctl) tx_ctl_late <= #2000 eth_tx_ctl;

  assign eth_rxc    = loopback ? txc_late : rxc_phy;
  assign eth_rxd    = loopback ? txd_late : phy_rxd;
  assign eth_rx_ctl = loopback ? tx_ctl_late : phy_rx_ctl;

  // PHY TRANSMIT MONITOR
  // Each nibble is taken 2 ns after its clock edge, in the middle of its half.
  bytes_t     wire_frames[$];
  int         wire_fcs_errors = 0;
  int         wire_preamble_errors = 0;
  int         wire_gap_min = 1000;
  bytes_t     collecting;
  bit         in_frame = 0;
  int         idle_cycles = 0;
  logic [3:0] low_nibble;
  logic       low_ctl;

  always @(posedge eth_txc) begin
    #2000;
    low_nibble = eth_txd;
    low_ctl    = eth_tx_ctl;
  end

  always @(negedge eth_txc) begin
    #2000;
    if (low_ctl) begin
      if (!in_frame && idle_cycles < wire_gap_min && wire_frames.size() != 0) wire_gap_min = idle_cycles;
      in_frame = 1;
      collecting.push_back({eth_txd, low_nibble});
    end else if (in_frame) begin
      in_frame = 0;
      idle_cycles = 1;
      finish_wire_frame();
    end else begin
      idle_cycles++;
    end
  end

  task automatic finish_wire_frame();
    bytes_t frame;
    logic [31:0] fcs;
    bit preamble_ok = collecting.size() > 12;
    for (int i = 0; i < 8 && preamble_ok; i++)
      if (collecting[i] != ((i == 7) ? 8'hD5 : 8'h55)) preamble_ok = 0;
    if (!preamble_ok) begin
      wire_preamble_errors++;
    end else begin
      for (int i = 8; i < collecting.size() - 4; i++) frame.push_back(collecting[i]);
      fcs = crc32(frame);
      for (int i = 0; i < 4; i++)
        if (collecting[collecting.size() - 4 + i] != fcs[8 * i +: 8]) preamble_ok = 0;
      if (!preamble_ok) wire_fcs_errors++;
      else wire_frames.push_back(frame);
    end
    collecting.delete();
  endtask

  task automatic wait_wire_frames(int count, int timeout_cycles = 20000);
    for (int i = 0; i < timeout_cycles && wire_frames.size() < count; i++) @(posedge tx_clk);
  endtask

  // PROTOCOL ENGINE MODEL
  typedef struct {
    bytes_t      payload;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  } datagram_t;

  datagram_t   udp_received[$];
  bytes_t      rx_payload;
  int          ready_percent = 70;
  bit          rx_hold = 0;
  int          unstable_source = 0;
  logic [47:0] first_mac;
  logic [31:0] first_ip;
  logic [15:0] first_port;
  int          valid_in_reset = 0;

  always @(posedge tx_clk) begin
    if (udp_rx_valid && udp_rx_ready) begin
      if (rx_payload.size() == 0) begin
        first_mac  = udp_rx_src_mac;
        first_ip   = udp_rx_src_ip;
        first_port = udp_rx_src_port;
      end else if (first_mac != udp_rx_src_mac || first_ip != udp_rx_src_ip || first_port != udp_rx_src_port) begin
        unstable_source++;
      end
      rx_payload.push_back(udp_rx_data);
      if (udp_rx_last) begin
        datagram_t datagram;
        datagram.payload = rx_payload;
        datagram.mac     = first_mac;
        datagram.ip      = first_ip;
        datagram.port    = first_port;
        udp_received.push_back(datagram);
        rx_payload.delete();
      end
    end
    if (rst_tx && (udp_rx_valid || udp_tx_ready)) valid_in_reset++;
    if (rst_tx) rx_payload.delete();
    udp_rx_ready <= !rx_hold && ($urandom_range(99) < ready_percent);
  end

  task automatic engine_send(bytes_t payload, logic [47:0] mac, logic [31:0] ip, logic [15:0] port,
                             int length_error = 0);
    @(posedge tx_clk);
    foreach (payload[i]) begin
      while ($urandom_range(3) == 0) @(posedge tx_clk);
      udp_tx_valid    <= 1'b1;
      udp_tx_data     <= payload[i];
      udp_tx_last     <= (i == payload.size() - 1);
      udp_tx_length   <= 16'(payload.size() + length_error);
      udp_tx_dst_mac  <= mac;
      udp_tx_dst_ip   <= ip;
      udp_tx_dst_port <= port;
      @(posedge tx_clk);
      while (!udp_tx_ready) @(posedge tx_clk);
      udp_tx_valid <= 1'b0;
    end
  endtask

  task automatic wait_datagrams(int count, int timeout_cycles = 20000);
    for (int i = 0; i < timeout_cycles && udp_received.size() < count; i++) @(posedge tx_clk);
  endtask

  // REGISTER BUS
  int extra_acks = 0;
  bit bus_busy = 0;

  always @(posedge core_clk)
    if (node_rsp.ack && !bus_busy) extra_acks++;

  // The first register of the response OR tree, which samples the node on
  // the edge after its ack edge.
  reg_rsp_t branch_rsp = '0;

  always @(posedge core_clk) branch_rsp <= node_rsp;

  // Length of the last completed low pulse of eth_rst_n, in core cycles
  int phy_low_run = 0;
  int phy_low_last = 0;

  always @(negedge core_clk) begin
    if (eth_rst_n === 1'b0) phy_low_run++;
    else if (phy_low_run != 0) begin
      phy_low_last = phy_low_run;
      phy_low_run  = 0;
    end
  end

  task automatic bus_access(input logic we, input logic [19:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output bit answered);
    int acks = 0;
    bus_busy = 1;
    @(posedge core_clk);
    node_req <= '{valid: 1'b1, we: we, addr: addr, wdata: wdata};
    @(posedge core_clk);
    node_req.valid <= 1'b0;
    answered = 0;
    rdata = '0;
    err = 1'b0;
    for (int i = 0; i < 32; i++) begin
      @(posedge core_clk);
      if (node_rsp.ack) begin
        acks++;
        if (i > NODE_LATENCY_MAX) check(0, $sformatf("ack at 0x%05x after %0d cycles", addr, i));
        answered = 1;
        rdata = node_rsp.rdata;
        err = node_rsp.err;
      end else begin
        if (node_rsp != '0) check(0, $sformatf("response not zero outside ack at 0x%05x", addr));
      end
    end
    if (acks > 1) check(0, $sformatf("%0d acks for 0x%05x", acks, addr));
    bus_busy = 0;
  endtask

  task automatic reg_read(input logic [19:0] addr, output logic [31:0] data, output logic err);
    bit answered;
    bus_access(1'b0, addr, '0, data, err, answered);
    check(answered, $sformatf("read of 0x%05x answered", addr));
  endtask

  task automatic reg_write(input logic [19:0] addr, input logic [31:0] data, output logic err);
    logic [31:0] unused;
    bit answered;
    bus_access(1'b1, addr, data, unused, err, answered);
    check(answered, $sformatf("write of 0x%05x answered", addr));
  endtask

  task automatic expect_read(input logic [19:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic err;
    reg_read(addr, data, err);
    check(!err && data == expected,
          $sformatf("%s: 0x%05x reads 0x%08x err %0d, expected 0x%08x", what, addr, data, err, expected));
  endtask

  // SNAPSHOT AND COUNTERS
  // Expected counts: received, drops by FCS, length, address, header,
  // protocol, overflow, then UDP received, UDP sent, ARP, ICMP, send drops,
  // underruns.
  int expected_count[13];

  task automatic snapshot();
    snap_req_toggle <= !snap_req_toggle;
    for (int i = 0; i < 1000; i++) begin
      @(posedge core_clk);
      if (snap_done_toggle == snap_req_toggle && i > 2) break;
    end
    check(snap_done_toggle == snap_req_toggle, "snapshot answered");
    repeat (4) @(posedge core_clk);
  endtask

  task automatic check_counters(input string what);
    snapshot();
    for (int i = 0; i < 7; i++) expect_read(20'h00210 + 20'(i), expected_count[i], $sformatf("%s counter rx %0d", what, i));
    for (int i = 0; i < 6; i++) expect_read(20'h00218 + 20'(i), expected_count[7 + i], $sformatf("%s counter tx %0d", what, i));
    expect_read(20'h00208, 32'd0, $sformatf("%s receive counters present", what));
  endtask

  // MDIO PHY MODEL
  // Clause 22 slave at PHY address 3. Read data is driven 100 ns after the
  // rising edge of MDC.
  logic [15:0] phy_registers[32];
  logic        phy_drive = 1'b0;
  logic        phy_bit = 1'b1;
  int          mdc_period_min = 1000000;
  time         last_mdc_rise = 0;

  assign eth_mdio = phy_drive ? phy_bit : 1'bz;

  initial for (int i = 0; i < 32; i++) phy_registers[i] = 16'h1000 + 16'(i);

  logic [33:0] mdio_history = '0;
  int          mdio_count = -1;           // bits after the start pattern, -1 while waiting for it
  logic [13:0] mdio_header;
  logic [15:0] mdio_data;

  // The header holds the operation in bits 11:10, the PHY address in 9:5 and
  // the register in 4:0.
  always @(posedge eth_mdc) begin
    logic sample;
    sample = (eth_mdio === 1'b0) ? 1'b0 : 1'b1;
    if (last_mdc_rise != 0 && $time - last_mdc_rise < mdc_period_min) mdc_period_min = int'($time - last_mdc_rise);
    last_mdc_rise = $time;
    mdio_history = {mdio_history[32:0], sample};
    if (mdio_count < 0) begin
      if (mdio_history == {32'hFFFF_FFFF, 2'b01}) mdio_count = 0;
    end else begin
      mdio_count++;
      if (mdio_count <= 12) mdio_header = {mdio_header[12:0], sample};
      if (mdio_count >= 15) mdio_data = {mdio_data[14:0], sample};
      if (mdio_header[11:10] == 2'b10 && mdio_header[9:5] == 5'd3 && mdio_count >= 13 && mdio_count <= 29) begin
        int index;
        index = mdio_count - 13;
        #100000;
        phy_drive = 1'b1;
        phy_bit   = (index == 0) ? 1'b0 : phy_registers[mdio_header[4:0]][16 - index];
      end
      if (mdio_count == 30) begin
        if (mdio_header[11:10] == 2'b01 && mdio_header[9:5] == 5'd3) phy_registers[mdio_header[4:0]] = mdio_data;
        #100000;
        phy_drive = 1'b0;
        mdio_count = -1;
        mdio_history = '0;
      end
    end
  end

  // RESETS
  task automatic power_on();
    rst_por = 1'b1;
    rst_core = 1'b1;
    rst_tx = 1'b1;
    rst_rx = 1'b1;
    #50000;
    @(posedge core_clk) rst_por <= 1'b0;
    @(posedge core_clk) rst_core <= 1'b0;
    @(posedge tx_clk) rst_tx <= 1'b0;
    @(posedge eth_rxc) rst_rx <= 1'b0;
    repeat (20) @(posedge tx_clk);
  endtask

  // TEST SEQUENCES
  task automatic expect_datagram(bytes_t payload, string what);
    datagram_t got;
    wait_datagrams(1);
    if (udp_received.size() == 0) begin
      check(0, $sformatf("%s: no datagram delivered", what));
      return;
    end
    got = udp_received.pop_front();
    check(got.payload == payload, $sformatf("%s: payload of %0d bytes, expected %0d", what, got.payload.size(), payload.size()));
    check(got.mac == HOST_MAC && got.ip == HOST_IP && got.port == HOST_PORT, $sformatf("%s: sender fields", what));
  endtask

  task automatic receive_cases();
    bytes_t payload;
    bytes_t frame;

    // good datagram, with and without checksum
    payload = pattern(40, 1);
    phy_send(host_udp(payload));
    expect_datagram(payload, "good datagram");
    payload = pattern(1, 2);
    phy_send(host_udp(payload, PORT, 0));
    expect_datagram(payload, "datagram without checksum, padded frame");
    payload = pattern(1472, 3);
    phy_send(host_udp(payload));
    expect_datagram(payload, "largest datagram");
    expected_count[0] += 3;
    expected_count[7] += 3;

    // broadcast destination address
    frame = ethernet(48'hFFFF_FFFF_FFFF, HOST_MAC, 16'h0800,
                     ipv4(HOST_IP, BOARD_IP, 8'd17, udp(HOST_IP, BOARD_IP, HOST_PORT, PORT, pattern(20, 4))));
    phy_send(frame);
    expect_datagram(pattern(20, 4), "broadcast datagram");
    expected_count[0]++;
    expected_count[7]++;

    // drops
    phy_send(ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
                      ipv4(HOST_IP, BOARD_IP, 8'd17, udp(HOST_IP, BOARD_IP, HOST_PORT, PORT, pattern(30, 5))), 1));
    expected_count[1]++;
    phy_send(host_udp(pattern(30, 6)), 12, 20);
    expected_count[1]++;
    phy_send(host_udp(pattern(30, 7), PORT, 1, 48'h02_4C_30_53_00_06));
    expected_count[3]++;
    phy_send(host_udp(pattern(30, 8), PORT, 1, BOARD_MAC, BOARD_IP + 1));
    expected_count[3]++;
    phy_send(host_udp(pattern(30, 9), PORT + 1));
    expected_count[5]++;
    phy_send(ethernet(BOARD_MAC, HOST_MAC, 16'h86DD, pattern(50, 10)));
    expected_count[5]++;
    phy_send(ethernet(BOARD_MAC, HOST_MAC, 16'h0800, ipv4(HOST_IP, BOARD_IP, 8'd6, pattern(30, 11))));
    expected_count[5]++;
    phy_send(ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
                      ipv4(HOST_IP, BOARD_IP, 8'd17, udp(HOST_IP, BOARD_IP, HOST_PORT, PORT, pattern(30, 12)), 16'h4000, 1)));
    expected_count[4]++;
    phy_send(ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
                      ipv4(HOST_IP, BOARD_IP, 8'd17, udp(HOST_IP, BOARD_IP, HOST_PORT, PORT, pattern(30, 13)), 16'h2000)));
    expected_count[4]++;
    phy_send(ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
                      ipv4(HOST_IP, BOARD_IP, 8'd17, udp(HOST_IP, BOARD_IP, HOST_PORT, PORT, pattern(30, 14)), 16'h0001)));
    expected_count[4]++;
    phy_send(host_udp(pattern(30, 15), PORT, 2));
    expected_count[4]++;
    phy_send(ethernet(BOARD_MAC, HOST_MAC, 16'h0806, arp_request(BOARD_IP + 1)));
    expected_count[3]++;
    phy_send(ethernet(BOARD_MAC, HOST_MAC, 16'h0806, arp_request(BOARD_IP, 16'd2)));
    expected_count[5]++;
    phy_send(ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
                      ipv4(HOST_IP, BOARD_IP, 8'd1, icmp_echo(8'd13, pattern(10, 16)))));
    expected_count[5]++;

    // short and long frames
    frame = host_udp(pattern(10, 17));
    void'(frame.pop_back());
    frame = frame[0:58];
    begin
      logic [31:0] fcs = crc32(frame);
      for (int i = 0; i < 4; i++) frame.push_back(fcs[8 * i +: 8]);
    end
    phy_send(frame);
    expected_count[2]++;
    phy_send(ethernet(BOARD_MAC, HOST_MAC, 16'h0800, pattern(2100, 18)));
    expected_count[2]++;
    phy_send(ethernet(BOARD_MAC, HOST_MAC, 16'h0800, pattern(1501, 19)));
    expected_count[2]++;

    wait_rx_drained();
    repeat (200) @(posedge tx_clk);
    check(udp_received.size() == 0, $sformatf("no dropped frame delivered (%0d delivered)", udp_received.size()));
    udp_received.delete();
    check_counters("receive cases");
  endtask

  task automatic back_to_back();
    int count = 24;
    for (int i = 0; i < count; i++) phy_send(host_udp(pattern(18 + 5 * i, 100 + i)));
    ready_percent = 100;
    wait_rx_drained();
    wait_datagrams(count);
    check(udp_received.size() == count, $sformatf("back to back: %0d of %0d delivered", udp_received.size(), count));
    for (int i = 0; i < count && udp_received.size() != 0; i++) begin
      datagram_t got = udp_received.pop_front();
      check(got.payload == pattern(18 + 5 * i, 100 + i), $sformatf("back to back: datagram %0d in order", i));
    end
    expected_count[0] += count;
    expected_count[7] += count;
    ready_percent = 70;
    check_counters("back to back");
  endtask

  task automatic overflow();
    int sent = 6;
    int delivered;
    rx_hold = 1;
    for (int i = 0; i < sent; i++) phy_send(host_udp(pattern(600, 200 + i)));
    wait_rx_drained();
    rx_hold = 0;
    repeat (3000) @(posedge tx_clk);
    delivered = udp_received.size();
    check(delivered >= 2 && delivered < sent, $sformatf("overflow: %0d of %0d delivered", delivered, sent));
    for (int i = 0; i < delivered; i++) begin
      datagram_t got = udp_received.pop_front();
      check(got.payload == pattern(600, 200 + i), $sformatf("overflow: datagram %0d intact", i));
    end
    expected_count[0] += delivered;
    expected_count[7] += delivered;
    expected_count[6] += sent - delivered;
    check_counters("overflow");
  endtask

  task automatic check_ip_header(bytes_t frame, logic [7:0] protocol, string what);
    bytes_t header;
    for (int i = 14; i < 34; i++) header.push_back(frame[i]);
    check(header[0] == 8'h45 && header[9] == protocol, $sformatf("%s: IPv4 header fields", what));
    check(ones_sum(header) == 16'hFFFF, $sformatf("%s: IPv4 header checksum", what));
    check({header[12], header[13], header[14], header[15]} == BOARD_IP
          && {header[16], header[17], header[18], header[19]} == HOST_IP, $sformatf("%s: IP addresses", what));
    check(header[6][5:0] == 0 && header[7] == 0, $sformatf("%s: not a fragment", what));
  endtask

  function automatic logic [47:0] get48(bytes_t data, int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3], data[at + 4], data[at + 5]};
  endfunction

  task automatic reply_cases();
    bytes_t frame;
    bytes_t data;
    bytes_t body;

    // ARP
    wire_frames.delete();
    phy_send(ethernet(48'hFFFF_FFFF_FFFF, HOST_MAC, 16'h0806, arp_request(BOARD_IP)));
    wait_wire_frames(1);
    check(wire_frames.size() == 1, "ARP reply sent");
    if (wire_frames.size() != 0) begin
      frame = wire_frames.pop_front();
      check(frame.size() == 60, $sformatf("ARP reply padded to 60 bytes (%0d)", frame.size()));
      check(get48(frame, 0) == HOST_MAC && get48(frame, 6) == BOARD_MAC
            && frame[12] == 8'h08 && frame[13] == 8'h06, "ARP reply Ethernet header");
      check({frame[20], frame[21]} == 16'd2 && get48(frame, 22) == BOARD_MAC
            && {frame[28], frame[29], frame[30], frame[31]} == BOARD_IP
            && get48(frame, 32) == HOST_MAC && {frame[38], frame[39], frame[40], frame[41]} == HOST_IP,
            "ARP reply body");
    end
    expected_count[0]++;
    expected_count[9]++;

    // ICMP echo, short and long
    for (int round = 0; round < 2; round++) begin
      data = pattern(round == 0 ? 4 : 1000, 30 + round);
      phy_send(ethernet(BOARD_MAC, HOST_MAC, 16'h0800, ipv4(HOST_IP, BOARD_IP, 8'd1, icmp_echo(8'd8, data))));
      wait_wire_frames(1);
      check(wire_frames.size() == 1, $sformatf("echo reply %0d sent", round));
      if (wire_frames.size() != 0) begin
        frame = wire_frames.pop_front();
        check(get48(frame, 0) == HOST_MAC && get48(frame, 6) == BOARD_MAC, "echo reply Ethernet header");
        check_ip_header(frame, 8'd1, "echo reply");
        body.delete();
        for (int i = 34; i < 34 + 8 + data.size() && i < frame.size(); i++) body.push_back(frame[i]);
        check(body.size() == 8 + data.size() && {frame[16], frame[17]} == 16'(28 + data.size()),
              "echo reply length");
        check(body[0] == 0 && body[1] == 0 && ones_sum(body) == 16'hFFFF, "echo reply type and ICMP checksum");
        check(body[4] == 8'hBE && body[5] == 8'hEF && body[6] == 8'h00 && body[7] == 8'h42 && body[8:$] == data,
              "echo reply data");
      end
      expected_count[0]++;
      expected_count[10]++;
    end
    check_counters("replies");
  endtask

  task automatic send_cases();
    bytes_t frame;
    bytes_t payload;
    logic [47:0] mac = HOST_MAC;
    int lengths[4] = '{1, 17, 400, 1472};

    wire_frames.delete();
    foreach (lengths[n]) begin
      payload = pattern(lengths[n], 50 + n);
      engine_send(payload, mac, HOST_IP, HOST_PORT);
      wait_wire_frames(1);
      check(wire_frames.size() == 1, $sformatf("datagram of %0d bytes sent", lengths[n]));
      if (wire_frames.size() != 0) begin
        frame = wire_frames.pop_front();
        check(get48(frame, 0) == HOST_MAC && get48(frame, 6) == BOARD_MAC
              && frame[12] == 8'h08 && frame[13] == 8'h00, "sent datagram Ethernet header");
        check_ip_header(frame, 8'd17, "sent datagram");
        check({frame[16], frame[17]} == 16'(28 + lengths[n]), "sent datagram total length");
        check({frame[34], frame[35]} == PORT && {frame[36], frame[37]} == HOST_PORT
              && {frame[38], frame[39]} == 16'(8 + lengths[n]), "sent datagram UDP header");
        check(frame.size() == ((42 + lengths[n] < 60) ? 60 : 42 + lengths[n]), "sent frame length");
        check(frame[42:42 + lengths[n] - 1] == payload, "sent payload");
      end
      expected_count[8]++;
    end

    // a length field that disagrees with the bytes
    engine_send(pattern(30, 60), mac, HOST_IP, HOST_PORT, 1);
    engine_send(pattern(1473, 61), mac, HOST_IP, HOST_PORT);
    repeat (3000) @(posedge tx_clk);
    check(wire_frames.size() == 0, "bad datagrams from the engine not sent");
    expected_count[11] += 2;

    // replies and datagrams meeting in the transmitter
    fork
      for (int i = 0; i < 4; i++) engine_send(pattern(100, 70 + i), mac, HOST_IP, HOST_PORT);
      for (int i = 0; i < 4; i++)
        phy_send(ethernet(BOARD_MAC, HOST_MAC, 16'h0800, ipv4(HOST_IP, BOARD_IP, 8'd1, icmp_echo(8'd8, pattern(200, 80 + i)))), 12);
    join
    wait_wire_frames(8);
    check(wire_frames.size() == 8, $sformatf("mixed traffic: %0d of 8 frames sent", wire_frames.size()));
    wire_frames.delete();
    expected_count[0] += 4;
    expected_count[8] += 4;
    expected_count[10] += 4;
    check(wire_gap_min >= 12, $sformatf("inter-frame gap at least 12 cycles (%0d)", wire_gap_min));
    check(wire_fcs_errors == 0 && wire_preamble_errors == 0, "every sent frame has its preamble and FCS");
    check_counters("send");
  endtask

  task automatic register_cases();
    logic [31:0] data;
    logic err;
    bit answered;

    expect_read(20'h00200, 32'h0000_024C, "MAC high");
    expect_read(20'h00201, 32'h3053_0005, "MAC low");
    expect_read(20'h00202, BOARD_IP, "IP");
    expect_read(20'h00203, 32'd50000, "port");
    expect_read(20'h00204, 32'd7, "boot number");

    reg_write(20'h00200, 32'h1, err);
    check(err, "write to MAC refused");
    reg_read(20'h0023F, data, err);
    check(err && data == 0, "unmapped address refused");
    reg_write(20'h00210, 32'h1, err);
    check(err, "write to a counter refused");
    bus_access(1'b0, 20'h00240, '0, data, err, answered);
    check(!answered, "no answer outside the window");
    bus_access(1'b0, 20'h001FF, '0, data, err, answered);
    check(!answered, "no answer below the window");

    // PHY reset pulse, which must end without another access
    check(eth_rst_n === 1'b1, "PHY reset released after the power-on hold");
    reg_write(20'h00205, 32'h0, err);
    repeat (3) @(posedge core_clk);
    check(!err && eth_rst_n === 1'b1, "PHY reset untouched by a write of 0");
    reg_write(20'h00205, 32'h1, err);
    repeat (3) @(posedge core_clk);
    check(!err && eth_rst_n === 1'b0, "PHY reset pulse started by register");
    expect_read(20'h00205, 32'h3, "PHY reset status during the pulse");
    for (int i = 0; i < (1 << POWER_ON_BITS) + 100 && eth_rst_n !== 1'b1; i++) @(posedge core_clk);
    check(eth_rst_n === 1'b1, "PHY reset pulse ended by itself");
    repeat (2) @(posedge core_clk);
    check(phy_low_last == (1 << POWER_ON_BITS),
          $sformatf("PHY reset pulse of %0d core cycles, expected %0d", phy_low_last, 1 << POWER_ON_BITS));
    expect_read(20'h00205, 32'h0, "PHY reset status after the pulse");

    // MDIO
    reg_write(20'h00206, {5'd0, 1'b0, 5'd3, 5'd9, 16'hA55A}, err);
    check(!err, "MDIO write started");
    reg_write(20'h00206, {5'd0, 1'b1, 5'd3, 5'd9, 16'h0000}, err);
    check(err, "MDIO command refused while busy");
    for (int i = 0; i < 200; i++) begin
      reg_read(20'h00207, data, err);
      if (!data[16]) break;
    end
    check(!data[16] && phy_registers[9] == 16'hA55A, $sformatf("MDIO write reached the PHY (0x%04x)", phy_registers[9]));
    reg_write(20'h00206, {5'd0, 1'b1, 5'd3, 5'd4, 16'h0000}, err);
    for (int i = 0; i < 200; i++) begin
      reg_read(20'h00207, data, err);
      if (!data[16]) break;
    end
    check(data == 32'h0000_1004, $sformatf("MDIO read 0x%08x", data));
    reg_write(20'h00206, {5'd0, 1'b1, 5'd3, 5'd9, 16'h0000}, err);
    for (int i = 0; i < 200; i++) begin
      reg_read(20'h00207, data, err);
      if (!data[16]) break;
    end
    check(data == 32'h0000_A55A, $sformatf("MDIO read back of the written register 0x%08x", data));
    expect_read(20'h00206, {5'd0, 1'b1, 5'd3, 5'd9, 16'h0000}, "MDIO command readback");
    check(mdc_period_min >= 400000, $sformatf("MDC period %0d ps, at least 400 ns", mdc_period_min));
  endtask

  // A write with the core reset asserted a given number of edges after the
  // edge that presents the request. Samples are taken at the falling edge to
  // stay clear of the node's own edges.
  task automatic write_with_core_reset(input logic [19:0] addr, input logic [31:0] wdata, input int reset_edge,
                                       output bit answered, output logic err, output int ack_edge);
    bus_busy = 1;
    answered = 0;
    err = 1'b0;
    ack_edge = -1;
    @(posedge core_clk);
    node_req <= '{valid: 1'b1, we: 1'b1, addr: addr, wdata: wdata};
    if (reset_edge == 0) rst_core <= 1'b1;
    for (int edge_count = 1; edge_count < 32; edge_count++) begin
      @(posedge core_clk);
      node_req.valid <= 1'b0;
      if (edge_count == reset_edge) rst_core <= 1'b1;
      @(negedge core_clk);
      if (node_rsp.ack && ack_edge < 0) ack_edge = edge_count;
      if (branch_rsp.ack) begin
        answered = 1;
        err = branch_rsp.err;
      end
    end
    repeat (5) @(posedge core_clk);
    rst_core <= 1'b0;
    repeat (4) @(posedge core_clk);
    bus_busy = 0;
  endtask

  task automatic core_reset_at_ack();
    bit          answered;
    logic        err;
    int          ack_edge;
    int          measured;
    int          unused;
    logic [31:0] command;
    logic [31:0] data;
    bit          executed;
    bit          untouched;

    write_with_core_reset(20'h00205, 32'h0, 99, answered, err, measured);
    check(answered && !err && measured > 0, $sformatf("ack edge of a write measured (%0d)", measured));
    $display("core reset around the ack edge: ack on edge %0d after the request", measured);

    for (int reset_edge = (measured > 3) ? measured - 3 : 0; reset_edge <= measured + 2; reset_edge++) begin
      // PHY reset pulse
      for (int i = 0; i < (1 << POWER_ON_BITS) + 100 && eth_rst_n !== 1'b1; i++) @(posedge core_clk);
      write_with_core_reset(20'h00205, 32'h1, reset_edge, answered, err, unused);
      executed = eth_rst_n === 1'b0;
      check(answered && !err ? executed : !executed,
            $sformatf("PHY_RESET write, core reset %0d edges after the request: answered %0d err %0d, executed %0d",
                      reset_edge, answered, err, executed));
      if (reset_edge == measured) check(answered && !err && executed, "PHY_RESET write, core reset right after the ack edge");
      if (reset_edge == measured - 1) check(!answered && !executed, "PHY_RESET write, core reset one cycle before the ack edge");

      // MDIO write of a value that is new for every trial
      command = {5'd0, 1'b0, 5'd3, 5'd12, 16'hC000 + 16'(reset_edge + 8)};
      phy_registers[12] = 16'h0BAD;
      write_with_core_reset(20'h00206, command, reset_edge, answered, err, unused);
      for (int i = 0; i < 200; i++) begin
        reg_read(20'h00207, data, err);
        if (!data[16]) break;
      end
      reg_read(20'h00206, data, err);
      executed  = data == command && phy_registers[12] == command[15:0];
      untouched = data != command && phy_registers[12] == 16'h0BAD;
      check(answered && !err ? executed : untouched,
            $sformatf("MDIO_COMMAND write, core reset %0d edges after the request: answered %0d, command 0x%08x, PHY 0x%04x",
                      reset_edge, answered, data, phy_registers[12]));
      if (reset_edge == measured) check(answered && executed, "MDIO_COMMAND write, core reset right after the ack edge");
      if (reset_edge == measured - 1) check(!answered && untouched, "MDIO_COMMAND write, core reset one cycle before the ack edge");
    end
    for (int i = 0; i < (1 << POWER_ON_BITS) + 100 && eth_rst_n !== 1'b1; i++) @(posedge core_clk);
  endtask

  task automatic reset_cases();
    bytes_t payload;

    // receive reset alone in the middle of a frame
    phy_send(host_udp(pattern(1000, 90)));
    repeat (300) @(posedge rxc_phy);
    @(negedge rxc_phy) rst_rx = 1'b1;
    repeat (10) @(posedge rxc_phy);
    @(posedge rxc_phy) rst_rx <= 1'b0;
    wait_rx_drained();
    payload = pattern(64, 91);
    phy_send(host_udp(payload));
    expect_datagram(payload, "first frame after a receive reset");
    check(udp_received.size() == 0, "the frame cut by the reset is not delivered");
    udp_received.delete();

    // transmit reset alone while datagrams are delivered and sent
    for (int i = 0; i < 4; i++) phy_send(host_udp(pattern(700, 92 + i)));
    fork
      engine_send(pattern(300, 96), HOST_MAC, HOST_IP, HOST_PORT);
      begin
        repeat (2500) @(posedge tx_clk);
        @(negedge tx_clk) rst_tx = 1'b1;
        repeat (10) @(posedge tx_clk);
        check(!eth_running, "eth_tx reset seen in core");
        @(posedge tx_clk) rst_tx <= 1'b0;
      end
    join
    wait_rx_drained();
    repeat (3000) @(posedge tx_clk);
    udp_received.delete();
    rx_payload.delete();
    wire_frames.delete();
    payload = pattern(80, 97);
    phy_send(host_udp(payload));
    expect_datagram(payload, "first frame after a transmit reset");
    engine_send(pattern(20, 98), HOST_MAC, HOST_IP, HOST_PORT);
    wait_wire_frames(1);
    check(wire_frames.size() == 1, "first datagram sent after a transmit reset");
    wire_frames.delete();
    check(valid_in_reset == 0, $sformatf("no handshake offered in reset (%0d cycles)", valid_in_reset));

    // core reset: the node answers the first access after it
    @(posedge core_clk) rst_core <= 1'b1;
    repeat (5) @(posedge core_clk);
    rst_core <= 1'b0;
    expect_read(20'h00202, BOARD_IP, "first access after a core reset");

    // core reset around the ack edge of a write
    core_reset_at_ack();

    // Ethernet reset clears the counters of both domains
    @(negedge tx_clk);
    rst_tx = 1'b1;
    rst_rx = 1'b1;
    repeat (10) @(posedge tx_clk);
    @(posedge tx_clk) rst_tx <= 1'b0;
    @(posedge eth_rxc) rst_rx <= 1'b0;
    repeat (20) @(posedge tx_clk);
    foreach (expected_count[i]) expected_count[i] = 0;
    check_counters("after an Ethernet reset");

    // transmit reset alone from byte 100 to about byte 300 of a datagram
    ready_percent = 100;
    wire_frames.delete();
    phy_send(host_udp(pattern(500, 99)));
    repeat (108) @(posedge rxc_phy);
    @(negedge tx_clk) rst_tx = 1'b1;
    repeat (200) @(posedge tx_clk);
    @(posedge tx_clk) rst_tx <= 1'b0;
    wait_rx_drained();
    repeat (3000) @(posedge tx_clk);
    check(udp_received.size() == 0 && wire_frames.size() == 0,
          $sformatf("nothing of a frame cut by an eth_tx reset is published (%0d delivered, %0d sent)",
                    udp_received.size(), wire_frames.size()));
    udp_received.delete();
    wire_frames.delete();
    expected_count[6]++;
    check_counters("eth_tx reset in the middle of a datagram");
    payload = pattern(64, 100);
    phy_send(host_udp(payload));
    expect_datagram(payload, "first frame after an eth_tx reset in a datagram");
    expected_count[0]++;
    expected_count[7]++;
    check_counters("after an eth_tx reset in a datagram");
    ready_percent = 70;
  endtask

  task automatic loopback_cases();
    bytes_t payload;
    for (int i = 0; i < 3; i++) begin
      payload = pattern(20 + 300 * i, 150 + i);
      engine_send(payload, BOARD_MAC, BOARD_IP, PORT);
      wait_datagrams(1);
      check(udp_received.size() == 1, $sformatf("loopback datagram %0d received", i));
      if (udp_received.size() != 0) begin
        datagram_t got = udp_received.pop_front();
        check(got.payload == payload && got.mac == BOARD_MAC && got.ip == BOARD_IP && got.port == PORT,
              $sformatf("loopback datagram %0d intact", i));
      end
    end
    expected_count[0] += 3;
    expected_count[7] += 3;
    expected_count[8] += 3;
    check_counters("loopback");
  endtask

  // MAIN
  initial begin
    loopback = $test$plusargs("loopback");
    power_on();
    check(eth_rst_n === 1'b0, "PHY reset held at power-on");
    check(eth_running, "eth_tx running seen in core");
    if (loopback) begin
      loopback_cases();
    end else begin
      receive_cases();
      reply_cases();
      back_to_back();
      overflow();
      send_cases();
      register_cases();
      reset_cases();
    end
    check(extra_acks == 0, $sformatf("no unexpected acks (%0d)", extra_acks));
    check(unstable_source == 0, "sender fields stable over each datagram");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "eth unit test failed");
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "eth unit test timed out");
  end

endmodule
