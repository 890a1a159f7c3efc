module csr_bridge #(
  parameter int LANES = 4
) (
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  scan_en,
  input  logic                  csr_req,
  input  logic                  csr_we,
  input  logic [11:0]           csr_addr,
  input  logic [31:0]           csr_wdata,
  output logic                  csr_ack,
  output logic [31:0]           csr_rdata,
  output logic                  csr_irq,
  output logic                  reg_gclk,
  output logic [LANES-1:0]      lane_start,
  output logic                  access_write,
  output logic [6:0]            access_index,
  output logic [31:0]           access_wdata,
  input  logic [LANES-1:0]      lane_done,
  input  logic [32*LANES-1:0]   lane_rdata,
  input  logic [LANES-1:0]      lane_irq,
  input  logic [LANES-1:0]      lane_storage_wake
);

  localparam logic [31:0] BLOCK_ID = 32'h0818_0100;
  localparam logic [6:0] ID_INDEX = 7'd0;
  localparam logic [6:0] LANE_COUNT_INDEX = 7'd1;
  localparam logic [6:0] IRQ_LANES_INDEX = 7'd2;
  localparam logic [6:0] SCRATCH_INDEX = 7'd3;

  logic             request;
  logic [11:2]      address;
  logic             busy;
  logic             start;
  logic [2:0]       window;
  logic             global_hit;
  logic [LANES-1:0] lane_hit;
  logic             global_start;
  logic             empty_start;
  logic             storage_enable;
  logic [31:0]      scratch;
  logic [31:0]      global_data;
  logic             done;
  logic [31:0]      read_data;

  // port registers
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      access_write <= 1'b0;
      address <= 10'd0;
      access_wdata <= 32'd0;
    end else begin
      request <= csr_req;
      access_write <= csr_we;
      address <= csr_addr[11:2];
      access_wdata <= csr_wdata;
    end
  end

  // window decode
  assign window = address[11:9];
  assign global_hit = window == 3'd0;
  assign access_index = address[8:2];
  assign start = request && !busy && !csr_ack;

  for (genvar k = 0; k < LANES; k++) begin : g_lane_hit
    assign lane_hit[k] = window == 3'(k + 1);
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      busy <= 1'b0;
      lane_start <= '0;
      global_start <= 1'b0;
      empty_start <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      lane_start <= start ? lane_hit : '0;
      global_start <= start && global_hit;
      empty_start <= start && !global_hit && lane_hit == '0;
    end
  end

  // register storage clock
  // Register storage is written only during an access or by a queued commit, so its
  // branch of reg_clk runs only then.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      storage_enable <= 1'b0;
    end else begin
      storage_enable <= request || (|lane_storage_wake);
    end
  end

  clock_gate u_storage_gate (
    .clk       (reg_clk),
    .enable    (storage_enable),
    .scan_en   (scan_en),
    .gated_clk (reg_gclk)
  );

  // global registers
  always_ff @(posedge reg_gclk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      scratch <= 32'd0;
    end else if (global_start && access_write && address[8:2] == SCRATCH_INDEX) begin
      scratch <= access_wdata;
    end
  end

  always_comb begin
    case (address[8:2])
      ID_INDEX: global_data = BLOCK_ID;
      LANE_COUNT_INDEX: global_data = 32'(LANES);
      IRQ_LANES_INDEX: global_data = 32'(lane_irq);
      SCRATCH_INDEX: global_data = scratch;
      default: global_data = 32'd0;
    endcase
  end

  // read data and acknowledge
  always_comb begin
    read_data = global_start ? global_data : 32'd0;
    for (int k = 0; k < LANES; k++) begin
      read_data = read_data | (lane_done[k] ? lane_rdata[32*k +: 32] : 32'd0);
    end
  end

  assign done = global_start || empty_start || (|lane_done);

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= 32'd0;
    end else if (!request) begin
      csr_ack <= 1'b0;
      csr_rdata <= 32'd0;
    end else if (done) begin
      csr_ack <= 1'b1;
      csr_rdata <= access_write ? 32'd0 : read_data;
    end
  end

  // interrupt, on the free branch
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      csr_irq <= 1'b0;
    end else begin
      csr_irq <= |lane_irq;
    end
  end

endmodule
