module acq_cm_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        response_valid,
  input  logic [63:0] response_data,
  output logic        response_take,
  input  logic        result_valid,
  input  logic [63:0] result_data,
  output logic        result_ready,
  output logic        cm_rsp_valid,
  output logic [63:0] cm_rsp_data,
  input  logic        cm_rsp_ready
);

  localparam int DEPTH = 4;

  logic [63:0] entry_q [DEPTH];
  logic [1:0]  write_q;
  logic [1:0]  read_q;
  logic [2:0]  count_q;
  logic        result_ready_q;
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        skid_valid_q;
  logic [63:0] skid_data_q;

  logic        result_take;
  logic        head_valid;
  logic [63:0] head_data;
  logic        pop;
  logic [2:0]  count_next;
  logic [1:0]  result_slot;
  logic        out_load;
  logic        entry_load;
  logic        entry_clk;

  // queue
  // both sources need two free entries, so they can enter together (the response first)
  // and a waiting result is never starved by a run of command responses
  assign response_take = response_valid & (count_q <= 3'(DEPTH - 2));
  assign result_take = result_valid & result_ready_q;
  assign result_slot = write_q + {1'b0, response_take};

  assign head_valid = (count_q != 3'd0);
  assign head_data = entry_q[read_q];
  assign pop = head_valid & !skid_valid_q;
  assign count_next = count_q + {2'd0, response_take} + {2'd0, result_take} - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      result_ready_q <= 1'b0;
    end else begin
      write_q <= write_q + {1'b0, response_take} + {1'b0, result_take};
      read_q <= read_q + {1'b0, pop};
      count_q <= count_next;
      result_ready_q <= (count_next <= 3'(DEPTH - 2));
    end
  end

  // the queue takes its clock only in a cycle that writes an entry
  assign entry_load = response_take | result_take;

  acq_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (entry_load),
    .scan_en  (scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (response_take) begin
      entry_q[write_q] <= response_data;
    end
    if (result_take) begin
      entry_q[result_slot] <= result_data;
    end
  end

  // output register and its skid register
  // cm_rsp_ready only enables loads here, so it meets its port budget
  assign out_load = cm_rsp_ready | !out_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= skid_valid_q | pop;
      end
      skid_valid_q <= !out_load & (skid_valid_q | pop);
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= skid_valid_q ? skid_data_q : head_data;
    end
    if (pop) begin
      skid_data_q <= head_data;
    end
  end

  assign result_ready = result_ready_q;
  assign cm_rsp_valid = out_valid_q;
  assign cm_rsp_data = out_data_q;

endmodule
