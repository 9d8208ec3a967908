// Register protocol over UDP: request parsing, boot and sequence checks, execution and the response cache.
module reg_protocol (
  input  logic        clk,               // eth_tx
  input  logic        rst,               // eth_tx reset
  input  logic        rst_por,           // power-on, core domain

  // UDP RECEIVE
  input  logic        udp_rx_valid,
  output logic        udp_rx_ready,
  input  logic [7:0]  udp_rx_data,
  input  logic        udp_rx_last,
  input  logic [47:0] udp_rx_src_mac,
  input  logic [31:0] udp_rx_src_ip,
  input  logic [15:0] udp_rx_src_port,

  // UDP TRANSMIT
  output logic        udp_tx_valid,
  input  logic        udp_tx_ready,
  output logic [7:0]  udp_tx_data,
  output logic        udp_tx_last,
  output logic [15:0] udp_tx_length,
  output logic [47:0] udp_tx_dst_mac,
  output logic [31:0] udp_tx_dst_ip,
  output logic [15:0] udp_tx_dst_port,

  // REGISTER BRIDGE
  output logic        access_start,
  output logic        access_we,
  output logic [19:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ready,
  input  logic        access_done,
  input  logic        access_err,
  input  logic [31:0] access_rdata,

  output logic [15:0] boot_number
);

  localparam int          MAX_OPS        = 64;
  localparam int          MAX_RESPONSE   = 368;      // 1,472 bytes
  localparam int          REQUEST_WORDS  = 128;      // 64 writes
  localparam logic [8:0]  REQUEST_BASE   = 9'd384;
  localparam logic [3:0]  OP_READ        = 4'd1;
  localparam logic [3:0]  OP_WRITE       = 4'd2;
  localparam logic [3:0]  OP_BLOCK       = 4'd3;
  localparam logic [7:0]  STATUS_STALE   = 8'd1;
  localparam logic [7:0]  STATUS_BAD     = 8'd2;
  localparam logic [7:0]  STATUS_ORDER   = 8'd3;

  // BOOT NUMBER
  // Cleared by power-on only and moved on at each release of the eth_tx
  // reset, so it survives the reset that it counts. The power-on reset of
  // core may end before or after the first eth_tx release, and either way
  // the first boot is 1. No request is taken before the boot number has
  // moved on, so none is checked against boot 0 or an old boot.
  logic por;
  logic running;
  logic release_pending;

  sync_reset u_por_reset (.clk(clk), .in(rst_por), .out(por));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) running <= 1'b0;
    else     running <= 1'b1;
  end

  always_ff @(posedge clk or posedge por) begin
    if (por) begin
      boot_number     <= '0;
      release_pending <= 1'b1;
    end else if (!running) begin
      release_pending <= 1'b1;
    end else if (release_pending) begin
      boot_number     <= boot_number == 16'hFFFF ? 16'd1 : boot_number + 16'd1;
      release_pending <= 1'b0;
    end
  end

  // MEMORY
  // One block RAM holds the cached response in words 0 to 367 and the
  // operations of the request being received from word 384.
  // A read never uses an address written in the same cycle (the request
  // area is written only while receiving, the cache only while executing),
  // so the collision logic that yosys would add is left out.
  (* no_rw_check *) logic [31:0] memory [512];
  logic        memory_we;
  logic [8:0]  memory_waddr;
  logic [31:0] memory_wdata;
  logic [8:0]  memory_raddr;
  logic [31:0] memory_rdata;

  logic [31:0] memory_stage;
  logic [31:0] memory_word;             // read data, three cycles after the address

  // The RAM output goes through two plain registers before any logic,
  // because its clock-to-out of 4.3 ns leaves only a short route at
  // 167 MHz, and the first register can then sit beside the RAM.
  always_ff @(posedge clk) begin
    if (memory_we) memory[memory_waddr] <= memory_wdata;
    memory_rdata <= memory[memory_raddr];
    memory_stage <= memory_rdata;
    memory_word  <= memory_stage;
  end

  // STATES
  typedef enum logic [4:0] {
    RECEIVE,
    CHECK,
    CLASSIFY,
    LOOKUP,
    EXEC_SEQUENCE,
    EXEC_BOOT,
    EXEC_FETCH,
    EXEC_FETCH_DATA,
    EXEC_FETCH_WAIT,
    EXEC_HEADER,
    EXEC_DATA,
    EXEC_ISSUE,
    EXEC_WAIT,
    EXEC_STATUS,
    WRITE_BACK,
    SEND_WAIT,
    SEND_WAIT_MORE,
    SEND_FIRST,
    SEND
  } state_t;

  state_t state;

  // RECEIVE
  // Bytes are packed into words, and each word is parsed and stored one
  // cycle later. The parse of the last word ends in CHECK, and the lookup
  // flags are registered in CLASSIFY, so that no adder or wide compare
  // feeds the lookup.
  logic [10:0] byte_count;
  logic [63:0] header;
  logic [23:0] word_shift;
  logic        rx_take;
  logic        word_end;
  logic [15:0] op_total;

  assign rx_take  = udp_rx_valid && udp_rx_ready;
  assign word_end = byte_count >= 11'd8 && byte_count[1:0] == 2'd3;
  assign op_total = header[15:0];

  logic        length_bad;
  logic        parse_valid;
  logic [31:0] parse_word;
  logic [47:0] client_mac;
  logic [31:0] client_ip;
  logic [15:0] client_port;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      byte_count  <= '0;
      header      <= '0;
      word_shift  <= '0;
      length_bad  <= 1'b0;
      parse_valid <= 1'b0;
      parse_word  <= '0;
      client_mac  <= '0;
      client_ip   <= '0;
      client_port <= '0;
    end else begin
      parse_valid <= rx_take && word_end;
      parse_word  <= {word_shift, udp_rx_data};

      if (rx_take) begin
        word_shift <= {word_shift[15:0], udp_rx_data};

        if (byte_count == 11'd0) header <= {udp_rx_data, 56'd0};
        else if (byte_count < 11'd8) header[63 - 8 * byte_count[2:0] -: 8] <= udp_rx_data;

        if (udp_rx_last) begin
          byte_count  <= '0;
          length_bad  <= byte_count < 11'd7 || byte_count[1:0] != 2'd3;
          client_mac  <= udp_rx_src_mac;
          client_ip   <= udp_rx_src_ip;
          client_port <= udp_rx_src_port;
        end else if (byte_count != 11'h7FF) begin
          byte_count <= byte_count + 11'd1;
        end
      end
    end
  end

  // PARSE
  logic [7:0]  request_words;
  logic [6:0]  ops_seen;
  logic        expect_data;
  logic [14:0] response_words;
  logic        malformed;
  logic [3:0]  parse_opcode;
  logic [14:0] parse_response;
  logic        parse_clear;

  assign parse_opcode = parse_word[31:28];

  // Response words of the operation in the parsed header
  always_comb begin
    parse_response = 15'd2;
    if (parse_opcode == OP_READ)                                  parse_response = 15'd3;
    else if (parse_opcode == OP_BLOCK && parse_word[27:20] == '0) parse_response = 15'd258;
    else if (parse_opcode == OP_BLOCK)                            parse_response = 15'd2 + 15'(parse_word[27:20]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_words  <= '0;
      ops_seen       <= '0;
      expect_data    <= 1'b0;
      response_words <= 15'd2;
      malformed      <= 1'b0;
    end else if (parse_clear) begin
      request_words  <= '0;
      ops_seen       <= '0;
      expect_data    <= 1'b0;
      response_words <= 15'd2;
      malformed      <= 1'b0;
    end else if (parse_valid) begin
      if (request_words == 8'(REQUEST_WORDS)) malformed <= 1'b1;
      else request_words <= request_words + 8'd1;

      if (expect_data) begin
        expect_data <= 1'b0;
      end else begin
        ops_seen    <= ops_seen + 7'd1;
        expect_data <= parse_opcode == OP_WRITE;
        if (parse_opcode != OP_READ && parse_opcode != OP_WRITE && parse_opcode != OP_BLOCK) malformed <= 1'b1;
        if (16'(ops_seen) >= op_total) malformed <= 1'b1;
        if (response_words <= 15'(MAX_RESPONSE)) response_words <= response_words + parse_response;
      end
    end
  end

  // EXECUTION REGISTERS
  logic        cache_valid;
  logic [31:0] cache_sequence;
  logic [31:0] cache_next;
  logic        request_bad;
  logic        boot_stale;
  logic        sequence_equal;
  logic        sequence_next;
  logic [31:0] last_sequence;           // third word of a refusal or out-of-sequence answer
  logic [8:0]  cache_words;

  logic [15:0] op_done;
  logic [6:0]  read_pointer;
  logic [8:0]  write_pointer;
  logic [8:0]  status_pointer;
  logic [8:0]  words_left;
  logic        op_error;
  logic        op_reads;

  // SEND REGISTERS
  logic        send_short;
  logic [7:0]  short_status;
  logic [8:0]  send_words;
  logic [8:0]  send_index;
  logic [1:0]  send_byte;
  logic [31:0] send_word;

  logic [31:0] request_sequence;
  logic [15:0] request_boot;

  assign request_sequence = header[63:32];
  assign request_boot     = header[31:16];

  // MEMORY PORTS
  always_comb begin
    memory_we    = 1'b0;
    memory_waddr = write_pointer;
    memory_wdata = access_rdata;
    memory_raddr = REQUEST_BASE + 9'(read_pointer);

    case (state)
      RECEIVE, CHECK: begin
        memory_we    = parse_valid && request_words != 8'(REQUEST_WORDS);
        memory_waddr = REQUEST_BASE + 9'(request_words);
        memory_wdata = parse_word;
      end
      EXEC_SEQUENCE: begin
        memory_we    = 1'b1;
        memory_waddr = 9'd0;
        memory_wdata = request_sequence;
      end
      EXEC_BOOT: begin
        memory_we    = 1'b1;
        memory_waddr = 9'd1;
        memory_wdata = {boot_number, 16'd0};
      end
      EXEC_FETCH_DATA: begin
        memory_raddr = REQUEST_BASE + 9'(read_pointer) + 9'd1;
      end
      EXEC_HEADER: begin
        memory_we    = 1'b1;
        memory_wdata = memory_word;
      end
      EXEC_WAIT: begin
        memory_we    = access_done && op_reads;
        memory_wdata = access_err ? 32'd0 : access_rdata;
      end
      EXEC_STATUS: begin
        memory_we    = 1'b1;
        memory_waddr = status_pointer;
        memory_wdata = {31'd0, op_error};
      end
      LOOKUP, WRITE_BACK, SEND_WAIT, SEND_WAIT_MORE: begin
        memory_raddr = 9'd0;
      end
      SEND_FIRST: begin
        memory_raddr = 9'd1;
      end
      SEND: begin
        memory_raddr = send_index + 9'd1;
      end
      default: ;
    endcase
  end

  // SEQUENCE
  // One request is in flight from its lookup to its write-back, because the
  // receiver is held off meanwhile. An eth_tx reset ends the request, so a
  // write-back always belongs to the boot of its own lookup.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= RECEIVE;
      cache_valid    <= 1'b0;
      cache_sequence <= '0;
      cache_next     <= '0;
      request_bad    <= 1'b0;
      boot_stale     <= 1'b0;
      sequence_equal <= 1'b0;
      sequence_next  <= 1'b0;
      last_sequence  <= '0;
      cache_words    <= '0;
      op_done        <= '0;
      read_pointer   <= '0;
      write_pointer  <= '0;
      status_pointer <= '0;
      words_left     <= '0;
      op_error       <= 1'b0;
      op_reads       <= 1'b0;
      access_start   <= 1'b0;
      access_we      <= 1'b0;
      access_addr    <= '0;
      access_wdata   <= '0;
      send_short     <= 1'b0;
      short_status   <= '0;
      send_words     <= '0;
      send_index     <= '0;
      send_byte      <= '0;
      send_word      <= '0;
    end else begin
      access_start <= 1'b0;

      case (state)
        RECEIVE: begin
          if (rx_take && udp_rx_last) state <= CHECK;
        end

        CHECK: state <= CLASSIFY;

        // The header is complete before the first operation word, and a
        // frame of 8 bytes or fewer is bad whatever its count says.
        CLASSIFY: begin
          request_bad    <= malformed || length_bad || op_total == 16'd0 || op_total > 16'(MAX_OPS)
                            || 16'(ops_seen) != op_total || expect_data
                            || response_words > 15'(MAX_RESPONSE);
          boot_stale     <= request_boot != boot_number;
          sequence_equal <= request_sequence == cache_sequence;
          sequence_next  <= request_sequence == cache_next;
          last_sequence  <= cache_valid ? cache_sequence : request_sequence - 32'd1;
          state          <= LOOKUP;
        end

        // LOOKUP
        // A refusal and an out-of-sequence answer carry the last sequence
        // number taken as a third word, so that a restarted client can go on
        // from it. While the cache is empty that is the request's own minus 1.
        LOOKUP: begin
          send_short   <= 1'b1;
          send_words   <= 9'd2;
          short_status <= STATUS_BAD;
          if (request_bad) begin
            state <= SEND_WAIT;
          end else if (boot_stale) begin
            short_status <= STATUS_STALE;
            send_words   <= 9'd3;
            state        <= SEND_WAIT;
          end else if (cache_valid && sequence_equal) begin
            send_short <= 1'b0;
            send_words <= cache_words;
            state      <= SEND_WAIT;
          end else if (cache_valid && !sequence_next) begin
            short_status <= STATUS_ORDER;
            send_words   <= 9'd3;
            state        <= SEND_WAIT;
          end else begin
            cache_valid <= 1'b0;
            state       <= EXEC_SEQUENCE;
          end
          op_done       <= '0;
          read_pointer  <= '0;
          write_pointer <= 9'd2;
        end

        // EXECUTION
        EXEC_SEQUENCE:   state <= EXEC_BOOT;
        EXEC_BOOT:       state <= EXEC_FETCH;
        EXEC_FETCH:      state <= EXEC_FETCH_DATA;
        EXEC_FETCH_DATA: state <= EXEC_FETCH_WAIT;
        EXEC_FETCH_WAIT: state <= EXEC_HEADER;

        EXEC_HEADER: begin
          status_pointer <= write_pointer + 9'd1;
          write_pointer  <= write_pointer + 9'd2;
          read_pointer   <= read_pointer + 7'd1;
          access_we      <= memory_word[31:28] == OP_WRITE;
          access_addr    <= memory_word[19:0];
          op_reads       <= memory_word[31:28] != OP_WRITE;
          op_error       <= 1'b0;
          words_left     <= memory_word[31:28] != OP_BLOCK ? 9'd1 :
                            memory_word[27:20] == 8'd0    ? 9'd256 : {1'b0, memory_word[27:20]};
          if (memory_word[31:28] == OP_WRITE) state <= EXEC_DATA; else state <= EXEC_ISSUE;
        end

        EXEC_DATA: begin
          access_wdata <= memory_word;
          read_pointer <= read_pointer + 7'd1;
          state        <= EXEC_ISSUE;
        end

        EXEC_ISSUE: begin
          if (access_ready) begin
            access_start <= 1'b1;
            state        <= EXEC_WAIT;
          end
        end

        EXEC_WAIT: begin
          if (access_done) begin
            op_error    <= op_error || access_err;
            access_addr <= access_addr + 20'd1;
            words_left  <= words_left - 9'd1;
            if (op_reads) write_pointer <= write_pointer + 9'd1;
            if (words_left == 9'd1) state <= EXEC_STATUS; else state <= EXEC_ISSUE;
          end
        end

        EXEC_STATUS: begin
          op_done <= op_done + 16'd1;
          if (op_done + 16'd1 == op_total) state <= WRITE_BACK; else state <= EXEC_FETCH;
        end

        WRITE_BACK: begin
          cache_valid    <= 1'b1;
          cache_sequence <= request_sequence;
          cache_next     <= request_sequence + 32'd1;
          cache_words    <= write_pointer;
          send_short     <= 1'b0;
          send_words     <= write_pointer;
          state          <= SEND_WAIT;
        end

        // RESPONSE
        SEND_WAIT:      state <= SEND_WAIT_MORE;
        SEND_WAIT_MORE: state <= SEND_FIRST;

        SEND_FIRST: begin
          send_index <= '0;
          send_byte  <= '0;
          send_word  <= send_short ? request_sequence : memory_word;
          state      <= SEND;
        end

        SEND: begin
          if (udp_tx_ready) begin
            send_byte <= send_byte + 2'd1;
            if (send_byte == 2'd3) begin
              send_index <= send_index + 9'd1;
              send_word  <= !send_short    ? memory_word :
                            send_index[0] ? last_sequence : {boot_number, short_status, 8'd0};
              if (send_index + 9'd1 == send_words) state <= RECEIVE;
            end
          end
        end

        default: state <= RECEIVE;
      endcase
    end
  end

  // PORTS
  assign parse_clear     = state == LOOKUP;
  assign udp_rx_ready    = state == RECEIVE && running && !release_pending;
  assign udp_tx_valid    = state == SEND;
  assign udp_tx_data     = send_word[{~send_byte, 3'b000} +: 8];
  assign udp_tx_last     = send_byte == 2'd3 && send_index + 9'd1 == send_words;
  assign udp_tx_length   = {5'd0, send_words, 2'd0};
  assign udp_tx_dst_mac  = client_mac;
  assign udp_tx_dst_ip   = client_ip;
  assign udp_tx_dst_port = client_port;

endmodule
