// Error and word counters of one link with their snapshot copies.
module link_counters (
  input  logic        clk,
  input  logic        rst,

  input  logic        parity_error,
  input  logic        type_error,
  input  logic        bcid_error,
  input  logic        label_error,
  input  logic        lock_loss,
  input  logic [3:0]  prbs_errors,
  input  logic        word,

  input  logic        snap_req_toggle,
  output logic        snap_done_toggle,
  output logic [31:0] snap_parity_errors,
  output logic [31:0] snap_type_errors,
  output logic [31:0] snap_bcid_errors,
  output logic [31:0] snap_label_errors,
  output logic [31:0] snap_lock_losses,
  output logic [31:0] snap_prbs_errors,
  output logic [31:0] snap_words
);

  logic [31:0] parity_errors;
  logic [31:0] type_errors;
  logic [31:0] bcid_errors;
  logic [31:0] label_errors;
  logic [31:0] lock_losses;
  logic [31:0] prbs_error_count;
  logic [31:0] words;

  // COUNTING
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      parity_errors    <= '0;
      type_errors      <= '0;
      bcid_errors      <= '0;
      label_errors     <= '0;
      lock_losses      <= '0;
      prbs_error_count <= '0;
      words            <= '0;
    end else begin
      if (parity_error) parity_errors <= parity_errors + 32'd1;
      if (type_error)   type_errors   <= type_errors + 32'd1;
      if (bcid_error)   bcid_errors   <= bcid_errors + 32'd1;
      if (label_error)  label_errors  <= label_errors + 32'd1;
      if (lock_loss)    lock_losses   <= lock_losses + 32'd1;
      if (word)         words         <= words + 32'd1;
      prbs_error_count <= prbs_error_count + 32'(prbs_errors);
    end
  end

  // SNAPSHOT REQUEST
  // The request synchronizer and the done flag are not reset. The done flag
  // follows the request in every cycle, also while rst is high, so a link held
  // in reset answers nothing and rejoins the next snapshot in step.
  logic snap_req;

  sync_bit #(.WIDTH(1)) u_snap_sync (
    .clk(clk), .rst(1'b0), .in(snap_req_toggle), .out(snap_req)
  );

  always_ff @(posedge clk) snap_done_toggle <= snap_req;

  // SNAPSHOT COPY
  // No reset, so a snapshot stays readable until the next request even when
  // the frame domain is reset in between. A request taken in reset copies the
  // cleared counters. The initial values are the ECP5 power-on state of these
  // flip-flops.
  initial begin
    snap_parity_errors = '0;
    snap_type_errors   = '0;
    snap_bcid_errors   = '0;
    snap_label_errors  = '0;
    snap_lock_losses   = '0;
    snap_prbs_errors   = '0;
    snap_words         = '0;
  end

  always_ff @(posedge clk) begin
    if (snap_req != snap_done_toggle) begin
      snap_parity_errors <= parity_errors;
      snap_type_errors   <= type_errors;
      snap_bcid_errors   <= bcid_errors;
      snap_label_errors  <= label_errors;
      snap_lock_losses   <= lock_losses;
      snap_prbs_errors   <= prbs_error_count;
      snap_words         <= words;
    end
  end

endmodule
