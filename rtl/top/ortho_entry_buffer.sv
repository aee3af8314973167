// -----------------------------------------------------------------------------
// ortho_entry_buffer.sv : summed Z entries of one group
// -----------------------------------------------------------------------------
module ortho_entry_buffer (
  input  logic         clk,
  input  logic         scan_en,

  // Beat write
  input  logic         write,
  input  logic [3:0]   write_beat,
  input  logic [127:0] write_data,
  input  logic [4:0]   write_group,

  // Row read for the Gram passes
  input  logic         row_read,
  input  logic [2:0]   row_index,
  output logic [255:0] row,

  // Entry read for the echo
  input  logic [4:0]   echo_entry,
  output logic [63:0]  echo_data,
  output logic [4:0]   echo_group
);

  logic [127:0] beats [16];
  logic [4:0]   groups [16];
  logic         row_clk;

  // Beat slots
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] slot_data;
    logic [4:0]   slot_group;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_beat == 4'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data  <= write_data;
      slot_group <= write_group;
    end

    assign beats[slot]  = slot_data;
    assign groups[slot] = slot_group;
  end

  // Row register
  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_read),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= {beats[{row_index, 1'b1}], beats[{row_index, 1'b0}]};
  end

  // Echo entry, registered by the user
  assign echo_data  = echo_entry[0] ? beats[echo_entry[4:1]][127:64] : beats[echo_entry[4:1]][63:0];
  assign echo_group = groups[echo_entry[4:1]];

endmodule
