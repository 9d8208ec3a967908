`timescale 1ns / 1ps

// Count updates of every link at a fixed spacing of +gap=N cycles.
module tb_histogram_spacing;
  import board_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_por = 1'b1;

  always #4 clk = ~clk;

  logic                 form_strobe = 1'b0;
  link_word_t           form_word [NUM_LINKS];
  logic [NUM_LINKS-1:0] form_flagged = '0;
  reg_req_t             node_req = '0;
  reg_rsp_t             node_rsp;

  histogram u_histogram (
    .clk(clk), .rst(rst), .rst_por(rst_por),
    .form_strobe(form_strobe), .form_word(form_word), .form_flagged(form_flagged),
    .node_req(node_req), .node_rsp(node_rsp)
  );

  int gap = 3;

  initial begin
    void'($value$plusargs("gap=%d", gap));
    for (int link = 0; link < NUM_LINKS; link++) begin
      form_word[link]         = '0;
      form_word[link].kind    = TYPE_PHOTON;
      form_word[link].address = 8'(link * 3);
    end
    repeat (4) @(posedge clk);
    rst_por <= 1'b0;
    rst     <= 1'b0;
    repeat (4) @(posedge clk);

    // Updates
    for (int update = 0; update < 20; update++) begin
      form_strobe <= 1'b1;
      @(posedge clk);
      form_strobe <= 1'b0;
      repeat (gap - 1) @(posedge clk);
    end
    repeat (10) @(posedge clk);
    $display("spacing %0d: no assertion", gap);
    $finish;
  end

endmodule
