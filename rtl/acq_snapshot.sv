module acq_snapshot (
  input  logic         clk,
  input  logic         rst_mem_n,
  input  logic         wr_en,
  input  logic [11:0]  wr_word,
  input  logic [63:0]  wr_data,
  input  logic         rd_en,
  input  logic [11:0]  rd_word,
  output logic [255:0] pair_data
);

  // request in cycle t, pair_data valid in cycle t + READ_LATENCY
  localparam int READ_LATENCY = 4;

  logic [9:0] group;
  logic [9:0] next_group;

  assign group = rd_word[11:2];
  assign next_group = rd_word[11:2] + 10'd1;

  // pair p serves word P when P mod 4 = p and word P + 1 when (P + 1) mod 4 = p
  for (genvar p = 0; p < 4; p++) begin : pair
    logic [9:0]               read_group;
    logic                     served;
    logic [8:0]               address;
    logic [READ_LATENCY-2:0]  high_q;
    logic [63:0]              rdata [2];
    logic [63:0]              pair_q;

    assign read_group = (p >= rd_word[1:0]) ? group : next_group;
    assign served = (rd_word[1:0] == 2'(p)) | (2'(rd_word[1:0] + 2'd1) == 2'(p));
    assign address = wr_en ? wr_word[11:3] : read_group[9:1];

    for (genvar half = 0; half < 2; half++) begin : bank
      logic write_hit;
      logic read_hit;

      assign write_hit = wr_en & (wr_word[2:0] == 3'(4 * half + p));
      assign read_hit = rd_en & served & (read_group[0] == 1'(half));

      acq_sram_1p_512x64 u_sram (
        .clk  (clk),
        .rst_n(rst_mem_n),
        .me   (write_hit | read_hit),
        .we   (write_hit),
        .addr (address),
        .wdata(wr_data),
        .rdata(rdata[half])
      );
    end

    // bank select follows the wrapper read latency
    always_ff @(posedge clk) begin
      high_q <= {high_q[READ_LATENCY-3:0], read_group[0]};
    end

    always_ff @(posedge clk) begin
      pair_q <= high_q[READ_LATENCY-2] ? rdata[1] : rdata[0];
    end

    assign pair_data[64*p +: 64] = pair_q;
  end

endmodule
