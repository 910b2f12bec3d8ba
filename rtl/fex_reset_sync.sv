// Reset synchronizer
module fex_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_async,
  output logic rst_n
);

  logic rst_n_synced;

  // Release through two flops
  fex_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_async),
    .d     (1'b1),
    .q     (rst_n_synced)
  );

  // Pin drives the reset in test mode
  assign rst_n = test_mode ? rst_n_async : rst_n_synced;

endmodule
