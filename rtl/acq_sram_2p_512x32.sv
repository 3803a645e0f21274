module acq_sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rdata,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wdata
);

  logic        rd_en_q;
  logic        wr_en_q;
  logic [8:0]  rd_addr_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wdata_q;
  logic [31:0] dout;
  logic [31:0] unused_dout;
  logic [31:0] rdata_q;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      wr_en_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en;
      wr_en_q <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= rd_addr;
    wr_addr_q <= wr_addr;
    wdata_q <= wdata;
  end

  // port a reads, port b writes
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en_q),
    .A_WEN       (1'b0),
    .A_REN       (rd_en_q),
    .A_ADDR      (rd_addr_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (wr_en_q),
    .B_WEN       (wr_en_q),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr_q),
    .B_DIN       (wdata_q),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // read data register
  always_ff @(posedge clk) begin
    rdata_q <= dout;
  end

  assign rdata = rdata_q;

endmodule
