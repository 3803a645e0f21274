module acq_cm_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  output logic        beat_take,
  input  logic        searching,
  input  logic        frozen,
  input  logic        full,
  input  logic [31:0] first_sample,
  input  logic [7:0]  ring_dropped,
  input  logic [7:0]  ring_malformed,
  input  logic [7:0]  ring_late,
  input  logic [7:0]  main_dropped,
  output logic        capture_cmd,
  output logic        freeze_cmd,
  output logic        search_cmd,
  output logic [3:0]  search_periods,
  output logic [7:0]  search_hypotheses,
  output logic [4:0]  search_sec_phase,
  output logic [15:0] search_start,
  output logic [39:0] search_code_step,
  output logic [17:0] search_code_step_inc,
  output logic [31:0] search_carrier,
  output logic [23:0] search_carrier_inc,
  output logic        response_valid,
  output logic [63:0] response_data,
  input  logic        response_take
);

  localparam logic [3:0] OP_CAPTURE = 4'd1;
  localparam logic [3:0] OP_FREEZE = 4'd2;
  localparam logic [3:0] OP_SEARCH = 4'd3;
  localparam logic [3:0] OP_STATUS = 4'd4;

  localparam logic [3:0] RSP_CAPTURE_DONE = 4'd1;
  localparam logic [3:0] RSP_FROZEN = 4'd2;
  localparam logic [3:0] RSP_STATUS = 4'd4;
  localparam logic [3:0] RSP_ERROR = 4'd14;

  localparam logic [3:0] ERROR_MALFORMED = 4'd1;
  localparam logic [3:0] ERROR_BUSY = 4'd2;
  localparam logic [3:0] ERROR_NOT_READY = 4'd3;

  logic [3:0]  opcode;
  logic [1:0]  index;
  logic        middle;
  logic        continuation;
  logic        swallow;
  logic        as_first;
  logic        single_clean;
  logic        field_fault;
  logic        malformed;
  logic        last_beat;
  logic        busy;
  logic        not_ready;
  logic [55:0] first_beat;
  logic        respond;
  logic [63:0] response;
  logic        stall;

  logic [1:0]  expect_q;
  logic        discard_q;
  logic        capture_cmd_q;
  logic        freeze_cmd_q;
  logic        search_cmd_q;
  logic        frozen_wait_q;
  logic        response_valid_q;
  logic [63:0] response_data_q;
  logic [7:0]  malformed_count_q;
  logic [3:0]  periods_q;
  logic [7:0]  hypotheses_q;
  logic [4:0]  sec_phase_q;
  logic [15:0] start_q;
  logic [39:0] code_step_q;
  logic [17:0] code_step_inc_q;
  logic [31:0] carrier_q;
  logic [23:0] carrier_inc_q;

  assign opcode = beat_data[63:60];
  assign index = beat_data[59:58];
  assign middle = (expect_q != 2'd0);
  assign continuation = (opcode == OP_SEARCH) & (index == expect_q);

  // the rest of a SEARCH already refused at beat 0 is taken without a response;
  // any other beat there starts a new command
  assign swallow = middle & discard_q & continuation;
  assign as_first = !middle | (discard_q & !continuation);

  // beat checks
  assign single_clean = (index == 2'd0) & (beat_data[57:0] == 58'd0);
  assign field_fault = (index != 2'd0) | (beat_data[57:54] == 4'd0) | (beat_data[45:41] > 5'd19)
                     | (beat_data[24:0] != 25'd0);

  always_comb begin
    if (!as_first) begin
      malformed = !swallow & (!continuation | ((expect_q == 2'd2) & (beat_data[57:56] != 2'd0)));
    end else begin
      case (opcode)
        OP_CAPTURE, OP_FREEZE, OP_STATUS: malformed = !single_clean;
        OP_SEARCH: malformed = field_fault;
        default: malformed = 1'b1;
      endcase
    end
  end

  assign last_beat = as_first ? (opcode != OP_SEARCH) : (expect_q == 2'd2);
  assign busy = searching & (opcode != OP_STATUS);
  assign not_ready = (opcode == OP_SEARCH) & !(frozen & full);
  assign first_beat = {periods_q[1:0], hypotheses_q, sec_phase_q, start_q, 25'd0};

  // a command that changes state waits until the units show its effect
  assign stall = capture_cmd_q | freeze_cmd_q | search_cmd_q | frozen_wait_q
               | (response_valid_q & !response_take);
  assign beat_take = beat_valid & !stall;

  always_comb begin
    respond = 1'b1;
    response = {RSP_CAPTURE_DONE, 60'd0};
    if (malformed) begin
      response = {RSP_ERROR, ERROR_MALFORMED, beat_data[55:0]};
    end else if (swallow || !last_beat) begin
      respond = 1'b0;
    end else if (busy) begin
      response = {RSP_ERROR, ERROR_BUSY, as_first ? beat_data[55:0] : first_beat};
    end else if (not_ready) begin
      response = {RSP_ERROR, ERROR_NOT_READY, first_beat};
    end else if (opcode == OP_STATUS) begin
      response = {RSP_STATUS, searching, frozen, full, ring_dropped, ring_malformed, ring_late,
                  main_dropped, malformed_count_q, 17'd0};
    end else if (opcode != OP_CAPTURE) begin
      respond = 1'b0;
    end
  end

  // command state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_q <= '0;
      discard_q <= 1'b0;
      capture_cmd_q <= 1'b0;
      freeze_cmd_q <= 1'b0;
      search_cmd_q <= 1'b0;
      frozen_wait_q <= 1'b0;
      malformed_count_q <= '0;
    end else begin
      capture_cmd_q <= 1'b0;
      freeze_cmd_q <= 1'b0;
      search_cmd_q <= 1'b0;
      frozen_wait_q <= freeze_cmd_q;
      if (beat_take) begin
        if (malformed && malformed_count_q != 8'hff) begin
          malformed_count_q <= malformed_count_q + 8'd1;
        end
        if (as_first && opcode == OP_SEARCH && index == 2'd0) begin
          expect_q <= 2'd1;
          discard_q <= malformed;
        end else if (swallow || (!as_first && !malformed && !last_beat)) begin
          expect_q <= (expect_q == 2'd2) ? 2'd0 : expect_q + 2'd1;
        end else begin
          expect_q <= 2'd0;
          discard_q <= 1'b0;
          if (!malformed && last_beat && !busy && !not_ready) begin
            capture_cmd_q <= (opcode == OP_CAPTURE);
            freeze_cmd_q <= (opcode == OP_FREEZE);
            search_cmd_q <= (opcode == OP_SEARCH);
          end
        end
      end
    end
  end

  // search fields, held for the sequencer
  always_ff @(posedge clk) begin
    if (beat_take && !malformed && !swallow && opcode == OP_SEARCH) begin
      case (as_first ? 2'd0 : expect_q)
        2'd0: begin
          periods_q <= beat_data[57:54];
          hypotheses_q <= beat_data[53:46];
          sec_phase_q <= beat_data[45:41];
          start_q <= beat_data[40:25];
        end
        2'd1: begin
          code_step_inc_q <= beat_data[57:40];
          code_step_q <= beat_data[39:0];
        end
        default: begin
          carrier_inc_q <= beat_data[55:32];
          carrier_q <= beat_data[31:0];
        end
      endcase
    end
  end

  // response waiting for room in the queue, FROZEN once the capture unit shows the freeze
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
    end else if (frozen_wait_q || (beat_take && respond)) begin
      response_valid_q <= 1'b1;
    end else if (response_take) begin
      response_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frozen_wait_q) begin
      response_data_q <= {RSP_FROZEN, 27'd0, full, first_sample};
    end else if (beat_take && respond) begin
      response_data_q <= response;
    end
  end

  assign capture_cmd = capture_cmd_q;
  assign freeze_cmd = freeze_cmd_q;
  assign search_cmd = search_cmd_q;
  assign search_periods = periods_q;
  assign search_hypotheses = hypotheses_q;
  assign search_sec_phase = sec_phase_q;
  assign search_start = start_q;
  assign search_code_step = code_step_q;
  assign search_code_step_inc = code_step_inc_q;
  assign search_carrier = carrier_q;
  assign search_carrier_inc = carrier_inc_q;
  assign response_valid = response_valid_q;
  assign response_data = response_data_q;

endmodule
