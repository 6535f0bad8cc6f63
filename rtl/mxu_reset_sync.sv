// Reset synchronizer

module mxu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_early_n,
  output logic rst_sync_n
);

  logic first_n;

  // Synchronize both edges of the reset, because no ASAP7 scan flop has an
  // asynchronous reset. The clock must run while the reset input is low.
  mxu_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .d       (rst_async_n),
    .q_first (first_n),
    .q       (rst_sync_n)
  );

  // The early reset asserts one edge before rst_sync_n and releases with it,
  // so that the port readies are low at every edge at which the logic behind
  // them is in reset.
  assign rst_early_n = first_n && rst_sync_n;

endmodule
