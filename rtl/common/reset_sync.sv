// -----------------------------------------------------------------------------
// reset_sync.sv : asynchronous-assert reset synchronizer
// -----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Set pins force both stages low at once. The kit has no flop with an
  // asynchronous reset and a true output, so the stages are inverting.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (reset_in_n),
    .RESETN (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (~stage1_n),
    .SETN   (reset_in_n),
    .RESETN (1'b1),
    .QN     (stage2_n)
  );

  // Scan bypass
  assign reset_out_n = test_mode ? reset_in_n : stage2_n;

endmodule
