`timescale 1ns/10ps

module reset_xprop_tb;

  localparam realtime CLK_HALF = 8.333 / 2;
  localparam realtime RING_HALF = 40.0 / 2;
  localparam realtime FE_HALF = 244.379 / 2;

  // counted in fe_clk edges, the slowest clock
  localparam int ARM_EDGES = 4;
  localparam int RELEASE_EDGES = 8;
  localparam int RUN_EDGES = 48;

  localparam int SHOWN_ERRORS = 8;
  localparam logic [63:0] STATUS_COMMAND = {4'd4, 60'd0};
  localparam logic [7:0] OTHER_NODE = 8'h42;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fe_rst_n = 1'b0;

  logic cm_cmd_valid = 1'b0;
  logic [63:0] cm_cmd_data = '0;
  logic cm_rsp_ready = 1'b1;
  logic [1:0] fe_i = 2'b00;
  logic [1:0] fe_q = 2'b00;
  logic [7:0] ring_in = '0;
  logic ring_in_frame = 1'b0;

  wire cm_cmd_ready;
  wire cm_rsp_valid;
  wire [63:0] cm_rsp_data;
  wire [7:0] ring_out;
  wire ring_out_frame;
  wire [9:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;
  always #(FE_HALF) fe_clk = ~fe_clk;

  acq_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .cm_cmd_valid(cm_cmd_valid),
    .cm_cmd_data(cm_cmd_data),
    .cm_cmd_ready(cm_cmd_ready),
    .cm_rsp_valid(cm_rsp_valid),
    .cm_rsp_data(cm_rsp_data),
    .cm_rsp_ready(cm_rsp_ready),
    .fe_clk(fe_clk),
    .fe_rst_n(fe_rst_n),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // control outputs, and data outputs while their valid is 1
  // scan_out is left out, because in functional mode it shows the last flop of each chain,
  // often a data register without reset.
  bit armed = 1'b0;
  int samples = 0;
  int unknown = 0;
  int failures = 0;
  int responses = 0;
  int forwarded = 0;

  task automatic judge(input string name, input logic [63:0] value, input int width);
    string shown;
    if ($isunknown(value)) begin
      unknown++;
      case (width)
        1: shown = $sformatf("%b", value[0]);
        8: shown = $sformatf("%h", value[7:0]);
        default: shown = $sformatf("%h", value);
      endcase
      if (unknown <= SHOWN_ERRORS) $display("%t: %s is %s", $realtime, name, shown);
    end
  endtask

  always @(negedge clk) begin
    if (armed) begin
      samples++;
      judge("cm_cmd_ready", 64'(cm_cmd_ready), 1);
      judge("cm_rsp_valid", 64'(cm_rsp_valid), 1);
      judge("ring_out_frame", 64'(ring_out_frame), 1);
      if (cm_rsp_valid === 1'b1) judge("cm_rsp_data", cm_rsp_data, 64);
      if (ring_out_frame === 1'b1) judge("ring_out", 64'(ring_out), 8);
      if (cm_rsp_valid === 1'b1 && cm_rsp_ready) begin
        responses++;
        $display("%t: response %h", $realtime, cm_rsp_data);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (armed && ring_out_frame === 1'b1) forwarded++;
  end

  // known samples that change at every fe_clk edge
  always @(negedge fe_clk) begin
    {fe_q, fe_i} <= {fe_q, fe_i} + 4'd5;
  end

  task automatic send_command(input logic [63:0] beat);
    int waited;
    @(negedge clk);
    cm_cmd_valid = 1'b1;
    cm_cmd_data = beat;
    waited = 0;
    while (cm_cmd_ready !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (cm_cmd_ready !== 1'b1) begin
      $display("%t: no command taken in %0d cycles", $realtime, waited);
      failures++;
    end else begin
      @(negedge clk);
    end
    cm_cmd_valid = 1'b0;
  endtask

  // a frame for another node, forwarded and ignored
  task automatic send_frame();
    logic [7:0] frame [6] = '{OTHER_NODE, 8'd0, 8'd1, 8'd0, 8'h5a, 8'ha5};
    @(negedge ring_clk);
    for (int k = 0; k < 6; k++) begin
      ring_in_frame = 1'b1;
      ring_in = frame[k];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in = '0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // resets asserted from the start, with every clock running
    repeat (ARM_EDGES) @(posedge fe_clk);
    armed = 1'b1;
    repeat (RELEASE_EDGES - ARM_EDGES) @(posedge fe_clk);

    // released away from every clock edge
    #3;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    $display("%t: resets released", $realtime);

    fork
      send_command(STATUS_COMMAND);
      send_frame();
    join
    repeat (RUN_EDGES) @(posedge fe_clk);

    if (responses != 1) begin
      $display("responses %0d, expected 1", responses);
      failures++;
    end
    if (forwarded != 6) begin
      $display("frame cycles forwarded %0d, expected 6", forwarded);
      failures++;
    end
    $display("samples %0d, unknown %0d, other failures %0d", samples, unknown, failures);
    if (samples == 0 || unknown > 0 || failures > 0) $fatal(1, "XPROP FAIL");
    $display("XPROP PASS: %0d clk cycles, no control output unknown", samples);
    $finish;
  end

endmodule
