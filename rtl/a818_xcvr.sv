module a818_xcvr #(
  parameter int LANES = 3
) (
  input  logic                  core_clk,
  input  logic                  link_clk,
  input  logic                  reg_clk,
  input  logic                  rst_core_n,
  input  logic                  rst_link_n,
  input  logic                  rst_reg_n,

  input  logic [LANES-1:0]      s_pix_tvalid,
  output logic [LANES-1:0]      s_pix_tready,
  input  logic [48*LANES-1:0]   s_pix_tdata,
  input  logic [LANES-1:0]      s_pix_tuser,
  input  logic [LANES-1:0]      s_pix_tlast,

  output logic [LANES-1:0]      m_pix_tvalid,
  input  logic [LANES-1:0]      m_pix_tready,
  output logic [48*LANES-1:0]   m_pix_tdata,
  output logic [LANES-1:0]      m_pix_tuser,
  output logic [LANES-1:0]      m_pix_tlast,
  output logic [LANES-1:0]      m_pix_hsync,
  output logic [LANES-1:0]      m_pix_vsync,
  output logic [LANES-1:0]      m_pix_de,

  output logic [40*LANES-1:0]   ser_tx_data,
  input  logic [40*LANES-1:0]   ser_rx_data,

  input  logic                  csr_req,
  input  logic                  csr_we,
  input  logic [11:0]           csr_addr,
  input  logic [31:0]           csr_wdata,
  output logic                  csr_ack,
  output logic [31:0]           csr_rdata,
  output logic                  csr_irq,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  logic                core_rst_n;
  logic                link_rst_n;
  logic                reg_rst_n;
  logic                core_link_core_rst_n;
  logic                core_link_link_rst_n;
  logic                core_reg_core_rst_n;
  logic                core_reg_reg_rst_n;
  logic                link_reg_link_rst_n;
  logic                link_reg_reg_rst_n;
  logic                reg_held_rst_n;
  logic                core_link_core_isolate;
  logic                core_link_link_isolate;
  logic                core_reg_core_isolate;
  logic                core_reg_reg_isolate;
  logic                link_reg_link_isolate;
  logic                link_reg_reg_isolate;
  logic                reg_gclk;
  logic [LANES-1:0]    lane_start;
  logic                access_write;
  logic [6:0]          access_index;
  logic [31:0]         access_wdata;
  logic [LANES-1:0]    lane_done;
  logic [32*LANES-1:0] lane_rdata;
  logic [LANES-1:0]    lane_irq;
  logic [LANES-1:0]    lane_storage_wake;

  // domain resets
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

  // crossing resets
  // Either domain's reset pin starts both sides of a crossing. Each side isolates on its
  // own clock and clears later, once the other side is sure to be isolated: 10 core_clk
  // or 8 link_clk cycles cover four reg_clk cycles, and one reg_clk cycle covers four of
  // either other clock.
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

  // the held configuration follows rst_reg_n once the core side of its crossing is isolated
  reset_sync #(.STAGES(4)) u_reg_held_reset (
    .clk       (reg_clk),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_held_rst_n)
  );

  // register port
  csr_bridge #(.LANES(LANES)) u_bridge (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (scan_en),
    .csr_req           (csr_req),
    .csr_we            (csr_we),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .csr_irq           (csr_irq),
    .reg_gclk          (reg_gclk),
    .lane_start        (lane_start),
    .access_write      (access_write),
    .access_index      (access_index),
    .access_wdata      (access_wdata),
    .lane_done         (lane_done),
    .lane_rdata        (lane_rdata),
    .lane_irq          (lane_irq),
    .lane_storage_wake (lane_storage_wake)
  );

  // lanes
  for (genvar k = 0; k < LANES; k++) begin : u_lane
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
      .s_pix_tvalid           (s_pix_tvalid[k]),
      .s_pix_tready           (s_pix_tready[k]),
      .s_pix_tdata            (s_pix_tdata[48*k +: 48]),
      .s_pix_tuser            (s_pix_tuser[k]),
      .s_pix_tlast            (s_pix_tlast[k]),
      .m_pix_tvalid           (m_pix_tvalid[k]),
      .m_pix_tready           (m_pix_tready[k]),
      .m_pix_tdata            (m_pix_tdata[48*k +: 48]),
      .m_pix_tuser            (m_pix_tuser[k]),
      .m_pix_tlast            (m_pix_tlast[k]),
      .m_pix_hsync            (m_pix_hsync[k]),
      .m_pix_vsync            (m_pix_vsync[k]),
      .m_pix_de               (m_pix_de[k]),
      .ser_tx_data            (ser_tx_data[40*k +: 40]),
      .ser_rx_data            (ser_rx_data[40*k +: 40]),
      .access_start           (lane_start[k]),
      .access_write           (access_write),
      .access_index           (access_index),
      .access_wdata           (access_wdata),
      .access_done            (lane_done[k]),
      .access_rdata           (lane_rdata[32*k +: 32]),
      .irq_request            (lane_irq[k]),
      .storage_wake           (lane_storage_wake[k])
    );
  end

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
