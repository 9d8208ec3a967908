// Shares the host port between the Ethernet and JTAG register bridges.
module bus_arbiter #(
  parameter int CLAIM_CYCLES = 1 << 27   // idle core cycles before a page buffer claim lapses (1.1 s)
) (
  input  logic        clk,              // core
  input  logic        rst,              // power-on

  // ETHERNET BRIDGE
  input  logic        eth_req,
  input  logic        eth_we,
  input  logic [19:0] eth_addr,
  input  logic [31:0] eth_wdata,
  output logic        eth_ack,
  output logic        eth_err,
  output logic [31:0] eth_rdata,

  // JTAG BRIDGE
  input  logic        jtag_req,
  input  logic        jtag_we,
  input  logic [19:0] jtag_addr,
  input  logic [31:0] jtag_wdata,
  output logic        jtag_ack,
  output logic        jtag_err,
  output logic [31:0] jtag_rdata,

  // HOST PORT
  output logic        host_req,
  output logic        host_we,
  output logic [19:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic        host_err,
  input  logic [31:0] host_rdata
);

  localparam logic [19:0] RESET_REGISTER = 20'h00002;
  localparam int          RESET_ETH_BIT  = 3;
  localparam int          CLAIM_BITS     = $clog2(CLAIM_CYCLES + 1);

  // OWNER
  // A master owns the port from its grant to the ack of its transfer. With
  // both requesting, the one that did not have the last transfer wins.
  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_ETH,
    OWNER_JTAG
  } owner_t;

  owner_t owner;
  logic   last_jtag;
  logic   refuse;                       // answered err here, never reaches the host port

  // GRANT
  logic        grant_eth;
  logic        grant_jtag;
  logic        grant_we;
  logic [19:0] grant_addr;
  logic [31:0] grant_wdata;

  assign grant_eth   = owner == OWNER_NONE && eth_req && (!jtag_req || last_jtag);
  assign grant_jtag  = owner == OWNER_NONE && jtag_req && !grant_eth;
  assign grant_we    = grant_eth ? eth_we : jtag_we;
  assign grant_addr  = grant_eth ? eth_addr : jtag_addr;
  assign grant_wdata = grant_eth ? eth_wdata : jtag_wdata;

  // ACCESS CLASSES
  logic grant_paired;                   // tables and spy memories, two words an entry
  logic grant_high;
  logic grant_buffer;
  logic grant_flash_setup;              // FLASH_COMMAND, FLASH_ADDRESS, FLASH_LENGTH
  logic grant_flash;

  assign grant_paired      = grant_addr[19:16] == 4'h1 || grant_addr[19:16] == 4'h4;
  assign grant_high        = grant_addr[0];
  assign grant_buffer      = grant_addr[19:8] == 12'h030;
  assign grant_flash_setup = grant_addr[19:2] == 18'h00090 && grant_addr[1:0] != 2'd3;
  assign grant_flash       = grant_buffer || grant_addr[19:6] == 14'h0009;

  // STAGED LOW WORDS
  // The nodes keep one staged low word for writes and one latched high word
  // for reads, shared by both masters. The arbiter remembers who made the
  // last low-word access of each kind and refuses a high-word access of
  // another master or another entry, which would pair the wrong halves.
  logic        write_pair_valid;
  logic        write_pair_jtag;
  logic [18:0] write_pair_entry;
  logic        read_pair_valid;
  logic        read_pair_jtag;
  logic [18:0] read_pair_entry;
  logic        pair_match;

  assign pair_match = grant_we
    ? write_pair_valid && write_pair_jtag == grant_jtag && write_pair_entry == grant_addr[19:1]
    : read_pair_valid && read_pair_jtag == grant_jtag && read_pair_entry == grant_addr[19:1];

  // PAGE BUFFER CLAIM
  // A write of the page buffer claims the buffer and the flash setup for its
  // master until that master writes FLASH_COMMAND, or until it has left the
  // flash alone for CLAIM_CYCLES, so that a stopped client cannot lock out
  // the other master for good.
  logic                  claim_valid;
  logic                  claim_jtag;
  logic [CLAIM_BITS-1:0] claim_idle;
  logic                  claim_foreign;

  assign claim_foreign = claim_valid && claim_jtag != grant_jtag && (grant_buffer || (grant_we && grant_flash_setup));

  // REFUSALS
  // An Ethernet write that sets RESET.eth would cut off its own answer and
  // every later request, so only JTAG may hold that reset.
  logic grant_refused;

  assign grant_refused = (grant_eth && grant_we && grant_addr == RESET_REGISTER && grant_wdata[RESET_ETH_BIT])
                         || (grant_paired && grant_high && !pair_match)
                         || claim_foreign;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      owner     <= OWNER_NONE;
      last_jtag <= 1'b0;
      refuse    <= 1'b0;
    end else begin
      case (owner)
        OWNER_NONE: begin
          if (grant_eth)       owner <= OWNER_ETH;
          else if (grant_jtag) owner <= OWNER_JTAG;
          refuse <= (grant_eth || grant_jtag) && grant_refused;
        end
        default: begin
          if (host_ack || refuse) begin
            owner     <= OWNER_NONE;
            last_jtag <= owner == OWNER_JTAG;
            refuse    <= 1'b0;
          end
        end
      endcase
    end
  end

  // TRACKING
  logic granted;

  assign granted = (grant_eth || grant_jtag) && !grant_refused;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pair_valid <= 1'b0;
      write_pair_jtag  <= 1'b0;
      write_pair_entry <= '0;
      read_pair_valid  <= 1'b0;
      read_pair_jtag   <= 1'b0;
      read_pair_entry  <= '0;
      claim_valid      <= 1'b0;
      claim_jtag       <= 1'b0;
      claim_idle       <= '0;
    end else begin
      if (granted && grant_paired && !grant_high) begin
        if (grant_we) begin
          write_pair_valid <= 1'b1;
          write_pair_jtag  <= grant_jtag;
          write_pair_entry <= grant_addr[19:1];
        end else begin
          read_pair_valid <= 1'b1;
          read_pair_jtag  <= grant_jtag;
          read_pair_entry <= grant_addr[19:1];
        end
      end

      if (claim_valid) claim_idle <= claim_idle + 1'b1;

      if (granted && grant_buffer && grant_we && (!claim_valid || claim_jtag == grant_jtag)) begin
        claim_valid <= 1'b1;
        claim_jtag  <= grant_jtag;
        claim_idle  <= '0;
      end else if (granted && claim_valid && claim_jtag == grant_jtag && grant_flash) begin
        claim_idle <= '0;
        if (grant_we && grant_addr[5:0] == 6'd0 && !grant_buffer) claim_valid <= 1'b0;
      end else if (claim_valid && claim_idle == CLAIM_BITS'(CLAIM_CYCLES - 1)) begin
        claim_valid <= 1'b0;
      end
    end
  end

  // PORT
  always_comb begin
    host_req   = 1'b0;
    host_we    = eth_we;
    host_addr  = eth_addr;
    host_wdata = eth_wdata;
    if (owner == OWNER_ETH) begin
      host_req = eth_req && !refuse;
    end else if (owner == OWNER_JTAG) begin
      host_req   = jtag_req && !refuse;
      host_we    = jtag_we;
      host_addr  = jtag_addr;
      host_wdata = jtag_wdata;
    end
  end

  assign eth_ack    = owner == OWNER_ETH && (host_ack || refuse);
  assign eth_err    = host_err || refuse;
  assign eth_rdata  = host_rdata;
  assign jtag_ack   = owner == OWNER_JTAG && (host_ack || refuse);
  assign jtag_err   = host_err || refuse;
  assign jtag_rdata = host_rdata;

endmodule
