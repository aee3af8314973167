// -----------------------------------------------------------------------------
// svd_top.sv : subspace-iteration SVD tracker
// -----------------------------------------------------------------------------
module svd_top #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // Channel input
  input  logic         chan_valid,
  output logic         chan_ready,
  input  logic [127:0] chan_data,

  // Basis output
  output logic         basis_valid,
  input  logic         basis_ready,
  output logic [127:0] basis_data,
  output logic         basis_first,
  output logic [4:0]   basis_group,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

endmodule
