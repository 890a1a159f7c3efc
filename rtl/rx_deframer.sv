module rx_deframer
  import a818_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fifo_valid,
  input  logic [35:0] fifo_word,
  output logic        fifo_ready,

  input  rx_config_t  rx_config,
  input  logic        rx_config_pending,
  input  logic        rx_config_force,
  input  logic        rx_config_cancel,
  output logic        config_load,
  output logic        rx_config_taken,

  input  logic        timeout,
  output logic        container_arrival,
  output logic        status_clear,

  output logic        flush,
  output logic        write_valid,
  input  logic        write_ready,
  input  logic        write_refused,
  output logic [10:0] write_addr,
  output logic [63:0] write_data,
  output logic [10:0] commit_ptr,
  input  logic [10:0] landed_ptr,

  output logic        status_valid,
  output logic [11:0] status_first_line,
  output logic [11:0] status_last_line,
  output logic [10:0] status_base,
  output logic [10:0] status_end,
  output logic        status_landed,
  output logic [10:0] status_line_end,
  output logic [11:0] status_closed,
  output logic [10:0] status_clear_end,
  input  logic        status_step,
  input  logic        status_pop,

  output logic        frame_good,
  output logic        crc_error,
  output logic        header_error,
  output logic        sequence_error,
  output logic        bad_line,
  output logic        overflow,
  output logic        busy
);

  // Line statuses: one entry for each run of good lines that waits. Each entry
  // holds at least one good line, and every good line holds W words of the
  // 1,024, so the entries are counted from the words: 1,024 / 64, an entry for
  // every good line that the buffer can hold in lines of 64 words or more.
  localparam int BUFFER_WORDS = 1024;
  localparam int STATUS_LINE_WORDS = 64;
  localparam int STATUS_ENTRIES = BUFFER_WORDS / STATUS_LINE_WORDS;
  localparam int INDEX_BITS = $clog2(STATUS_ENTRIES);

  typedef struct packed {
    logic [11:0] first_line;
    logic [11:0] last_line;
    logic [10:0] end_ptr;
  } good_run_t;

  typedef struct packed {
    logic        words;
    logic [11:0] line;
    logic        good;
    logic [10:0] end_ptr;
    logic [11:0] closed;
  } line_close_t;

  typedef struct packed {
    logic [11:0] line;
    logic        good;
    logic [10:0] end_ptr;
  } line_end_t;

  // active configuration
  logic        active_enable;
  logic [1:0]  active_format;
  logic [12:0] active_pixels;
  logic [11:0] active_lines;
  logic [31:0] active_did;
  logic [7:0]  active_type;
  logic [11:0] line_words;
  logic [14:0] pixels_times_three;
  logic [11:0] line_words_next;
  logic        load_wait;
  logic        load_now;
  logic        cancelled;

  // incoming word
  logic [2:0]  kind;
  logic        code_error;
  logic [31:0] data;
  logic        is_data;
  logic        is_sof;
  logic        is_eof;
  logic        is_abort;

  // frame in progress
  logic        in_frame;
  logic        frame_container;
  logic        held_valid;
  logic [31:0] held_word;
  logic [9:0]  word_index;
  logic        error_seen;
  logic        take_word;
  logic        did_match;
  logic        type_match;
  logic [7:0]  frame_seq_id;
  logic [15:0] frame_line;
  logic [15:0] frame_offset;
  logic [31:0] payload_high;
  logic [31:0] crc;

  // write plan from the header
  logic        plan_ready;
  logic        plan_write;
  logic        plan_behind;
  logic        plan_ahead;
  logic        plan_range;
  logic        frame_behind;
  logic        frame_ahead;
  logic        frame_in_range;
  logic        frame_seq_match;
  logic        plan_aligned;
  logic [10:0] plan_start;
  logic [12:0] plan_room;
  logic [10:0] next_base;
  logic [12:0] word_offset;
  logic [12:0] payload_words;
  logic [12:0] bad_add;
  logic        overflowed;
  logic        write_issue;
  logic [10:0] write_next;

  // frame check
  logic        check_valid;
  logic        check_crc_bad;
  logic [31:0] crc_received;
  logic        check_header_bad;
  logic        check_container;
  logic [12:0] check_end_words;
  logic        check_complete;
  logic [11:0] check_gap;
  logic        check_gap_bad;

  // receiver state
  logic        in_container;
  logic [7:0]  container_seq_id;
  logic [11:0] expect_line;
  logic [12:0] expect_words;
  logic        line_bad;
  logic [10:0] line_base;

  // decision
  logic        decide_good;
  logic        decide_line_frame;
  logic        decide_sequence;
  logic        decide_leave;
  logic        decide_commit;
  logic        decide_overflow;
  logic        close_current;
  logic [11:0] expect_next;
  logic [11:0] frame_next;
  logic        second_valid;
  line_end_t   second_status;
  logic [12:0] bad_count;

  // status queue
  good_run_t   queue [STATUS_ENTRIES];
  good_run_t   queue_written [STATUS_ENTRIES];
  logic [INDEX_BITS:0] queue_count;
  logic [INDEX_BITS-1:0] queue_last;
  logic        queue_full;
  logic        queue_pop;
  logic        push;
  line_close_t push_status;
  logic        push_words;
  logic        extend;
  logic        store;
  logic        absorb;
  logic        status_lost;
  logic [11:0] queue_closed;
  logic [10:0] head_base;
  logic [10:0] landed_line;
  logic [10:0] landed_distance;

  assign fifo_ready = 1'b1;
  assign kind = fifo_word[35:33];
  assign code_error = fifo_word[32];
  assign data = fifo_word[31:0];
  assign is_data = fifo_valid & (kind == RX_KIND_DATA);
  assign is_sof = fifo_valid & ((kind == RX_KIND_SOFI) | (kind == RX_KIND_SOFN));
  assign is_eof = fifo_valid & ((kind == RX_KIND_EOFN) | (kind == RX_KIND_EOFT));
  assign is_abort = fifo_valid & !is_data & !is_sof & !is_eof;

  // configuration load
  // An update not yet loaded is dropped and answered as taken when the register side
  // cancels it. A forced update is never cancelled.
  assign cancelled = rx_config_cancel & rx_config_pending & !rx_config_force & !load_wait;
  assign load_now = rx_config_pending & !load_wait & !cancelled & (rx_config_force | !active_enable | !rx_config.enable
                    | (decide_good & check_container & active_enable));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_enable <= 1'b0;
      active_format <= '0;
      active_pixels <= '0;
      active_lines <= '0;
      active_did <= '0;
      active_type <= '0;
      load_wait <= 1'b0;
      config_load <= 1'b0;
      rx_config_taken <= 1'b0;
    end else begin
      config_load <= load_now;
      rx_config_taken <= config_load | cancelled;
      if (load_now) begin
        active_enable <= rx_config.enable;
        active_format <= rx_config.format;
        active_pixels <= rx_config.pixels;
        active_lines <= rx_config.lines;
        active_did <= rx_config.hdr_did;
        active_type <= rx_config.hdr_type;
        load_wait <= 1'b1;
      end else if (cancelled) begin
        load_wait <= 1'b1;
      end else if (!rx_config_pending) begin
        load_wait <= 1'b0;
      end
    end
  end

  // words per line
  assign pixels_times_three = {2'b00, active_pixels} + {1'b0, active_pixels, 1'b0};

  always_comb begin
    case (active_format)
      FORMAT_RGB888: line_words_next = 12'((pixels_times_three + 15'd7) >> 3);
      FORMAT_YCBCR422: line_words_next = 12'(({2'b00, active_pixels} + 15'd3) >> 2);
      FORMAT_MONO8: line_words_next = 12'(({2'b00, active_pixels} + 15'd7) >> 3);
      default: line_words_next = 12'(({1'b0, pixels_times_three} + 16'd14) >> 4);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_words <= '0;
    end else begin
      line_words <= line_words_next;
    end
  end

  // frame reception
  // The last word before the EOF is the CRC, so each word is held until the
  // next one shows that it was header or payload.
  assign take_word = is_data & in_frame & held_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_container <= 1'b0;
      held_valid <= 1'b0;
      held_word <= '0;
      word_index <= '0;
      error_seen <= 1'b0;
    end else if (!active_enable) begin
      in_frame <= 1'b0;
      held_valid <= 1'b0;
    end else if (is_sof) begin
      in_frame <= 1'b1;
      frame_container <= kind == RX_KIND_SOFI;
      held_valid <= 1'b0;
      word_index <= '0;
      error_seen <= code_error;
    end else if (is_eof | is_abort) begin
      in_frame <= 1'b0;
    end else if (is_data & in_frame) begin
      held_valid <= 1'b1;
      held_word <= data;
      error_seen <= error_seen | code_error;
      if (held_valid & (word_index != 10'h3FF)) begin
        word_index <= word_index + 10'd1;
      end
    end
  end

  crc32_word u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (take_word & (word_index == 10'd0)),
    .enable (take_word),
    .data   (held_word),
    .crc    (crc)
  );

  // header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      did_match <= 1'b0;
      type_match <= 1'b0;
      frame_seq_id <= '0;
      frame_line <= '0;
      frame_offset <= '0;
    end else if (take_word) begin
      if (word_index == 10'd0) begin
        did_match <= held_word == active_did;
      end
      if (word_index == 10'd2) begin
        type_match <= held_word[31:24] == active_type;
      end
      if (word_index == 10'd3) begin
        frame_seq_id <= held_word[31:24];
      end
      if (word_index == 10'd5) begin
        frame_line <= held_word[31:16];
        frame_offset <= held_word[15:0];
      end
    end
  end

  // write plan, ready one cycle after the parameter word
  assign next_base = line_base + ((expect_words != '0) ? line_words[10:0] : 11'd0);
  assign word_offset = frame_offset[15:3];
  assign plan_behind = (frame_line[11:0] < expect_line) | ((frame_line[11:0] == expect_line) & (word_offset < expect_words));
  assign plan_ahead = frame_line[11:0] > expect_line;
  assign plan_range = (frame_line[15:12] == '0) & (frame_line[11:0] < active_lines);
  assign plan_aligned = (frame_offset[2:0] == '0) & ({3'b000, frame_offset[15:3]} < {4'b0000, line_words});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_ready <= 1'b0;
      plan_write <= 1'b0;
      frame_behind <= 1'b0;
      frame_ahead <= 1'b0;
      frame_in_range <= 1'b0;
      frame_seq_match <= 1'b0;
      plan_start <= '0;
      plan_room <= '0;
    end else begin
      plan_ready <= take_word & (word_index == 10'd5);
      if (plan_ready) begin
        plan_write <= !frame_container & in_container & (frame_seq_id == container_seq_id) & plan_range
                      & plan_aligned & !plan_behind;
        plan_start <= (plan_ahead ? next_base : line_base) + word_offset[10:0];
        frame_behind <= plan_behind;
        frame_ahead <= plan_ahead;
        frame_in_range <= plan_range;
        frame_seq_match <= frame_seq_id == container_seq_id;
        plan_room <= {1'b0, line_words} - word_offset;
      end else if (is_sof) begin
        plan_write <= 1'b0;
      end
    end
  end

  // payload words to the line buffer
  // A frame is written at once and committed only after its CRC, so a bad
  // frame leaves words above the commit pointer that later frames overwrite.
  assign write_issue = take_word & (word_index >= 10'd7) & word_index[0] & plan_write & (payload_words < plan_room);
  assign write_next = write_addr + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_high <= '0;
      payload_words <= '0;
      overflowed <= 1'b0;
      write_valid <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_valid <= write_issue & !overflowed & !(write_valid & !write_ready);
      if (take_word & !word_index[0]) begin
        payload_high <= held_word;
      end
      if (is_sof) begin
        payload_words <= '0;
        overflowed <= 1'b0;
      end else begin
        if (take_word & (word_index >= 10'd7) & word_index[0]) begin
          payload_words <= payload_words + 13'd1;
        end
        if (write_valid & (write_refused | !write_ready)) begin
          overflowed <= 1'b1;
        end
      end
      if (take_word & (word_index == 10'd7)) begin
        write_addr <= plan_start;
      end else if (write_valid) begin
        write_addr <= write_next;
      end
      if (write_issue) begin
        write_data <= {payload_high, held_word};
      end
    end
  end

  // the CRC word arrives low byte first
  assign crc_received = {held_word[7:0], held_word[15:8], held_word[23:16], held_word[31:24]};

  // frame check at the EOF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_crc_bad <= 1'b0;
      check_header_bad <= 1'b0;
      check_container <= 1'b0;
      check_end_words <= '0;
      check_complete <= 1'b0;
      check_gap <= '0;
      check_gap_bad <= 1'b0;
    end else begin
      check_valid <= is_eof & in_frame & active_enable;
      check_crc_bad <= error_seen | code_error | !held_valid | (crc != crc_received);
      check_container <= frame_container;
      check_end_words <= word_offset + {4'b0000, word_index[9:1]} - 13'd3;
      check_complete <= word_offset + {4'b0000, word_index[9:1]} - 13'd3 == {1'b0, line_words};
      check_gap <= frame_line[11:0] - expect_line;
      check_gap_bad <= frame_ahead ? (word_offset != '0) : (line_bad | (word_offset != expect_words));
      if (frame_container) begin
        check_header_bad <= !did_match | !type_match | (word_index != 10'd28);
      end else begin
        check_header_bad <= !did_match | !type_match | (word_index < 10'd8) | word_index[0]
                            | (word_index > 10'd534) | !plan_aligned
                            | (word_offset + {4'b0000, word_index[9:1]} > {1'b0, line_words} + 13'd3);
      end
    end
  end

  // The last write is at least a cycle before the decision, so its refusal is known.
  assign decide_good = check_valid & !check_crc_bad & !check_header_bad;
  assign decide_line_frame = decide_good & !check_container;
  assign decide_leave = decide_line_frame & in_container & !frame_seq_match;
  assign decide_sequence = decide_line_frame & (!in_container | decide_leave | !frame_in_range | frame_behind);
  assign decide_overflow = decide_line_frame & !decide_sequence & overflowed;
  assign decide_commit = decide_line_frame & !decide_sequence & !decide_overflow;
  // The timing generator restarts its time-out a cycle after a good header,
  // so the time-out is ignored in that cycle.
  assign close_current = (check_container & decide_good) | decide_leave
                         | (timeout & in_container & !check_valid & !container_arrival);
  assign expect_next = expect_line + 12'd1;
  assign frame_next = frame_line[11:0] + 12'd1;
  assign bad_line = bad_count != '0;

  // lines closed as bad, counted one a cycle
  always_comb begin
    bad_add = '0;
    if (close_current & in_container & (expect_words != '0)) begin
      bad_add = 13'd1;
    end
    if (decide_overflow) begin
      bad_add = {1'b0, check_gap} + 13'd1;
    end
    if (decide_commit) begin
      bad_add = {1'b0, check_gap} + {12'd0, check_complete & check_gap_bad};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_good <= 1'b0;
      crc_error <= 1'b0;
      header_error <= 1'b0;
      sequence_error <= 1'b0;
      overflow <= 1'b0;
      container_arrival <= 1'b0;
    end else begin
      frame_good <= decide_good;
      crc_error <= check_valid & check_crc_bad;
      header_error <= check_valid & !check_crc_bad & check_header_bad;
      sequence_error <= decide_sequence;
      overflow <= decide_overflow | status_lost;
      container_arrival <= decide_good & check_container & active_enable;
    end
  end

  // receiver state and line statuses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_container <= 1'b0;
      container_seq_id <= '0;
      expect_line <= '0;
      expect_words <= '0;
      line_bad <= 1'b0;
      line_base <= '0;
      commit_ptr <= '0;
      push <= 1'b0;
      push_status <= '0;
      second_valid <= 1'b0;
      second_status <= '0;
      bad_count <= '0;
    end else if (!active_enable) begin
      in_container <= 1'b0;
      expect_line <= '0;
      expect_words <= '0;
      line_bad <= 1'b0;
      line_base <= '0;
      commit_ptr <= '0;
      push <= 1'b0;
      second_valid <= 1'b0;
      bad_count <= '0;
    end else begin
      push <= 1'b0;
      second_valid <= 1'b0;
      if (second_valid) begin
        push <= 1'b1;
        push_status <= '{1'b1, second_status.line, second_status.good, second_status.end_ptr,
                         second_status.line + 12'd1};
      end
      bad_count <= bad_count - {12'd0, bad_line} + bad_add;

      // a container ends: a line in progress is closed as bad
      if (close_current) begin
        if (in_container & (expect_words != '0)) begin
          push <= 1'b1;
          push_status <= '{1'b1, expect_line, 1'b0, next_base, expect_next};
        end
        line_base <= next_base;
        expect_words <= '0;
        line_bad <= 1'b0;
        in_container <= 1'b0;
      end
      if (check_container & decide_good) begin
        in_container <= 1'b1;
        container_seq_id <= frame_seq_id;
        expect_line <= '0;
      end

      // a line frame lost or refused: earlier lines and its own close as bad
      if (decide_overflow) begin
        push <= 1'b1;
        push_status <= '{expect_words != '0, expect_line, 1'b0, next_base, frame_next};
        line_base <= next_base;
        expect_line <= frame_next;
        expect_words <= '0;
        line_bad <= 1'b0;
      end

      if (decide_commit) begin
        commit_ptr <= plan_start + check_end_words[10:0] - word_offset[10:0];
        if (frame_ahead) begin
          push <= 1'b1;
          push_status <= '{expect_words != '0, expect_line, 1'b0, next_base, frame_line[11:0]};
        end
        if (check_complete) begin
          second_valid <= frame_ahead;
          if (frame_ahead) begin
            second_status <= '{frame_line[11:0], word_offset == '0, next_base + line_words[10:0]};
          end else begin
            push <= 1'b1;
            push_status <= '{1'b1, frame_line[11:0], !line_bad & (word_offset == expect_words),
                             line_base + line_words[10:0], frame_next};
          end
          line_base <= (frame_ahead ? next_base : line_base) + line_words[10:0];
          expect_line <= frame_next;
          expect_words <= '0;
          line_bad <= 1'b0;
        end else begin
          line_base <= frame_ahead ? next_base : line_base;
          expect_line <= frame_line[11:0];
          expect_words <= check_end_words;
          line_bad <= frame_ahead ? (word_offset != '0) : (line_bad | (word_offset != expect_words));
        end
      end
    end
  end

  // status queue to the reader, its head in entry 0
  // Only runs of good lines take entries. A line that holds no words is a gap
  // in the line numbers, closed below queue_closed, and a bad line's words are
  // given to the run before it, which frees them when it is passed or shown.
  // The next good line of the tail's run extends it in place. The head is never
  // extended, because the reader may take it in the same cycle, so its run may
  // take a second entry, and the entries in use are still no more than the good
  // lines that wait. A good line that finds every entry taken, which needs lines
  // of under 64 words, is lost and counted as an overflow, and its words go to
  // the tail as well.
  assign queue_last = queue_count[INDEX_BITS-1:0] - 1'b1;
  assign queue_full = queue_count == (INDEX_BITS + 1)'(STATUS_ENTRIES);
  assign push_words = push & push_status.words;
  assign extend = push_words & push_status.good & (queue_count >= 2)
                  & (queue[queue_last].last_line + 12'd1 == push_status.line);
  assign store = push_words & push_status.good & !extend & !queue_full;
  assign absorb = push_words & (!push_status.good | (!extend & queue_full));
  assign status_lost = absorb & push_status.good & !status_clear;
  assign queue_pop = status_pop & status_valid;

  // a good container header ends the lines of earlier ones, which are no longer shown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_clear <= 1'b0;
    end else begin
      status_clear <= decide_good & check_container;
    end
  end

  // The entries move down one place when the reader takes the head, so the
  // reader sees registers and not a selection among the entries. A step takes
  // the first line of the head's run.
  always_comb begin
    for (int i = 0; i < STATUS_ENTRIES; i++) begin
      queue_written[i] = queue[i];
      if (status_step & (i == 0)) begin
        queue_written[i].first_line = queue[i].first_line + 12'd1;
      end
      if ((extend | absorb) & (queue_count != '0) & (queue_last == INDEX_BITS'(i))) begin
        queue_written[i].end_ptr = push_status.end_ptr;
      end
      if (extend & (queue_last == INDEX_BITS'(i))) begin
        queue_written[i].last_line = push_status.line;
      end
      if (store & (queue_count == (INDEX_BITS + 1)'(i))) begin
        queue_written[i] = '{push_status.line, push_status.line, push_status.end_ptr};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int i = 0; i < STATUS_ENTRIES; i++) begin
        queue[i] <= '0;
      end
    end else if (!active_enable | status_clear) begin
      queue_count <= '0;
    end else begin
      for (int i = 0; i < STATUS_ENTRIES - 1; i++) begin
        queue[i] <= queue_pop ? queue_written[i + 1] : queue_written[i];
      end
      queue[STATUS_ENTRIES - 1] <= queue_written[STATUS_ENTRIES - 1];
      queue_count <= queue_count + store - queue_pop;
    end
  end

  // The head's line starts where the run before it ended, and moves on by W
  // words at each step. Words given to an empty queue move the start of the
  // next run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_closed <= '0;
      head_base <= '0;
    end else if (!active_enable | status_clear) begin
      queue_closed <= '0;
      head_base <= line_base;
    end else begin
      if (push) begin
        queue_closed <= push_status.closed;
      end
      if (queue_pop) begin
        head_base <= queue_written[0].end_ptr;
      end else if ((queue_count == '0) & absorb) begin
        head_base <= push_status.end_ptr;
      end else if (status_step) begin
        head_base <= status_line_end;
      end
    end
  end

  // The head's line may still be on its way to the banks, so the reader takes
  // it only once its words have landed. The landed pointer is taken a cycle
  // late, W words back, so that the check is one subtraction of registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed_line <= '0;
    end else begin
      landed_line <= landed_ptr - line_words[10:0];
    end
  end

  assign landed_distance = landed_line - head_base;
  assign status_valid = queue_count != '0;
  assign status_landed = landed_distance < 11'd1024;
  assign status_first_line = queue[0].first_line;
  assign status_last_line = queue[0].last_line;
  assign status_base = head_base;
  assign status_end = queue[0].end_ptr;
  assign status_line_end = head_base + line_words[10:0];
  assign status_closed = queue_closed;
  assign status_clear_end = line_base;

  assign flush = !active_enable;
  assign busy = in_frame | check_valid | push | second_valid | bad_line | status_clear | (queue_count != '0);

endmodule
