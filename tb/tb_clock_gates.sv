// The checks read the root clock gate enables of each lane inside a818_xcvr: the dut itself at three lanes, and its
// instance u_xcvr in a818_xcvr4 at four. The lane count is the bench's (tb_pkg.sv).
`ifndef A818_LANES
`define A818_LANES 3
`endif
`define A818_TB_GATES_XCVR_3 a818_tb.dut
`define A818_TB_GATES_XCVR_4 a818_tb.dut.u_xcvr
`define A818_TB_GATES_XCVR_OF(lanes) `A818_TB_GATES_XCVR_``lanes
`define A818_TB_GATES_XCVR `A818_TB_GATES_XCVR_OF(`A818_LANES)

import tb_pkg::*;

module tb_clock_gates (
  input logic             core_clk,
  input logic             link_clk,
  input logic             armed,
  input logic [LANES-1:0] stopped
);

  int core_samples;
  int link_samples;
  int failures;

  // the first failures of each lane are reported, the rest counted
  function automatic void gate_failure(int lane, string message);
    failures++;
    if (failures <= 4 * LANES) fail($sformatf("clock gates lane %0d: %s", lane, message));
  endfunction

  initial begin
    core_samples = 0;
    link_samples = 0;
    failures = 0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wire tx_core = `A818_TB_GATES_XCVR.u_lane[lane].u_lane.tx_core_running;
    wire rx_core = `A818_TB_GATES_XCVR.u_lane[lane].u_lane.rx_core_running;
    wire tx_link = `A818_TB_GATES_XCVR.u_lane[lane].u_lane.tx_link_running;

    // the enables are flops on the free-running branches, so they are sampled between edges
    always @(negedge core_clk) begin
      if (armed && stopped[lane]) begin
        core_samples++;
        if (tx_core !== 1'b0 || rx_core !== 1'b0)
          gate_failure(lane, $sformatf("core_clk gate enables TX %b RX %b where the trees stop", tx_core, rx_core));
      end
    end

    always @(negedge link_clk) begin
      if (armed && stopped[lane]) begin
        link_samples++;
        if (tx_link !== 1'b0) gate_failure(lane, $sformatf("TX link_clk gate enable %b where the tree stops", tx_link));
      end
    end
  end

  function automatic void report();
    $display("clock gates: %0d core_clk and %0d link_clk lane samples where the trees stop, %0d failures", core_samples,
             link_samples, failures);
    if (failures > 4 * LANES) fail($sformatf("clock gates: %0d failures in all", failures));
    if (core_samples == 0 || link_samples == 0) fail("clock gates: no sample where the trees stop");
  endfunction

endmodule
