// -----------------------------------------------------------------------------
// ortho_entry_buffer.sv : summed Z entries of one group
// -----------------------------------------------------------------------------
module ortho_entry_buffer (
  input  logic         clk,
  input  logic         scan_en,

  // Beat write
  input  logic         write,
  input  logic         write_odd,
  input  logic [127:0] write_data,

  // Row read for the Gram passes
  input  logic         row_read,
  output logic [255:0] row
);

  // Even and odd beats fill two chains of eight slots, so slot 0 of the two
  // chains holds buffer row 0 after the last beat. A row read rotates both
  // chains by one slot, and every Gram pass reads all eight rows, which brings
  // row 0 back to slot 0. The next group's first beat comes after the last
  // pass, so a write never meets a rotation.
  for (genvar chain = 0; chain < 2; chain++) begin : g_chain
    logic              chain_write;
    logic              chain_clk;
    logic [7:0][127:0] slots;

    assign chain_write = write && write_odd == 1'(chain);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (chain_write || row_read),
      .scan_en   (scan_en),
      .gated_clk (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      slots[6:0] <= slots[7:1];
      slots[7]   <= chain_write ? write_data : slots[0];
    end

    assign row[128*chain+127:128*chain] = slots[0];
  end

endmodule
