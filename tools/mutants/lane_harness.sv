module mutant_lane_harness (
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        reg_clk,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        rst_reg_n,
  input  logic        storage_enable,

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
  output logic        storage_wake,

  input  logic        scan_en,
  input  logic        test_mode
);

  logic reg_gclk;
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

  a818_lane u_lane (
    .core_clk               (core_clk),
    .link_clk               (link_clk),
    .reg_clk                (reg_clk),
    .reg_gclk               (reg_gclk),
    .core_rst_n             (core_rst_n),
    .link_rst_n             (link_rst_n),
    .reg_rst_n              (reg_rst_n),
    .core_link_core_rst_n   (core_link_core_rst_n),
    .core_link_link_rst_n   (core_link_link_rst_n),
    .core_reg_core_rst_n    (core_reg_core_rst_n),
    .core_reg_reg_rst_n     (core_reg_reg_rst_n),
    .link_reg_link_rst_n    (link_reg_link_rst_n),
    .link_reg_reg_rst_n     (link_reg_reg_rst_n),
    .reg_held_rst_n         (reg_held_rst_n),
    .core_link_core_isolate (core_link_core_isolate),
    .core_link_link_isolate (core_link_link_isolate),
    .core_reg_core_isolate  (core_reg_core_isolate),
    .core_reg_reg_isolate   (core_reg_reg_isolate),
    .link_reg_link_isolate  (link_reg_link_isolate),
    .link_reg_reg_isolate   (link_reg_reg_isolate),
    .scan_en                (scan_en),
    .s_pix_tvalid           (s_pix_tvalid),
    .s_pix_tready           (s_pix_tready),
    .s_pix_tdata            (s_pix_tdata),
    .s_pix_tuser            (s_pix_tuser),
    .s_pix_tlast            (s_pix_tlast),
    .m_pix_tvalid           (m_pix_tvalid),
    .m_pix_tready           (m_pix_tready),
    .m_pix_tdata            (m_pix_tdata),
    .m_pix_tuser            (m_pix_tuser),
    .m_pix_tlast            (m_pix_tlast),
    .m_pix_hsync            (m_pix_hsync),
    .m_pix_vsync            (m_pix_vsync),
    .m_pix_de               (m_pix_de),
    .ser_tx_data            (ser_tx_data),
    .ser_rx_data            (ser_rx_data),
    .access_start           (access_start),
    .access_write           (access_write),
    .access_index           (access_index),
    .access_wdata           (access_wdata),
    .access_done            (access_done),
    .access_rdata           (access_rdata),
    .irq_request            (irq_request),
    .storage_wake           (storage_wake)
  );

endmodule
