module acq_snapshot (
  input  logic         clk,
  input  logic         rst_mem_n,
  input  logic         scan_en,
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
    logic [63:0]              pair_next;
    logic [63:0]              pair_q;
    logic                     pair_load;
    logic                     pair_clk;

    assign read_group = (p >= rd_word[1:0]) ? group : next_group;
    assign served = (rd_word[1:0] == 2'(p)) | (2'(rd_word[1:0] + 2'd1) == 2'(p));
    assign address = wr_en ? wr_word[11:3] : read_group[9:1];

    for (genvar half = 0; half < 2; half++) begin : bank
      logic write_hit;
      logic read_hit;

      assign write_hit = wr_en & (wr_word[2:0] == 3'(4 * half + p));
      assign read_hit = rd_en & served & (read_group[0] == 1'(half));

      acq_sram_1p_512x64 u_sram (
        .clk    (clk),
        .rst_n  (rst_mem_n),
        .scan_en(scan_en),
        .me     (write_hit | read_hit),
        .we     (write_hit),
        .addr   (address),
        .wdata  (wr_data),
        .rdata  (rdata[half])
      );
    end

    // bank select follows the wrapper read latency
    always_ff @(posedge clk) begin
      high_q <= {high_q[READ_LATENCY-3:0], read_group[0]};
    end

    // the output register takes its clock only when its input differs from what it holds
    assign pair_next = high_q[READ_LATENCY-2] ? rdata[1] : rdata[0];
    assign pair_load = (pair_next != pair_q);

    acq_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (pair_load),
      .scan_en  (scan_en),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_q <= pair_next;
    end

    assign pair_data[64*p +: 64] = pair_q;
  end

endmodule
