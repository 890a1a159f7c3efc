module mutant_csr_harness
  import a818_pkg::*;
(
  input  logic              core_clk,
  input  logic              link_clk,
  input  logic              reg_clk,
  input  logic              rst_core_n,
  input  logic              rst_link_n,
  input  logic              rst_reg_n,
  input  logic              storage_enable,
  input  logic              tx_core_running,
  input  logic              rx_core_running,
  input  logic              tx_link_running,

  input  logic              access_start,
  input  logic              access_write,
  input  logic [6:0]        access_index,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic [31:0]       access_rdata,
  output logic              irq_request,
  output logic              storage_wake,

  output tx_config_t        tx_config,
  output logic              tx_config_pending,
  output logic              tx_config_force,
  input  logic              tx_config_taken,
  output rx_config_t        rx_config,
  output logic              rx_config_pending,
  output logic              rx_config_force,
  input  logic              rx_config_taken,
  output logic              core_snapshot_pending,
  input  tx_core_events_t   tx_core_events,
  input  logic              tx_active,
  input  rx_core_events_t   rx_core_events,
  input  logic              rx_locked,
  output logic              link_rx_enable,
  input  rx_link_events_t   rx_link_events,
  input  logic              rx_sync,
  input  logic              tx_link_abort,

  input  logic              scan_en,
  input  logic              test_mode
);

  logic reg_gclk;
  logic tx_core_gclk;
  logic rx_core_gclk;
  logic core_rst_n;
  logic link_rst_n;
  logic reg_rst_n;
  logic core_link_core_rst_n;
  logic core_link_link_rst_n;
  logic core_reg_core_rst_n;
  logic core_reg_reg_rst_n;
  logic link_reg_link_rst_n;
  logic link_reg_reg_rst_n;
  logic reg_held_rst_n;
  logic core_link_core_isolate;
  logic core_link_link_isolate;
  logic core_reg_core_isolate;
  logic core_reg_reg_isolate;
  logic link_reg_link_isolate;
  logic link_reg_reg_isolate;

  // domain resets as in a818_xcvr
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // crossing resets as in a818_xcvr
  crossing_reset #(.CLEAR_DELAY(10)) u_core_link_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n && rst_link_n),
    .test_mode (test_mode),
    .isolate   (core_link_core_isolate),
    .rst_out_n (core_link_core_rst_n)
  );

  crossing_reset #(.CLEAR_DELAY(8)) u_core_link_link_reset (
    .clk       (link_clk),
    .rst_in_n  (rst_core_n && rst_link_n),
    .test_mode (test_mode),
    .isolate   (core_link_link_isolate),
    .rst_out_n (core_link_link_rst_n)
  );

  crossing_reset #(.CLEAR_DELAY(10)) u_core_reg_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n && rst_reg_n),
    .test_mode (test_mode),
    .isolate   (core_reg_core_isolate),
    .rst_out_n (core_reg_core_rst_n)
  );

  crossing_reset #(.CLEAR_DELAY(1)) u_core_reg_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (rst_core_n && rst_reg_n),
    .test_mode (test_mode),
    .isolate   (core_reg_reg_isolate),
    .rst_out_n (core_reg_reg_rst_n)
  );

  crossing_reset #(.CLEAR_DELAY(8)) u_link_reg_link_reset (
    .clk       (link_clk),
    .rst_in_n  (rst_link_n && rst_reg_n),
    .test_mode (test_mode),
    .isolate   (link_reg_link_isolate),
    .rst_out_n (link_reg_link_rst_n)
  );

  crossing_reset #(.CLEAR_DELAY(1)) u_link_reg_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (rst_link_n && rst_reg_n),
    .test_mode (test_mode),
    .isolate   (link_reg_reg_isolate),
    .rst_out_n (link_reg_reg_rst_n)
  );

  reset_sync #(.STAGES(4)) u_reg_held_reset (
    .clk       (reg_clk),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_held_rst_n)
  );

  // register storage clock with a free enable in place of the bridge
  clock_gate u_storage_gate (
    .clk       (reg_clk),
    .enable    (storage_enable),
    .scan_en   (scan_en),
    .gated_clk (reg_gclk)
  );

  // core clock branches with free enables in place of the lane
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
    .tx_config_taken       (tx_config_taken),
    .rx_config             (rx_config),
    .rx_config_pending     (rx_config_pending),
    .rx_config_force       (rx_config_force),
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

endmodule
