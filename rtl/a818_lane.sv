module a818_lane
  import a818_pkg::*;
(
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        reg_clk,
  input  logic        reg_gclk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic        reg_rst_n,
  input  logic        core_link_core_rst_n,
  input  logic        core_link_link_rst_n,
  input  logic        core_reg_core_rst_n,
  input  logic        core_reg_reg_rst_n,
  input  logic        link_reg_link_rst_n,
  input  logic        link_reg_reg_rst_n,
  input  logic        reg_held_rst_n,
  input  logic        core_link_core_isolate,
  input  logic        core_link_link_isolate,
  input  logic        core_reg_core_isolate,
  input  logic        core_reg_reg_isolate,
  input  logic        link_reg_link_isolate,
  input  logic        link_reg_reg_isolate,
  input  logic        scan_en,

  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic [47:0] s_pix_tdata,
  input  logic        s_pix_tuser,
  input  logic        s_pix_tlast,
  output logic        m_pix_tvalid,
  input  logic        m_pix_tready,
  output logic [47:0] m_pix_tdata,
  output logic        m_pix_tuser,
  output logic        m_pix_tlast,
  output logic        m_pix_hsync,
  output logic        m_pix_vsync,
  output logic        m_pix_de,
  output logic [39:0] ser_tx_data,
  input  logic [39:0] ser_rx_data,

  input  logic        access_start,
  input  logic        access_write,
  input  logic [6:0]  access_index,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        irq_request,
  output logic        storage_wake
);

  tx_config_t      tx_config;
  rx_config_t      rx_config;
  logic            tx_config_pending;
  logic            tx_config_force;
  logic            tx_config_cancel;
  logic            tx_config_taken;
  logic            rx_config_pending;
  logic            rx_config_force;
  logic            rx_config_cancel;
  logic            rx_config_taken;
  logic            link_rx_enable;
  logic            core_snapshot_pending;
  tx_core_events_t tx_core_events;
  rx_core_events_t rx_core_events;
  rx_link_events_t rx_link_events;
  logic            tx_link_abort;
  logic            tx_active;
  logic            rx_locked;
  logic            rx_sync;

  logic            tx_core_wake;
  logic            tx_core_busy;
  logic            tx_link_wake;
  logic            tx_link_busy;
  logic            rx_core_wake;
  logic            rx_core_busy;
  logic            core_bridges_ready;
  logic            link_bridge_ready;
  logic            tx_core_running;
  logic            rx_core_running;
  logic            tx_link_running;
  logic            tx_core_gclk;
  logic            rx_core_gclk;
  logic            tx_link_gclk;

  // reset state of the partners
  assign core_bridges_ready = !core_link_core_isolate && !core_reg_core_isolate;
  assign link_bridge_ready = !core_link_link_isolate;

  // gate enables
  // Each enable is a flop on the free branch, so the gate passes the edge after the one
  // that sets it, and core_running tells the free logic which edges the tree receives.
  // A partner in reset opens the trees, so that their side of every crossing sees it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_core_running <= 1'b1;
      rx_core_running <= 1'b1;
    end else begin
      tx_core_running <= tx_core_wake || tx_core_busy || tx_config_pending || core_snapshot_pending
                         || !core_bridges_ready;
      rx_core_running <= rx_core_wake || rx_core_busy || rx_config_pending || core_snapshot_pending
                         || !core_bridges_ready;
    end
  end

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      tx_link_running <= 1'b1;
    end else begin
      tx_link_running <= tx_link_wake || tx_link_busy || !link_bridge_ready;
    end
  end

  clock_gate u_tx_core_gate (
    .clk       (core_clk),
    .enable    (tx_core_running),
    .scan_en   (scan_en),
    .gated_clk (tx_core_gclk)
  );

  clock_gate u_rx_core_gate (
    .clk       (core_clk),
    .enable    (rx_core_running),
    .scan_en   (scan_en),
    .gated_clk (rx_core_gclk)
  );

  clock_gate u_tx_link_gate (
    .clk       (link_clk),
    .enable    (tx_link_running),
    .scan_en   (scan_en),
    .gated_clk (tx_link_gclk)
  );

  // registers, counters and crossings
  lane_csr u_csr (
    .reg_clk               (reg_clk),
    .reg_gclk              (reg_gclk),
    .reg_rst_n             (reg_rst_n),
    .core_reg_reg_rst_n    (core_reg_reg_rst_n),
    .link_reg_reg_rst_n    (link_reg_reg_rst_n),
    .reg_held_rst_n        (reg_held_rst_n),
    .core_reg_reg_isolate  (core_reg_reg_isolate),
    .link_reg_reg_isolate  (link_reg_reg_isolate),
    .access_start          (access_start),
    .access_write          (access_write),
    .access_index          (access_index),
    .access_wdata          (access_wdata),
    .access_done           (access_done),
    .access_rdata          (access_rdata),
    .irq_request           (irq_request),
    .storage_wake          (storage_wake),
    .core_clk              (core_clk),
    .tx_core_gclk          (tx_core_gclk),
    .rx_core_gclk          (rx_core_gclk),
    .tx_core_running       (tx_core_running),
    .rx_core_running       (rx_core_running),
    .core_rst_n            (core_rst_n),
    .core_reg_core_rst_n   (core_reg_core_rst_n),
    .core_reg_core_isolate (core_reg_core_isolate),
    .tx_config             (tx_config),
    .tx_config_pending     (tx_config_pending),
    .tx_config_force       (tx_config_force),
    .tx_config_cancel      (tx_config_cancel),
    .tx_config_taken       (tx_config_taken),
    .rx_config             (rx_config),
    .rx_config_pending     (rx_config_pending),
    .rx_config_force       (rx_config_force),
    .rx_config_cancel      (rx_config_cancel),
    .rx_config_taken       (rx_config_taken),
    .core_snapshot_pending (core_snapshot_pending),
    .tx_core_events        (tx_core_events),
    .tx_active             (tx_active),
    .rx_core_events        (rx_core_events),
    .rx_locked             (rx_locked),
    .link_clk              (link_clk),
    .tx_link_running       (tx_link_running),
    .link_rst_n            (link_rst_n),
    .link_reg_link_rst_n   (link_reg_link_rst_n),
    .link_reg_link_isolate (link_reg_link_isolate),
    .link_rx_enable        (link_rx_enable),
    .rx_link_events        (rx_link_events),
    .rx_sync               (rx_sync),
    .tx_link_abort         (tx_link_abort)
  );

  // transmitter
  tx_path u_tx (
    .core_clk          (core_clk),
    .core_gclk         (tx_core_gclk),
    .core_running      (tx_core_running),
    .core_rst_n        (core_rst_n),
    .core_bridge_rst_n (core_link_core_rst_n),
    .core_isolate      (core_link_core_isolate),
    .link_clk          (link_clk),
    .link_gclk         (tx_link_gclk),
    .link_rst_n        (link_rst_n),
    .link_bridge_rst_n (core_link_link_rst_n),
    .link_isolate      (core_link_link_isolate),
    .s_pix_tvalid      (s_pix_tvalid),
    .s_pix_tready      (s_pix_tready),
    .s_pix_tdata       (s_pix_tdata),
    .s_pix_tuser       (s_pix_tuser),
    .s_pix_tlast       (s_pix_tlast),
    .ser_tx_data       (ser_tx_data),
    .tx_config         (tx_config),
    .tx_config_pending (tx_config_pending),
    .tx_config_force   (tx_config_force),
    .tx_config_cancel  (tx_config_cancel),
    .tx_config_taken   (tx_config_taken),
    .tx_core_events    (tx_core_events),
    .tx_link_abort     (tx_link_abort),
    .tx_active         (tx_active),
    .tx_core_wake      (tx_core_wake),
    .tx_core_busy      (tx_core_busy),
    .tx_link_wake      (tx_link_wake),
    .tx_link_busy      (tx_link_busy)
  );

  // receiver
  rx_path u_rx (
    .core_clk          (core_clk),
    .core_gclk         (rx_core_gclk),
    .core_running      (rx_core_running),
    .core_rst_n        (core_rst_n),
    .core_bridge_rst_n (core_link_core_rst_n),
    .core_isolate      (core_link_core_isolate),
    .link_clk          (link_clk),
    .link_rst_n        (link_rst_n),
    .link_bridge_rst_n (core_link_link_rst_n),
    .link_isolate      (core_link_link_isolate),
    .scan_en           (scan_en),
    .ser_rx_data       (ser_rx_data),
    .m_pix_tvalid      (m_pix_tvalid),
    .m_pix_tready      (m_pix_tready),
    .m_pix_tdata       (m_pix_tdata),
    .m_pix_tuser       (m_pix_tuser),
    .m_pix_tlast       (m_pix_tlast),
    .m_pix_hsync       (m_pix_hsync),
    .m_pix_vsync       (m_pix_vsync),
    .m_pix_de          (m_pix_de),
    .rx_config         (rx_config),
    .rx_config_pending (rx_config_pending),
    .rx_config_force   (rx_config_force),
    .rx_config_cancel  (rx_config_cancel),
    .rx_config_taken   (rx_config_taken),
    .link_rx_enable    (link_rx_enable),
    .rx_link_events    (rx_link_events),
    .rx_sync           (rx_sync),
    .rx_core_events    (rx_core_events),
    .rx_locked         (rx_locked),
    .rx_core_wake      (rx_core_wake),
    .rx_core_busy      (rx_core_busy)
  );

endmodule
