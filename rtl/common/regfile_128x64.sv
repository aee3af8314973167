// -----------------------------------------------------------------------------
// regfile_128x64.sv : 128x64 one-read one-write register file wrapper
// -----------------------------------------------------------------------------
module regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic read_enable;
  logic write_enable;

  assign read_enable  = read & ~scan_en;
  assign write_enable = write & ~scan_en;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
