// -----------------------------------------------------------------------------
// ortho_register_file.sv : factor working registers and derived scales
// -----------------------------------------------------------------------------
module ortho_register_file
  import ortho_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,

  // CMAC results
  input  logic             result_valid,
  input  logic [5:0]       result_destination,
  input  logic [35:0]      result,
  input  logic [38:0]      sum_real,
  input  logic [38:0]      sum_imag,

  // Pivot test and roots
  input  logic             classify_valid,
  input  logic [1:0]       classify_column,
  input  logic             classify_deficient,
  input  logic [2:0]       classify_shift,
  input  logic             root_valid,
  input  logic [1:0]       root_column,
  input  logic [15:0]      root_value,

  // Registers
  output logic [5:0][35:0] gram,
  output logic [5:0][35:0] lower,
  output logic [5:0][35:0] inverse,
  output logic [2:0][15:0] root,
  output logic [3:0][16:0] gram_diagonal,
  output logic [3:0][2:0]  pivot_shift,
  output logic [3:0]       deficient,

  // Derived scales
  output logic [4:0]       gram_shift,
  output logic [3:0][15:0] diagonal,
  output logic [4:0]       write_shift
);

  localparam int WORD_COUNT = 18;

  logic [3:0][15:0]            roots;
  logic [WORD_COUNT-1:0][35:0] words;
  logic [1:0][38:0]            diagonal_pair [2];
  logic [4:0]                  diagonal_bits;
  logic [2:0]                  shared_shift;
  logic [2:0]                  shared_shift_next;

  // Complex words
  for (genvar word = 0; word < WORD_COUNT; word++) begin : g_word
    localparam logic [5:0] NUMBER = REG_GO10 + 6'(word);

    logic        word_clk;
    logic [35:0] word_data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (result_valid && result_destination == NUMBER),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= result;
    end

    assign words[word] = word_data;
  end

  assign gram      = words[5:0];
  assign lower     = words[11:6];
  assign inverse   = words[17:12];

  // Raw Gram diagonal, two entries from each squaring pass
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    localparam logic [5:0] NUMBER = pair == 0 ? REG_DIAG01 : REG_DIAG23;

    logic        pair_clk;
    logic [38:0] pair_real;
    logic [38:0] pair_imag;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (result_valid && result_destination == NUMBER),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_real <= sum_real;
      pair_imag <= sum_imag;
    end

    assign diagonal_pair[pair] = {pair_imag, pair_real};
  end

  // Roots
  for (genvar column = 0; column < 4; column++) begin : g_root
    logic        root_clk;
    logic [15:0] root_data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (root_valid && root_column == 2'(column)),
      .scan_en   (scan_en),
      .gated_clk (root_clk)
    );

    always_ff @(posedge root_clk) begin
      root_data <= root_value;
    end

    assign roots[column] = root_data;
  end

  assign root = roots[2:0];

  // Pivot shifts and deficient columns
  always_ff @(posedge clk) begin
    if (classify_valid) begin
      pivot_shift[classify_column] <= classify_shift;
      deficient[classify_column]   <= classify_deficient;
    end
  end

  // Gram shift, odd and at least 17
  assign diagonal_bits = diagonal_pair[0][0][38:34] | diagonal_pair[0][1][38:34] | diagonal_pair[1][0][38:34] | diagonal_pair[1][1][38:34];

  always_ff @(posedge clk) begin
    if (diagonal_bits[4]) begin
      gram_shift <= 5'd23;
    end else if (diagonal_bits[3:2] != 2'd0) begin
      gram_shift <= 5'd21;
    end else if (diagonal_bits[1:0] != 2'd0) begin
      gram_shift <= 5'd19;
    end else begin
      gram_shift <= 5'd17;
    end
  end

  // Shifted Gram diagonal
  for (genvar column = 0; column < 4; column++) begin : g_diagonal
    logic [38:17] raw;

    assign raw = diagonal_pair[column / 2][column % 2][38:17];

    always_ff @(posedge clk) begin
      case (gram_shift)
        5'd17:   gram_diagonal[column] <= raw[33:17];
        5'd19:   gram_diagonal[column] <= raw[35:19];
        5'd21:   gram_diagonal[column] <= raw[37:21];
        default: gram_diagonal[column] <= {1'b0, raw[38:23]};
      endcase
    end
  end

  // Shared factor exponent over the columns that are not deficient
  always_comb begin
    shared_shift_next = 3'd0;
    for (int column = 0; column < 4; column++) begin
      if (!deficient[column] && pivot_shift[column] > shared_shift_next) begin
        shared_shift_next = pivot_shift[column];
      end
    end
  end

  always_ff @(posedge clk) begin
    shared_shift <= shared_shift_next;
    write_shift  <= 5'd17 + {1'b0, gram_shift[4:1]} - 5'd8 - {2'd0, shared_shift};
  end

  // Factor diagonal
  for (genvar column = 0; column < 4; column++) begin : g_factor_diagonal
    always_ff @(posedge clk) begin
      diagonal[column] <= roots[column] >> (shared_shift - pivot_shift[column]);
    end
  end

endmodule
