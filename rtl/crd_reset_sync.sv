// Synchronizer of an asynchronous active-low reset.
module crd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  // Assertion is synchronous too, because the kit's scan flops have no
  // asynchronous reset. The reset's minimum length covers the two cycles.
  crd_sync #(
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_sync)
  );

endmodule
