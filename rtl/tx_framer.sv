module tx_framer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  a818_pkg::tx_config_t tx_config,
  input  logic                 config_pending,
  input  logic                 config_force,
  input  logic                 config_allowed,
  output logic                 config_loaded,
  input  logic                 withdraw,
  input  logic                 line_valid,
  input  logic                 line_tuser,
  input  logic                 line_load,
  input  logic [11:0]          line_words,
  output logic                 line_pop,
  input  logic [10:0]          landed_ptr,
  output logic                 flush,
  output logic                 read_valid,
  output logic [10:0]          read_addr,
  input  logic                 read_data_valid,
  input  logic [63:0]          read_data,
  output logic [10:0]          release_ptr,
  output logic                 fifo_write_valid,
  output logic [33:0]          fifo_write_word,
  input  logic                 fifo_write_ready,
  output logic                 frame_sent,
  output logic                 tx_active,
  output logic                 busy
);

  import a818_pkg::*;

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] PREPARE = 4'd1;
  localparam logic [3:0] WAIT = 4'd2;
  localparam logic [3:0] HEADER = 4'd3;
  localparam logic [3:0] CONTAINER = 4'd4;
  localparam logic [3:0] PAYLOAD_HIGH = 4'd5;
  localparam logic [3:0] PAYLOAD_LOW = 4'd6;
  localparam logic [3:0] CRC = 4'd7;
  localparam logic [3:0] EOF = 4'd8;
  localparam logic [3:0] SKIP = 4'd9;
  localparam logic [3:0] ABORT = 4'd10;

  localparam logic [3:0] ITEM_SOF = 4'd0;
  localparam logic [3:0] ITEM_HEADER = 4'd1;
  localparam logic [3:0] ITEM_CONTAINER = 4'd2;
  localparam logic [3:0] ITEM_PAYLOAD_HIGH = 4'd3;
  localparam logic [3:0] ITEM_PAYLOAD_LOW = 4'd4;
  localparam logic [3:0] ITEM_CRC = 4'd5;
  localparam logic [3:0] ITEM_EOF_NORMAL = 4'd6;
  localparam logic [3:0] ITEM_EOF_LAST = 4'd7;
  localparam logic [3:0] ITEM_EOF_ABORT = 4'd8;
  localparam logic [3:0] ITEM_PAD = 4'd9;

  localparam logic [31:0] SOFI3 = 32'hBCB55656;
  localparam logic [31:0] SOFN3 = 32'hBCB53636;
  localparam logic [31:0] EOFN = 32'hBC95D5D5;
  localparam logic [31:0] EOFT = 32'hBC957575;
  localparam logic [31:0] EOFA = 32'hBC95F5F5;

  // configuration copy
  logic        enable;
  logic [1:0]  format;
  logic [12:0] pixels;
  logic [11:0] lines;
  logic [11:0] frame_bytes;
  logic [15:0] line_period;
  logic [31:0] hdr_did;
  logic [31:0] hdr_sid;
  logic [7:0]  type_field;
  logic [7:0]  df_ctl;
  logic [31:0] hdr_xid;
  logic [15:0] line_bytes;
  logic [8:0]  frame_limit;
  logic        load_now;
  logic        load_container;

  // sequencer
  logic        advance;
  logic [3:0]  state;
  logic        prepare_wait;
  logic        is_container;
  logic        container_open;
  logic        first_container;
  logic        group_start;
  logic [31:0] container_count;
  logic [16:0] container_low_next;
  logic [15:0] container_high_next;
  logic [15:0] line_number;
  logic [15:0] seq_count;
  logic [11:0] line_left;
  logic [11:0] line_offset;
  logic [8:0]  frame_words;
  logic [8:0]  frame_left;
  logic [10:0] frame_base;
  logic [10:0] landed_distance;
  logic        data_ready;
  logic        last_of_line;
  logic        last_of_container;
  logic [4:0]  index;
  logic [2:0]  abort_count;
  logic [15:0] timer;
  logic [15:0] timer_next;
  logic        timer_zero;
  logic        timer_load;
  logic [15:0] timer_count;
  logic [15:0] period_count;
  logic        paced;
  logic        in_frame;
  logic        start;
  logic        skip_done;
  logic        issue;
  logic [3:0]  issue_item;

  // reader and prefetch queue
  logic [10:0] read_next;
  logic [8:0]  read_left;
  logic        read_hold;
  logic [2:0]  reserved;
  logic [3:0]  read_pending;
  logic        arrival;
  logic        read_issue;
  logic [63:0] prefetch [4];
  logic [1:0]  prefetch_write;
  logic [1:0]  prefetch_read;
  logic        prefetch_valid;
  logic        prefetch_pop;
  logic [2:0]  prefetch_count;

  // word and output stages
  logic        word_valid;
  logic [3:0]  word_item;
  logic [4:0]  word_index;
  logic        payload_ready;
  logic        low_pending;
  logic        out_valid;
  logic [1:0]  out_kind;
  logic [31:0] out_data;
  logic        out_crc_start;
  logic        out_crc_fold;
  logic        out_crc;
  logic [1:0]  next_kind;
  logic [31:0] next_data;
  logic [31:0] crc;
  logic [31:0] crc_word;

  assign advance = fifo_write_ready;

  // configuration load
  assign load_now = config_pending & config_allowed & (config_force | !enable | !tx_config.enable);
  assign load_container = (state == IDLE) & enable & line_valid & line_tuser & line_load & config_pending & config_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      format <= '0;
      pixels <= '0;
      lines <= '0;
      frame_bytes <= '0;
      line_period <= '0;
      hdr_did <= '0;
      hdr_sid <= '0;
      type_field <= '0;
      df_ctl <= '0;
      hdr_xid <= '0;
      config_loaded <= 1'b0;
    end else begin
      config_loaded <= load_now | load_container;
      if (withdraw) begin
        enable <= 1'b0;
      end else if (load_now | load_container) begin
        enable <= tx_config.enable;
        format <= tx_config.format;
        pixels <= tx_config.pixels;
        lines <= tx_config.lines;
        frame_bytes <= tx_config.frame_bytes;
        line_period <= tx_config.line_period;
        hdr_did <= tx_config.hdr_did;
        hdr_sid <= tx_config.hdr_sid;
        type_field <= tx_config.hdr_type[31:24];
        df_ctl <= tx_config.hdr_type[7:0];
        hdr_xid <= tx_config.hdr_xid;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_bytes <= '0;
    end else begin
      case (format)
        FORMAT_RGB888: line_bytes <= {2'd0, pixels, 1'b0} + {3'd0, pixels};
        FORMAT_YCBCR422: line_bytes <= {2'd0, pixels, 1'b0};
        FORMAT_MONO8: line_bytes <= {3'd0, pixels};
        default: line_bytes <= {3'd0, pixels} + {4'd0, pixels[12:1]};
      endcase
    end
  end

  assign frame_limit = frame_bytes[11:3];
  assign flush = !enable;

  // frame sequencer
  assign in_frame = (state == HEADER) | (state == CONTAINER) | (state == PAYLOAD_HIGH) | (state == PAYLOAD_LOW) | (state == CRC) | (state == EOF);
  assign paced = !group_start | timer_zero;
  assign start = (state == WAIT) & enable & advance & paced & (is_container | data_ready);
  assign landed_distance = landed_ptr - frame_base;
  assign skip_done = {1'b0, landed_distance} >= line_left;
  assign line_pop = (state == IDLE) & enable & line_valid;

  always_comb begin
    issue = 1'b0;
    issue_item = ITEM_PAD;
    if (advance) begin
      case (state)
        WAIT: begin
          issue = start;
          issue_item = ITEM_SOF;
        end
        HEADER: begin
          issue = 1'b1;
          issue_item = ITEM_HEADER;
        end
        CONTAINER: begin
          issue = 1'b1;
          issue_item = ITEM_CONTAINER;
        end
        PAYLOAD_HIGH: begin
          issue = payload_ready;
          issue_item = ITEM_PAYLOAD_HIGH;
        end
        PAYLOAD_LOW: begin
          issue = 1'b1;
          issue_item = ITEM_PAYLOAD_LOW;
        end
        CRC: begin
          issue = 1'b1;
          issue_item = ITEM_CRC;
        end
        EOF: begin
          issue = 1'b1;
          issue_item = last_of_container ? ITEM_EOF_LAST : ITEM_EOF_NORMAL;
        end
        ABORT: begin
          issue = 1'b1;
          issue_item = (abort_count == 3'd7) ? ITEM_EOF_ABORT : ITEM_PAD;
        end
        default: begin
          issue = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      prepare_wait <= 1'b0;
      is_container <= 1'b0;
      container_open <= 1'b0;
      first_container <= 1'b1;
      group_start <= 1'b0;
      container_count <= '0;
      line_number <= '0;
      seq_count <= '0;
      line_left <= '0;
      line_offset <= '0;
      frame_words <= '0;
      frame_left <= '0;
      frame_base <= '0;
      data_ready <= 1'b0;
      last_of_line <= 1'b0;
      last_of_container <= 1'b0;
      index <= '0;
      abort_count <= '0;
      timer <= '0;
      timer_zero <= 1'b1;
      frame_sent <= 1'b0;
      tx_active <= 1'b0;
    end else begin
      data_ready <= {1'b0, landed_distance} >= {3'd0, frame_words};
      frame_sent <= 1'b0;
      timer <= timer_next;
      timer_zero <= !enable | (timer_load ? (line_period == 16'd1) : (timer_zero | (timer == 16'd1)));
      if (issue & (in_frame | (state == ABORT)) & (abort_count != 3'd7)) begin
        abort_count <= abort_count + 3'd1;
      end

      if (!enable & (state != ABORT)) begin
        state <= in_frame ? ABORT : IDLE;
        container_open <= 1'b0;
        first_container <= 1'b1;
        frame_base <= '0;
        tx_active <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (line_pop) begin
              line_left <= line_words;
              line_offset <= '0;
              group_start <= 1'b1;
              if (line_tuser) begin
                is_container <= 1'b1;
                container_open <= 1'b1;
                first_container <= 1'b0;
                container_count[15:0] <= first_container ? 16'd0 : container_low_next[15:0];
                container_count[31:16] <= first_container ? 16'd0 : (container_low_next[16] ? container_high_next : container_count[31:16]);
                line_number <= '0;
                seq_count <= '0;
                state <= PREPARE;
              end else begin
                is_container <= 1'b0;
                // line_number stops one short of 0xFFFF, so that line_number + 1
                // cannot wrap to 0 and bring lines past TX_LINES back to frames
                if (line_number != 16'hFFFE) begin
                  line_number <= line_number + 16'd1;
                end
                state <= (container_open & (line_number + 16'd1 < {4'd0, lines})) ? PREPARE : SKIP;
              end
              prepare_wait <= 1'b1;
            end
          end

          PREPARE: begin
            frame_words <= is_container ? 9'd0 : ((line_left > {3'd0, frame_limit}) ? frame_limit : line_left[8:0]);
            last_of_line <= line_left <= {3'd0, frame_limit};
            last_of_container <= !is_container & (line_left <= {3'd0, frame_limit}) & (line_number + 16'd1 == {4'd0, lines});
            prepare_wait <= 1'b0;
            if (!prepare_wait) begin
              state <= WAIT;
            end
          end

          WAIT: begin
            if (start) begin
              group_start <= 1'b0;
              if (is_container) begin
                tx_active <= 1'b1;
              end else begin
                frame_base <= frame_base + {2'd0, frame_words};
              end
              frame_left <= frame_words;
              index <= '0;
              abort_count <= 3'd1;
              state <= HEADER;
            end
          end

          HEADER: begin
            if (issue) begin
              index <= (index == 5'd5) ? 5'd0 : index + 5'd1;
              if (index == 5'd5) begin
                state <= is_container ? CONTAINER : ((frame_left == 9'd0) ? CRC : PAYLOAD_HIGH);
              end
            end
          end

          CONTAINER: begin
            if (issue) begin
              index <= index + 5'd1;
              if (index == 5'd21) begin
                state <= CRC;
              end
            end
          end

          PAYLOAD_HIGH: begin
            if (issue) begin
              state <= PAYLOAD_LOW;
            end
          end

          PAYLOAD_LOW: begin
            if (issue) begin
              frame_left <= frame_left - 9'd1;
              state <= (frame_left == 9'd1) ? CRC : PAYLOAD_HIGH;
            end
          end

          CRC: begin
            if (issue) begin
              state <= EOF;
            end
          end

          EOF: begin
            if (issue) begin
              frame_sent <= 1'b1;
              seq_count <= seq_count + 16'd1;
              if (is_container) begin
                is_container <= 1'b0;
                prepare_wait <= 1'b1;
                state <= (line_left == 12'd0) ? IDLE : PREPARE;
              end else begin
                line_left <= line_left - {3'd0, frame_words};
                line_offset <= line_offset + {3'd0, frame_words};
                prepare_wait <= 1'b1;
                state <= last_of_line ? IDLE : PREPARE;
              end
            end
          end

          // lines past TX_LINES are released without frames, so EOFt stays on the last frame
          SKIP: begin
            if (skip_done) begin
              frame_base <= frame_base + line_left[10:0];
              state <= IDLE;
            end
          end

          // A frame cut by a disable is padded to eight words before its EOFa, so
          // the encoder's start rule of eight words still lets it out.
          ABORT: begin
            if (issue & (abort_count == 3'd7)) begin
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // The next container count is prepared ahead, in two halves, since the
  // count changes at most once per container.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      container_low_next <= '0;
      container_high_next <= '0;
    end else begin
      container_low_next <= {1'b0, container_count[15:0]} + 17'd1;
      container_high_next <= container_count[31:16] + 16'd1;
    end
  end

  // line pacing
  assign timer_load = start & group_start & (line_period != 16'd0);

  // the load value is registered so that no subtractor follows the start decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
    end else begin
      period_count <= line_period - 16'd1;
    end
  end

  assign timer_count = timer - 16'd1;

  always_comb begin
    timer_next = timer_zero ? timer : timer_count;
    if (!enable) begin
      timer_next = '0;
    end else if (timer_load) begin
      timer_next = period_count;
    end
  end

  // reader, one word every second cycle at most
  assign read_issue = enable & (read_left != 9'd0) & !read_hold & (reserved != 3'd4);
  assign arrival = read_pending[3] & read_data_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr <= '0;
      read_next <= '0;
      read_left <= '0;
      read_hold <= 1'b0;
      reserved <= '0;
      read_pending <= '0;
    end else if (!enable) begin
      read_valid <= 1'b0;
      read_next <= '0;
      read_left <= '0;
      read_hold <= 1'b0;
      reserved <= '0;
      read_pending <= '0;
    end else begin
      read_valid <= read_issue;
      read_hold <= read_issue;
      read_pending <= {read_pending[2:0], read_valid};
      reserved <= reserved + {2'd0, read_issue} - {2'd0, prefetch_pop};
      if (read_issue) begin
        read_addr <= read_next;
      end
      if (start & !is_container) begin
        read_next <= frame_base;
        read_left <= frame_words;
      end else if (read_issue) begin
        read_next <= read_next + 11'd1;
        read_left <= read_left - 9'd1;
      end
    end
  end

  // release follows the words read, and jumps over a skipped line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_ptr <= '0;
    end else if (!enable) begin
      release_ptr <= '0;
    end else if (state == SKIP) begin
      release_ptr <= skip_done ? frame_base + line_left[10:0] : landed_ptr;
    end else if (arrival) begin
      release_ptr <= release_ptr + 11'd1;
    end
  end

  // prefetch queue
  // The word stage reads the head and frees it with the low half, so a new
  // word may start only when the head is not about to leave.
  assign prefetch_valid = prefetch_count != 3'd0;
  assign low_pending = word_valid & (word_item == ITEM_PAYLOAD_LOW);
  assign payload_ready = (prefetch_count > 3'd1) | (prefetch_valid & !low_pending);
  assign prefetch_pop = advance & low_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_write <= '0;
      prefetch_read <= '0;
      prefetch_count <= '0;
    end else if (!enable) begin
      prefetch_write <= '0;
      prefetch_read <= '0;
      prefetch_count <= '0;
    end else begin
      prefetch_write <= prefetch_write + {1'b0, arrival};
      prefetch_read <= prefetch_read + {1'b0, prefetch_pop};
      prefetch_count <= prefetch_count + {2'd0, arrival} - {2'd0, prefetch_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      prefetch[prefetch_write] <= read_data;
    end
  end

  // word stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_item <= ITEM_PAD;
      word_index <= '0;
    end else if (advance) begin
      word_valid <= issue;
      word_item <= issue_item;
      word_index <= index;
    end
  end

  always_comb begin
    next_kind = TX_KIND_DATA;
    next_data = '0;
    case (word_item)
      ITEM_SOF: begin
        next_kind = TX_KIND_SOF;
        next_data = is_container ? SOFI3 : SOFN3;
      end
      ITEM_HEADER: begin
        case (word_index[2:0])
          3'd0: next_data = hdr_did;
          3'd1: next_data = hdr_sid;
          3'd2: next_data = {type_field, last_of_container ? 24'h380000 : 24'h300000};
          3'd3: next_data = {container_count[7:0], df_ctl, seq_count};
          3'd4: next_data = hdr_xid;
          default: next_data = is_container ? 32'd0 : {line_number, 1'b0, line_offset, 3'd0};
        endcase
      end
      ITEM_CONTAINER: begin
        case (word_index)
          5'd0: next_data = container_count;
          5'd1: next_data = {4'd0, lines, 3'd0, pixels};
          5'd2: next_data = {line_bytes, 14'd0, format};
          5'd3: next_data = {20'd0, frame_bytes};
          default: next_data = '0;
        endcase
      end
      ITEM_PAYLOAD_HIGH: next_data = prefetch[prefetch_read][63:32];
      ITEM_PAYLOAD_LOW: next_data = prefetch[prefetch_read][31:0];
      ITEM_EOF_NORMAL: begin
        next_kind = TX_KIND_EOF;
        next_data = EOFN;
      end
      ITEM_EOF_LAST: begin
        next_kind = TX_KIND_EOF;
        next_data = EOFT;
      end
      ITEM_EOF_ABORT: begin
        next_kind = TX_KIND_EOF;
        next_data = EOFA;
      end
      default: next_data = '0;
    endcase
  end

  // output stage, with the crc folded as each word leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_kind <= TX_KIND_DATA;
      out_data <= '0;
      out_crc_start <= 1'b0;
      out_crc_fold <= 1'b0;
      out_crc <= 1'b0;
    end else if (advance) begin
      out_valid <= word_valid;
      out_kind <= next_kind;
      out_data <= next_data;
      out_crc_start <= word_valid & (word_item == ITEM_HEADER) & (word_index == 5'd0);
      out_crc_fold <= word_valid & ((word_item == ITEM_HEADER) | (word_item == ITEM_CONTAINER) | (word_item == ITEM_PAYLOAD_HIGH) | (word_item == ITEM_PAYLOAD_LOW));
      out_crc <= word_item == ITEM_CRC;
    end
  end

  crc32_word u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (out_crc_start),
    .enable (out_crc_fold & advance),
    .data   (out_data),
    .crc    (crc)
  );

  // The CRC word goes out low byte first, unlike every other word, because
  // Fibre Channel sends it in the bit order of the IEEE 802.3 FCS.
  assign crc_word = {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
  assign fifo_write_valid = out_valid;
  assign fifo_write_word = {out_kind, out_crc ? crc_word : out_data};

  assign busy = (state != IDLE) | line_valid | !timer_zero | word_valid | out_valid | (read_left != 9'd0) | (read_pending != 4'd0) | prefetch_valid;

endmodule
