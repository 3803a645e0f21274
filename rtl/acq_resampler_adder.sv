module acq_resampler_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  // bit generate and propagate
  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  // kogge-stone prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : prefix
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : node
      if (i < SPAN) begin : pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end else begin : merge
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-SPAN]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
      end
    end
  end

  // sum
  assign sum[0] = propagate_bits[0][0];
  assign sum[WIDTH-1:1] = propagate_bits[0][WIDTH-1:1] ^ generate_bits[LEVELS][WIDTH-2:0];

endmodule
