// -----------------------------------------------------------------------------
// ortho_cmac.sv : complex multiply-accumulate unit of the orthonormalizer
// -----------------------------------------------------------------------------
module ortho_cmac
  import ortho_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Issue
  input  logic                 issue_valid,
  input  logic [1:0]           issue_mode,
  input  logic                 issue_negate,
  input  logic                 issue_first,
  input  logic                 issue_last,
  input  logic [TAG_WIDTH-1:0] issue_tag,
  input  logic [35:0]          issue_a,
  input  logic [35:0]          issue_b,

  // Start value and result shift, looked up one stage ahead of the accumulate
  output logic [2:0]           start_kind,
  output logic [1:0]           start_index,
  input  logic [40:0]          start_real,
  input  logic [40:0]          start_imag,
  input  logic [4:0]           start_shift,

  // Accumulator and rounded result
  output logic [40:0]          sum_real,
  output logic [40:0]          sum_imag,
  output logic                 result_valid,
  output logic [7:0]           result_tag,
  output logic [35:0]          result
);

  logic                 operand_clk;
  logic                 accumulate_clk;

  logic [3:0]           issue_signs;
  logic                 square_mode;

  logic                 operand_valid;
  logic [17:0]          operand_x [4];
  logic [17:0]          operand_y [4];
  logic [3:0]           operand_signs;
  logic                 operand_first;
  logic                 operand_last;
  logic [TAG_WIDTH-1:0] operand_tag;

  logic                 partial_valid;
  logic signed [26:0]   partial_high [4];
  logic signed [26:0]   partial_low [4];
  logic [3:0]           partial_signs;
  logic                 partial_first;
  logic                 partial_last;
  logic [TAG_WIDTH-1:0] partial_tag;

  logic signed [36:0]   term_high [4];
  logic signed [36:0]   term_low [4];
  logic signed [36:0]   sum_real_next;
  logic signed [36:0]   sum_imag_next;
  logic [2:0]           carry_real;
  logic [2:0]           carry_imag;

  logic                 product_valid;
  logic signed [36:0]   product_real;
  logic signed [36:0]   product_imag;
  logic                 product_first;
  logic                 product_last;
  logic [7:0]           product_tag;
  logic [40:0]          product_start_real;
  logic [40:0]          product_start_imag;
  logic [4:0]           product_shift;

  logic [40:0]          base_real;
  logic [40:0]          base_imag;
  logic [4:0]           result_shift;
  logic signed [40:0]   shifted_real;
  logic signed [40:0]   shifted_imag;

  // Product signs, negative where set: real = m0 + m1, imaginary = m2 + m3
  always_comb begin
    case (issue_mode)
      MODE_CONJ_A: issue_signs = 4'b1000;
      MODE_CONJ_B: issue_signs = 4'b0100;
      MODE_PLAIN:  issue_signs = 4'b0010;
      default:     issue_signs = 4'b0000;
    endcase
  end

  // Two squares a x a and b x b share the unit on the Gram diagonal
  assign square_mode = issue_mode == MODE_SQUARE;

  // Operand registers
  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_x[0]  <= issue_a[17:0];
    operand_y[0]  <= square_mode ? issue_a[17:0] : issue_b[17:0];
    operand_x[1]  <= issue_a[35:18];
    operand_y[1]  <= square_mode ? issue_a[35:18] : issue_b[35:18];
    operand_x[2]  <= square_mode ? issue_b[17:0] : issue_a[17:0];
    operand_y[2]  <= square_mode ? issue_b[17:0] : issue_b[35:18];
    operand_x[3]  <= square_mode ? issue_b[35:18] : issue_a[35:18];
    operand_y[3]  <= square_mode ? issue_b[35:18] : issue_b[17:0];
    operand_signs <= issue_signs ^ {4{issue_negate}};
    operand_first <= issue_first;
    operand_last  <= issue_last;
    operand_tag   <= issue_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      result_valid  <= product_valid & product_last;
    end
  end

  // Partial products of 9-bit halves
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      partial_high[index] <= $signed(operand_x[index][17:9]) * $signed(operand_y[index]);
      partial_low[index]  <= $signed({1'b0, operand_x[index][8:0]}) * $signed(operand_y[index]);
    end
    partial_signs <= operand_signs;
    partial_first <= operand_first;
    partial_last  <= operand_last;
    partial_tag   <= operand_tag;
  end

  // Signed sum of the four products
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      term_high[index] = ({{1{partial_high[index][26]}}, partial_high[index], 9'd0}) ^ {37{partial_signs[index]}};
      term_low[index]  = ({{10{partial_low[index][26]}}, partial_low[index]}) ^ {37{partial_signs[index]}};
    end
  end

  assign carry_real    = {1'b0, partial_signs[0], 1'b0} + {1'b0, partial_signs[1], 1'b0};
  assign carry_imag    = {1'b0, partial_signs[2], 1'b0} + {1'b0, partial_signs[3], 1'b0};
  assign sum_real_next = term_high[0] + term_low[0] + term_high[1] + term_low[1] + {34'd0, carry_real};
  assign sum_imag_next = term_high[2] + term_low[2] + term_high[3] + term_low[3] + {34'd0, carry_imag};

  assign start_kind  = partial_tag[10:8];
  assign start_index = partial_tag[7:6];

  always_ff @(posedge clk) begin
    product_real       <= sum_real_next;
    product_imag       <= sum_imag_next;
    product_first      <= partial_first;
    product_last       <= partial_last;
    product_tag        <= partial_tag[7:0];
    product_start_real <= start_real;
    product_start_imag <= start_imag;
    product_shift      <= start_shift;
  end

  // Accumulate
  assign base_real = product_first ? product_start_real : sum_real;
  assign base_imag = product_first ? product_start_imag : sum_imag;

  clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    sum_real <= base_real + {{4{product_real[36]}}, product_real};
    sum_imag <= base_imag + {{4{product_imag[36]}}, product_imag};
  end

  always_ff @(posedge clk) begin
    result_tag   <= product_tag;
    result_shift <= product_shift;
  end

  // Round and saturate
  assign shifted_real = $signed(sum_real) >>> result_shift;
  assign shifted_imag = $signed(sum_imag) >>> result_shift;

  assign result[17:0]  = saturate(shifted_real);
  assign result[35:18] = saturate(shifted_imag);

  function automatic logic [17:0] saturate(input logic signed [40:0] value);
    logic high;
    logic low;
    high = !value[40] && (value[39:17] != 23'd0);
    low  = value[40] && (value[39:17] != {23{1'b1}});
    if (high) begin
      return 18'h1FFFF;
    end
    if (low) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

endmodule
