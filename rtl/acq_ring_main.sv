module acq_ring_main (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        searching,
  input  logic        receive_valid,
  input  logic        receive_blocked,
  input  logic [98:0] receive_data,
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

  localparam logic [21:0] THRESHOLD_DEFAULT = 22'h030000;

  logic [1:0]  target;
  logic [8:0]  address;
  logic [63:0] data;
  logic        settings_write;
  logic        memory_write;
  logic        code_write;
  logic        held_write;

  logic [21:0] threshold_q;
  logic [19:0] sec_code_q;
  logic [7:0]  ring_dropped_q;
  logic [7:0]  ring_malformed_q;
  logic [7:0]  ring_late_q;
  logic [7:0]  main_dropped_q;
  logic        mem_wr_en_q;
  logic        mem_wr_code_q;
  logic [8:0]  mem_wr_addr_q;
  logic [63:0] mem_wr_data_q;

  assign target = receive_data[1:0];
  assign address = receive_data[10:2];
  assign data = receive_data[74:11];

  // write dispatch
  assign settings_write = receive_valid & (target == 2'd0);
  assign memory_write = receive_valid & (target == 2'd1 || target == 2'd2);
  assign code_write = settings_write & address[0];
  assign held_write = searching & (memory_write | code_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_q <= THRESHOLD_DEFAULT;
      sec_code_q <= '0;
    end else begin
      if (settings_write && !address[0]) begin
        threshold_q <= data[21:0];
      end
      if (code_write && !searching) begin
        sec_code_q <= data[19:0];
      end
    end
  end

  // ring counters as carried by the last write, cleared with the crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_dropped_q <= '0;
      ring_malformed_q <= '0;
      ring_late_q <= '0;
      main_dropped_q <= '0;
    end else begin
      if (receive_blocked) begin
        ring_dropped_q <= '0;
        ring_malformed_q <= '0;
        ring_late_q <= '0;
      end else if (receive_valid) begin
        ring_dropped_q <= receive_data[82:75];
        ring_malformed_q <= receive_data[90:83];
        ring_late_q <= receive_data[98:91];
      end
      if (held_write && main_dropped_q != 8'hff) begin
        main_dropped_q <= main_dropped_q + 8'd1;
      end
    end
  end

  // memory load port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wr_en_q <= 1'b0;
    end else begin
      mem_wr_en_q <= memory_write & !searching;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_write) begin
      mem_wr_code_q <= target[1];
      mem_wr_addr_q <= address;
      mem_wr_data_q <= data;
    end
  end

  assign threshold = threshold_q;
  assign sec_code = sec_code_q;
  assign ring_dropped = ring_dropped_q;
  assign ring_malformed = ring_malformed_q;
  assign ring_late = ring_late_q;
  assign main_dropped = main_dropped_q;
  assign mem_wr_en = mem_wr_en_q;
  assign mem_wr_code = mem_wr_code_q;
  assign mem_wr_addr = mem_wr_addr_q;
  assign mem_wr_data = mem_wr_data_q;

endmodule
