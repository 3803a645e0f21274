module acq_resampler #(
  parameter int TAPS = 6,
  parameter int READ_LATENCY = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [39:0]  pos_start,
  input  logic [39:0]  step,
  input  logic [31:0]  carrier,
  input  logic         nco_clear,
  input  logic [11:0]  base_word,
  output logic         rd_en,
  output logic [11:0]  rd_word,
  input  logic [255:0] pair_data,
  output logic         ld_valid,
  output logic [10:0]  ld_index,
  output logic [31:0]  ld_data,
  output logic         done
);

  localparam int OFFSET = (TAPS - 1) >> 1;
  localparam int DELAY = READ_LATENCY + 1;
  localparam int SPILL_BITS = 4 * (TAPS - 1);

  function automatic int sample_value(int code);
    case (code)
      0: return 1;
      1: return 3;
      2: return -1;
      default: return -3;
    endcase
  endfunction

  function automatic logic signed [5:0] cosine(logic [3:0] index);
    case (index)
      4'd0: return 6'sd24;
      4'd1: return 6'sd22;
      4'd2: return 6'sd17;
      4'd3: return 6'sd9;
      4'd4: return 6'sd0;
      4'd5: return -6'sd9;
      4'd6: return -6'sd17;
      4'd7: return -6'sd22;
      4'd8: return -6'sd24;
      4'd9: return -6'sd22;
      4'd10: return -6'sd17;
      4'd11: return -6'sd9;
      4'd12: return 6'sd0;
      4'd13: return 6'sd9;
      4'd14: return 6'sd17;
      default: return 6'sd22;
    endcase
  endfunction

  // largest filter output magnitude over all phases and samples
  function automatic int filter_limit();
    int peak = 0;
    for (int phase = 0; phase < 16; phase++) begin
      int total = 0;
      for (int k = 0; k < TAPS; k++) begin
        int coeff = acq_filter_pkg::filter_coeff(TAPS, phase, k);
        total += (coeff < 0) ? -coeff : coeff;
      end
      if (total > peak) begin
        peak = total;
      end
    end
    return 3 * peak;
  endfunction

  // largest |cos| + |sin| of the carrier table
  function automatic int rotation_limit();
    int peak = 0;
    for (int index = 0; index < 16; index++) begin
      int c = int'(cosine(4'(index)));
      int s = int'(cosine(4'(index - 4)));
      int total = ((c < 0) ? -c : c) + ((s < 0) ? -s : s);
      if (total > peak) begin
        peak = total;
      end
    end
    return peak;
  endfunction

  // the filter sum is always even (odd samples, taps summing to 256), so halves are carried after it
  localparam int SUM_LIMIT = filter_limit();
  localparam int SUM_WIDTH = $clog2(SUM_LIMIT + 1) + 1;
  localparam int HALF_WIDTH = SUM_WIDTH - 1;
  localparam int MIX_LIMIT = rotation_limit() * (SUM_LIMIT / 2);
  localparam int MIX_WIDTH = $clog2(MIX_LIMIT + 1) + 1;

  function automatic logic [15:0] saturate(logic signed [MIX_WIDTH-1:0] half);
    if (half > 16383) begin
      return 16'h7fff;
    end
    if (half < -16384) begin
      return 16'h8000;
    end
    return {15'(half), 1'b0};
  endfunction

  logic                           gated_clk;
  logic                           active;

  logic                           issuing_q;
  logic [10:0]                    count_q;
  logic [39:0]                    step_q;
  logic [31:0]                    carrier_q;
  logic [11:0]                    base_minus_one_q;
  logic [39:0]                    addend_a;
  logic [39:0]                    addend_b;
  logic [39:0]                    position_next;
  logic [39:0]                    position_q;

  logic                           borrow;
  logic [11:0]                    word_next;
  logic [11:0]                    word_q;
  logic [DELAY:0]                 read_valid_q;
  logic [1:0]                     select_q [1:DELAY];
  logic [3:0]                     offset_q [DELAY+1];
  logic [3:0]                     phase_q [DELAY+1];

  logic [255:0]                   pair_q;
  logic [63:0]                    first_word;
  logic [SPILL_BITS-1:0]          spill;
  logic [64+SPILL_BITS-1:0]       joined;
  logic [4*TAPS-1:0]              window_next;
  logic                           window_valid_q;
  logic [4*TAPS-1:0]              window_q;
  logic [3:0]                     window_phase_q;

  logic signed [SUM_WIDTH-1:0]    term_i [TAPS];
  logic signed [SUM_WIDTH-1:0]    term_q [TAPS];
  logic signed [SUM_WIDTH-1:0]    sum_i;
  logic signed [SUM_WIDTH-1:0]    sum_q;
  logic                           filter_valid_q;
  logic signed [HALF_WIDTH-1:0]   filter_i_q;
  logic signed [HALF_WIDTH-1:0]   filter_q_q;

  logic [31:0]                    theta_next;
  logic [31:0]                    theta_q;
  logic signed [5:0]              cosine_q;
  logic signed [5:0]              sine_q;

  logic signed [MIX_WIDTH-1:0]    mix_i;
  logic signed [MIX_WIDTH-1:0]    mix_q;

  logic                           ld_valid_q;
  logic [10:0]                    ld_index_q;
  logic                           done_q;

  // clock gate
  assign active = issuing_q | (|read_valid_q) | window_valid_q | filter_valid_q | ld_valid_q | done_q;

  acq_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (start | active),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // period control
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_q <= 1'b0;
      count_q <= '0;
    end else if (start) begin
      issuing_q <= 1'b1;
      count_q <= '0;
    end else if (issuing_q) begin
      issuing_q <= (count_q != 11'd2047);
      count_q <= count_q + 11'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      step_q <= step;
      carrier_q <= carrier;
      base_minus_one_q <= base_word - 12'd1;
    end
  end

  // position accumulator
  // the reload selects on issuing_q, not start, to keep the start port out of the adder path
  assign addend_a = issuing_q ? position_q : pos_start;
  assign addend_b = issuing_q ? step_q : '0;

  acq_resampler_adder #(
    .WIDTH(40)
  ) u_position_adder (
    .a  (addend_a),
    .b  (addend_b),
    .sum(position_next)
  );

  always_ff @(posedge gated_clk) begin
    position_q <= position_next;
  end

  // snapshot word request
  assign borrow = position_q[27:24] < 4'(OFFSET);
  assign word_next = base_minus_one_q + position_q[39:28] + {11'd0, !borrow};

  always_ff @(posedge gated_clk) begin
    word_q <= word_next;
    select_q[1] <= word_q[1:0];
    offset_q[0] <= 4'(position_q[27:24] - OFFSET);
    phase_q[0] <= position_q[23:20];
    for (int j = 1; j <= DELAY; j++) begin
      offset_q[j] <= offset_q[j-1];
      phase_q[j] <= phase_q[j-1];
    end
    for (int j = 2; j <= DELAY; j++) begin
      select_q[j] <= select_q[j-1];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[DELAY-1:0], issuing_q};
    end
  end

  assign rd_en = read_valid_q[0];
  assign rd_word = word_q;

  // pair data capture
  always_ff @(posedge gated_clk) begin
    pair_q <= pair_data;
  end

  // window select
  assign first_word = pair_q[64*select_q[DELAY] +: 64];
  assign spill = pair_q[64*(2'(select_q[DELAY] + 2'd1)) +: SPILL_BITS];
  assign joined = {spill, first_word};

  for (genvar k = 0; k < TAPS; k++) begin : window_tap
    assign window_next[4*k +: 4] = joined[4*(offset_q[DELAY] + k) +: 4];
  end

  always_ff @(posedge gated_clk) begin
    window_q <= window_next;
    window_phase_q <= phase_q[DELAY];
  end

  // polyphase filter
  for (genvar k = 0; k < TAPS; k++) begin : filter_tap
    logic signed [SUM_WIDTH-1:0] product [64];

    for (genvar entry = 0; entry < 64; entry++) begin : table_entry
      assign product[entry] = SUM_WIDTH'(acq_filter_pkg::filter_coeff(TAPS, entry >> 2, k) * sample_value(entry & 3));
    end

    assign term_i[k] = product[{window_phase_q, window_q[4*k +: 2]}];
    assign term_q[k] = product[{window_phase_q, window_q[4*k+2 +: 2]}];
  end

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int k = 0; k < TAPS; k++) begin
      sum_i += term_i[k];
      sum_q += term_q[k];
    end
  end

  always_ff @(posedge gated_clk) begin
    filter_i_q <= sum_i[SUM_WIDTH-1:1];
    filter_q_q <= sum_q[SUM_WIDTH-1:1];
  end

  // carrier nco, stepped with the window stage so its table output meets the filter sum
  acq_resampler_adder #(
    .WIDTH(32)
  ) u_theta_adder (
    .a  (theta_q),
    .b  (carrier_q),
    .sum(theta_next)
  );

  always_ff @(posedge gated_clk) begin
    if (start & nco_clear) begin
      theta_q <= '0;
    end else if (window_valid_q) begin
      theta_q <= theta_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    cosine_q <= cosine(theta_q[31:28]);
    sine_q <= cosine(theta_q[31:28] - 4'd4);
  end

  // carrier wipe-off
  assign mix_i = filter_i_q * cosine_q + filter_q_q * sine_q;
  assign mix_q = filter_q_q * cosine_q - filter_i_q * sine_q;

  if (2 * MIX_LIMIT > 32767) begin : clamp
    logic [31:0] ld_data_q;

    always_ff @(posedge gated_clk) begin
      ld_data_q <= {saturate(mix_q), saturate(mix_i)};
    end

    assign ld_data = ld_data_q;
  end else begin : exact
    logic [14:0] out_i_q;
    logic [14:0] out_q_q;

    always_ff @(posedge gated_clk) begin
      out_i_q <= 15'(mix_i);
      out_q_q <= 15'(mix_q);
    end

    assign ld_data = {out_q_q, 1'b0, out_i_q, 1'b0};
  end

  // stage valids and output index
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid_q <= 1'b0;
      filter_valid_q <= 1'b0;
      ld_valid_q <= 1'b0;
      ld_index_q <= '0;
      done_q <= 1'b0;
    end else begin
      window_valid_q <= read_valid_q[DELAY];
      filter_valid_q <= window_valid_q;
      ld_valid_q <= filter_valid_q;
      ld_index_q <= start ? 11'd0 : ld_index_q + {10'd0, ld_valid_q};
      done_q <= ld_valid_q & (&ld_index_q);
    end
  end

  assign ld_valid = ld_valid_q;
  assign ld_index = ld_index_q;
  assign done = done_q;

endmodule
