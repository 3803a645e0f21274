module acq_cm_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cm_cmd_valid,
  input  logic [63:0] cm_cmd_data,
  output logic        cm_cmd_ready,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  input  logic        beat_take
);

  logic        valid_q;
  logic        offered_q;
  logic [63:0] data_q;
  logic        ready_q;
  logic [1:0]  count_q;
  logic [63:0] entry_q [2];

  logic        arrived;
  logic        direct;
  logic        pop;
  logic        push;
  logic [1:0]  count_next;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      valid_q <= cm_cmd_valid;
      offered_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= cm_cmd_data;
  end

  // a beat taken at the port goes to the decoder at once when the skid buffer is empty
  assign arrived = valid_q & offered_q;
  assign beat_valid = (count_q != 2'd0) | arrived;
  assign beat_data = (count_q != 2'd0) ? entry_q[0] : data_q;

  assign direct = (count_q == 2'd0) & beat_take;
  assign pop = (count_q != 2'd0) & beat_take;
  assign push = arrived & !direct;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  // two-entry skid buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry_q[0] <= entry_q[1];
    end
    if (push && count_next == 2'd1) begin
      entry_q[0] <= data_q;
    end
    if (push && count_next == 2'd2) begin
      entry_q[1] <= data_q;
    end
  end

  // ready is offered only where the beat in the port register and one more both fit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (count_next == 2'd0) | (!ready_q & count_next == 2'd1);
    end
  end

  assign cm_cmd_ready = ready_q;

endmodule
