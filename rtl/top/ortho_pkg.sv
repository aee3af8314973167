// -----------------------------------------------------------------------------
// ortho_pkg.sv : register numbers and start kinds of the orthonormalizer
// -----------------------------------------------------------------------------
package ortho_pkg;

  // Register numbers
  localparam logic [5:0] REG_ZS0    = 6'd1;
  localparam logic [5:0] REG_ZS1    = 6'd2;
  localparam logic [5:0] REG_ZS2    = 6'd3;
  localparam logic [5:0] REG_ZS3    = 6'd4;
  localparam logic [5:0] REG_GO10   = 6'd5;
  localparam logic [5:0] REG_GO20   = 6'd6;
  localparam logic [5:0] REG_GO30   = 6'd7;
  localparam logic [5:0] REG_GO21   = 6'd8;
  localparam logic [5:0] REG_GO31   = 6'd9;
  localparam logic [5:0] REG_GO32   = 6'd10;
  localparam logic [5:0] REG_L10    = 6'd11;
  localparam logic [5:0] REG_L20    = 6'd12;
  localparam logic [5:0] REG_L30    = 6'd13;
  localparam logic [5:0] REG_L21    = 6'd14;
  localparam logic [5:0] REG_L31    = 6'd15;
  localparam logic [5:0] REG_L32    = 6'd16;
  localparam logic [5:0] REG_FO01   = 6'd17;
  localparam logic [5:0] REG_FO02   = 6'd18;
  localparam logic [5:0] REG_FO03   = 6'd19;
  localparam logic [5:0] REG_FO12   = 6'd20;
  localparam logic [5:0] REG_FO13   = 6'd21;
  localparam logic [5:0] REG_FO23   = 6'd22;
  localparam logic [5:0] REG_RM0    = 6'd23;
  localparam logic [5:0] REG_RM1    = 6'd24;
  localparam logic [5:0] REG_RM2    = 6'd25;
  localparam logic [5:0] REG_FD1    = 6'd26;
  localparam logic [5:0] REG_FD2    = 6'd27;
  localparam logic [5:0] REG_FD3    = 6'd28;
  localparam logic [5:0] REG_DIAG01 = 6'd29;
  localparam logic [5:0] REG_DIAG23 = 6'd30;
  localparam logic [5:0] REG_PIVOT  = 6'd31;

  // The inverse sums reuse the column 0 Gram entries, which the schedule
  // reads for the last time before the first sum is written
  localparam logic [5:0] REG_TMP1   = REG_GO10;
  localparam logic [5:0] REG_TMP2   = REG_GO20;
  localparam logic [5:0] REG_TMP3   = REG_GO30;

  // Accumulator start values
  localparam logic [2:0] START_ZERO      = 3'd0;
  localparam logic [2:0] START_PIVOT     = 3'd1;
  localparam logic [2:0] START_NUMERATOR = 3'd2;
  localparam logic [2:0] START_HALF      = 3'd3;
  localparam logic [2:0] START_LOWER     = 3'd4;
  localparam logic [2:0] START_INVERSE   = 3'd5;

  // Product modes
  localparam logic [1:0] MODE_CONJ_A = 2'd0;
  localparam logic [1:0] MODE_CONJ_B = 2'd1;
  localparam logic [1:0] MODE_PLAIN  = 2'd2;
  localparam logic [1:0] MODE_SQUARE = 2'd3;

  // Tag: start kind, start index, destination
  localparam int TAG_WIDTH = 11;

  // One CMAC operation
  typedef struct packed {
    logic       valid;
    logic [1:0] mode;
    logic       negate;
    logic       first;
    logic       last;
    logic       clip;
    logic [2:0] start;
    logic [1:0] index;
    logic [5:0] destination;
    logic [5:0] select_a;
    logic [5:0] select_b;
  } operation_t;

endpackage
