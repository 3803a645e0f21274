// Unit bench of the resampler's 40-bit parallel-prefix adder (specification, section Resampler):
// every carry chain, that is a generate at bit j followed by propagates up to bit k, for all
// 0 <= j < k <= 39, the same chains with the carry killed at the top, and random operands.
// Each sum is compared with the + operator. A dropped generate or propagate term of the prefix tree
// shows only on a chain that crosses it, which the locked bench's positions may never form.
`timescale 1ns/1ps
module adder_tb;
  localparam int WIDTH = 40;
  localparam int RANDOM = 20000;

  logic [WIDTH-1:0] a, b, sum;
  int errors = 0;
  int vectors = 0;

  acq_resampler_adder #(.WIDTH(WIDTH)) dut (.a(a), .b(b), .sum(sum));

  task automatic check(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y);
    logic [WIDTH-1:0] expected;
    a = x;
    b = y;
    #1;
    expected = x + y;
    vectors++;
    if (sum !== expected) begin
      errors++;
      if (errors <= 10) $display("ERROR a %010h b %010h sum %010h expected %010h", x, y, sum, expected);
    end
  endtask

  initial begin
    int unsigned seed;
    logic [WIDTH-1:0] chain;
    seed = 1;
    for (int j = 0; j < WIDTH; j++) begin
      for (int k = j + 1; k <= WIDTH; k++) begin
        // generate at j, propagate from j+1 to k-1
        chain = '0;
        for (int m = j + 1; m < k; m++) chain[m] = 1'b1;
        check(chain | (WIDTH'(1) << j), WIDTH'(1) << j);
        check(WIDTH'(1) << j, chain | (WIDTH'(1) << j));
        // the same with propagates on both operands' sides
        check(chain | (WIDTH'(1) << j), (WIDTH'(1) << j) | (~chain & ~(WIDTH'(1) << j) & ((WIDTH'(1) << k) - 1)));
      end
    end
    for (int n = 0; n < RANDOM; n++) begin
      check({$urandom(seed), $urandom()} , {$urandom(), $urandom()});
    end
    if (errors == 0) $display("ADDER PASS %0d vectors", vectors);
    else $display("ADDER FAIL %0d of %0d vectors", errors, vectors);
    $finish;
  end
endmodule
