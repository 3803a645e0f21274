module acq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  // assertion is taken on a clock edge too, so every register downstream clears in one cycle
  always_ff @(posedge clk) begin
    stage1_q <= rst_n;
    stage2_q <= stage1_q;
  end

  assign rst_sync_n = test_mode ? rst_n : stage2_q;

endmodule
