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

  input  logic        status_clear,
  input  logic [10:0] status_clear_end,
  input  logic        status_valid,
  input  logic [11:0] status_first_line,
  input  logic [11:0] status_last_line,
  input  logic        status_good,
  input  logic [10:0] status_base,
  input  logic [10:0] status_end,
  input  logic        status_landed,
  input  logic [10:0] status_line_end,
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

  // resolve delay ahead of the read stage, covers four passed entries or lines and the decision
  localparam int RESOLVE_DELAY = 6;

  logic [1:0]  format;
  logic [11:0] beats_per_line;
  logic [11:0] image_lines;
  logic [3:0]  beat_bytes;

  // head of the status queue
  logic        head_at_last;
  logic [11:0] head_high;
  logic        head_ready;
  logic [10:0] unit_end;

  // line resolve
  logic        line_begin;
  logic        in_image;
  logic        resolving;
  logic        resolve_step;
  logic        walking;
  logic        passed;
  logic        taken;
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

  // head entry, which a step through a run of good lines moves on by one line
  assign head_at_last = status_first_line == status_last_line;
  assign head_high = status_good ? status_first_line : status_last_line;
  assign head_ready = status_valid & (!status_good | !head_at_last | status_landed);
  assign unit_end = (status_good & !head_at_last) ? status_line_end : status_end;

  // Each active line below RX_LINES is resolved at its start. Between line
  // starts, lines whose slot has passed are dropped one a cycle, so that a
  // resolve rarely meets more than the line it looks for. Lines at or above
  // RX_LINES have no status and are neither resolved nor counted.
  assign line_begin = beat & line_start;
  assign in_image = line_number < image_lines;
  assign resolve_step = running & resolving & !line_begin & !stage_start & !status_clear;
  assign walking = running & !resolving & !line_begin & slot_valid & !status_clear;
  assign passed = head_ready & ((resolve_step & (head_high < target_line))
                                | (walking & (head_high <= target_line)));
  assign taken = head_ready & resolve_step & (head_high >= target_line) & (status_first_line <= target_line);
  assign drained = !running & status_valid & (!status_good | status_landed) & !status_clear;
  assign status_step = (passed | taken) & status_good & !head_at_last;
  assign status_pop = drained | ((passed | taken) & (status_good ? head_at_last
                                                    : (passed | (status_last_line == target_line))));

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
          next_show <= taken & status_good;
          next_base <= status_base;
          if (taken) begin
            free_to <= status_good ? status_base : status_end;
            taken_end <= unit_end;
          end else begin
            underflow <= 1'b1;
          end
        end
      end else if (passed) begin
        taken_end <= unit_end;
        if (!next_show & !showing) begin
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
