module ccf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // no asynchronous reset on the kit's scan flops, so both edges are synchronous
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // raw reset in test mode
  assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
