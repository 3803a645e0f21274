module acq_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             test_mode,
  output logic             src_ready,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_blocked,
  output logic             src_blocked
);

  logic             src_reset_q;
  logic             src_cleared_q;
  logic             blocked_seen;
  logic             src_clear;
  logic             ack_seen;
  logic             req_q;
  logic             src_take;
  logic [WIDTH-1:0] hold_q;

  logic             dst_blocked_q;
  logic             reset_seen;
  logic             cleared_seen;
  logic             req_seen;
  logic             last_q;

  // source side of the reset bridge
  acq_sync u_blocked_sync (
    .clk  (src_clk),
    .rst_n(src_rst_n),
    .d    (dst_blocked_q),
    .q    (blocked_seen)
  );

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_reset_q <= 1'b1;
      src_cleared_q <= 1'b0;
    end else begin
      src_reset_q <= src_reset_q & !(blocked_seen | test_mode);
      src_cleared_q <= blocked_seen;
    end
  end

  assign src_clear = blocked_seen | src_cleared_q;
  assign src_blocked = src_reset_q | src_clear;

  // source toggle and holding register
  // the toggle has no reset: it is cleared only once the destination is seen blocked,
  // so a source reset can never look like a transfer on the other side
  acq_sync u_ack_sync (
    .clk  (src_clk),
    .rst_n(src_rst_n),
    .d    (last_q & !src_clear),
    .q    (ack_seen)
  );

  assign src_ready = !src_reset_q & !src_clear & (ack_seen == req_q);
  assign src_take = src_valid & src_ready;

  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      req_q <= 1'b0;
    end else if (src_take) begin
      req_q <= !req_q;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_take) begin
      hold_q <= src_data;
    end
  end

  // destination side of the reset bridge
  acq_sync u_reset_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (src_reset_q),
    .q    (reset_seen)
  );

  acq_sync u_cleared_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (src_cleared_q),
    .q    (cleared_seen)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_blocked_q <= 1'b1;
    end else if (test_mode) begin
      dst_blocked_q <= 1'b0;
    end else begin
      dst_blocked_q <= reset_seen | (dst_blocked_q & !cleared_seen);
    end
  end

  assign dst_blocked = dst_blocked_q;

  // destination toggle
  acq_sync u_req_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (req_q & !dst_blocked_q),
    .q    (req_seen)
  );

  always_ff @(posedge dst_clk) begin
    if (dst_blocked_q) begin
      last_q <= 1'b0;
    end else begin
      last_q <= req_seen;
    end
  end

  assign dst_valid = !dst_blocked_q & (req_seen != last_q);
  assign dst_data = hold_q;

endmodule
