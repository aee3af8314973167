// -----------------------------------------------------------------------------
// ortho_start_select.sv : accumulator start value and result shift
// -----------------------------------------------------------------------------
module ortho_start_select
  import ortho_pkg::*;
(
  input  logic [2:0]       kind,
  input  logic [1:0]       index,
  input  logic [3:0][16:0] gram_diagonal,
  input  logic [2:0][35:0] gram_upper,
  input  logic [3:0][2:0]  pivot_shift,
  input  logic [4:0]       gram_shift,
  output logic [40:0]      start_real,
  output logic [40:0]      start_imag,
  output logic [4:0]       start_shift
);

  logic [35:0] upper;
  logic [18:0] upper_negated;
  logic [2:0]  shift;
  logic [40:0] rounding;

  assign upper         = gram_upper[index];
  assign upper_negated = -{upper[35], upper[35:18]};
  assign shift         = pivot_shift[index];

  // Rounding constant 2^(14 - k)
  always_comb begin
    case (shift)
      3'd0:    rounding = 41'd16384;
      3'd1:    rounding = 41'd8192;
      3'd2:    rounding = 41'd4096;
      3'd3:    rounding = 41'd2048;
      3'd4:    rounding = 41'd1024;
      default: rounding = 41'd512;
    endcase
  end

  // Start value
  always_comb begin
    case (kind)
      START_PIVOT: begin
        start_real = {7'd0, gram_diagonal[index], 17'd0};
        start_imag = 41'd0;
      end
      START_NUMERATOR: begin
        start_real = {{6{upper[17]}}, upper[17:0], 17'h10000};
        start_imag = {{5{upper_negated[18]}}, upper_negated, 17'h10000};
      end
      START_HALF: begin
        start_real = 41'h10000;
        start_imag = 41'h10000;
      end
      START_LOWER: begin
        start_real = rounding;
        start_imag = rounding;
      end
      START_INVERSE: begin
        start_real = rounding - 41'd1;
        start_imag = rounding - 41'd1;
      end
      default: begin
        start_real = 41'd0;
        start_imag = 41'd0;
      end
    endcase
  end

  // Result shift
  always_comb begin
    case (kind)
      START_ZERO:      start_shift = gram_shift;
      START_NUMERATOR: start_shift = 5'd17;
      START_HALF:      start_shift = 5'd17;
      START_LOWER:     start_shift = 5'd15 - {2'd0, shift};
      START_INVERSE:   start_shift = 5'd15 - {2'd0, shift};
      default:         start_shift = 5'd0;
    endcase
  end

endmodule
