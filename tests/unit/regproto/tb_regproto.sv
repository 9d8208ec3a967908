`timescale 1ns/1ps

module tb_regproto;

  localparam int NODE_WORDS = 4096;           // node answers 0x00000 to 0x00FFF
  localparam int JTAG_BASE  = 'h800;          // words the JTAG master uses
  localparam int STATUS_OK  = 0, STATUS_STALE = 1, STATUS_BAD = 2, STATUS_ORDER = 3;
  localparam int CLAIM_BITS = 12;             // page buffer claim of 4,096 cycles

  int passed = 0;
  int failed = 0;
  bit mutate = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  // RANDOM NUMBERS
  int unsigned random_state = 1;

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state * 32'd1103515245 + 32'd12345;
    return (random_state >> 8) % range;
  endfunction

  // CLOCKS AND RESETS
  logic eth_clk  = 1'b0;
  logic core_clk = 1'b0;
  bit   core_run = 1'b1;
  logic rst_por  = 1'b0;
  logic eth_rst  = 1'b0;
  logic core_rst = 1'b0;

  initial begin
    #(0.5);
    rst_por  = 1'b1;
    eth_rst  = 1'b1;
    core_rst = 1'b1;
  end

  initial forever #4.0 eth_clk = !eth_clk;

  initial begin
    #(1.3);
    forever begin
      #(4.1584);
      if (core_run) core_clk = !core_clk;
    end
  end

  // DESIGN
  logic        udp_rx_valid = 1'b0;
  logic        udp_rx_ready;
  logic [7:0]  udp_rx_data = '0;
  logic        udp_rx_last = 1'b0;
  logic [47:0] src_mac  = 48'h02_00_00_00_00_42;
  logic [31:0] src_ip   = 32'h0A_4C_30_01;
  logic [15:0] src_port = 16'd40000;

  logic        udp_tx_valid;
  logic        udp_tx_ready = 1'b1;
  logic [7:0]  udp_tx_data;
  logic        udp_tx_last;
  logic [15:0] udp_tx_length;
  logic [47:0] udp_tx_dst_mac;
  logic [31:0] udp_tx_dst_ip;
  logic [15:0] udp_tx_dst_port;

  logic        access_start, access_we, access_ready, access_done, access_err;
  logic [19:0] access_addr;
  logic [31:0] access_wdata, access_rdata;
  logic [15:0] boot_number;

  logic        eth_req, eth_we, eth_ack, eth_err;
  logic [19:0] eth_addr;
  logic [31:0] eth_wdata, eth_rdata;
  logic        jtag_req = 1'b0;
  logic        jtag_we = 1'b0;
  logic [19:0] jtag_addr = '0;
  logic [31:0] jtag_wdata = '0;
  logic        jtag_ack, jtag_err;
  logic [31:0] jtag_rdata;
  logic        host_req, host_we, host_ack, host_err;
  logic [19:0] host_addr;
  logic [31:0] host_wdata, host_rdata;
  logic        bus_req, bus_we;
  logic [19:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack = 1'b0;
  logic        bus_err = 1'b0;
  logic [31:0] bus_rdata = '0;

  reg_protocol u_protocol (
    .clk(eth_clk), .rst(eth_rst), .rst_por(rst_por),
    .udp_rx_valid(udp_rx_valid), .udp_rx_ready(udp_rx_ready), .udp_rx_data(udp_rx_data),
    .udp_rx_last(udp_rx_last), .udp_rx_src_mac(src_mac), .udp_rx_src_ip(src_ip),
    .udp_rx_src_port(src_port),
    .udp_tx_valid(udp_tx_valid), .udp_tx_ready(udp_tx_ready), .udp_tx_data(udp_tx_data),
    .udp_tx_last(udp_tx_last), .udp_tx_length(udp_tx_length), .udp_tx_dst_mac(udp_tx_dst_mac),
    .udp_tx_dst_ip(udp_tx_dst_ip), .udp_tx_dst_port(udp_tx_dst_port),
    .access_start(access_start), .access_we(access_we), .access_addr(access_addr),
    .access_wdata(access_wdata), .access_ready(access_ready), .access_done(access_done),
    .access_err(access_err), .access_rdata(access_rdata), .boot_number(boot_number)
  );

  reg_bridge u_bridge (
    .eth_clk(eth_clk), .eth_rst(eth_rst),
    .access_start(access_start), .access_we(access_we), .access_addr(access_addr),
    .access_wdata(access_wdata), .access_ready(access_ready), .access_done(access_done),
    .access_err(access_err), .access_rdata(access_rdata),
    .core_clk(core_clk), .core_rst(rst_por),
    .bridge_req(eth_req), .bridge_we(eth_we), .bridge_addr(eth_addr), .bridge_wdata(eth_wdata),
    .bridge_ack(eth_ack), .bridge_err(eth_err), .bridge_rdata(eth_rdata)
  );

  bus_arbiter #(.CLAIM_BITS(CLAIM_BITS)) u_arbiter (
    .clk(core_clk), .rst(rst_por),
    .eth_req(eth_req), .eth_we(eth_we), .eth_addr(eth_addr), .eth_wdata(eth_wdata),
    .eth_ack(eth_ack), .eth_err(eth_err), .eth_rdata(eth_rdata),
    .jtag_req(jtag_req), .jtag_we(jtag_we), .jtag_addr(jtag_addr), .jtag_wdata(jtag_wdata),
    .jtag_ack(jtag_ack), .jtag_err(jtag_err), .jtag_rdata(jtag_rdata),
    .host_req(host_req), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
    .host_ack(host_ack), .host_err(host_err), .host_rdata(host_rdata)
  );

  host_port u_host (
    .clk(core_clk), .rst(rst_por), .core_rst(core_rst),
    .bridge_req(host_req), .bridge_we(host_we), .bridge_addr(host_addr), .bridge_wdata(host_wdata),
    .bridge_ack(host_ack), .bridge_err(host_err), .bridge_rdata(host_rdata),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_err(bus_err), .bus_rdata(bus_rdata)
  );

  // REGISTER NODE
  // Words 0 to 0xFFF exist, everything else answers err. Every executed
  // access is counted by address, with the time of the first and last
  // Ethernet access for the rate.
  logic [31:0] node_memory [NODE_WORDS];
  int          node_writes [NODE_WORDS];
  int          node_reads  [NODE_WORDS];
  int          node_latency = 2;
  int          node_wait = 0;
  bit          node_busy = 1'b0;
  int          bus_accesses = 0;
  int          eth_accesses = 0;
  int          jtag_accesses = 0;
  realtime     eth_first_time, eth_last_time;
  bit          stop_on_address = 1'b0;
  logic [19:0] stop_address;

  function automatic logic [31:0] initial_word(input int address);
    return 32'hC0DE0000 ^ (address * 32'h9E3779B1);
  endfunction

  // Two-word entries at 0x10000 (table) and 0x40000 (spy), each region with
  // one staged low word for writes and one latched high word for reads, as
  // in the nodes. A high-word access checks that its other half came from
  // the same master and the same entry. The page buffer at 0x03000 is plain.
  logic [35:0] pair_memory [2][2048];
  logic [31:0] staged_low [2];
  int          staged_entry [2] = '{-1, -1};
  bit          staged_jtag [2];
  logic [3:0]  latched_high [2];
  int          latched_entry [2] = '{-1, -1};
  bit          latched_jtag [2];
  int          pair_commits = 0;
  logic [31:0] buffer_memory [64];

  initial begin
    for (int r = 0; r < 2; r++)
      for (int e = 0; e < 2048; e++) pair_memory[r][e] = {4'(e), initial_word(e + 'h10000 * r)};
    for (int w = 0; w < 64; w++) buffer_memory[w] = initial_word(w + 'h3000);
  end

  function automatic string master_name(input bit jtag);
    return jtag ? "JTAG" : "Ethernet";
  endfunction

  function automatic int pair_region(input logic [19:0] address);
    if (address[19:12] == 8'h10) return 0;
    if (address[19:12] == 8'h40) return 1;
    return -1;
  endfunction

  task automatic pair_access(input logic [19:0] address, input bit we, input logic [31:0] wdata, input bit jtag,
                             output logic [31:0] rdata);
    int region, entry;
    region = pair_region(address);
    entry  = int'(address[11:1]);
    rdata  = '0;
    if (we && !address[0]) begin
      staged_low[region]   = wdata;
      staged_entry[region] = entry;
      staged_jtag[region]  = jtag;
    end else if (we) begin
      if (staged_entry[region] != entry || staged_jtag[region] != jtag)
        check(1'b0, $sformatf("entry %h written with the low word of entry %h from the %s master",
                              address, staged_entry[region], master_name(staged_jtag[region])));
      pair_memory[region][entry] = {wdata[3:0], staged_low[region]};
      pair_commits++;
    end else if (!address[0]) begin
      rdata = pair_memory[region][entry][31:0];
      latched_high[region]  = pair_memory[region][entry][35:32];
      latched_entry[region] = entry;
      latched_jtag[region]  = jtag;
    end else begin
      if (latched_entry[region] != entry || latched_jtag[region] != jtag)
        check(1'b0, $sformatf("high word of %h read from the latch of entry %h from the %s master",
                              address, latched_entry[region], master_name(latched_jtag[region])));
      rdata = {28'd0, latched_high[region]};
    end
  endtask

  initial begin
    for (int a = 0; a < NODE_WORDS; a++) begin
      node_memory[a] = initial_word(a);
      node_writes[a] = 0;
      node_reads[a]  = 0;
    end
  end

  always @(posedge core_clk) begin
    bus_ack   <= 1'b0;
    bus_err   <= 1'b0;
    bus_rdata <= '0;
    if (core_rst) begin
      node_busy <= 1'b0;
    end else if (bus_req && !bus_ack) begin
      if (!node_busy) begin
        node_busy <= 1'b1;
        node_wait <= node_latency;
        if (stop_on_address && bus_addr == stop_address) begin
          stop_on_address = 1'b0;
          core_run = 1'b0;
        end
      end else if (node_wait > 1) begin
        node_wait <= node_wait - 1;
      end else begin
        node_busy <= 1'b0;
        bus_ack   <= 1'b1;
        bus_accesses++;
        if (u_arbiter.owner == 2'd1) begin
          if (eth_accesses == 0) eth_first_time = $realtime;
          eth_last_time = $realtime;
          eth_accesses++;
        end else begin
          jtag_accesses++;
        end
        if (bus_addr < NODE_WORDS) begin
          if (bus_we) begin
            node_memory[bus_addr] <= bus_wdata;
            node_writes[bus_addr]++;
          end else begin
            bus_rdata <= node_memory[bus_addr];
            node_reads[bus_addr]++;
          end
        end else if (pair_region(bus_addr) >= 0) begin
          logic [31:0] value;
          pair_access(bus_addr, bus_we, bus_wdata, u_arbiter.owner == 2'd2, value);
          bus_rdata <= value;
        end else if (bus_addr[19:6] == 14'h00C0) begin
          if (bus_we) buffer_memory[bus_addr[5:0]] = bus_wdata;
          else        bus_rdata <= buffer_memory[bus_addr[5:0]];
        end else begin
          bus_err <= 1'b1;
        end
      end
    end
  end

  // HOST PORT HOLDS ITS TRANSFER
  // A granted transfer keeps its fields until its ack.
  logic        held_req = 1'b0;
  logic        held_we;
  logic [19:0] held_addr;
  logic [31:0] held_wdata;

  always @(posedge core_clk) begin
    if (held_req && host_req && !(host_we == held_we && host_addr == held_addr && host_wdata == held_wdata))
      check(1'b0, "host port transfer changed before its ack");
    held_req   <= host_req && !host_ack;
    held_we    <= host_we;
    held_addr  <= host_addr;
    held_wdata <= host_wdata;
  end

  // ROUND ROBIN
  // When both masters wait at a free port, the grant goes to the one that
  // did not have the last transfer. The arbiter registers the JTAG request,
  // so JTAG waits from the cycle after it raises its request.
  bit last_jtag = 1'b0;
  bit contested = 1'b0;
  bit expect_jtag;
  int contested_grants [2] = '{0, 0};      // won by Ethernet, by JTAG

  always @(posedge core_clk) begin
    if (eth_ack || jtag_ack) begin
      if (contested) begin
        check(jtag_ack == expect_jtag, "contested grant went to the master that had the last transfer");
        contested_grants[jtag_ack]++;
      end
      contested = 1'b0;
      last_jtag = jtag_ack;
    end else if (!contested && u_arbiter.owner == 2'd0 && eth_req && u_arbiter.jtag_ready) begin
      contested   = 1'b1;
      expect_jtag = !last_jtag;
    end
  end

  // JTAG MASTER
  // Writes and reads back words of its own area while enabled, with the
  // same request hold as the JTAG bridge.
  bit          jtag_enable = 1'b0;
  bit          jtag_pairs = 1'b0;             // entry pairs in the two-word regions
  bit          jtag_direct = 1'b0;            // one transfer from the test sequence
  bit          jtag_direct_go = 1'b0;
  bit          jtag_direct_we;
  logic [19:0] jtag_direct_addr;
  logic [31:0] jtag_direct_wdata;
  bit          jtag_last_err;
  logic [31:0] jtag_last_rdata;
  int          jtag_step = 0;
  bit          jtag_pair_issued = 1'b0;
  logic [19:0] jtag_entry;
  logic [35:0] jtag_written;
  bit          jtag_write_ok;
  int          jtag_done = 0;
  int          jtag_errors = 0;
  logic [31:0] jtag_shadow [16];
  int          jtag_wait_max = 0;
  int          jtag_wait = 0;
  int          jtag_gap = 0;                  // idle core cycles before the next transfer

  initial for (int i = 0; i < 16; i++) jtag_shadow[i] = initial_word(JTAG_BASE + i);

  always @(posedge core_clk) begin
    if (jtag_req) begin
      jtag_wait = jtag_wait + 1;
      if (jtag_ack && (jtag_direct || jtag_pair_issued)) begin
        jtag_last_err   = jtag_err;
        jtag_last_rdata = jtag_rdata;
        if (jtag_pair_issued) begin
          jtag_pair_issued = 1'b0;
          if (jtag_we && jtag_addr[0] && !jtag_err && pair_memory[pair_region(jtag_addr)][jtag_addr[11:1]] != jtag_written)
            check(1'b0, $sformatf("JTAG entry %h holds %h, wrote %h", jtag_addr,
                                  pair_memory[pair_region(jtag_addr)][jtag_addr[11:1]], jtag_written));
          if (jtag_we && jtag_addr[0]) jtag_write_ok = !jtag_err;
          if (!jtag_we && !jtag_err && jtag_write_ok
              && jtag_rdata != (jtag_addr[0] ? 32'(jtag_written[35:32]) : jtag_written[31:0]))
            check(1'b0, $sformatf("JTAG read of %h gave %h, wrote %h", jtag_addr, jtag_rdata, jtag_written));
          if (jtag_err) jtag_errors++;
          jtag_step = (jtag_step + 1) % 4;
        end
        jtag_done++;
        jtag_req <= 1'b0;
      end else if (jtag_ack) begin
        if (jtag_err) jtag_errors++;
        if (!jtag_we && !jtag_err && jtag_rdata != jtag_shadow[jtag_addr - JTAG_BASE])
          check(1'b0, $sformatf("JTAG read of %h gave %h, expected %h", jtag_addr, jtag_rdata,
                                jtag_shadow[jtag_addr - JTAG_BASE]));
        if (jtag_we && !jtag_err) jtag_shadow[jtag_addr - JTAG_BASE] = jtag_wdata;
        if (jtag_wait > jtag_wait_max) jtag_wait_max = jtag_wait;
        jtag_done++;
        jtag_req <= 1'b0;
      end
    end else if (jtag_direct_go) begin
      jtag_direct_go = 1'b0;
      jtag_req   <= 1'b1;
      jtag_we    <= jtag_direct_we;
      jtag_addr  <= jtag_direct_addr;
      jtag_wdata <= jtag_direct_wdata;
    end else if (jtag_gap != 0) begin
      jtag_gap = jtag_gap - 1;
    end else if (jtag_pairs && !core_rst) begin
      // write low, write high, read low, read high of one entry of its own
      jtag_gap  = draw(6);
      jtag_wait = 0;
      if (jtag_step == 0) begin
        jtag_entry   = 20'(draw(2) == 0 ? 'h10000 : 'h40000) + 20'(2 * ('h400 + draw(256)));
        jtag_written = {4'(draw(16)), 32'(draw(32'h7FFFFFFF))};
      end
      jtag_pair_issued = 1'b1;
      jtag_req   <= 1'b1;
      jtag_we    <= jtag_step < 2;
      jtag_addr  <= jtag_entry + 20'(jtag_step % 2);
      jtag_wdata <= jtag_step == 0 ? jtag_written[31:0] : 32'(jtag_written[35:32]);
    end else if (jtag_enable && !core_rst) begin
      jtag_gap   = draw(24);
      jtag_wait  = 0;
      jtag_req   <= 1'b1;
      jtag_we    <= draw(2) == 0;
      jtag_addr  <= 20'(JTAG_BASE + draw(16));
      jtag_wdata <= 32'(draw(32'h7FFFFFFF));
    end
  end

  // RESPONSE COLLECTOR
  // Responses are kept byte by byte with their lengths. Every byte is
  // checked against the length and destination taken at the first byte.
  byte unsigned response_bytes [$];
  int           response_lengths [$];
  int           collected = 0;
  logic [15:0]  first_length;
  bit           ready_stalls = 1'b0;

  always @(posedge eth_clk) begin
    if (udp_tx_valid && udp_tx_ready) begin
      if (collected == 0) first_length = udp_tx_length;
      if (udp_tx_length != first_length) check(1'b0, "udp_tx_length changed within a response");
      if (udp_tx_dst_mac != src_mac || udp_tx_dst_ip != src_ip || udp_tx_dst_port != src_port)
        check(1'b0, "response destination is not the sender");
      response_bytes.push_back(udp_tx_data);
      collected++;
      if (udp_tx_last) begin
        if (collected != int'(first_length))
          check(1'b0, $sformatf("response of %0d bytes with length %0d", collected, first_length));
        response_lengths.push_back(collected);
        collected = 0;
      end
    end
    udp_tx_ready <= ready_stalls ? draw(4) != 0 : 1'b1;
  end

  // REQUESTS
  int unsigned op_codes  [$];
  int unsigned op_counts [$];
  logic [19:0] op_addrs  [$];
  logic [31:0] op_datas  [$];
  byte unsigned request [$];
  bit           rx_gaps = 1'b0;

  task automatic clear_ops();
    op_codes.delete(); op_counts.delete(); op_addrs.delete(); op_datas.delete();
  endtask

  task automatic add_op(input int unsigned code, input int unsigned count, input logic [19:0] addr,
                        input logic [31:0] data);
    op_codes.push_back(code); op_counts.push_back(count); op_addrs.push_back(addr); op_datas.push_back(data);
  endtask

  task automatic put_word(input logic [31:0] word);
    for (int b = 3; b >= 0; b--) request.push_back(word[8*b +: 8]);
  endtask

  function automatic logic [31:0] op_header(input int i);
    return {op_codes[i][3:0], op_counts[i][7:0], op_addrs[i]};
  endfunction

  task automatic build(input logic [31:0] sequence_number, input logic [15:0] boot, input int count);
    request.delete();
    put_word(sequence_number);
    put_word({boot, count[15:0]});
    for (int i = 0; i < op_codes.size(); i++) begin
      put_word(op_header(i));
      if (op_codes[i] == 2) put_word(op_datas[i]);
    end
  endtask

  // Inputs change at the falling edge, so the handshake seen there is the
  // one the design takes at the next rising edge.
  task automatic send_request();
    int i;
    bit take;
    i = 0;
    while (i < request.size()) begin
      @(negedge eth_clk);
      if (rx_gaps && draw(3) == 0) begin
        udp_rx_valid = 1'b0;
      end else begin
        udp_rx_valid = 1'b1;
        udp_rx_data  = request[i];
        udp_rx_last  = i == request.size() - 1;
      end
      take = udp_rx_valid && udp_rx_ready;
      @(posedge eth_clk);
      if (take) i++;
    end
    @(negedge eth_clk);
    udp_rx_valid = 1'b0;
    udp_rx_last  = 1'b0;
  endtask

  always @(negedge eth_clk) begin
    if (eth_rst && udp_rx_ready) check(1'b0, "udp_rx_ready during the eth_tx reset");
  end

  // EXPECTED RESPONSES
  // The shadow is the node as the client believes it after the requests
  // that executed.
  logic [31:0] shadow [NODE_WORDS];
  byte unsigned expected [$];

  initial for (int a = 0; a < NODE_WORDS; a++) shadow[a] = initial_word(a);

  function automatic logic [31:0] shadow_read(input logic [19:0] address, output bit error);
    error = address >= NODE_WORDS;
    return error ? 32'd0 : shadow[address];
  endfunction

  task automatic put_expected(input logic [31:0] word);
    for (int b = 3; b >= 0; b--) expected.push_back(word[8*b +: 8]);
  endtask

  task automatic expect_short(input logic [31:0] sequence_number, input logic [15:0] boot, input int status);
    expected.delete();
    put_expected(sequence_number);
    put_expected({boot, status[7:0], 8'd0});
  endtask

  // A refusal or an out-of-sequence answer carries the last sequence number taken
  task automatic expect_refusal(input logic [31:0] sequence_number, input logic [15:0] boot, input int status,
                                input logic [31:0] last);
    expect_short(sequence_number, boot, status);
    put_expected(last);
  endtask

  task automatic jtag_transfer(input bit we, input logic [19:0] addr, input logic [31:0] wdata,
                               output bit err, output logic [31:0] rdata);
    jtag_direct_we    = we;
    jtag_direct_addr  = addr;
    jtag_direct_wdata = wdata;
    jtag_direct       = 1'b1;
    jtag_direct_go    = 1'b1;
    do @(posedge core_clk); while (jtag_direct_go || jtag_req);
    err   = jtag_last_err;
    rdata = jtag_last_rdata;
    jtag_direct = 1'b0;
  endtask

  // Builds the executed response and applies the writes to the shadow
  task automatic expect_executed(input logic [31:0] sequence_number, input logic [15:0] boot);
    logic [31:0] data [$];
    bit          error, any_error;
    expected.delete();
    put_expected(sequence_number);
    put_expected({boot, 16'd0});
    for (int i = 0; i < op_codes.size(); i++) begin
      int words;
      data.delete();
      any_error = 1'b0;
      words = op_codes[i] == 3 ? (op_counts[i] == 0 ? 256 : op_counts[i]) : 1;
      for (int w = 0; w < words; w++) begin
        logic [19:0] address;
        address = op_addrs[i] + 20'(w);
        if (op_codes[i] == 2) begin
          error = address >= NODE_WORDS;
          if (!error) shadow[address] = op_datas[i];
        end else begin
          data.push_back(shadow_read(address, error));
        end
        any_error |= error;
      end
      put_expected(op_header(i));
      put_expected({31'd0, any_error});
      foreach (data[k]) put_expected(data[k]);
    end
  endtask

  // Waits for one response, or for the time given in eth cycles
  task automatic wait_response(input int cycles, output bit got);
    got = 1'b0;
    for (int c = 0; c < cycles && !got; c++) begin
      @(posedge eth_clk);
      got = response_lengths.size() != 0;
    end
  endtask

  task automatic compare_response(input string what);
    int length;
    bit same;
    length = response_lengths.pop_front();
    same = length == expected.size();
    for (int i = 0; i < length; i++) begin
      byte unsigned value;
      value = response_bytes.pop_front();
      if (i < expected.size() && value != expected[i]) begin
        if (same) $display("  %s: byte %0d is %h, expected %h", what, i, value, expected[i]);
        same = 1'b0;
      end
    end
    if (length != expected.size()) $display("  %s: %0d bytes, expected %0d", what, length, expected.size());
    check(same, {what, ": response differs"});
  endtask

  // One exchange: send, wait, compare, and check the number of accesses
  task automatic exchange(input string what, input int accesses, input int wait_cycles = 40000);
    bit got;
    int start_count;
    start_count = eth_accesses;
    send_request();
    wait_response(wait_cycles, got);
    check(got, {what, ": no response"});
    if (got) compare_response(what);
    check(eth_accesses - start_count == accesses,
          $sformatf("%s: %0d register accesses, expected %0d", what, eth_accesses - start_count, accesses));
  endtask

  task automatic expect_silence(input string what, input int cycles);
    bit got;
    int start_count;
    start_count = eth_accesses;
    send_request();
    wait_response(cycles, got);
    check(!got, {what, ": answered, expected no response"});
    while (response_lengths.size() != 0) begin
      int length;
      length = response_lengths.pop_front();
      repeat (length) void'(response_bytes.pop_front());
    end
    check(eth_accesses == start_count, {what, ": executed"});
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge eth_clk);
  endtask

  task automatic eth_reset_pulse();
    @(posedge eth_clk);
    eth_rst <= 1'b1;
    settle(8);
    eth_rst <= 1'b0;
    settle(1);
  endtask

  int          rate_latencies [2] = '{2, 9};
  int          sequence_number;
  logic [15:0] boot;

  // TESTS
  initial begin
    if ($test$plusargs("mutate")) mutate = 1'b1;
    void'($value$plusargs("seed=%d", random_state));

    // The eth_tx reset ends before the power-on reset of core. No request
    // is taken until the boot number has moved on to 1.
    repeat (3) @(posedge eth_clk);
    eth_rst <= 1'b0;
    settle(20);
    check(!udp_rx_ready && boot_number == 16'd0, "requests taken before the power-on reset ended");
    @(posedge core_clk);
    rst_por <= 1'b0;
    core_rst <= 1'b0;
    settle(20);
    check(udp_rx_ready, "no requests taken after the power-on reset");

    // Power-on boot number
    check(boot_number == 16'd1, $sformatf("boot number %0d after power-on, expected 1", boot_number));
    boot = boot_number;

    // An unknown boot number is refused with the current one
    clear_ops();
    add_op(2, 0, 20'h10, 32'h1111_0001);
    build(32'd0, 16'd0, 1);
    expect_refusal(32'd0, boot, STATUS_STALE, 32'hFFFF_FFFF);
    exchange("boot 0 refused", 0);

    // The first request after power-on with sequence 0 executes, and is
    // not answered from the empty cache
    build(32'd0, boot, 1);
    expect_executed(32'd0, mutate ? boot + 16'd1 : boot);
    exchange("sequence 0 after power-on", 1);
    check(node_writes[16'h10] == 1, "write of sequence 0 ran once");

    // Reads, writes and a block read in one request
    clear_ops();
    add_op(1, 0, 20'h20, 0);
    add_op(2, 0, 20'h21, 32'hDEAD_BEEF);
    add_op(3, 4, 20'h1F, 0);
    add_op(1, 0, 20'h21, 0);
    build(32'd1, boot, 4);
    expect_executed(32'd1, boot);
    exchange("mixed operations", 7);

    // A duplicate is answered from the cache and not executed
    expect_executed(32'd1, boot);
    for (int a = 0; a < NODE_WORDS; a++) shadow[a] = node_memory[a];
    exchange("duplicate from the cache", 0);
    check(node_writes[20'h21] == 1, "duplicated write ran once");

    // A lost response: the retry gets the same answer
    clear_ops();
    add_op(2, 0, 20'h30, 32'h0000_0030);
    add_op(1, 0, 20'h30, 0);
    build(32'd2, boot, 2);
    expect_executed(32'd2, boot);
    send_request();
    begin
      bit got;
      wait_response(20000, got);
      check(got, "lost response: first answer");
      while (response_lengths.size() != 0) begin
        int length;
        length = response_lengths.pop_front();
        repeat (length) void'(response_bytes.pop_front());
      end
    end
    exchange("retry after a lost response", 0);
    check(node_writes[20'h30] == 1, "retried write ran once");

    // An old duplicate that arrives after its successor is answered out of
    // sequence and not executed
    clear_ops();
    add_op(2, 0, 20'h10, 32'h0BAD_0001);
    build(32'd1, boot, 1);
    expect_refusal(32'd1, boot, STATUS_ORDER, 32'd2);
    exchange("old duplicate answered out of sequence", 0);

    // So is any sequence number other than the cached one plus 1
    clear_ops();
    add_op(2, 0, 20'h31, 32'h0BAD_0002);
    build(32'd4, boot, 1);
    expect_refusal(32'd4, boot, STATUS_ORDER, 32'd2);
    exchange("sequence gap answered out of sequence", 0);
    check(node_writes[20'h31] == 0, "request out of sequence wrote nothing");

    // A duplicate that follows its original at once, queued behind it,
    // runs once and gets the cached answer
    clear_ops();
    add_op(2, 0, 20'h40, 32'h0000_0040);
    add_op(3, 2, 20'h40, 0);
    build(32'd3, boot, 2);
    expect_executed(32'd3, boot);
    send_request();
    send_request();
    begin
      bit got;
      wait_response(20000, got);
      check(got, "back-to-back duplicate: first answer");
      if (got) compare_response("back-to-back duplicate, original");
      wait_response(20000, got);
      check(got, "back-to-back duplicate: second answer");
      if (got) compare_response("back-to-back duplicate, copy");
    end
    check(node_writes[20'h40] == 1, "back-to-back duplicate wrote once");
    sequence_number = 4;

    // MALFORMED REQUESTS
    clear_ops();
    add_op(2, 0, 20'h50, 32'h0BAD_0050);
    build(sequence_number, boot, 0);
    expect_short(sequence_number, boot, STATUS_BAD);
    exchange("no operations", 0);

    build(sequence_number, boot, 2);
    expect_short(sequence_number, boot, STATUS_BAD);
    exchange("count above the operations", 0);

    clear_ops();
    for (int i = 0; i < 65; i++) add_op(1, 0, 20'(i), 0);
    build(sequence_number, boot, 65);
    expect_short(sequence_number, boot, STATUS_BAD);
    exchange("65 operations", 0);

    clear_ops();
    add_op(2, 0, 20'h50, 32'h0BAD_0050);
    build(sequence_number, boot, 1);
    void'(request.pop_back());
    expect_short(sequence_number, boot, STATUS_BAD);
    exchange("truncated write", 0);

    build(sequence_number, boot, 1);
    repeat (4) void'(request.pop_back());
    expect_short(sequence_number, boot, STATUS_BAD);
    exchange("write without data", 0);

    build(sequence_number, boot, 1);
    put_word(32'h1000_0000);
    expect_short(sequence_number, boot, STATUS_BAD);
    exchange("extra operation", 0);

    clear_ops();
    add_op(4, 0, 20'h50, 0);
    build(sequence_number, boot, 1);
    expect_short(sequence_number, boot, STATUS_BAD);
    exchange("unknown opcode", 0);

    clear_ops();
    add_op(0, 0, 20'h50, 0);
    build(sequence_number, boot, 1);
    expect_short(sequence_number, boot, STATUS_BAD);
    exchange("opcode 0", 0);

    request.delete();
    for (int i = 0; i < 6; i++) request.push_back(8'(i));
    expect_short(32'h0001_0203, boot, STATUS_BAD);
    exchange("six bytes", 0);

    // Response of exactly 1,472 bytes, then one of 1,476
    clear_ops();
    add_op(3, 0, 20'h100, 0);
    add_op(3, 100, 20'h200, 0);
    add_op(1, 0, 20'h60, 0);
    add_op(1, 0, 20'h61, 0);
    build(sequence_number, boot, 4);
    expect_executed(sequence_number, boot);
    check(expected.size() == 1472, $sformatf("test response of %0d bytes", expected.size()));
    exchange("response of 1,472 bytes", 358);
    sequence_number++;

    clear_ops();
    add_op(3, 0, 20'h100, 0);
    add_op(3, 99, 20'h200, 0);
    add_op(1, 0, 20'h62, 0);
    add_op(1, 0, 20'h63, 0);
    add_op(2, 0, 20'h64, 32'h0BAD_0064);
    build(sequence_number, boot, 5);
    expect_short(sequence_number, boot, STATUS_BAD);
    exchange("response of 1,476 bytes", 0);

    clear_ops();
    for (int i = 0; i < 6; i++) add_op(3, 0, 20'(i * 256), 0);
    build(sequence_number, boot, 6);
    expect_short(sequence_number, boot, STATUS_BAD);
    exchange("six block reads of 256", 0);

    // 64 writes, the longest request
    clear_ops();
    for (int i = 0; i < 64; i++) add_op(2, 0, 20'(20'h300 + i), 32'(i * 7));
    build(sequence_number, boot, 64);
    expect_executed(sequence_number, boot);
    exchange("64 writes", 64);
    sequence_number++;

    // BUS ERRORS
    clear_ops();
    add_op(1, 0, 20'h3_0000, 0);
    add_op(3, 3, 20'h0FFE, 0);
    add_op(2, 0, 20'h2_0000, 32'h1);
    build(sequence_number, boot, 3);
    expect_executed(sequence_number, boot);
    exchange("bus errors", 5);
    sequence_number++;

    // THROUGHPUT
    // A block read of 256 words with the node answering 2 and 9 core
    // cycles after the host port request. The rate is taken between the
    // first and last access on the bus.
    foreach (rate_latencies[k]) begin
      real rate;
      int  start_count;
      node_latency = rate_latencies[k];
      clear_ops();
      add_op(3, 0, 20'h400, 0);
      build(sequence_number, boot, 1);
      expect_executed(sequence_number, boot);
      start_count = eth_accesses;
      eth_accesses = 0;
      exchange("block read of 256", 256);
      rate = 255.0 / ((eth_last_time - eth_first_time) * 1.0e-9);
      $display("block read payload rate, node latency %0d: %.2f Mword/s (%.1f ns per word)",
               node_latency, rate / 1.0e6, (eth_last_time - eth_first_time) / 255.0);
      check(rate >= 5.0e6, $sformatf("block read rate %.2f Mword/s, below 5.0", rate / 1.0e6));
      eth_accesses += start_count;
      sequence_number++;
    end
    node_latency = 2;

    // Same exchanges with stalls on both sides and a slower node
    rx_gaps = 1'b1;
    ready_stalls = 1'b1;
    node_latency = 9;
    for (int round = 0; round < 20; round++) begin
      int accesses;
      int count;
      clear_ops();
      accesses = 0;
      count = 1 + draw(6);
      for (int i = 0; i < count; i++) begin
        int code;
        code = 1 + draw(3);
        add_op(code, code == 3 ? 1 + draw(19) : 0, 20'(draw(NODE_WORDS + 64)), 32'(draw(1 << 30)));
        accesses += code == 3 ? op_counts[i] : 1;
      end
      build(sequence_number, boot, op_codes.size());
      expect_executed(sequence_number, boot);
      exchange($sformatf("random request %0d", round), accesses);
      sequence_number++;
    end
    rx_gaps = 1'b0;
    ready_stalls = 1'b0;
    node_latency = 2;

    // ARBITRATION
    // The JTAG master runs throughout a block read. Neither master waits
    // for more than one transfer of the other.
    begin
      int jtag_before;
      jtag_enable = 1'b1;
      jtag_before = jtag_done;
      clear_ops();
      add_op(3, 170, 20'h500, 0);
      add_op(3, 170, 20'h600, 0);
      build(sequence_number, boot, 2);
      expect_executed(sequence_number, boot);
      exchange("block reads beside JTAG", 340, 80000);
      sequence_number++;
      jtag_enable = 1'b0;
      settle(100);
      check(jtag_done - jtag_before > 200, $sformatf("JTAG completed %0d transfers", jtag_done - jtag_before));
      check(jtag_errors == 0, "JTAG transfers with err");
      $display("contested grants: %0d to Ethernet, %0d to JTAG", contested_grants[0], contested_grants[1]);
      check(contested_grants[0] > 0 && contested_grants[1] > 0,
            $sformatf("contested grants: %0d to Ethernet, %0d to JTAG", contested_grants[0], contested_grants[1]));
      // Two cycles to be granted, the other transfer (node latency plus
      // host port), and its own
      check(jtag_wait_max <= 16, $sformatf("JTAG waited %0d core cycles", jtag_wait_max));
    end

    // ETHERNET RESET BETWEEN A REQUEST AND ITS RETRY
    // The request runs, its answer is lost, the board resets. The retry
    // with the old boot number is refused and runs nothing.
    clear_ops();
    add_op(2, 0, 20'h70, 32'h0000_0070);
    build(sequence_number, boot, 1);
    expect_executed(sequence_number, boot);
    exchange("before the reset", 1);
    eth_reset_pulse();
    settle(40);
    check(boot_number == boot + 16'd1, $sformatf("boot number %0d after a reset", boot_number));
    expect_refusal(sequence_number, boot_number, STATUS_STALE, sequence_number - 1);
    exchange("retry after a reset refused", 0);
    check(node_writes[20'h70] == 1, "write before the reset ran once");
    boot = boot_number;

    // The client reads back; the cache is empty in the new boot, so the
    // old sequence number executes
    clear_ops();
    add_op(1, 0, 20'h70, 0);
    build(sequence_number, boot, 1);
    expect_executed(sequence_number, boot);
    exchange("read back after a reset", 1);
    sequence_number++;

    // A REQUEST EXECUTING ACROSS AN ETHERNET RESET
    // The access in flight completes on the bus, the rest of the request
    // does not run, nothing is answered, and the cache of the new boot
    // stays empty.
    begin
      int  start_count;
      bit  got;
      node_latency = 20;
      clear_ops();
      add_op(3, 0, 20'h700, 0);
      add_op(2, 0, 20'h71, 32'h0BAD_0071);
      build(sequence_number, boot, 2);
      start_count = eth_accesses;
      send_request();
      while (eth_accesses - start_count < 50) @(posedge eth_clk);
      eth_reset_pulse();
      start_count = eth_accesses;
      settle(2000);
      check(eth_accesses - start_count <= 1, $sformatf("%0d accesses after the reset", eth_accesses - start_count));
      check(node_writes[20'h71] == 0, "write after the reset ran");
      check(response_lengths.size() == 0, "the interrupted request was answered");
      node_latency = 2;
      boot = boot_number;

      // The same sequence number in the new boot executes
      clear_ops();
      add_op(2, 0, 20'h71, 32'h0000_0071);
      add_op(1, 0, 20'h71, 0);
      build(sequence_number, boot, 2);
      for (int a = 0; a < NODE_WORDS; a++) shadow[a] = node_memory[a];
      expect_executed(sequence_number, boot);
      exchange("same sequence in the new boot", 2);
      sequence_number++;
    end

    // A request offered during the reset is taken once the reset ends
    begin
      bit got;
      clear_ops();
      add_op(1, 0, 20'h72, 0);
      add_op(2, 0, 20'h73, 32'h0000_0073);
      build(sequence_number, boot + 16'd1, 2);
      @(posedge eth_clk);
      eth_rst <= 1'b1;
      fork
        send_request();
        begin
          settle(8);
          eth_rst <= 1'b0;
        end
      join
      boot = boot_number;
      expect_executed(sequence_number, boot);
      wait_response(20000, got);
      check(got, "request at the reset release: no response");
      if (got) compare_response("request at the reset release");
      sequence_number++;
    end

    // RESTARTED CLIENT
    // The cache holds the last request when the client restarts from
    // sequence 1. The refusal of boot 0 and the out-of-sequence answer both
    // carry the cached number, and the client goes on after it. A second
    // client on another port does the same.
    begin
      logic [31:0] cached;
      cached = sequence_number - 1;
      clear_ops();
      add_op(2, 0, 20'hC0, 32'h0000_00C0);
      build(32'd1, 16'd0, 1);
      expect_refusal(32'd1, boot, STATUS_STALE, cached);
      exchange("restarted client, boot 0", 0);
      build(32'd1, boot, 1);
      expect_refusal(32'd1, boot, STATUS_ORDER, cached);
      for (int retry = 0; retry < 3; retry++)
        exchange($sformatf("restarted client, sequence 1, try %0d", retry), 0);
      check(node_writes[20'hC0] == 0, "request out of sequence of the restarted client wrote");
      build(cached + 32'd1, boot, 1);
      expect_executed(cached + 32'd1, boot);
      exchange("restarted client after the cached number", 1);
      sequence_number = cached + 2;

      src_port = 16'd40001;
      clear_ops();
      add_op(1, 0, 20'hC0, 0);
      build(32'h7000_0000, 16'd0, 1);
      expect_refusal(32'h7000_0000, boot, STATUS_STALE, sequence_number - 1);
      exchange("second client, boot 0", 0);
      build(sequence_number, boot, 1);
      expect_executed(sequence_number, boot);
      exchange("second client after the cached number", 1);
      sequence_number++;
      src_port = 16'd40000;
    end

    // RESET.eth FROM ETHERNET
    // A UDP write that sets RESET bit 3 is answered err and never reaches
    // the bus, the board stays reachable, and JTAG may still set the bit.
    begin
      bit          err;
      logic [31:0] rdata;
      int          writes;
      writes = node_writes[2];
      clear_ops();
      add_op(2, 0, 20'h00002, 32'h0000_0008);
      build(sequence_number, boot, 1);
      expected.delete();
      put_expected(sequence_number);
      put_expected({boot, 16'd0});
      put_expected(op_header(0)); put_expected(32'd1);
      exchange("UDP write of RESET.eth", 0);
      sequence_number++;
      check(node_writes[2] == writes, "UDP write of RESET.eth reached the bus");
      clear_ops();
      add_op(2, 0, 20'h00002, 32'h0000_0007);
      add_op(1, 0, 20'h00002, 0);
      build(sequence_number, boot, 2);
      expect_executed(sequence_number, boot);
      exchange("UDP write of the other RESET bits and read after it", 2);
      sequence_number++;
      jtag_transfer(1'b1, 20'h00002, 32'h0000_0008, err, rdata);
      check(!err && node_memory[2] == 32'h8, "JTAG write of RESET.eth refused");
      jtag_transfer(1'b1, 20'h00002, 32'h0000_0000, err, rdata);
      for (int a = 0; a < NODE_WORDS; a++) shadow[a] = node_memory[a];
    end

    // TWO-WORD ENTRIES SHARED BY THE MASTERS
    // A UDP request writes and reads table and spy entries while JTAG
    // writes and reads entries of its own. No entry may pair halves from
    // two masters or two entries; a refused high word is answered err.
    begin
      bit got;
      int refused_words, start_errors;
      logic [35:0] wrote [2][8];
      logic [31:0] header, status, word;
      refused_words = 0;
      start_errors = jtag_errors;
      clear_ops();
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < 8; k++) begin
          logic [19:0] base;
          base = 20'(r == 0 ? 'h10000 : 'h40000) + 20'(2 * (16 + k));
          wrote[r][k] = {4'(draw(16)), 32'(draw(32'h7FFFFFFF))};
          add_op(2, 0, base, wrote[r][k][31:0]);
          add_op(2, 0, base + 20'd1, 32'(wrote[r][k][35:32]));
          add_op(1, 0, base, 0);
          add_op(1, 0, base + 20'd1, 0);
        end
      build(sequence_number, boot, op_codes.size());
      jtag_pairs = 1'b1;
      send_request();
      wait_response(80000, got);
      jtag_pairs = 1'b0;
      while (jtag_req) @(posedge core_clk);
      jtag_step = 0;
      check(got, "entries beside JTAG: no response");
      if (got) begin
        int length, position;
        byte unsigned bytes [$];
        length = response_lengths.pop_front();
        repeat (length) bytes.push_back(response_bytes.pop_front());
        position = 8;
        for (int i = 0; i < op_codes.size() && position + 8 <= length; i++) begin
          int r, k;
          r = i / 32;
          k = (i % 32) / 4;
          header = {bytes[position], bytes[position + 1], bytes[position + 2], bytes[position + 3]};
          status = {bytes[position + 4], bytes[position + 5], bytes[position + 6], bytes[position + 7]};
          position += 8;
          check(header == op_header(i), $sformatf("entries beside JTAG: header %0d", i));
          if (status != 0) refused_words++;
          if (op_codes[i] == 1) begin
            word = {bytes[position], bytes[position + 1], bytes[position + 2], bytes[position + 3]};
            position += 4;
            if (status == 0 && i % 4 == 3 && pair_memory[r][16 + k] == wrote[r][k] && word != 32'(wrote[r][k][35:32]))
              check(1'b0, $sformatf("entries beside JTAG: high word of entry %0d.%0d reads %h", r, k, word));
          end
          if (i % 4 == 1 && status == 0)
            check(pair_memory[r][16 + k] == wrote[r][k],
                  $sformatf("entries beside JTAG: entry %0d.%0d holds %h, wrote %h", r, k, pair_memory[r][16 + k],
                            wrote[r][k]));
          if (i % 4 == 0 || i % 4 == 2) check(status == 0, $sformatf("entries beside JTAG: low word %0d refused", i));
        end
        check(position == length, "entries beside JTAG: response length");
      end
      $display("entries beside JTAG: %0d Ethernet and %0d JTAG high words refused", refused_words,
               jtag_errors - start_errors);
      check(refused_words + jtag_errors - start_errors > 0, "entries beside JTAG: no interleaving exercised");
      jtag_errors = start_errors;
      sequence_number++;

      // Alone, every operation succeeds
      build(sequence_number, boot, op_codes.size());
      expected.delete();
      put_expected(sequence_number);
      put_expected({boot, 16'd0});
      for (int i = 0; i < op_codes.size(); i++) begin
        put_expected(op_header(i));
        put_expected(32'd0);
        if (op_codes[i] == 1) put_expected(i % 4 == 2 ? wrote[i / 32][(i % 32) / 4][31:0]
                                                      : 32'(wrote[i / 32][(i % 32) / 4][35:32]));
      end
      exchange("entries without JTAG", 64);
      sequence_number++;
    end

    // PAGE BUFFER CLAIM
    // A page buffer write claims the buffer and the flash setup for its
    // master until it writes FLASH_COMMAND or leaves them for 2^CLAIM_BITS cycles.
    begin
      bit          err;
      logic [31:0] rdata;
      clear_ops();
      for (int w = 0; w < 4; w++) add_op(2, 0, 20'h03000 + 20'(w), 32'hB0F0_0000 + 32'(w));
      build(sequence_number, boot, 4);
      expected.delete();
      put_expected(sequence_number);
      put_expected({boot, 16'd0});
      for (int w = 0; w < 4; w++) begin put_expected(op_header(w)); put_expected(32'd0); end
      exchange("page buffer filled over UDP", 4);
      sequence_number++;
      jtag_transfer(1'b1, 20'h03001, 32'h0BAD_0001, err, rdata);
      check(err && buffer_memory[1] == 32'hB0F0_0001, "JTAG buffer write during the UDP claim");
      jtag_transfer(1'b0, 20'h03002, 0, err, rdata);
      check(err, "JTAG buffer read during the UDP claim");
      jtag_transfer(1'b1, 20'h00240, 32'h02, err, rdata);
      check(err, "JTAG FLASH_COMMAND write during the UDP claim");
      jtag_transfer(1'b1, 20'h00241, 32'h0, err, rdata);
      check(err, "JTAG FLASH_ADDRESS write during the UDP claim");
      jtag_transfer(1'b0, 20'h00243, 0, err, rdata);
      check(!err, "JTAG FLASH_STATUS read during the UDP claim");

      clear_ops();
      add_op(2, 0, 20'h00240, 32'h02);
      build(sequence_number, boot, 1);
      expected.delete();
      put_expected(sequence_number);
      put_expected({boot, 16'd0});
      put_expected(op_header(0)); put_expected(32'd0);
      exchange("FLASH_COMMAND over UDP ends the claim", 1);
      sequence_number++;
      jtag_transfer(1'b1, 20'h03001, 32'h0000_0A01, err, rdata);
      check(!err && buffer_memory[1] == 32'h0A01, "JTAG buffer write after the command");

      // Now JTAG holds the claim, until it lapses
      clear_ops();
      add_op(2, 0, 20'h03002, 32'h0BAD_0002);
      build(sequence_number, boot, 1);
      expected.delete();
      put_expected(sequence_number);
      put_expected({boot, 16'd0});
      put_expected(op_header(0)); put_expected(32'd1);
      exchange("UDP buffer write during the JTAG claim", 0);
      sequence_number++;
      repeat ((1 << CLAIM_BITS) + 1) @(posedge core_clk);
      build(sequence_number, boot, 1);
      expected.delete();
      put_expected(sequence_number);
      put_expected({boot, 16'd0});
      put_expected(op_header(0)); put_expected(32'd0);
      exchange("UDP buffer write after the JTAG claim lapsed", 1);
      sequence_number++;
    end

    // CORE CLOCK STOPPED
    // Every access times out with a bus error and the engine answers.
    begin
      bit got;
      core_run = 1'b0;
      clear_ops();
      add_op(1, 0, 20'h80, 0);
      add_op(2, 0, 20'h81, 32'h0BAD_0081);
      build(sequence_number, boot, 2);
      expected.delete();
      put_expected(sequence_number);
      put_expected({boot, 16'd0});
      put_expected(op_header(0)); put_expected(32'd1); put_expected(32'd0);
      put_expected(op_header(1)); put_expected(32'd1);
      exchange("core clock stopped", 0, 10000);
      sequence_number++;
      settle(200);
      core_run = 1'b1;
      settle(100);
      check(node_writes[20'h81] == 0, "write while the clock stopped ran");

      clear_ops();
      add_op(1, 0, 20'h80, 0);
      add_op(2, 0, 20'h81, 32'h0000_0081);
      build(sequence_number, boot, 2);
      for (int a = 0; a < NODE_WORDS; a++) shadow[a] = node_memory[a];
      expect_executed(sequence_number, boot);
      exchange("after the core clock returns", 2);
      sequence_number++;
    end

    // Core clock stops while the node holds a write. The engine times out
    // the write and starts the read behind it. The clock returns while the
    // read waits, the write completes, and its late ack must not be taken
    // for the read.
    begin
      clear_ops();
      add_op(2, 0, 20'h90, 32'h0000_0090);
      add_op(1, 0, 20'h91, 0);
      build(sequence_number, boot, 2);
      node_memory[20'h91] = 32'h5555_0091;
      stop_address = 20'h90;
      stop_on_address = 1'b1;
      fork
        begin
          while (core_run) @(posedge eth_clk);
          repeat (600) @(posedge eth_clk);
          core_run = 1'b1;
        end
      join_none
      expected.delete();
      put_expected(sequence_number);
      put_expected({boot, 16'd0});
      put_expected(op_header(0)); put_expected(32'd1);
      put_expected(op_header(1)); put_expected(32'd0); put_expected(32'h5555_0091);
      exchange("core clock stops in a write", 2, 10000);
      sequence_number++;
      check(node_writes[20'h90] == 1, "write held at the stop completed once");

      clear_ops();
      add_op(1, 0, 20'h91, 0);
      add_op(1, 0, 20'h90, 0);
      build(sequence_number, boot, 2);
      for (int a = 0; a < NODE_WORDS; a++) shadow[a] = node_memory[a];
      expect_executed(sequence_number, boot);
      exchange("after the late ack", 2);
      sequence_number++;
    end

    // CORE RESET
    // Accesses during a core reset are answered err by the host port, and
    // the first access after the reset ends executes.
    begin
      bit got;
      int start_count;
      node_latency = 6;
      clear_ops();
      add_op(3, 0, 20'hA00, 0);
      build(sequence_number, boot, 1);
      start_count = eth_accesses;
      send_request();
      while (eth_accesses - start_count < 40) @(posedge eth_clk);
      @(posedge core_clk);
      core_rst <= 1'b1;
      repeat (40) @(posedge core_clk);
      core_rst <= 1'b0;
      wait_response(40000, got);
      check(got, "block read across a core reset: no response");
      if (got) begin
        int length;
        logic [31:0] status;
        length = response_lengths.pop_front();
        check(length == 8 + 8 + 1024, "block read across a core reset: length");
        for (int i = 0; i < length; i++) begin
          byte unsigned value;
          value = response_bytes.pop_front();
          if (i >= 12 && i < 16) status = {status[23:0], value};
        end
        check(status == 32'd1, "block read across a core reset: status word 1");
      end
      sequence_number++;
      node_latency = 2;

      // Access in the first core cycle after the reset: the request waits
      // at the host port in reset and is executed on release.
      clear_ops();
      add_op(2, 0, 20'hB0, 32'h0000_00B0);
      build(sequence_number, boot, 1);
      @(posedge core_clk);
      core_rst <= 1'b1;
      fork
        send_request();
        begin
          while (!host_req) @(posedge core_clk);
          core_rst <= 1'b0;
        end
      join
      wait_response(20000, got);
      check(got, "access at the core reset release: no response");
      if (got) begin
        expect_executed(sequence_number, boot);
        // Either outcome is allowed by the host port timing; the answer must
        // match what the node saw.
        if (node_writes[20'hB0] == 0) begin
          expected[15] = 8'd1;
          shadow[20'hB0] = node_memory[20'hB0];
        end
        compare_response("access at the core reset release");
      end
      sequence_number++;
    end

    // SUMMARY
    settle(100);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "unit test failed");
    $finish;
  end

  initial begin
    #(50ms);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
