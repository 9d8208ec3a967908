// SPI master of the configuration flash, with its register node and page buffer.
module flash_ctrl
  import board_pkg::*;
#(
  parameter int POLL_LIMIT = 1 << 21     // status reads before an erase or program gives up
) (
  input  logic     clk,                  // core
  input  logic     rst,                  // core reset
  input  logic     rst_por,

  input  reg_req_t node_req,
  output reg_rsp_t node_rsp,

  output logic     flash_cs_n,
  output logic     flash_mosi,
  input  logic     flash_miso,
  output logic     flash_wp_n,
  output logic     flash_hold_n
);

  // ADDRESSES
  localparam logic [19:0] REG_BASE      = 20'h00240;
  localparam logic [19:0] BUFFER_BASE   = 20'h03000;
  localparam logic [5:0]  REG_COMMAND   = 6'h00;
  localparam logic [5:0]  REG_ADDRESS   = 6'h01;
  localparam logic [5:0]  REG_LENGTH    = 6'h02;
  localparam logic [5:0]  REG_STATUS    = 6'h03;
  localparam logic [5:0]  REG_DATA      = 6'h04;
  localparam logic [5:0]  REG_UNLOCK    = 6'h05;

  // FLASH COMMANDS AND LAYOUT
  localparam logic [7:0]  CMD_READ_ID   = 8'h9F;
  localparam logic [7:0]  CMD_READ      = 8'h03;
  localparam logic [7:0]  CMD_WREN      = 8'h06;
  localparam logic [7:0]  CMD_STATUS    = 8'h05;
  localparam logic [7:0]  CMD_ERASE     = 8'h20;
  localparam logic [7:0]  CMD_PROGRAM   = 8'h02;
  localparam logic [1:0]  FIELD_REGION  = 2'b00;    // 0x000000 to 0x3FFFFF, booted first
  localparam logic [31:0] UNLOCK_FIRST  = 32'h4C30_5346;
  localparam logic [31:0] UNLOCK_SECOND = 32'h4641_4C42;

  localparam int POLL_BITS  = $clog2(POLL_LIMIT + 1);
  localparam int DESELECT   = 16;        // core cycles with select high between commands

  // NODE ENTRY
  reg_req_t request;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) request <= '0;
    else     request <= node_req;
  end

  logic in_registers;
  logic in_buffer;
  logic buffer_word;

  assign in_registers = request.addr[19:6] == REG_BASE[19:6];
  assign in_buffer    = request.addr[19:8] == BUFFER_BASE[19:8];
  assign buffer_word  = request.addr[7:6] == 2'd0;

  // PAGE BUFFER
  // The bus owns the buffer while the controller is idle and the controller
  // owns it while busy, when a bus access to it is refused.
  (* ram_style = "distributed" *) logic [31:0] buffer [64];  // no block RAM for 256 bytes
  logic        buffer_we;
  logic [5:0]  buffer_addr;
  logic [31:0] buffer_wdata;
  logic [31:0] buffer_rdata;

  always_ff @(posedge clk) begin
    if (buffer_we) buffer[buffer_addr] <= buffer_wdata;
    buffer_rdata <= buffer[buffer_addr];
  end

  // CONFIGURATION
  logic [23:0] flash_address;
  logic [7:0]  flash_length;             // bytes, 0 means 256
  logic [7:0]  last_command;

  // STATE
  logic        busy;
  logic        refused;
  logic        poll_timeout;
  logic        enable_failed;            // WEL still 0 after the write enable
  logic        unlocked;
  logic        unlock_armed;
  logic [7:0]  flash_status;
  logic [23:0] flash_data;

  // REGISTER ACCESS
  // A register access is answered one cycle after entry, and a buffer read
  // one cycle later, after the RAM.
  logic        start;
  logic [7:0]  start_command;
  logic        buffer_read_pending;
  logic        protected_target;

  assign protected_target = flash_address[23:22] != FIELD_REGION && !unlocked;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      flash_address <= '0;
      flash_length  <= '0;
      last_command  <= '0;
    end else if (request.valid && request.we && in_registers && !busy) begin
      if (request.addr[5:0] == REG_ADDRESS) flash_address <= request.wdata[23:0];
      if (request.addr[5:0] == REG_LENGTH)  flash_length  <= request.wdata[7:0];
      if (request.addr[5:0] == REG_COMMAND) last_command  <= request.wdata[7:0];
    end
  end

  // The answer is registered on power-on only, so that an ack raised just
  // before a core reset still leaves the node. A write lands at the edge
  // that raises its ack, so nothing else has to outlive the reset.
  reg_rsp_t answer;

  always_comb begin
    answer = '0;

    if (buffer_read_pending) begin
      answer.ack   = 1'b1;
      answer.rdata = buffer_rdata;
    end

    if (request.valid && in_buffer) begin
      if (busy || !buffer_word) begin
        answer.ack = 1'b1;
        answer.err = 1'b1;
      end else if (request.we) begin
        answer.ack = 1'b1;
      end
    end else if (request.valid && in_registers) begin
      answer.ack = 1'b1;
      case (request.addr[5:0])
        REG_COMMAND: begin
          if (!request.we) answer.rdata = {24'd0, last_command};
          else if (busy)   answer.err   = 1'b1;
          else case (request.wdata[7:0])
            CMD_READ_ID, CMD_READ, CMD_WREN, CMD_STATUS: ;
            CMD_ERASE, CMD_PROGRAM: answer.err = protected_target;
            default: answer.err = 1'b1;
          endcase
        end
        REG_ADDRESS: begin
          if (request.we) answer.err   = busy;
          else            answer.rdata = {8'd0, flash_address};
        end
        REG_LENGTH: begin
          if (request.we) answer.err   = busy;
          else            answer.rdata = {24'd0, flash_length};
        end
        REG_STATUS: begin
          if (request.we) answer.err   = 1'b1;
          else answer.rdata = {16'd0, flash_status, 3'd0, enable_failed, unlocked, poll_timeout, refused, busy};
        end
        REG_DATA: begin
          if (request.we) answer.err   = 1'b1;
          else            answer.rdata = {8'd0, flash_data};
        end
        REG_UNLOCK: begin
          if (!request.we) answer.rdata = {31'd0, unlocked};
        end
        default: answer.err = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst_por)
    if (rst_por) node_rsp <= '0;
    else         node_rsp <= answer;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start               <= 1'b0;
      start_command       <= '0;
      buffer_read_pending <= 1'b0;
      refused             <= 1'b0;
      unlocked            <= 1'b0;
      unlock_armed        <= 1'b0;
    end else begin
      start               <= 1'b0;
      buffer_read_pending <= request.valid && in_buffer && !busy && buffer_word && !request.we;

      if (request.valid && in_registers && request.we) begin
        if (request.addr[5:0] != REG_UNLOCK) unlock_armed <= 1'b0;

        case (request.addr[5:0])
          REG_COMMAND: begin
            if (!busy) begin
              case (request.wdata[7:0])
                CMD_READ_ID, CMD_READ, CMD_WREN, CMD_STATUS: begin
                  start         <= 1'b1;
                  start_command <= request.wdata[7:0];
                  refused       <= 1'b0;
                end
                CMD_ERASE, CMD_PROGRAM: begin
                  if (protected_target) begin
                    refused <= 1'b1;
                  end else begin
                    start         <= 1'b1;
                    start_command <= request.wdata[7:0];
                    refused       <= 1'b0;
                  end
                end
                default: ;
              endcase
            end
          end
          REG_UNLOCK: begin
            if (unlock_armed && request.wdata == UNLOCK_SECOND) begin
              unlocked     <= 1'b1;
              unlock_armed <= 1'b0;
            end else begin
              unlocked     <= 1'b0;
              unlock_armed <= request.wdata == UNLOCK_FIRST;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // COMMAND SEQUENCE
  // Erase and program first read the status until the flash is idle, because
  // the flash ignores every command but 0x05 while busy, for example after a
  // core reset in an erase. The write enable is then read back, so that a
  // command the flash would ignore is reported instead of sent.
  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_READY,
    STEP_ENABLE,
    STEP_CHECK,
    STEP_MAIN,
    STEP_POLL,
    STEP_DONE
  } step_t;

  step_t                step;
  logic [POLL_BITS-1:0] polls;
  logic [7:0]           command;

  // Transaction interface to the shifter
  logic        transfer_start;
  logic [7:0]  transfer_opcode;
  logic        transfer_address;
  logic [8:0]  transfer_count;
  logic        transfer_write;
  logic        transfer_done;
  logic [23:0] received;

  logic        erase_or_program;
  logic        start_writes;
  logic [8:0]  length_bytes;
  logic        polls_out;

  assign erase_or_program = command == CMD_ERASE || command == CMD_PROGRAM;
  assign start_writes     = start_command == CMD_ERASE || start_command == CMD_PROGRAM;
  assign polls_out        = polls == POLL_BITS'(POLL_LIMIT - 1);
  assign length_bytes     = flash_length == 8'd0 ? 9'd256 : {1'b0, flash_length};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step             <= STEP_IDLE;
      busy             <= 1'b0;
      command          <= '0;
      polls            <= '0;
      poll_timeout     <= 1'b0;
      enable_failed    <= 1'b0;
      flash_status     <= '0;
      flash_data       <= '0;
      transfer_start   <= 1'b0;
      transfer_opcode  <= '0;
      transfer_address <= 1'b0;
      transfer_count   <= '0;
      transfer_write   <= 1'b0;
    end else begin
      transfer_start <= 1'b0;

      case (step)
        STEP_IDLE: begin
          if (start) begin
            busy             <= 1'b1;
            command          <= start_command;
            poll_timeout     <= 1'b0;
            enable_failed    <= 1'b0;
            polls            <= '0;
            transfer_start   <= 1'b1;
            transfer_opcode  <= start_writes ? CMD_STATUS : start_command;
            transfer_address <= start_command == CMD_READ;
            transfer_count   <= start_command == CMD_READ_ID ? 9'd3 :
                                start_command == CMD_STATUS  ? 9'd1 :
                                start_command == CMD_READ    ? length_bytes :
                                start_writes                 ? 9'd1 : 9'd0;
            transfer_write   <= 1'b0;
            if (start_writes) step <= STEP_READY; else step <= STEP_MAIN;
          end
        end

        STEP_READY: begin
          if (transfer_done) begin
            flash_status <= received[7:0];
            polls        <= polls + 1'b1;
            if (received[0] && polls_out) begin
              poll_timeout <= 1'b1;
              step         <= STEP_DONE;
            end else if (received[0]) begin
              transfer_start <= 1'b1;
            end else begin
              polls           <= '0;
              transfer_start  <= 1'b1;
              transfer_opcode <= CMD_WREN;
              transfer_count  <= 9'd0;
              step            <= STEP_ENABLE;
            end
          end
        end

        STEP_ENABLE: begin
          if (transfer_done) begin
            transfer_start  <= 1'b1;
            transfer_opcode <= CMD_STATUS;
            transfer_count  <= 9'd1;
            step            <= STEP_CHECK;
          end
        end

        STEP_CHECK: begin
          if (transfer_done) begin
            flash_status <= received[7:0];
            if (received[1]) begin
              transfer_start   <= 1'b1;
              transfer_opcode  <= command;
              transfer_address <= 1'b1;
              transfer_count   <= command == CMD_PROGRAM ? length_bytes : 9'd0;
              transfer_write   <= command == CMD_PROGRAM;
              step             <= STEP_MAIN;
            end else begin
              enable_failed <= 1'b1;
              step          <= STEP_DONE;
            end
          end
        end

        STEP_MAIN: begin
          if (transfer_done) begin
            if (command == CMD_READ_ID) flash_data <= received;
            if (command == CMD_STATUS) begin
              flash_data   <= {16'd0, received[7:0]};
              flash_status <= received[7:0];
            end
            if (erase_or_program) begin
              transfer_start   <= 1'b1;
              transfer_opcode  <= CMD_STATUS;
              transfer_address <= 1'b0;
              transfer_count   <= 9'd1;
              transfer_write   <= 1'b0;
              step             <= STEP_POLL;
            end else begin
              step <= STEP_DONE;
            end
          end
        end

        STEP_POLL: begin
          if (transfer_done) begin
            flash_status <= received[7:0];
            polls        <= polls + 1'b1;
            if (!received[0]) begin
              step <= STEP_DONE;
            end else if (polls_out) begin
              poll_timeout <= 1'b1;
              step         <= STEP_DONE;
            end else begin
              transfer_start <= 1'b1;
            end
          end
        end

        default: begin
          busy <= 1'b0;
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // SHIFTER
  // SPI mode 0 at a quarter of the core clock. Each bit takes four core
  // cycles with the clock low in the first two. MOSI changes as the clock
  // falls. MISO is registered one core cycle after the rising edge, about
  // 25 ns after the falling edge that launched it and one core cycle before
  // the next.
  typedef enum logic [2:0] {
    SHIFT_IDLE,
    SHIFT_SELECT,
    SHIFT_FETCH,
    SHIFT_LOAD,
    SHIFT_BITS,
    SHIFT_DESELECT
  } shift_t;

  shift_t      shift_state;
  logic [1:0]  phase;
  logic [2:0]  bit_index;
  logic [9:0]  byte_index;               // opcode, address bytes, data bytes
  logic [9:0]  byte_total;
  logic [9:0]  data_start;
  logic [7:0]  data_index;               // wraps to 0 after the 256th byte
  logic        in_data;
  logic [7:0]  shift_out;
  logic [6:0]  shift_in;
  logic [31:0] word_in;
  logic        word_pending;
  logic [5:0]  word_address;
  logic [4:0]  deselect_count;
  logic        sample_miso;
  logic        flash_clock;
  logic [7:0]  byte_received;

  assign byte_received = {shift_in[6:0], sample_miso};

  // A word read from the flash is written to the buffer in the cycle after
  // its last byte.
  always_comb begin
    buffer_we    = 1'b0;
    buffer_addr  = request.addr[5:0];
    buffer_wdata = request.wdata;
    if (busy) begin
      buffer_we    = word_pending;
      buffer_addr  = word_pending ? word_address : data_index[7:2];
      buffer_wdata = word_in;
    end else begin
      buffer_we = request.valid && request.we && in_buffer && buffer_word;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      shift_state    <= SHIFT_IDLE;
      phase          <= '0;
      bit_index      <= '0;
      byte_index     <= '0;
      byte_total     <= '0;
      data_start     <= '0;
      shift_out      <= '0;
      shift_in       <= '0;
      word_in        <= '0;
      word_pending   <= 1'b0;
      word_address   <= '0;
      data_index     <= '0;
      in_data        <= 1'b0;
      received       <= '0;
      deselect_count <= '0;
      sample_miso    <= 1'b0;
      flash_clock    <= 1'b0;
      flash_cs_n     <= 1'b1;
      flash_mosi     <= 1'b0;
      transfer_done  <= 1'b0;
    end else begin
      transfer_done <= 1'b0;
      word_pending  <= 1'b0;
      sample_miso   <= flash_miso;

      case (shift_state)
        SHIFT_IDLE: begin
          if (transfer_start) begin
            flash_cs_n  <= 1'b0;
            byte_index  <= '0;
            data_index  <= '0;
            in_data     <= 1'b0;
            data_start  <= transfer_address ? 10'd4 : 10'd1;
            byte_total  <= (transfer_address ? 10'd4 : 10'd1) + 10'(transfer_count);
            shift_out   <= transfer_opcode;
            shift_state <= SHIFT_SELECT;
          end
        end

        SHIFT_SELECT: begin
          phase       <= '0;
          bit_index   <= '0;
          flash_mosi  <= shift_out[7];
          shift_state <= SHIFT_BITS;
        end

        // The next byte is read from the buffer or the address while the
        // clock is low, so a byte gap of two cycles is harmless.
        SHIFT_FETCH: shift_state <= SHIFT_LOAD;

        SHIFT_LOAD: begin
          if (in_data)                shift_out <= transfer_write ? buffer_rdata[{~data_index[1:0], 3'b000} +: 8] : 8'd0;
          else if (byte_index[1:0] == 2'd1) shift_out <= flash_address[23:16];
          else if (byte_index[1:0] == 2'd2) shift_out <= flash_address[15:8];
          else                             shift_out <= flash_address[7:0];
          shift_state <= SHIFT_SELECT;
        end

        SHIFT_BITS: begin
          phase <= phase + 2'd1;
          if (phase == 2'd1) flash_clock <= 1'b1;
          if (phase == 2'd3) begin
            flash_clock <= 1'b0;
            shift_in    <= byte_received[6:0];
            shift_out   <= {shift_out[6:0], 1'b0};
            bit_index   <= bit_index + 3'd1;
            flash_mosi  <= shift_out[6];
            if (bit_index == 3'd7) begin
              if (in_data) begin
                received     <= {received[15:0], byte_received};
                word_in      <= data_index[1:0] == 2'd0 ? {byte_received, 24'd0} : word_in;
                word_in[{~data_index[1:0], 3'b000} +: 8] <= byte_received;
                word_pending <= command == CMD_READ
                                && (data_index[1:0] == 2'd3 || byte_index + 10'd1 == byte_total);
                word_address <= data_index[7:2];
                data_index   <= data_index + 8'd1;
              end
              in_data    <= byte_index + 10'd1 >= data_start;
              byte_index <= byte_index + 10'd1;
              if (byte_index + 10'd1 == byte_total) begin
                deselect_count <= '0;
                shift_state    <= SHIFT_DESELECT;
              end else begin
                shift_state <= SHIFT_FETCH;
              end
            end
          end
        end

        default: begin
          flash_cs_n     <= 1'b1;
          flash_mosi     <= 1'b0;
          deselect_count <= deselect_count + 5'd1;
          if (deselect_count == 5'(DESELECT - 1)) begin
            transfer_done <= 1'b1;
            shift_state   <= SHIFT_IDLE;
          end
        end
      endcase
    end
  end

  // PINS
  // The flash clock pin is reached only through USRMCLK.
  USRMCLK u_mclk (.USRMCLKI(flash_clock), .USRMCLKTS(1'b0));

  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

endmodule
