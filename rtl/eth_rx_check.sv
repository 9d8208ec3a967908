// Receive checks on eth_rx: framing, FCS, length, addresses and headers, and the frame buffer write.
module eth_rx_check
  import eth_pkg::*;
(
  input  logic              clk,              // eth_rx
  input  logic              rst,
  input  logic [3:0]        board_addr,       // pins, static

  input  logic [7:0]        rx_data,
  input  logic              rx_valid,
  input  logic              rx_error,

  output logic              write_valid,
  output logic [8:0]        write_data,
  output logic              write_commit,
  output logic              write_discard,
  input  logic              write_full,

  input  logic              snap_req_toggle,  // core
  output logic              snap_done_toggle,
  output logic [6:0][31:0]  snap_counters     // received, then drops by FCS, length, address, header, protocol, overflow
);

  // BOARD ADDRESSES
  logic [3:0]  board_addr_synced;
  logic [47:0] mac;
  logic [31:0] ip;

  sync_static #(.WIDTH(4)) u_board_addr (
    .clk(clk), .rst(rst), .in(board_addr), .out(board_addr_synced)
  );

  assign mac = board_mac(board_addr_synced);
  assign ip  = board_ip(board_addr_synced);

  // FRAMING
  typedef enum logic [2:0] {
    RX_IDLE, RX_PREAMBLE, RX_FRAME, RX_SKIP, RX_END
  } rx_state_t;

  rx_state_t   state;
  logic [11:0] position;          // bytes after the SFD, saturating
  logic        byte_strobe;
  logic        frame_skipped;     // RX_END follows a burst without a valid preamble

  assign byte_strobe = (state == RX_FRAME) && rx_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) frame_skipped <= 1'b0;
    else     frame_skipped <= (state == RX_SKIP);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= RX_IDLE;
    end else begin
      case (state)
        RX_IDLE:
          if (rx_valid) begin
            if (rx_data == 8'hD5)      state <= RX_FRAME;
            else if (rx_data == 8'h55) state <= RX_PREAMBLE;
            else                       state <= RX_SKIP;
          end
        RX_PREAMBLE:
          if (!rx_valid)               state <= RX_IDLE;
          else if (rx_data == 8'hD5)   state <= RX_FRAME;
          else if (rx_data != 8'h55)   state <= RX_SKIP;
        RX_FRAME:
          if (!rx_valid)               state <= RX_END;
        RX_SKIP:
          if (!rx_valid)               state <= RX_END;
        default:                       state <= RX_IDLE;
      endcase
    end
  end

  // BYTE FIELDS
  logic [31:0] crc;
  logic        receive_error;
  logic        mac_own;
  logic        mac_broadcast;
  logic [7:0]  field_high;        // first byte of a 16-bit field
  logic [15:0] ether_type;
  logic        arp_format_bad;
  logic        arp_target_bad;
  logic        header_bad;
  logic        ip_address_bad;
  logic [7:0]  protocol;
  logic        icmp_not_echo;
  logic        port_bad;
  logic        udp_length_bad;
  logic [16:0] frame_needed;      // bytes with FCS that the IP datagram needs
  logic        udp_checksum_zero;
  logic [16:0] keep_last;         // position of the last byte kept in the buffer
  logic        overflow;
  logic [15:0] ip_sum;
  logic [15:0] l4_sum;
  logic [15:0] pseudo_length;     // UDP length taken from the IP total length
  logic        keep;              // this byte goes into the buffer
  logic        keep_next;

  typedef enum logic [1:0] {
    L4_NONE, L4_BYTE, L4_PROTOCOL, L4_LENGTH
  } l4_term_t;

  logic [7:0]  sum_byte;
  logic        sum_high;
  logic        sum_strobe;
  logic        ip_select;
  l4_term_t    l4_select;
  logic        l4_open;

  logic [15:0] field_value;
  logic        is_arp;
  logic        is_ip;
  logic        is_udp;
  logic [7:0]  mac_byte;
  logic [7:0]  ip_byte;
  logic [7:0]  arp_expected;

  assign field_value = {field_high, rx_data};
  assign is_arp      = (ether_type == TYPE_ARP);
  assign is_ip       = (ether_type == TYPE_IPV4);
  assign is_udp      = (protocol == PROTOCOL_UDP);

  always_comb begin
    mac_byte = 8'h00;
    for (int i = 0; i < 6; i++)
      if (position == 12'(i)) mac_byte = mac[47 - 8 * i -: 8];
  end

  always_comb begin
    ip_byte = 8'h00;
    for (int i = 0; i < 4; i++)
      if (position[1:0] == 2'(i + 2)) ip_byte = ip[31 - 8 * i -: 8];
  end

  // Request header of ARP for IPv4 over Ethernet, bytes 14 to 21
  always_comb begin
    case (position[2:0])
      3'd6:    arp_expected = 8'h00;
      3'd7:    arp_expected = 8'h01;
      3'd0:    arp_expected = 8'h08;
      3'd1:    arp_expected = 8'h00;
      3'd2:    arp_expected = 8'h06;
      3'd3:    arp_expected = 8'h04;
      3'd4:    arp_expected = 8'h00;
      default: arp_expected = 8'h01;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      position          <= '0;
      crc               <= '1;
      receive_error     <= 1'b0;
      mac_own           <= 1'b1;
      mac_broadcast     <= 1'b1;
      field_high        <= '0;
      ether_type        <= '0;
      arp_format_bad    <= 1'b0;
      arp_target_bad    <= 1'b0;
      header_bad        <= 1'b0;
      ip_address_bad    <= 1'b0;
      protocol          <= '0;
      icmp_not_echo     <= 1'b0;
      port_bad          <= 1'b0;
      udp_length_bad    <= 1'b0;
      frame_needed      <= '0;
      udp_checksum_zero <= 1'b0;
      keep_last         <= 17'd13;
      overflow          <= 1'b0;
      pseudo_length     <= '0;
      keep              <= 1'b1;
      sum_byte          <= '0;
      sum_high          <= 1'b0;
      ip_select         <= 1'b0;
      l4_select         <= L4_NONE;
      l4_open           <= 1'b0;
    end else if (state == RX_IDLE || state == RX_PREAMBLE || state == RX_END) begin
      position          <= '0;
      crc               <= '1;
      receive_error     <= 1'b0;
      mac_own           <= 1'b1;
      mac_broadcast     <= 1'b1;
      ether_type        <= '0;
      arp_format_bad    <= 1'b0;
      arp_target_bad    <= 1'b0;
      header_bad        <= 1'b0;
      ip_address_bad    <= 1'b0;
      protocol          <= '0;
      icmp_not_echo     <= 1'b0;
      port_bad          <= 1'b0;
      udp_length_bad    <= 1'b0;
      frame_needed      <= '0;
      udp_checksum_zero <= 1'b0;
      keep_last         <= 17'd13;
      overflow          <= 1'b0;
      pseudo_length     <= '0;
      keep              <= 1'b1;
      sum_byte          <= '0;
      sum_high          <= 1'b0;
      ip_select         <= 1'b0;
      l4_select         <= L4_NONE;
      l4_open           <= 1'b0;
    end else if (byte_strobe) begin
      if (position != '1) position <= position + 12'd1;
      crc        <= crc32_byte(crc, rx_data);
      field_high <= rx_data;
      if (rx_error) receive_error <= 1'b1;
      if (write_valid && write_full) overflow <= 1'b1;

      // Ethernet header
      if (position < 12'd6) begin
        if (rx_data != mac_byte) mac_own <= 1'b0;
        if (rx_data != 8'hFF)    mac_broadcast <= 1'b0;
      end
      if (position == 12'd13) begin
        ether_type <= field_value;
        if (field_value == TYPE_ARP)       keep_last <= 17'd41;
        else if (field_value == TYPE_IPV4) keep_last <= 17'd17;
      end

      // ARP
      if (position >= 12'd14 && position <= 12'd21 && rx_data != arp_expected)
        arp_format_bad <= 1'b1;
      if (position >= 12'd38 && position <= 12'd41 && rx_data != ip_byte)
        arp_target_bad <= 1'b1;

      // IPv4 header. Fragments are dropped with the bad headers.
      if (position == 12'd14 && rx_data != 8'h45) header_bad <= 1'b1;
      if (position == 12'd17 && is_ip) begin
        if (field_value < 16'd28) header_bad <= 1'b1;
        frame_needed  <= {1'b0, field_value} + 17'd18;
        pseudo_length <= field_value - 16'd20;
        keep_last     <= 17'd13 + {1'b0, field_value};
      end
      if (position == 12'd20 && rx_data[5:0] != 6'd0) header_bad <= 1'b1;
      if (position == 12'd21 && rx_data != 8'd0)      header_bad <= 1'b1;
      if (position == 12'd23) protocol <= rx_data;
      if (position >= 12'd30 && position <= 12'd33 && rx_data != ip_byte)
        ip_address_bad <= 1'b1;

      // ICMP and UDP headers
      if (position == 12'd34 && rx_data != 8'd8) icmp_not_echo <= 1'b1;
      if (position == 12'd35 && rx_data != 8'd0) icmp_not_echo <= 1'b1;
      if (position == 12'd37 && field_value != REGISTER_PORT) port_bad <= 1'b1;
      if (position == 12'd39) udp_length_bad <= field_value != pseudo_length || field_value <= 16'd8;
      if (position == 12'd41) udp_checksum_zero <= (field_value == 16'd0);

      // Checksum terms, summed one cycle later. The UDP sum takes the
      // pseudo header from the addresses of the IP header, and the protocol
      // and UDP length in place of the IP checksum bytes.
      sum_byte   <= rx_data;
      sum_high   <= !position[0];
      ip_select  <= position >= 12'd14 && position <= 12'd33;
      if (position == 12'd24 && is_udp)                          l4_select <= L4_PROTOCOL;
      else if (position == 12'd25 && is_udp)                     l4_select <= L4_LENGTH;
      else if (position >= 12'd26 && position <= 12'd33 && is_udp) l4_select <= L4_BYTE;
      else if (position >= 12'd34 && l4_open)                    l4_select <= L4_BYTE;
      else                                                      l4_select <= L4_NONE;
      if (position == 12'd33)                                    l4_open <= 1'b1;
      if (position >= 12'd33 && {5'd0, position} == keep_last)      l4_open <= 1'b0;
      keep <= keep_next;
    end
  end

  // CHECKSUM SUMS
  // The sums are plain 26-bit additions, which hold 750 words of 0xFFFF.
  // Two fold registers behind them turn each into a 16-bit one's-complement
  // sum, and they have settled long before the frame ends, because the FCS
  // follows the last summed byte.
  logic [15:0] sum_word;
  logic [15:0] l4_term;
  logic [25:0] ip_total;
  logic [25:0] l4_total;
  logic [16:0] ip_fold;
  logic [16:0] l4_fold;

  assign sum_word = sum_high ? {sum_byte, 8'd0} : {8'd0, sum_byte};

  always_comb begin
    case (l4_select)
      L4_BYTE:     l4_term = sum_word;
      L4_PROTOCOL: l4_term = {8'd0, PROTOCOL_UDP};
      L4_LENGTH:   l4_term = pseudo_length;
      default:     l4_term = 16'd0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sum_strobe <= 1'b0;
      ip_total   <= '0;
      l4_total   <= '0;
    end else if (state == RX_IDLE || state == RX_PREAMBLE) begin
      sum_strobe <= 1'b0;
      ip_total   <= '0;
      l4_total   <= '0;
    end else begin
      sum_strobe <= byte_strobe;
      if (sum_strobe && ip_select) ip_total <= ip_total + {10'd0, sum_word};
      if (sum_strobe)              l4_total <= l4_total + {10'd0, l4_term};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ip_fold <= '0;
      l4_fold <= '0;
      ip_sum  <= '0;
      l4_sum  <= '0;
    end else begin
      ip_fold <= {1'b0, ip_total[15:0]} + {7'd0, ip_total[25:16]};
      l4_fold <= {1'b0, l4_total[15:0]} + {7'd0, l4_total[25:16]};
      ip_sum  <= ip_fold[15:0] + {15'd0, ip_fold[16]};
      l4_sum  <= l4_fold[15:0] + {15'd0, l4_fold[16]};
    end
  end

  // BUFFER WRITE
  // Bytes past the ARP body or the IP datagram (padding and FCS) are not
  // kept. The keep decision for the next byte is registered, so the range
  // compare stays out of the write path.
  always_comb begin
    if (position == 12'd13)
      keep_next = field_value == TYPE_ARP || field_value == TYPE_IPV4;
    else if (position == 12'd17 && is_ip)
      keep_next = field_value >= 16'd5;
    else
      keep_next = keep && {5'd0, position} < keep_last;
  end

  assign write_valid = byte_strobe && keep;
  assign write_data  = {!keep_next, rx_data};

  // VERDICT
  // The checks are registered in the cycle after the frame, the reason in the
  // next one, and the buffer is committed or rewound in the third. The next
  // frame cannot write before then, because its preamble takes 8 cycles.
  typedef enum logic [2:0] {
    DROP_NONE, DROP_FCS, DROP_LENGTH, DROP_ADDRESS, DROP_HEADER, DROP_PROTOCOL, DROP_OVERFLOW
  } drop_t;

  logic  check_strobe;
  logic  fcs_bad;
  logic  length_bad;
  logic  mac_bad;
  logic  datagram_bad;
  logic  l3_address_bad;
  logic  protocol_bad;
  logic  buffer_bad;
  logic  ip_frame;
  logic  arp_frame;
  logic  l4_checked;
  drop_t verdict;
  logic  verdict_strobe;

  assign l4_checked = (protocol == PROTOCOL_ICMP) || (is_udp && !udp_checksum_zero);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      check_strobe   <= 1'b0;
      fcs_bad        <= 1'b0;
      length_bad     <= 1'b0;
      mac_bad        <= 1'b0;
      datagram_bad   <= 1'b0;
      l3_address_bad <= 1'b0;
      protocol_bad   <= 1'b0;
      buffer_bad     <= 1'b0;
      ip_frame       <= 1'b0;
      arp_frame      <= 1'b0;
    end else begin
      check_strobe   <= (state == RX_END);
      if (state == RX_END) begin
        fcs_bad        <= frame_skipped || receive_error || crc != CRC_RESIDUE;
        length_bad     <= (position < 12'(FRAME_MIN)) || (position > 12'(FRAME_MAX));
        mac_bad        <= !mac_own && !mac_broadcast;
        datagram_bad   <= header_bad || ip_sum != 16'hFFFF || frame_needed > {5'd0, position}
                       || (is_udp && udp_length_bad) || (l4_checked && l4_sum != 16'hFFFF);
        l3_address_bad <= is_arp ? arp_target_bad : ip_address_bad;
        protocol_bad   <= is_arp ? arp_format_bad
                        : protocol == PROTOCOL_ICMP ? icmp_not_echo : !is_udp || port_bad;
        buffer_bad     <= overflow;
        ip_frame       <= is_ip;
        arp_frame      <= is_arp;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      verdict        <= DROP_NONE;
      verdict_strobe <= 1'b0;
    end else begin
      verdict_strobe <= check_strobe;
      if (fcs_bad)                                  verdict <= DROP_FCS;
      else if (length_bad)                          verdict <= DROP_LENGTH;
      else if (mac_bad)                             verdict <= DROP_ADDRESS;
      else if (!ip_frame && !arp_frame)             verdict <= DROP_PROTOCOL;
      else if (ip_frame && datagram_bad)            verdict <= DROP_HEADER;
      else if (l3_address_bad)                      verdict <= DROP_ADDRESS;
      else if (protocol_bad)                        verdict <= DROP_PROTOCOL;
      else if (buffer_bad)                          verdict <= DROP_OVERFLOW;
      else                                          verdict <= DROP_NONE;
    end
  end

  assign write_commit  = verdict_strobe && verdict == DROP_NONE;
  assign write_discard = verdict_strobe && verdict != DROP_NONE;

  // COUNTERS
  // At most one count per frame, so the seven counters share one adder: the
  // counter is read in one cycle and written back in the next.
  logic [6:0][31:0] counters;
  logic             count_read;
  logic             count_write;
  logic [2:0]       count_index;
  logic [31:0]      count_value;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      counters    <= '0;
      count_read  <= 1'b0;
      count_write <= 1'b0;
      count_index <= '0;
      count_value <= '0;
    end else begin
      count_read  <= verdict_strobe;
      count_write <= count_read;
      if (verdict_strobe) count_index <= verdict;
      if (count_read)     count_value <= counters[count_index];
      if (count_write)    counters[count_index] <= count_value + 32'd1;
    end
  end

  // SNAPSHOT
  // The request synchronizer and the done flag are not reset, so the domain
  // stays in step with core through its own resets.
  logic snap_request;
  logic [6:0][31:0] counter_hold;

  sync_bit #(.WIDTH(1)) u_snap_sync (
    .clk(clk), .rst(1'b0), .in(snap_req_toggle), .out(snap_request)
  );

  initial begin
    snap_done_toggle = 1'b0;
    counter_hold     = '0;
  end

  always_ff @(posedge clk) begin
    snap_done_toggle <= snap_request;
    if (snap_request != snap_done_toggle)
      counter_hold <= counters;
  end

  assign snap_counters = counter_hold;

endmodule
