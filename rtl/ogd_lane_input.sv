// Input side of a lane, on the free-running clock. Beats of the lane's substream wait in a
// four-beat buffer, each tagged on arrival as a segment header or a payload beat and marked when
// it ends its segment, so segment errors are found as beats arrive. The head beat serves the
// decoder's bit window a byte at a time and, once the subtree is done, the rest of its segment is
// dropped up to the next segment header.

module ogd_lane_input (
  input  logic         clk,
  input  logic         reset,
  input  logic [4:0]   cfg_split,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         in_ready,
  output logic         accept,
  output logic         holds_beat,
  output logic         segment_error,
  output logic         header_valid,
  output logic [62:0]  header_root,
  output logic [7:0]   header_subtree,
  input  logic         header_take,
  input  logic         segment_end,
  output logic         byte_valid,
  output logic [7:0]   byte_data,
  output logic         byte_pad,
  input  logic         byte_take,
  input  logic [4:0]   window_count,
  output logic         bits_ready
);

  logic [3:0][127:0] beat_data;
  logic [3:0]        beat_header;
  logic [3:0]        beat_end;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        count;
  logic [2:0]        count_next;

  logic [15:0]       arrive_left;
  logic              arrive_header;
  logic [15:0]       payload_length;
  logic [20:0]       outside_mask;
  logic              root_outside;
  logic              header_fault;
  logic              payload_fault;

  logic [127:0]      head;
  logic              head_header;
  logic              head_end;
  logic              payload_mode;
  logic              pad_mode;
  logic              skip_mode;
  logic [3:0]        byte_position;
  logic              byte_pop;
  logic              drop;
  logic              pop;
  logic              head_bits_ready;

  // arrival
  assign accept = in_valid && in_ready;
  assign arrive_header = arrive_left == 16'd0;
  assign payload_length = in_data[79:64];

  // segment header checks
  assign outside_mask = {21{1'b1}} << cfg_split;
  assign root_outside = |(in_data[20:0] & outside_mask) || |(in_data[41:21] & outside_mask) ||
                        |(in_data[62:42] & outside_mask);
  assign header_fault = (in_last && payload_length != 16'd0) || root_outside || in_data[95:88] != 8'd0;
  assign payload_fault = in_last && arrive_left != 16'd1;
  assign segment_error = accept && (arrive_header ? header_fault : payload_fault);

  always_ff @(posedge clk) begin
    if (reset) begin
      arrive_left <= '0;
    end else if (accept) begin
      if (in_last) begin
        arrive_left <= '0;
      end else if (arrive_header) begin
        arrive_left <= payload_length;
      end else begin
        arrive_left <= arrive_left - 16'd1;
      end
    end
  end

  // beat buffer
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data[write_pointer] <= in_data;
      beat_header[write_pointer] <= arrive_header;
      beat_end[write_pointer] <= arrive_header ? payload_length == 16'd0 : arrive_left == 16'd1;
    end
  end

  assign count_next = count + 3'(accept) - 3'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(accept);
      read_pointer <= read_pointer + 2'(pop);
      count <= count_next;
      in_ready <= count_next != 3'd4;
    end
  end

  assign holds_beat = count != 3'd0;
  assign head = beat_data[read_pointer];
  assign head_header = beat_header[read_pointer];
  assign head_end = beat_end[read_pointer];

  // segment header at the head, offered once the root can be decoded without waiting
  assign header_valid = holds_beat && head_header && !payload_mode && !skip_mode && (head_end || count >= 3'd2);
  assign header_root = head[62:0];
  assign header_subtree = head[87:80];

  // payload bytes, then zeros past the end of the segment
  assign byte_valid = payload_mode && (pad_mode || holds_beat);
  assign byte_data = pad_mode ? 8'd0 : head[8 * byte_position +: 8];
  assign byte_pad = pad_mode;
  assign byte_pop = byte_take && !pad_mode && byte_position == 4'd15;

  // rest of the segment after the subtree
  assign drop = holds_beat && (skip_mode || (segment_end && !pad_mode));
  assign pop = header_take || byte_pop || drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      payload_mode <= 1'b0;
      pad_mode <= 1'b0;
      skip_mode <= 1'b0;
      byte_position <= '0;
    end else if (header_take) begin
      payload_mode <= 1'b1;
      pad_mode <= head_end;
      byte_position <= '0;
    end else if (segment_end) begin
      payload_mode <= 1'b0;
      pad_mode <= 1'b0;
      skip_mode <= !pad_mode && !(drop && head_end);
    end else begin
      if (byte_take && !pad_mode) begin
        byte_position <= byte_position + 4'd1;
      end
      if (byte_pop && head_end) begin
        pad_mode <= 1'b1;
      end
      if (drop && head_end) begin
        skip_mode <= 1'b0;
      end
    end
  end

  // Pop rule. The unread bits are those of the window, the rest of the head beat and any payload
  // beat behind it, and 96 of them cover the two nodes that can be in flight at 6 bits a bin.
  assign head_bits_ready = 7'(window_count) + 7'd32 >= {byte_position, 3'd0};
  assign bits_ready = payload_mode && (pad_mode || (holds_beat && (head_end || count >= 3'd2 || head_bits_ready)));

endmodule
