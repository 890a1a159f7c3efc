module rx_path
  import a818_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_gclk,
  input  logic            core_running,
  input  logic            core_rst_n,
  input  logic            core_bridge_rst_n,
  input  logic            core_isolate,
  input  logic            link_clk,
  input  logic            link_rst_n,
  input  logic            link_bridge_rst_n,
  input  logic            link_isolate,
  input  logic            scan_en,
  input  logic [39:0]     ser_rx_data,
  output logic            m_pix_tvalid,
  input  logic            m_pix_tready,
  output logic [47:0]     m_pix_tdata,
  output logic            m_pix_tuser,
  output logic            m_pix_tlast,
  output logic            m_pix_hsync,
  output logic            m_pix_vsync,
  output logic            m_pix_de,
  input  rx_config_t      rx_config,
  input  logic            rx_config_pending,
  input  logic            rx_config_force,
  input  logic            rx_config_cancel,
  output logic            rx_config_taken,
  input  logic            link_rx_enable,
  output rx_link_events_t rx_link_events,
  output logic            rx_sync,
  output rx_core_events_t rx_core_events,
  output logic            rx_locked,
  output logic            rx_core_wake,
  output logic            rx_core_busy
);

  // link side
  logic [39:0] aligned_word;
  logic        aligned_first;
  logic        check_first;
  logic        check_comma;
  logic        check_code_error;
  logic        check_disparity_error;
  logic        link_write_valid;
  logic [35:0] link_write_word;

  // fifo to the deframer
  logic        fifo_valid;
  logic        fifo_ready;
  logic [35:0] fifo_word;

  // configuration and arrival
  logic        config_load;
  logic        container_arrival;
  logic        status_clear;

  // line buffer
  logic        flush;
  logic        write_valid;
  logic        write_ready;
  logic [10:0] write_addr;
  logic [63:0] write_data;
  logic [10:0] commit_ptr;
  logic [10:0] landed_ptr;
  logic        read_valid;
  logic [10:0] read_addr;
  logic        read_data_valid;
  logic [63:0] read_data;
  logic [10:0] release_ptr;
  logic        write_refused;

  // line statuses
  logic        status_valid;
  logic [11:0] status_first_line;
  logic [11:0] status_last_line;
  logic [10:0] status_base;
  logic [10:0] status_end;
  logic        status_landed;
  logic [10:0] status_line_end;
  logic [11:0] status_closed;
  logic        status_step;
  logic [10:0] status_clear_end;
  logic        status_pop;

  // raster
  logic        running;
  logic        beat;
  logic        active;
  logic        hsync;
  logic        vsync;
  logic        frame_first;
  logic        line_last;
  logic        line_start;
  logic [11:0] line_number;
  logic        line_follows;
  logic        timeout;

  // beats and events
  logic [47:0] beat_data;
  logic        beat_show;
  logic        frame_good;
  logic        crc_error;
  logic        header_error;
  logic        sequence_error;
  logic        bad_line;
  logic        overflow;
  logic        underflow;
  logic        out_drop;
  logic        deframer_busy;
  logic        unpacker_busy;
  logic        timing_busy;
  logic        raster_settling;
  logic        output_busy;

  rx_aligner u_aligner (
    .clk                   (link_clk),
    .rst_n                 (link_rst_n),
    .ser_rx_data           (ser_rx_data),
    .check_first           (check_first),
    .check_comma           (check_comma),
    .check_code_error      (check_code_error),
    .check_disparity_error (check_disparity_error),
    .aligned_word          (aligned_word),
    .aligned_first         (aligned_first),
    .rx_sync               (rx_sync)
  );

  rx_decoder u_decoder (
    .clk                   (link_clk),
    .rst_n                 (link_rst_n),
    .aligned_word          (aligned_word),
    .aligned_first         (aligned_first),
    .rx_sync               (rx_sync),
    .link_rx_enable        (link_rx_enable),
    .check_first           (check_first),
    .check_comma           (check_comma),
    .check_code_error      (check_code_error),
    .check_disparity_error (check_disparity_error),
    .write_valid           (link_write_valid),
    .write_word            (link_write_word),
    .rx_link_events        (rx_link_events)
  );

  rx_fifo u_fifo (
    .link_clk     (link_clk),
    .link_rst_n   (link_bridge_rst_n),
    .link_isolate (link_isolate),
    .scan_en      (scan_en),
    .write_valid  (link_write_valid),
    .write_word   (link_write_word),
    .core_clk     (core_clk),
    .core_gclk    (core_gclk),
    .core_running (core_running),
    .core_rst_n   (core_bridge_rst_n),
    .core_isolate (core_isolate),
    .read_valid   (fifo_valid),
    .read_ready   (fifo_ready),
    .read_word    (fifo_word),
    .core_wake    (rx_core_wake)
  );

  rx_deframer u_deframer (
    .clk               (core_gclk),
    .rst_n             (core_rst_n),
    .fifo_valid        (fifo_valid),
    .fifo_word         (fifo_word),
    .fifo_ready        (fifo_ready),
    .rx_config         (rx_config),
    .rx_config_pending (rx_config_pending),
    .rx_config_force   (rx_config_force),
    .rx_config_cancel  (rx_config_cancel),
    .config_load       (config_load),
    .rx_config_taken   (rx_config_taken),
    .timeout           (timeout),
    .container_arrival (container_arrival),
    .status_clear      (status_clear),
    .flush             (flush),
    .write_valid       (write_valid),
    .write_ready       (write_ready),
    .write_refused     (write_refused),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .commit_ptr        (commit_ptr),
    .landed_ptr        (landed_ptr),
    .status_valid      (status_valid),
    .status_first_line (status_first_line),
    .status_last_line  (status_last_line),
    .status_base       (status_base),
    .status_end        (status_end),
    .status_landed     (status_landed),
    .status_line_end   (status_line_end),
    .status_closed     (status_closed),
    .status_clear_end  (status_clear_end),
    .status_step       (status_step),
    .status_pop        (status_pop),
    .frame_good        (frame_good),
    .crc_error         (crc_error),
    .header_error      (header_error),
    .sequence_error    (sequence_error),
    .bad_line          (bad_line),
    .overflow          (overflow),
    .busy              (deframer_busy)
  );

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

  rx_unpacker u_unpacker (
    .clk               (core_gclk),
    .rst_n             (core_rst_n),
    .rx_config         (rx_config),
    .config_load       (config_load),
    .flush             (flush),
    .running           (running),
    .beat              (beat),
    .active            (active),
    .line_start        (line_start),
    .line_number       (line_number),
    .line_follows      (line_follows),
    .raster_settling   (raster_settling),
    .status_clear      (status_clear),
    .status_clear_end  (status_clear_end),
    .status_valid      (status_valid),
    .status_first_line (status_first_line),
    .status_last_line  (status_last_line),
    .status_base       (status_base),
    .status_end        (status_end),
    .status_landed     (status_landed),
    .status_line_end   (status_line_end),
    .status_closed     (status_closed),
    .status_step       (status_step),
    .status_pop        (status_pop),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .read_data_valid   (read_data_valid),
    .read_data         (read_data),
    .release_ptr       (release_ptr),
    .beat_data         (beat_data),
    .beat_show         (beat_show),
    .underflow         (underflow),
    .busy              (unpacker_busy)
  );

  rx_timing u_timing (
    .clk               (core_gclk),
    .rst_n             (core_rst_n),
    .rx_config         (rx_config),
    .config_load       (config_load),
    .container_arrival (container_arrival),
    .beat              (beat),
    .active            (active),
    .hsync             (hsync),
    .vsync             (vsync),
    .frame_first       (frame_first),
    .line_last         (line_last),
    .line_start        (line_start),
    .line_number       (line_number),
    .line_follows      (line_follows),
    .running           (running),
    .timeout           (timeout),
    .locked            (rx_locked),
    .settling          (raster_settling),
    .busy              (timing_busy)
  );

  rx_pixel_out u_pixel_out (
    .clk          (core_gclk),
    .rst_n        (core_rst_n),
    .running      (running),
    .beat         (beat),
    .active       (active),
    .hsync        (hsync),
    .vsync        (vsync),
    .frame_first  (frame_first),
    .line_last    (line_last),
    .beat_data    (beat_data),
    .beat_show    (beat_show),
    .m_pix_tvalid (m_pix_tvalid),
    .m_pix_tready (m_pix_tready),
    .m_pix_tdata  (m_pix_tdata),
    .m_pix_tuser  (m_pix_tuser),
    .m_pix_tlast  (m_pix_tlast),
    .m_pix_hsync  (m_pix_hsync),
    .m_pix_vsync  (m_pix_vsync),
    .m_pix_de     (m_pix_de),
    .out_drop     (out_drop),
    .busy         (output_busy)
  );

  assign rx_core_events = '{
    frame_good:     frame_good,
    crc_error:      crc_error,
    header_error:   header_error,
    sequence_error: sequence_error,
    bad_line:       bad_line,
    overflow:       overflow,
    underflow:      underflow,
    out_drop:       out_drop
  };

  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_core_busy <= 1'b0;
    end else begin
      rx_core_busy <= deframer_busy | unpacker_busy | timing_busy | running | output_busy;
    end
  end

endmodule
