`timescale 1ns / 1ps

module acq_engine_tb;

  // case files and their layout
  localparam int STREAM_WORDS = 4096;
  localparam int FRAME_COUNT = 1553;
  localparam int FRAME_TWIDDLE = 0;
  localparam int FRAME_CODE = 512;
  localparam int FRAME_CODE_FULLSCALE = 1024;
  localparam int FRAME_THRESHOLD_WEAK = 1536;
  localparam int FRAME_SECONDARY_NH20 = 1537;
  localparam int FRAME_THRESHOLD_DEFAULT = 1538;
  localparam int FRAME_THRESHOLD_MAX = 1539;
  localparam int FRAME_THRESHOLD_ZERO = 1540;
  localparam int FRAME_TWIDDLE_GARBAGE = 1541;
  localparam int FRAME_CODE_GARBAGE = 1542;
  localparam int FRAME_SECONDARY_GARBAGE = 1543;
  localparam int FRAME_MALFORMED_FIRST = 1544;
  localparam int FRAME_SETTINGS_LONG = 1544;
  localparam int FRAME_MALFORMED_LAST = 1549;
  localparam int FRAME_OTHER_NODE = 1550;
  localparam int FRAME_HEADER_ONLY = 1551;
  localparam int FRAME_CODE_ADDRESS = 1552;
  localparam int SEARCH_LINES = 20;
  localparam int SEARCH_COUNT = 8;
  localparam int COMMAND_COUNT = 32;

  localparam int SEARCH_WEAK_ONE = 0;
  localparam int SEARCH_WEAK_FIFTEEN = 1;
  localparam int SEARCH_WEAK_FOUR = 2;
  localparam int SEARCH_DRIFT = 3;
  localparam int SEARCH_FULLSCALE = 4;
  localparam int SEARCH_WEAK2 = 5;
  localparam int SEARCH_ROTATED = 6;
  localparam int SEARCH_UPPER = 7;

  // signal truth used to judge detection
  localparam int WEAK_BIN = 618;
  localparam int WEAK2_BIN = 300;
  localparam int UPPER_BIN = 1730;

  // responses
  localparam logic [3:0] RSP_CAPTURE_DONE = 4'd1;
  localparam logic [3:0] RSP_FROZEN = 4'd2;
  localparam logic [3:0] RSP_HYPOTHESIS = 4'd3;
  localparam logic [3:0] RSP_STATUS = 4'd4;
  localparam logic [3:0] RSP_ERROR = 4'd14;
  localparam logic [63:0] ALL = '1;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cm_cmd_valid = 1'b0;
  logic [63:0] cm_cmd_data = '0;
  logic cm_cmd_ready;
  logic cm_rsp_valid;
  logic [63:0] cm_rsp_data;
  logic cm_rsp_ready = 1'b0;
  logic fe_clk = 1'b0;
  logic fe_rst_n = 1'b1;
  logic [1:0] fe_i = '0;
  logic [1:0] fe_q = '0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [63:0] stream_weak [STREAM_WORDS];
  logic [63:0] stream_strong [STREAM_WORDS];
  logic [63:0] stream_weak2 [STREAM_WORDS];
  logic [63:0] stream_weak3 [STREAM_WORDS];
  logic [103:0] frames [FRAME_COUNT];
  logic [63:0] searches [SEARCH_COUNT * SEARCH_LINES];
  logic [63:0] commands [2 * COMMAND_COUNT];

  string test_name;
  int errors = 0;
  int stream_select = 0;
  real clk_half = 4.1665;
  real fe_half = 8.0;
  real ring_half = 20.0;
  real watchdog_ns = 5.0e6;
  bit clocks_running = 1'b0;
  longint cycle = 0;
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endtask

  // clocks
  initial begin
    wait (clocks_running);
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    wait (clocks_running);
    #(ring_half / 3.0);
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  initial begin
    wait (clocks_running);
    #(fe_half / 5.0);
    forever #(fe_half) fe_clk = ~fe_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    wait (clocks_running);
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // sample stream
  // sample 0 is the one registered by the first fe_clk edge after the synchronized release, so it is
  // driven at the second edge after fe_rst_n is seen high
  int fe_next = 0;
  bit fe_reset_request = 1'b0;
  bit fe_release_request = 1'b0;

  function automatic logic [3:0] stream_nibble(input int sample);
    logic [63:0] word;
    int index;
    index = (sample >>> 4) & (STREAM_WORDS - 1);
    case (stream_select)
      1: word = stream_strong[index];
      2: word = stream_weak2[index];
      3: word = stream_weak3[index];
      default: word = stream_weak[index];
    endcase
    return word[4 * (sample & 15) +: 4];
  endfunction

  always @(posedge fe_clk) begin
    logic [3:0] nibble;
    int sample;
    sample = fe_next;
    if (fe_reset_request) begin
      fe_rst_n <= 1'b0;
      fe_reset_request = 1'b0;
    end
    if (fe_release_request) begin
      fe_rst_n <= 1'b1;
      fe_release_request = 1'b0;
      sample = -2;
    end
    nibble = stream_nibble(sample);
    fe_i <= nibble[1:0];
    fe_q <= nibble[3:2];
    fe_next = sample + 1;
  end

  task automatic fe_reset();
    fe_reset_request = 1'b1;
    @(posedge fe_clk);
    #0;
  endtask

  task automatic fe_release();
    fe_release_request = 1'b1;
    @(posedge fe_clk);
    #0;
  endtask

  // wait until word `word` has completed and `extra` samples of the next one are in
  task automatic wait_after_word(input int word, input int extra = 9);
    while (fe_next < 16 * (word + 1) + extra) @(posedge fe_clk);
  endtask

  // register ring
  typedef struct {
    logic [7:0] data;
    bit frame;
    int ends;
  } ring_beat_t;

  ring_beat_t ring_queue[$];
  longint ring_cycle = 0;
  int ring_sent = 0;
  longint frame_end_cycle [int];
  bit ring_reset_request = 1'b0;
  bit ring_release_request = 1'b0;

  always @(posedge ring_clk) begin
    ring_beat_t beat;
    ring_cycle <= ring_cycle + 1;
    if (ring_reset_request) begin
      ring_rst_n <= 1'b0;
      ring_reset_request = 1'b0;
    end
    if (ring_release_request) begin
      ring_rst_n <= 1'b1;
      ring_release_request = 1'b0;
    end
    if (ring_queue.size() > 0) begin
      beat = ring_queue.pop_front();
      ring_in <= beat.data;
      ring_in_frame <= beat.frame;
      if (beat.ends >= 0) frame_end_cycle[beat.ends] = ring_cycle;
    end else begin
      ring_in <= 8'(rand32());
      ring_in_frame <= 1'b0;
    end
  end

  // queue one frame and its idle gap; returns its sequence number
  task automatic ring_frame(input int index, input int gap = 1, output int number);
    ring_beat_t beat;
    int length;
    length = int'(frames[index][103:96]);
    for (int b = 0; b < length; b++) begin
      beat.data = frames[index][8 * b +: 8];
      beat.frame = 1'b1;
      beat.ends = -1;
      ring_queue.push_back(beat);
    end
    number = ring_sent++;
    for (int g = 0; g < gap; g++) begin
      beat.data = 8'(rand32());
      beat.frame = 1'b0;
      beat.ends = (g == 0) ? number : -1;
      ring_queue.push_back(beat);
    end
  endtask

  task automatic ring_send(input int index, input int gap = 1);
    int number;
    ring_frame(index, gap, number);
  endtask

  task automatic ring_wait_idle(input int margin = 12);
    while (ring_queue.size() > 0) @(posedge ring_clk);
    repeat (margin) @(posedge ring_clk);
  endtask

  task automatic ring_reset(input int hold);
    ring_reset_request = 1'b1;
    @(posedge ring_clk);
    repeat (hold) @(posedge ring_clk);
    ring_release_request = 1'b1;
    @(posedge ring_clk);
    #0;
  endtask

  // ring_out follows ring_in one ring_clk later, in reset too
  logic [7:0] ring_in_seen;
  logic ring_frame_seen;
  bit ring_seen_valid = 1'b0;

  always @(posedge ring_clk) begin
    ring_in_seen <= ring_in;
    ring_frame_seen <= ring_in_frame;
    ring_seen_valid <= 1'b1;
  end

  always @(negedge ring_clk) begin
    if (ring_seen_valid && (ring_out !== ring_in_seen || ring_out_frame !== ring_frame_seen))
      fail($sformatf("ring forwarding: out %h/%b, expected %h/%b", ring_out, ring_out_frame,
                     ring_in_seen, ring_frame_seen));
  end

  // expected ring counters as the main domain last received them
  int ring_dropped = 0;
  int ring_malformed = 0;
  int ring_late = 0;
  int seen_dropped = 0;
  int seen_malformed = 0;
  int seen_late = 0;
  bit seen_known = 1'b0;

  function automatic int sat8(input int value);
    return value > 255 ? 255 : value;
  endfunction

  task automatic ring_transfer_seen();
    seen_dropped = ring_dropped;
    seen_malformed = ring_malformed;
    seen_late = ring_late;
    seen_known = 1'b1;
  endtask

  // channel-manager commands
  typedef enum int {
    EXPECT_NONE,
    EXPECT_RESPONSE,
    EXPECT_SEARCH
  } expect_kind_t;

  typedef struct {
    logic [63:0] beat;
    expect_kind_t kind;
    logic [63:0] response;
    logic [63:0] alternative;
    logic [63:0] mask;
    int search;
  } command_t;

  typedef struct {
    logic [63:0] response;
    logic [63:0] alternative;
    logic [63:0] mask;
  } expected_t;

  command_t command_queue[$];
  expected_t expected_commands[$];
  logic [63:0] expected_results[$];
  bit command_gaps = 1'b0;
  bit command_hold = 1'b0;
  longint accept_cycle = 0;
  int responses_seen = 0;
  logic [63:0] last_response = '0;

  task automatic push_expected(input logic [63:0] response, input logic [63:0] mask,
                               input logic [63:0] alternative);
    expected_t expected;
    expected.response = response;
    expected.alternative = alternative;
    expected.mask = mask;
    expected_commands.push_back(expected);
  endtask

  task automatic command_accepted(input command_t command);
    int base;
    accept_cycle = cycle;
    case (command.kind)
      EXPECT_RESPONSE: push_expected(command.response, command.mask, command.alternative);
      EXPECT_SEARCH: begin
        base = command.search * SEARCH_LINES;
        for (int h = 0; h < int'(searches[base][7:0]); h++) begin
          expected_results.push_back(searches[base + 4 + h]);
        end
      end
      default: ;
    endcase
  endtask

  always @(posedge clk) begin
    if (cm_cmd_valid && cm_cmd_ready && rst_n) command_accepted(command_queue.pop_front());
    if (command_hold) begin
      cm_cmd_valid <= 1'b0;
    end else if (cm_cmd_valid && !cm_cmd_ready) begin
      cm_cmd_valid <= 1'b1;
    end else if (command_queue.size() > 0 && (!command_gaps || rand32() % 3 == 0)) begin
      cm_cmd_valid <= 1'b1;
      cm_cmd_data <= command_queue[0].beat;
    end else begin
      cm_cmd_valid <= 1'b0;
      cm_cmd_data <= 64'(rand32()) << 32 | 64'(rand32());
    end
  end

  task automatic command(input logic [63:0] beat, input expect_kind_t kind, input logic [63:0] response,
                         input logic [63:0] mask = ALL, input int search = -1,
                         input logic [63:0] alternative = 'x);
    command_t entry;
    entry.beat = beat;
    entry.kind = kind;
    entry.response = response;
    entry.alternative = alternative === 'x ? response : alternative;
    entry.mask = mask;
    entry.search = search;
    command_queue.push_back(entry);
  endtask

  function automatic logic [63:0] status_word(input bit searching, input bit frozen, input bit full,
                                              input int main_dropped, input int malformed_commands);
    logic [63:0] word;
    word = {RSP_STATUS, 60'd0};
    word[59] = searching;
    word[58] = frozen;
    word[57] = full;
    word[56:49] = 8'(sat8(seen_dropped));
    word[48:41] = 8'(sat8(seen_malformed));
    word[40:33] = 8'(sat8(seen_late));
    word[32:25] = 8'(sat8(main_dropped));
    word[24:17] = 8'(sat8(malformed_commands));
    return word;
  endfunction

  // engine state the bench expects
  bit exp_searching = 1'b0;
  bit exp_frozen = 1'b0;
  bit exp_full = 1'b0;
  int exp_main_dropped = 0;
  int exp_malformed = 0;

  task automatic status(input logic [63:0] extra_mask = '0);
    logic [63:0] mask;
    mask = ALL & ~extra_mask;
    if (!seen_known) mask[56:33] = '0;
    command({4'd4, 60'd0}, EXPECT_RESPONSE,
            status_word(exp_searching, exp_frozen, exp_full, exp_main_dropped, exp_malformed), mask);
  endtask

  task automatic capture();
    command({4'd1, 60'd0}, EXPECT_RESPONSE, {RSP_CAPTURE_DONE, 60'd0});
  endtask

  function automatic logic [63:0] frozen_word(input int last_word, input bit full);
    logic [27:0] first_word;
    logic [31:0] first_sample;
    first_word = 28'(last_word - 4095);
    first_sample = {first_word, 4'd0};
    return {RSP_FROZEN, 27'd0, full, first_sample};
  endfunction

  function automatic logic [63:0] error_word(input int code, input logic [63:0] beat);
    return {RSP_ERROR, 4'(code), beat[55:0]};
  endfunction

  task automatic freeze(input int last_word, input bit full);
    command({4'd2, 60'd0}, EXPECT_RESPONSE, frozen_word(last_word, full));
  endtask

  // freeze right after word `last_word` has been written
  task automatic freeze_after(input int last_word, input bit full);
    wait_after_word(last_word);
    freeze(last_word, full);
  endtask

  // an unknown opcode with every other bit random, answered with the beat's bits 55 to 0
  task automatic malformed_random();
    logic [63:0] beat;
    logic [3:0] opcode;
    opcode = 4'(rand32() % 12);
    if (opcode != 4'd0) opcode += 4'd4;
    beat = {opcode, 28'(rand32()), 32'(rand32())};
    command(beat, EXPECT_RESPONSE, error_word(1, beat));
    exp_malformed++;
  endtask

  task automatic search(input int index);
    int base;
    base = index * SEARCH_LINES;
    command(searches[base + 1], EXPECT_NONE, '0);
    command(searches[base + 2], EXPECT_NONE, '0);
    command(searches[base + 3], EXPECT_SEARCH, '0, ALL, index);
  endtask

  // a SEARCH that must be refused; the error may quote its first or its last beat
  task automatic search_refused(input int index, input int code);
    int base;
    base = index * SEARCH_LINES;
    command(searches[base + 1], EXPECT_NONE, '0);
    command(searches[base + 2], EXPECT_NONE, '0);
    command(searches[base + 3], EXPECT_RESPONSE, error_word(code, searches[base + 3]), ALL, -1,
            error_word(code, searches[base + 1]));
  endtask

  // responses
  typedef enum int {
    READY_ALWAYS,
    READY_TOGGLE,
    READY_RANDOM,
    READY_LOW
  } ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  bit checking = 1'b0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [63:0] previous_data;
  longint first_result_cycle = -1;
  int detections [$];
  int detected_bins [$];

  always @(posedge clk) begin
    case (ready_mode)
      READY_TOGGLE: cm_rsp_ready <= !cm_rsp_ready;
      READY_RANDOM: cm_rsp_ready <= rand32() % 2 == 0;
      READY_LOW: cm_rsp_ready <= 1'b0;
      default: cm_rsp_ready <= 1'b1;
    endcase
  end

  function automatic string describe(input logic [63:0] word);
    if (word[63:60] == RSP_HYPOTHESIS)
      return $sformatf("%h (h %0d last %0d detected %0d bin %0d peak %0d ratio %0d)", word, word[57:50],
                       word[59], word[58], word[49:39], word[38:22], $signed(word[21:0]));
    return $sformatf("%h", word);
  endfunction

  task automatic check_response(input logic [63:0] data);
    expected_t expected;
    logic [63:0] result;
    responses_seen++;
    last_response = data;
    if (data[63:60] == RSP_HYPOTHESIS) begin
      if (expected_results.size() == 0) begin
        fail($sformatf("unexpected result %s", describe(data)));
        return;
      end
      result = expected_results.pop_front();
      if (first_result_cycle < 0) first_result_cycle = cycle;
      detections.push_back(int'(data[58]));
      detected_bins.push_back(int'(data[49:39]));
      if (data !== result) fail($sformatf("result %s, model %s", describe(data), describe(result)));
      return;
    end
    if (expected_commands.size() == 0) begin
      fail($sformatf("unexpected response %h", data));
      return;
    end
    expected = expected_commands.pop_front();
    if ((data & expected.mask) !== (expected.response & expected.mask)
        && (data & expected.mask) !== (expected.alternative & expected.mask))
      fail($sformatf("response %h, expected %h mask %h", data, expected.response, expected.mask));
  endtask

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({cm_cmd_ready, cm_rsp_valid}))
        fail("unknown handshake output");
      if (cm_rsp_valid && cm_rsp_ready) check_response(cm_rsp_data);
      if (previous_valid && !previous_ready && (!cm_rsp_valid || cm_rsp_data !== previous_data))
        fail("response withdrawn or changed while waiting for ready");
    end
    previous_valid <= cm_rsp_valid;
    previous_ready <= cm_rsp_ready;
    previous_data <= cm_rsp_data;
  end

  task automatic wait_responses(input longint limit = 2000000);
    longint start;
    start = cycle;
    while (command_queue.size() > 0 || expected_commands.size() > 0 || expected_results.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d commands, %0d responses, %0d results still outstanding",
                       command_queue.size(), expected_commands.size(), expected_results.size()));
        command_queue.delete();
        expected_commands.delete();
        expected_results.delete();
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // the first hypothesis result of a search, in cycles from its last beat
  task automatic time_search(input int index, output longint cycles);
    first_result_cycle = -1;
    search(index);
    while (command_queue.size() > 0) @(posedge clk);
    while (first_result_cycle < 0) @(posedge clk);
    cycles = first_result_cycle - accept_cycle;
  endtask

  task automatic expect_detection(input int hypothesis, input int bin, input bit wanted);
    int count;
    count = detections.size();
    if (hypothesis >= count) begin
      fail($sformatf("no result %0d to judge", hypothesis));
      return;
    end
    if (wanted && (detections[hypothesis] == 0 || detected_bins[hypothesis] < bin - 1
                   || detected_bins[hypothesis] > bin + 1))
      fail($sformatf("hypothesis %0d: detected %0d at bin %0d, signal at bin %0d", hypothesis,
                     detections[hypothesis], detected_bins[hypothesis], bin));
    if (!wanted && detections[hypothesis] != 0)
      fail($sformatf("hypothesis %0d detected with no signal", hypothesis));
  endtask

  // main reset; responses in flight before it takes effect are not judged
  task automatic main_reset(input int hold, input bit access_after = 1'b1);
    longint start;
    command_hold = 1'b1;
    @(posedge clk);
    rst_n <= 1'b0;
    checking = 1'b0;
    repeat (3) @(posedge clk);
    command_queue.delete();
    expected_commands.delete();
    expected_results.delete();
    start = cycle;
    while (cycle - start < longint'(hold)) begin
      @(posedge clk);
      if (cm_cmd_ready !== 1'b0 || cm_rsp_valid !== 1'b0) fail("handshake active in main reset");
    end
    exp_searching = 1'b0;
    exp_frozen = 1'b0;
    exp_full = 1'b0;
    exp_main_dropped = 0;
    exp_malformed = 0;
    seen_known = 1'b0;
    // the command is presented in the last reset cycle, so it waits from the first cycle after release
    if (access_after) status();
    command_hold = 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    checking = 1'b1;
    @(posedge clk);
    if (!test_mode && cm_cmd_ready !== 1'b0) fail("command taken before the main reset released");

    // test mode takes the reset straight from the port
    @(posedge clk);
    if (test_mode && !cm_cmd_ready) fail("test mode: command port still in reset");
  endtask

  // start-up
  task automatic start(input real fe_period_ns, input real limit_ns);
    real period_ns;
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half = period_ns / 2.0;
    fe_half = fe_period_ns / 2.0;
    watchdog_ns = limit_ns;
    clocks_running = 1'b1;

    // every reset starts high and then falls, so the synchronized resets fall too and clear
    // the asynchronously reset flops behind stopped clock gates
    repeat (4) @(posedge ring_clk);
    fe_reset();
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (6) @(posedge ring_clk);
    repeat (6) @(posedge fe_clk);
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    checking = 1'b1;

    // frames start once the ring decoder and its crossing are out of reset
    repeat (16) @(posedge ring_clk);
  endtask

  task automatic load_tables(input int code_frames);
    for (int a = 0; a < 512; a++) ring_send(FRAME_TWIDDLE + a);
    for (int a = 0; a < 512; a++) ring_send(code_frames + a);
  endtask

  task automatic load_settings(input int threshold_frame, input int secondary_frame);
    ring_send(threshold_frame);
    ring_send(secondary_frame);
  endtask

  task automatic capture_snapshot(input int last_word = 4095);
    freeze_after(last_word, 1'b1);
    exp_frozen = 1'b1;
    exp_full = 1'b1;
  endtask

  task automatic finish();
    wait_responses();
    $display("%s: %0d responses checked, %0d errors", test_name, responses_seen, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // runs
  task automatic run_workload();
    longint one_cycles;
    longint fifteen_cycles;
    start(244.379, 24.0e6);
    fe_release();
    load_tables(FRAME_CODE);
    load_settings(FRAME_THRESHOLD_WEAK, FRAME_SECONDARY_NH20);
    ring_wait_idle();
    ring_transfer_seen();
    status();
    capture_snapshot();
    wait_responses();
    status();
    time_search(SEARCH_WEAK_ONE, one_cycles);
    wait_responses();
    time_search(SEARCH_WEAK_FIFTEEN, fifteen_cycles);
    wait_responses();
    expect_detection(1, WEAK_BIN, 1'b1);
    $display("FIGURE period_cycles %0d", (fifteen_cycles - one_cycles) / 14);
    $display("FIGURE hypothesis_cycles %0d", fifteen_cycles);
    status();
  endtask

  task automatic run_reset_main();
    start(16.0, 5.0e6);
    fe_release();
    ring_send(FRAME_THRESHOLD_DEFAULT);

    // odd count: five words in, the sixth in flight
    wait_after_word(4, 2);
    status();
    main_reset(20);
    wait_after_word(9);
    freeze(9, 1'b0);
    capture();

    // even count, with responses held back when the reset comes
    wait_after_word(13, 1);
    ready_mode = READY_LOW;
    status();
    status();
    repeat (40) @(posedge clk);
    main_reset(33);
    ready_mode = READY_ALWAYS;
    wait_after_word(17);
    freeze(17, 1'b0);
    capture();

    // a reset with nothing moving but samples, released into a waiting command
    wait_after_word(22, 12);
    main_reset(7);
    wait_responses();

    load_tables(FRAME_CODE);
    load_settings(FRAME_THRESHOLD_WEAK, FRAME_SECONDARY_NH20);
    ring_wait_idle();
    ring_transfer_seen();
    status();
    capture_snapshot(4095 + 64);
    wait_responses();
    search(SEARCH_ROTATED);
    wait_responses();
    status();
  endtask

  task automatic run_reset_fe();
    start(16.0, 5.0e6);
    fe_release();
    load_tables(FRAME_CODE);
    load_settings(FRAME_THRESHOLD_WEAK, FRAME_SECONDARY_NH20);

    // odd count: five words written, the sixth on its way
    wait_after_word(4, 1);
    fe_reset();
    repeat (6) @(posedge fe_clk);
    fe_release();
    wait_after_word(6);
    freeze(6, 1'b0);
    capture();

    // frozen, then an even count
    wait_after_word(9);
    freeze(9, 1'b0);
    wait_after_word(11, 1);
    fe_reset();
    repeat (3) @(posedge fe_clk);
    fe_release();
    repeat (40) @(posedge fe_clk);
    wait_responses();
    status();

    // the crossing reset restarted the capture, so the snapshot starts at word 0
    ring_wait_idle();
    ring_transfer_seen();
    status();
    capture_snapshot();
    wait_responses();
    search(SEARCH_WEAK_ONE);
    wait_responses();
  endtask

  task automatic run_reset_ring();
    start(16.0, 5.0e6);
    fe_release();

    // twiddle 5 is loaded wrong, and a frame after a ring reset repairs it
    load_tables(FRAME_CODE);
    ring_send(FRAME_TWIDDLE_GARBAGE);
    load_settings(FRAME_THRESHOLD_WEAK, FRAME_SECONDARY_NH20);
    ring_wait_idle();
    ring_transfer_seen();
    status();

    // reset in mid-frame and released while the frame goes on, so it joins late and is not applied
    ring_send(FRAME_CODE_GARBAGE, 1);
    ring_send(FRAME_TWIDDLE + 5, 3);
    repeat (3) @(posedge ring_clk);
    ring_reset(4);
    ring_dropped = 0;
    ring_malformed = 0;
    ring_late = 1;
    ring_wait_idle();
    ring_transfer_seen();
    status();

    // odd count since the reset: reset in mid-frame, released when the line is idle
    ring_send(FRAME_CODE_GARBAGE, 20);
    repeat (4) @(posedge ring_clk);
    ring_reset(10);
    ring_dropped = 0;
    ring_malformed = 0;
    ring_late = 0;
    ring_wait_idle();

    // a frame starting in the first cycle after release was already going when the decoder left reset
    ring_reset_request = 1'b1;
    @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    ring_release_request = 1'b1;
    ring_send(FRAME_TWIDDLE_GARBAGE, 2);
    ring_wait_idle(2);
    ring_dropped = 0;
    ring_malformed = 0;
    ring_late = 1;
    ring_send(FRAME_THRESHOLD_WEAK);
    ring_send(FRAME_THRESHOLD_WEAK);
    ring_wait_idle();
    ring_transfer_seen();
    status();

    // even count since the reset
    ring_send(FRAME_TWIDDLE_GARBAGE, 12);
    repeat (3) @(posedge ring_clk);
    ring_reset(6);
    ring_dropped = 0;
    ring_malformed = 0;
    ring_late = 0;
    ring_wait_idle();
    repeat (3) @(posedge ring_clk);
    ring_send(FRAME_SECONDARY_NH20);
    ring_wait_idle();
    ring_transfer_seen();
    status();

    capture_snapshot();
    wait_responses();
    search(SEARCH_WEAK_ONE);
    wait_responses();
  endtask

  task automatic run_reset_load();
    int first [3];
    int last [3];
    longint assert_cycle [3];
    longint release_cycle [3];
    int phase_frame [3];
    int lowest;
    int highest;
    start(16.0, 5.0e6);
    phase_frame = '{100, 611, 900};

    // main resets in mid-frame, at a frame end and between frames, each held over several frames
    for (int r = 0; r < 3; r++) begin
      first[r] = -1;
      last[r] = -1;
    end
    fork
      load_tables(FRAME_CODE);
      begin
        for (int r = 0; r < 3; r++) begin
          while (!frame_end_cycle.exists(phase_frame[r])) @(posedge ring_clk);
          repeat (r == 0 ? 4 : r == 1 ? 0 : 9) @(posedge ring_clk);
          assert_cycle[r] = ring_cycle;
          main_reset(220 + 37 * r, 1'b0);
          release_cycle[r] = ring_cycle;
        end
      end
    join
    ring_wait_idle();

    // frames that ended near a reset are sent again; only those can be lost
    lowest = 0;
    highest = 0;
    for (int r = 0; r < 3; r++) begin
      foreach (frame_end_cycle[s]) begin
        if (frame_end_cycle[s] >= assert_cycle[r] - 14 && frame_end_cycle[s] <= release_cycle[r] + 14) begin
          if (first[r] < 0) first[r] = s;
          last[r] = s;
        end
        if (frame_end_cycle[s] >= assert_cycle[r] + 4 && frame_end_cycle[s] <= release_cycle[r])
          lowest++;
      end
      for (int s = first[r]; s <= last[r]; s++) ring_send(s < 512 ? FRAME_TWIDDLE + s : FRAME_CODE + s - 512);
      highest += last[r] - first[r] + 1;
    end
    load_settings(FRAME_THRESHOLD_WEAK, FRAME_SECONDARY_NH20);
    ring_wait_idle();
    fe_release();
    capture_snapshot();
    wait_responses();
    search(SEARCH_WEAK_ONE);
    wait_responses();
    dropped_in_range(lowest, highest);
  endtask

  // the dropped count comes from STATUS, read without a mask
  task automatic dropped_in_range(input int lowest, input int highest);
    logic [63:0] word;
    command({4'd4, 60'd0}, EXPECT_RESPONSE, '0, '0);
    wait_responses();
    word = last_response;
    $display("ring frames dropped %0d, %0d to %0d expected", word[56:49], lowest, highest);
    if (int'(word[56:49]) < lowest || int'(word[56:49]) > highest)
      fail($sformatf("ring frames dropped %0d, expected %0d to %0d", word[56:49], lowest, highest));
    if (word[48:33] !== '0) fail($sformatf("ring malformed or late counted: %h", word));
  endtask

  task automatic run_backpressure();
    start(16.0, 5.0e6);
    fe_release();
    load_tables(FRAME_CODE);
    load_settings(FRAME_THRESHOLD_WEAK, FRAME_SECONDARY_NH20);
    ring_wait_idle();
    ring_transfer_seen();
    capture_snapshot();
    wait_responses();

    // ready every other cycle, commands back to back, errors carrying random bits through the skid register
    ready_mode = READY_TOGGLE;
    for (int n = 0; n < 40; n++) begin
      status();
      malformed_random();
    end
    wait_responses();

    // random ready with gaps between beats
    ready_mode = READY_RANDOM;
    command_gaps = 1'b1;
    for (int n = 0; n < 40; n++) begin
      status();
      malformed_random();
    end
    wait_responses();
    command_gaps = 1'b0;

    // four results against random ready, held back over two of them
    search(SEARCH_WEAK_FOUR);
    repeat (1000) @(posedge clk);
    exp_searching = 1'b1;
    ready_mode = READY_ALWAYS;
    status();
    repeat (200) @(posedge clk);
    ready_mode = READY_LOW;
    status(64'h0800_0000_0000_0000);
    repeat (70000) @(posedge clk);
    if (expected_results.size() != 4) fail("results left while ready was low");
    ready_mode = READY_TOGGLE;
    while (expected_results.size() > 1) begin
      repeat (500) @(posedge clk);
      status(64'h0800_0000_0000_0000);
      ready_mode = ready_mode == READY_TOGGLE ? READY_RANDOM : READY_TOGGLE;
    end
    wait_responses();
    exp_searching = 1'b0;
    repeat (10) @(posedge clk);
    ready_mode = READY_RANDOM;
    status();
    wait_responses();
  endtask

  task automatic run_fullscale();
    start(16.0, 8.0e6);
    stream_select = 1;
    fe_release();
    load_tables(FRAME_CODE_FULLSCALE);
    load_settings(FRAME_THRESHOLD_DEFAULT, FRAME_SECONDARY_NH20);
    ring_wait_idle();
    capture_snapshot();
    wait_responses();
    search(SEARCH_FULLSCALE);
    wait_responses();
  endtask

  task automatic run_ring_busy();
    start(16.0, 5.0e6);
    fe_release();
    load_tables(FRAME_CODE);
    load_settings(FRAME_THRESHOLD_MAX, FRAME_SECONDARY_NH20);
    ring_wait_idle();
    ring_transfer_seen();
    capture_snapshot();
    wait_responses();

    // every target during the first period; the threshold alone is taken
    search(SEARCH_DRIFT);
    while (command_queue.size() > 0) @(posedge clk);
    repeat (3000) @(posedge clk);
    exp_searching = 1'b1;
    ring_send(FRAME_TWIDDLE_GARBAGE);
    ring_send(FRAME_CODE_GARBAGE);
    ring_send(FRAME_SECONDARY_GARBAGE);
    ring_send(FRAME_THRESHOLD_ZERO);
    exp_main_dropped = 3;
    for (int f = FRAME_MALFORMED_FIRST; f <= FRAME_MALFORMED_LAST; f++) ring_send(f);
    ring_send(FRAME_OTHER_NODE);
    ring_send(FRAME_HEADER_ONLY);
    ring_send(FRAME_CODE_ADDRESS);
    ring_malformed = 8;
    ring_send(FRAME_THRESHOLD_ZERO);
    ring_wait_idle();
    ring_transfer_seen();
    status();
    wait_responses();
    exp_searching = 1'b0;
    repeat (10) @(posedge clk);
    status();

    // nothing written during the search reached the tables or the secondary code
    search(SEARCH_DRIFT);
    wait_responses();

    // an odd count of writes has crossed, and a main reset shorter than the crossing's round trip repeats none
    main_reset(0, 1'b0);
    repeat (20) @(posedge ring_clk);
    seen_dropped = 0;
    seen_malformed = 0;
    seen_late = 0;
    seen_known = 1'b1;
    status();
    wait_responses();

    // after a ring reset the counters read 0 until the next write, though the crossing still holds the last one
    ring_reset(4);
    ring_dropped = 0;
    ring_malformed = 0;
    ring_late = 0;
    repeat (20) @(posedge ring_clk);
    ring_transfer_seen();
    status();
    wait_responses();
  endtask

  task automatic run_commands();
    start(16.0, 5.0e6);
    fe_release();
    load_tables(FRAME_CODE);
    load_settings(FRAME_THRESHOLD_WEAK, FRAME_SECONDARY_NH20);

    // malformed single beats
    for (int n = 0; n < COMMAND_COUNT; n++) begin
      command(commands[2 * n], EXPECT_RESPONSE, commands[2 * n + 1]);
      exp_malformed++;
    end
    status(64'h01ff_fffe_0000_0000);
    wait_responses();

    // not ready: not full, then not frozen
    wait_after_word(20);
    freeze(20, 1'b0);
    exp_frozen = 1'b1;
    search_refused(SEARCH_WEAK_ONE, 3);
    status(64'h01ff_fffe_0000_0000);
    capture();
    wait_responses();
    exp_frozen = 1'b0;
    search_refused(SEARCH_WEAK_ONE, 3);
    wait_responses();

    ring_wait_idle();
    ring_transfer_seen();
    capture_snapshot(4095 + 64);
    wait_responses();

    // a SEARCH broken off by a wrong opcode, a wrong beat index and reserved bits
    command(searches[1], EXPECT_NONE, '0);
    command({4'd4, 60'd0}, EXPECT_RESPONSE, error_word(1, {4'd4, 60'd0}));
    command(searches[1], EXPECT_NONE, '0);
    command(searches[2], EXPECT_NONE, '0);
    command(searches[1], EXPECT_RESPONSE, error_word(1, searches[1]));
    command(searches[1], EXPECT_NONE, '0);
    command(searches[2], EXPECT_NONE, '0);
    command(searches[3] | (64'd1 << 56), EXPECT_RESPONSE, error_word(1, searches[3] | (64'd1 << 56)));
    command(searches[1], EXPECT_NONE, '0);
    command(searches[3], EXPECT_RESPONSE, error_word(1, searches[3]));
    exp_malformed += 4;
    status();
    wait_responses();

    // a SEARCH refused at its first beat takes the other two without a response, with gaps between beats
    command_gaps = 1'b1;
    for (int n = 0; n < 2; n++) begin
      command(searches[1] & ~(64'd15 << 54), EXPECT_RESPONSE, error_word(1, searches[1] & ~(64'd15 << 54)));
      command(searches[2], EXPECT_NONE, '0);
      command(searches[3], EXPECT_NONE, '0);
      exp_malformed++;
    end
    status();
    wait_responses();
    command_gaps = 1'b0;

    // busy while a search runs, also for a SEARCH with other fields, and STATUS is still answered
    search(SEARCH_ROTATED);
    command({4'd1, 60'd0}, EXPECT_RESPONSE, error_word(2, {4'd1, 60'd0}));
    command({4'd2, 60'd0}, EXPECT_RESPONSE, error_word(2, {4'd2, 60'd0}));
    search_refused(SEARCH_WEAK_ONE, 2);
    search_refused(SEARCH_WEAK2, 2);
    exp_searching = 1'b1;
    status();
    wait_responses();
    exp_searching = 1'b0;

    // the counter stops at 255
    for (int n = 0; n < 260; n++) begin
      command({4'(n % 2 != 0 ? 5 : 15), 60'(n)}, EXPECT_RESPONSE, error_word(1, {4'(n % 2 != 0 ? 5 : 15), 60'(n)}));
      exp_malformed++;
    end
    status();
    wait_responses();

    // nothing refused changed the frozen snapshot
    search(SEARCH_ROTATED);
    wait_responses();
  endtask

  // the crossings start from their reset bridge, which test mode bypasses, so this run keeps to
  // the command port and masks the state that crosses from the sample and ring domains
  task automatic run_test_mode();
    logic [63:0] crossing_state;
    crossing_state = 64'h07ff_ffff_fe00_0000;
    test_mode = 1'b1;
    start(16.0, 1.0e6);
    for (int n = 0; n < 6; n++) begin
      command(commands[2 * n], EXPECT_RESPONSE, commands[2 * n + 1]);
      exp_malformed++;
    end
    status(crossing_state);
    wait_responses();
    main_reset(12, 1'b0);
    status(crossing_state);
    command(commands[12], EXPECT_RESPONSE, commands[13]);
    exp_malformed++;
    status(crossing_state);
    wait_responses();

    // the reset goes straight from the port to the logic, so a pulse between two clock edges clears it,
    // responses held back by a low ready included
    ready_mode = READY_LOW;
    for (int n = 0; n < 10; n++) status(crossing_state);
    repeat (40) @(posedge clk);
    command_hold = 1'b1;
    checking = 1'b0;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    #(clk_half / 2.0);
    if (cm_cmd_ready !== 1'b0 || cm_rsp_valid !== 1'b0) fail("test mode: reset pulse not taken at once");
    rst_n = 1'b1;
    command_queue.delete();
    expected_commands.delete();
    exp_malformed = 0;
    ready_mode = READY_ALWAYS;
    repeat (2) @(posedge clk);
    checking = 1'b1;
    command_hold = 1'b0;
    status(crossing_state);
    wait_responses();
  endtask

  // reset edges seen low, counted as the design samples them
  int main_low_edges = 0;
  int main_low_held = 0;
  int fe_low_edges = 0;
  int fe_low_held = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      main_low_edges <= main_low_edges + 1;
    end else if (main_low_edges != 0) begin
      main_low_held <= main_low_edges;
      main_low_edges <= 0;
    end
  end

  always @(posedge fe_clk) begin
    if (!fe_rst_n) begin
      fe_low_edges <= fe_low_edges + 1;
    end else if (fe_low_edges != 0) begin
      fe_low_held <= fe_low_edges;
      fe_low_edges <= 0;
    end
  end

  // rst_n low for two rising edges, the least length allowed, while a search runs with nothing else
  // in flight, so the command port and its checks stay on; the search's results are dropped
  task automatic main_reset_in_search(input longint after_cycles);
    while (command_queue.size() > 0) @(posedge clk);
    while (cycle - accept_cycle < after_cycles) @(posedge clk);
    $display("%0t rst_n low for two edges, %0d cycles after the last SEARCH beat", $realtime,
             cycle - accept_cycle);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    if (main_low_held != 2) fail($sformatf("rst_n held low for %0d edges, not 2", main_low_held));
    expected_results.delete();
    exp_searching = 1'b0;
    exp_frozen = 1'b0;
    exp_full = 1'b0;
    exp_main_dropped = 0;
    exp_malformed = 0;
    seen_known = 1'b0;
    status();
    wait_responses();

    // settings return to their defaults and capture restarts, while the memories keep the tables
    load_settings(FRAME_THRESHOLD_WEAK, FRAME_SECONDARY_NH20);
    ring_wait_idle();
    ring_transfer_seen();
    status();
    recapture();
  endtask

  // a new snapshot from word 0, after a sample-clock reset
  task automatic recapture();
    fe_reset();
    repeat (6) @(posedge fe_clk);
    fe_release();
    capture_snapshot();
    wait_responses();
  endtask

  // search `index` with its hypothesis count raised and no increments; each hypothesis repeats the
  // same steps, so the model gives each the result of that search's only hypothesis, with its own
  // number and last flag
  task automatic search_repeated(input int index, input int count);
    int base;
    logic [63:0] result;
    base = index * SEARCH_LINES;
    if (searches[base][7:0] != 8'd1 || searches[base + 1][53:46] != '0 || searches[base + 2][57:40] != '0
        || searches[base + 3][55:32] != '0)
      fail($sformatf("search %0d has more than one hypothesis or an increment", index));
    command(searches[base + 1] | (64'(count - 1) << 46), EXPECT_NONE, '0);
    command(searches[base + 2], EXPECT_NONE, '0);
    command(searches[base + 3], EXPECT_NONE, '0);
    while (command_queue.size() > 0) @(posedge clk);
    result = searches[base + 4];
    for (int h = 0; h < count; h++)
      expected_results.push_back({result[63:60], h == count - 1, result[58], 8'(h), result[49:0]});
  endtask

  // fe_clk at 8 ns keeps the three captures short; a word still crosses in well under its 16 edges
  task automatic run_reset_search();
    start(8.0, 6.0e6);
    fe_release();
    load_tables(FRAME_CODE);
    load_settings(FRAME_THRESHOLD_WEAK, FRAME_SECONDARY_NH20);
    ring_wait_idle();
    ring_transfer_seen();
    capture_snapshot();
    wait_responses();

    // main reset in the transform passes, then a whole search
    search(SEARCH_WEAK_ONE);
    main_reset_in_search(12000);
    search(SEARCH_WEAK_ONE);
    wait_responses();

    // main reset in the aligner's bin reads, about 26,800 to 27,830 cycles into a one-period search
    search(SEARCH_WEAK_ONE);
    main_reset_in_search(27300);
    search(SEARCH_WEAK_ONE);
    wait_responses();

    // sample-clock reset after the first hypothesis has read the snapshot and before the second
    search_repeated(SEARCH_WEAK_ONE, 2);
    while (cycle - accept_cycle < 12000) @(posedge clk);
    $display("%0t fe_rst_n low, %0d cycles after the last SEARCH beat", $realtime, cycle - accept_cycle);
    fe_reset();
    repeat (3) @(posedge fe_clk);
    fe_release();
    repeat (20) @(posedge clk);
    if (fe_low_held < 2 || fe_low_held > 5) fail($sformatf("fe_rst_n held low for %0d edges", fe_low_held));
    exp_searching = 1'b1;
    exp_frozen = 1'b0;
    exp_full = 1'b0;
    status();
    wait_responses();
    exp_searching = 1'b0;
    repeat (10) @(posedge clk);
    status();
    wait_responses();

    // words are counted again only from the end of the search, so the count is short of full
    wait_after_word(4096);
    status();
    wait_responses();
  endtask

  task automatic run_weak();
    start(16.0, 14.0e6);
    stream_select = 2;
    fe_release();
    load_tables(FRAME_CODE);
    load_settings(FRAME_THRESHOLD_WEAK, FRAME_SECONDARY_NH20);
    ring_wait_idle();
    capture_snapshot();
    wait_responses();
    search(SEARCH_WEAK2);
    wait_responses();
    expect_detection(0, WEAK2_BIN, 1'b0);
    expect_detection(1, WEAK2_BIN, 1'b1);

    // code periods starting in the upper bins, most of them after a secondary-code sign change
    stream_select = 3;
    fe_reset();
    repeat (6) @(posedge fe_clk);
    fe_release();
    capture_snapshot();
    wait_responses();
    search(SEARCH_UPPER);
    wait_responses();
    expect_detection(2, UPPER_BIN, 1'b1);
  endtask

  // bit 20 of the word number is first 1 at word 2^20, about 268 ms of samples at 16 ns
  localparam int LONG_WORD = 1 << 20;

  task automatic run_long_capture();
    start(16.0, 300.0e6);
    fe_release();
    load_tables(FRAME_CODE);
    load_settings(FRAME_THRESHOLD_WEAK, FRAME_SECONDARY_NH20);
    ring_wait_idle();
    ring_transfer_seen();

    // a million words with the engine idle, the count saturated
    wait_after_word(LONG_WORD - 2);
    exp_full = 1'b1;
    status();
    wait_responses();

    // a snapshot across word 2^20, frozen twice, then a restart
    freeze_after(LONG_WORD + 16, 1'b1);
    freeze(LONG_WORD + 16, 1'b1);
    exp_frozen = 1'b1;
    status();
    capture();
    exp_frozen = 1'b0;
    exp_full = 1'b0;
    status();
    wait_responses();

    // a snapshot from word 2^20 + 64 on, so its base is 64 as in the rotated case
    capture_snapshot(LONG_WORD + 4095 + 64);
    wait_responses();
    status();
    search(SEARCH_ROTATED);
    wait_responses();
    status();
    $display("%s: %0d words captured", test_name, fe_next / 16);
  endtask

  localparam logic [103:0] UNREAD = {13{8'ha5}};

  initial begin
    // a file that is missing or short leaves the last entry at its fill pattern
    stream_weak[STREAM_WORDS - 1] = UNREAD[63:0];
    stream_strong[STREAM_WORDS - 1] = UNREAD[63:0];
    stream_weak2[STREAM_WORDS - 1] = UNREAD[63:0];
    stream_weak3[STREAM_WORDS - 1] = UNREAD[63:0];
    frames[FRAME_COUNT - 1] = UNREAD;
    searches[SEARCH_LINES * SEARCH_COUNT - 1] = UNREAD[63:0];
    commands[2 * COMMAND_COUNT - 1] = UNREAD[63:0];
    $readmemh("tests/cases/stream_weak.hex", stream_weak);
    $readmemh("tests/cases/stream_strong.hex", stream_strong);
    $readmemh("tests/cases/stream_weak2.hex", stream_weak2);
    $readmemh("tests/cases/stream_weak3.hex", stream_weak3);
    $readmemh("tests/cases/frames.hex", frames);
    $readmemh("tests/cases/searches.hex", searches);
    $readmemh("tests/cases/commands.hex", commands);
    if (frames[FRAME_COUNT - 1] === UNREAD || stream_weak[STREAM_WORDS - 1] === UNREAD[63:0]
        || stream_strong[STREAM_WORDS - 1] === UNREAD[63:0] || stream_weak2[STREAM_WORDS - 1] === UNREAD[63:0]
        || stream_weak3[STREAM_WORDS - 1] === UNREAD[63:0]
        || searches[SEARCH_LINES * SEARCH_COUNT - 1] === UNREAD[63:0]
        || commands[2 * COMMAND_COUNT - 1] === UNREAD[63:0]) begin
      $display("ERROR case files missing or short");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload": run_workload();
      "reset_main": run_reset_main();
      "reset_fe": run_reset_fe();
      "reset_ring": run_reset_ring();
      "reset_load": run_reset_load();
      "reset_search": run_reset_search();
      "backpressure": run_backpressure();
      "fullscale": run_fullscale();
      "ring_busy": run_ring_busy();
      "commands": run_commands();
      "weak": run_weak();
      "test_mode": run_test_mode();
      "long_capture": run_long_capture();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
