// -----------------------------------------------------------------------------
// basis_writeback.sv : phase C results to basis words
// -----------------------------------------------------------------------------
module basis_writeback #(
  parameter int LANES = 1
) (
  input  logic                clk,
  input  logic                rst_n,

  // Factor of the group
  input  logic                factor_latch,
  input  logic [4:0]          shift_in,
  input  logic [3:0]          deficient_in,
  input  logic [2:0]          restart_in,

  // Finished chains
  input  logic                chain_valid,
  input  logic [2:0]          chain_row,
  input  logic [1:0]          chain_q,
  input  logic [LANES*80-1:0] accumulators,

  // Basis word
  output logic                word_valid,
  output logic                word_select,
  output logic [2:0]          word_row,
  output logic [63:0]         word
);

  logic [4:0] shift;
  logic [3:0] deficient;
  logic [2:0] restart;

  always_ff @(posedge clk) begin
    if (factor_latch) begin
      shift     <= shift_in;
      deficient <= deficient_in;
      restart   <= restart_in;
    end
  end

  // Truncated entries. A deficient column j restarts from the unit vector of
  // row (j + restart) mod 8, which the factor moves on at every restart.
  logic [LANES*32-1:0] entries;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]         column;
    logic signed [39:0] total_real;
    logic signed [39:0] total_imag;
    logic [15:0]        shifted_real;
    logic [15:0]        shifted_imag;

    assign column       = 2'(chain_q * LANES + lane);
    assign total_real   = accumulators[80*lane +: 40];
    assign total_imag   = accumulators[80*lane + 40 +: 40];
    assign shifted_real = 16'(total_real >>> shift);
    assign shifted_imag = 16'(total_imag >>> shift);

    always_comb begin
      if (!deficient[column]) begin
        entries[32*lane +: 32] = {shifted_imag, shifted_real};
      end else if (chain_row == 3'(column) + restart) begin
        entries[32*lane +: 32] = 32'h0000_7FFF;
      end else begin
        entries[32*lane +: 32] = 32'd0;
      end
    end
  end

  // Column pairs of one row form a word
  logic        pair_done;
  logic        pair_select;
  logic [63:0] pair_word;

  if (LANES == 2) begin : g_two_lanes
    assign pair_done   = chain_valid;
    assign pair_select = chain_q[0];
    assign pair_word   = entries;
  end else begin : g_one_lane
    logic [31:0] even_entry;

    always_ff @(posedge clk) begin
      if (chain_valid & ~chain_q[0]) begin
        even_entry <= entries;
      end
    end

    assign pair_done   = chain_valid & chain_q[0];
    assign pair_select = chain_q[1];
    assign pair_word   = {entries, even_entry};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pair_done;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_done) begin
      word_select <= pair_select;
      word_row    <= chain_row;
      word        <= pair_word;
    end
  end

endmodule
