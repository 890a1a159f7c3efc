module crossing_reset #(
  parameter int CLEAR_DELAY = 1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic isolate,
  output logic rst_out_n
);

  logic                   stage1;
  logic                   stage2;
  logic [CLEAR_DELAY-1:0] delay;
  logic                   isolate_reg;
  logic                   clear_n;

  // The side isolates first and clears CLEAR_DELAY cycles later, by which time the
  // other side of the crossing has isolated too. Both end together on release.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
    delay[0] <= stage2;
    for (int i = 1; i < CLEAR_DELAY; i++) begin
      delay[i] <= delay[i - 1];
    end
    isolate_reg <= !stage2;
    clear_n <= stage2 || delay[CLEAR_DELAY-1];
  end

  // scan controls the reset pin directly
  assign isolate = !test_mode && isolate_reg;
  assign rst_out_n = test_mode ? rst_in_n : clear_n;

endmodule
