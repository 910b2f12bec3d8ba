// Reset synchronizer
module fex_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_async,
  output logic rst_n
);

  logic rst_n_synced;
  logic test_mode_n;

  // Release through two flops
  fex_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_async),
    .d     (1'b1),
    .q     (rst_n_synced)
  );

  // Pin drives the reset in test mode. Kit cells select, because synthesis otherwise adds a
  // consensus term that joins the raw pin to the reset in functional mode too.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (rst_n_synced),
    .A2 (test_mode_n),
    .B1 (rst_n_async),
    .B2 (test_mode),
    .Y  (rst_n)
  );

endmodule
