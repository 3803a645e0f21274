module acq_detector_log2 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [27:0] value,
  output logic        out_valid,
  output logic [20:0] result
);

  logic [5:1]  valid_q;
  logic [4:0]  lead;
  logic [4:0]  lead_q [1:4];
  logic [26:0] value_q;
  logic [27:0] normalized;
  logic [15:0] fraction_q;
  logic [7:0]  alpha;
  logic [8:0]  beta;
  logic [8:0]  beta_q [3:4];
  logic [18:0] part_high_q;
  logic [19:0] part_low;
  logic [15:0] part_low_q;
  logic [18:0] product;
  logic [15:0] slope_q;
  logic [20:0] result_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:1], in_valid};
    end
  end

  // leading one, zero gives index 0 and fraction 0
  always_comb begin
    lead = '0;
    for (int i = 1; i < 28; i++) begin
      if (value[i]) begin
        lead = i[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    lead_q[1] <= lead;
    value_q <= value[26:0];
  end

  // fraction below the leading one, left aligned and truncated to 16 bits
  assign normalized = {1'b0, value_q} << (5'd27 - lead_q[1]);

  always_ff @(posedge clk) begin
    lead_q[2] <= lead_q[1];
    fraction_q <= normalized[26:11];
  end

  // segment coefficients, Table 3.3 of "A Logarithmic Arithmetic Unit Design
  // for Mobile 3D Graphics System", Section 3.2
  always_comb begin
    case (fraction_q[15:13])
      3'd0: alpha = 8'd175;
      3'd1: alpha = 8'd155;
      3'd2: alpha = 8'd142;
      3'd3: alpha = 8'd129;
      3'd4: alpha = 8'd119;
      3'd5: alpha = 8'd110;
      3'd6: alpha = 8'd102;
      default: alpha = 8'd95;
    endcase
  end

  always_comb begin
    case (fraction_q[15:13])
      3'd0: beta = 9'd0;
      3'd1: beta = 9'd20;
      3'd2: beta = 9'd46;
      3'd3: beta = 9'd84;
      3'd4: beta = 9'd123;
      3'd5: beta = 9'd167;
      3'd6: beta = 9'd215;
      default: beta = 9'd264;
    endcase
  end

  // slope product in two halves of the coefficient, scaled by 1/16
  // a coefficient meets only fractions of its own segment, so the product stays
  // below 2^23 and the high half below 2^19
  assign part_low = alpha[3:0] * fraction_q;
  always_ff @(posedge clk) begin
    lead_q[3] <= lead_q[2];
    beta_q[3] <= beta;
    part_high_q <= alpha[7:4] * fraction_q;
    part_low_q <= part_low[19:4];
  end

  assign product = part_high_q + {3'd0, part_low_q};

  always_ff @(posedge clk) begin
    lead_q[4] <= lead_q[3];
    beta_q[4] <= beta_q[3];
    slope_q <= product[18:3];
  end

  always_ff @(posedge clk) begin
    result_q <= {lead_q[4], 16'd0} + {5'd0, slope_q} + {6'd0, beta_q[4], 6'd0};
  end

  assign out_valid = valid_q[5];
  assign result = result_q;

endmodule
