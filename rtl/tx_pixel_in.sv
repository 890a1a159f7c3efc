module tx_pixel_in (
  input  logic                 core_clk,
  input  logic                 core_gclk,
  input  logic                 core_running,
  input  logic                 rst_n,
  input  logic                 s_pix_tvalid,
  output logic                 s_pix_tready,
  input  logic [47:0]          s_pix_tdata,
  input  logic                 s_pix_tuser,
  input  logic                 s_pix_tlast,
  input  logic                 tree_held,
  input  a818_pkg::tx_config_t tx_config,
  input  logic                 config_pending,
  input  logic                 config_force,
  input  logic                 config_allowed,
  output logic                 config_loaded,
  input  logic                 withdraw,
  output logic                 enable,
  output logic                 line_push,
  output logic                 line_tuser,
  output logic                 line_load,
  output logic [11:0]          line_words,
  input  logic                 line_room,
  output logic                 slot_valid,
  output logic                 slot_pixels,
  output logic [47:0]          slot_data,
  output logic [1:0]           slot_format,
  output logic                 slot_first,
  output logic                 slot_last,
  output logic [11:0]          slot_words,
  input  logic                 slot_ready,
  output logic                 short_line,
  output logic                 long_line,
  output logic                 wake,
  output logic                 busy
);

  import a818_pkg::*;

  localparam logic [1:0] WAIT_FRAME = 2'd0;
  localparam logic [1:0] LINE_GAP = 2'd1;
  localparam logic [1:0] IN_LINE = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  logic        valid_port;
  logic        ready_next;
  logic        beat_valid;
  logic        beat_ready;
  logic [47:0] beat_data;
  logic        beat_user;
  logic        beat_last;
  logic        beat_push;

  logic [49:0] queue [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        head_valid;
  logic [47:0] head_data;
  logic        head_user;
  logic        head_last;
  logic        pop;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [11:0] beat_count;
  logic [11:0] beat_number;
  logic [1:0]  settle;
  logic        load_mark;
  logic [1:0]  format;
  logic [12:0] pixels;
  logic [14:0] line_bytes;
  logic        load_now;
  logic        load;
  logic        close_line;
  logic        start_line;
  logic        continue_line;
  logic        at_limit;
  logic        end_of_line;
  logic        emit;

  // port registers: valid and ready on the free branch, the beat on the gated tree
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_port <= 1'b0;
      s_pix_tready <= 1'b0;
    end else begin
      valid_port <= s_pix_tvalid;
      s_pix_tready <= ready_next;
    end
  end

  always_ff @(posedge core_gclk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_ready <= 1'b0;
      beat_data <= '0;
      beat_user <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= s_pix_tvalid;
      beat_ready <= s_pix_tready;
      if (s_pix_tready) begin
        beat_data <= s_pix_tdata;
        beat_user <= s_pix_tuser;
        beat_last <= s_pix_tlast;
      end
    end
  end

  assign wake = valid_port;
  assign beat_push = beat_valid & beat_ready & enable;

  // Ready is raised only in a cycle whose edge the gated tree takes and whose
  // gate enable is already held by wake or busy, so the beat that it admits
  // and the edge after it both reach the gated registers.
  assign ready_next = core_running & enable & tree_held & ({1'b0, queue_count_next} + {3'd0, s_pix_tready} <= 4'd3);

  // beat queue
  assign head_valid = queue_count != 3'd0;
  assign head_data = queue[queue_read][47:0];
  assign head_user = queue[queue_read][48];
  assign head_last = queue[queue_read][49];
  assign queue_count_next = queue_count + {2'd0, beat_push} - {2'd0, pop};

  always_ff @(posedge core_gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (!enable) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + {1'b0, beat_push};
      queue_read <= queue_read + {1'b0, pop};
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (beat_push) begin
      queue[queue_write] <= {beat_last, beat_user, beat_data};
    end
  end

  // line and frame checks
  assign load_now = config_pending & config_allowed & (config_force | !enable | !tx_config.enable);
  assign beat_number = (state == IN_LINE) ? beat_count + 12'd1 : 12'd1;
  assign at_limit = beat_number == pixels[12:1];
  assign end_of_line = head_last | at_limit;

  always_comb begin
    load = 1'b0;
    pop = 1'b0;
    close_line = 1'b0;
    start_line = 1'b0;
    continue_line = 1'b0;
    if (load_now) begin
      load = 1'b1;
    end else if (enable & head_valid & slot_ready & (settle == 2'd0)) begin
      if (head_user & (state == IN_LINE)) begin
        close_line = 1'b1;
      end else if (head_user & config_pending & config_allowed) begin
        load = 1'b1;
      end else if (head_user | (state == LINE_GAP)) begin
        start_line = line_room;
        pop = line_room;
      end else if (state == IN_LINE) begin
        continue_line = 1'b1;
        pop = 1'b1;
      end else begin
        pop = 1'b1;
      end
    end
  end

  assign emit = start_line | continue_line;
  assign line_push = start_line;
  assign line_tuser = head_user;
  assign line_load = load_mark;

  always_comb begin
    state_next = state;
    if (close_line) begin
      state_next = LINE_GAP;
    end else if (emit) begin
      if (!end_of_line) begin
        state_next = IN_LINE;
      end else if (head_last) begin
        state_next = LINE_GAP;
      end else begin
        state_next = DISCARD;
      end
    end else if (pop & (state == DISCARD) & head_last) begin
      state_next = LINE_GAP;
    end
  end

  always_ff @(posedge core_gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_FRAME;
      beat_count <= '0;
      settle <= '0;
      load_mark <= 1'b0;
      enable <= 1'b0;
      format <= '0;
      pixels <= '0;
      config_loaded <= 1'b0;
      short_line <= 1'b0;
      long_line <= 1'b0;
    end else begin
      config_loaded <= load;
      short_line <= close_line | (emit & head_last & !at_limit);
      long_line <= emit & at_limit & !head_last;
      if (withdraw) begin
        enable <= 1'b0;
        state <= WAIT_FRAME;
      end else if (load) begin
        enable <= tx_config.enable;
        format <= tx_config.format;
        pixels <= tx_config.pixels;
        settle <= 2'd2;
        load_mark <= !load_now;
        if (!enable | !tx_config.enable) begin
          state <= WAIT_FRAME;
        end
      end else begin
        if (settle != 2'd0) begin
          settle <= settle - 2'd1;
        end
        if (start_line) begin
          load_mark <= 1'b0;
        end
        if (!enable) begin
          state <= WAIT_FRAME;
        end else begin
          state <= state_next;
        end
        if (emit) begin
          beat_count <= beat_number;
        end
      end
    end
  end

  // line length in payload bytes and words
  always_ff @(posedge core_gclk or negedge rst_n) begin
    if (!rst_n) begin
      line_bytes <= '0;
      line_words <= '0;
    end else begin
      case (format)
        FORMAT_RGB888: line_bytes <= {1'b0, pixels, 1'b0} + {2'd0, pixels};
        FORMAT_YCBCR422: line_bytes <= {1'b0, pixels, 1'b0};
        FORMAT_MONO8: line_bytes <= {2'd0, pixels};
        default: line_bytes <= {2'd0, pixels} + {3'd0, pixels[12:1]};
      endcase
      line_words <= line_bytes[14:3] + {11'd0, line_bytes[2:0] != 3'd0};
    end
  end

  // slot to the packer
  always_ff @(posedge core_gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_pixels <= 1'b0;
      slot_data <= '0;
      slot_format <= '0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_words <= '0;
    end else if (!enable) begin
      slot_valid <= 1'b0;
    end else if (slot_ready) begin
      slot_valid <= emit | close_line;
      slot_pixels <= emit;
      slot_data <= head_data;
      slot_format <= format;
      slot_first <= start_line;
      slot_last <= close_line | end_of_line;
      slot_words <= line_words;
    end
  end

  assign busy = (beat_valid & beat_ready) | head_valid | slot_valid | (state == IN_LINE) | (settle != 2'd0);

endmodule
