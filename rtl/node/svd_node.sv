// -----------------------------------------------------------------------------
// svd_node.sv : node partition of the subspace tracker
// -----------------------------------------------------------------------------
module svd_node #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   node_index,

  // Upstream side
  input  logic         reduce_in_valid,
  input  logic         reduce_in_kind,
  input  logic [127:0] reduce_in_data,
  output logic         bcast_out_valid,
  output logic [1:0]   bcast_out_kind,
  output logic [127:0] bcast_out_data,

  // Downstream side
  output logic         reduce_out_valid,
  output logic         reduce_out_kind,
  output logic [127:0] reduce_out_data,
  input  logic         bcast_in_valid,
  input  logic [1:0]   bcast_in_kind,
  input  logic [127:0] bcast_in_data,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = 2'b00;

endmodule
