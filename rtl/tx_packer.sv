module tx_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        slot_valid,
  input  logic        slot_pixels,
  input  logic [47:0] slot_data,
  input  logic [1:0]  slot_format,
  input  logic        slot_first,
  input  logic        slot_last,
  input  logic [11:0] slot_words,
  output logic        slot_ready,
  output logic        write_valid,
  input  logic        write_ready,
  output logic [10:0] write_addr,
  output logic [63:0] write_data,
  output logic [10:0] commit_ptr,
  output logic        busy
);

  import a818_pkg::*;

  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] FLUSH = 2'd1;
  localparam logic [1:0] PAD = 2'd2;

  logic         advance;

  logic         bytes_valid;
  logic [47:0]  bytes;
  logic [2:0]   byte_count;
  logic         bytes_first;
  logic         bytes_last;
  logic [11:0]  bytes_words;

  logic [2:0]   position;
  logic [3:0]   position_sum;
  logic [127:0] shifted;
  logic         window_valid;
  logic [63:0]  window_low;
  logic [63:0]  window_high;
  logic         window_wrap;
  logic         window_rest;
  logic         window_first;
  logic         window_last;
  logic [11:0]  window_words;
  logic         window_zero;
  logic         window_one;

  logic [1:0]   state;
  logic [1:0]   state_next;
  logic [63:0]  held;
  logic [63:0]  held_next;
  logic [63:0]  merged;
  logic         first;
  logic [11:0]  left;
  logic [11:0]  left_now;
  logic [11:0]  left_next;
  logic         left_zero;
  logic         left_zero_now;
  logic         left_zero_next;
  logic         left_one;
  logic         left_one_now;
  logic         left_one_next;
  logic         push;
  logic [63:0]  push_data;
  logic         take;

  logic [63:0]  queue [4];
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;
  logic         pop;
  logic [10:0]  write_pointer;

  assign slot_ready = advance;

  // bytes in transmission order, byte 0 in bits [47:40]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_valid <= 1'b0;
      bytes <= '0;
      byte_count <= '0;
      bytes_first <= 1'b0;
      bytes_last <= 1'b0;
      bytes_words <= '0;
    end else if (!enable) begin
      bytes_valid <= 1'b0;
    end else if (advance) begin
      bytes_valid <= slot_valid;
      bytes_first <= slot_first;
      bytes_last <= slot_last;
      bytes_words <= slot_words;
      if (!slot_pixels) begin
        bytes <= '0;
        byte_count <= 3'd0;
      end else begin
        case (slot_format)
          FORMAT_RGB888: begin
            bytes <= {slot_data[23:0], slot_data[47:24]};
            byte_count <= 3'd6;
          end
          FORMAT_YCBCR422: begin
            bytes <= {slot_data[15:0], slot_data[39:24], 16'd0};
            byte_count <= 3'd4;
          end
          FORMAT_MONO8: begin
            bytes <= {slot_data[7:0], slot_data[31:24], 32'd0};
            byte_count <= 3'd2;
          end
          default: begin
            bytes <= {slot_data[11:0], slot_data[35:24], 24'd0};
            byte_count <= 3'd3;
          end
        endcase
      end
    end
  end

  // byte steering to the fill position
  assign position_sum = {1'b0, position} + {1'b0, byte_count};
  assign shifted = {bytes, 80'd0} >> {position, 3'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      window_valid <= 1'b0;
      window_low <= '0;
      window_high <= '0;
      window_wrap <= 1'b0;
      window_rest <= 1'b0;
      window_first <= 1'b0;
      window_last <= 1'b0;
      window_words <= '0;
      window_zero <= 1'b1;
      window_one <= 1'b0;
    end else if (!enable) begin
      position <= '0;
      window_valid <= 1'b0;
    end else if (advance) begin
      window_valid <= bytes_valid;
      window_low <= shifted[127:64];
      window_high <= shifted[63:0];
      window_wrap <= position_sum[3];
      window_rest <= position_sum[2:0] != 3'd0;
      window_first <= bytes_first;
      window_last <= bytes_last;
      window_words <= bytes_words;
      window_zero <= bytes_words == 12'd0;
      window_one <= bytes_words == 12'd1;
      if (bytes_valid) begin
        position <= bytes_last ? 3'd0 : position_sum[2:0];
      end
    end
  end

  // word assembly, flush of the last part word and zero padding to the line length
  // The words still owed to the line count down, and flags for none and one
  // left keep the long compare out of the stall path.
  assign take = advance & window_valid;
  assign merged = held | window_low;
  assign first = take & window_first;
  assign left_now = first ? window_words : left;
  assign left_zero_now = first ? window_zero : left_zero;
  assign left_one_now = first ? window_one : left_one;
  assign left_next = left_now - {11'd0, push};
  assign left_zero_next = left_zero_now | (left_one_now & push);
  assign left_one_next = push ? (left_now == 12'd2) : left_one_now;

  always_comb begin
    push = 1'b0;
    push_data = merged;
    held_next = held;
    state_next = state;
    case (state)
      RUN: begin
        if (take) begin
          if (window_wrap) begin
            push = !left_zero_now;
            held_next = window_high;
          end else begin
            held_next = merged;
          end
          if (window_last & window_rest) begin
            state_next = FLUSH;
          end else if (window_last & !left_zero_next) begin
            state_next = PAD;
          end
        end
      end
      FLUSH: begin
        push_data = held;
        if (queue_count != 3'd4) begin
          push = !left_zero;
          held_next = '0;
          state_next = left_zero_next ? RUN : PAD;
        end
      end
      default: begin
        push_data = '0;
        if (queue_count != 3'd4) begin
          push = !left_zero;
          state_next = left_zero_next ? RUN : PAD;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUN;
      held <= '0;
      left <= '0;
      left_zero <= 1'b1;
      left_one <= 1'b0;
      advance <= 1'b1;
    end else if (!enable) begin
      state <= RUN;
      held <= '0;
      left <= '0;
      left_zero <= 1'b1;
      left_one <= 1'b0;
      advance <= 1'b1;
    end else begin
      state <= state_next;
      held <= held_next;
      left <= left_next;
      left_zero <= left_zero_next;
      left_one <= left_one_next;
      advance <= (state_next == RUN) & ((queue_count < 3'd2) | ((queue_count == 3'd2) & !push));
    end
  end

  // word queue to the line buffer
  assign write_valid = queue_count != 3'd0;
  assign write_data = queue[queue_read];
  assign pop = write_valid & write_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      write_pointer <= '0;
    end else if (!enable) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      write_pointer <= '0;
    end else begin
      queue_write <= queue_write + {1'b0, push};
      queue_read <= queue_read + {1'b0, pop};
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
      // the increment is built beside the line buffer's room compare, not after it
      if (pop) begin
        write_pointer <= write_pointer + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= push_data;
    end
  end

  assign write_addr = write_pointer;
  assign commit_ptr = write_pointer;
  assign busy = bytes_valid | window_valid | (state != RUN) | write_valid;

endmodule
