module acq_main_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_mem_n,
  output logic rst_logic_n
);

  logic rst_sync_n;
  logic logic_q;

  acq_reset_sync u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // logic follows the memory enables by one cycle in both directions
  always_ff @(posedge clk) begin
    logic_q <= rst_sync_n;
  end

  assign rst_mem_n = rst_sync_n;
  assign rst_logic_n = test_mode ? rst_n : logic_q;

endmodule
