// Reset synchronizer

module mxu_reset_sync #(
  parameter bit DELAYED = 1'b0
) (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_early_n,
  output logic rst_sync_n
);

  // Synchronize both edges of the reset, because no ASAP7 scan flop has an
  // asynchronous reset. The clock must run while the reset input is low.
  mxu_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_async_n),
    .q     (rst_early_n)
  );

  // A delayed domain reset acts one edge after the early reset, which then
  // clears the port readies before the logic behind them is reset.
  if (DELAYED) begin : gen_delayed
    always_ff @(posedge clk) begin
      rst_sync_n <= rst_early_n;
    end
  end else begin : gen_direct
    assign rst_sync_n = rst_early_n;
  end

endmodule
