module acq_detector #(
  parameter int READ_LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [21:0] threshold,
  output logic        acc_rd_en,
  output logic [9:0]  acc_rd_word,
  input  logic [63:0] acc_rd_data,
  output logic        done,
  output logic [10:0] peak_bin,
  output logic [16:0] peak_mag,
  output logic [21:0] ratio,
  output logic        detected
);

  // stages after the read: absolute, order, magnitude, pair, update
  localparam int UPDATE_STAGE = READ_LATENCY + 4;

  logic                      gated_clk;
  logic                      enable;
  logic                      active_q;
  logic                      issue_q;
  logic [UPDATE_STAGE:1]     pipe_q;
  logic [UPDATE_STAGE:0]     stage_valid;
  logic [9:0]                issue_word_q;
  logic [9:0]                update_word_q;
  logic [21:0]               threshold_q;
  logic [15:0]               absolute [4];
  logic [15:0]               absolute_q [4];
  logic [15:0]               larger_q [2];
  logic [14:0]               half_q [2];
  logic [15:0]               magnitude_q [2];
  logic                      odd_larger;
  logic [15:0]               pair_peak_q;
  logic                      pair_odd_q;
  logic [16:0]               pair_sum_q;
  logic [15:0]               peak_q;
  logic [10:0]               peak_bin_q;
  logic [27:0]               sum_q;
  logic                      scanned_q;
  logic                      sum_turn_q;
  logic                      log_in_valid;
  logic [27:0]               log_value;
  logic                      log_out_valid;
  logic [20:0]               log_result;
  logic                      log_sum_turn_q;
  logic [20:0]               log_peak_q;
  logic                      ratio_valid_q;
  logic [21:0]               ratio_q;
  logic                      detected_q;
  logic                      done_q;

  acq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign enable = start | active_q | done_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (ratio_valid_q) begin
      active_q <= 1'b0;
    end
  end

  // issue one accumulator word a cycle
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
      threshold_q <= threshold;
    end else if (issue_q) begin
      issue_word_q <= issue_word_q + 10'd1;
    end
  end

  assign acc_rd_en = issue_q;
  assign acc_rd_word = issue_word_q;

  assign stage_valid = {pipe_q, issue_q};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_q <= '0;
    end else begin
      pipe_q <= stage_valid[UPDATE_STAGE-1:0];
    end
  end

  // absolute values of i and q for both bins
  // magnitudes stay below 2^16, so the 17-bit fields of the result carry a zero on top
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      absolute[i] = (acc_rd_data[16*i +: 16] ^ {16{acc_rd_data[16*i+15]}}) + {15'd0, acc_rd_data[16*i+15]};
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      absolute_q[i] <= absolute[i];
    end
  end

  // larger and half the smaller
  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 2; n++) begin
      if (absolute_q[2*n] >= absolute_q[2*n+1]) begin
        larger_q[n] <= absolute_q[2*n];
        half_q[n] <= absolute_q[2*n+1][15:1];
      end else begin
        larger_q[n] <= absolute_q[2*n+1];
        half_q[n] <= absolute_q[2*n][15:1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 2; n++) begin
      magnitude_q[n] <= larger_q[n] + {1'b0, half_q[n]};
    end
  end

  // pair of bins, the even bin wins a tie
  assign odd_larger = magnitude_q[1] > magnitude_q[0];

  always_ff @(posedge gated_clk) begin
    pair_peak_q <= odd_larger ? magnitude_q[1] : magnitude_q[0];
    pair_odd_q <= odd_larger;
    pair_sum_q <= {1'b0, magnitude_q[0]} + {1'b0, magnitude_q[1]};
  end

  // running peak and sum, an earlier word wins a tie
  always_ff @(posedge gated_clk) begin
    if (start) begin
      update_word_q <= '0;
      peak_q <= '0;
      peak_bin_q <= '0;
      sum_q <= '0;
    end else if (stage_valid[UPDATE_STAGE]) begin
      update_word_q <= update_word_q + 10'd1;
      sum_q <= sum_q + {11'd0, pair_sum_q};
      if (pair_peak_q > peak_q) begin
        peak_q <= pair_peak_q;
        peak_bin_q <= {update_word_q, pair_odd_q};
      end
    end
  end

  // logarithms of peak, then sum
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scanned_q <= 1'b0;
      sum_turn_q <= 1'b0;
    end else begin
      scanned_q <= stage_valid[UPDATE_STAGE] & (&update_word_q);
      sum_turn_q <= scanned_q;
    end
  end

  assign log_in_valid = scanned_q | sum_turn_q;
  assign log_value = sum_turn_q ? sum_q : {12'd0, peak_q};

  acq_detector_log2 u_log2 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (log_in_valid),
    .value     (log_value),
    .out_valid (log_out_valid),
    .result    (log_result)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_sum_turn_q <= 1'b0;
      ratio_valid_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      if (log_out_valid) begin
        log_sum_turn_q <= ~log_sum_turn_q;
      end
      ratio_valid_q <= log_out_valid & log_sum_turn_q;
      done_q <= ratio_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (log_out_valid && !log_sum_turn_q) begin
      log_peak_q <= log_result;
    end
  end

  // peak over mean bin, in q5.16
  always_ff @(posedge gated_clk) begin
    if (log_out_valid && log_sum_turn_q) begin
      ratio_q <= {1'b0, log_peak_q} - {1'b0, log_result} + {6'd11, 16'd0};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ratio_valid_q) begin
      detected_q <= (peak_q != '0) && (signed'(ratio_q) >= signed'(threshold_q));
    end
  end

  assign done = done_q;
  assign peak_bin = peak_bin_q;
  assign peak_mag = {1'b0, peak_q};
  assign ratio = ratio_q;
  assign detected = detected_q;

  // usage checks
  a_start_idle : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !(active_q || done_q));

endmodule
