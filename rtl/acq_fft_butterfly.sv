module acq_fft_butterfly (
  input  logic        clk,
  input  logic        forward,
  input  logic        multiply,
  input  logic        half,
  input  logic        twiddle_high,
  input  logic [1:0]  code_lane,
  input  logic [31:0] point_a,
  input  logic [31:0] point_b,
  input  logic [31:0] twiddle,
  input  logic [63:0] code,
  output logic [31:0] result_a,
  output logic [31:0] result_b
);

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_source;
  logic signed [15:0] twiddle_im;
  logic [15:0]        lane;
  logic signed [7:0]  code_re;
  logic signed [7:0]  code_im;

  logic signed [16:0] operand_re;
  logic signed [16:0] operand_im;
  logic signed [16:0] base_re;
  logic signed [16:0] base_im;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;

  logic signed [16:0] operand_re_q;
  logic signed [16:0] operand_im_q;
  logic signed [15:0] weight_re_q;
  logic signed [15:0] weight_im_q;
  logic signed [16:0] base_re_q;
  logic signed [16:0] base_im_q;
  logic               forward_q;
  logic               multiply_q;
  logic               half_q;

  logic signed [25:0] operand_re_wide;
  logic signed [25:0] operand_im_wide;
  logic signed [25:0] weight_re_high;
  logic signed [25:0] weight_re_low;
  logic signed [25:0] weight_im_high;
  logic signed [25:0] weight_im_low;

  logic signed [25:0] partial_re_high_q;
  logic signed [25:0] partial_re_low_q;
  logic signed [25:0] partial_im_high_q;
  logic signed [25:0] partial_im_low_q;
  logic signed [16:0] base_re_m1_q;
  logic signed [16:0] base_im_m1_q;
  logic               forward_m1_q;
  logic               multiply_m1_q;
  logic               half_m1_q;

  logic signed [34:0] product_re_q;
  logic signed [34:0] product_im_q;
  logic signed [16:0] base_re_m2_q;
  logic signed [16:0] base_im_m2_q;
  logic               forward_m2_q;
  logic               multiply_m2_q;
  logic               half_m2_q;

  logic signed [34:0] offset_a_re;
  logic signed [34:0] offset_a_im;
  logic signed [34:0] offset_b;
  logic signed [34:0] sum_a_re;
  logic signed [34:0] sum_a_im;
  logic signed [34:0] sum_b_re;
  logic signed [34:0] sum_b_im;
  logic [4:0]         shift_a;
  logic [4:0]         shift_b;

  assign a_re = point_a[15:0];
  assign a_im = point_a[31:16];
  assign b_re = point_b[15:0];
  assign b_im = point_b[31:16];

  // twiddle symmetry and conjugate need one 16-bit wrapping negation at most
  assign twiddle_re = twiddle_high ? twiddle[31:16] : twiddle[15:0];
  assign twiddle_source = twiddle_high ? twiddle[15:0] : twiddle[31:16];
  assign twiddle_im = (forward ^ twiddle_high) ? twiddle_source : -twiddle_source;

  // code lane
  always_comb begin
    case (code_lane)
      2'd1: lane = code[31:16];
      2'd2: lane = code[47:32];
      2'd3: lane = code[63:48];
      default: lane = code[15:0];
    endcase
  end

  assign code_re = lane[7:0];
  assign code_im = lane[15:8];

  // operand select
  // the base is A' before its shift, with the round-half-up increment already added.
  always_comb begin
    if (multiply) begin
      operand_re = 17'(a_re);
      operand_im = 17'(a_im);
      base_re = '0;
      base_im = '0;
      weight_re = 16'(code_re);
      weight_im = -16'(code_im);
    end else if (forward) begin
      operand_re = 17'(a_re) - 17'(b_re);
      operand_im = 17'(a_im) - 17'(b_im);
      base_re = 17'(a_re) + 17'(b_re) + 17'(half);
      base_im = 17'(a_im) + 17'(b_im) + 17'(half);
      weight_re = twiddle_re;
      weight_im = twiddle_im;
    end else begin
      operand_re = 17'(b_re);
      operand_im = 17'(b_im);
      base_re = 17'(a_re) + 17'(half);
      base_im = 17'(a_im) + 17'(half);
      weight_re = twiddle_re;
      weight_im = twiddle_im;
    end
  end

  always_ff @(posedge clk) begin
    operand_re_q <= operand_re;
    operand_im_q <= operand_im;
    weight_re_q <= weight_re;
    weight_im_q <= weight_im;
    base_re_q <= base_re;
    base_im_q <= base_im;
    forward_q <= forward;
    multiply_q <= multiply;
    half_q <= half;
  end

  // multiply stage 1, partial products by weight byte
  assign operand_re_wide = 26'(operand_re_q);
  assign operand_im_wide = 26'(operand_im_q);
  assign weight_re_high = 26'(signed'(weight_re_q[15:8]));
  assign weight_re_low = 26'({1'b0, weight_re_q[7:0]});
  assign weight_im_high = 26'(signed'(weight_im_q[15:8]));
  assign weight_im_low = 26'({1'b0, weight_im_q[7:0]});

  always_ff @(posedge clk) begin
    partial_re_high_q <= operand_re_wide * weight_re_high - operand_im_wide * weight_im_high;
    partial_re_low_q <= operand_re_wide * weight_re_low - operand_im_wide * weight_im_low;
    partial_im_high_q <= operand_re_wide * weight_im_high + operand_im_wide * weight_re_high;
    partial_im_low_q <= operand_re_wide * weight_im_low + operand_im_wide * weight_re_low;
    base_re_m1_q <= base_re_q;
    base_im_m1_q <= base_im_q;
    forward_m1_q <= forward_q;
    multiply_m1_q <= multiply_q;
    half_m1_q <= half_q;
  end

  // multiply stage 2, complex product
  always_ff @(posedge clk) begin
    product_re_q <= (35'(partial_re_high_q) <<< 8) + 35'(partial_re_low_q);
    product_im_q <= (35'(partial_im_high_q) <<< 8) + 35'(partial_im_low_q);
    base_re_m2_q <= base_re_m1_q;
    base_im_m2_q <= base_im_m1_q;
    forward_m2_q <= forward_m1_q;
    multiply_m2_q <= multiply_m1_q;
    half_m2_q <= half_m1_q;
  end

  // multiply stage 3, butterfly sums, rounding and saturation
  always_comb begin
    if (multiply_m2_q) begin
      offset_a_re = 35'sd32;
      offset_a_im = 35'sd32;
    end else if (forward_m2_q) begin
      offset_a_re = 35'(base_re_m2_q);
      offset_a_im = 35'(base_im_m2_q);
    end else begin
      offset_a_re = {{3{base_re_m2_q[16]}}, base_re_m2_q, ~half_m2_q, 14'd0};
      offset_a_im = {{3{base_im_m2_q[16]}}, base_im_m2_q, ~half_m2_q, 14'd0};
    end
    offset_b = half_m2_q ? 35'sd32768 : 35'sd16384;
  end

  always_comb begin
    if (forward_m2_q) begin
      sum_a_re = offset_a_re;
      sum_a_im = offset_a_im;
      sum_b_re = offset_b + product_re_q;
      sum_b_im = offset_b + product_im_q;
    end else begin
      sum_a_re = offset_a_re + product_re_q;
      sum_a_im = offset_a_im + product_im_q;
      sum_b_re = offset_a_re - product_re_q;
      sum_b_im = offset_a_im - product_im_q;
    end
  end

  always_comb begin
    if (multiply_m2_q) begin
      shift_a = 5'd6;
    end else if (forward_m2_q) begin
      shift_a = {4'd0, half_m2_q};
    end else begin
      shift_a = 5'd15 + {4'd0, half_m2_q};
    end
    shift_b = 5'd15 + {4'd0, half_m2_q};
  end

  always_ff @(posedge clk) begin
    result_a <= {saturate(sum_a_im >>> shift_a), saturate(sum_a_re >>> shift_a)};
    result_b <= {saturate(sum_b_im >>> shift_b), saturate(sum_b_re >>> shift_b)};
  end

  function automatic logic [15:0] saturate(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return 16'h7fff;
    end
    if (value < -35'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
