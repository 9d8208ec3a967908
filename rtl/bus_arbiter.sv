// Shares the host port between the Ethernet and JTAG register bridges.
module bus_arbiter #(
  parameter int CLAIM_BITS = 27          // a page buffer claim lapses after 2^CLAIM_BITS idle core cycles (1.1 s)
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

  // OWNER
  // A master owns the port from its grant to the ack of its transfer. With
  // both requesting, the one that did not have the last transfer wins.
  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_ETH,
    OWNER_JTAG
  } owner_t;

  // JTAG REQUEST REGISTER
  // The JTAG bridge sits beside the JTAGG primitive, far from here, so its
  // request is registered before the checks and the grant. It is cleared in
  // its ack cycle, because the bridge drops it only at the next edge. The
  // Ethernet bridge already drives these inputs from its own core registers
  // beside the arbiter, and one more register there would cost a core cycle
  // in every block-read word.
  logic        jtag_req_q;
  logic        jtag_we_q;
  logic [19:0] jtag_addr_q;
  logic [31:0] jtag_wdata_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) jtag_req_q <= 1'b0;
    else     jtag_req_q <= jtag_req && !jtag_ack;
  end

  always_ff @(posedge clk) begin
    {jtag_we_q, jtag_addr_q, jtag_wdata_q} <= {jtag_we, jtag_addr, jtag_wdata};
  end

  owner_t owner;
  logic   last_jtag;
  logic   refuse;                       // answered err here, never reaches the host port
  logic   jtag_ready;                   // registered request with its registered check
  logic   grant_eth;
  logic   grant_jtag;

  assign grant_eth  = owner == OWNER_NONE && eth_req && (!jtag_ready || last_jtag);
  assign grant_jtag = owner == OWNER_NONE && jtag_ready && !grant_eth;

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

  // PAGE BUFFER CLAIM
  // A write of the page buffer claims the buffer and the flash setup for its
  // master until that master writes FLASH_COMMAND, or until it has left the
  // flash alone for 2^CLAIM_BITS cycles, so that a stopped client cannot
  // lock out the other master for good.
  logic                claim_valid;
  logic                claim_jtag;
  logic [CLAIM_BITS:0] claim_idle;

  // CHECKS
  // Each master is checked on its own fields in parallel, and the grant only
  // selects a result, to keep the grant out of the compare paths.
  typedef struct packed {
    logic refused;
    logic low_write;                    // low word of a two-word entry
    logic low_read;
    logic claim;                        // page buffer write
    logic flash;                        // any flash access
    logic release_claim;                // FLASH_COMMAND write
  } check_t;

  function automatic check_t check(input logic we, input logic [19:0] addr, input logic [31:0] wdata,
                                   input logic jtag);
    logic paired, buffer, setup, pair_match, foreign;
    check_t result;
    paired     = addr[19:16] == 4'h1 || addr[19:16] == 4'h4;
    buffer     = addr[19:8] == 12'h030;
    setup      = addr[19:2] == 18'h00090 && addr[1:0] != 2'd3;
    pair_match = we ? write_pair_valid && write_pair_jtag == jtag && write_pair_entry == addr[19:1]
                    : read_pair_valid && read_pair_jtag == jtag && read_pair_entry == addr[19:1];
    foreign    = claim_valid && claim_jtag != jtag && (buffer || (we && setup));

    result.refused       = (!jtag && we && addr == RESET_REGISTER && wdata[RESET_ETH_BIT])
                           || (paired && addr[0] && !pair_match)
                           || foreign;
    result.low_write     = paired && !addr[0] && we;
    result.low_read      = paired && !addr[0] && !we;
    result.claim         = buffer && we && !foreign;
    result.flash         = buffer || addr[19:6] == 14'h0009;
    result.release_claim = we && addr[19:0] == 20'h00240;
    return result;
  endfunction

  // An Ethernet write that sets RESET.eth would cut off its own answer and
  // every later request, so only JTAG may hold that reset.
  check_t eth_check;
  check_t jtag_check;

  assign eth_check = check(eth_we, eth_addr, eth_wdata, 1'b0);

  // The JTAG check is registered as well, and the request waits for it. The
  // tracked pairs and the claim change in a grant cycle, after which the port
  // is owned, or when a claim lapses, after which the JTAG request waits one
  // more cycle, so a registered check always saw the state of its grant.
  logic jtag_fresh;

  always_ff @(posedge clk) begin
    jtag_check <= check(jtag_we_q, jtag_addr_q, jtag_wdata_q, 1'b1);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) jtag_fresh <= 1'b0;
    else     jtag_fresh <= jtag_req_q && !jtag_ack && !(claim_valid && claim_idle[CLAIM_BITS]);
  end

  assign jtag_ready = jtag_req_q && jtag_fresh;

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
          refuse <= (grant_eth && eth_check.refused) || (grant_jtag && jtag_check.refused);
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
  logic        pass_eth;
  logic        pass_jtag;
  logic [18:0] granted_entry;
  logic        granted_flash;
  logic        granted_release;

  assign pass_eth      = grant_eth && !eth_check.refused;
  assign pass_jtag     = grant_jtag && !jtag_check.refused;
  assign granted_entry   = grant_eth ? eth_addr[19:1] : jtag_addr_q[19:1];
  assign granted_flash   = grant_eth ? eth_check.flash : jtag_check.flash;
  assign granted_release = grant_eth ? eth_check.release_claim : jtag_check.release_claim;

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
      if ((pass_eth && eth_check.low_write) || (pass_jtag && jtag_check.low_write)) begin
        write_pair_valid <= 1'b1;
        write_pair_jtag  <= !grant_eth;
        write_pair_entry <= granted_entry;
      end
      if ((pass_eth && eth_check.low_read) || (pass_jtag && jtag_check.low_read)) begin
        read_pair_valid <= 1'b1;
        read_pair_jtag  <= !grant_eth;
        read_pair_entry <= granted_entry;
      end

      if (claim_valid) claim_idle <= claim_idle + 1'b1;

      if ((pass_eth && eth_check.claim) || (pass_jtag && jtag_check.claim)) begin
        claim_valid <= 1'b1;
        claim_jtag  <= !grant_eth;
        claim_idle  <= '0;
      end else if (((pass_eth && !claim_jtag) || (pass_jtag && claim_jtag)) && granted_flash) begin
        claim_idle <= '0;
        if (granted_release) claim_valid <= 1'b0;
      end else if (claim_idle[CLAIM_BITS]) begin
        claim_valid <= 1'b0;
      end
    end
  end

  // PORT
  // The transfer of a grant is registered in the grant cycle, so the host
  // port and the bus root decode a register, not the owner's mux.
  always_ff @(posedge clk) begin
    if (owner == OWNER_NONE) begin
      if (grant_eth) {host_we, host_addr, host_wdata} <= {eth_we, eth_addr, eth_wdata};
      else           {host_we, host_addr, host_wdata} <= {jtag_we_q, jtag_addr_q, jtag_wdata_q};
    end
  end

  always_comb begin
    host_req = 1'b0;
    if (owner == OWNER_ETH)       host_req = eth_req && !refuse;
    else if (owner == OWNER_JTAG) host_req = jtag_req_q && !refuse;
  end

  assign eth_ack    = owner == OWNER_ETH && (host_ack || refuse);
  assign eth_err    = host_err || refuse;
  assign eth_rdata  = host_rdata;
  assign jtag_ack   = owner == OWNER_JTAG && (host_ack || refuse);
  assign jtag_err   = host_err || refuse;
  assign jtag_rdata = host_rdata;

endmodule
