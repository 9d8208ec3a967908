// Network stack on eth_tx: ARP and ICMP echo replies, UDP delivery to the register protocol, UDP send.
module eth_stack
  import eth_pkg::*;
(
  input  logic              clk,              // eth_tx
  input  logic              rst,
  input  logic [3:0]        board_addr,       // pins, static

  // CHECKED FRAMES FROM THE BUFFER
  input  logic              read_valid,
  input  logic [8:0]        read_data,
  output logic              read_take,

  // RECEIVED UDP PAYLOAD
  output logic              udp_rx_valid,
  input  logic              udp_rx_ready,
  output logic [7:0]        udp_rx_data,
  output logic              udp_rx_last,
  output logic [47:0]       udp_rx_src_mac,
  output logic [31:0]       udp_rx_src_ip,
  output logic [15:0]       udp_rx_src_port,

  // UDP PAYLOAD TO SEND
  input  logic              udp_tx_valid,
  output logic              udp_tx_ready,
  input  logic [7:0]        udp_tx_data,
  input  logic              udp_tx_last,
  input  logic [15:0]       udp_tx_length,
  input  logic [47:0]       udp_tx_dst_mac,
  input  logic [31:0]       udp_tx_dst_ip,
  input  logic [15:0]       udp_tx_dst_port,

  // TRANSMIT MAC
  output logic              frame_valid,
  output logic [7:0]        frame_data,
  output logic              frame_last,
  input  logic              frame_take,
  input  logic              underrun,

  // SNAPSHOT
  input  logic              snap_req_toggle,  // core
  output logic              snap_done_toggle,
  input  logic              rx_done_toggle,   // eth_rx
  output logic [5:0][31:0]  snap_counters,    // UDP received, UDP sent, ARP replies, ICMP replies, send drops, underruns
  output logic              snap_rx_missing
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

  // READER
  // Every frame in the buffer is an ARP request, an ICMP echo request or a
  // UDP datagram to the register port, all for this board.
  typedef enum logic [1:0] {
    READ_HEADER, READ_DELIVER, READ_REPLY
  } read_state_t;

  typedef enum logic [1:0] {
    KIND_ARP, KIND_ICMP, KIND_UDP
  } kind_t;

  read_state_t read_state;
  logic [5:0]  read_index;
  kind_t       read_kind;
  logic        reply_pending;
  logic        reply_sent;
  logic        delivered;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [15:0] peer_length;         // IPv4 total length
  logic [15:0] peer_checksum;       // ICMP checksum
  logic        header_take;
  logic        header_done;
  logic        payload_from_buffer; // ICMP payload read by the transmitter
  logic        transmit_take;

  assign header_take = (read_state == READ_HEADER) && read_valid;
  assign header_done = header_take
                    && ((read_kind == KIND_ICMP && read_index == 6'd37) || read_index == 6'd41);

  assign udp_rx_valid = (read_state == READ_DELIVER) && read_valid;
  assign udp_rx_data  = read_data[7:0];
  assign udp_rx_last  = read_data[8];
  assign delivered    = udp_rx_valid && udp_rx_ready && udp_rx_last;

  assign read_take = header_take || (udp_rx_valid && udp_rx_ready)
                  || (payload_from_buffer && transmit_take && read_valid);

  assign udp_rx_src_mac  = peer_mac;
  assign udp_rx_src_ip   = peer_ip;
  assign udp_rx_src_port = peer_port;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_state    <= READ_HEADER;
      read_index    <= '0;
      read_kind     <= KIND_UDP;
      reply_pending <= 1'b0;
      peer_mac      <= '0;
      peer_ip       <= '0;
      peer_port     <= '0;
      peer_length   <= '0;
      peer_checksum <= '0;
    end else begin
      case (read_state)
        READ_HEADER:
          if (header_take) begin
            read_index <= read_index + 6'd1;
            case (read_index)
              6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11:
                peer_mac <= {peer_mac[39:0], read_data[7:0]};
              6'd13:
                if (read_data[7:0] == TYPE_ARP[7:0]) read_kind <= KIND_ARP; else read_kind <= KIND_UDP;
              6'd16, 6'd17:
                peer_length <= {peer_length[7:0], read_data[7:0]};
              6'd23:
                if (read_kind != KIND_ARP && read_data[7:0] == PROTOCOL_ICMP) read_kind <= KIND_ICMP;
              6'd34, 6'd35:
                peer_port <= {peer_port[7:0], read_data[7:0]};
              6'd36, 6'd37:
                peer_checksum <= {peer_checksum[7:0], read_data[7:0]};
              default: ;
            endcase
            // Sender address: IPv4 bytes 26 to 29, ARP bytes 28 to 31
            if (read_kind == KIND_ARP ? (read_index >= 6'd28 && read_index <= 6'd31)
                                      : (read_index >= 6'd26 && read_index <= 6'd29))
              peer_ip <= {peer_ip[23:0], read_data[7:0]};
            if (header_done) begin
              read_index <= '0;
              if (read_kind == KIND_UDP) begin
                read_state <= READ_DELIVER;
              end else begin
                read_state    <= READ_REPLY;
                reply_pending <= 1'b1;
              end
            end
          end

        READ_DELIVER:
          if (delivered) read_state <= READ_HEADER;

        default:
          if (reply_sent) begin
            reply_pending <= 1'b0;
            read_state    <= READ_HEADER;
          end
      endcase
    end
  end

  // SEND BUFFER
  // The register protocol may pause between bytes, so a datagram is stored
  // whole before it is sent. A datagram whose length field disagrees with its
  // bytes, or that is longer than one frame can carry, is dropped.
  logic [8:0]  send_memory [2 ** BUFFER_BITS];
  logic [10:0] fill_count;
  logic        fill_first;
  logic        fill_too_long;
  logic        send_pending;
  logic        send_done;
  logic        send_drop;
  logic [15:0] send_length;
  logic [47:0] send_mac;
  logic [31:0] send_ip;
  logic [15:0] send_port;
  logic        fill_write;

  assign udp_tx_ready = !send_pending && !rst;
  assign fill_write   = udp_tx_valid && udp_tx_ready;

  always_ff @(posedge clk) begin
    if (fill_write && !fill_too_long)
      send_memory[fill_count] <= {udp_tx_last, udp_tx_data};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fill_count    <= '0;
      fill_first    <= 1'b1;
      fill_too_long <= 1'b0;
      send_pending  <= 1'b0;
      send_drop     <= 1'b0;
      send_length   <= '0;
      send_mac      <= '0;
      send_ip       <= '0;
      send_port     <= '0;
    end else begin
      send_drop <= 1'b0;

      if (fill_write) begin
        fill_first <= udp_tx_last;
        if (fill_first) begin
          send_length <= udp_tx_length;
          send_mac    <= udp_tx_dst_mac;
          send_ip     <= udp_tx_dst_ip;
          send_port   <= udp_tx_dst_port;
        end
        if (fill_count == 11'(UDP_PAYLOAD_MAX - 1)) fill_too_long <= 1'b1;
        if (!fill_too_long) fill_count <= fill_count + 11'd1;

        if (udp_tx_last) begin
          fill_count    <= '0;
          fill_too_long <= 1'b0;
          if (!fill_too_long && {5'd0, fill_count} + 16'd1 == (fill_first ? udp_tx_length : send_length))
            send_pending <= 1'b1;
          else
            send_drop <= 1'b1;
        end
      end

      if (send_done) send_pending <= 1'b0;
    end
  end

  // Read of the send buffer
  logic [10:0] send_read_address;
  logic        send_fetch;
  logic        send_valid;
  logic [8:0]  send_data;
  logic [8:0]  send_memory_data;
  logic        send_started;
  logic        send_end_fetched;
  logic        payload_from_send;
  logic        send_fetch_last;

  assign send_fetch_last = ({5'd0, send_read_address} == send_length - 16'd1);

  always_ff @(posedge clk) begin
    if (send_fetch)
      send_memory_data <= send_memory[send_read_address];
  end

  eth_read_ahead u_send_ahead (
    .clk(clk), .rst(rst), .available(send_started && !send_end_fetched), .fetch(send_fetch),
    .memory_data(send_memory_data), .out_valid(send_valid), .out_data(send_data),
    .take(payload_from_send && transmit_take)
  );

  // TRANSMIT SCHEDULE
  // Replies and datagrams take turns when both wait.
  typedef enum logic [1:0] {
    SEND_IDLE, SEND_PREPARE, SEND_HEADER, SEND_PAYLOAD
  } send_state_t;

  send_state_t send_state;
  kind_t       frame_kind;
  logic        prefer_send;
  logic [5:0]  header_index;
  logic [3:0]  prepare_step;
  logic [47:0] frame_mac;
  logic [31:0] frame_ip;
  logic [15:0] frame_length;        // IPv4 total length
  logic [63:0] frame_l4;            // bytes 34 to 41
  logic [15:0] identification;
  logic [16:0] ip_sum;
  logic [15:0] ip_checksum;
  logic [16:0] icmp_sum;
  logic [15:0] icmp_checksum;
  logic        pick_reply;
  logic        pick_send;

  assign pick_reply = reply_pending && !reply_sent && (!send_pending || !prefer_send);
  assign pick_send  = send_pending && !send_done && !pick_reply;

  assign transmit_take     = frame_take && (send_state == SEND_PAYLOAD);
  assign payload_from_buffer = (send_state == SEND_PAYLOAD) && frame_kind == KIND_ICMP;
  assign payload_from_send   = (send_state == SEND_PAYLOAD) && frame_kind == KIND_UDP;

  // ICMP reply checksum by the incremental update for the type going from 8 to 0
  assign icmp_sum      = ones_add({1'b0, ~peer_checksum}, 16'hF7FF);
  assign icmp_checksum = ~(icmp_sum[15:0] + {15'd0, icmp_sum[16]});

  // Header checksum terms, one per preparation cycle, each registered before
  // it is added
  logic [15:0] sum_term;
  logic [15:0] sum_term_held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sum_term_held <= '0;
    else     sum_term_held <= (send_state == SEND_PREPARE) ? sum_term : 16'd0;
  end

  always_comb begin
    case (prepare_step)
      4'd0:    sum_term = 16'h4500;
      4'd1:    sum_term = frame_length;
      4'd2:    sum_term = identification;
      4'd3:    sum_term = 16'h4000;
      4'd4:    sum_term = {8'd64, frame_kind == KIND_ICMP ? PROTOCOL_ICMP : PROTOCOL_UDP};
      4'd5:    sum_term = ip[31:16];
      4'd6:    sum_term = ip[15:0];
      4'd7:    sum_term = frame_ip[31:16];
      4'd8:    sum_term = frame_ip[15:0];
      default: sum_term = 16'd0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      send_state        <= SEND_IDLE;
      frame_kind        <= KIND_ARP;
      prefer_send       <= 1'b0;
      header_index      <= '0;
      prepare_step      <= '0;
      frame_mac         <= '0;
      frame_ip          <= '0;
      frame_length      <= '0;
      frame_l4          <= '0;
      identification    <= '0;
      ip_sum            <= '0;
      ip_checksum       <= '0;
      reply_sent        <= 1'b0;
      send_done         <= 1'b0;
      send_started      <= 1'b0;
      send_read_address <= '0;
      send_end_fetched  <= 1'b0;
    end else begin
      reply_sent <= 1'b0;
      send_done  <= 1'b0;

      case (send_state)
        SEND_IDLE: begin
          header_index <= '0;
          prepare_step <= '0;
          ip_sum       <= '0;
          if (pick_reply) begin
            send_state   <= SEND_PREPARE;
            frame_kind   <= read_kind;
            frame_mac    <= peer_mac;
            frame_ip     <= peer_ip;
            frame_length <= peer_length;
            frame_l4     <= {16'h0000, icmp_checksum, 32'd0};
            prefer_send  <= 1'b1;
          end else if (pick_send) begin
            send_state        <= SEND_PREPARE;
            frame_kind        <= KIND_UDP;
            frame_mac         <= send_mac;
            frame_ip          <= send_ip;
            frame_length      <= send_length + 16'd28;
            frame_l4          <= {REGISTER_PORT, send_port, send_length + 16'd8, 16'h0000};
            prefer_send       <= 1'b0;
            send_started      <= 1'b1;
            send_read_address <= '0;
            send_end_fetched  <= 1'b0;
          end
        end

        SEND_PREPARE: begin
          prepare_step <= prepare_step + 4'd1;
          ip_sum       <= ones_add(ip_sum, sum_term_held);
          if (prepare_step == 4'd11) begin
            ip_checksum <= ~ip_sum[15:0];
            send_state  <= SEND_HEADER;
          end
        end

        SEND_HEADER:
          if (frame_take) begin
            header_index <= header_index + 6'd1;
            if (frame_kind == KIND_ARP && header_index == 6'd41) begin
              send_state <= SEND_IDLE;
              reply_sent <= 1'b1;
            end else if ((frame_kind == KIND_ICMP && header_index == 6'd37) || header_index == 6'd41) begin
              send_state <= SEND_PAYLOAD;
            end
          end

        default:
          if (frame_take && frame_valid && frame_last) begin
            send_state <= SEND_IDLE;
            if (frame_kind == KIND_UDP) begin
              send_done    <= 1'b1;
              send_started <= 1'b0;
            end else begin
              reply_sent <= 1'b1;
            end
            if (frame_kind != KIND_ARP) identification <= identification + 16'd1;
          end
      endcase

      if (send_fetch) send_read_address <= send_read_address + 11'd1;
      if (send_fetch && send_fetch_last) send_end_fetched <= 1'b1;
    end
  end

  // HEADER BYTES
  logic [8 * 42 - 1:0] header;
  logic [7:0]          header_byte;

  always_comb begin
    if (frame_kind == KIND_ARP)
      header = {frame_mac, mac, TYPE_ARP, 64'h0001_0800_0604_0002, mac, ip, frame_mac, frame_ip};
    else
      header = {frame_mac, mac, TYPE_IPV4, 16'h4500, frame_length, identification, 16'h4000,
                8'd64, frame_kind == KIND_ICMP ? PROTOCOL_ICMP : PROTOCOL_UDP, ip_checksum, ip, frame_ip,
                frame_l4};
  end

  // The byte after the one on offer is selected by its own index register
  // and registered, so no adder or state decode sits before the multiplexer.
  logic [5:0] header_ahead;
  logic [7:0] header_next;

  logic [7:0] header_bytes [64];

  always_comb begin
    for (int i = 0; i < 64; i++)
      header_bytes[i] = (i < 42) ? header[8 * (41 - (i % 42)) +: 8] : 8'h00;
  end

  assign header_next = header_bytes[header_ahead];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      header_byte  <= '0;
      header_ahead <= '0;
    end else if (send_state == SEND_HEADER) begin
      if (frame_take) begin
        header_byte  <= header_next;
        header_ahead <= header_ahead + 6'd1;
      end
    end else begin
      header_byte  <= header_next;
      header_ahead <= (send_state == SEND_PREPARE && prepare_step == 4'd11) ? 6'd1 : 6'd0;
    end
  end

  always_comb begin
    frame_valid = 1'b0;
    frame_data  = header_byte;
    frame_last  = 1'b0;
    case (send_state)
      SEND_HEADER: begin
        frame_valid = 1'b1;
        frame_last  = (frame_kind == KIND_ARP) && header_index == 6'd41;
      end
      SEND_PAYLOAD:
        if (frame_kind == KIND_ICMP) begin
          frame_valid = read_valid;
          frame_data  = read_data[7:0];
          frame_last  = read_data[8];
        end else begin
          frame_valid = send_valid;
          frame_data  = send_data[7:0];
          frame_last  = send_data[8];
        end
      default: ;
    endcase
  end

  // COUNTERS
  logic [5:0][31:0] counters;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      counters <= '0;
    end else begin
      if (delivered)                             counters[0] <= counters[0] + 32'd1;
      if (send_done)                             counters[1] <= counters[1] + 32'd1;
      if (reply_sent && frame_kind == KIND_ARP)  counters[2] <= counters[2] + 32'd1;
      if (reply_sent && frame_kind == KIND_ICMP) counters[3] <= counters[3] + 32'd1;
      if (send_drop)                             counters[4] <= counters[4] + 32'd1;
      if (underrun)                              counters[5] <= counters[5] + 32'd1;
    end
  end

  // SNAPSHOT
  // The receive side copies its counters on the same request. The done toggle
  // to core waits for its answer, or for 128 cycles when its clock is absent,
  // and then records that the receive counters are stale.
  logic       snap_request;
  logic       rx_done;
  logic       snap_copied;
  logic [6:0] snap_wait;
  logic [5:0][31:0] counter_hold;
  logic       rx_missing_hold;

  sync_bit #(.WIDTH(2)) u_snap_sync (
    .clk(clk), .rst(1'b0), .in({rx_done_toggle, snap_req_toggle}), .out({rx_done, snap_request})
  );

  initial begin
    snap_done_toggle = 1'b0;
    snap_copied      = 1'b0;
    snap_wait        = '0;
    counter_hold     = '0;
    rx_missing_hold  = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst || snap_request == snap_done_toggle) begin
      snap_done_toggle <= snap_request;
      snap_copied      <= 1'b0;
      snap_wait        <= '0;
    end else begin
      snap_copied <= 1'b1;
      snap_wait   <= snap_wait + 7'd1;
      if (!snap_copied) counter_hold <= counters;
      if (snap_copied && (rx_done == snap_request || snap_wait == '1)) begin
        snap_done_toggle <= snap_request;
        rx_missing_hold  <= (rx_done != snap_request);
      end
    end
  end

  assign snap_counters   = counter_hold;
  assign snap_rx_missing = rx_missing_hold;

endmodule
