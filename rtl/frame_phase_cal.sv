// Places the frame clock of one side at its stated phase against the side's phase reference.
module frame_phase_cal #(
  parameter int START_WAIT  = 64,  // frame cycles after reset or a restart
  parameter int SETTLE      = 8,   // frame cycles after each slip
  parameter int CHECK_FRAME = 16   // frame cycles of A samples at 0 before phase_ok
) (
  input  logic clk,                // frame clock of the side
  input  logic rst,
  input  logic phase_ref,          // CLKOS of the side's PLL, 40.08 MHz
  input  logic hold,               // reference phase moving, no start and no check
  input  logic restart,            // setting written, calibrate again

  output logic frame_a,            // 1 in the frame cycle that starts at an A edge
  output logic phase_ok,
  output logic clkdiv_alignwd,
  output logic [1:0] ref_samples   // last B and A sample
);

  // PHASE SAMPLE
  // In a cycle with frame_a set, sample_phase holds the A edge sample.
  logic sample_phase;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sample_phase <= 1'b0;
    else     sample_phase <= phase_ref;
  end

  // CALIBRATION
  typedef enum logic [2:0] {
    WAIT_START,
    SCAN,
    SEEK_FIRST,
    SEEK,
    FINAL,
    CHECK,
    LOCKED
  } cal_state_t;

  cal_state_t cal_state;
  logic [6:0] wait_cycles;
  logic [2:0] slips;           // slips made in this step
  logic [2:0] ones;            // A samples at 1 during the scan
  logic       last_sample;
  logic       swap_labels;
  logic       a_sample_ready;
  logic       a_sample;

  assign a_sample_ready = frame_a && (wait_cycles == '0);
  assign a_sample       = sample_phase;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cal_state      <= WAIT_START;
      wait_cycles    <= 7'(START_WAIT);
      slips          <= '0;
      ones           <= '0;
      last_sample    <= 1'b0;
      swap_labels    <= 1'b0;
      clkdiv_alignwd <= 1'b0;
      phase_ok       <= 1'b0;
    end else begin
      clkdiv_alignwd <= 1'b0;
      swap_labels    <= 1'b0;

      if (wait_cycles != '0) wait_cycles <= wait_cycles - 7'd1;

      case (cal_state)
        WAIT_START: begin
          phase_ok <= 1'b0;
          if (wait_cycles == '0 && !hold) begin
            slips          <= '0;
            ones           <= '0;
            clkdiv_alignwd <= 1'b1;
            wait_cycles    <= 7'(SETTLE);
            cal_state      <= SCAN;
          end
        end

        // Seven slips visit every position of one parity class
        SCAN: begin
          if (a_sample_ready) begin
            ones <= ones + {2'd0, a_sample};
            if (slips == 3'd6) begin
              if (ones + {2'd0, a_sample} == 3'd4) begin
                wait_cycles <= 7'(SETTLE);
                cal_state   <= SEEK_FIRST;
              end else if (ones + {2'd0, a_sample} == 3'd3) begin
                swap_labels <= 1'b1;
                wait_cycles <= 7'(SETTLE);
                cal_state   <= SEEK_FIRST;
              end else begin
                wait_cycles <= 7'(START_WAIT);
                cal_state   <= WAIT_START;
              end
            end else begin
              slips          <= slips + 3'd1;
              clkdiv_alignwd <= 1'b1;
              wait_cycles    <= 7'(SETTLE);
            end
          end
        end

        // Sample the odd class once before seeking the 0-to-1 turn
        SEEK_FIRST: begin
          if (a_sample_ready) begin
            last_sample    <= a_sample;
            slips          <= '0;
            clkdiv_alignwd <= 1'b1;
            wait_cycles    <= 7'(SETTLE);
            cal_state      <= SEEK;
          end
        end

        // Slip until the A sample turns from 0 to 1, which is k = 5 or 11
        SEEK: begin
          if (a_sample_ready) begin
            last_sample <= a_sample;
            if (!last_sample && a_sample) begin
              slips          <= '0;
              clkdiv_alignwd <= 1'b1;
              wait_cycles    <= 7'(SETTLE);
              cal_state      <= FINAL;
            end else if (slips == 3'd6) begin
              wait_cycles <= 7'(START_WAIT);
              cal_state   <= WAIT_START;
            end else begin
              slips          <= slips + 3'd1;
              clkdiv_alignwd <= 1'b1;
              wait_cycles    <= 7'(SETTLE);
            end
          end
        end

        // Five slips from the turn reach k = 1 in either slip direction
        FINAL: begin
          if (wait_cycles == '0) begin
            if (slips == 3'd4) begin
              wait_cycles <= 7'(CHECK_FRAME);
              cal_state   <= CHECK;
            end else begin
              slips          <= slips + 3'd1;
              clkdiv_alignwd <= 1'b1;
              wait_cycles    <= 7'(SETTLE);
            end
          end
        end

        CHECK: begin
          if (frame_a && a_sample) begin
            wait_cycles <= 7'(START_WAIT);
            cal_state   <= WAIT_START;
          end else if (wait_cycles == '0) begin
            phase_ok  <= 1'b1;
            cal_state <= LOCKED;
          end
        end

        LOCKED: begin
          if (frame_a && a_sample && !hold) begin
            phase_ok    <= 1'b0;
            wait_cycles <= 7'(START_WAIT);
            cal_state   <= WAIT_START;
          end
        end

        default: begin
          wait_cycles <= 7'(START_WAIT);
          cal_state   <= WAIT_START;
        end
      endcase

      if (restart) begin
        phase_ok    <= 1'b0;
        wait_cycles <= 7'(START_WAIT);
        cal_state   <= WAIT_START;
      end
    end
  end

  // SAMPLES FOR THE PHASE SCAN
  always_ff @(posedge clk or posedge rst) begin
    if (rst)          ref_samples <= 2'b00;
    else if (frame_a) ref_samples[0] <= sample_phase;
    else              ref_samples[1] <= sample_phase;
  end

  // FRAME LABELS
  // A swap holds frame_a for one cycle, which moves the A label by 7 UI.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)              frame_a <= 1'b0;
    else if (swap_labels) frame_a <= frame_a;
    else                  frame_a <= ~frame_a;
  end

endmodule
