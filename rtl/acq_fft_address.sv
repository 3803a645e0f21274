module acq_fft_address (
  input  logic        forward,
  input  logic        multiply,
  input  logic [3:0]  pass,
  input  logic [10:0] count,
  output logic [1:0]  bank_a,
  output logic [1:0]  bank_b,
  output logic [8:0]  address_a,
  output logic [8:0]  address_b,
  output logic [9:0]  twiddle_index,
  output logic [8:0]  code_address,
  output logic [1:0]  code_lane
);

  logic [3:0]  reverse_pass;
  logic [3:0]  position;
  logic [3:0]  twiddle_shift;
  logic [10:0] low_mask;
  logic [10:0] high_mask;
  logic [10:0] spread;
  logic [10:0] point_a;
  logic [10:0] point_b;
  logic        parity;
  logic [10:0] reversed;

  // butterfly points: a zero inserted into the count at the pass bit
  always_comb begin
    reverse_pass = 4'd10 - pass;
    position = forward ? reverse_pass : pass;
    twiddle_shift = forward ? pass : reverse_pass;
    low_mask = (11'd1 << position) - 11'd1;
    high_mask = ~((11'd2 << position) - 11'd1);
    spread = (count & low_mask) | ({count[9:0], 1'b0} & high_mask);
    point_a = multiply ? count : spread;
    point_b = spread | (11'd1 << position);
  end

  // inserting a zero keeps the parity, so it comes straight from the count
  assign parity = ^count;

  assign bank_a = {point_a[10], parity};
  assign bank_b = {point_b[10], ~parity};
  assign address_a = point_a[9:1];
  assign address_b = point_b[9:1];

  assign twiddle_index = count[9:0] << twiddle_shift;

  // code spectrum word and lane of frequency bitrev(count)
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      reversed[i] = count[10 - i];
    end
  end

  assign code_address = reversed[10:2];
  assign code_lane = reversed[1:0];

endmodule
