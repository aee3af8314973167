// -----------------------------------------------------------------------------
// node_basis_store.sv : basis SRAMs with phase C write-back
// -----------------------------------------------------------------------------
module node_basis_store #(
  parameter int LANES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Row reads for the operands or the readout
  input  logic                read,
  input  logic                read_readout,
  input  logic [7:0]          read_address,

  // Phase C results
  input  logic [4:0]          writeback_group,
  input  logic                factor_latch,
  input  logic [4:0]          writeback_shift,
  input  logic [3:0]          deficient_mask,
  input  logic [2:0]          restart_offset,
  input  logic                chain_valid,
  input  logic [2:0]          chain_row,
  input  logic [1:0]          chain_q,
  input  logic [LANES*80-1:0] accumulators,

  // Loaded rows
  output logic                load_valid,
  output logic [2:0]          load_row,
  output logic [63:0]         load_word0,
  output logic [63:0]         load_word1,
  output logic                readout_valid,
  output logic [127:0]        readout_data,

  // Written words
  output logic                writeback_valid,
  output logic                writeback_select,
  output logic [2:0]          writeback_row,
  output logic [63:0]         writeback_word
);

  // Write-back placed beside the macros
  basis_writeback #(
    .LANES (LANES)
  ) u_writeback (
    .clk          (clk),
    .rst_n        (rst_n),
    .factor_latch (factor_latch),
    .shift_in     (writeback_shift),
    .deficient_in (deficient_mask),
    .restart_in   (restart_offset),
    .chain_valid  (chain_valid),
    .chain_row    (chain_row),
    .chain_q      (chain_q),
    .accumulators (accumulators),
    .word_valid   (writeback_valid),
    .word_select  (writeback_select),
    .word_row     (writeback_row),
    .word         (writeback_word)
  );

  // Port controls, SRAM p holds columns 2p and 2p+1. Operand loads end before
  // the first write-back word and the readout starts after the last, so a read
  // and a write never meet on one port.
  logic [1:0] sram_write;
  logic [1:0] sram_enable;
  logic [7:0] write_address;
  logic [7:0] sram_address [2];

  assign write_address = {writeback_group, writeback_row};

  for (genvar pair = 0; pair < 2; pair++) begin : g_port
    assign sram_write[pair]   = writeback_valid & (writeback_select == 1'(pair));
    assign sram_enable[pair]  = sram_write[pair] | read;
    assign sram_address[pair] = sram_write[pair] ? write_address : read_address;
  end

  // Macros
  logic [63:0] read_data [2];

  sram_256x64 u_basis_ram_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (writeback_word),
    .read_data  (read_data[0])
  );

  sram_256x64 u_basis_ram_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (writeback_word),
    .read_data  (read_data[1])
  );

  // Read tags
  logic       read_pending;
  logic       pending_readout;
  logic [2:0] pending_row;
  logic       captured_valid;
  logic       captured_readout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      read_pending   <= read;
      captured_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    pending_readout  <= read_readout;
    pending_row      <= read_address[2:0];
    captured_readout <= pending_readout;
    load_row         <= pending_row;
  end

  // Output registers
  logic        capture_clk;
  logic [63:0] captured [2];

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured[0] <= read_data[0];
    captured[1] <= read_data[1];
  end

  assign load_valid    = captured_valid & ~captured_readout;
  assign load_word0    = captured[0];
  assign load_word1    = captured[1];
  assign readout_valid = captured_valid & captured_readout;
  assign readout_data  = {captured[1], captured[0]};

endmodule
