module tx_path (
  input  logic                       core_clk,
  input  logic                       core_gclk,
  input  logic                       core_running,
  input  logic                       core_rst_n,
  input  logic                       core_bridge_rst_n,
  input  logic                       core_isolate,
  input  logic                       link_clk,
  input  logic                       link_gclk,
  input  logic                       link_rst_n,
  input  logic                       link_bridge_rst_n,
  input  logic                       link_isolate,
  input  logic                       s_pix_tvalid,
  output logic                       s_pix_tready,
  input  logic [47:0]                s_pix_tdata,
  input  logic                       s_pix_tuser,
  input  logic                       s_pix_tlast,
  output logic [39:0]                ser_tx_data,
  input  a818_pkg::tx_config_t       tx_config,
  input  logic                       tx_config_pending,
  input  logic                       tx_config_force,
  input  logic                       tx_config_cancel,
  output logic                       tx_config_taken,
  output a818_pkg::tx_core_events_t  tx_core_events,
  output logic                       tx_link_abort,
  output logic                       tx_active,
  output logic                       tx_core_wake,
  output logic                       tx_core_busy,
  output logic                       tx_link_wake,
  output logic                       tx_link_busy
);

  logic        pixel_enable;
  logic        pixel_loaded;
  logic        pixel_allowed;
  logic        pixel_busy;
  logic        line_push;
  logic        line_tuser;
  logic        line_load;
  logic [11:0] line_words;
  logic        line_room;
  logic        slot_valid;
  logic        slot_pixels;
  logic [47:0] slot_data;
  logic [1:0]  slot_format;
  logic        slot_first;
  logic        slot_last;
  logic [11:0] slot_words;
  logic        slot_ready;
  logic        short_line;
  logic        long_line;

  logic        packer_busy;
  logic        write_valid;
  logic        write_ready;
  logic [10:0] write_addr;
  logic [63:0] write_data;
  logic [10:0] commit_ptr;
  logic [10:0] landed_ptr;
  logic        flush;
  logic        read_valid;
  logic [10:0] read_addr;
  logic        read_data_valid;
  logic [63:0] read_data;
  logic [10:0] release_ptr;
  logic        write_refused;

  logic        framer_loaded;
  logic        framer_allowed;
  logic        framer_busy;
  logic        frame_sent;
  logic        fifo_write_valid;
  logic [33:0] fifo_write_word;
  logic        fifo_write_ready;
  logic        fifo_pending;
  logic [4:0]  fifo_count;
  logic [33:0] fifo_word;
  logic        fifo_pop;

  logic [13:0] info [4];
  logic [1:0]  info_write;
  logic [1:0]  info_read;
  logic [2:0]  info_count;
  logic        info_valid;
  logic        info_pop;
  logic        info_clear;

  logic        pixel_seen;
  logic        framer_seen;
  logic        taken_wait;
  logic        both_loaded;
  logic        update_open;
  logic        cancelled;
  logic        withdrawn;

  tx_pixel_in u_pixel_in (
    .core_clk       (core_clk),
    .core_gclk      (core_gclk),
    .core_running   (core_running),
    .rst_n          (core_rst_n),
    .s_pix_tvalid   (s_pix_tvalid),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tdata    (s_pix_tdata),
    .s_pix_tuser    (s_pix_tuser),
    .s_pix_tlast    (s_pix_tlast),
    .tree_held      (tx_core_wake | tx_core_busy),
    .tx_config      (tx_config),
    .config_pending (tx_config_pending),
    .config_force   (tx_config_force),
    .config_allowed (pixel_allowed),
    .config_loaded  (pixel_loaded),
    .withdraw       (withdrawn),
    .enable         (pixel_enable),
    .line_push      (line_push),
    .line_tuser     (line_tuser),
    .line_load      (line_load),
    .line_words     (line_words),
    .line_room      (line_room),
    .slot_valid     (slot_valid),
    .slot_pixels    (slot_pixels),
    .slot_data      (slot_data),
    .slot_format    (slot_format),
    .slot_first     (slot_first),
    .slot_last      (slot_last),
    .slot_words     (slot_words),
    .slot_ready     (slot_ready),
    .short_line     (short_line),
    .long_line      (long_line),
    .wake           (tx_core_wake),
    .busy           (pixel_busy)
  );

  tx_packer u_packer (
    .clk         (core_gclk),
    .rst_n       (core_rst_n),
    .enable      (pixel_enable),
    .slot_valid  (slot_valid),
    .slot_pixels (slot_pixels),
    .slot_data   (slot_data),
    .slot_format (slot_format),
    .slot_first  (slot_first),
    .slot_last   (slot_last),
    .slot_words  (slot_words),
    .slot_ready  (slot_ready),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .commit_ptr  (commit_ptr),
    .busy        (packer_busy)
  );

  // line information from the input checks to the framer
  assign info_clear = !pixel_enable | flush;
  assign info_valid = info_count != 3'd0;
  assign line_room = info_count != 3'd4;

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      info_write <= '0;
      info_read <= '0;
      info_count <= '0;
    end else if (info_clear) begin
      info_write <= '0;
      info_read <= '0;
      info_count <= '0;
    end else begin
      info_write <= info_write + {1'b0, line_push};
      info_read <= info_read + {1'b0, info_pop};
      info_count <= info_count + {2'd0, line_push} - {2'd0, info_pop};
    end
  end

  always_ff @(posedge core_gclk) begin
    if (line_push) begin
      info[info_write] <= {line_tuser, line_load, line_words};
    end
  end

  line_buffer u_buffer (
    .clk             (core_gclk),
    .rst_n           (core_rst_n),
    .flush           (flush),
    .write_valid     (write_valid),
    .write_ready     (write_ready),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .commit_ptr      (commit_ptr),
    .landed_ptr      (landed_ptr),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .release_ptr     (release_ptr),
    .write_refused   (write_refused)
  );

  tx_framer u_framer (
    .clk              (core_gclk),
    .rst_n            (core_rst_n),
    .tx_config        (tx_config),
    .config_pending   (tx_config_pending),
    .config_force     (tx_config_force),
    .config_allowed   (framer_allowed),
    .config_loaded    (framer_loaded),
    .withdraw         (withdrawn),
    .line_valid       (info_valid),
    .line_tuser       (info[info_read][13]),
    .line_load        (info[info_read][12]),
    .line_words       (info[info_read][11:0]),
    .line_pop         (info_pop),
    .landed_ptr       (landed_ptr),
    .flush            (flush),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .read_data_valid  (read_data_valid),
    .read_data        (read_data),
    .release_ptr      (release_ptr),
    .fifo_write_valid (fifo_write_valid),
    .fifo_write_word  (fifo_write_word),
    .fifo_write_ready (fifo_write_ready),
    .frame_sent       (frame_sent),
    .tx_active        (tx_active),
    .busy             (framer_busy)
  );

  // configuration taken once both copies are loaded
  // A unit is held off between its load and the taken pulse, and again until
  // pending has fallen, so no copy loads twice from one update.
  // An update that the register side cancels is answered as taken, and both units are
  // held off in that cycle. If the pixel input has already loaded it at a frame start,
  // both units are closed as by a disable, so the framer never sends that frame in its
  // old configuration. A forced update is never cancelled.
  assign update_open = !pixel_seen & !pixel_loaded & !framer_seen & !framer_loaded;
  assign cancelled = tx_config_cancel & tx_config_pending & !tx_config_force & !taken_wait & !both_loaded;
  assign withdrawn = cancelled & !update_open;
  assign pixel_allowed = !cancelled & !taken_wait & !pixel_seen & !pixel_loaded;
  assign framer_allowed = !cancelled & !taken_wait & !framer_seen & !framer_loaded;
  assign both_loaded = (pixel_seen | pixel_loaded) & (framer_seen | framer_loaded);

  // The marks are kept only while the update is pending. A reset of the register side
  // drops a half-taken update, and the forced update after it must find both units free.
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pixel_seen <= 1'b0;
      framer_seen <= 1'b0;
      taken_wait <= 1'b0;
      tx_config_taken <= 1'b0;
    end else begin
      tx_config_taken <= both_loaded | cancelled;
      if (both_loaded | cancelled) begin
        pixel_seen <= 1'b0;
        framer_seen <= 1'b0;
        taken_wait <= 1'b1;
      end else begin
        pixel_seen <= tx_config_pending & (pixel_seen | pixel_loaded);
        framer_seen <= tx_config_pending & (framer_seen | framer_loaded);
        if (!tx_config_pending) begin
          taken_wait <= 1'b0;
        end
      end
    end
  end

  tx_fifo u_fifo (
    .core_clk     (core_clk),
    .core_gclk    (core_gclk),
    .core_rst_n   (core_bridge_rst_n),
    .core_isolate (core_isolate),
    .write_valid  (fifo_write_valid),
    .write_word   (fifo_write_word),
    .write_ready  (fifo_write_ready),
    .core_pending (fifo_pending),
    .link_clk     (link_clk),
    .link_gclk    (link_gclk),
    .link_rst_n   (link_bridge_rst_n),
    .link_isolate (link_isolate),
    .read_count   (fifo_count),
    .read_word    (fifo_word),
    .read_pop     (fifo_pop),
    .link_wake    (tx_link_wake)
  );

  tx_encoder u_encoder (
    .clk         (link_gclk),
    .rst_n       (link_rst_n),
    .fifo_count  (fifo_count),
    .fifo_word   (fifo_word),
    .fifo_pop    (fifo_pop),
    .ser_tx_data (ser_tx_data),
    .abort       (tx_link_abort),
    .busy        (tx_link_busy)
  );

  assign tx_core_events.frame_sent = frame_sent;
  assign tx_core_events.short_line = short_line;
  assign tx_core_events.long_line = long_line;
  assign tx_core_busy = pixel_busy | packer_busy | framer_busy | fifo_pending | (write_addr != release_ptr) | pixel_seen | framer_seen | tx_config_taken;

endmodule
