// Watches ttc from the oscillator, steers the reference select, counts lock losses and measures the Ethernet clocks.
module clock_monitor #(
  parameter int SWITCH_SETTLE = 64, // osc cycles between the return to ttc and the lock check
  parameter int ETH_GATE_LOG2 = 16  // osc cycles of the Ethernet clock gate, log2
) (
  input  logic        clk,                // osc
  input  logic        rst,
  input  logic        ttc_clk,
  input  logic        ttc_rst,

  input  logic [3:0]  lock_osc,           // PLL L, R, C, E, synchronized to osc
  input  logic [15:0] cfg_ttc_stable,     // core, static

  // snapshot
  input  logic        snap_req_toggle,    // core
  output logic        snap_done_toggle,
  output logic [31:0] snap_ttc_losses,
  output logic [31:0] snap_lock_losses [4],

  // DCSC, CLK0 ttc, CLK1 osc
  output logic        dcs_modesel,        // 1 plain multiplexer
  output logic        dcs_sel,            // 1 selects osc

  output logic        ttc_lost,
  output logic        on_osc,

  // Ethernet clock counts per gate
  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst,
  input  logic        eth_rx_clk,
  input  logic        eth_rx_rst,
  output logic        eth_count_toggle,
  output logic [23:0] eth_tx_count,
  output logic [23:0] eth_rx_count
);

  // TTC COUNT
  logic [3:0] ttc_count;
  logic [3:0] ttc_gray;

  always_ff @(posedge ttc_clk or posedge ttc_rst) begin
    if (ttc_rst) begin
      ttc_count <= '0;
      ttc_gray  <= '0;
    end else begin
      ttc_count <= ttc_count + 4'd1;
      ttc_gray  <= (ttc_count + 4'd1) ^ ((ttc_count + 4'd1) >> 1);
    end
  end

  logic [3:0] ttc_gray_osc;

  sync_bit #(.WIDTH(4)) u_ttc_sync (.clk(clk), .rst(rst), .in(ttc_gray), .out(ttc_gray_osc));

  logic [3:0] ttc_binary;

  always_comb begin
    for (int i = 0; i < 4; i++) ttc_binary[i] = ^(ttc_gray_osc >> i);
  end

  // COUNT STEPS
  logic [3:0] ttc_previous;
  logic [3:0] ttc_step;
  logic [2:0] still_cycles;
  logic       ttc_still;

  assign ttc_step = ttc_binary - ttc_previous;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ttc_previous <= '0;
      still_cycles <= '0;
    end else begin
      ttc_previous <= ttc_binary;
      if (ttc_step != '0) still_cycles <= '0;
      else if (still_cycles != 3'd4) still_cycles <= still_cycles + 3'd1;
    end
  end

  assign ttc_still = (still_cycles == 3'd4);

  // REGULARITY WINDOWS
  // A window of 40 osc cycles is regular when ttc counted 39 to 41 in it.
  // The stable time grows by one window per regular window and restarts
  // at any irregular one.
  logic [5:0]  window_cycle;
  logic [6:0]  window_counts;
  logic [16:0] stable_cycles;
  logic        window_end;
  logic [6:0]  window_total;
  logic        window_regular;

  assign window_end     = (window_cycle == 6'd39);
  assign window_total   = window_counts + {3'd0, ttc_step};
  assign window_regular = (window_total >= 7'd39) && (window_total <= 7'd41);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      window_cycle  <= '0;
      window_counts <= '0;
      stable_cycles <= '0;
    end else begin
      if (window_end) begin
        window_cycle  <= '0;
        window_counts <= '0;
        if (!window_regular) stable_cycles <= '0;
        else if (!stable_cycles[16]) stable_cycles <= stable_cycles + 17'd40;
      end else begin
        window_cycle  <= window_cycle + 6'd1;
        window_counts <= window_total;
      end
      if (ttc_still) stable_cycles <= '0;
    end
  end

  logic [15:0] ttc_stable;

  sync_static #(.WIDTH(16), .RESET_VALUE(16'd256)) u_ttc_stable (
    .clk(clk), .rst(rst), .in(cfg_ttc_stable), .out(ttc_stable)
  );

  logic ttc_stable_enough;

  assign ttc_stable_enough = (stable_cycles >= {1'b0, ttc_stable});

  // SELECT STATE
  // On a loss the DCSC becomes a plain multiplexer before the select moves,
  // because a glitch-free switch would wait for an edge of the stopped clock.
  // On the way back the glitch-free mode is restored first, with osc still
  // selected, and the select follows a few cycles later.
  typedef enum logic [2:0] {
    ON_TTC,
    LEAVE_TTC,
    ON_OSC,
    ARM_RETURN,
    RETURN_SETTLE,
    WAIT_LOCK
  } select_state_t;

  select_state_t select_state;
  logic [6:0]    settle_cycles;
  logic          lost_event;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      select_state  <= ON_TTC;
      settle_cycles <= '0;
      dcs_modesel   <= 1'b0;
      dcs_sel       <= 1'b0;
      ttc_lost      <= 1'b0;
      lost_event    <= 1'b0;
    end else begin
      lost_event <= 1'b0;
      if (settle_cycles != '0) settle_cycles <= settle_cycles - 7'd1;
      case (select_state)
        ON_TTC: begin
          if (ttc_still) begin
            dcs_modesel  <= 1'b1;
            ttc_lost     <= 1'b1;
            lost_event   <= 1'b1;
            select_state <= LEAVE_TTC;
          end
        end
        LEAVE_TTC: begin
          dcs_sel      <= 1'b1;
          select_state <= ON_OSC;
        end
        ON_OSC: begin
          if (ttc_stable_enough && !ttc_still) begin
            dcs_modesel   <= 1'b0;
            settle_cycles <= 7'd4;
            select_state  <= ARM_RETURN;
          end
        end
        ARM_RETURN: begin
          if (ttc_still) begin
            dcs_modesel  <= 1'b1;
            select_state <= ON_OSC;
          end else if (settle_cycles == '0) begin
            dcs_sel       <= 1'b0;
            settle_cycles <= 7'(SWITCH_SETTLE);
            select_state  <= RETURN_SETTLE;
          end
        end
        RETURN_SETTLE: begin
          if (ttc_still) begin
            dcs_modesel  <= 1'b1;
            select_state <= LEAVE_TTC;
          end else if (settle_cycles == '0) begin
            select_state <= WAIT_LOCK;
          end
        end
        WAIT_LOCK: begin
          if (ttc_still) begin
            dcs_modesel  <= 1'b1;
            select_state <= LEAVE_TTC;
          end else if (lock_osc[2]) begin
            ttc_lost     <= 1'b0;
            select_state <= ON_TTC;
          end
        end
        default: select_state <= ON_TTC;
      endcase
    end
  end

  assign on_osc = dcs_sel;

  // LOSS COUNTERS
  logic [3:0]  lock_previous;
  logic [31:0] ttc_losses;
  logic [31:0] lock_losses [4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lock_previous <= '0;
      ttc_losses    <= '0;
      for (int p = 0; p < 4; p++) lock_losses[p] <= '0;
    end else begin
      lock_previous <= lock_osc;
      if (lost_event) ttc_losses <= ttc_losses + 32'd1;
      for (int p = 0; p < 4; p++)
        if (lock_previous[p] && !lock_osc[p]) lock_losses[p] <= lock_losses[p] + 32'd1;
    end
  end

  // SNAPSHOT
  // The done flag copies the request level, so it is back in step after any
  // request that arrived while the counters were copied.
  logic snap_level;
  logic snap_pulse;

  sync_toggle u_snap (
    .clk(clk), .rst(rst), .toggle_in(snap_req_toggle), .level(snap_level), .pulse(snap_pulse)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      snap_done_toggle <= 1'b0;
      snap_ttc_losses  <= '0;
      for (int p = 0; p < 4; p++) snap_lock_losses[p] <= '0;
    end else if (snap_pulse) begin
      snap_done_toggle <= snap_level;
      snap_ttc_losses  <= ttc_losses;
      for (int p = 0; p < 4; p++) snap_lock_losses[p] <= lock_losses[p];
    end
  end

  // ETHERNET CLOCKS
  // Each clock runs a Gray count in its own domain, and osc adds up the
  // steps over a gate of 2^ETH_GATE_LOG2 osc cycles. A clock held in reset
  // counts 0.
  logic [5:0] eth_tx_binary_count;
  logic [5:0] eth_tx_gray;
  logic [5:0] eth_rx_binary_count;
  logic [5:0] eth_rx_gray;

  always_ff @(posedge eth_tx_clk or posedge eth_tx_rst) begin
    if (eth_tx_rst) begin
      eth_tx_binary_count <= '0;
      eth_tx_gray         <= '0;
    end else begin
      eth_tx_binary_count <= eth_tx_binary_count + 6'd1;
      eth_tx_gray         <= (eth_tx_binary_count + 6'd1) ^ ((eth_tx_binary_count + 6'd1) >> 1);
    end
  end

  always_ff @(posedge eth_rx_clk or posedge eth_rx_rst) begin
    if (eth_rx_rst) begin
      eth_rx_binary_count <= '0;
      eth_rx_gray         <= '0;
    end else begin
      eth_rx_binary_count <= eth_rx_binary_count + 6'd1;
      eth_rx_gray         <= (eth_rx_binary_count + 6'd1) ^ ((eth_rx_binary_count + 6'd1) >> 1);
    end
  end

  logic [5:0] eth_tx_gray_osc;
  logic [5:0] eth_rx_gray_osc;

  sync_bit #(.WIDTH(12)) u_eth_sync (
    .clk(clk), .rst(rst), .in({eth_rx_gray, eth_tx_gray}), .out({eth_rx_gray_osc, eth_tx_gray_osc})
  );

  logic [5:0] eth_tx_binary;
  logic [5:0] eth_rx_binary;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      eth_tx_binary[i] = ^(eth_tx_gray_osc >> i);
      eth_rx_binary[i] = ^(eth_rx_gray_osc >> i);
    end
  end

  // GATE
  logic [5:0]               eth_tx_previous;
  logic [5:0]               eth_rx_previous;
  logic [23:0]              eth_tx_sum;
  logic [23:0]              eth_rx_sum;
  logic [ETH_GATE_LOG2-1:0] gate_cycle;
  logic [23:0]              eth_tx_total;
  logic [23:0]              eth_rx_total;

  assign eth_tx_total = eth_tx_sum + {18'd0, eth_tx_binary - eth_tx_previous};
  assign eth_rx_total = eth_rx_sum + {18'd0, eth_rx_binary - eth_rx_previous};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      eth_tx_previous  <= '0;
      eth_rx_previous  <= '0;
      eth_tx_sum       <= '0;
      eth_rx_sum       <= '0;
      gate_cycle       <= '0;
      eth_count_toggle <= 1'b0;
      eth_tx_count     <= '0;
      eth_rx_count     <= '0;
    end else begin
      eth_tx_previous <= eth_tx_binary;
      eth_rx_previous <= eth_rx_binary;
      gate_cycle      <= gate_cycle + 1'b1;
      if (&gate_cycle) begin
        eth_tx_count     <= eth_tx_total;
        eth_rx_count     <= eth_rx_total;
        eth_count_toggle <= ~eth_count_toggle;
        eth_tx_sum       <= '0;
        eth_rx_sum       <= '0;
      end else begin
        eth_tx_sum <= eth_tx_total;
        eth_rx_sum <= eth_rx_total;
      end
    end
  end

endmodule
