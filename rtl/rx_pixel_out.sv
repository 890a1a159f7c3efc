module rx_pixel_out #(
  parameter int OUTPUT_DELAY = 11
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        running,
  input  logic        beat,
  input  logic        active,
  input  logic        hsync,
  input  logic        vsync,
  input  logic        frame_first,
  input  logic        line_last,

  input  logic [47:0] beat_data,
  input  logic        beat_show,

  output logic        m_pix_tvalid,
  input  logic        m_pix_tready,
  output logic [47:0] m_pix_tdata,
  output logic        m_pix_tuser,
  output logic        m_pix_tlast,
  output logic        m_pix_hsync,
  output logic        m_pix_vsync,
  output logic        m_pix_de,

  output logic        out_drop,
  output logic        busy
);

  // timing flags wait for the beat data, which comes through the line buffer read
  logic [6:0] flags [OUTPUT_DELAY];
  logic [6:0] delayed;
  logic       delayed_running;
  logic       delayed_beat;
  logic       delayed_active;
  logic       tready_port;
  logic       offered;
  logic       pipe_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < OUTPUT_DELAY; i++) begin
        flags[i] <= '0;
      end
    end else begin
      flags[0] <= {running, beat & running, active, hsync, vsync, frame_first, line_last};
      for (int i = 1; i < OUTPUT_DELAY; i++) begin
        flags[i] <= flags[i - 1];
      end
    end
  end

  assign delayed = flags[OUTPUT_DELAY - 1];
  assign delayed_running = delayed[6];
  assign delayed_beat = delayed[5];
  assign delayed_active = delayed[4];

  // output registers, changed only in beat cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_pix_tvalid <= 1'b0;
      m_pix_tdata <= '0;
      m_pix_tuser <= 1'b0;
      m_pix_tlast <= 1'b0;
      m_pix_hsync <= 1'b0;
      m_pix_vsync <= 1'b0;
      m_pix_de <= 1'b0;
    end else if (!delayed_running) begin
      m_pix_tvalid <= 1'b0;
      m_pix_tdata <= '0;
      m_pix_tuser <= 1'b0;
      m_pix_tlast <= 1'b0;
      m_pix_hsync <= 1'b0;
      m_pix_vsync <= 1'b0;
      m_pix_de <= 1'b0;
    end else if (delayed_beat) begin
      m_pix_tvalid <= delayed_active;
      m_pix_tdata <= (delayed_active & beat_show) ? beat_data : 48'd0;
      m_pix_tuser <= delayed[1] & delayed_active;
      m_pix_tlast <= delayed[0] & delayed_active;
      m_pix_hsync <= delayed[3];
      m_pix_vsync <= delayed[2];
      m_pix_de <= delayed_active;
    end else begin
      m_pix_tvalid <= 1'b0;
      m_pix_tuser <= 1'b0;
      m_pix_tlast <= 1'b0;
    end
  end

  // a beat not taken in its own cycle is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready_port <= 1'b0;
      offered <= 1'b0;
      out_drop <= 1'b0;
    end else begin
      tready_port <= m_pix_tready;
      offered <= m_pix_tvalid;
      out_drop <= offered & !tready_port;
    end
  end

  always_comb begin
    pipe_running = 1'b0;
    for (int i = 0; i < OUTPUT_DELAY; i++) begin
      pipe_running = pipe_running | flags[i][6];
    end
  end

  assign busy = pipe_running | m_pix_tvalid | m_pix_hsync | m_pix_vsync | m_pix_de | offered;

endmodule
