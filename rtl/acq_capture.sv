module acq_capture (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        capture_cmd,
  input  logic        freeze_cmd,
  input  logic        searching,
  output logic        snap_wr_en,
  output logic [11:0] snap_wr_word,
  output logic [63:0] snap_wr_data,
  output logic        frozen,
  output logic        full,
  output logic [31:0] first_sample,
  output logic [11:0] base_word
);

  logic        fe_reset_n;
  logic [3:0]  sample_q;
  logic        sampling_q;
  logic [3:0]  slot_q;
  logic [59:0] shift_q;
  logic [27:0] word_number_q;
  logic        word_complete;
  logic        src_ready;
  logic        src_valid;

  logic        dst_valid;
  logic [91:0] dst_data;
  logic        dst_blocked;
  logic        write;
  logic [12:0] count_start;
  logic        capturing_q;
  logic        frozen_q;
  logic [12:0] count_q;
  logic [27:0] last_word_q;
  logic        write_q;
  logic [63:0] data_q;

  // sample clock domain
  acq_reset_sync u_fe_reset (
    .clk       (fe_clk),
    .rst_n     (fe_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(fe_reset_n)
  );

  always_ff @(posedge fe_clk) begin
    sample_q <= {fe_q, fe_i};
    shift_q <= {sample_q, shift_q[59:4]};
  end

  // word packing, sample 0 is the first one registered out of reset
  always_ff @(posedge fe_clk or negedge fe_reset_n) begin
    if (!fe_reset_n) begin
      sampling_q <= 1'b0;
      slot_q <= '0;
      word_number_q <= '0;
    end else begin
      sampling_q <= 1'b1;
      slot_q <= slot_q + {3'd0, sampling_q};
      word_number_q <= word_number_q + {27'd0, word_complete};
    end
  end

  // a word that finds the crossing busy is dropped, its number is still used up
  assign word_complete = sampling_q & (&slot_q);
  assign src_valid = word_complete & src_ready;

  acq_handshake #(
    .WIDTH(92)
  ) u_crossing (
    .src_clk    (fe_clk),
    .src_rst_n  (fe_reset_n),
    .dst_clk    (clk),
    .dst_rst_n  (rst_n),
    .test_mode  (test_mode),
    .src_ready  (src_ready),
    .src_valid  (src_valid),
    .src_data   ({word_number_q, sample_q, shift_q}),
    .dst_valid  (dst_valid),
    .dst_data   (dst_data),
    .dst_blocked(dst_blocked),
    .src_blocked()
  );

  // capture state, a command takes effect before a word in the same cycle
  // a word is never written during a search, because a sample-clock reset can end the freeze then
  assign write = dst_valid & !freeze_cmd & !searching & (capturing_q | capture_cmd);
  assign count_start = capture_cmd ? 13'd0 : count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing_q <= 1'b1;
      frozen_q <= 1'b0;
      count_q <= '0;
      last_word_q <= '0;
      write_q <= 1'b0;
    end else if (dst_blocked) begin
      // last_word_q is kept: it sets the base of the last FREEZE, which a running search reads
      capturing_q <= 1'b1;
      frozen_q <= 1'b0;
      count_q <= '0;
      write_q <= 1'b0;
    end else begin
      if (capture_cmd) begin
        capturing_q <= 1'b1;
        frozen_q <= 1'b0;
      end else if (freeze_cmd) begin
        capturing_q <= 1'b0;
        frozen_q <= 1'b1;
      end
      count_q <= count_start + {12'd0, write & !count_start[12]};
      if (write) begin
        last_word_q <= dst_data[91:64];
      end
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      data_q <= dst_data[63:0];
    end
  end

  // snapshot write, one cycle after the word arrives
  assign snap_wr_en = write_q;
  assign snap_wr_word = last_word_q[11:0];
  assign snap_wr_data = data_q;

  // freeze results
  assign frozen = frozen_q;
  assign full = count_q[12];
  assign first_sample = {last_word_q - 28'd4095, 4'd0};
  assign base_word = last_word_q[11:0] + 12'd1;

endmodule
