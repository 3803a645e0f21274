module acq_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_cmd,
  input  logic [3:0]  search_periods,
  input  logic [7:0]  search_hypotheses,
  input  logic [4:0]  search_sec_phase,
  input  logic [15:0] search_start,
  input  logic [39:0] search_code_step,
  input  logic [17:0] search_code_step_inc,
  input  logic [31:0] search_carrier,
  input  logic [23:0] search_carrier_inc,
  input  logic [19:0] sec_code,
  output logic        searching,
  output logic        resample_start,
  output logic [39:0] resample_pos_start,
  output logic [39:0] resample_step,
  output logic [31:0] resample_carrier,
  output logic        resample_nco_clear,
  input  logic        resample_done,
  output logic        fft_start,
  input  logic        fft_done,
  output logic        align_start,
  output logic        align_first,
  output logic [10:0] align_shift,
  output logic        align_sign_lo,
  output logic        align_sign_hi,
  input  logic        align_done,
  output logic        detect_start,
  input  logic        detect_done,
  input  logic [10:0] detect_peak_bin,
  input  logic [16:0] detect_peak_mag,
  input  logic [21:0] detect_ratio,
  input  logic        detect_detected,
  output logic        result_valid,
  output logic [63:0] result_data,
  input  logic        result_ready
);

  typedef enum logic [3:0] {
    IDLE,
    HYPOTHESIS,
    PERIOD,
    RESAMPLE,
    TRANSFORM,
    ALIGN,
    DETECT,
    RESULT,
    FINISH
  } state_t;

  // 2046 bins in q.24, bits 34:10
  localparam logic [24:0] NOMINAL_DRIFT = 25'h1ff8000;

  state_t      state_q;
  logic        searching_q;
  logic [3:0]  periods_q;
  logic [7:0]  hypotheses_q;
  logic [4:0]  sec_phase_q;
  logic [15:0] start_q;
  logic [17:0] step_increment_q;
  logic [23:0] carrier_increment_q;
  logic [7:0]  hypothesis_q;
  logic [39:0] step_q;
  logic [31:0] carrier_q;
  logic [3:0]  period_q;
  logic [15:0] position_q;
  logic [24:0] drift_q;
  logic [24:0] drift_sum_q;
  logic [31:0] sec_code_wide;
  logic [4:0]  phase_q;
  logic [4:0]  phase_previous;
  logic        first_q;
  logic [10:0] shift_q;
  logic        sign_lo_q;
  logic        sign_hi_q;
  logic        resample_start_q;
  logic        fft_start_q;
  logic        align_start_q;
  logic        detect_start_q;
  logic        result_valid_q;
  logic [59:0] result_data_q;
  logic        last_hypothesis;
  logic        last_period;

  assign last_hypothesis = hypothesis_q == hypotheses_q;
  assign last_period = period_q == periods_q - 4'd1;
  assign phase_previous = (phase_q == 5'd0) ? 5'd19 : phase_q - 5'd1;
  assign sec_code_wide = {12'd0, sec_code};

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      searching_q <= 1'b0;
      resample_start_q <= 1'b0;
      fft_start_q <= 1'b0;
      align_start_q <= 1'b0;
      detect_start_q <= 1'b0;
    end else begin
      resample_start_q <= 1'b0;
      fft_start_q <= 1'b0;
      align_start_q <= 1'b0;
      detect_start_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (search_cmd) begin
            searching_q <= 1'b1;
            state_q <= HYPOTHESIS;
          end
        end
        HYPOTHESIS: begin
          state_q <= PERIOD;
        end
        PERIOD: begin
          resample_start_q <= 1'b1;
          state_q <= RESAMPLE;
        end
        RESAMPLE: begin
          if (resample_done) begin
            fft_start_q <= 1'b1;
            state_q <= TRANSFORM;
          end
        end
        TRANSFORM: begin
          if (fft_done) begin
            align_start_q <= 1'b1;
            state_q <= ALIGN;
          end
        end
        ALIGN: begin
          if (align_done && last_period) begin
            detect_start_q <= 1'b1;
            state_q <= DETECT;
          end else if (align_done) begin
            state_q <= PERIOD;
          end
        end
        DETECT: begin
          if (detect_done) begin
            state_q <= RESULT;
          end
        end
        RESULT: begin
          if (!result_valid_q && last_hypothesis) begin
            state_q <= FINISH;
          end else if (!result_valid_q) begin
            state_q <= HYPOTHESIS;
          end
        end
        FINISH: begin
          if (!result_valid_q) begin
            searching_q <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // search fields
  always_ff @(posedge clk) begin
    if (state_q == IDLE && search_cmd) begin
      periods_q <= search_periods;
      hypotheses_q <= search_hypotheses;
      sec_phase_q <= search_sec_phase;
      start_q <= search_start;
      step_increment_q <= search_code_step_inc;
      carrier_increment_q <= search_carrier_inc;
    end
  end

  // hypothesis stepping
  always_ff @(posedge clk) begin
    if (state_q == IDLE && search_cmd) begin
      hypothesis_q <= '0;
      step_q <= search_code_step;
      carrier_q <= search_carrier;
    end else if (state_q == RESULT && !result_valid_q) begin
      hypothesis_q <= hypothesis_q + 8'd1;
      step_q <= step_q + {{22{step_increment_q[17]}}, step_increment_q};
      carrier_q <= carrier_q + {{8{carrier_increment_q[23]}}, carrier_increment_q};
    end
  end

  // period stepping
  // drift is kept as bits 34:10 of the 52-bit sum, because the shift takes
  // only bits 34:24 of the rounded sum and bits 9:0 are always zero
  always_ff @(posedge clk) begin
    if (state_q == HYPOTHESIS) begin
      drift_q <= step_q[24:0] - NOMINAL_DRIFT;
      drift_sum_q <= '0;
      period_q <= '0;
      position_q <= start_q;
      phase_q <= sec_phase_q;
      first_q <= 1'b1;
    end else if (state_q == ALIGN && align_done) begin
      drift_sum_q <= drift_sum_q + drift_q;
      period_q <= period_q + 4'd1;
      position_q <= position_q + 16'd4092;
      phase_q <= (phase_q == 5'd19) ? 5'd0 : phase_q + 5'd1;
      first_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == PERIOD) begin
      shift_q <= drift_sum_q[24:14] + {10'd0, drift_sum_q[13]};
      sign_lo_q <= sec_code_wide[phase_q];
      sign_hi_q <= sec_code_wide[phase_previous];
    end
  end

  assign searching = searching_q;
  assign resample_start = resample_start_q;
  assign resample_pos_start = {position_q, 24'd0};
  assign resample_step = step_q;
  assign resample_carrier = carrier_q;
  assign resample_nco_clear = first_q;
  assign fft_start = fft_start_q;
  assign align_start = align_start_q;
  assign align_first = first_q;
  assign align_shift = shift_q;
  assign align_sign_lo = sign_lo_q;
  assign align_sign_hi = sign_hi_q;
  assign detect_start = detect_start_q;

  // hypothesis result, held until taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else if (state_q == RESULT && !result_valid_q) begin
      result_valid_q <= 1'b1;
    end else if (result_ready) begin
      result_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == RESULT && !result_valid_q) begin
      result_data_q <= {last_hypothesis, detect_detected, hypothesis_q, detect_peak_bin, detect_peak_mag, detect_ratio};
    end
  end

  assign result_valid = result_valid_q;
  assign result_data = {4'd3, result_data_q};

  // unit handshakes
  a_resample_done : assert property (@(posedge clk) disable iff (!rst_n)
    resample_done |-> (state_q == RESAMPLE));

  a_fft_done : assert property (@(posedge clk) disable iff (!rst_n)
    fft_done |-> (state_q == TRANSFORM));

  a_align_done : assert property (@(posedge clk) disable iff (!rst_n)
    align_done |-> (state_q == ALIGN));

  a_detect_done : assert property (@(posedge clk) disable iff (!rst_n)
    detect_done |-> (state_q == DETECT));

  a_result_hold : assert property (@(posedge clk) disable iff (!rst_n)
    (result_valid && !result_ready) |=> (result_valid && $stable(result_data)));

endmodule
