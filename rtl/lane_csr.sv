module lane_csr
  import a818_pkg::*;
(
  input  logic              reg_clk,
  input  logic              reg_gclk,
  input  logic              reg_rst_n,
  input  logic              core_reg_reg_rst_n,
  input  logic              link_reg_reg_rst_n,
  input  logic              reg_held_rst_n,
  input  logic              core_reg_reg_isolate,
  input  logic              link_reg_reg_isolate,
  input  logic              access_start,
  input  logic              access_write,
  input  logic [6:0]        access_index,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic [31:0]       access_rdata,
  output logic              irq_request,
  output logic              storage_wake,

  input  logic              core_clk,
  input  logic              tx_core_gclk,
  input  logic              rx_core_gclk,
  input  logic              tx_core_running,
  input  logic              rx_core_running,
  input  logic              core_rst_n,
  input  logic              core_reg_core_rst_n,
  input  logic              core_reg_core_isolate,
  output tx_config_t        tx_config,
  output logic              tx_config_pending,
  output logic              tx_config_force,
  output logic              tx_config_cancel,
  input  logic              tx_config_taken,
  output rx_config_t        rx_config,
  output logic              rx_config_pending,
  output logic              rx_config_force,
  output logic              rx_config_cancel,
  input  logic              rx_config_taken,
  output logic              core_snapshot_pending,
  input  tx_core_events_t   tx_core_events,
  input  logic              tx_active,
  input  rx_core_events_t   rx_core_events,
  input  logic              rx_locked,

  input  logic              link_clk,
  input  logic              tx_link_running,
  input  logic              link_rst_n,
  input  logic              link_reg_link_rst_n,
  input  logic              link_reg_link_isolate,
  output logic              link_rx_enable,
  input  rx_link_events_t   rx_link_events,
  input  logic              rx_sync,
  input  logic              tx_link_abort
);

  // register offsets
  localparam logic [8:0] CTRL_OFFSET = 9'h000;
  localparam logic [8:0] COMMIT_OFFSET = 9'h004;
  localparam logic [8:0] TX_FORMAT_OFFSET = 9'h008;
  localparam logic [8:0] TX_PIXELS_OFFSET = 9'h00C;
  localparam logic [8:0] TX_LINES_OFFSET = 9'h010;
  localparam logic [8:0] TX_FRAME_BYTES_OFFSET = 9'h014;
  localparam logic [8:0] TX_LINE_PERIOD_OFFSET = 9'h018;
  localparam logic [8:0] TX_HDR_DID_OFFSET = 9'h01C;
  localparam logic [8:0] TX_HDR_SID_OFFSET = 9'h020;
  localparam logic [8:0] TX_HDR_TYPE_OFFSET = 9'h024;
  localparam logic [8:0] TX_HDR_XID_OFFSET = 9'h028;
  localparam logic [8:0] RX_FORMAT_OFFSET = 9'h040;
  localparam logic [8:0] RX_PIXELS_OFFSET = 9'h044;
  localparam logic [8:0] RX_LINES_OFFSET = 9'h048;
  localparam logic [8:0] RX_HDR_DID_OFFSET = 9'h04C;
  localparam logic [8:0] RX_HDR_TYPE_OFFSET = 9'h050;
  localparam logic [8:0] H_TOTAL_OFFSET = 9'h060;
  localparam logic [8:0] H_SYNC_OFFSET = 9'h064;
  localparam logic [8:0] H_ACTIVE_OFFSET = 9'h068;
  localparam logic [8:0] V_TOTAL_OFFSET = 9'h06C;
  localparam logic [8:0] V_SYNC_OFFSET = 9'h070;
  localparam logic [8:0] V_ACTIVE_OFFSET = 9'h074;
  localparam logic [8:0] NCO_NOMINAL_OFFSET = 9'h078;
  localparam logic [8:0] LOOP_OFFSET = 9'h07C;
  localparam logic [8:0] LOCK_OFFSET_OFFSET = 9'h080;
  localparam logic [8:0] STATUS_OFFSET = 9'h100;
  localparam logic [8:0] IRQ_ENABLE_OFFSET = 9'h104;
  localparam logic [8:0] IRQ_STATUS_OFFSET = 9'h108;
  localparam logic [6:0] LINK_COUNTER_FIRST = 7'h60;
  localparam logic [6:0] LINK_COUNTER_LAST = 7'h63;
  localparam logic [6:0] CORE_COUNTER_FIRST = 7'h68;
  localparam logic [6:0] CORE_COUNTER_LAST = 7'h72;

  // reset values, 1080p60 RGB888 in both directions
  localparam tx_config_t TX_RESET = '{
    enable:      1'b0,
    format:      FORMAT_RGB888,
    pixels:      13'd1920,
    lines:       12'd1080,
    frame_bytes: 12'd1920,
    line_period: 16'd0,
    hdr_did:     32'h4400_0000,
    hdr_sid:     32'h0000_0000,
    hdr_type:    32'h6100_0000,
    hdr_xid:     32'h0000_FFFF
  };

  localparam rx_config_t RX_RESET = '{
    enable:         1'b0,
    format:         FORMAT_RGB888,
    pixels:         13'd1920,
    lines:          12'd1080,
    hdr_did:        32'h4400_0000,
    hdr_type:       8'h61,
    h_total:        13'd1100,
    h_sync:         13'd22,
    h_active_start: 13'd96,
    h_active_end:   13'd1056,
    v_total:        12'd1125,
    v_sync:         12'd5,
    v_active_start: 12'd41,
    v_active_end:   12'd1121,
    nco_nominal:    32'h9810_624E,
    kp_shift:       5'd10,
    ki_shift:       5'd7,
    lock_window:    16'd64,
    lock_offset:    24'd43875
  };

  logic [8:0] word_offset;
  logic       register_write;
  logic       counter_read;
  logic       link_counter_hit;
  logic       core_counter_hit;
  logic [1:0] link_counter_index;
  logic [3:0] core_counter_index;
  logic [31:0] register_data;

  tx_config_t tx_written;
  rx_config_t rx_written;
  tx_config_t tx_held;
  rx_config_t rx_held;
  logic       commit_write;
  logic       commit_request;
  logic       commit_queued;
  logic       commit_active;
  logic       commit_launch;
  logic       tx_dirty;
  logic       rx_dirty;
  logic       tx_free;
  logic       rx_free;
  logic       tx_update_request;
  logic       rx_update_request;
  logic       tx_update_busy;
  logic       rx_update_busy;
  logic       tx_cancel_request;
  logic       rx_cancel_request;
  logic       tx_cancel_busy;
  logic       rx_cancel_busy;
  logic       tx_cancel_done;
  logic       rx_cancel_done;
  logic       tx_force_needed;
  logic       rx_force_needed;
  logic       tx_force_held;
  logic       rx_force_held;
  logic       tx_update_pending;
  logic       rx_update_pending;
  logic       held_live;
  logic       held_reset_load;

  logic [2:0][15:0] tx_count;
  logic [7:0][15:0] rx_count;
  logic [3:0][15:0] link_count;
  logic [2:0][15:0] tx_snapshot;
  logic [7:0][15:0] rx_snapshot;
  logic [3:0][15:0] link_snapshot;
  logic [10:0][15:0] core_snapshot;
  logic [15:0] core_snapshot_word;
  logic       core_take;
  logic       link_take;
  logic       link_snapshot_pending;
  logic       core_read_wait;
  logic       link_read_wait;
  logic       core_snapshot_sent;
  logic       link_snapshot_sent;
  logic       core_snapshot_busy;
  logic       link_snapshot_busy;
  logic       core_snapshot_request;
  logic       link_snapshot_request;
  logic       core_read_complete;
  logic       link_read_complete;

  logic       tx_core_running_last;
  logic       rx_core_running_last;
  logic       tx_link_running_last;
  logic       rx_locked_last;
  logic [8:0] source_events;
  logic [8:0] irq_events;
  logic [8:0] irq_status;
  logic [8:0] irq_enable;
  logic [8:0] irq_clear;
  logic       rx_sync_status;
  logic       rx_locked_status;
  logic       tx_active_status;

  // access decode
  assign word_offset = {access_index, 2'b00};
  assign register_write = access_start && access_write;
  assign link_counter_hit = access_index >= LINK_COUNTER_FIRST && access_index <= LINK_COUNTER_LAST;
  assign core_counter_hit = access_index >= CORE_COUNTER_FIRST && access_index <= CORE_COUNTER_LAST;
  assign link_counter_index = access_index[1:0];
  assign core_counter_index = 4'(access_index - CORE_COUNTER_FIRST);

  // configuration registers
  always_ff @(posedge reg_gclk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      tx_written <= TX_RESET;
      rx_written <= RX_RESET;
      irq_enable <= 9'd0;
    end else if (register_write) begin
      case (word_offset)
        CTRL_OFFSET: begin
          tx_written.enable <= access_wdata[0];
          rx_written.enable <= access_wdata[1];
        end
        TX_FORMAT_OFFSET: tx_written.format <= access_wdata[1:0];
        TX_PIXELS_OFFSET: tx_written.pixels <= access_wdata[12:0];
        TX_LINES_OFFSET: tx_written.lines <= access_wdata[11:0];
        TX_FRAME_BYTES_OFFSET: tx_written.frame_bytes <= access_wdata[11:0];
        TX_LINE_PERIOD_OFFSET: tx_written.line_period <= access_wdata[15:0];
        TX_HDR_DID_OFFSET: tx_written.hdr_did <= access_wdata;
        TX_HDR_SID_OFFSET: tx_written.hdr_sid <= access_wdata;
        TX_HDR_TYPE_OFFSET: tx_written.hdr_type <= {access_wdata[31:24], 16'd0, access_wdata[7:0]};
        TX_HDR_XID_OFFSET: tx_written.hdr_xid <= access_wdata;
        RX_FORMAT_OFFSET: rx_written.format <= access_wdata[1:0];
        RX_PIXELS_OFFSET: rx_written.pixels <= access_wdata[12:0];
        RX_LINES_OFFSET: rx_written.lines <= access_wdata[11:0];
        RX_HDR_DID_OFFSET: rx_written.hdr_did <= access_wdata;
        RX_HDR_TYPE_OFFSET: rx_written.hdr_type <= access_wdata[31:24];
        H_TOTAL_OFFSET: rx_written.h_total <= access_wdata[12:0];
        H_SYNC_OFFSET: rx_written.h_sync <= access_wdata[12:0];
        H_ACTIVE_OFFSET: begin
          rx_written.h_active_end <= access_wdata[28:16];
          rx_written.h_active_start <= access_wdata[12:0];
        end
        V_TOTAL_OFFSET: rx_written.v_total <= access_wdata[11:0];
        V_SYNC_OFFSET: rx_written.v_sync <= access_wdata[11:0];
        V_ACTIVE_OFFSET: begin
          rx_written.v_active_end <= access_wdata[27:16];
          rx_written.v_active_start <= access_wdata[11:0];
        end
        NCO_NOMINAL_OFFSET: rx_written.nco_nominal <= access_wdata;
        LOOP_OFFSET: begin
          rx_written.lock_window <= access_wdata[31:16];
          rx_written.ki_shift <= access_wdata[12:8];
          rx_written.kp_shift <= access_wdata[4:0];
        end
        LOCK_OFFSET_OFFSET: rx_written.lock_offset <= access_wdata[23:0];
        IRQ_ENABLE_OFFSET: irq_enable <= access_wdata[8:0];
        default: ;
      endcase
    end
  end

  // register read-back
  always_comb begin
    register_data = 32'd0;
    case (word_offset)
      CTRL_OFFSET: register_data = {30'd0, rx_written.enable, tx_written.enable};
      COMMIT_OFFSET: register_data = {31'd0, commit_queued || commit_active};
      TX_FORMAT_OFFSET: register_data = {30'd0, tx_written.format};
      TX_PIXELS_OFFSET: register_data = {19'd0, tx_written.pixels};
      TX_LINES_OFFSET: register_data = {20'd0, tx_written.lines};
      TX_FRAME_BYTES_OFFSET: register_data = {20'd0, tx_written.frame_bytes};
      TX_LINE_PERIOD_OFFSET: register_data = {16'd0, tx_written.line_period};
      TX_HDR_DID_OFFSET: register_data = tx_written.hdr_did;
      TX_HDR_SID_OFFSET: register_data = tx_written.hdr_sid;
      TX_HDR_TYPE_OFFSET: register_data = tx_written.hdr_type;
      TX_HDR_XID_OFFSET: register_data = tx_written.hdr_xid;
      RX_FORMAT_OFFSET: register_data = {30'd0, rx_written.format};
      RX_PIXELS_OFFSET: register_data = {19'd0, rx_written.pixels};
      RX_LINES_OFFSET: register_data = {20'd0, rx_written.lines};
      RX_HDR_DID_OFFSET: register_data = rx_written.hdr_did;
      RX_HDR_TYPE_OFFSET: register_data = {rx_written.hdr_type, 24'd0};
      H_TOTAL_OFFSET: register_data = {19'd0, rx_written.h_total};
      H_SYNC_OFFSET: register_data = {19'd0, rx_written.h_sync};
      H_ACTIVE_OFFSET: register_data = {3'd0, rx_written.h_active_end, 3'd0, rx_written.h_active_start};
      V_TOTAL_OFFSET: register_data = {20'd0, rx_written.v_total};
      V_SYNC_OFFSET: register_data = {20'd0, rx_written.v_sync};
      V_ACTIVE_OFFSET: register_data = {4'd0, rx_written.v_active_end, 4'd0, rx_written.v_active_start};
      NCO_NOMINAL_OFFSET: register_data = rx_written.nco_nominal;
      LOOP_OFFSET: register_data = {rx_written.lock_window, 3'd0, rx_written.ki_shift, 3'd0, rx_written.kp_shift};
      LOCK_OFFSET_OFFSET: register_data = {8'd0, rx_written.lock_offset};
      STATUS_OFFSET: register_data = {29'd0, tx_active_status, rx_locked_status, rx_sync_status};
      IRQ_ENABLE_OFFSET: register_data = {23'd0, irq_enable};
      IRQ_STATUS_OFFSET: register_data = {23'd0, irq_status};
      default: register_data = 32'd0;
    endcase
  end

  // access completion
  // Counter reads finish when their snapshot has arrived, a COMMIT write once its copy is made,
  // every other access at once.
  assign counter_read = !access_write && (link_counter_hit || core_counter_hit);
  assign access_done = (access_start && !counter_read && !commit_write) || commit_launch || core_read_complete
                       || link_read_complete;

  always_comb begin
    core_snapshot_word = 16'd0;
    for (int i = 0; i < 11; i++) begin
      if (core_counter_index == 4'(i)) begin
        core_snapshot_word = core_snapshot[i];
      end
    end
  end

  always_comb begin
    if (core_read_complete) begin
      access_rdata = {16'd0, core_snapshot_word};
    end else if (link_read_complete) begin
      access_rdata = {16'd0, link_snapshot[link_counter_index]};
    end else begin
      access_rdata = register_data;
    end
  end

  // directions written since the last commit
  always_ff @(posedge reg_gclk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      tx_dirty <= 1'b0;
      rx_dirty <= 1'b0;
    end else if (commit_launch) begin
      tx_dirty <= 1'b0;
      rx_dirty <= 1'b0;
    end else if (register_write) begin
      if (word_offset == CTRL_OFFSET) begin
        tx_dirty <= tx_dirty || (access_wdata[0] != tx_written.enable);
        rx_dirty <= rx_dirty || (access_wdata[1] != rx_written.enable);
      end
      if (word_offset >= TX_FORMAT_OFFSET && word_offset <= TX_HDR_XID_OFFSET) begin
        tx_dirty <= 1'b1;
      end
      if (word_offset >= RX_FORMAT_OFFSET && word_offset <= LOCK_OFFSET_OFFSET) begin
        rx_dirty <= 1'b1;
      end
    end
  end

  // commit
  // Each direction written since the last commit is copied into its held copy. An update
  // still in flight there is cancelled first, which the core side answers within a round
  // trip, and the COMMIT write is acknowledged only once the copy is made, so no later write
  // reaches it. A direction not written since keeps an update in flight, as it carries the
  // same values. While the core crossing is isolated, the core side reads no held copy and
  // the forced update after the reset carries the copy, so the copy is made at once.
  assign commit_write = register_write && word_offset == COMMIT_OFFSET;
  assign commit_request = commit_write || commit_queued;
  assign tx_free = !tx_dirty || (core_reg_reg_isolate ? tx_force_needed : !tx_update_busy && !tx_cancel_busy);
  assign rx_free = !rx_dirty || (core_reg_reg_isolate ? rx_force_needed : !rx_update_busy && !rx_cancel_busy);
  assign commit_launch = commit_request && tx_free && rx_free;
  assign tx_cancel_request = commit_queued && tx_dirty && tx_update_busy;
  assign rx_cancel_request = commit_queued && rx_dirty && rx_update_busy;
  assign storage_wake = commit_queued;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      commit_queued <= 1'b0;
    end else begin
      commit_queued <= commit_request && !commit_launch;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      commit_active <= 1'b0;
    end else if (commit_launch) begin
      commit_active <= 1'b1;
    end else if (!tx_update_busy && !rx_update_busy && !tx_force_needed && !rx_force_needed) begin
      commit_active <= 1'b0;
    end
  end

  always_ff @(posedge reg_gclk or negedge reg_held_rst_n) begin
    if (!reg_held_rst_n) begin
      tx_held <= TX_RESET;
      rx_held <= RX_RESET;
    end else begin
      if (commit_launch && tx_dirty) begin
        tx_held <= tx_written;
      end
      if (commit_launch && rx_dirty) begin
        rx_held <= rx_written;
      end
    end
  end

  // forced updates
  // The bridge reset of either side sets force_needed, so the held configuration is
  // sent again to apply at once whenever the core domain or the registers leave reset.
  assign tx_update_request = !tx_update_busy && (tx_force_needed || commit_launch);
  assign rx_update_request = !rx_update_busy && (rx_force_needed || commit_launch);

  always_ff @(posedge reg_clk or negedge core_reg_reg_rst_n) begin
    if (!core_reg_reg_rst_n) begin
      tx_force_needed <= 1'b1;
      rx_force_needed <= 1'b1;
      tx_force_held <= 1'b1;
      rx_force_held <= 1'b1;
    end else begin
      if (tx_update_request) begin
        tx_force_needed <= 1'b0;
        tx_force_held <= tx_force_needed;
      end
      if (rx_update_request) begin
        rx_force_needed <= 1'b0;
        rx_force_held <= rx_force_needed;
      end
    end
  end

  // configuration crossings into core_clk
  // The core domain reads the held copies only while pending is 1, and they change
  // only while no update is in flight or the crossing is isolated.
  toggle_handshake u_tx_update (
    .request_clk     (reg_clk),
    .request_rst_n   (core_reg_reg_rst_n),
    .request_isolate (core_reg_reg_isolate),
    .request         (tx_update_request),
    .busy            (tx_update_busy),
    .serve_clk       (core_clk),
    .serve_rst_n     (core_reg_core_rst_n),
    .serve_isolate   (core_reg_core_isolate),
    .pending         (tx_update_pending),
    .done            (tx_config_taken)
  );

  toggle_handshake u_rx_update (
    .request_clk     (reg_clk),
    .request_rst_n   (core_reg_reg_rst_n),
    .request_isolate (core_reg_reg_isolate),
    .request         (rx_update_request),
    .busy            (rx_update_busy),
    .serve_clk       (core_clk),
    .serve_rst_n     (core_reg_core_rst_n),
    .serve_isolate   (core_reg_core_isolate),
    .pending         (rx_update_pending),
    .done            (rx_config_taken)
  );

  // cancels into core_clk
  // A cancel is served once its update is no longer pending, taken or dropped, so the
  // next update never meets an old cancel.
  assign tx_cancel_done = !tx_update_pending;
  assign rx_cancel_done = !rx_update_pending;

  toggle_handshake u_tx_cancel (
    .request_clk     (reg_clk),
    .request_rst_n   (core_reg_reg_rst_n),
    .request_isolate (core_reg_reg_isolate),
    .request         (tx_cancel_request),
    .busy            (tx_cancel_busy),
    .serve_clk       (core_clk),
    .serve_rst_n     (core_reg_core_rst_n),
    .serve_isolate   (core_reg_core_isolate),
    .pending         (tx_config_cancel),
    .done            (tx_cancel_done)
  );

  toggle_handshake u_rx_cancel (
    .request_clk     (reg_clk),
    .request_rst_n   (core_reg_reg_rst_n),
    .request_isolate (core_reg_reg_isolate),
    .request         (rx_cancel_request),
    .busy            (rx_cancel_busy),
    .serve_clk       (core_clk),
    .serve_rst_n     (core_reg_core_rst_n),
    .serve_isolate   (core_reg_core_isolate),
    .pending         (rx_config_cancel),
    .done            (rx_cancel_done)
  );

  // register reset seen in core_clk
  // While the register side is in reset, the core side loads the held copies as a forced
  // update, so every unit is disabled for as long as rst_reg_n is low. The load waits for
  // the held reset to arrive through the synchronizer, so it never meets a held copy that
  // is still changing, and it ends with the isolation, before the register side can commit.
  sync_bit #(.RESET_VALUE(1'b1)) u_held_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (reg_held_rst_n),
    .data_out (held_live)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_reset_load <= 1'b0;
    end else begin
      held_reset_load <= core_reg_core_isolate && !held_live;
    end
  end

  assign tx_config = tx_held;
  assign rx_config = rx_held;
  assign tx_config_pending = tx_update_pending || held_reset_load;
  assign rx_config_pending = rx_update_pending || held_reset_load;
  assign tx_config_force = tx_force_held || held_reset_load;
  assign rx_config_force = rx_force_held || held_reset_load;

  // receive enable into link_clk
  sync_bit u_link_rx_enable_sync (
    .clk      (link_clk),
    .rst_n    (link_reg_link_rst_n),
    .data_in  (rx_held.enable),
    .data_out (link_rx_enable)
  );

  // core counters
  for (genvar i = 0; i < 3; i++) begin : g_tx_counter
    saturating_counter u_counter (
      .clk   (tx_core_gclk),
      .rst_n (core_rst_n),
      .step  (tx_core_events[2 - i]),
      .count (tx_count[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_rx_counter
    saturating_counter u_counter (
      .clk   (rx_core_gclk),
      .rst_n (core_rst_n),
      .step  (rx_core_events[7 - i]),
      .count (rx_count[i])
    );
  end

  // link counters
  saturating_counter #(.STEP_WIDTH(3)) u_code_error_counter (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .step  (rx_link_events.code_errors),
    .count (link_count[0])
  );

  saturating_counter #(.STEP_WIDTH(3)) u_disparity_error_counter (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .step  (rx_link_events.disparity_errors),
    .count (link_count[1])
  );

  saturating_counter u_sync_loss_counter (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .step  (rx_link_events.sync_loss),
    .count (link_count[2])
  );

  // tx_link_abort comes from the gated link tree, so it counts only in the cycle after a gated edge
  saturating_counter u_abort_counter (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .step  (source_events[7]),
    .count (link_count[3])
  );

  // core snapshot
  // A pending request opens both core trees one cycle later, so a take registered from
  // pending always falls in a cycle in which both trees have an edge.
  always_ff @(posedge core_clk or negedge core_reg_core_rst_n) begin
    if (!core_reg_core_rst_n) begin
      core_take <= 1'b0;
    end else begin
      core_take <= core_snapshot_pending && !core_take;
    end
  end

  always_ff @(posedge tx_core_gclk or negedge core_reg_core_rst_n) begin
    if (!core_reg_core_rst_n) begin
      tx_snapshot <= '0;
    end else if (core_take) begin
      tx_snapshot <= tx_count;
    end
  end

  always_ff @(posedge rx_core_gclk or negedge core_reg_core_rst_n) begin
    if (!core_reg_core_rst_n) begin
      rx_snapshot <= '0;
    end else if (core_take) begin
      rx_snapshot <= rx_count;
    end
  end

  assign core_snapshot = {rx_snapshot, tx_snapshot};

  toggle_handshake u_core_snapshot (
    .request_clk     (reg_clk),
    .request_rst_n   (core_reg_reg_rst_n),
    .request_isolate (core_reg_reg_isolate),
    .request         (core_snapshot_request),
    .busy            (core_snapshot_busy),
    .serve_clk       (core_clk),
    .serve_rst_n     (core_reg_core_rst_n),
    .serve_isolate   (core_reg_core_isolate),
    .pending         (core_snapshot_pending),
    .done            (core_take)
  );

  // link snapshot
  assign link_take = link_snapshot_pending;

  always_ff @(posedge link_clk or negedge link_reg_link_rst_n) begin
    if (!link_reg_link_rst_n) begin
      link_snapshot <= '0;
    end else if (link_take) begin
      link_snapshot <= link_count;
    end
  end

  toggle_handshake u_link_snapshot (
    .request_clk     (reg_clk),
    .request_rst_n   (link_reg_reg_rst_n),
    .request_isolate (link_reg_reg_isolate),
    .request         (link_snapshot_request),
    .busy            (link_snapshot_busy),
    .serve_clk       (link_clk),
    .serve_rst_n     (link_reg_link_rst_n),
    .serve_isolate   (link_reg_link_isolate),
    .pending         (link_snapshot_pending),
    .done            (link_take)
  );

  // counter reads
  // The snapshot registers are read in reg_clk only once the handshake is back, and
  // change only when a snapshot is taken. The wait flags live in the register domain
  // alone, so a reset of the counting domain clears the handshake and the request is
  // sent again.
  assign core_snapshot_request = core_read_wait && !core_snapshot_sent && !core_snapshot_busy;
  assign link_snapshot_request = link_read_wait && !link_snapshot_sent && !link_snapshot_busy;
  assign core_read_complete = core_read_wait && core_snapshot_sent && !core_snapshot_busy;
  assign link_read_complete = link_read_wait && link_snapshot_sent && !link_snapshot_busy;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      core_read_wait <= 1'b0;
      link_read_wait <= 1'b0;
    end else begin
      if (access_start && !access_write && core_counter_hit) begin
        core_read_wait <= 1'b1;
      end else if (core_read_complete) begin
        core_read_wait <= 1'b0;
      end
      if (access_start && !access_write && link_counter_hit) begin
        link_read_wait <= 1'b1;
      end else if (link_read_complete) begin
        link_read_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk or negedge core_reg_reg_rst_n) begin
    if (!core_reg_reg_rst_n) begin
      core_snapshot_sent <= 1'b0;
    end else if (core_snapshot_request) begin
      core_snapshot_sent <= 1'b1;
    end else if (core_read_complete) begin
      core_snapshot_sent <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk or negedge link_reg_reg_rst_n) begin
    if (!link_reg_reg_rst_n) begin
      link_snapshot_sent <= 1'b0;
    end else if (link_snapshot_request) begin
      link_snapshot_sent <= 1'b1;
    end else if (link_read_complete) begin
      link_snapshot_sent <= 1'b0;
    end
  end

  // interrupt events
  // Events from a gated tree are taken on the free branch only in the cycle after a
  // gated edge, because a pulse flop holds its value while its tree is stopped.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_core_running_last <= 1'b1;
      rx_core_running_last <= 1'b1;
      rx_locked_last <= 1'b0;
    end else begin
      tx_core_running_last <= tx_core_running;
      rx_core_running_last <= rx_core_running;
      rx_locked_last <= rx_locked;
    end
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      tx_link_running_last <= 1'b1;
    end else begin
      tx_link_running_last <= tx_link_running;
    end
  end

  assign source_events[0] = rx_link_events.sync_loss;
  assign source_events[1] = rx_locked_last && !rx_locked;
  assign source_events[2] = rx_core_events.crc_error && rx_core_running_last;
  assign source_events[3] = rx_core_events.overflow && rx_core_running_last;
  assign source_events[4] = rx_core_events.underflow && rx_core_running_last;
  assign source_events[5] = rx_core_events.out_drop && rx_core_running_last;
  assign source_events[6] = (tx_core_events.short_line || tx_core_events.long_line) && tx_core_running_last;
  assign source_events[7] = tx_link_abort && tx_link_running_last;
  assign source_events[8] = (rx_core_events.header_error || rx_core_events.sequence_error) && rx_core_running_last;

  for (genvar i = 0; i < 9; i++) begin : g_irq_event
    if (i == 0 || i == 7) begin : g_link
      event_sync u_event_sync (
        .source_clk     (link_clk),
        .source_rst_n   (link_reg_link_rst_n),
        .source_isolate (link_reg_link_isolate),
        .source_event   (source_events[i]),
        .dest_clk       (reg_clk),
        .dest_rst_n     (link_reg_reg_rst_n),
        .dest_isolate   (link_reg_reg_isolate),
        .dest_event     (irq_events[i])
      );
    end else begin : g_core
      event_sync u_event_sync (
        .source_clk     (core_clk),
        .source_rst_n   (core_reg_core_rst_n),
        .source_isolate (core_reg_core_isolate),
        .source_event   (source_events[i]),
        .dest_clk       (reg_clk),
        .dest_rst_n     (core_reg_reg_rst_n),
        .dest_isolate   (core_reg_reg_isolate),
        .dest_event     (irq_events[i])
      );
    end
  end

  // interrupt status, an event wins over a clearing write in the same cycle
  assign irq_clear = (register_write && word_offset == IRQ_STATUS_OFFSET) ? access_wdata[8:0] : 9'd0;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      irq_status <= 9'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  assign irq_request = |(irq_status & irq_enable);

  // status synchronizers
  sync_bit u_rx_sync_status (
    .clk      (reg_clk),
    .rst_n    (link_reg_reg_rst_n),
    .data_in  (rx_sync),
    .data_out (rx_sync_status)
  );

  sync_bit u_rx_locked_status (
    .clk      (reg_clk),
    .rst_n    (core_reg_reg_rst_n),
    .data_in  (rx_locked),
    .data_out (rx_locked_status)
  );

  sync_bit u_tx_active_status (
    .clk      (reg_clk),
    .rst_n    (core_reg_reg_rst_n),
    .data_in  (tx_active),
    .data_out (tx_active_status)
  );

endmodule
