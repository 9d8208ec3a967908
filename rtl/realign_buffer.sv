// Realignment buffer of one link, written on its frame clock and read asynchronously in core.
module realign_buffer
  import board_pkg::*;
(
  // WRITE PORT, frame clock of the link's side
  input  logic       write_clk,
  input  logic       write_enable,
  input  logic [3:0] write_addr,
  input  entry_t     write_data,

  // READ PORTS, core
  input  logic       clk,
  input  logic [3:0] read_addr,
  output entry_t     entry_rbuf,
  input  logic [3:0] check_addr,
  output logic [7:0] check_rbuf         // BCID byte of a second slot, same instant
);

  entry_t     memory [BUFFER_DEPTH];
  logic [7:0] bytes  [BUFFER_DEPTH];

  // The LUT RAM holds 0 after configuration, so every slot starts with good = 0.
  initial begin
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      memory[slot] = '0;
      bytes[slot]  = '0;
    end
  end

  // The byte copy gives the lag check its own read port, so both window
  // bounds are judged on the same core edge.
  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      memory[write_addr] <= write_data;
      bytes[write_addr]  <= word_bcid(write_data.word);
    end
  end

  // The read register ends the frame-to-core crossing. The crossing check
  // finds it by its _rbuf suffix, so the name must stay.
  always_ff @(posedge clk) begin
    entry_rbuf <= memory[read_addr];
    check_rbuf <= bytes[check_addr];
  end

endmodule
