module acq_engine #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cm_cmd_valid,
  input  logic [63:0] cm_cmd_data,
  output logic        cm_cmd_ready,
  output logic        cm_rsp_valid,
  output logic [63:0] cm_rsp_data,
  input  logic        cm_rsp_ready,
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // bin read latency of the fft
  localparam int FFT_READ_LATENCY = 5;

  logic         rst_mem_n;
  logic         rst_logic_n;
  logic         ring_reset_n;

  logic         capture_cmd;
  logic         freeze_cmd;
  logic         search_cmd;
  logic [3:0]   search_periods;
  logic [7:0]   search_hypotheses;
  logic [4:0]   search_sec_phase;
  logic [15:0]  search_start;
  logic [39:0]  search_code_step;
  logic [17:0]  search_code_step_inc;
  logic [31:0]  search_carrier;
  logic [23:0]  search_carrier_inc;
  logic         searching;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         result_ready;

  logic         snap_wr_en;
  logic [11:0]  snap_wr_word;
  logic [63:0]  snap_wr_data;
  logic         frozen;
  logic         full;
  logic [31:0]  first_sample;
  logic [11:0]  base_word;
  logic         snap_rd_en;
  logic [11:0]  snap_rd_word;
  logic [255:0] pair_data;

  logic         resample_start;
  logic [39:0]  resample_pos_start;
  logic [39:0]  resample_step;
  logic [31:0]  resample_carrier;
  logic         resample_nco_clear;
  logic         resample_done;
  logic         ld_valid;
  logic [10:0]  ld_index;
  logic [31:0]  ld_data;

  logic         fft_start;
  logic         fft_done;
  logic         bin_rd_en;
  logic [10:0]  bin_rd_bin;
  logic [31:0]  bin_rd_data0;
  logic [31:0]  bin_rd_data1;

  logic         align_start;
  logic         align_first;
  logic [10:0]  align_shift;
  logic         align_sign_lo;
  logic         align_sign_hi;
  logic         align_done;
  logic         acc_rd_en;
  logic [9:0]   acc_rd_word;
  logic [63:0]  acc_rd_data;

  logic         detect_start;
  logic         detect_done;
  logic [10:0]  detect_peak_bin;
  logic [16:0]  detect_peak_mag;
  logic [21:0]  detect_ratio;
  logic         detect_detected;

  logic [21:0]  threshold;
  logic [19:0]  sec_code;
  logic [7:0]   ring_dropped;
  logic [7:0]   ring_malformed;
  logic [7:0]   ring_late;
  logic [7:0]   main_dropped;
  logic         mem_wr_en;
  logic         mem_wr_code;
  logic [8:0]   mem_wr_addr;
  logic [63:0]  mem_wr_data;

  // resets
  acq_main_reset u_main_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_mem_n  (rst_mem_n),
    .rst_logic_n(rst_logic_n)
  );

  acq_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(ring_reset_n)
  );

  // chains are stitched in layout
  assign scan_out = '0;

  // channel-manager port
  acq_cm_port u_cm_port (
    .clk                 (clk),
    .rst_n               (rst_logic_n),
    .scan_en             (scan_en),
    .cm_cmd_valid        (cm_cmd_valid),
    .cm_cmd_data         (cm_cmd_data),
    .cm_cmd_ready        (cm_cmd_ready),
    .cm_rsp_valid        (cm_rsp_valid),
    .cm_rsp_data         (cm_rsp_data),
    .cm_rsp_ready        (cm_rsp_ready),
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
    .searching           (searching),
    .frozen              (frozen),
    .full                (full),
    .first_sample        (first_sample),
    .ring_dropped        (ring_dropped),
    .ring_malformed      (ring_malformed),
    .ring_late           (ring_late),
    .main_dropped        (main_dropped),
    .result_valid        (result_valid),
    .result_data         (result_data),
    .result_ready        (result_ready)
  );

  // sample capture and snapshot
  acq_capture u_capture (
    .fe_clk      (fe_clk),
    .fe_rst_n    (fe_rst_n),
    .fe_i        (fe_i),
    .fe_q        (fe_q),
    .clk         (clk),
    .rst_n       (rst_logic_n),
    .test_mode   (test_mode),
    .capture_cmd (capture_cmd),
    .freeze_cmd  (freeze_cmd),
    .searching   (searching),
    .snap_wr_en  (snap_wr_en),
    .snap_wr_word(snap_wr_word),
    .snap_wr_data(snap_wr_data),
    .frozen      (frozen),
    .full        (full),
    .first_sample(first_sample),
    .base_word   (base_word)
  );

  acq_snapshot u_snapshot (
    .clk      (clk),
    .rst_mem_n(rst_mem_n),
    .scan_en  (scan_en),
    .wr_en    (snap_wr_en),
    .wr_word  (snap_wr_word),
    .wr_data  (snap_wr_data),
    .rd_en    (snap_rd_en),
    .rd_word  (snap_rd_word),
    .pair_data(pair_data)
  );

  // search datapath
  acq_resampler #(
    .TAPS(TAPS)
  ) u_resampler (
    .clk      (clk),
    .rst_n    (rst_logic_n),
    .scan_en  (scan_en),
    .start    (resample_start),
    .pos_start(resample_pos_start),
    .step     (resample_step),
    .carrier  (resample_carrier),
    .nco_clear(resample_nco_clear),
    .base_word(base_word),
    .rd_en    (snap_rd_en),
    .rd_word  (snap_rd_word),
    .pair_data(pair_data),
    .ld_valid (ld_valid),
    .ld_index (ld_index),
    .ld_data  (ld_data),
    .done     (resample_done)
  );

  acq_fft u_fft (
    .clk        (clk),
    .rst_n      (rst_logic_n),
    .rst_mem_n  (rst_mem_n),
    .scan_en    (scan_en),
    .ld_valid   (ld_valid),
    .ld_index   (ld_index),
    .ld_data    (ld_data),
    .start      (fft_start),
    .done       (fft_done),
    .rd_en      (bin_rd_en),
    .rd_bin     (bin_rd_bin),
    .rd_data0   (bin_rd_data0),
    .rd_data1   (bin_rd_data1),
    .mem_wr_en  (mem_wr_en),
    .mem_wr_code(mem_wr_code),
    .mem_wr_addr(mem_wr_addr),
    .mem_wr_data(mem_wr_data)
  );

  acq_aligner #(
    .READ_LATENCY(FFT_READ_LATENCY)
  ) u_aligner (
    .clk        (clk),
    .rst_n      (rst_logic_n),
    .rst_mem_n  (rst_mem_n),
    .scan_en    (scan_en),
    .start      (align_start),
    .first      (align_first),
    .shift      (align_shift),
    .sign_lo    (align_sign_lo),
    .sign_hi    (align_sign_hi),
    .done       (align_done),
    .rd_en      (bin_rd_en),
    .rd_bin     (bin_rd_bin),
    .rd_data0   (bin_rd_data0),
    .rd_data1   (bin_rd_data1),
    .acc_rd_en  (acc_rd_en),
    .acc_rd_word(acc_rd_word),
    .acc_rd_data(acc_rd_data)
  );

  acq_detector u_detector (
    .clk        (clk),
    .rst_n      (rst_logic_n),
    .scan_en    (scan_en),
    .start      (detect_start),
    .threshold  (threshold),
    .acc_rd_en  (acc_rd_en),
    .acc_rd_word(acc_rd_word),
    .acc_rd_data(acc_rd_data),
    .done       (detect_done),
    .peak_bin   (detect_peak_bin),
    .peak_mag   (detect_peak_mag),
    .ratio      (detect_ratio),
    .detected   (detect_detected)
  );

  acq_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_logic_n),
    .search_cmd          (search_cmd),
    .search_periods      (search_periods),
    .search_hypotheses   (search_hypotheses),
    .search_sec_phase    (search_sec_phase),
    .search_start        (search_start),
    .search_code_step    (search_code_step),
    .search_code_step_inc(search_code_step_inc),
    .search_carrier      (search_carrier),
    .search_carrier_inc  (search_carrier_inc),
    .sec_code            (sec_code),
    .searching           (searching),
    .resample_start      (resample_start),
    .resample_pos_start  (resample_pos_start),
    .resample_step       (resample_step),
    .resample_carrier    (resample_carrier),
    .resample_nco_clear  (resample_nco_clear),
    .resample_done       (resample_done),
    .fft_start           (fft_start),
    .fft_done            (fft_done),
    .align_start         (align_start),
    .align_first         (align_first),
    .align_shift         (align_shift),
    .align_sign_lo       (align_sign_lo),
    .align_sign_hi       (align_sign_hi),
    .align_done          (align_done),
    .detect_start        (detect_start),
    .detect_done         (detect_done),
    .detect_peak_bin     (detect_peak_bin),
    .detect_peak_mag     (detect_peak_mag),
    .detect_ratio        (detect_ratio),
    .detect_detected     (detect_detected),
    .result_valid        (result_valid),
    .result_data         (result_data),
    .result_ready        (result_ready)
  );

  // register ring
  acq_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .clk           (clk),
    .rst_n         (rst_logic_n),
    .test_mode     (test_mode),
    .ring_in       (ring_in),
    .ring_in_frame (ring_in_frame),
    .ring_out      (ring_out),
    .ring_out_frame(ring_out_frame),
    .searching     (searching),
    .threshold     (threshold),
    .sec_code      (sec_code),
    .ring_dropped  (ring_dropped),
    .ring_malformed(ring_malformed),
    .ring_late     (ring_late),
    .main_dropped  (main_dropped),
    .mem_wr_en     (mem_wr_en),
    .mem_wr_code   (mem_wr_code),
    .mem_wr_addr   (mem_wr_addr),
    .mem_wr_data   (mem_wr_data)
  );

endmodule
