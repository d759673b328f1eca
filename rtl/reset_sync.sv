// Reset synchronizer with both edges taken on the domain clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_synced;

  // Assertion is synchronized as well as release, because flops that drive
  // SRAM pins and other domains take a synchronous reset from here.
  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_synced)
  );

  // Held inactive during scan shift
  assign rst_n_out = rst_n_synced | test_mode;

endmodule
