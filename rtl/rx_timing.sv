module rx_timing
  import a818_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  rx_config_t  rx_config,
  input  logic        config_load,
  input  logic        container_arrival,

  output logic        beat,
  output logic        active,
  output logic        hsync,
  output logic        vsync,
  output logic        frame_first,
  output logic        line_last,
  output logic        line_start,
  output logic [11:0] line_number,
  output logic        line_follows,
  output logic        running,
  output logic        timeout,
  output logic        locked,
  output logic        settling,
  output logic        busy
);

  typedef enum logic [3:0] {
    LOOP_IDLE,
    LOOP_WAIT,
    LOOP_ERROR,
    LOOP_COMPARE,
    LOOP_WRAP,
    LOOP_DECIDE,
    LOOP_INTEGRATE,
    LOOP_SHIFT,
    LOOP_PROPORTIONAL,
    LOOP_INTEGRAL,
    LOOP_LOAD
  } loop_state_t;

  // active configuration
  logic        enable;
  logic [12:0] h_total;
  logic [12:0] h_sync;
  logic [12:0] h_active_start;
  logic [12:0] h_active_end;
  logic [11:0] v_sync;
  logic [11:0] v_active_start;
  logic [11:0] v_active_end;
  logic [31:0] nco_nominal;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [15:0] lock_window;
  logic [23:0] lock_offset;

  // values derived after a load
  logic [12:0] h_last;
  logic [11:0] v_last;
  logic [12:0] h_active_last;
  logic [4:0]  derive_step;
  logic        derived;
  logic [23:0] dividend;
  logic [12:0] remainder;
  logic [13:0] remainder_shifted;
  logic [11:0] lock_v;
  logic [12:0] lock_h;
  logic [11:0] multiplier;
  logic [24:0] addend;
  logic [12:0] frame_low;
  logic        frame_carry;
  logic [11:0] frame_high;
  logic [11:0] high_addend;
  logic [24:0] frame_size;
  logic [24:0] half_frame;

  // oscillator and raster
  logic [31:0] increment;
  logic [15:0] phase_low;
  logic [15:0] phase_high;
  logic        phase_carry;
  logic        strobe;
  logic        recent;
  logic        live;
  logic [13:0] timeout_low;
  logic [13:0] timeout_high;
  logic [26:0] timeout_beats;
  logic [12:0] since_low;
  logic        since_low_full;
  logic [13:0] since_high;
  logic [26:0] since_arrival;
  logic [12:0] h;
  logic [11:0] v;
  logic [24:0] position;
  logic        h_end;
  logic        v_end;
  logic        flags_due;

  // loop
  loop_state_t loop_state;
  logic        locked_flag;
  logic [24:0] arrival_position;
  logic [5:0]  strobes_since;
  logic signed [25:0] error;
  logic        error_high;
  logic        error_low;
  logic        in_window;
  logic        set_pending;
  logic        raster_set;
  logic        set_landing;
  logic signed [32:0] integrator_sum;
  logic signed [31:0] integrator_next;
  logic signed [31:0] integrator;
  logic signed [35:0] proportional_term;
  logic signed [35:0] integral_term;
  logic [4:0]  kp_left;
  logic [4:0]  ki_left;
  logic        set_h_over;
  logic        set_position_over;
  logic [12:0] set_h;
  logic [11:0] set_v;
  logic [24:0] set_position;
  logic        set_h_end;
  logic        set_v_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      h_total <= '0;
      h_sync <= '0;
      h_active_start <= '0;
      h_active_end <= '0;
      v_sync <= '0;
      v_active_start <= '0;
      v_active_end <= '0;
      nco_nominal <= '0;
      kp_shift <= '0;
      ki_shift <= '0;
      lock_window <= '0;
      lock_offset <= '0;
    end else if (config_load) begin
      enable <= rx_config.enable;
      h_total <= rx_config.h_total;
      h_sync <= rx_config.h_sync;
      h_active_start <= rx_config.h_active_start;
      h_active_end <= rx_config.h_active_end;
      v_sync <= rx_config.v_sync;
      v_active_start <= rx_config.v_active_start;
      v_active_end <= rx_config.v_active_end;
      nco_nominal <= rx_config.nco_nominal;
      kp_shift <= rx_config.kp_shift;
      ki_shift <= rx_config.ki_shift;
      lock_window <= rx_config.lock_window;
      lock_offset <= rx_config.lock_offset;
    end
  end

  // frame size and the raster place of the lock offset, one bit a cycle
  // The product takes the carry of its low half into the high half one step
  // later, which the 24 steps of the division leave time to settle.
  assign remainder_shifted = {remainder, dividend[23]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derive_step <= '0;
      derived <= 1'b0;
      dividend <= '0;
      remainder <= '0;
      lock_v <= '0;
      multiplier <= '0;
      addend <= '0;
      frame_low <= '0;
      frame_carry <= 1'b0;
      frame_high <= '0;
      high_addend <= '0;
      h_last <= '0;
      v_last <= '0;
      h_active_last <= '0;
    end else if (config_load) begin
      derive_step <= '0;
      derived <= 1'b0;
      dividend <= rx_config.lock_offset;
      remainder <= '0;
      lock_v <= '0;
      multiplier <= rx_config.v_total;
      addend <= {12'd0, rx_config.h_total};
      frame_low <= '0;
      frame_carry <= 1'b0;
      frame_high <= '0;
      high_addend <= '0;
      h_last <= rx_config.h_total - 13'd1;
      v_last <= rx_config.v_total - 12'd1;
      h_active_last <= rx_config.h_active_end - 13'd1;
    end else if (!derived) begin
      derive_step <= derive_step + 5'd1;
      derived <= derive_step == 5'd23;
      dividend <= {dividend[22:0], 1'b0};
      if (remainder_shifted >= {1'b0, h_total}) begin
        remainder <= 13'(remainder_shifted - {1'b0, h_total});
        lock_v <= {lock_v[10:0], 1'b1};
      end else begin
        remainder <= remainder_shifted[12:0];
        lock_v <= {lock_v[10:0], 1'b0};
      end
      multiplier <= {1'b0, multiplier[11:1]};
      addend <= {addend[23:0], 1'b0};
      {frame_carry, frame_low} <= {1'b0, frame_low} + (multiplier[0] ? {1'b0, addend[12:0]} : 14'd0);
      high_addend <= multiplier[0] ? addend[24:13] : 12'd0;
      frame_high <= frame_high + high_addend + {11'd0, frame_carry};
    end
  end

  assign lock_h = remainder;
  assign frame_size = {frame_high, frame_low};
  assign half_frame = {1'b0, frame_size[24:1]};

  // beat oscillator
  // The carry of the low half enters the high half one cycle later. That moves
  // a strobe by at most one cycle and keeps the rate exact.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_low <= '0;
      phase_carry <= 1'b0;
      phase_high <= '0;
      strobe <= 1'b0;
    end else if (!enable) begin
      phase_low <= '0;
      phase_carry <= 1'b0;
      phase_high <= '0;
      strobe <= 1'b0;
    end else begin
      {phase_carry, phase_low} <= {1'b0, phase_low} + {1'b0, increment[15:0]};
      {strobe, phase_high} <= {1'b0, phase_high} + {1'b0, increment[31:16]} + {16'd0, phase_carry};
    end
  end

  // raster, held while no container keeps it running
  assign h_end = h == h_last;
  assign v_end = v == v_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h <= '0;
      v <= '0;
      position <= '0;
    end else begin
      if (raster_set) begin
        h <= set_h;
        v <= set_v;
        position <= set_position;
      end else if (strobe & live) begin
        if (h_end) begin
          h <= '0;
          if (v_end) begin
            v <= '0;
            position <= '0;
          end else begin
            v <= v + 12'd1;
            position <= position + 25'd1;
          end
        end else begin
          h <= h + 13'd1;
          position <= position + 25'd1;
        end
      end
    end
  end

  // Two frame periods and the lock window in beats from the last arrival stop
  // the raster, so one lost container does not stop a locked raster. The
  // count is checked only once the frame size is derived, because a load
  // restarts the product from zero. The sum takes its low carry one cycle
  // later, and the count carries into its high half by a flag set one beat
  // ahead, so neither has a carry chain of more than 14 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_low <= '0;
      timeout_high <= '0;
    end else begin
      timeout_low <= {1'b0, frame_size[11:0], 1'b0} + {1'b0, lock_window[12:0]};
      timeout_high <= {1'b0, frame_size[24:12]} + {11'd0, lock_window[15:13]} + {13'd0, timeout_low[13]};
    end
  end

  assign timeout_beats = {timeout_high, timeout_low[12:0]};
  assign since_arrival = {since_high, since_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= 1'b0;
      live <= 1'b0;
      since_low <= '0;
      since_low_full <= 1'b0;
      since_high <= '0;
    end else if (!enable) begin
      recent <= 1'b0;
      live <= 1'b0;
      since_low <= '0;
      since_low_full <= 1'b0;
      since_high <= '0;
    end else begin
      if (container_arrival) begin
        recent <= 1'b1;
        since_low <= {12'd0, strobe};
        since_low_full <= 1'b0;
        since_high <= '0;
      end else begin
        if (strobe & recent) begin
          since_low <= since_low + 13'd1;
          since_low_full <= since_low == 13'h1FFE;
          if (since_low_full) begin
            since_high <= since_high + 14'd1;
          end
        end
        if (derived & (since_arrival >= timeout_beats)) begin
          recent <= 1'b0;
        end
      end
      if (raster_set) begin
        live <= 1'b1;
      end else if (!recent) begin
        live <= 1'b0;
      end
    end
  end

  // outputs for the new raster place, one cycle after the strobe
  // The line number and whether another active line follows in the frame are
  // taken in every cycle, so that they follow a set before the next strobe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_due <= 1'b0;
      beat <= 1'b0;
      active <= 1'b0;
      hsync <= 1'b0;
      vsync <= 1'b0;
      frame_first <= 1'b0;
      line_last <= 1'b0;
      line_start <= 1'b0;
      line_number <= '0;
      line_follows <= 1'b0;
    end else begin
      flags_due <= strobe & live & !raster_set;
      beat <= flags_due & live;
      line_number <= v - v_active_start;
      line_follows <= (v >= v_active_start) & ({1'b0, v} + 13'd1 < {1'b0, v_active_end});
      if (flags_due) begin
        active <= (h >= h_active_start) & (h < h_active_end) & (v >= v_active_start) & (v < v_active_end);
        hsync <= h < h_sync;
        vsync <= v < v_sync;
        frame_first <= (h == h_active_start) & (v == v_active_start);
        line_last <= (h == h_active_last) & (v >= v_active_start) & (v < v_active_end);
        line_start <= (h == '0) & (v >= v_active_start) & (v < v_active_end);
      end
    end
  end

  assign running = live;
  assign timeout = !recent;

  // the loop sets the raster several cycles after the arrival, and the tree
  // has to run until then
  assign busy = container_arrival | (loop_state != LOOP_IDLE);

  // until the raster can no longer be set and the line number has followed a set
  assign settling = container_arrival | ((loop_state != LOOP_IDLE) & (loop_state <= LOOP_INTEGRATE)) | set_landing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_landing <= 1'b0;
    end else begin
      set_landing <= raster_set;
    end
  end

  // lock status leaves through a synchronizer, so it comes from one flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else begin
      locked <= locked_flag & live;
    end
  end

  // Loop update at a container arrival, spread over several cycles because it
  // runs once a frame. The raster place that a set gives follows the strobes
  // from the arrival on, except those in the compare, wrap and set cycles, so
  // a set lands at most three beats behind and the loop takes up the rest.
  always_comb begin
    if (integrator_sum > 33'sh0_7FFF_FFFF) begin
      integrator_next = 32'sh7FFF_FFFF;
    end else if (integrator_sum < -33'sh0_8000_0000) begin
      integrator_next = -32'sh8000_0000;
    end else begin
      integrator_next = integrator_sum[31:0];
    end
  end

  assign in_window = (error <= signed'({10'd0, lock_window})) & (error >= -signed'({10'd0, lock_window}));
  assign raster_set = (loop_state == LOOP_INTEGRATE) & set_pending;
  assign set_h_end = set_h == h_last;
  assign set_v_end = set_v == v_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_state <= LOOP_IDLE;
      locked_flag <= 1'b0;
      arrival_position <= '0;
      strobes_since <= '0;
      error <= '0;
      error_high <= 1'b0;
      error_low <= 1'b0;
      set_h_over <= 1'b0;
      set_position_over <= 1'b0;
      set_h <= '0;
      set_v <= '0;
      set_position <= '0;
      set_pending <= 1'b0;
      integrator_sum <= '0;
      integrator <= '0;
      proportional_term <= '0;
      integral_term <= '0;
      kp_left <= '0;
      ki_left <= '0;
      increment <= '0;
    end else if (!enable) begin
      loop_state <= LOOP_IDLE;
      locked_flag <= 1'b0;
      set_pending <= 1'b0;
      integrator <= '0;
      increment <= nco_nominal;
    end else begin
      if (strobe & (strobes_since != 6'h3F)) begin
        strobes_since <= strobes_since + 6'd1;
      end

      // the place for a set follows the strobes once it is known
      if (strobe & ((loop_state == LOOP_DECIDE) | (loop_state == LOOP_INTEGRATE))) begin
        if (set_h_end) begin
          set_h <= '0;
          if (set_v_end) begin
            set_v <= '0;
            set_position <= '0;
          end else begin
            set_v <= set_v + 12'd1;
            set_position <= set_position + 25'd1;
          end
        end else begin
          set_h <= set_h + 13'd1;
          set_position <= set_position + 25'd1;
        end
      end

      case (loop_state)
        LOOP_IDLE: begin
          if (container_arrival) begin
            arrival_position <= position;
            strobes_since <= {5'd0, strobe};
            loop_state <= LOOP_WAIT;
          end
        end
        LOOP_WAIT: begin
          if (derived) begin
            loop_state <= LOOP_ERROR;
          end
        end
        LOOP_ERROR: begin
          error <= signed'({1'b0, arrival_position}) - signed'({2'b00, lock_offset});
          set_h <= lock_h + {7'd0, strobes_since} + {12'd0, strobe};
          set_position <= {1'b0, lock_offset} + {19'd0, strobes_since} + {24'd0, strobe};
          loop_state <= LOOP_COMPARE;
        end
        LOOP_COMPARE: begin
          error_high <= error >= signed'({1'b0, half_frame});
          error_low <= error < -signed'({1'b0, half_frame});
          set_h_over <= set_h > h_last;
          set_position_over <= set_position >= frame_size;
          loop_state <= LOOP_WRAP;
        end
        LOOP_WRAP: begin
          if (error_high | error_low) begin
            error <= error + (error_high ? -signed'({1'b0, frame_size}) : signed'({1'b0, frame_size}));
          end
          set_h <= set_h - (set_h_over ? h_total : 13'd0);
          set_v <= set_h_over ? ((lock_v == v_last) ? 12'd0 : lock_v + 12'd1) : lock_v;
          set_position <= set_position - (set_position_over ? frame_size : 25'd0);
          loop_state <= LOOP_DECIDE;
        end
        LOOP_DECIDE: begin
          locked_flag <= in_window & live;
          set_pending <= !live | (!locked_flag & !in_window);
          integrator_sum <= {integrator[31], integrator} + {{7{error[25]}}, error};
          loop_state <= LOOP_INTEGRATE;
        end
        LOOP_INTEGRATE: begin
          if (set_pending) begin
            integrator <= '0;
            proportional_term <= '0;
            integral_term <= '0;
            increment <= nco_nominal;
          end else begin
            integrator <= integrator_next;
            proportional_term <= {{10{error[25]}}, error};
            integral_term <= {{4{integrator_next[31]}}, integrator_next};
          end
          set_pending <= 1'b0;
          kp_left <= kp_shift;
          ki_left <= ki_shift;
          loop_state <= LOOP_SHIFT;
        end
        LOOP_SHIFT: begin
          // a term held at plus or minus 2^33 already saturates the increment
          if (kp_left != '0) begin
            kp_left <= kp_left - 5'd1;
            if ((proportional_term[35:32] == 4'b0000) || (proportional_term[35:32] == 4'b1111)) begin
              proportional_term <= proportional_term <<< 1;
            end else begin
              proportional_term <= proportional_term[35] ? -36'sh2_0000_0000 : 36'sh2_0000_0000;
            end
          end
          if (ki_left != '0) begin
            ki_left <= ki_left - 5'd1;
            if ((integral_term[35:32] == 4'b0000) || (integral_term[35:32] == 4'b1111)) begin
              integral_term <= integral_term <<< 1;
            end else begin
              integral_term <= integral_term[35] ? -36'sh2_0000_0000 : 36'sh2_0000_0000;
            end
          end
          if ((kp_left == '0) && (ki_left == '0)) begin
            loop_state <= LOOP_PROPORTIONAL;
          end
        end
        // the sum builds up in the proportional term, which has room for it
        LOOP_PROPORTIONAL: begin
          proportional_term <= signed'({4'd0, nco_nominal}) - proportional_term;
          loop_state <= LOOP_INTEGRAL;
        end
        LOOP_INTEGRAL: begin
          proportional_term <= proportional_term - integral_term;
          loop_state <= LOOP_LOAD;
        end
        default: begin
          if (proportional_term < 0) begin
            increment <= '0;
          end else if (proportional_term > 36'sh0_FFFF_FFFF) begin
            increment <= '1;
          end else begin
            increment <= proportional_term[31:0];
          end
          loop_state <= LOOP_IDLE;
        end
      endcase
    end
  end

endmodule
