`timescale 1ns/1ps
// SPI NOR flash of 128 Mbit with the common JEDEC command set, for the testbenches.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module flash_model #(
  parameter logic [23:0] JEDEC_ID      = 24'hEF4018,  // manufacturer, memory type, capacity 2^24 bytes
  parameter real         PROGRAM_NS    = 2000.0,      // page program busy time, scaled
  parameter real         ERASE_NS      = 10000.0,     // 4 KB sector erase busy time, scaled
  parameter bit          STOP_ON_ERROR = 1'b1,
  parameter int          POOL_SECTORS  = 512          // 4 KB sectors that can hold data at one time
) (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  input  logic wp_n,                  // status register protection is not modelled
  input  logic hold_n,
  output wire  miso
);

  localparam int SIZE = 1 << 24;

  localparam logic [7:0] READ_ID       = 8'h9F;
  localparam logic [7:0] READ          = 8'h03;
  localparam logic [7:0] WRITE_ENABLE  = 8'h06;
  localparam logic [7:0] WRITE_DISABLE = 8'h04;
  localparam logic [7:0] READ_STATUS   = 8'h05;
  localparam logic [7:0] SECTOR_ERASE  = 8'h20;
  localparam logic [7:0] PAGE_PROGRAM  = 8'h02;

  // MEMORY
  // A sector takes room in the pool at its first write, and every byte is
  // kept inverted, so untouched memory reads as the erased 0xFF without a
  // fill of 16 MB. Icarus cannot hold the whole array.
  localparam int SECTORS = SIZE / 4096;

  int       sector_slot [SECTORS];          // pool slot + 1, 0 while the sector is erased
  int       slots_used = 0;
  bit [7:0] cleared [POOL_SECTORS * 4096];

  function automatic logic [7:0] peek(input int unsigned address);
    int slot;
    slot = sector_slot[(address % SIZE) / 4096];
    return (slot == 0) ? 8'hFF : ~cleared[(slot - 1) * 4096 + int'(address % 4096)];
  endfunction

  function automatic int pool_index(input int unsigned address);
    int sector;
    sector = int'((address % SIZE) / 4096);
    if (sector_slot[sector] == 0) begin
      if (slots_used == POOL_SECTORS) $fatal(1, "%m: more than %0d sectors written", POOL_SECTORS);
      slots_used++;
      sector_slot[sector] = slots_used;
    end
    return (sector_slot[sector] - 1) * 4096 + int'(address % 4096);
  endfunction

  // Preload for a testbench, outside any command
  function automatic void poke(input int unsigned address, input logic [7:0] value);
    cleared[pool_index(address)] = ~value;
  endfunction

  function automatic void program_byte(input int unsigned address, input logic [7:0] value);
    int index;
    index = pool_index(address);
    cleared[index] = cleared[index] | ~value;
  endfunction

  function automatic void erase_sector(input int unsigned address);
    int slot;
    slot = sector_slot[(address % SIZE) / 4096];
    if (slot != 0)
      for (int i = 0; i < 4096; i++) cleared[(slot - 1) * 4096 + i] = 8'h00;
  endfunction

  // STATUS AND RESULTS
  bit wip = 1'b0;
  bit wel = 1'b0;
  int errors = 0;
  int programs = 0;
  int erases = 0;

  function automatic void protocol_error(input string what);
    errors++;
    $display("FLASH ERROR at %0.1f ns: %s", $realtime, what);
    if (STOP_ON_ERROR) $fatal(1, "%m: SPI flash protocol error");
  endfunction

  // BUSY TIME
  real  busy_ns;
  event busy_start;

  always begin
    @(busy_start);
    #(busy_ns);
    wip = 1'b0;
    wel = 1'b0;
  end

  // TRANSFER STATE
  logic [7:0]  shift_in;
  int          bits_in = 0;
  int          bytes_in = 0;
  logic [7:0]  command;
  bit          ignored;
  logic [23:0] address;
  logic [7:0]  page_data [256];
  bit          page_written [256];
  int          data_bytes;

  logic [7:0]  shift_out;
  int          bits_out;
  bit          sending = 1'b0;
  logic        miso_level = 1'b0;
  int          id_byte;

  assign miso = (!cs_n && sending) ? miso_level : 1'bz;

  function automatic logic [7:0] next_output();
    logic [7:0] value;
    case (command)
      READ_ID: begin
        value = JEDEC_ID[23 - 8 * (id_byte % 3) -: 8];
        id_byte++;
      end
      READ_STATUS: value = {6'd0, wel, wip};
      default: begin
        value = peek(32'(address));
        address = address + 24'd1;
      end
    endcase
    return value;
  endfunction

  // SELECT
  // SPI mode 0 only: the clock idles low, MOSI is taken on the rising edge
  // and MISO changes on the falling edge.
  always @(negedge cs_n) begin
    if (cs_n === 1'b0) begin
      if (sck !== 1'b0) protocol_error("select with the clock high, only SPI mode 0 is modelled");
      bits_in = 0;
      bytes_in = 0;
      sending = 1'b0;
      ignored = 1'b0;
      data_bytes = 0;
      id_byte = 0;
      for (int i = 0; i < 256; i++) page_written[i] = 1'b0;
    end
  end

  always @(posedge sck) begin
    if (cs_n === 1'b0) begin
      if (hold_n !== 1'b1) protocol_error("HOLD is low during a transfer");
      shift_in = {shift_in[6:0], mosi};
      bits_in++;
      if (bits_in % 8 == 0) begin
        take_byte(shift_in);
        bytes_in++;
      end
    end
  end

  always @(negedge sck) begin
    if (cs_n === 1'b0 && sending) begin
      if (bits_out == 8) begin
        shift_out = next_output();
        bits_out = 0;
      end
      miso_level = shift_out[7];
      shift_out = shift_out << 1;
      bits_out++;
    end
  end

  function automatic void start_output();
    sending = 1'b1;
    bits_out = 8;
  endfunction

  function automatic void take_byte(input logic [7:0] value);
    if (bytes_in == 0) begin
      command = value;
      if (wip && value != READ_STATUS) begin
        protocol_error($sformatf("command 0x%02h while busy", value));
        ignored = 1'b1;
        return;
      end
      case (value)
        READ_ID, READ_STATUS: start_output();
        READ, WRITE_ENABLE, WRITE_DISABLE, SECTOR_ERASE, PAGE_PROGRAM: ;
        default: begin
          protocol_error($sformatf("unknown command 0x%02h", value));
          ignored = 1'b1;
        end
      endcase
    end else if (!ignored) begin
      case (command)
        READ, SECTOR_ERASE, PAGE_PROGRAM: begin
          if (bytes_in <= 3) begin
            address = {address[15:0], value};
            if (bytes_in == 3 && command == READ) start_output();
          end else if (command == PAGE_PROGRAM) begin
            // The page address wraps, so only the last 256 bytes stay.
            page_data[(32'(address[7:0]) + data_bytes) % 256] = value;
            page_written[(32'(address[7:0]) + data_bytes) % 256] = 1'b1;
            data_bytes++;
          end
        end
        default: ;
      endcase
    end
  endfunction

  // DESELECT
  // Writes take effect when the select rises on a byte boundary.
  always @(posedge cs_n) begin
    if (cs_n === 1'b1 && bytes_in == 0 && bits_in > 0)
      protocol_error($sformatf("select rose after %0d bits of the command", bits_in));
    if (cs_n === 1'b1 && !ignored && bytes_in > 0) begin
      case (command)
        WRITE_ENABLE, WRITE_DISABLE: begin
          if (bits_in != 8) protocol_error($sformatf("command 0x%02h with %0d bits", command, bits_in));
          else wel = (command == WRITE_ENABLE);
        end
        SECTOR_ERASE: begin
          if (bits_in != 32) protocol_error($sformatf("sector erase with %0d bits", bits_in));
          else if (!wel) protocol_error("sector erase without write enable");
          else begin
            erase_sector(32'(address));
            erases++;
            wip = 1'b1;
            busy_ns = ERASE_NS;
            -> busy_start;
          end
        end
        PAGE_PROGRAM: begin
          if (bits_in % 8 != 0 || data_bytes == 0)
            protocol_error($sformatf("page program with %0d bits", bits_in));
          else if (!wel) protocol_error("page program without write enable");
          else begin
            // Programming only clears bits
            for (int i = 0; i < 256; i++)
              if (page_written[i]) program_byte(32'({address[23:8], 8'(i)}), page_data[i]);
            programs++;
            wip = 1'b1;
            busy_ns = PROGRAM_NS;
            -> busy_start;
          end
        end
        default: ;
      endcase
    end
    sending = 1'b0;
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
