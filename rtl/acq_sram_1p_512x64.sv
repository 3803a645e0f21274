module acq_sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        me,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        pin_load;
  logic        pin_clk;
  logic        me_q;
  logic        we_q;
  logic        re_q;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] dout;
  logic [63:0] rdata_q;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      me_q <= 1'b0;
      we_q <= 1'b0;
      re_q <= 1'b0;
    end else begin
      me_q <= me;
      we_q <= me & we;
      re_q <= me & ~we;
    end
  end

  // the address and data registers take their clock only when an input differs from what they
  // hold, so they hold the same values as when clocked every cycle
  assign pin_load = (addr != addr_q) | (wdata != wdata_q);

  acq_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (pin_load),
    .scan_en  (scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (me_q),
    .A_WEN       (we_q),
    .A_REN       (re_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read data register
  always_ff @(posedge clk) begin
    rdata_q <= dout;
  end

  assign rdata = rdata_q;

endmodule
