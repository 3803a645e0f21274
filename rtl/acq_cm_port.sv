module acq_cm_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cm_cmd_valid,
  input  logic [63:0] cm_cmd_data,
  output logic        cm_cmd_ready,
  output logic        cm_rsp_valid,
  output logic [63:0] cm_rsp_data,
  input  logic        cm_rsp_ready,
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
  input  logic        searching,
  input  logic        frozen,
  input  logic        full,
  input  logic [31:0] first_sample,
  input  logic [7:0]  ring_dropped,
  input  logic [7:0]  ring_malformed,
  input  logic [7:0]  ring_late,
  input  logic [7:0]  main_dropped,
  input  logic        result_valid,
  input  logic [63:0] result_data,
  output logic        result_ready
);

  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_take;
  logic        response_valid;
  logic [63:0] response_data;
  logic        response_take;

  acq_cm_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .cm_cmd_valid(cm_cmd_valid),
    .cm_cmd_data (cm_cmd_data),
    .cm_cmd_ready(cm_cmd_ready),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_take   (beat_take)
  );

  acq_cm_decode u_decode (
    .clk                 (clk),
    .rst_n               (rst_n),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_take           (beat_take),
    .searching           (searching),
    .frozen              (frozen),
    .full                (full),
    .first_sample        (first_sample),
    .ring_dropped        (ring_dropped),
    .ring_malformed      (ring_malformed),
    .ring_late           (ring_late),
    .main_dropped        (main_dropped),
    .capture_cmd         (capture_cmd),
    .freeze_cmd          (freeze_cmd),
    .search_cmd          (search_cmd),
    .search_periods      (search_periods),
    .search_hypotheses   (search_hypotheses),
    .search_sec_phase    (search_sec_phase),
    .search_start        (search_start),
    .search_code_step    (search_code_step),
    .search_code_step_inc(search_code_step_inc),
    .search_carrier      (search_carrier),
    .search_carrier_inc  (search_carrier_inc),
    .response_valid      (response_valid),
    .response_data       (response_data),
    .response_take       (response_take)
  );

  acq_cm_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .response_valid(response_valid),
    .response_data (response_data),
    .response_take (response_take),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_ready  (result_ready),
    .cm_rsp_valid  (cm_rsp_valid),
    .cm_rsp_data   (cm_rsp_data),
    .cm_rsp_ready  (cm_rsp_ready)
  );

endmodule
