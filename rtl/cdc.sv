// Clock-domain crossing cells shared by every unit of the board.

// LEVEL SYNCHRONIZER
// Each bit gets its own two-flop chain, so a bus through here must be static
// while it is used or Gray-coded.
module sync_bit #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  (* async_reg = "true" *) logic [WIDTH-1:0] sync_meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] sync_out;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sync_meta <= RESET_VALUE;
      sync_out  <= RESET_VALUE;
    end else begin
      sync_meta <= in;
      sync_out  <= sync_meta;
    end
  end

  assign out = sync_out;

endmodule

// RESET SYNCHRONIZER
// Asserts at once, releases on the third edge of clk after in falls.
module sync_reset (
  input  logic clk,
  input  logic in,
  output logic out
);

  (* async_reg = "true" *) logic [2:0] reset_meta;

  always_ff @(posedge clk or posedge in) begin
    if (in) reset_meta <= 3'b111;
    else    reset_meta <= {reset_meta[1:0], 1'b0};
  end

  assign out = reset_meta[2];

endmodule

// TOGGLE TO PULSE
// The source flips toggle_in once per event; out pulses for one destination
// cycle per flip. Events must be at least three destination cycles apart.
module sync_toggle (
  input  logic clk,
  input  logic rst,
  input  logic toggle_in,
  output logic level,
  output logic pulse
);

  logic synced;
  logic previous;

  sync_bit #(.WIDTH(1)) u_sync (
    .clk(clk), .rst(rst), .in(toggle_in), .out(synced)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) previous <= 1'b0;
    else     previous <= synced;
  end

  assign level = synced;
  assign pulse = synced ^ previous;

endmodule

// STATIC BUS
// Passes a configuration bus that changes rarely. A new value is taken only
// after it has read the same in three consecutive destination cycles, so a
// bus caught mid-change is never used.
module sync_static #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] synced;
  logic [WIDTH-1:0] previous;
  logic [1:0]       steady;

  sync_bit #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_sync (
    .clk(clk), .rst(rst), .in(in), .out(synced)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      previous <= RESET_VALUE;
      steady   <= '0;
      out      <= RESET_VALUE;
    end else begin
      previous <= synced;
      if (synced != previous) steady <= '0;
      else if (steady != 2'd3) steady <= steady + 2'd1;
      if (steady == 2'd2 && synced == previous) out <= synced;
    end
  end

endmodule
