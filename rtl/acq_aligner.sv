module acq_aligner #(
  parameter int READ_LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_mem_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        first,
  input  logic [10:0] shift,
  input  logic        sign_lo,
  input  logic        sign_hi,
  output logic        done,
  output logic        rd_en,
  output logic [10:0] rd_bin,
  input  logic [31:0] rd_data0,
  input  logic [31:0] rd_data1,
  input  logic        acc_rd_en,
  input  logic [9:0]  acc_rd_word,
  output logic [63:0] acc_rd_data
);

  // word stages, counted from the correlogram request
  localparam int READ_STAGE = READ_LATENCY - 3;
  localparam int DATA_STAGE = READ_LATENCY;
  localparam int ADD_STAGE = READ_LATENCY + 1;
  localparam int WRITE_STAGE = READ_LATENCY + 2;

  logic                   gated_clk;
  logic                   enable;
  logic                   issue_q;
  logic [WRITE_STAGE:1]   pipe_q;
  logic [WRITE_STAGE:0]   stage_valid;
  logic [1:0]             negate_q [1:DATA_STAGE];
  logic [1:0]             negate;
  logic [9:0]             issue_word_q;
  logic [10:0]            bin_q;
  logic                   first_q;
  logic                   sign_lo_q;
  logic                   sign_hi_q;
  logic                   done_q;
  logic                   next_bin_high;
  logic [9:0]             read_word_q;
  logic [9:0]             write_word_q;
  logic                   read_request;
  logic                   write_request;
  logic                   fetch;
  logic                   fetch_bank;
  logic [2:0]             fetch_valid_q;
  logic [2:0]             fetch_bank_q;
  logic [1:0]             bank_me;
  logic [1:0]             bank_we;
  logic [8:0]             bank_addr [2];
  logic [63:0]            bank_rdata [2];
  logic [63:0]            correlogram;
  logic signed [12:0]     rounded [4];
  logic signed [12:0]     rounded_q [4];
  logic [63:0]            accumulator_q;
  logic [63:0]            wdata;
  logic [63:0]            wdata_q;

  acq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign enable = start | issue_q | (|pipe_q) | done_q | acc_rd_en | (|fetch_valid_q);

  // issue one word a cycle
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
    end else if (start) begin
      issue_q <= 1'b1;
    end else if (issue_q && (&issue_word_q)) begin
      issue_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      issue_word_q <= '0;
      bin_q <= shift;
      first_q <= first;
      sign_lo_q <= sign_lo;
      sign_hi_q <= sign_hi;
    end else if (issue_q) begin
      issue_word_q <= issue_word_q + 10'd1;
      bin_q <= bin_q + 11'd2;
    end
  end

  assign rd_en = issue_q;
  assign rd_bin = bin_q;

  // sign per bin half, bin j+1 may cross into the other half
  assign next_bin_high = bin_q[10] ^ (&bin_q[9:0]);
  assign negate[0] = bin_q[10] ? sign_hi_q : sign_lo_q;
  assign negate[1] = next_bin_high ? sign_hi_q : sign_lo_q;

  // word pipeline
  assign stage_valid = {pipe_q, issue_q};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_q <= '0;
    end else begin
      pipe_q <= stage_valid[WRITE_STAGE-1:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    negate_q[1] <= negate;
    for (int k = 2; k <= DATA_STAGE; k++) begin
      negate_q[k] <= negate_q[k-1];
    end
  end

  // accumulator words read and written
  assign read_request = stage_valid[READ_STAGE] & ~first_q;
  assign write_request = stage_valid[WRITE_STAGE];

  always_ff @(posedge gated_clk) begin
    if (start) begin
      read_word_q <= '0;
    end else if (stage_valid[READ_STAGE]) begin
      read_word_q <= read_word_q + 10'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      write_word_q <= '0;
    end else if (write_request) begin
      write_word_q <= write_word_q + 10'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= write_request & (&write_word_q);
    end
  end

  assign done = done_q;

  // bank requests
  // the write trails the read of the same word by five cycles, so it always
  // goes to the bank that is not read in that cycle
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_we[b] = write_request & (write_word_q[0] == b[0]);
      bank_me[b] = bank_we[b] | (read_request & (read_word_q[0] == b[0])) | (acc_rd_en & (acc_rd_word[0] == b[0]));
      if (bank_we[b]) begin
        bank_addr[b] = write_word_q[9:1];
      end else if (read_request) begin
        bank_addr[b] = read_word_q[9:1];
      end else begin
        bank_addr[b] = acc_rd_word[9:1];
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    acq_sram_1p_512x64 u_bank (
      .clk    (clk),
      .rst_n  (rst_mem_n),
      .scan_en(scan_en),
      .me     (bank_me[b]),
      .we     (bank_we[b]),
      .addr   (bank_addr[b]),
      .wdata  (wdata_q),
      .rdata  (bank_rdata[b])
    );
  end

  // read data tracking
  assign fetch = read_request | acc_rd_en;
  assign fetch_bank = read_request ? read_word_q[0] : acc_rd_word[0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= '0;
    end else begin
      fetch_valid_q <= {fetch_valid_q[1:0], fetch};
    end
  end

  always_ff @(posedge gated_clk) begin
    fetch_bank_q <= {fetch_bank_q[1:0], fetch_bank};
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_valid_q[2]) begin
      accumulator_q <= bank_rdata[fetch_bank_q[2]];
    end
  end

  assign acc_rd_data = accumulator_q;

  // rounding shift by four
  assign correlogram = {rd_data1, rd_data0};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rounded[i] = signed'({correlogram[16*i+15], correlogram[16*i+4 +: 12]}) + signed'({12'd0, correlogram[16*i+3]});
    end
  end

  // the secondary-code sign is applied here so that the accumulation is a plain add
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      rounded_q[i] <= negate_q[DATA_STAGE][i/2] ? -rounded[i] : rounded[i];
    end
  end

  // signed saturating accumulation
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic signed [16:0] operand;
    logic signed [16:0] addend;
    logic signed [16:0] total;
    logic               overflow;

    assign operand = first_q ? 17'sd0 : signed'({accumulator_q[16*i+15], accumulator_q[16*i +: 16]});
    assign addend = signed'({{4{rounded_q[i][12]}}, rounded_q[i]});
    assign total = operand + addend;
    assign overflow = total[16] ^ total[15];
    assign wdata[16*i +: 16] = overflow ? {total[16], {15{~total[16]}}} : total[15:0];
  end

  always_ff @(posedge gated_clk) begin
    wdata_q <= wdata;
  end

  // usage checks
  a_start_idle : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !(issue_q || (|pipe_q) || done_q));

  a_read_idle : assert property (@(posedge clk) disable iff (!rst_n)
    acc_rd_en |-> !(start || issue_q || (|pipe_q)));

  a_bank_apart : assert property (@(posedge clk) disable iff (!rst_n)
    (read_request && write_request) |-> (read_word_q[0] != write_word_q[0]));

endmodule
