// -----------------------------------------------------------------------------
// sram_256x64.sv : 256x64 single-port SRAM wrapper
// -----------------------------------------------------------------------------
module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Scan shift must not disturb the array
  logic chip_enable;
  logic write_enable;

  assign chip_enable  = enable & ~scan_en;
  assign write_enable = write & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
