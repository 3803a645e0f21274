module acq_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,
  input  logic        searching,
  output logic [21:0] threshold,
  output logic [19:0] sec_code,
  output logic [7:0]  ring_dropped,
  output logic [7:0]  ring_malformed,
  output logic [7:0]  ring_late,
  output logic [7:0]  main_dropped,
  output logic        mem_wr_en,
  output logic        mem_wr_code,
  output logic [8:0]  mem_wr_addr,
  output logic [63:0] mem_wr_data
);

  logic        send_ready;
  logic        send_valid;
  logic [98:0] send_data;
  logic        receive_valid;
  logic [98:0] receive_data;
  logic        receive_blocked;

  acq_ring_node u_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_in_frame (ring_in_frame),
    .ring_out      (ring_out),
    .ring_out_frame(ring_out_frame),
    .send_ready    (send_ready),
    .send_valid    (send_valid),
    .send_data     (send_data)
  );

  acq_handshake #(.WIDTH(99)) u_crossing (
    .src_clk    (ring_clk),
    .src_rst_n  (ring_rst_n),
    .dst_clk    (clk),
    .dst_rst_n  (rst_n),
    .test_mode  (test_mode),
    .src_ready  (send_ready),
    .src_valid  (send_valid),
    .src_data   (send_data),
    .dst_valid  (receive_valid),
    .dst_data   (receive_data),
    .dst_blocked(receive_blocked),
    .src_blocked()
  );

  acq_ring_main u_main (
    .clk            (clk),
    .rst_n          (rst_n),
    .searching      (searching),
    .receive_valid  (receive_valid),
    .receive_blocked(receive_blocked),
    .receive_data   (receive_data),
    .threshold      (threshold),
    .sec_code       (sec_code),
    .ring_dropped   (ring_dropped),
    .ring_malformed (ring_malformed),
    .ring_late      (ring_late),
    .main_dropped   (main_dropped),
    .mem_wr_en      (mem_wr_en),
    .mem_wr_code    (mem_wr_code),
    .mem_wr_addr    (mem_wr_addr),
    .mem_wr_data    (mem_wr_data)
  );

endmodule
