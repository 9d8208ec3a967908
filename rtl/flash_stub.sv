// Holds the configuration flash deselected until the flash controller is built.
module flash_stub (
  output logic flash_cs_n,
  output logic flash_mosi,
  input  logic flash_miso,
  output logic flash_wp_n,
  output logic flash_hold_n
);

  // The flash clock pin is reached only through USRMCLK. It is driven low.
  USRMCLK u_mclk (.USRMCLKI(1'b0), .USRMCLKTS(1'b0));

  assign flash_cs_n   = 1'b1;
  assign flash_mosi   = 1'b0;
  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = flash_miso;  // read path not built
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
