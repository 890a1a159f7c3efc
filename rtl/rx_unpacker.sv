module rx_unpacker
  import a818_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  rx_config_t  rx_config,
  input  logic        config_load,
  input  logic        flush,

  input  logic        running,
  input  logic        beat,
  input  logic        active,
  input  logic        line_start,
  input  logic [11:0] line_number,
  input  logic        line_follows,
  input  logic        raster_settling,

  input  logic        status_clear,
  input  logic [10:0] status_clear_end,
  input  logic        status_valid,
  input  logic [11:0] status_first_line,
  input  logic [11:0] status_last_line,
  input  logic [10:0] status_base,
  input  logic [10:0] status_end,
  input  logic        status_landed,
  input  logic [10:0] status_line_end,
  input  logic [11:0] status_closed,
  output logic        status_step,
  output logic        status_pop,

  output logic        read_valid,
  output logic [10:0] read_addr,
  input  logic        read_data_valid,
  input  logic [63:0] read_data,
  output logic [10:0] release_ptr,

  output logic [47:0] beat_data,
  output logic        beat_show,
  output logic        underflow,
  output logic        busy
);

  // resolve delay ahead of the read stage, covers four passed gaps or lines and the decision
  localparam int RESOLVE_DELAY = 6;

  logic [1:0]  format;
  logic [11:0] beats_per_line;
  logic [11:0] image_lines;
  logic [3:0]  beat_bytes;

  // head of the statuses
  logic [11:0] floor_line;
  logic [11:0] gap_end;
  logic        in_gap;
  logic        head_at_last;
  logic        head_ready;
  logic [10:0] unit_end;

  // line resolve
  logic        line_begin;
  logic        in_image;
  logic        resolving;
  logic        resolve_step;
  logic        early;
  logic        walk_open;
  logic        walking;
  logic [11:0] reach_line;
  logic        gap_reached;
  logic        gap_covered;
  logic        run_below;
  logic        run_at;
  logic        passed;
  logic        taken;
  logic        run_used;
  logic        drained;
  logic [11:0] target_line;
  logic        slot_valid;
  logic        next_show;
  logic [10:0] next_base;
  logic [10:0] free_to;
  logic [10:0] taken_end;

  // flags on their way to the read stage
  logic [RESOLVE_DELAY-1:0] beat_delay;
  logic [RESOLVE_DELAY-1:0] active_delay;
  logic [RESOLVE_DELAY-1:0] start_delay;
  logic        stage_beat;
  logic        stage_start;

  // read stage
  logic        showing;
  logic [11:0] beat_count;
  logic [2:0]  offset;
  logic [3:0]  offset_sum;
  logic        stage_show;
  logic        stage_need;
  logic [2:0]  stage_offset;
  logic        need;
  logic [10:0] read_pointer;

  // beat information beside the line buffer read
  logic [3:0]  info_show;
  logic [3:0]  info_need;
  logic [2:0]  info_offset [4];
  logic [63:0] word_high;
  logic [127:0] window;
  logic [47:0] extracted_bits;
  logic [3:0]  shift;
  logic [7:0]  extracted [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format <= '0;
      beats_per_line <= '0;
      image_lines <= '0;
    end else if (config_load) begin
      format <= rx_config.format;
      beats_per_line <= rx_config.pixels[12:1];
      image_lines <= rx_config.lines;
    end
  end

  always_comb begin
    case (format)
      FORMAT_RGB888: beat_bytes = 4'd6;
      FORMAT_YCBCR422: beat_bytes = 4'd4;
      FORMAT_MONO8: beat_bytes = 4'd2;
      default: beat_bytes = 4'd3;
    endcase
  end

  // The head is a gap of closed lines without words, from the floor (the
  // lowest line not yet taken or dropped) to the first line of the head entry,
  // or to the closed count while the queue is empty, and otherwise the head
  // entry, a run of good lines that a step moves on by one line.
  assign gap_end = status_valid ? status_first_line : status_closed;
  assign in_gap = floor_line < gap_end;
  assign head_at_last = status_first_line == status_last_line;
  assign head_ready = in_gap | (status_valid & status_landed);
  assign unit_end = in_gap ? status_base : (head_at_last ? status_end : status_line_end);

  // Each active line below RX_LINES is resolved at its start. Between line
  // starts, lines whose slot has passed are dropped, a gap or a line a cycle,
  // so that a resolve rarely meets more than the line it looks for. Lines at or
  // above RX_LINES have no status and are neither resolved nor counted.
  // After a container header the drop runs on early up to the current line,
  // if the next line start is the next active line of the same frame, since
  // that start drops them. Their words are freed only from that start, and the
  // drop waits for the timing loop, which may set the raster.
  assign line_begin = beat & line_start;
  assign in_image = line_number < image_lines;
  assign resolve_step = running & resolving & !line_begin & !stage_start & !status_clear;
  assign walk_open = early ? (line_follows & !raster_settling) : slot_valid;
  assign walking = running & !resolving & !line_begin & walk_open & !status_clear;
  assign reach_line = early ? line_number : target_line;
  assign gap_reached = floor_line <= reach_line;
  assign gap_covered = gap_end <= reach_line;
  assign run_below = status_first_line < reach_line;
  assign run_at = status_first_line == reach_line;
  assign passed = head_ready & (in_gap ? ((resolve_step & gap_covered) | (walking & gap_reached))
                                       : ((resolve_step & run_below) | (walking & (run_below | run_at))));
  assign taken = head_ready & resolve_step & (in_gap ? (gap_reached & !gap_covered) : run_at);
  assign run_used = (passed | taken) & !in_gap;
  assign drained = !running & status_valid & status_landed & !status_clear;
  assign status_step = run_used & !head_at_last;
  assign status_pop = drained | (run_used & head_at_last);

  // lines below the floor have been taken or dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_line <= '0;
      early <= 1'b0;
    end else if (flush) begin
      floor_line <= '0;
      early <= 1'b0;
    end else if (status_clear) begin
      floor_line <= '0;
      early <= !line_begin;
    end else begin
      if (line_begin) begin
        early <= 1'b0;
      end
      if (run_used) begin
        floor_line <= status_first_line + 12'd1;
      end else if (passed | taken) begin
        floor_line <= gap_covered ? gap_end : reach_line + 12'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolving <= 1'b0;
      target_line <= '0;
      slot_valid <= 1'b0;
      next_show <= 1'b0;
      next_base <= '0;
      free_to <= '0;
      taken_end <= '0;
      underflow <= 1'b0;
    end else if (flush) begin
      resolving <= 1'b0;
      slot_valid <= 1'b0;
      next_show <= 1'b0;
      next_base <= '0;
      free_to <= '0;
      taken_end <= '0;
      underflow <= 1'b0;
    end else begin
      underflow <= 1'b0;

      // a new container frees every earlier word, and a line still being shown ends in zero pixels
      if (status_clear) begin
        resolving <= line_begin & in_image;
        slot_valid <= line_begin & in_image;
        next_show <= 1'b0;
        free_to <= status_clear_end;
        taken_end <= status_clear_end;
        underflow <= resolving;
        if (line_begin) begin
          target_line <= line_number;
        end
      end else if (!running) begin
        resolving <= 1'b0;
        slot_valid <= 1'b0;
        next_show <= 1'b0;
        free_to <= drained ? status_end : taken_end;
        if (drained) begin
          taken_end <= status_end;
        end
      end else if (line_begin) begin
        resolving <= in_image;
        target_line <= line_number;
        slot_valid <= slot_valid | in_image;
        next_show <= 1'b0;
        free_to <= taken_end;
      end else if (resolving) begin
        if (stage_start) begin
          // not resolved in time, so the line is shown as zero
          resolving <= 1'b0;
          underflow <= 1'b1;
        end else if (passed) begin
          free_to <= unit_end;
          taken_end <= unit_end;
        end else begin
          resolving <= 1'b0;
          next_show <= taken & !in_gap;
          next_base <= status_base;
          if (taken) begin
            free_to <= status_base;
            taken_end <= unit_end;
          end else begin
            underflow <= 1'b1;
          end
        end
      end else if (passed) begin
        taken_end <= unit_end;
        if (!next_show & !showing & !early) begin
          free_to <= unit_end;
        end
      end
    end
  end

  // flags delayed to the read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_delay <= '0;
      active_delay <= '0;
      start_delay <= '0;
    end else begin
      beat_delay <= {beat_delay[RESOLVE_DELAY-2:0], beat & running};
      active_delay <= {active_delay[RESOLVE_DELAY-2:0], active};
      start_delay <= {start_delay[RESOLVE_DELAY-2:0], line_start};
    end
  end

  assign stage_beat = beat_delay[RESOLVE_DELAY-1] & active_delay[RESOLVE_DELAY-1];
  assign stage_start = beat_delay[RESOLVE_DELAY-1] & start_delay[RESOLVE_DELAY-1];

  // read stage
  assign offset_sum = {1'b0, offset} + beat_bytes;
  assign need = (offset == 3'd0) | (offset_sum > 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      showing <= 1'b0;
      beat_count <= '0;
      offset <= '0;
      stage_show <= 1'b0;
      stage_need <= 1'b0;
      stage_offset <= '0;
      release_ptr <= '0;
    end else if (flush) begin
      showing <= 1'b0;
      stage_show <= 1'b0;
      stage_need <= 1'b0;
      release_ptr <= '0;
    end else begin
      stage_offset <= stage_start ? 3'd0 : offset;
      // words are freed as they are read, and at once while no line is shown
      if (running & showing & !stage_start) begin
        release_ptr <= read_pointer;
      end else begin
        release_ptr <= free_to;
      end

      if (stage_start) begin
        showing <= next_show & !status_clear;
        beat_count <= '0;
        offset <= '0;
      end else if (!running | status_clear) begin
        showing <= 1'b0;
      end

      // a line start and its first active beat can fall on the same strobe
      stage_show <= stage_beat & (stage_start ? next_show : showing)
                    & (stage_start | (beat_count < beats_per_line));
      stage_need <= stage_beat & (stage_start ? next_show : showing)
                    & (stage_start | (beat_count < beats_per_line)) & (stage_start | need);
      if (stage_beat & !stage_start) begin
        offset <= offset_sum[2:0];
        beat_count <= beat_count + 12'd1;
      end else if (stage_beat) begin
        offset <= beat_bytes[2:0];
        beat_count <= 12'd1;
      end
    end
  end

  // The read pointer loop is the increment and the line load alone, because
  // the next read can follow in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (stage_start) begin
      read_pointer <= next_base;
    end else begin
      read_pointer <= read_pointer + {10'd0, stage_need};
    end
  end

  assign read_valid = stage_need;
  assign read_addr = read_pointer;

  // beat information follows the four cycles of the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_show <= '0;
      info_need <= '0;
      for (int i = 0; i < 4; i++) begin
        info_offset[i] <= '0;
      end
    end else begin
      info_show <= {info_show[2:0], stage_show};
      info_need <= {info_need[2:0], stage_need};
      info_offset[0] <= stage_offset;
      for (int i = 1; i < 4; i++) begin
        info_offset[i] <= info_offset[i - 1];
      end
    end
  end

  // unpack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_high <= '0;
    end else if (info_need[3] & read_data_valid) begin
      word_high <= read_data;
    end
  end

  assign window = {word_high, read_data};
  assign shift = (info_offset[3] == 3'd0) ? 4'd8 : {1'b0, info_offset[3]};
  assign extracted_bits = window[127 - 8 * shift -: 48];

  for (genvar i = 0; i < 6; i++) begin : g_extract
    assign extracted[i] = extracted_bits[47 - 8 * i -: 8];
  end

  always_comb begin
    case (format)
      FORMAT_RGB888: beat_data = {extracted[3], extracted[4], extracted[5], extracted[0], extracted[1], extracted[2]};
      FORMAT_YCBCR422: beat_data = {8'd0, extracted[2], extracted[3], 8'd0, extracted[0], extracted[1]};
      FORMAT_MONO8: beat_data = {16'd0, extracted[1], 16'd0, extracted[0]};
      default: beat_data = {12'd0, extracted[1][3:0], extracted[2], 12'd0, extracted[0], extracted[1][7:4]};
    endcase
  end

  assign beat_show = info_show[3];
  assign busy = resolving | showing | (info_show != '0) | (beat_delay != '0);

endmodule
