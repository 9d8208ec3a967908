// Register node of the address tables, on the control port of the cell path.
module reg_table
  import board_pkg::*;
(
  input  logic        clk,                        // core
  input  logic        rst,
  input  logic        rst_por,

  input  reg_req_t    node_req,
  output reg_rsp_t    node_rsp,

  // TABLE PORT
  output logic [3:0]  control_link,
  output logic [7:0]  control_entry,
  output logic        control_read,
  input  logic        control_read_done,
  input  logic [35:0] control_read_data,
  output logic        control_write,
  output logic [35:0] control_write_data
);

  // ENTRY AND DECODE
  // The node owns 0x10000 to 0x1FFFF and refuses the words beyond link 13.
  // The request is registered only when it falls in the window.
  logic        hit;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        in_window;
  logic        mapped;
  logic        high_word;

  assign in_window = node_req.valid && (node_req.addr[19:16] == 4'h1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) hit <= 1'b0;
    else     hit <= in_window;
  end

  always_ff @(posedge clk) begin
    if (in_window) begin
      request_we    <= node_req.we;
      request_addr  <= node_req.addr[15:0];
      request_wdata <= node_req.wdata;
    end
  end

  assign mapped    = (request_addr[15:13] == '0) && (request_addr[12:9] < 4'(NUM_LINKS));
  assign high_word = request_addr[0];

  assign control_link  = request_addr[12:9];
  assign control_entry = request_addr[8:1];

  // PIPELINE
  // An entry write leaves here in the decode cycle and cell_path registers
  // it once, so the entry is written at the edge that raises the ack. The
  // other writes take effect at the same edge. A low word read holds
  // control_read until the port has served it.
  logic        finish;
  logic        finish_error;
  logic        answer;
  logic        commit;
  logic [3:0]  table_high;          // high bits of the last entry read
  logic [31:0] table_stage;         // low word of the next entry written

  assign control_write      = hit && mapped && request_we && high_word;
  assign control_write_data = {request_wdata[3:0], table_stage};

  assign answer = finish || (control_read && control_read_done);
  assign commit = finish && request_we && !finish_error;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      finish       <= 1'b0;
      finish_error <= 1'b0;
      control_read <= 1'b0;
      table_high   <= '0;
    end else begin
      finish       <= hit && (!mapped || request_we || high_word);
      finish_error <= !mapped;

      if (hit && mapped && !request_we && !high_word) begin
        control_read <= 1'b1;
      end else if (control_read_done) begin
        control_read <= 1'b0;
        table_high   <= control_read_data[35:32];
      end
    end
  end

  // ANSWER
  // The exit register runs from power-on, so that an answer given just
  // before a core reset still leaves the node.
  reg_rsp_t response;

  always_ff @(posedge clk or posedge rst_por) begin
    if (rst_por) begin
      response    <= '0;
      table_stage <= '0;
    end else begin
      response.ack   <= answer;
      response.err   <= finish && finish_error;
      response.rdata <= '0;
      if (control_read && control_read_done) response.rdata <= control_read_data[31:0];
      else if (finish && !finish_error && !request_we) response.rdata <= {28'd0, table_high};
      if (commit && !high_word) table_stage <= request_wdata;
    end
  end

  assign node_rsp = response;

endmodule
