// Frame buffer from eth_rx to eth_tx: whole frames are committed or discarded by the writer.
module eth_frame_fifo
  import eth_pkg::*;
(
  // WRITE SIDE, eth_rx
  input  logic       write_clk,
  input  logic       write_rst,
  input  logic       write_valid,
  input  logic [8:0] write_data,      // 8 last byte of the frame, 7:0 byte
  input  logic       write_commit,    // one cycle after the last write of a good frame
  input  logic       write_discard,
  output logic       write_full,

  // READ SIDE, eth_tx
  input  logic       read_clk,
  input  logic       read_rst,
  output logic       read_valid,
  output logic [8:0] read_data,
  input  logic       read_take
);

  localparam int DEPTH = 2 ** BUFFER_BITS;

  typedef logic [BUFFER_BITS:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[BUFFER_BITS] = value[BUFFER_BITS];
    for (int i = BUFFER_BITS - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // RESETS
  // Each side is held in reset while the other one is, so both pointer sets
  // restart from zero together when either domain is reset alone.
  logic write_other_reset;
  logic read_other_reset;
  logic write_reset;
  logic read_reset;

  sync_reset u_write_reset (.clk(write_clk), .in(read_rst), .out(write_other_reset));
  sync_reset u_read_reset (.clk(read_clk), .in(write_rst), .out(read_other_reset));

  assign write_reset = write_rst | write_other_reset;
  assign read_reset  = read_rst | read_other_reset;

  // MEMORY
  logic [8:0] memory [DEPTH];
  pointer_t   write_pointer;
  pointer_t   read_pointer;
  pointer_t   read_gray;
  logic       fetch;
  logic [8:0] memory_data;

  always_ff @(posedge write_clk) begin
    if (write_valid && !write_full)
      memory[write_pointer[BUFFER_BITS-1:0]] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (fetch)
      memory_data <= memory[read_pointer[BUFFER_BITS-1:0]];
  end

  // WRITE POINTERS
  // The published pointer follows the committed one a step at a time, so its
  // Gray code changes in one bit per write cycle.
  pointer_t commit_pointer;
  pointer_t publish_pointer;
  pointer_t publish_gray;
  pointer_t read_gray_synced;
  pointer_t read_pointer_seen;

  sync_bit #(.WIDTH(BUFFER_BITS + 1)) u_read_gray (
    .clk(write_clk), .rst(write_reset), .in(read_gray), .out(read_gray_synced)
  );

  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) read_pointer_seen <= '0;
    else             read_pointer_seen <= from_gray(read_gray_synced);
  end

  // Full is registered one word early, so the pointer arithmetic stays out of
  // the write enable. The buffer then holds 2,047 bytes.
  // Full reads 1 during a write reset, so that the receive checks, which run
  // on through a reset of eth_tx alone, drop the frame in flight as overflow
  // instead of committing its tail.
  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) write_full <= 1'b1;
    else             write_full <= (write_pointer - read_pointer_seen) >= pointer_t'(DEPTH - 2);
  end

  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) begin
      write_pointer   <= '0;
      commit_pointer  <= '0;
      publish_pointer <= '0;
      publish_gray    <= '0;
    end else begin
      if (write_discard)
        write_pointer <= commit_pointer;
      else if (write_valid && !write_full)
        write_pointer <= write_pointer + 1'b1;

      if (write_commit)
        commit_pointer <= write_pointer;

      if (publish_pointer != commit_pointer) begin
        publish_pointer <= publish_pointer + 1'b1;
        publish_gray    <= to_gray(publish_pointer + 1'b1);
      end
    end
  end

  // READ POINTER
  pointer_t   publish_gray_synced;
  logic       available;

  sync_bit #(.WIDTH(BUFFER_BITS + 1)) u_publish_gray (
    .clk(read_clk), .rst(read_reset), .in(publish_gray), .out(publish_gray_synced)
  );

  pointer_t publish_seen;

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) publish_seen <= '0;
    else            publish_seen <= from_gray(publish_gray_synced);
  end

  assign available = publish_seen != read_pointer;

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (fetch) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

  eth_read_ahead u_read_ahead (
    .clk(read_clk), .rst(read_reset), .available(available), .fetch(fetch),
    .memory_data(memory_data), .out_valid(read_valid), .out_data(read_data), .take(read_take)
  );

endmodule
