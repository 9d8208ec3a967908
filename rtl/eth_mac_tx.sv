// Transmit MAC on eth_tx: preamble, padding to the minimum frame, FCS and the inter-frame gap.
module eth_mac_tx
  import eth_pkg::*;
(
  input  logic       clk,             // eth_tx
  input  logic       rst,

  input  logic       frame_valid,
  input  logic [7:0] frame_data,
  input  logic       frame_last,
  output logic       frame_take,      // registered ready, a byte moves when it meets frame_valid
  output logic       underrun,        // one cycle per frame sent with a broken FCS

  output logic [7:0] tx_data,
  output logic       tx_enable
);

  localparam int GAP_CYCLES = 12;      // the return through TX_IDLE adds one idle cycle

  typedef enum logic [2:0] {
    TX_IDLE, TX_PREAMBLE, TX_DATA, TX_PAD, TX_FCS, TX_GAP
  } tx_state_t;

  tx_state_t  state;
  logic [3:0] step;                   // preamble, FCS and gap cycles
  logic [5:0] length;                 // frame bytes so far, saturating at 60
  logic       starved;

  // INPUT REGISTER
  // A register with a skid place keeps the stack's multiplexers and the
  // state machine below in separate cycles.
  logic       head_valid;
  logic [7:0] head_data;
  logic       head_last;
  logic       skid_valid;
  logic [7:0] skid_data;
  logic       skid_last;
  logic       consume;

  assign frame_take = !skid_valid;
  assign consume    = (state == TX_DATA);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_data  <= '0;
      head_last  <= 1'b0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_last  <= 1'b0;
    end else if (consume || !head_valid) begin
      if (skid_valid) begin
        head_valid <= 1'b1;
        head_data  <= skid_data;
        head_last  <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        head_valid <= frame_valid;
        head_data  <= frame_data;
        head_last  <= frame_last;
      end
    end else if (frame_valid && !skid_valid) begin
      skid_valid <= 1'b1;
      skid_data  <= frame_data;
      skid_last  <= frame_last;
    end
  end

  // STAGE 1: BYTE SELECT
  logic [7:0] stage_byte;
  logic       stage_enable;
  logic       stage_crc;              // byte enters the FCS
  logic       stage_fcs;              // FCS byte number in stage_byte[1:0]

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= TX_IDLE;
      step         <= '0;
      length       <= '0;
      starved      <= 1'b0;
      stage_byte   <= '0;
      stage_enable <= 1'b0;
      stage_crc    <= 1'b0;
      stage_fcs    <= 1'b0;
      underrun     <= 1'b0;
    end else begin
      stage_enable <= 1'b0;
      stage_crc    <= 1'b0;
      stage_fcs    <= 1'b0;
      stage_byte   <= 8'h00;
      underrun     <= 1'b0;

      case (state)
        TX_IDLE: begin
          step    <= '0;
          length  <= '0;
          starved <= 1'b0;
          if (head_valid) state <= TX_PREAMBLE;
        end

        TX_PREAMBLE: begin
          stage_enable <= 1'b1;
          stage_byte   <= (step == 4'd7) ? 8'hD5 : 8'h55;
          step         <= step + 4'd1;
          if (step == 4'd7) state <= TX_DATA;
        end

        // A source that runs dry sends zero bytes until it resumes, and the
        // frame then leaves with a broken FCS so that the far end drops it.
        TX_DATA: begin
          stage_enable <= 1'b1;
          stage_crc    <= 1'b1;
          stage_byte   <= head_valid ? head_data : 8'h00;
          if (length != 6'd60) length <= length + 6'd1;
          if (!head_valid) starved <= 1'b1;
          if (head_valid && head_last) begin
            step  <= '0;
            if (length >= 6'd59) state <= TX_FCS; else state <= TX_PAD;
          end
        end

        TX_PAD: begin
          stage_enable <= 1'b1;
          stage_crc    <= 1'b1;
          length       <= length + 6'd1;
          if (length == 6'd59) state <= TX_FCS;
        end

        TX_FCS: begin
          stage_enable <= 1'b1;
          stage_fcs    <= 1'b1;
          stage_byte   <= {6'd0, step[1:0]};
          step         <= step + 4'd1;
          if (step == 4'd3) begin
            step       <= '0;
            state      <= TX_GAP;
            underrun   <= starved;
          end
        end

        default: begin
          step <= step + 4'd1;
          if (step == 4'(GAP_CYCLES - 1)) state <= TX_IDLE;
        end
      endcase
    end
  end

  // STAGE 2: FCS
  // The CRC register takes the stage 1 byte, so it holds the whole frame when
  // the first FCS marker is in stage 1.
  logic [31:0] crc;
  logic [31:0] fcs;
  logic        broken;

  assign fcs = ~crc ^ {24'd0, {8{broken}}};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc       <= '1;
      broken    <= 1'b0;
      tx_data   <= '0;
      tx_enable <= 1'b0;
    end else begin
      if (state == TX_PREAMBLE) crc <= '1;
      else if (stage_crc)       crc <= crc32_byte(crc, stage_byte);

      if (state == TX_PAD || state == TX_FCS) broken <= starved;
      else if (state == TX_IDLE)              broken <= 1'b0;

      tx_enable <= stage_enable;
      tx_data   <= stage_fcs ? fcs[8 * stage_byte[1:0] +: 8] : stage_byte;
    end
  end

endmodule
