module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic              stage1;
  logic [STAGES-1:1] later;

  // Assertion is synchronized too, so that no register of a running domain changes
  // between two edges of its own clock. Every clock runs while a reset is asserted.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    later[1] <= stage1;
    for (int i = 2; i < STAGES; i++) begin
      later[i] <= later[i - 1];
    end
  end

  // scan controls the reset pin directly
  assign rst_out_n = test_mode ? rst_in_n : later[STAGES-1];

endmodule
