// Constants and helpers of the Ethernet MAC and network stack.
package eth_pkg;

  // FRAME SIZES
  localparam int FRAME_MIN       = 64;      // with FCS
  localparam int FRAME_MAX       = 1518;    // with FCS, no VLAN tag
  localparam int UDP_PAYLOAD_MAX = 1472;
  localparam int BUFFER_BITS     = 11;      // 2,048 bytes, one DP16KD

  localparam logic [15:0] TYPE_IPV4      = 16'h0800;
  localparam logic [15:0] TYPE_ARP       = 16'h0806;
  localparam logic [7:0]  PROTOCOL_ICMP  = 8'd1;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;
  localparam logic [15:0] REGISTER_PORT  = 16'd50000;

  // Register of a reflected CRC-32 after the FCS of a good frame
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // BOARD ADDRESSES
  function automatic logic [47:0] board_mac(logic [3:0] board_addr);
    return {40'h02_4C_30_53_00, 4'h0, board_addr};
  endfunction

  function automatic logic [31:0] board_ip(logic [3:0] board_addr);
    return {8'd10, 8'd76, 8'd48, 8'd16 + {4'h0, board_addr}};
  endfunction

  // CRC-32 of IEEE 802.3, reflected, one byte
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    return next;
  endfunction

  // One's-complement sum step. The 17th bit is folded back at the next step,
  // so a sum needs one step with a zero addend before it is read.
  function automatic logic [16:0] ones_add(logic [16:0] sum, logic [15:0] addend);
    return {1'b0, sum[15:0]} + {16'd0, sum[16]} + {1'b0, addend};
  endfunction

endpackage
