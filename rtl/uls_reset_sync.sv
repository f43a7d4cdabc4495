// Reset synchronizer: asserts and releases on the second edge after the input
module uls_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Every register of the domain takes its synchronous reset from stage2, so all of them enter
  // and leave reset on the same edge. The ports are gated by the raw pin instead, which gives
  // the assertion at once. A reset lasts at least three cycles of its clock.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
