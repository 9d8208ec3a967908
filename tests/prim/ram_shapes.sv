`timescale 1ns/1fs
// Memories of every DP16KD width for the netlist comparison.
module ram_shapes (
  input               clock,
  input               write_enable,
  input        [13:0] write_address,
  input        [13:0] read_address,
  input        [35:0] write_data,
  input        [3:0]  byte_enable,
  output logic [0:0]  data_1,
  output logic [3:0]  data_4,
  output logic [8:0]  data_9,
  output logic [17:0] data_18,
  output logic [35:0] data_36
);

  logic [0:0]  memory_1  [16384];
  logic [3:0]  memory_4  [4096];
  logic [8:0]  memory_9  [2048];
  logic [17:0] memory_18 [1024];
  logic [35:0] memory_36 [512];

  initial begin
    for (int index = 0; index < 16384; index++)
      memory_1[index] = 1'((index * 7 + index / 5) % 2);
    for (int index = 0; index < 4096; index++)
      memory_4[index] = 4'((index * 13 + 5) % 16);
    for (int index = 0; index < 2048; index++)
      memory_9[index] = 9'((index * 37 + 11) % 512);
    for (int index = 0; index < 1024; index++)
      memory_18[index] = 18'((index * 1237 + 99) % 262144);
    for (int index = 0; index < 512; index++)
      memory_36[index] = {9'(index * 7), 9'(index * 3 + 1), 9'(index) ^ 9'h155, 9'(index + 77)};
  end

  always @(posedge clock) begin
    if (write_enable) begin
      memory_1[write_address] <= write_data[0:0];
      memory_4[write_address[11:0]] <= write_data[3:0];
      memory_9[write_address[10:0]] <= write_data[8:0];
      for (int lane = 0; lane < 2; lane++)
        if (byte_enable[lane])
          memory_18[write_address[9:0]][9 * lane +: 9] <= write_data[9 * lane +: 9];
      for (int lane = 0; lane < 4; lane++)
        if (byte_enable[lane])
          memory_36[write_address[8:0]][9 * lane +: 9] <= write_data[9 * lane +: 9];
    end
    data_1 <= memory_1[read_address];
    data_4 <= memory_4[read_address[11:0]];
    data_9 <= memory_9[read_address[10:0]];
    data_18 <= memory_18[read_address[9:0]];
    data_36 <= memory_36[read_address[8:0]];
  end

endmodule
