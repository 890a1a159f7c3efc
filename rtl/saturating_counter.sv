module saturating_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {{(17 - STEP_WIDTH){1'b0}}, step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
