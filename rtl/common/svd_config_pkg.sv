// -----------------------------------------------------------------------------
// svd_config_pkg.sv : sizing shared by the node and the top
// -----------------------------------------------------------------------------
package svd_config_pkg;

  // Complex multiply-accumulate lanes per node, 1 or 2
  localparam int LANES = 1;

endpackage
