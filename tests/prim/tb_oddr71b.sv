`timescale 1ns/1fs
// Unit test of the ODDR71B model.
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module tb_oddr71b;

  `include "prim_check.svh"

  localparam longint HALF = 1_782_150;   // one bit, fs

  // CLOCKS
  // Both clocks come from one count of edge clock half periods, SCLK high
  // for 4 and low for 3 of every 7, as CLKDIVF makes it.
  logic   edge_clock = 1'b0;
  logic   frame_clock = 1'b0;
  longint half_count = 0;

  always begin
    #1.78215;
    half_count = half_count + 1;
    edge_clock = !edge_clock;
    frame_clock = (half_count % 7) < 4;
  end

  // WORD SOURCE
  // A new word goes to D0 to D6 after every SCLK rising edge, as a frame
  // register would drive it.
  logic       reset = 1'b1;
  logic [6:0] word = '0;
  logic [6:0] sent [256];
  longint     sent_edge [256];
  int         sent_count = 0;
  logic [6:0] pattern = 7'h5b;
  wire        serial;

  always @(posedge frame_clock) begin
    if (sent_count < 256) begin
      sent[sent_count] = word;
      sent_edge[sent_count] = now_fs();
      sent_count = sent_count + 1;
    end
    pattern = {pattern[5:0], pattern[6] ^ pattern[5]};
    word <= pattern;
  end

  ODDR71B serializer (
    .SCLK(frame_clock), .ECLK(edge_clock), .RST(reset),
    .D6(word[6]), .D5(word[5]), .D4(word[4]), .D3(word[3]), .D2(word[2]), .D1(word[1]), .D0(word[0]),
    .Q(serial)
  );

  task automatic wait_until(input longint target);
    real delay_ns;
    delay_ns = real'(target - now_fs()) * 1.0e-6;
    if (delay_ns > 0.0)
      #(delay_ns);
  endtask

  // SEQUENCE
  int   first_word;
  int   bit_errors = 0;
  int   bits_checked = 0;
  logic expected_bit;
  int   position;

  initial begin
    #100;
    check(serial === 1'b0, "Q low in reset");
    @(posedge frame_clock);
    #1;
    reset = 1'b0;

    // The word taken at SCLK edge k is on Q from SCLK edge k+1, D0 first,
    // one bit per edge clock half period; sample each bit in its middle.
    first_word = sent_count + 1;
    for (int index = first_word; index < first_word + 100; index++) begin
      wait (sent_count > index + 1);
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        position = mutate ? 6 - bit_index : bit_index;
        expected_bit = sent[index][position];
        // bit_index is sent from sent_edge[index + 1] + bit_index half periods
        wait_until(sent_edge[index + 1] + bit_index * HALF + HALF / 2);
        bits_checked = bits_checked + 1;
        if (serial !== expected_bit)
          bit_errors = bit_errors + 1;
      end
    end
    check(bits_checked == 700 && bit_errors == 0,
          $sformatf("700 bits in order D0 to D6 one SCLK period after capture (%0d wrong)", bit_errors));

    // Reset drives Q low at once.
    @(posedge frame_clock);
    #3;
    reset = 1'b1;
    #0.001;
    check(serial === 1'b0, "Q low at once in reset");
    repeat (3) @(posedge frame_clock);
    #0.001;
    check(serial === 1'b0, "Q stays low in reset");
    finish_test();
  end

  initial begin
    #5_000;
    $display("FAIL time-out");
    $fatal(1, "tb_oddr71b: time-out");
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */
