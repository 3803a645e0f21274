module acq_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_mem_n,
  input  logic        scan_en,
  input  logic        ld_valid,
  input  logic [10:0] ld_index,
  input  logic [31:0] ld_data,
  input  logic        start,
  output logic        done,
  input  logic        rd_en,
  input  logic [10:0] rd_bin,
  output logic [31:0] rd_data0,
  output logic [31:0] rd_data1,
  input  logic        mem_wr_en,
  input  logic        mem_wr_code,
  input  logic [8:0]  mem_wr_addr,
  input  logic [63:0] mem_wr_data
);

  localparam int SRAM_LATENCY = 3;
  localparam int BUTTERFLY_LATENCY = 4;
  localparam int PASS_LATENCY = SRAM_LATENCY + BUTTERFLY_LATENCY;
  localparam int RD_LATENCY = SRAM_LATENCY + 2;

  localparam logic [1:0] PHASE_FORWARD = 2'd0;
  localparam logic [1:0] PHASE_MULTIPLY = 2'd1;
  localparam logic [1:0] PHASE_INVERSE = 2'd2;

  logic        gated_clk;
  logic        clock_enable;

  logic        busy;
  logic        done_q;
  logic [1:0]  phase;
  logic [3:0]  pass;
  logic        forward;
  logic        multiply;
  logic        half;
  logic [10:0] last_count;
  logic        read_run;
  logic [10:0] read_count;
  logic [10:0] write_count;
  logic        read_issue;
  logic        write_valid;
  logic        pass_written;
  logic [PASS_LATENCY:1] valid_q;

  logic [1:0]  read_bank_a;
  logic [1:0]  read_bank_b;
  logic [8:0]  read_address_a;
  logic [8:0]  read_address_b;
  logic [9:0]  twiddle_index;
  logic [8:0]  code_address;
  logic [1:0]  code_lane;
  logic [1:0]  write_bank_a;
  logic [1:0]  write_bank_b;
  logic [8:0]  write_address_a;
  logic [8:0]  write_address_b;
  logic [9:0]  unused_twiddle_index;
  logic [8:0]  unused_code_address;
  logic [1:0]  unused_code_lane;

  logic [1:0]  bank_a_q [1:SRAM_LATENCY];
  logic [1:0]  bank_b_q [1:SRAM_LATENCY];
  logic [1:0]  code_lane_q [1:SRAM_LATENCY];
  logic [SRAM_LATENCY:1] forward_q;
  logic [SRAM_LATENCY:1] multiply_q;
  logic [SRAM_LATENCY:1] half_q;
  logic [SRAM_LATENCY:1] twiddle_high_q;

  logic [31:0] point_a;
  logic [31:0] point_b;
  logic [31:0] result_a;
  logic [31:0] result_b;

  logic [3:0]  bank_rd_en;
  logic [8:0]  bank_rd_addr [4];
  logic [31:0] bank_rdata [4];
  logic [3:0]  bank_wr_en;
  logic [8:0]  bank_wr_addr [4];
  logic [31:0] bank_wdata [4];
  logic [3:0]  fft_rd_en;
  logic [8:0]  fft_rd_addr [4];
  logic [3:0]  fft_wr_en;
  logic [8:0]  fft_wr_addr [4];
  logic [31:0] fft_wdata [4];
  logic [1:0]  ld_bank;

  logic        twiddle_read;
  logic        twiddle_write;
  logic [31:0] twiddle_rdata;
  logic        code_read;
  logic        code_write;
  logic [63:0] code_rdata;

  logic        request_q;
  logic [10:0] request_bin_q;
  logic        early_en;
  logic [1:0]  early_bank;
  logic [10:0] late_bin1;
  logic        late_en0;
  logic [1:0]  late_bank0;
  logic [1:0]  late_bank1;
  logic [3:0]  port_rd_en;
  logic [8:0]  port_rd_addr [4];
  logic [SRAM_LATENCY:1] early_valid_q;
  logic [SRAM_LATENCY:1] late_valid_q;
  logic [SRAM_LATENCY:1] late_odd_q;
  logic [1:0]  early_bank_q [1:SRAM_LATENCY];
  logic [1:0]  late_bank0_q [1:SRAM_LATENCY];
  logic [1:0]  late_bank1_q [1:SRAM_LATENCY];
  logic [31:0] early_data_q;
  logic [31:0] rd_data0_q;
  logic [31:0] rd_data1_q;

  // clock gate
  assign clock_enable = start | busy | done_q | rd_en | request_q | (|early_valid_q) | (|late_valid_q);

  acq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // pass sequencing
  assign forward = (phase == PHASE_FORWARD);
  assign multiply = (phase == PHASE_MULTIPLY);
  assign half = forward ? (pass <= 4'd6) : (phase == PHASE_INVERSE) && (pass <= 4'd9);
  assign last_count = multiply ? 11'd2047 : 11'd1023;
  assign read_issue = read_run;
  assign write_valid = valid_q[PASS_LATENCY];
  assign pass_written = write_valid && (write_count == last_count);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done_q <= 1'b0;
      phase <= PHASE_FORWARD;
      pass <= '0;
      read_run <= 1'b0;
      read_count <= '0;
      write_count <= '0;
    end else begin
      done_q <= 1'b0;

      if (start && !busy) begin
        busy <= 1'b1;
        phase <= PHASE_FORWARD;
        pass <= '0;
        read_run <= 1'b1;
        read_count <= '0;
        write_count <= '0;
      end

      if (read_issue) begin
        if (read_count == last_count) begin
          read_run <= 1'b0;
          read_count <= '0;
        end else begin
          read_count <= read_count + 11'd1;
        end
      end

      if (write_valid) begin
        write_count <= pass_written ? '0 : write_count + 11'd1;
      end

      // next pass reads start the cycle after the last write of this one is issued
      if (pass_written) begin
        read_run <= 1'b1;
        if (multiply) begin
          phase <= PHASE_INVERSE;
          pass <= '0;
        end else if (pass != 4'd10) begin
          pass <= pass + 4'd1;
        end else if (forward) begin
          phase <= PHASE_MULTIPLY;
          pass <= '0;
        end else begin
          busy <= 1'b0;
          done_q <= 1'b1;
          read_run <= 1'b0;
        end
      end
    end
  end

  assign done = done_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[PASS_LATENCY-1:1], read_issue};
    end
  end

  // read side
  acq_fft_address u_read_address (
    .forward       (forward),
    .multiply      (multiply),
    .pass          (pass),
    .count         (read_count),
    .bank_a        (read_bank_a),
    .bank_b        (read_bank_b),
    .address_a     (read_address_a),
    .address_b     (read_address_b),
    .twiddle_index (twiddle_index),
    .code_address  (code_address),
    .code_lane     (code_lane)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fft_rd_en[k] = read_issue && ((read_bank_a == 2'(k)) || (!multiply && (read_bank_b == 2'(k))));
      fft_rd_addr[k] = (read_bank_a == 2'(k)) ? read_address_a : read_address_b;
    end
  end

  assign twiddle_read = read_issue && !multiply;
  assign code_read = read_issue && multiply;

  always_ff @(posedge gated_clk) begin
    bank_a_q[1] <= read_bank_a;
    bank_b_q[1] <= read_bank_b;
    code_lane_q[1] <= code_lane;
    forward_q[1] <= forward;
    multiply_q[1] <= multiply;
    half_q[1] <= half;
    twiddle_high_q[1] <= twiddle_index[9];
    for (int i = 2; i <= SRAM_LATENCY; i++) begin
      bank_a_q[i] <= bank_a_q[i-1];
      bank_b_q[i] <= bank_b_q[i-1];
      code_lane_q[i] <= code_lane_q[i-1];
      forward_q[i] <= forward_q[i-1];
      multiply_q[i] <= multiply_q[i-1];
      half_q[i] <= half_q[i-1];
      twiddle_high_q[i] <= twiddle_high_q[i-1];
    end
  end

  // read swap
  assign point_a = bank_rdata[bank_a_q[SRAM_LATENCY]];
  assign point_b = bank_rdata[bank_b_q[SRAM_LATENCY]];

  acq_fft_butterfly u_butterfly (
    .clk          (gated_clk),
    .forward      (forward_q[SRAM_LATENCY]),
    .multiply     (multiply_q[SRAM_LATENCY]),
    .half         (half_q[SRAM_LATENCY]),
    .twiddle_high (twiddle_high_q[SRAM_LATENCY]),
    .code_lane    (code_lane_q[SRAM_LATENCY]),
    .point_a      (point_a),
    .point_b      (point_b),
    .twiddle      (twiddle_rdata),
    .code         (code_rdata),
    .result_a     (result_a),
    .result_b     (result_b)
  );

  // write side, with the write swap
  acq_fft_address u_write_address (
    .forward       (forward),
    .multiply      (multiply),
    .pass          (pass),
    .count         (write_count),
    .bank_a        (write_bank_a),
    .bank_b        (write_bank_b),
    .address_a     (write_address_a),
    .address_b     (write_address_b),
    .twiddle_index (unused_twiddle_index),
    .code_address  (unused_code_address),
    .code_lane     (unused_code_lane)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fft_wr_en[k] = write_valid && ((write_bank_a == 2'(k)) || (!multiply && (write_bank_b == 2'(k))));
      fft_wr_addr[k] = (write_bank_a == 2'(k)) ? write_address_a : write_address_b;
      fft_wdata[k] = (write_bank_a == 2'(k)) ? result_a : result_b;
    end
  end

  // point loads go straight to the pin registers, with the clock gate closed
  assign ld_bank = {ld_index[10], ^ld_index};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_wr_en[k] = fft_wr_en[k] || (ld_valid && (ld_bank == 2'(k)));
      bank_wr_addr[k] = ld_valid ? ld_index[9:1] : fft_wr_addr[k];
      bank_wdata[k] = ld_valid ? ld_data : fft_wdata[k];
    end
  end

  // bin read port
  // bins j and j + 1 of an odd j can share a bank, so an odd request reads bin j at once and
  // bin j + 1 a cycle later, paired with bin j + 2 of the next request.
  assign early_en = rd_en && rd_bin[0];
  assign early_bank = {rd_bin[10], ^rd_bin};
  assign late_en0 = request_q && !request_bin_q[0];
  assign late_bin1 = request_bin_q + 11'd1;
  assign late_bank0 = {request_bin_q[10], ^request_bin_q};
  assign late_bank1 = {late_bin1[10], ^late_bin1};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_rd_en[k] = (early_en && (early_bank == 2'(k)))
                    || (late_en0 && (late_bank0 == 2'(k)))
                    || (request_q && (late_bank1 == 2'(k)));
      if (early_en && (early_bank == 2'(k))) begin
        port_rd_addr[k] = rd_bin[9:1];
      end else if (late_en0 && (late_bank0 == 2'(k))) begin
        port_rd_addr[k] = request_bin_q[9:1];
      end else begin
        port_rd_addr[k] = late_bin1[9:1];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      early_valid_q <= '0;
      late_valid_q <= '0;
    end else begin
      request_q <= rd_en;
      early_valid_q <= {early_valid_q[SRAM_LATENCY-1:1], early_en};
      late_valid_q <= {late_valid_q[SRAM_LATENCY-1:1], request_q};
    end
  end

  always_ff @(posedge gated_clk) begin
    request_bin_q <= rd_bin;
    early_bank_q[1] <= early_bank;
    late_bank0_q[1] <= late_bank0;
    late_bank1_q[1] <= late_bank1;
    late_odd_q[1] <= request_bin_q[0];
    for (int i = 2; i <= SRAM_LATENCY; i++) begin
      early_bank_q[i] <= early_bank_q[i-1];
      late_bank0_q[i] <= late_bank0_q[i-1];
      late_bank1_q[i] <= late_bank1_q[i-1];
      late_odd_q[i] <= late_odd_q[i-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (early_valid_q[SRAM_LATENCY]) begin
      early_data_q <= bank_rdata[early_bank_q[SRAM_LATENCY]];
    end
    if (late_valid_q[SRAM_LATENCY]) begin
      rd_data0_q <= late_odd_q[SRAM_LATENCY] ? early_data_q : bank_rdata[late_bank0_q[SRAM_LATENCY]];
      rd_data1_q <= bank_rdata[late_bank1_q[SRAM_LATENCY]];
    end
  end

  assign rd_data0 = rd_data0_q;
  assign rd_data1 = rd_data1_q;

  // data banks
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_rd_en[k] = fft_rd_en[k] || port_rd_en[k];
      bank_rd_addr[k] = port_rd_en[k] ? port_rd_addr[k] : fft_rd_addr[k];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank
    acq_sram_2p_512x32 u_bank (
      .clk     (clk),
      .rst_n   (rst_mem_n),
      .rd_en   (bank_rd_en[k]),
      .rd_addr (bank_rd_addr[k]),
      .rdata   (bank_rdata[k]),
      .wr_en   (bank_wr_en[k]),
      .wr_addr (bank_wr_addr[k]),
      .wdata   (bank_wdata[k])
    );
  end

  // twiddles and code spectrum, ring loads first
  assign twiddle_write = mem_wr_en && !mem_wr_code;
  assign code_write = mem_wr_en && mem_wr_code;

  acq_sram_1p_512x32 u_twiddle (
    .clk    (clk),
    .rst_n  (rst_mem_n),
    .scan_en(scan_en),
    .me     (twiddle_read || twiddle_write),
    .we     (twiddle_write),
    .addr   (twiddle_write ? mem_wr_addr : twiddle_index[8:0]),
    .wdata  (mem_wr_data[31:0]),
    .rdata  (twiddle_rdata)
  );

  acq_sram_1p_512x64 u_code (
    .clk    (clk),
    .rst_n  (rst_mem_n),
    .scan_en(scan_en),
    .me     (code_read || code_write),
    .we     (code_write),
    .addr   (code_write ? mem_wr_addr : code_address),
    .wdata  (mem_wr_data),
    .rdata  (code_rdata)
  );

  // pass turnaround and read-to-write latency
  a_latency_limit : assert property (@(posedge clk) PASS_LATENCY <= 9);

  // a look-back counts only requests made since rst_n last rose, because the reset clears the
  // pipelines that would have answered older ones
  let released(n) = (n < 1 || $past(rst_n, 1)) && (n < 2 || $past(rst_n, 2)) &&
    (n < 3 || $past(rst_n, 3)) && (n < 4 || $past(rst_n, 4)) && (n < 5 || $past(rst_n, 5)) &&
    (n < 6 || $past(rst_n, 6)) && (n < 7 || $past(rst_n, 7)) && (n < 8 || $past(rst_n, 8)) &&
    (n < 9 || $past(rst_n, 9));

  a_latency : assert property (@(posedge clk) disable iff (!rst_n)
    ($past(read_issue, PASS_LATENCY) && released(PASS_LATENCY)) |-> write_valid);

  a_write_source : assert property (@(posedge clk) disable iff (!rst_n)
    write_valid |-> ($past(read_issue, PASS_LATENCY) && released(PASS_LATENCY)));

  a_turnaround : assert property (@(posedge clk) disable iff (!rst_n)
    (read_issue && (read_count == '0)) |-> (valid_q == '0));

  // loads and bin reads only while idle
  a_idle_access : assert property (@(posedge clk) disable iff (!rst_n)
    busy |-> !(ld_valid || mem_wr_en || rd_en));

  // back-to-back bin reads keep their parity, and odd ones step by two
  a_read_parity : assert property (@(posedge clk) disable iff (!rst_n)
    (rd_en && $past(rd_en) && released(1) && !$past(rd_bin[0])) |-> !rd_bin[0]);

  a_read_latency : assert property (@(posedge clk) disable iff (!rst_n)
    ($past(rd_en, RD_LATENCY) && released(RD_LATENCY)) |-> $past(late_valid_q[SRAM_LATENCY]));

  a_read_step : assert property (@(posedge clk) disable iff (!rst_n)
    (rd_en && $past(rd_en) && released(1) && $past(rd_bin[0])) |-> (rd_bin == $past(rd_bin) + 11'd2));

endmodule
