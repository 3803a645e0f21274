`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int MARKER_LENGTH = 8;
  localparam logic [MARKER_LENGTH-1:0] MARKER = 8'b1111_1000;
  localparam int SLACK = 16;
  localparam int SHOWN_ERRORS = 4;

  logic shift_clock = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;
  wire cm_cmd_ready;
  wire cm_rsp_valid;
  wire [63:0] cm_rsp_data;
  wire [7:0] ring_out;
  wire ring_out_frame;

  // shift mode: every clock at 25 MHz, in phase, resets released
  always #20 shift_clock = ~shift_clock;

  acq_engine dut (
    .clk(shift_clock),
    .rst_n(1'b1),
    .cm_cmd_valid(1'b0),
    .cm_cmd_data(64'd0),
    .cm_cmd_ready(cm_cmd_ready),
    .cm_rsp_valid(cm_rsp_valid),
    .cm_rsp_data(cm_rsp_data),
    .cm_rsp_ready(1'b1),
    .fe_clk(shift_clock),
    .fe_rst_n(1'b1),
    .fe_i(2'b00),
    .fe_q(2'b00),
    .ring_clk(shift_clock),
    .ring_rst_n(1'b1),
    .ring_in(8'd0),
    .ring_in_frame(1'b0),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  string clock_name [CHAINS];
  int longest;
  int edges;
  logic captured [CHAINS][];

  // chain list of the layout
  task automatic read_chains(input string path);
    int file;
    string line;
    string header;
    string clock;
    string first;
    string last;
    int chain;
    int count;
    int flops;
    bit listed [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain list %s", path);
    if ($fgets(header, file) == 0 || header.substr(0, 4) != "chain") begin
      $fatal(1, "%s has no header line", path);
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%d %s %d %s %s", chain, clock, count, first, last) != 5 ||
          chain < 0 || chain >= CHAINS || count < 1 || listed[chain]) begin
        $fatal(1, "unparsed line in %s: %s", path, line);
      end
      listed[chain] = 1'b1;
      length[chain] = count;
      clock_name[chain] = clock;
    end
    $fclose(file);

    flops = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c]) $fatal(1, "chain %0d is missing from %s", c, path);
      flops += length[c];
      if (length[c] > longest) longest = length[c];
    end
    $display("chain list %s: %0d chains, %0d flops", path, CHAINS, flops);
  endtask

  // 0011 repeated, with the marker entering once the chain is full
  function automatic logic stream_bit(input int chain, input int index);
    if (index >= length[chain] && index < length[chain] + MARKER_LENGTH) begin
      return MARKER[MARKER_LENGTH - 1 - (index - length[chain])];
    end
    return (index % 4) >= 2;
  endfunction

  function automatic int first_run(input logic bits [], input int from, input int stop);
    for (int k = from; k + 2 <= stop; k++) begin
      if (bits[k] === 1'b1 && bits[k + 1] === 1'b1 && bits[k + 2] === 1'b1) return k;
    end
    return -1;
  endfunction

  initial begin
    string chain_list;
    int failed;
    logic expected;
    logic stream [];

    if (!$value$plusargs("chains=%s", chain_list)) $fatal(1, "no +chains=FILE given");
    read_chains(chain_list);
    edges = 2 * longest + MARKER_LENGTH + SLACK;
    for (int c = 0; c < CHAINS; c++) begin
      captured[c] = new[edges + 1];
    end

    // shift: scan_in changes and scan_out is sampled at the falling edge
    for (int c = 0; c < CHAINS; c++) scan_in[c] = stream_bit(c, 0);
    for (int e = 1; e <= edges; e++) begin
      @(negedge shift_clock);
      for (int c = 0; c < CHAINS; c++) begin
        captured[c][e] = scan_out[c];
        scan_in[c] = stream_bit(c, e);
      end
    end

    // compare every bit out after exactly the chain length, and find the marker
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int errors;
      int checked;
      int start;
      int seen;
      int measured;

      stream = new[edges + 1];
      for (int k = 0; k <= edges; k++) stream[k] = stream_bit(c, k);
      start = first_run(stream, 0, edges);
      seen = first_run(captured[c], 1, edges);
      measured = seen < 0 ? -1 : seen - start;

      errors = 0;
      checked = 0;
      for (int e = length[c]; e <= edges; e++) begin
        expected = stream[e - length[c]];
        checked++;
        if (captured[c][e] !== expected) begin
          errors++;
          if (errors <= SHOWN_ERRORS) begin
            $display("chain %0d edge %0d: scan_out %b, expected %b", c, e, captured[c][e], expected);
          end
        end
      end

      if (errors > 0 || measured != length[c]) failed++;
      $display("chain %0d %s length %0d measured %0s checked %0d errors %0d%s", c, clock_name[c],
               length[c], measured < 0 ? "none" : $sformatf("%0d", measured), checked, errors,
               (errors > 0 || measured != length[c]) ? " FAIL" : "");
    end

    if (failed > 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS: %0d chains, %0d shift edges", CHAINS, edges);
    $finish;
  end

endmodule
