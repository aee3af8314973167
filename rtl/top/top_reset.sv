// -----------------------------------------------------------------------------
// top_reset.sv : core reset synchronizer and fan-out register
// -----------------------------------------------------------------------------
module top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n,
  output logic core_rst_n
);

  // Synchronizer
  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (sync_rst_n)
  );

  // One register drives every node, so all leave reset in the same cycle
  always_ff @(posedge clk) begin
    core_rst_n <= sync_rst_n;
  end

endmodule
