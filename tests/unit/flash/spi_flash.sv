`timescale 1ns/1ps

// Behavioural 128 Mbit SPI NOR flash for the flash controller unit test.
module spi_flash #(
  parameter logic [23:0] JEDEC_ID       = 24'hEF4018,
  parameter real         MIN_PERIOD_NS  = 33.0,       // a quarter of the core clock
  parameter real         MIN_DESELECT_NS = 50.0,
  parameter real         OUTPUT_DELAY_NS = 6.0,
  parameter real         ERASE_NS       = 20000.0,
  parameter real         PROGRAM_NS     = 5000.0
) (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);

  logic [7:0] memory [1 << 24];
  bit         write_enable = 1'b0;
  bit         in_progress = 1'b0;
  bit         stuck_busy = 1'b0;                      // the testbench holds the flash busy
  bit         ignore_busy = 1'b0;                     // commands while busy are ignored, as by the part
  bit         enable_stuck = 1'b0;                    // write enable never latches
  int         ignored = 0;
  int         violations = 0;
  int         erases = 0;
  int         programs = 0;
  int         selects = 0;

  initial for (int a = 0; a < (1 << 24); a++) memory[a] = 8'hFF;

  task automatic violation(input string what);
    violations++;
    $display("FLASH VIOLATION at %0t: %s", $realtime, what);
  endtask

  // TIMING CHECKS
  realtime last_rise = 0;
  realtime last_deselect = -1000;

  always @(posedge sck) begin
    if (!cs_n && last_rise > 0 && $realtime - last_rise < MIN_PERIOD_NS)
      violation($sformatf("clock period %.1f ns", $realtime - last_rise));
    last_rise = $realtime;
  end

  always @(negedge cs_n) begin
    if (sck) violation("select with the clock high (not mode 0)");
    if ($realtime - last_deselect < MIN_DESELECT_NS)
      violation($sformatf("deselect of %.1f ns", $realtime - last_deselect));
    last_rise = 0;
    selects++;
  end

  // SHIFTING
  int          bits;
  logic [7:0]  opcode;
  logic [23:0] address;
  logic [7:0]  in_byte;
  logic [7:0]  out_byte;
  logic [7:0]  page [256];
  logic [7:0]  latched [256];             // page taken at the deselect
  int          page_bytes;
  logic [7:0]  status;

  assign status = {6'd0, write_enable, in_progress || stuck_busy};

  always @(negedge cs_n) begin
    bits       = 0;
    page_bytes = 0;
    miso      <= 1'b1;
    for (int i = 0; i < 256; i++) page[i] = 8'hFF;
  end

  function automatic logic [7:0] next_out(input int byte_number);
    case (opcode)
      8'h9F:   return JEDEC_ID[8 * (2 - (byte_number - 1) % 3) +: 8];
      8'h05:   return status;
      8'h03:   return byte_number >= 4 ? memory[24'(address + 24'(byte_number - 4))] : 8'hFF;
      default: return 8'hFF;
    endcase
  endfunction

  always @(posedge sck) begin
    if (!cs_n) begin
      in_byte = {in_byte[6:0], mosi};
      bits++;
      if (bits % 8 == 0) begin
        int number;
        number = bits / 8 - 1;
        if (number == 0) begin
          opcode = in_byte;
          if ((in_progress || stuck_busy) && opcode != 8'h05) begin
            if (ignore_busy) ignored++;
            else violation($sformatf("command %h while busy", opcode));
          end
        end else if (number <= 3) begin
          address[8 * (3 - number) +: 8] = in_byte;
        end else if (opcode == 8'h02) begin
          page[(address[7:0] + 8'(number - 4))] = in_byte;
          page_bytes++;
        end
        out_byte = next_out(number + 1);
      end
    end
  end

  always @(negedge sck) begin
    if (!cs_n && bits > 0) begin
      bit value;
      value = bits % 8 == 0 ? out_byte[7] : out_byte[7 - bits % 8];
      #(OUTPUT_DELAY_NS) miso <= value;
    end
  end

  // COMMANDS AT DESELECT
  always @(posedge cs_n) begin
    last_deselect = $realtime;
    miso <= 1'b1;
    if (bits % 8 != 0) begin
      // an incomplete byte voids the command
    end else if (bits >= 8 && !(in_progress || stuck_busy)) begin
      case (opcode)
        8'h06: if (bits == 8 && !enable_stuck) write_enable = 1'b1;
        8'h20: begin
          if (bits != 32) violation("erase with a wrong length");
          else if (!write_enable) violation("erase without write enable");
          else fork erase(address); join_none
        end
        8'h02: begin
          if (bits < 40) violation("program without data");
          else if (!write_enable) violation("program without write enable");
          else begin
            for (int i = 0; i < 256; i++) latched[i] = page[i];
            fork program_page(address); join_none
          end
        end
        default: ;
      endcase
    end
  end

  task automatic erase(input logic [23:0] target);
    in_progress = 1'b1;
    #(ERASE_NS);
    for (int a = 0; a < 4096; a++) memory[{target[23:12], 12'd0} + 24'(a)] = 8'hFF;
    erases++;
    write_enable = 1'b0;
    in_progress  = 1'b0;
  endtask

  task automatic program_page(input logic [23:0] target);
    in_progress = 1'b1;
    #(PROGRAM_NS);
    for (int i = 0; i < 256; i++) memory[{target[23:8], 8'(i)}] &= latched[i];
    programs++;
    write_enable = 1'b0;
    in_progress  = 1'b0;
  endtask

endmodule
