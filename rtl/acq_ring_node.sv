module acq_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,
  input  logic        send_ready,
  output logic        send_valid,
  output logic [98:0] send_data
);

  localparam logic [7:0] NODE_ADDRESS = 8'h41;

  logic [7:0]  forward_byte_q;
  logic        forward_frame_q;
  logic [7:0]  byte_q;
  logic        frame_q;
  logic        previous_q;
  logic        released_q;
  logic        in_frame_q;
  logic        ours_q;
  logic [3:0]  count_q;
  logic [1:0]  target_q;
  logic        target_bad_q;
  logic [7:0]  address_low_q;
  logic [7:0]  address_high_q;
  logic [63:0] data_q;
  logic [7:0]  dropped_q;
  logic [7:0]  malformed_q;
  logic [7:0]  late_q;

  logic        frame_start;
  logic        frame_end;
  logic        late;
  logic        length_ok;
  logic        address_ok;
  logic        frame_ok;
  logic        write_ready;
  logic        malformed;
  logic        dropped;

  // forwarding register, no reset so that frames pass while any reset is asserted
  always_ff @(posedge ring_clk) begin
    forward_byte_q <= ring_in;
    forward_frame_q <= ring_in_frame;
  end

  assign ring_out = forward_byte_q;
  assign ring_out_frame = forward_frame_q;

  // decoder input, one cycle behind the forwarding register to match the reset synchronizer,
  // so the first sample decoded is the one taken at the edge that first sees ring_rst_n high
  always_ff @(posedge ring_clk) begin
    byte_q <= forward_byte_q;
    frame_q <= forward_frame_q;
  end

  // frame boundaries
  // previous_q resets to 1, so a frame only starts after a 0 seen out of reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      previous_q <= 1'b1;
      released_q <= 1'b0;
      in_frame_q <= 1'b0;
    end else begin
      previous_q <= frame_q;
      released_q <= 1'b1;
      if (frame_start) begin
        in_frame_q <= 1'b1;
      end else if (!frame_q) begin
        in_frame_q <= 1'b0;
      end
    end
  end

  assign frame_start = frame_q & !previous_q;
  assign frame_end = in_frame_q & !frame_q;
  assign late = frame_q & !released_q;

  // frame bytes
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      count_q <= '0;
      ours_q <= 1'b0;
    end else if (frame_start) begin
      count_q <= 4'd1;
      ours_q <= (byte_q == NODE_ADDRESS);
    end else if (in_frame_q && frame_q && count_q != 4'hf) begin
      count_q <= count_q + 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_start) begin
      data_q <= '0;
    end else if (in_frame_q && frame_q) begin
      case (count_q)
        4'd1: begin
          target_q <= byte_q[1:0];
          target_bad_q <= (byte_q > 8'd2);
        end
        4'd2: address_low_q <= byte_q;
        4'd3: address_high_q <= byte_q;
        4'd4: data_q[7:0] <= byte_q;
        4'd5: data_q[15:8] <= byte_q;
        4'd6: data_q[23:16] <= byte_q;
        4'd7: data_q[31:24] <= byte_q;
        4'd8: data_q[39:32] <= byte_q;
        4'd9: data_q[47:40] <= byte_q;
        4'd10: data_q[55:48] <= byte_q;
        4'd11: data_q[63:56] <= byte_q;
        default: ;
      endcase
    end
  end

  // frame checks
  assign length_ok = (target_q == 2'd2) ? (count_q == 4'd12) : (count_q == 4'd8);
  assign address_ok = (target_q == 2'd0) ? (address_high_q == 8'd0 && address_low_q[7:1] == 7'd0)
                                          : (address_high_q[7:1] == 7'd0);
  assign frame_ok = length_ok & !target_bad_q & address_ok;

  assign write_ready = send_ready & frame_ok;
  assign malformed = frame_end & ours_q & !frame_ok;
  assign dropped = frame_end & ours_q & frame_ok & !send_ready;

  // counters
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      dropped_q <= '0;
      malformed_q <= '0;
      late_q <= '0;
    end else begin
      if (dropped && dropped_q != 8'hff) begin
        dropped_q <= dropped_q + 8'd1;
      end
      if (malformed && malformed_q != 8'hff) begin
        malformed_q <= malformed_q + 8'd1;
      end
      if (late && late_q != 8'hff) begin
        late_q <= late_q + 8'd1;
      end
    end
  end

  // transfer to the main domain
  assign send_valid = frame_end & ours_q & write_ready;
  assign send_data = {late_q, malformed_q, dropped_q, data_q, address_high_q[0], address_low_q, target_q};

endmodule
